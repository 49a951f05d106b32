# Hoorn-TAG

Hoorn-TAG is the feature-cache tag and reindex block of one cache channel of a
GNN training accelerator. It maps the global node IDs streamed by the minibatch
sampler on four request lanes to slots of the channel's feature cache, returns
each lane's results in order, and lists the misses for the feature loader. The
top level `hoorn_tag` holds four copies of the hardened partition `tag_bank`
(128 sets of 8 ways each, in four 128x64 register-file macros), the lane intake,
bank queues, reorder buffers, a 256-entry miss list in four more macros and the
AHB-Lite registers. It is implemented in ASAP7 for 900 MHz at SS.

![Routed top level, wide revision](doc/images/hoorn_tag_route.png)

The picture shows the routed wide top (270.5 x 160.7 um) after detailed
routing, before the ECO stage (runs/make_signoff_3.rst; the rebuild of
runs/make_signoff_4.rst gave the same database): the four partitions at the corners, drawn as their abstracts, and the spine and
channels of top logic between them. The routed partition is pictured in
doc/images/tag_bank_route.png.

## Status

Both levels of the wide revision are signed off, each with `signoff run
--release`. The narrow revision (`hoorn_tag_narrow`) is routed, repaired and
taken to GDS, but is not signed off: it misses setup by 1.9 ps at one
endpoint and the slew limit on about 20 channel nets, and these two items
stand in `signoff/pending` with their cause. Release 1.0 has not been made:
the narrow revision is not signed off, and no single `make signoff` has run
from a clean checkout (see below). The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst).

The figures below come from the build of runs/make_signoff_5.rst, a clone
of this repository in which the wide levels were rebuilt from an empty
build folder (runs/make_signoff_4.rst) and the narrow revision from its
floorplan on (runs/hoorn_tag_narrow_route_3.rst). Later flow changes that
the wide levels read (flow/common/eco.tcl) made their ECO stages run again
there; both gave databases equal byte for byte to the signed-off ones, so
every later stage kept its result. Each sign-off step ran by hand with the
commands of `make signoff`: `--record`, then `--release`, then the project's
own checks.

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed. Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide revision) gives SIGNOFF PASS with `--release`, 31 checks
  passed (runs/make_signoff_5.rst). `make handoff-LEVEL` wrote the 18
  hand-off views of each revision in the same build.
- The ECO stage times its repairs on the same parasitics and constraints as
  sign-off: its final report lies within 5 ps of the sign-off run at every
  corner, which `make signoff` checks (runs/hoorn_tag_eco_1.rst). The
  partition and the wide top route every signal net again in each round that
  changes one; the narrow top routes only the changed nets, and a round that
  stops on a pin without an access point (DRT-1231) runs again in a new
  session (runs/eco_incremental_2.rst).
- The narrow revision is the wide top's netlist placed, buffered and routed
  again in an outline 27.054 um narrower, guided by the rules of plan.rst,
  section 6.7. Its third build kept cells 0.432 um off the partitions'
  spine-facing edges, which took detailed routing from 105 minutes with four
  violations to 27 minutes with none, and reached -41.3 ps after routing and
  -1.9 ps after two ECO rounds (runs/hoorn_tag_narrow_route_3.rst).
- `hoorn_tag_narrow` gives SIGNOFF FAIL with `--release` (30 checks passed)
  and with `--record` (29 passed). The checks that pass include frozen, LVS,
  equivalence, routing (0 router violations), DRC, IR drop (1.86% VDD, 1.50% VSS) and the clock checks. It fails on setup
  (-1.9 ps at SS, one endpoint, `ctrl_lane_en[0]_reg` to
  `lane_finished[2]_reg`) and on slew (22 pins over 320 ps, worst 600.9 ps at
  SS), both listed in `signoff/pending`. Scan shift through all 25 chains,
  the floorplan and scan targets and the SLVT share (2.98%) pass on its
  final database. Flat timing of both levels fails on the same setup miss
  (-2 ps) only: hold +22 ps at SS and +10 ps at FF, insertion 371.5 to 408.2
  ps at SS with 36.7 ps of skew over 19,660 flops (runs/make_signoff_5.rst).
  The committed flow made the same ECO and final databases again, byte for
  byte, in a second build folder (runs/hoorn_tag_narrow_route_3.rst).
- The pin lists of the two revisions' final databases are compared by `make
  check-pin-lists` and pass: 350 west, north and south pins unchanged, 96
  east pins moved 27.054 um west in the same order and spacing
  (runs/pin_lists_2.txt).

Still open: the narrow revision's setup and slew misses (three attempts,
runs/hoorn_tag_narrow_route_2.rst and runs/hoorn_tag_narrow_route_3.rst),
its ECO stage, which stops after two rounds because the third crashes in
setup repair, a `make signoff` from a clean checkout, release 1.0, and the
scan-enable tree's top level, which spans half the die. The table below
compares the specification's targets with the measured results.

| Target | Limit | Wide | Narrow | Source |
|---|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | same RTL | bench `+test=workload`, seed 1 |
| Hit rate of that workload | at least 70% | 73.1% | same RTL | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | same partition | `signoff run signoff/tag_bank.toml --release`, runs/make_signoff_4.rst |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same partition | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | same partition | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst |
| Partition skew | 40 ps | 25.4 ps | same partition | same |
| Setup slack at SS, top | 0 ps | +8.4 ps | -1.9 ps at one endpoint (FAIL, pending) | `signoff run signoff/LEVEL.toml`, wide with `--release`, narrow `--record`; runs/make_signoff_5.rst |
| Hold slack, top | 0 ps | +10.8 ps (FF) | +10.5 ps (FF), +27.2 ps (SS) | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF) | -2 ps (FAIL), hold +22 ps (SS) and +10 ps (FF) | `make check-flat-timing`, runs/make_signoff_5.rst |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops | 371.5 to 408.2 ps at SS (mean 385.0), 19,660 flops | `make check-flat-timing`, runs/make_signoff_5.rst |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | 36.7 ps at SS | same |
| Slew at SS, top | 320 ps | 315.9 ps worst | 600.9 ps worst, 22 pins over (FAIL, pending) | `signoff run signoff/LEVEL.toml --record`, runs/make_signoff_5.rst |
| Static IR drop, tag_bank | 1% | 0.67% | same partition | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, top with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | 1.86% VDD, 1.50% VSS | `signoff run signoff/LEVEL.toml`, runs/make_signoff_5.rst |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | 0 router violations, deck 0 on 85 of 425 windows, LVS clean | whole sign-off runs, runs/make_signoff_5.rst |
| Partition utilization at start | 52% | 52% sized, 62.0% final | same partition | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | same partition | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 | 1.52:1 | `make hoorn_tag-floorplan`, `make hoorn_tag_narrow-floorplan` |
| Die area, narrow | at most 39,117 um2 | n/a | 39,116.0 um2 | `make hoorn_tag_narrow-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.9 um | 8.90 um west and east, 8.93 um south | `make check-floorplan-LEVEL` on the final databases, runs/make_signoff_5.rst |
| SLVT share of cells | at most 25% | 1.8% partition, 3.05% top | 2.98% top | `make check-slvt-LEVEL`, runs/make_signoff_4.rst and runs/make_signoff_5.rst |
| Coverage, lines and branches | 90% | 100%, both levels | same RTL | `signoff run --only coverage` |
| Mutants caught, all / control | 85% / 70% | 100% / 90% top, 100% / 95% partition by its own bench | same RTL | `signoff run --release`, runs/mutants_2.rst |

Figures that rest on the register-file macro's typical-only timing and power
views are estimates.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, version
1.6d; only its SIGNOFF PASS is a sign-off), OpenROAD, Yosys, Verilator, Icarus
Verilog, OpenSTA (`sta`), KLayout, Python 3 and GNU make, with the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. The GDS stage runs the flow's
`generate_klayout_tech.py` and `def2stream.py` with `$PYTHON_EXE`.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

The test command that CI runs is

    bash .ci/run

It runs `signoff` on both levels for lock, design, bench, mutants and coverage,
takes `tag_bank` through global placement, runs the early sign-off of both
levels, holds the placed partition to the floorplan targets and runs the
project's own checks with their self-tests. `make signoff` rebuilds both levels
and both top revisions to GDS from a clean checkout and runs the whole sign-off
of each, every own check and the pin-list comparison. Each level's sign-off
step runs `signoff --record` and then `signoff --release`. It runs outside
CI. The wide levels' flow steps took about 2 h 20 min on 8 threads in the
last rebuild, of which the top's ECO stage took 2,806 s
(runs/make_signoff_4.rst gives each stage's time); the narrow revision's
stages from the floorplan to detailed routing took about 50 minutes and its
ECO stage 2,646 s (runs/hoorn_tag_narrow_route_3.rst). A top's sign-off run
takes 25 to 45 minutes, most of it in the DRC deck.

The project's own checks stand in for the targets that `signoff` does not
measure: flat timing with insertion and skew over every flop of both levels, a
scan shift simulation through every chain, a four-state reset simulation, the
SLVT share and the floorplan and scan targets.

The main make targets are listed below.

| Target | What it does |
|---|---|
| `make bench` | design and bench checks of the top through `signoff` |
| `make model` | the Murphi models, outside CI |
| `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-gpl`, `LEVEL-place` | flow stages of `tag_bank` or `hoorn_tag` |
| `make LEVEL-scan`, `-cts`, `-grt`, `-route`, `-eco`, `-final` | scan stitching, clock tree, routing, ECO repair, filler and GDS (`BACKEND_THREADS`) |
| `make tag_bank-abstract ABSTRACT_STAGE=final` | partition LEF and one Liberty view per corner, from the final database |
| `make signoff`, `make signoff-LEVEL` | both levels to GDS and every check, or one level's whole sign-off run |
| `make check-flat-timing`, `check-scan-shift-LEVEL` | flat timing of both levels, scan shift simulation, each with a `-selftest` |
| `make check-four-state`, `check-slvt-LEVEL` | four-state reset simulation, SLVT share, each with a `-selftest` |
| `make ci-flow` | `tag_bank` through global placement with its stage checks |
| `make check-floorplan-LEVEL`, `check-floorplan-selftest` | floorplan and scan targets |
| `make check-eco-correlation-LEVEL`, `-selftest` | the ECO stage's worst paths against the sign-off run, within 5 ps |
| `make hoorn_tag_narrow-STAGE`, `check-*-hoorn_tag_narrow` | the narrow revision's stages from the floorplan on, on the frozen netlist and partition views, and its own checks |
| `make check-pin-lists`, `-selftest` | pin lists of both revisions from their final databases, compared |
| `make handoff`, `handoff-LEVEL` | hand-off views of each revision from its final database |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the register-file macro model |
| `tb/` | self-checking top and partition testbenches, reference model, and the port counter that matched the partition's workload to the top's |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-level setup, floorplan and grid scripts, pin tables |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `tests/cases/` | own checks and their test inputs |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
