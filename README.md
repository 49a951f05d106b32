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
routing, before the ECO stage (runs/make_signoff_3.rst): the four partitions at the corners, drawn as their abstracts, and the spine and
channels of top logic between them. The routed partition is pictured in
doc/images/tag_bank_route.png.

## Status

Both levels of the wide revision are signed off, each with `signoff run
--release`. The narrow revision (`hoorn_tag_narrow`) is routed but has no final
database and is not signed off (runs/hoorn_tag_narrow_route_1.rst). The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst). The wide figures below come from the rebuild of
runs/make_signoff_3.rst, made with the flow of commit `5d22653` and the
benches of commit `95bec9c`. A rebuild of both wide levels from a fresh clone
of commit `5ee27ab` gave the same databases, file for file
(runs/rebuild_check_1.rst). Release 1.0 has not been made: `make signoff`
has not yet rebuilt both levels and both revisions from a clean checkout.

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed. Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide revision) gives SIGNOFF PASS with `--release`, 31 checks
  passed.
- The ECO stage times its repairs on the same parasitics and constraints as
  sign-off: its final report lies within 5 ps of the sign-off run at every
  corner, which `make signoff` checks (runs/hoorn_tag_eco_1.rst). Each round
  that changes a net still routes every signal net again, because the
  detailed router stops on a routed database (DRT-1231), also when the wires
  of the cells beside the changed ones are destroyed (runs/eco_incremental_1.rst).
- The narrow revision is the wide top's netlist placed, buffered and routed
  again in an outline 27.054 um narrower. Its spine holds less free area than
  the top's cells, and its placement is guided by the rules of plan.rst,
  section 6.7. It reached global routing without overflow at -220.8 ps on the
  routing estimate, -155.2 ps after detailed routing and -133.5 ps after the
  first ECO round; the ECO stage cannot
  repair the long nets that this placement leaves (runs/hoorn_tag_narrow_route_1.rst).
- The pin lists of the two revisions are compared by `make check-pin-lists`
  and pass on the narrow routed database (runs/pin_lists_1.txt).
- `make handoff` writes each revision's views (doc/integration.rst, section
  10), checked on the wide revision only.

Still open: the narrow revision's sign-off, release 1.0, routing only the nets
that an ECO round changed, and the scan-enable tree's top level, which spans
half the die. `signoff/pending` is empty. The table below compares the
specification's targets with the measured results of the wide revision; the
narrow revision's figures are in its run records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | bench `+test=workload`, seed 1 |
| Hit rate of that workload | at least 70% | 73.1% | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | `signoff run signoff/tag_bank.toml --release`, runs/make_signoff_3.rst |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst |
| Partition skew | 40 ps | 25.4 ps | same |
| Setup slack at SS, hoorn_tag | 0 ps | +8.4 ps | `signoff run signoff/hoorn_tag.toml --release`, runs/make_signoff_3.rst |
| Hold slack, hoorn_tag | 0 ps | +10.8 ps (FF) | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF) | `make check-flat-timing`, same layout |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops | `make check-flat-timing` |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | `make check-flat-timing` |
| Slew at SS, hoorn_tag | 320 ps | 315.9 ps worst | `signoff run signoff/hoorn_tag.toml --record`, runs/make_signoff_3.rst |
| Static IR drop, tag_bank | 1% | 0.67% | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, hoorn_tag with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | same |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | whole sign-off runs |
| Partition utilization at start | 52% | 52% sized, 62.0% final | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 wide, 1.52:1 narrow | `make hoorn_tag-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.9 um | `make check-floorplan-hoorn_tag` |
| SLVT share of cells | at most 25% | 1.8% partition, 3.0% top | placement reports |
| Coverage, lines and branches | 90% | 100%, both levels | `signoff run --only coverage` |
| Mutants caught, all / control | 85% / 70% | 100% / 90% top, 100% / 95% partition by its own bench | `signoff run --release`, runs/mutants_2.rst |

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
of each, every own check and the pin-list comparison. It runs outside CI. Its flow steps took 2 h 30 min (8,978 s) on 8 threads
for the last rebuild, of which the top's ECO stage took 3,255 s
(runs/make_signoff_3.rst gives each stage's time).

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
