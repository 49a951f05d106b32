=============================================
hoorn_tag_narrow placement to routing, run 1
=============================================

The narrow top was taken from its floorplan through the clock tree and global
routing on the wide top's frozen netlist (SHA-256 ``9e361d45...``) and on the
partition's views and GDS from its signed-off final database, with::

   make hoorn_tag_narrow-grt THREADS=8

in the build of runs/make_signoff_3.rst. Each change below was judged at the
stage that failed and then run again from the stage whose inputs it changed.
The scripts of commit ``c1236a3`` hold the last of them.

Causes and fixes
================

The placement of runs/hoorn_tag_narrow_place_1.rst (12 um column, every row
of the south channel open, a site of padding) reached global routing at
8 threads, where repair brought the worst slack from -533.6 ps to -37.8 ps.
Detailed placement then failed on 27 repair buffers (DPL-0036). A session that
repeated the stage's repair found 107 of its buffers over the partitions, most
of them at x = 2.1 um. Bank 2's miss buffer sat in the south channel under
its partition (98% of its flops), and its nets to the west channel ran round
the partition in the 2 um edge margin, which holds no rows.

The fixes that followed, each for the failure that the one before left, are
listed below.

====  ================================================  ==============================================
Run   Change                                            Result
====  ================================================  ==============================================
1     as committed in ``3ea48a8``                       global routing: DPL-0036 on 27 buffers of long
                                                        wires, in the west edge margin
2     placement blockage on the south channel beyond    placement check failed: 106 taps under the
      40 um of the spine                                blockage are no longer in rows
3     rows of the south channel cut back to 40 um of    placer density 0.97; tree stage: DPL-0036 on 29
      the spine instead                                 port and hold buffers at the request pins
4     no placement padding, 4 um of each pin mouth      density 0.82, tree stage passes; global routing:
      kept free in global placement                     DPL-0036 on 10 buffers, inside repair_timing
5-8   legalization reach of 54 um, then 80 um, before   all legalized (largest move 72.3 um), then the
      timing repair                                     router's incremental update failed (GRT-0228,
                                                        GRT-0229, an edge's usage read 65535)
9     edge margins closed to signal routing (M2 to M7)  same router failure at another edge
      outside the channel mouths
10    repair without the incremental mode, and a new    stage passes; worst slack -220.8 ps on the
      global routing after each legalization            routing estimate
====  ================================================  ==============================================

Run 2's blockage stood over existing taps, so the rows were cut instead. Run
5 gave the reach as 1000 by 160, which the tool reads in um.

Results
=======

The figures of the last run are given below, with those of the wide top from
the same build.

==============================  ====================  ====================
Figure                          Narrow                Wide
==============================  ====================  ====================
Placer density target           0.82                  0.58
Setup WNS at placement          +11.2 ps              +11.6 ps
Hold buffers of the tree stage  2,010                 1,572
Flop insertion at SS, CTS       358.5 to 393.2 ps,    382.2 to 410.9 ps,
                                skew 34.7 ps          skew 28.7 ps
Partition clock pins at SS      206.8 to 207.2 ps     198.8 to 199.2 ps
Global routing overflow         0                     0
Wire length after repair        399,601 um            422,075 um
WNS, TNS before repair (SS)     -283.5 ps, -33.6 ns   -57.7 ps, -3.23 ns
WNS, TNS after repair (SS)      -220.8 ps, -9.25 ns   +0.1 ps, 0
Hold after repair (FF)          -8.8 ps, -27.2 ps     +12.0 ps
==============================  ====================  ====================

The worst path after repair starts at ``rsp_ready[1]`` on the north edge and
ends at ``u_minibatch.g_lane[1].owed[3]_reg``, which the placer put in the east
channel. One of its nets is 46.9 fF long and takes 282 ps::

   3   46.9   26.4   30.5 1129.7 v place3516/Y (BUFx6f_ASAP7_75t_L)
   2    1.8   44.0  282.0 1411.7 v _37230_/Y (XNOR2x2_ASAP7_75t_SL)

Timing repair without the incremental mode estimated every net from
placement once the source was set, so it reported +0.5 ps where the routing
estimate afterwards read -220.8 ps. It saw the long nets as short and did not
buffer them. Repair on the routing estimate with the incremental mode would
have, had the router not failed.

The picture below shows the congestion of the last run. The south channel is
empty beyond 40 um of the spine, and no edge overflows.

.. image:: ../doc/images/hoorn_tag_narrow_grt.png
   :width: 600

Detailed routing and ECO
========================

Detailed routing was started from this stage with::

   make hoorn_tag_narrow-final THREADS=8

It took 1,905 s (the wide top 1,356 s) and ended with 0 router violations.
On the extracted wires the worst setup slack at SS was -155.2 ps (TNS
-3.44 ns) and the worst hold slack at FF -8.5 ps (TNS -30.9 ps). The ECO
stage's first round found 130 setup endpoints at -152.5 ps and reported
them repaired with 20 resized cells and 7 pin swaps::

       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -152.506 | ... | u_minibatch.g_lane\[1\].owed\[3\]_reg/D
     157* |  0 | 20 |  0 | 0 | 7 | +0.0% |   11.792 | ... | u_intake.skid_id\[65\]_reg/D

A resized driver's net is estimated again from placement, which sees the
long detoured nets of this placement as short, so the repair does not
buffer them, as at global routing. The round added 161 cells, changed 445
nets and routed all 37,980 signal nets again, with 0 router violations. The
second round read on the extracted wires::

   Corner       WNS (ps)     TNS (ps)    Hold (ps)     Hold TNS
   SS             -133.5      -2641.8         29.8          0.0
   FF               98.4          0.0          9.7          0.0

so the first round mended hold and took 19 ps off the worst setup path. The
second round was still running when this record was written, and the stage
repeats rounds up to four.

Frozen netlist
==============

``signoff run signoff/hoorn_tag_narrow.toml --only frozen`` with the tree
stage's database of the first run, nets renamed as the routing stage does,
failed logic on 6,268 registers ("its cell or an input differs") and then on
the 9 top chain outputs; pin_order passed. Every register input of the routed
database was then compared with the wide final database, tracing through
buffers to the first other cell, in a session outside the flow. The table
below gives what differs.

=========================  ==========================================
Difference                 Registers
=========================  ==========================================
Scan input (SI)            6,308 of 6,679
Cell size (SDFHx1, x2)     35
Data input (D)             1, a tie cell named after its register
                           (``merge_count[2]_reg_5412`` against
                           ``_4829``)
Clock, scan enable         none
=========================  ==========================================

The configuration therefore excepts the registers and the scan outputs, with
that reason. With the except the check passed on the first run's tree stage database.

Open
====

- Detailed routing was started from this stage at -220.8 ps on the routing
  estimate, not with timing nearly met, and the ECO stage's repair is blind to
  the long nets in the same way. The placement is the cause: the lane logic
  of ``u_minibatch`` and part of the miss list sit in the east channel, far
  from the north pins and the ports that feed them. Regions that keep them in
  the spine, with other logic moved to the channels, were not tried.
- The narrow revision has no final database, so its sign-off run, its flat
  timing, scan shift simulation, IR drop and hand-off views were not run. The
  floorplan check (11 items) and the SLVT share (3.06%) pass on its routed
  database, and its pin list, read from the routed database, passes the
  comparison with the wide final database (350 pins unchanged, 96 east pins
  moved 27.054 um west, runs/pin_lists_1.txt).
- Timing repair at global routing without the incremental mode is blind to
  long nets, as above. Reading the routing estimate for the nets that it does
  not change was not tried.
- The router's edge-count failure was not reduced to a case of its own.
