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
--release`. The narrow revision (`hoorn_tag_narrow`) is routed and in its ECO
stage, but has no final database yet and is not signed off
(runs/hoorn_tag_narrow_route_2.rst). Release 1.0 has not been made, since
the narrow revision is not finished. The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst).

The wide figures below come from runs/make_signoff_4.rst: a fresh clone,
brought to commit `54f245f` for the flow stages and run with the sign-off
commands of commit `0b74813`, rebuilt both wide levels from an empty build
folder, and every database equals the earlier signed-off build byte for byte
(one 3-byte difference in the partition's scan stage settles at its tree
stage). Its sign-off steps ran by hand with the commands of `make signoff`,
each level first with `--record` and then with `--release`, followed by the
project's own checks.

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed. Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide revision) gives SIGNOFF PASS with `--release`, 31 checks
  passed. Its hand-off views (`make handoff-hoorn_tag`) were written in the
  same build.
- The ECO stage times its repairs on the same parasitics and constraints as
  sign-off: its final report lies within 5 ps of the sign-off run at every
  corner, which `make signoff` checks (runs/hoorn_tag_eco_1.rst). Each round
  that changes a net still routes every signal net again, because the
  detailed router stops on a routed database (DRT-1231), also when the wires
  of the cells beside the changed ones are destroyed (runs/eco_incremental_1.rst).
- The narrow revision is the wide top's netlist placed, buffered and routed
  again in an outline 27.054 um narrower, guided by the rules of plan.rst,
  section 6.7. With the router's resistance-aware layer assignment, which
  keeps its long nets off M2 and M3 in the 9 um channels, it reached global
  routing at -8.4 ps, detailed routing at -10.2 ps and the end of its first
  ECO round at -0.6 ps at SS (hold +10.1 ps at FF), against -220.8, -155.2
  and -133.5 ps without it (runs/hoorn_tag_narrow_route_1.rst and
  runs/hoorn_tag_narrow_route_2.rst). Each of its ECO rounds routes globally
  from the start and took 45 minutes or more, and its second round was still
  routing at the last record.
- The first ECO round's database of the narrow revision, taken through the
  final stage by hand, gave SIGNOFF FAIL without `--release`: 27 checks
  passed, among them frozen, LVS, IR drop (1.86% VDD, 1.50% VSS) and the
  clock checks, and it failed on setup (-0.6 ps at one endpoint), slew
  (27 pins, round 2 repairs them), one router spacing miss at the west
  partition's edge, and two findings of the probe's own set-up (the record
  row and a file it lacked). Scan shift through all 25 chains passed on it,
  and flat timing failed on that one endpoint only (-1 ps), with insertion
  and skew within their limits (runs/hoorn_tag_narrow_route_2.rst).
- The pin lists of the two revisions are compared by `make check-pin-lists`
  and pass on the narrow routed database of both runs (runs/pin_lists_1.txt,
  runs/hoorn_tag_narrow_route_2.rst); the comparison of the two final
  databases waits for the narrow one.

Still open: the narrow revision's ECO stage, sign-off, own checks and
hand-off views, release 1.0, detailed routing that leaves one to four
spacing violations at the west partitions' edge in the narrow top, routing
only the nets that an ECO round changed, and the scan-enable tree's top
level, which spans half the die. `signoff/pending` is empty. The table
below compares the specification's targets with the measured results. The
narrow column gives the figures of the sign-off run and own checks of the
first ECO round's database, which is not the revision's final database and
is not signed off, and flow figures where marked.

| Target | Limit | Wide | Narrow | Source |
|---|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | same RTL | bench `+test=workload`, seed 1 |
| Hit rate of that workload | at least 70% | 73.1% | same RTL | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | same partition | `signoff run signoff/tag_bank.toml --release`, runs/make_signoff_4.rst |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same partition | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | same partition | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst |
| Partition skew | 40 ps | 25.4 ps | same partition | same |
| Setup slack at SS, top | 0 ps | +8.4 ps | -0.6 ps after ECO round 1 (sign-off run without `--release`, one endpoint) | wide: `signoff run signoff/hoorn_tag.toml --release`, runs/make_signoff_4.rst; narrow: runs/hoorn_tag_narrow_route_2.rst |
| Hold slack, top | 0 ps | +10.8 ps (FF) | +10.1 ps (FF), same run | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF) | -1 ps, hold +31 ps (SS) and +10 ps (FF), ECO round 1 | `make check-flat-timing`, runs/make_signoff_4.rst |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops | 367.0 to 410.8 ps at SS (mean 386.1), ECO round 1 | `make check-flat-timing`; narrow: runs/hoorn_tag_narrow_route_2.rst |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | 43.8 ps at SS, ECO round 1 | same |
| Slew at SS, top | 320 ps | 315.9 ps worst | 406.4 ps worst, 27 pins over, after ECO round 1; round 2 repairs them | `signoff run signoff/hoorn_tag.toml --record`; narrow: runs/hoorn_tag_narrow_route_2.rst |
| Static IR drop, tag_bank | 1% | 0.67% | same partition | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, top with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | 1.86% VDD, 1.50% VSS, ECO round 1 | `signoff run signoff/hoorn_tag.toml --release` |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | deck 0 on 85 of 425 windows, LVS clean; the router's one spacing miss at the partition edge fails the routing check, ECO round 1 | whole sign-off runs |
| Partition utilization at start | 52% | 52% sized, 62.0% final | same partition | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | same partition | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 | 1.52:1 | `make hoorn_tag-floorplan`, `make hoorn_tag_narrow-floorplan` |
| Die area, narrow | at most 39,117 um2 | n/a | 39,116.0 um2 | `make hoorn_tag_narrow-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.9 um | 8.90 um west and east, 8.93 um south | `make check-floorplan-LEVEL`, narrow on its routed database, runs/hoorn_tag_narrow_route_2.rst |
| SLVT share of cells | at most 25% | 1.8% partition, 3.05% top | 2.94% top after routing | `make check-slvt-LEVEL`, runs/make_signoff_4.rst and runs/hoorn_tag_narrow_route_2.rst |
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
detailed routing took 6,279 s and each of its ECO rounds 45 minutes or more
(runs/hoorn_tag_narrow_route_2.rst).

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
