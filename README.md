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

Release 1.2 is tagged `v1.2`. Every figure below comes from one `make
signoff` from a clean checkout at commit `e3fc5ce`, which built the partition
and both top revisions from RTL and signed off all three: 23 of 23 steps
passed in 17,451 s (runs/make_signoff_9.rst). Since release 1.1 the narrow
revision's power grid keeps the top's supply stripes out of a 0.6 um band
along the partitions' side edges, and its flow routes again, after the ECO,
the nets that the router or the slew limit left behind
(runs/hoorn_tag_narrow_pdn_1.rst). The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst).

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed. Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide revision) gives SIGNOFF PASS with `--release`, 31
  checks passed.
- `hoorn_tag_narrow` (narrow revision) gives SIGNOFF PASS with
  `--release`, 32 checks passed. Its router left 0 violations; setup is
  +9.7 ps at SS, hold +25.9 ps at SS and +11.9 ps at FF, the worst slew
  311.9 ps at SS (0 pins over 320 ps), IR drop 1.85% VDD and 1.50% VSS. Its
  own checks pass: scan shift through all 25 chains, the SLVT share (3.39%),
  the floorplan and scan targets with its regions, the pin lists and the
  ECO correlation (every worst path within 5 ps of sign-off). Flat timing
  of both levels: setup +10 ps, hold +23 ps at SS and +12 ps at FF,
  insertion 367.8 to 407.7 ps at SS with 39.9 ps of skew over 19,660 flops.
- Every database of the partition and the wide top equals, byte for byte,
  the one of release 1.0, but for the partition's `scan.odb`, which differs
  in 3 bytes (one net's record) while its `cts.odb` and every later
  database are the same files; the two clean builds since release 1.0 give
  the same `scan.odb` (runs/make_signoff_9.rst). Every narrow database
  equals the development build's of runs/hoorn_tag_narrow_pdn_1.rst.
- The narrow revision is placed by unit and region (plan.rst, section 6.7):
  global placement fences the intake, the miss-stream and fill-done ports and
  the AHB-Lite bridge and registers in their channels, whose last 40 um before
  the spine belong to the spine, and starts the spine's units from seeds in
  their parts. Judged at global routing it had no overflow and 8 nets over
  290 ps (10 in release 1.1, 40 before the regions;
  runs/hoorn_tag_narrow_pdn_1.rst, runs/hoorn_tag_narrow_regions_1.rst). The scan-enable tree above its first level is a
  trunk of repeaters up the spine, with no net over 50 um.
- The ECO stage times its repairs on the same parasitics and constraints as
  sign-off (runs/hoorn_tag_eco_1.rst). The narrow top routes only the changed
  nets, and a round that stops on a pin without an access point (DRT-1231)
  runs again in a new session (runs/eco_incremental_2.rst). Its third round
  used to crash because `repair_timing` read the global router's empty net
  table once every net was routed; the narrow ECO now keeps it on placement
  estimates, and runs up to four rounds. It then swaps cells on paths still
  under 2 ps of slack to the SLVT cell of the same size, timed on the
  extracted wires: in the current narrow build five swaps took the intake's
  ready path from -22.9 ps to +4.4 ps (release 1.1: eight, from -41.8 ps to
  +3.6 ps). The routing repair after the ECO then routed again the one net
  with a router violation and the seven with a pin over the slew limit, in
  three rounds (runs/hoorn_tag_narrow_pdn_1.rst).
- The pin lists of the two revisions' final databases are compared by `make
  check-pin-lists`: it passes, with 350 west, north and south pins
  unchanged and 96 east pins moved 27.054 um west in the same order and
  spacing.
- `make handoff` writes the 18 hand-off views of each revision (GDS, LEF,
  Liberty models and SPEF at SS, FF and TT, SDC by mode and corner, netlist,
  pin list) from its final database and its release run's extraction;
  doc/integration.rst gives what the integration owner needs of each.

Open:

- The narrow top's power grid leaves a stub of the cut M5 pair in
  `u_bank2`'s corner margin (x = 99.49 to 99.80 um, from y = 78.28 um),
  where the router left a spacing violation in two repair rounds out of
  three; the third cleared it.
- The routing repair's stamp does not cover its round count (`DRC_ROUNDS`
  in flow/flow.mk).
- The ECO stage looks up the nets of the route stage's router report by the
  names that the router knew. A net that the stage renamed afterwards
  (suffix `_net`) stops the first ECO round; the builds' reports named
  none, and a trial with a keep-out in the route stage met one.
- The ECO's `repair_design` still estimates each net that it examines from
  placement; the routing repair after it finds the nets that then miss the
  slew limit on their extracted wires and routes them again.
- The narrow top's worst setup path closes through the ECO's SLVT swap
  step.

The table below compares the specification's targets with the measured
results. Unless it says otherwise, a figure comes from
runs/make_signoff_9.rst.

| Target | Limit | Wide | Narrow | Source |
|---|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | same RTL | bench `+test=workload`, seed 1, in the sign-off run |
| Hit rate of that workload | at least 70% | 73.1% | same RTL | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | same partition | `signoff run signoff/tag_bank.toml --release` |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same partition | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | same partition | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst (same database) |
| Partition skew | 40 ps | 25.4 ps | same partition | same |
| Setup slack at SS, top | 0 ps | +8.4 ps | +9.7 ps | `signoff run signoff/LEVEL.toml --release` |
| Hold slack, top | 0 ps | +10.8 ps (FF) | +11.9 ps (FF), +25.9 ps (SS) | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF) | +10 ps, hold +23 ps (SS) and +12 ps (FF) | `make check-flat-timing`, `check-flat-timing-hoorn_tag_narrow` |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops | 367.8 to 407.7 ps at SS (mean 381.2), 19,660 flops | same |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | 39.9 ps at SS | same |
| Slew at SS, top | 320 ps | 315.9 ps worst | 311.9 ps worst | `signoff run signoff/LEVEL.toml --release` |
| Static IR drop, tag_bank | 1% | 0.67% | same partition | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, top with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | 1.85% VDD, 1.50% VSS | `signoff run signoff/LEVEL.toml --release` |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | 0 router violations, deck 0, LVS clean | same |
| Partition utilization at start | 52% | 52% sized, 62.0% final | same partition | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | same partition | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 | 1.52:1 | `make hoorn_tag-floorplan`, `make hoorn_tag_narrow-floorplan` |
| Die area, narrow | at most 39,117 um2 | n/a | 39,116.0 um2 | `make hoorn_tag_narrow-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.90 um west and east, 8.93 um south | 8.90 um west and east, 8.93 um south | `make check-floorplan-LEVEL` on the final databases |
| SLVT share of cells | at most 25% | 1.8% partition, 3.05% top | 3.39% top | `make check-slvt-LEVEL` |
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
--record` and then `signoff --release`. It runs outside CI: in
runs/make_signoff_9.rst it took 17,451 s (4 h 51 min) with 8 threads a
stage on 15 cores: 39 minutes for the partition, then the two top revisions
side by side (87 minutes for the wide one to GDS, 187 for the narrow one,
whose ECO and routing repair take 117 of them) and the sign-off runs, 17
minutes for the partition and 58 to 60 minutes for each top (record and
release). `make handoff` then writes the hand-off views of both revisions
(560 and 610 s in runs/make_signoff_9.rst).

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
| `make hoorn_tag_narrow-drc` | the narrow top's routing repair after the ECO: the nets of the last router report and those with a pin over the slew limit on the extracted wires, routed again on new global routes kept out of a corridor beside the partitions' spine-facing edges, their corner margins and their outer margins, up to three rounds (flow/common/drc.tcl); the final stage reads its database |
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
