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

Release 1.1 is tagged `v1.1`. Its figures come from one `make signoff` from a
clean checkout, run in steps: the partition's and the wide top's at commit
`d10fe5f`, the narrow revision's at the commits of its placement by region, up
to `cd84191` (runs/make_signoff_7.rst). The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst).

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed. Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide revision) gives SIGNOFF PASS with `--release`, 31
  checks passed.
- `hoorn_tag_narrow` (narrow revision) gives SIGNOFF FAIL with `--release`, 31
  checks passed: it fails only on routing, with 4 spacing violations between top-level wires and
  the abstract of `u_bank2` at its spine-facing edge, which stand in
  `signoff/pending` with their cause. It meets the slew limit (0 pins over
  320 ps, worst 312.7 ps at SS, against 22 pins and 600.9 ps in release 1.0).
  Setup is +3.6 ps at SS and hold +26.5 ps at SS and +12.0 ps at FF; IR drop
  1.84% VDD and 1.50% VSS; frozen, LVS, equivalence and DRC pass. Its own
  checks pass: flat timing of both levels (setup +4 ps, hold +24 ps at SS
  and +12 ps at FF, insertion 368.3 to 401.4 ps at SS with 33.1 ps of skew
  over 19,660 flops), the floorplan and scan targets with its regions, scan
  shift through all 25 chains, the SLVT share (3.38%), the ECO correlation
  and the pin lists.
- Every database of the partition and the wide top equals, byte for byte,
  the one of release 1.0. Their routing and ECO scripts changed afterwards
  only by a hook that reads a level's `router.tcl`, which neither level has.
  The partition's routing and ECO stages and the wide top's routing stage,
  run again after it, gave the same databases byte for byte
  (runs/rebuild_check_2.rst); the wide top's ECO stage has not been run
  again to its end.
- The narrow revision is placed by unit and region (plan.rst, section 6.7):
  global placement fences the intake, the miss-stream and fill-done ports and
  the AHB-Lite bridge and registers in their channels, whose last 40 um before
  the spine belong to the spine, and starts the spine's units from seeds in
  their parts. Judged at global routing it had no overflow and 10 nets over
  290 ps against 40 before (runs/hoorn_tag_narrow_regions_1.rst,
  runs/make_signoff_7.rst). The scan-enable tree above its first level is a
  trunk of repeaters up the spine, with no net over 50 um.
- The ECO stage times its repairs on the same parasitics and constraints as
  sign-off (runs/hoorn_tag_eco_1.rst). The narrow top routes only the changed
  nets, and a round that stops on a pin without an access point (DRT-1231)
  runs again in a new session (runs/eco_incremental_2.rst). Its third round
  used to crash because `repair_timing` read the global router's empty net
  table once every net was routed; the narrow ECO now keeps it on placement
  estimates, and runs up to four rounds. It then swaps cells on paths still
  under 2 ps of slack to the SLVT cell of the same size, timed on the
  extracted wires: eight swaps took the intake's ready path from -41.8 ps to
  +3.6 ps.
- The pin lists of the two revisions' final databases are compared by `make
  check-pin-lists`: it passes, with 350 west, north and south pins
  unchanged and 96 east pins moved 27.054 um west in the same order and
  spacing.
- `make handoff` writes the 18 hand-off views of each revision (GDS, LEF,
  Liberty models and SPEF at SS, FF and TT, SDC by mode and corner, netlist,
  pin list) from its final database and its release run's extraction;
  doc/integration.rst gives what the integration owner needs of each.

Open:

- The narrow revision's 4 routing violations at `u_bank2`'s edge. The
  detailed router left 6 after 16 iterations and 2 after 46, and the four ECO
  rounds that routed those nets again left 4. Their cause is the corridor of
  five M3 tracks between the west partitions' edge and the narrow top's M5
  supply stripes: a wire on its first track that turns onto M2 or M6 puts
  the via's enclosure 11 to 13 nm from the partition's abstract. Keep-outs
  for the router, in the route stage or after the ECO, left 6 to 147; new
  global routes kept out of the corridor cleared one net and left 3
  violations (2 with 64 router iterations) on two west-channel nets that
  turn at the partition's corner (runs/hoorn_tag_narrow_drc_1.rst). That
  repair is the trial stage `make hoorn_tag_narrow-drc`, which the final
  stage does not read.
- The ECO stage looks up the nets of the route stage's router report by the
  names that the router knew. A net that the stage renamed afterwards
  (suffix `_net`) stops the first ECO round; the release build's reports
  named none, and a trial with a keep-out in the route stage met one.
- `make signoff` has not yet been run as one command from a clean checkout
  with both revisions: release 1.1 ran its steps at two commits.
- The ECO's `repair_design` still estimates each net that it examines from
  placement. On the global router's wires rebuilt from the guides it
  stopped on a net whose route reached one of its three pins (RSZ-0074).
- The narrow top's worst setup path, from the reorder lanes to the intake's
  ready register in the west channel's outer part, closes only through the
  swap step, by 3.6 ps.

The table below compares the specification's targets with the measured
results. Unless it says otherwise, a figure comes from runs/make_signoff_7.rst.

| Target | Limit | Wide | Narrow | Source |
|---|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | same RTL | bench `+test=workload`, seed 1, in the sign-off run |
| Hit rate of that workload | at least 70% | 73.1% | same RTL | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | same partition | `signoff run signoff/tag_bank.toml --release` |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same partition | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | same partition | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst (same database) |
| Partition skew | 40 ps | 25.4 ps | same partition | same |
| Setup slack at SS, top | 0 ps | +8.4 ps | +3.6 ps | `signoff run signoff/LEVEL.toml --release` |
| Hold slack, top | 0 ps | +10.8 ps (FF) | +12.0 ps (FF), +26.5 ps (SS) | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF) | +4 ps, hold +24 ps (SS) and +12 ps (FF) | `make check-flat-timing`, `check-flat-timing-hoorn_tag_narrow` |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops | 368.3 to 401.4 ps at SS (mean 381.5), 19,660 flops | same |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | 33.1 ps at SS | same |
| Slew at SS, top | 320 ps | 315.9 ps worst | 312.7 ps worst | `signoff run signoff/LEVEL.toml --release` |
| Static IR drop, tag_bank | 1% | 0.67% | same partition | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, top with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | 1.84% VDD, 1.50% VSS | `signoff run signoff/LEVEL.toml --release` |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | 4 router violations at `u_bank2`'s edge (open, in `signoff/pending`), deck 0, LVS clean | same |
| Partition utilization at start | 52% | 52% sized, 62.0% final | same partition | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | same partition | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 | 1.52:1 | `make hoorn_tag-floorplan`, `make hoorn_tag_narrow-floorplan` |
| Die area, narrow | at most 39,117 um2 | n/a | 39,116.0 um2 | `make hoorn_tag_narrow-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.90 um west and east, 8.93 um south | 8.90 um west and east, 8.93 um south | `make check-floorplan-LEVEL` on the final databases |
| SLVT share of cells | at most 25% | 1.8% partition, 3.05% top | 3.38% top | `make check-slvt-LEVEL` |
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
of each, every own check and the pin-list comparison, up to three steps side
by side as their inputs allow. Each level's sign-off step runs `signoff
--record` and then `signoff --release`. It runs outside CI: in runs/make_signoff_6.rst it
took 11,741 s (3 h 16 min) with 8 threads a stage on 15 cores: 40 minutes
for the partition, then the two top revisions side by side (89 minutes for
the wide one to GDS) and the sign-off runs, 18 minutes for the partition and
55 to 61 minutes for each top (record and release). The narrow revision's
steps, run again after its ECO stage was mended, took 38 minutes to GDS
from routing and 55 minutes of sign-off. `make handoff` then writes the
hand-off views of both revisions (441 and 435 s).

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
| `make hoorn_tag_narrow-drc` | trial repair of the narrow top's routing violations on the ECO's database: their nets routed again on new global routes kept out of the corridor beside the partitions' spine-facing edges (flow/common/drc.tcl); the final stage does not read its database |
| `make hoorn_tag_narrow-grt-table` | the narrow top judged on the global route of its tree stage: overflow, detours, regions, timing and the nets over 290 ps |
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
| `scripts/`, `tests/cases/` | own checks and their test inputs; scripts/corner_image.tcl draws a small area of a routed database |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
