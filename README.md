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
doc/images/tag_bank_route.png, and the narrow ECO 2 revision's final layout,
with the supply straps that its ECO adds over the miss-list macros, in
doc/images/hoorn_tag_narrow_eco2_final.png
(runs/hoorn_tag_narrow_eco2_layout_1.rst).

## Status

The design to be delivered is two revisions, `hoorn_tag_eco2` (wide) and
`hoorn_tag_narrow_eco2` (narrow). Each is functional ECO 2 on the released
final database of its base revision, `hoorn_tag` or `hoorn_tag_narrow` of
release 1.2. ECO 2 changes only the AHB-Lite bridge. During the walk after a
core reset a read of `STATUS` ends OKAY and returns `INIT_BUSY` 1
(doc/interface.rst, section 4.4). During a fabric reset `ahb_hreadyout` stays
high while no data phase of the block is open, and an ERROR response already
begun is completed (section 5.4). The changes are the patches eco/eco1_*.patch
and eco/eco2_*.patch to the RTL and the bench, applied to a copy of the frozen
sources, and a scripted stage on each base revision's final database
(doc/plan.rst, section 6.9). On the narrow revision the same stage also adds a
VSS and a VDD M5 strap over each stack of miss-list macros
(flow/hoorn_tag_narrow_eco2/grid.tcl, doc/plan.rst, section 7), since the
released narrow grid leaves one VDD strap over each macro's supply pins and its
static drop at SS misses the top's 2% there. Release 1.2's RTL and scripts are
unchanged, and the base revisions are still built and run through sign-off
as the ECO's start databases, but no longer handed off. The static drop is
judged at SS, 0.63 V, 100 C, as the locked limits set it, with the 35 um bump
grid of doc/integration.rst, section 7.

- `hoorn_tag_eco2` (wide) gives SIGNOFF PASS with `--release`, 32 checks
  passed, with the drop judged at SS (runs/hoorn_tag_eco2_layout_1.rst). Its
  ECO stage added the 185 gates of the cones, removed 89, moved no old cell and
  routed 326 nets again with 0 router violations, in its second attempt (the
  first left one V3 cut-spacing violation against a kept scan net, which the
  second freed). Setup is +8.1 ps at SS, hold +10.8 ps at FF, the drop 1.67%
  on VDD and 1.88% on VSS, and sign-off's frozen and equivalence checks pass
  against the base revision and the patched netlist. Its own checks pass: the
  SLVT share (3.05%), the floorplan and scan targets, scan shift through all
  25 chains, the ECO correlation (every worst path within 0.8 ps of sign-off)
  and flat timing of both levels: setup +3 ps, hold +31 ps at SS and +11 ps at
  FF, insertion 359.8 to 398.4 ps at SS with 38.6 ps of skew over 19,660
  flops. `make handoff-hoorn_tag_eco2` writes its 18 hand-off views from the
  final database and the release run's extraction.
- `hoorn_tag_narrow_eco2` (narrow) gives SIGNOFF PASS with `--release`, 32
  checks passed, with the drop judged at SS
  (runs/hoorn_tag_narrow_eco2_layout_1.rst). Its ECO stage added the 185
  gates, removed 89, moved no old cell, drew the four supply straps, moved 9
  signal nets off them and routed 335 nets again with 0 router violations, in
  its second attempt (the first left 2 M2 shorts beside a kept read-data net
  of the miss list, which the second freed). Setup is +9.7 ps at SS, hold
  +12.0 ps at FF, the drop 1.68% on VDD and 1.81% on VSS, and sign-off's
  frozen and equivalence checks pass against the narrow base revision and the
  patched netlist. Its own checks pass: the SLVT share (3.39%), the floorplan
  and scan targets with its regions, scan shift through all 25 chains, the
  ECO correlation (every worst path within 1.2 ps of sign-off) and flat timing
  of both levels: setup +10 ps, hold +27 ps at SS and +12 ps at FF, insertion
  367.8 to 407.6 ps at SS with 39.9 ps of skew over 19,660 flops. `make
  check-pin-lists-eco2` passes on the two ECO 2 revisions' final databases.
  `make handoff-hoorn_tag_narrow_eco2` writes its 18 hand-off views from the
  final database and the release run's extraction.
- The ECO 2 bench (eco/eco2_bench.patch) fails on ECO 1's RTL at its first
  idle fabric reset and passes on the patched RTL. Sign-off's function checks
  of both ECO 2 revisions pass: bench 16 of 16, coverage 100% of lines and
  branches, mutants 100% and 90% in control logic
  (runs/hoorn_tag_eco2_bench_1.rst, and for the narrow revision
  runs/hoorn_tag_narrow_eco2_layout_1.rst).

The ECO 1 revisions of release 1.3 (`hoorn_tag_eco1`, `hoorn_tag_narrow_eco1`)
are superseded and are no longer built, signed off or handed off. ECO 1's own
files (registers list, level setups, sign-off configurations and design file)
are kept in eco/eco1/, outside the build and CI, and run at commit `6335b5f`,
where they stood under flow/, signoff/ and designs/.

Release 1.2 (tag `v1.2`) is unchanged, and its two top revisions are the
ECO's start databases. The base revisions' figures below come from one `make
signoff` from a clean checkout at commit `e3fc5ce`, which built the partition
and both top revisions from RTL and signed off all three, with the drop judged
at TT: 23 of 23 steps passed in 17,451 s (runs/make_signoff_9.rst). The
partition and the wide top were built again from RTL on another machine and
signed off with the drop at SS (runs/make_signoff_10.rst,
runs/hoorn_tag_eco2_layout_1.rst), and the narrow top was built again on that
machine from its floorplan on the same netlist and judged at SS
(runs/hoorn_tag_eco2_layout_1.rst, runs/hoorn_tag_narrow_eco2_layout_1.rst);
their figures at SS are the ones given.
Since release 1.1 the narrow revision's power grid keeps the top's supply
stripes out of a 0.6 um band along the partitions' side edges, and its flow
routes again, after the ECO, the nets that the router or the slew limit left
behind (runs/hoorn_tag_narrow_pdn_1.rst). The RTL is frozen at commit
`d604557` (runs/rtl_freeze.rst).

- `tag_bank` gives SIGNOFF PASS with `--release`, 29 checks passed, with the
  drop judged at SS (runs/make_signoff_10.rst). Its own
  bench is its design bench, with a workload matched to one bank of the top's
  (runs/tag_bank_workload.rst).
- `hoorn_tag` (wide base revision) gives SIGNOFF PASS with `--release`, 31
  checks passed, with the drop judged at SS: 1.67% on VDD and 1.88% on VSS
  (runs/hoorn_tag_eco2_layout_1.rst).
- `hoorn_tag_narrow` (narrow base revision) is not signed off with the drop
  judged at SS. On its final database, rebuilt on the machine of
  runs/hoorn_tag_narrow_eco2_layout_1.rst, the release run gives SIGNOFF FAIL
  with 31 checks passed and one failed, the drop on VDD: 2.26% (14.3 mV at a
  miss-list macro), over the top's 2%, which signoff/pending lists; VSS reads
  1.81%. With the drop judged at TT it gave SIGNOFF PASS with `--release`, 32
  checks passed (runs/make_signoff_9.rst). Its router left 0 violations;
  setup is +9.7 ps at SS, hold +25.9 ps at SS and +11.9 ps at FF, the worst
  slew 311.9 ps at SS (0 pins over 320 ps). Its own checks pass on the
  rebuilt database: scan shift through all 25 chains, the SLVT share (3.39%),
  the floorplan and scan targets with its regions, the pin lists, the ECO
  correlation (every worst path within 1.0 ps of sign-off) and flat timing of
  both levels: setup +10 ps, hold +23 ps at SS and +12 ps at FF, insertion
  367.8 to 407.7 ps at SS with 39.9 ps of skew over 19,660 flops, as in
  release 1.2.
- In runs/make_signoff_9.rst every database of the partition and the wide top
  equalled, byte for byte, the one of release 1.0, but for the partition's
  `scan.odb`, which differs in 3 bytes (one net's record) while its `cts.odb`
  and every later database are the same files. The builds of
  runs/make_signoff_10.rst were not compared with those, since no earlier
  database was on that machine.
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
- The pin lists of the two base revisions' final databases are compared by
  `make check-pin-lists`: it passes, with 350 west, north and south pins
  unchanged and 96 east pins moved 27.054 um west in the same order and
  spacing.

Open:

- `hoorn_tag_narrow` misses the top's 2% on VDD at SS (2.26% on its final
  database; signoff/pending), so its release run fails. Its scripts are
  frozen; the narrow ECO 2 revision carries the remedy and meets 2%.
- No clean `make signoff` of the five configurations with ECO 2 has run, so
  its time is not known. The configurations were signed off in separate runs
  of one build folder: the partition in runs/make_signoff_10.rst, the wide
  revisions in runs/hoorn_tag_eco2_layout_1.rst and the narrow ones in
  runs/hoorn_tag_narrow_eco2_layout_1.rst.
- The narrow top's power grid leaves a stub of the cut M5 pair in
  `u_bank2`'s corner margin (x = 99.49 to 99.80 um, from y = 78.28 um),
  where the router left a spacing violation in two repair rounds out of
  three; the third cleared it.
- The ECO's `repair_design` still estimates each net that it examines from
  placement; the routing repair after it finds the nets that then miss the
  slew limit on their extracted wires and routes them again.
- The narrow top's worst setup path closes through the ECO's SLVT swap
  step.
- One mutant of the `STATUS` logic would survive if drawn (`state == LOAD`
  held at 1 in `busy_reply`), since the outcome it changes is one that
  section 4.4 allows either way (doc/plan.rst, section 8.3).
- Bench weaknesses of ECO 2: the monitor takes A3 and R4 from the pin; the
  power-up values are not checked; no case resets the master with the block
  (review row E14), none puts a reset in each cycle of a write, and none
  holds a core reset during a fabric reset.
- The ECO stage deletes the plan's `eco2_before_*` reports when it starts,
  so the plan's figures live only in the configuration and the run records.
- `INVAL_ALL` does not clear a parity failure.
- The routing repair's stamp now covers `DRC_ROUNDS` and the ECO's covers
  `ECO_ROUNDS`, and the ECO finds a router-report net renamed with `_net`.
  These change the stamps of the ECO stages of all three levels and of the
  narrow routing repair, so that make reruns them in an existing build; no
  command that they run changed. Run again with them, the ECO stages of the
  partition and the wide top gave release 1.2's databases byte for byte; the
  narrow top's was not checked (runs/rebuild_check_3.rst).

The table below compares the specification's targets with the measured
results of the partition and the base revisions, which are the ECO's start
databases, and of both ECO 2 revisions. Unless it says otherwise, a base
revision's figure comes from runs/make_signoff_9.rst, the wide ECO 2 figures
from runs/hoorn_tag_eco2_layout_1.rst and the narrow ECO 2 figures from
runs/hoorn_tag_narrow_eco2_layout_1.rst.

| Target | Limit | Wide base, and wide ECO 2 where it differs | Narrow base, and narrow ECO 2 where it differs | Source |
|---|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | same RTL | bench `+test=workload`, seed 1, in the sign-off run |
| Hit rate of that workload | at least 70% | 73.1% | same RTL | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +16.5 ps | same partition | `signoff run signoff/tag_bank.toml --release` |
| Hold slack, tag_bank | 0 ps | +14.8 ps (FF) | same partition | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 186.7 to 212.1 ps (FF 115.0 to 134.8 ps) | same partition | `make tag_bank-eco`, extracted, runs/make_signoff_3.rst (same database) |
| Partition skew | 40 ps | 25.4 ps | same partition | same |
| Setup slack at SS, top | 0 ps | +8.4 ps; ECO 2 +8.1 ps | +9.7 ps; ECO 2 the same | `signoff run signoff/LEVEL.toml --release` |
| Hold slack, top | 0 ps | +10.8 ps (FF); ECO 2 +10.8 ps (FF) | +11.9 ps (FF), +25.9 ps (SS); ECO 2 +12.0 ps (FF), +30.5 ps (SS) | same |
| Setup and hold, both levels flat | 0 ps | +3 ps, hold +31 ps (SS) and +11 ps (FF); ECO 2 the same | +10 ps, hold +23 ps (SS) and +12 ps (FF); ECO 2 hold +27 ps (SS) | `make check-flat-timing`, `check-flat-timing-LEVEL` |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 358.7 to 397.3 ps at SS (mean 378.5), 19,660 flops; ECO 2 359.8 to 398.4 ps (mean 379.6) | 367.8 to 407.7 ps at SS (mean 381.2), 19,660 flops; ECO 2 367.8 to 407.6 ps (mean 381.2) | same |
| Core skew, every flop of both levels | 100 ps | 38.6 ps at SS | 39.9 ps at SS; ECO 2 the same | same |
| Slew at SS, top | 320 ps | 315.9 ps worst | 311.9 ps worst; ECO 2 the same | `signoff run signoff/LEVEL.toml --release` |
| Static IR drop, tag_bank, at SS 0.63 V | 1% | 0.65% VDD, 0.73% VSS, fed at its M6 pins (runs/make_signoff_10.rst) | same partition | `signoff run signoff/tag_bank.toml --release` |
| Static IR drop, top with partitions, at SS 0.63 V, 35 um bump grid | 2% (3% in all) | 1.67% VDD, 1.88% VSS (runs/hoorn_tag_eco2_layout_1.rst); ECO 2: the same | **2.26% VDD, a miss**, 1.81% VSS on its final database (runs/hoorn_tag_narrow_eco2_layout_1.rst, signoff/pending); ECO 2: 1.68% VDD, 1.81% VSS | `signoff run signoff/LEVEL.toml --release` |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | 0 router violations, deck 0, LVS clean; ECO 2 the same | same |
| Partition utilization at start | 52% | 52% sized, 62.0% final | same partition | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | same partition | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 | 1.52:1 | `make hoorn_tag-floorplan`, `make hoorn_tag_narrow-floorplan` |
| Die area, narrow | at most 39,117 um2 | n/a | 39,116.0 um2 | `make hoorn_tag_narrow-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.90 um west and east, 8.93 um south | 8.90 um west and east, 8.93 um south | `make check-floorplan-LEVEL` on the final databases |
| SLVT share of cells | at most 25% | 1.8% partition, 3.05% top | 3.39% top; ECO 2 the same | `make check-slvt-LEVEL` |
| Coverage, lines and branches | 90% | 100%, both levels | same RTL | `signoff run --only coverage` |
| Mutants caught, all / control | 85% / 70% | 100% / 90% top, 100% / 95% partition by its own bench | same RTL | `signoff run --release`, runs/mutants_2.rst |

The ECO 2 revisions are held to the same targets.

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

It runs `signoff` on both levels and both ECO 2 configurations for lock,
design, bench, mutants and coverage,
takes `tag_bank` through global placement, runs the early sign-off of both
levels, holds the placed partition to the floorplan targets and runs the
project's own checks with their self-tests. `make signoff` rebuilds both levels
and both top revisions to GDS from a clean checkout, runs ECO 2 on each
revision's final database, and runs the whole sign-off of all five
configurations, every own check and the pin-list comparisons, up to four
steps side by side as their inputs allow. Each level's sign-off step runs
`signoff --record` and then `signoff --release`. It runs outside CI: in
runs/make_signoff_9.rst, which built the base revisions alone, it took
17,451 s (4 h 51 min) with 8 threads a stage on 15 cores: 39 minutes for the partition, then the two top
revisions side by side (87 minutes for the wide one to GDS, 187 for the
narrow one, whose ECO and routing repair take 117 of them) and the sign-off
runs, 17 minutes for the partition and 58 to 60 minutes for each top (record
and release). The ECO 2 stages and their sign-off steps come on top: on the
slower machine of runs/hoorn_tag_eco2_layout_1.rst the wide ECO 2 stage took
3,672 s in two attempts and its final stage 455 s, and on the same machine
the narrow ECO 2 stage 2,282 s in two attempts and its final stage 329 s
(runs/hoorn_tag_narrow_eco2_layout_1.rst). `make handoff` then writes the hand-off views of the two ECO 2
revisions.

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
| `make handoff`, `handoff-LEVEL` | hand-off views of each ECO 2 revision from its final database |
| `make eco2`, `hoorn_tag_eco2-sources`, `-synth`, `-cones` | ECO 2: the patched copy of the sources, its netlist, and the cones of the changed registers and output ports |
| `make LEVEL_eco2-plan`, `-eco2`, `-final` | the ECO's figures before the run, the ECO stage on the revision's final database, and its final stage (`hoorn_tag_eco2`, `hoorn_tag_narrow_eco2`) |
| `make check-*-LEVEL_eco2`, `check-pin-lists-eco2` | the own checks of the ECO revisions |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the register-file macro model |
| `eco/` | the patches of ECO 2 to the RTL and the top bench, applied to a copy; `eco/eco1/` the superseded ECO 1 revisions' own files, which run at commit `6335b5f` |
| `tb/` | self-checking top and partition testbenches, reference model, and the port counter that matched the partition's workload to the top's |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-level setup, floorplan and grid scripts, pin tables |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `tests/cases/` | own checks and their test inputs; scripts/corner_image.tcl draws a small area of a routed database |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
