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

The picture shows the routed wide top (270.5 x 160.7 um) after the ECO stage:
the four partitions at the corners, drawn as their abstracts, and the spine and
channels of top logic between them. The routed partition is pictured in
doc/images/tag_bank_route.png.

## Status

Both levels of the wide revision are signed off; the narrow revision is not. The RTL is frozen at commit `d604557`
(runs/rtl_freeze.rst), and every figure below comes from it, built with the
flow of the commit that carries this README.

- `tag_bank` is signed off: its whole `signoff run` gives SIGNOFF PASS
  (runs/tag_bank_signoff_1.rst).
- `hoorn_tag` (wide revision) is routed to GDS on the designed clock trunk,
  with a reworked power grid and bump plan and a four-round ECO stage. Its
  whole `signoff run` gives SIGNOFF PASS, 31 checks passed
  (runs/hoorn_tag_route_2.rst). Flat timing over both levels and the scan
  shift simulation of all 25 chains pass.
- `make signoff` from a clean checkout rebuilt both levels to GDS in 3 h 24 min
  on 8 threads, with the same netlists and figures, and all 12 of its steps
  passed (runs/make_signoff_2.rst).
- The narrow revision is floorplanned only.

Open items stand in `signoff/pending` with their figures. The table below
compares the specification's targets with the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, hashed IDs | at least 3.0 | 3.364 | bench `+test=workload`, seed 1 |
| Hit rate of that workload | at least 70% | 73.1% | bench `+test=workload` |
| Latency, request to response | at most 10 cycles | 9 | bench `+test=latency` |
| Setup slack at SS, tag_bank | 0 ps | +19.9 ps | `signoff run signoff/tag_bank.toml` |
| Hold slack, tag_bank | 0 ps | +17.2 ps (FF) | same |
| Partition insertion from its pin, SS | 200 +/- 20 ps | 181.3 to 211.6 ps (FF 110.2 to 135.8 ps) | `make tag_bank-route`, extracted |
| Partition skew | 40 ps | 30.3 ps | same |
| Setup slack at SS, hoorn_tag | 0 ps | +1.4 ps | `signoff run signoff/hoorn_tag.toml`, runs/hoorn_tag_route_2.rst |
| Hold slack, hoorn_tag | 0 ps | +9.9 ps (FF) | same |
| Setup and hold, both levels flat | 0 ps | +1 ps, hold +16 ps (SS) and +10 ps (FF) | `make check-flat-timing`, same layout |
| Core insertion from the corner pin, every flop of both levels | 595 ps | 360.1 to 396.7 ps at SS (mean 378.3), 19,660 flops | `make check-flat-timing` |
| Core skew, every flop of both levels | 100 ps | 36.6 ps at SS | `make check-flat-timing` |
| Slew at SS, hoorn_tag | 320 ps | 310 ps worst | `signoff run signoff/hoorn_tag.toml` |
| Static IR drop, tag_bank | 1% | 0.65% | `signoff run signoff/tag_bank.toml` |
| Static IR drop, hoorn_tag with partitions | 2% (3% in all) | 1.39% VDD, 1.57% VSS | `signoff run signoff/hoorn_tag.toml`, runs/hoorn_tag_route_2.rst |
| DRC, LVS (kit deck and trace) | clean | 0 and clean, both levels | whole sign-off runs |
| Partition utilization at start | 52% | 52% sized, 62.0% final | runs/tag_bank_signoff_1.rst |
| Partition aspect | at most 1.4:1 | 1.40:1 (core 95.1 x 68.0 um) | `make tag_bank-floorplan` |
| Top aspect | about 1.6:1 | 1.68:1 wide, 1.52:1 narrow | `make hoorn_tag-floorplan` |
| Channels | at most 15 um (9 um narrow) | 8.9 um | `make check-floorplan-hoorn_tag` |
| SLVT share of cells | at most 25% | 1.8% partition, 3.0% top | placement reports |
| Coverage, lines and branches | 90% | 100%, both levels | `signoff run --only coverage` |
| Mutants caught, all / control | 85% / 70% | 97% / 90% top, 97% / 95% partition | `signoff run --only mutants` |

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
to GDS from a clean checkout and runs the whole sign-off of each level and every
own check. It runs outside CI. From a clean checkout it took 3 h 24 min on 8
threads with `SIGNOFF_JOBS=8`, most of it in the top's detailed routing and its
four ECO rounds (runs/make_signoff_2.rst gives each stage's time).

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
