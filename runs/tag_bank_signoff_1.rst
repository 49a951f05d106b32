=====================================
tag_bank to GDS and its sign-off run
=====================================

The partition was taken from synthesis to GDS with
``make tag_bank-final THREADS=8`` and its views were written from the final
database with ``make tag_bank-abstract ABSTRACT_STAGE=final``. The whole
``signoff run signoff/tag_bank.toml -j 4`` then gave SIGNOFF PASS, and the
run with ``--record`` wrote runs/signoff.csv. Every figure below comes from
these runs unless another command is named. The register file has a typical
view only, so paths through it are estimates.

1 Causes and fixes
==================

The first route of this design (tag_bank_cts_route_1.rst) ended at -19.9 ps
of estimated setup slack, and the first sign-off timing run on it read
-2.7 ps at SS with the clock insertion at 165.6 to 192.2 ps from the pin,
below the window of 200 +/- 20 ps. Three causes were found.

The route stage made its global routes again instead of reading the ones
that the grt stage had repaired, so the repair was lost. It now checks
``grt::have_routes`` and routes from the saved guides.

The flow timed routed wires on estimates, while sign-off extracts them.
An extraction in the flow at first read the clock 50 ps early (mean arrival
149.7 ps) when timed in the session that had run ``extract_parasitics``,
with SS and FF loaded. Written to SPEF, the same extraction equals
sign-off's SPEF line for line, and read back for each corner it gives
sign-off's slack (-2.7 ps) and clock arrival (200.6 ps mean). The flow now
always writes and reads back the SPEF.
The route stage now reports on that extraction.

Insertion was counted from the clock edge, so it held the 25 to 30 ps of the
port's driving cell, which lies outside the partition. It is now counted
from the arrival at the pin (the earliest input on the pin's net). From the
pin, the extracted tree reached its flops 166 to 192 ps late. One
``BUFx16f`` inside the pin (``clock_pin_buffer``, flow/common/tree.tcl) moves
every flop one stage later and leaves the top one fixed load on the pin.
Hold repair keeps 20 ps in the partition (was 12), since flat timing is
expected to read hold inside a block a few ps worse than the block alone.

2 Results
=========

The table below compares the first sign-off timing run with the final one.

==============================  ======================  ======================
Item                            Before (first route)    After
==============================  ======================  ======================
Setup slack, func, SS           -2.7 ps                 +19.9 ps
Hold slack, func, FF            +6.4 ps                 +17.2 ps
Insertion from the pin, SS      165.6 to 192.2 ps       181.3 to 211.6 ps
Insertion from the pin, FF      99.6 to 124.9 ps        110.2 to 135.8 ps
Skew over the flops, SS         26.6 ps                 30.3 ps
Clock arrival mean, SS          200.6 ps                201.7 ps
Router violations               0                       0
==============================  ======================  ======================

The insertion and skew rows come from ``reports/route_latency.txt`` of the
route stage, on the same extraction as sign-off. The worst setup path runs
from ``forward_hist0_reg`` to ``res_victim_tag[4]_reg`` (+0.0199 ns) and the
worst hold path from ``op_ticket_q[3]_reg`` to ``b1_ticket[3]_reg`` at FF
(+0.0172 ns). Other figures of the passing run are given below.

======================  ===============================================
Figure                  Value
======================  ===============================================
Die, core               97.254 x 70.200 um (6,827.2 um2), core 6,470.2 um2
Utilization             62.0% with macros, after scan, tree and repair
Cell area               2,842.4 um2 (2,237 um2 synthesized)
Wire length             130,750 um
Power (workload, TT)    30.98 mW, 25.93 mW of it in the four macros
Static IR drop          0.65% (4.5 mV) against the partition's 1%
DRC                     0 (11,931 markers of the kind a stock block has)
Mutants, coverage       29/30 and 19/20; 100% of lines and branches
======================  ===============================================

Scan and hold repair are costly here. The clock-tree stage inserted 3,307
hold buffers for 2,791 endpoints, most of them on the one-hop scan paths from
QN to SI, whose shift budget is taken at the functional period in the flow.

3 Stage times
=============

Stage times on 8 threads, from ``make tag_bank-route`` and
``make tag_bank-final``, are given below.

=========  ========  =========  ========  ========  ========  ========  ==========  ========  ========
synth      floor     gpl        place     scan      cts       grt       route       final     views
=========  ========  =========  ========  ========  ========  ========  ==========  ========  ========
26 s       33 s      72 s       34 s      40 s      123 s     76 s      1,110 s     24 s      29 s
=========  ========  =========  ========  ========  ========  ========  ==========  ========  ========

The whole sign-off run took about 11 minutes with ``-j 4``.

4 Not checked
=============

ASAP7 has no antenna rules and no LVS deck, so sign-off traced metal and vias
to the cells' pins without extracting devices. The register file has no
layout and stands in the GDS as its LEF pins. Its typical-only timing and
power views make the macro paths, power and IR drop estimates. The flat
timing of the partition inside the top has not been run yet.
