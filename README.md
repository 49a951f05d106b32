# Hoorn-TAG

Hoorn-TAG is the feature-cache tag and reindex block of one cache channel of a
GNN training accelerator. It maps the global node IDs streamed by the minibatch
sampler on four request lanes to slots of the channel's feature cache, returns
each lane's results in order, and lists the misses for the feature loader. The
top level `hoorn_tag` holds four copies of the hardened partition `tag_bank`
(128 sets of 8 ways each, in four 128x64 register-file macros), the lane intake,
bank queues, reorder buffers, a 256-entry miss list in four more macros and the
AHB-Lite registers. It is implemented in ASAP7 for 900 MHz at SS.

![Placed top level, wide revision](doc/images/hoorn_tag_place.png)

The picture shows the placed wide top (270.5 x 160.7 um): the four partitions at
the corners and the spine of top logic between them.

## Status

The design is **not signed off**. Both levels are placed at full size on the
designed floorplan and meet timing at placement with ideal clocks. `tag_bank` is
also scan-stitched, clock-tree built and routed with no DRC marker, at -19.9 ps
of estimated setup slack. The top has no clock tree or routing yet, no GDS exists,
and the full `signoff run` of either level has not been run; open items are
listed in `signoff/pending`. Figures below come from commit
`d604557` (RTL) built with the flow of the commit that carries this README.

The table below compares the specification's targets with the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | bench `+test=workload`, seed 1 |
| Hit rate of that workload | at least 70% | 73.1% | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +37.6 ps placed (ideal clocks); -19.9 ps routed (estimated parasitics) | runs/tag_bank_place_1.rst, runs/tag_bank_cts_route_1.rst |
| Hold at FF, tag_bank | 0 ps | +8.4 ps routed (estimated parasitics) | runs/tag_bank_cts_route_1.rst |
| Partition insertion delay at SS | 200 +/- 20 ps | 207.6 to 236.4 ps, mean 221.1 | `make tag_bank-route` |
| Partition skew | 40 ps | 28.8 ps SS, 29.9 ps FF | `make tag_bank-route` |
| Routing DRC, overflow, tag_bank | 0 | 0, 0 | `make tag_bank-route` |
| Setup slack at SS, hoorn_tag | 0 ps | +13.3 ps (placed, ideal clocks) | `make hoorn_tag-place`, runs/hoorn_tag_place_1.rst |
| Partition utilization at start | 52% | 52% before scan, 56.0% placed | runs/tag_bank_place_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 wide, 1.52:1 narrow | `make hoorn_tag-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.9 um | `make check-floorplan-hoorn_tag` |
| SLVT share of cells | at most 25% | 1.8% partition, 3.0% top | placement reports |
| Mutants caught, all / control | 85% / 70% | 93% / 90% | `signoff run --only bench,mutants` |
| Clock insertion, skew over both levels | 595 ps, 100 ps | not built yet (no top clock tree) | |
| Static IR drop | 3% (2% top, 1% partition) | not run yet | |
| DRC, LVS (kit decks), antenna | clean | not run yet | |

Figures that rest on the register-file macro's typical-only timing view, and all
placement timing, are estimates.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, version
1.6d; only its SIGNOFF PASS is a sign-off), OpenROAD, Yosys, Verilator, Icarus
Verilog and GNU make, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

The test command that CI runs is

    bash .ci/run

It runs `signoff` on both levels for lock, design, bench and mutants, takes
`tag_bank` through global placement, runs the early sign-off of both levels and
holds the placed partition to the floorplan targets.

The main make targets are listed below.

| Target | What it does |
|---|---|
| `make bench` | design and bench checks of the top through `signoff` |
| `make model` | the Murphi models, outside CI |
| `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-gpl`, `LEVEL-place` | flow stages of `tag_bank` or `hoorn_tag` |
| `make tag_bank-scan`, `-cts`, `-grt`, `-route` | partition scan stitching, clock tree and routing (`BACKEND_THREADS`) |
| `make check-four-state`, `check-slvt-LEVEL` | four-state reset simulation, SLVT share, each with a `-selftest` |
| `make tag_bank-abstract` | partition LEF and one Liberty view per corner |
| `make ci-flow` | `tag_bank` through global placement with its stage checks |
| `make check-floorplan-LEVEL`, `check-floorplan-selftest` | floorplan and scan targets |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the register-file macro model |
| `tb/` | self-checking top testbench and reference model |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-level setup, floorplan and grid scripts, pin tables |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `tests/cases/` | own checks and their test inputs |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
