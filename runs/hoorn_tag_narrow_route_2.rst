=============================================
hoorn_tag_narrow routing and ECO, run 2
=============================================

Run 1 (runs/hoorn_tag_narrow_route_1.rst) reached detailed routing at
-155.2 ps and its first ECO round at -133.5 ps. This run finds the cause in
the layers that global routing gave the long nets, changes that alone, and
takes the narrow top from its tree stage through detailed routing and the
ECO stage with::

   make hoorn_tag_narrow-final BUILD=<build of run 1> THREADS=8

at commit ``54f245f``. The floorplan, placement, scan and tree stages kept
their databases by their content stamps (the floorplan stage ran again and
wrote the same database), so run 1 and run 2 share everything up to the
tree stage. The wide databases of that build are the signed-off ones, equal
byte for byte to those of runs/make_signoff_4.rst.

Cause
=====

The 85 setup misses after run 1's first ECO round fell into two groups,
read from its database with the extracted wires at SS:

* ``rsp_ready[1..3]`` (north pins, x = 108 to 119 um) to the minibatch
  counters ``u_minibatch.g_lane[N].owed[*]_reg``, which the placer put at the
  mouth of the west channel (x = 50 to 59 um, y = 87 um), worst -132.0 ps;
* ``g_bank[3].u_miss_buffer.used[0]_reg`` (south spine) through the miss
  list's arbiter in the east channel (x = 201 to 204 um) to the miss list's
  write data registers beside the macro column, worst -59.5 ps.

Run 1's record put ``u_minibatch`` in the east channel; its database has the
counters of lanes 1 to 3 at the mouth of the west channel, as above, and
lane 0's at the south edge (x = 75 um, y = 9 um). On both paths a single net
took most of the time: ``net3516`` (103 um
between its pins, 38.3 fF) added 217.5 ps and ``net3952`` (120 um, 45.3 fF)
183.9 ps. A net of that length on the platform's wire estimate (32 ohm and
0.173 fF a um) takes about 30 ps, so the router had put them on the thin
layers: the channels are at most 9 um wide, and the routing that is by
congestion alone filled M2 and M3 there first. Over the 1,788 nets with more
than 40 um between their pins, the extracted capacitance came to 0.223 fF a um
of that span (0.379 at the 90th percentile) against 0.199 (0.311) on the wide
top, so the detours are 12 to 22% longer, and the resistance, not the length,
made the difference.

The repair at global routing and in the ECO estimates every net that it
changes from placement, on that 32 ohm a um, so it read these nets as fast
once it had resized their drivers and did not buffer them.

Change
======

Global routing with the router's resistance-aware layer assignment
(``global_route -resistance_aware``), given to the narrow top alone through
``global_route_options`` in flow/hoorn_tag_narrow/clock.tcl. It was judged
first on run 1's tree stage database, routed globally three times with
nothing else changed (3 threads each, before any repair):

=============================  ============  ============  ============
Router options                 WNS SS (ps)   TNS SS (ns)   Time (s)
=============================  ============  ============  ============
as in run 1                    -283.5        -33.59        133
-critical_nets_percentage 10   -283.5        -33.59        136
-resistance_aware              -29.9         -0.97         208
=============================  ============  ============  ============

Results
=======

============================  ====================  ====================
Figure                        Run 1                 Run 2
============================  ====================  ====================
GR, before repair (SS)        -283.5 ps, -33.6 ns   -29.9 ps, -0.97 ns
GR, after repair (SS)         -220.8 ps, -9.25 ns   -8.4 ps, -14.6 ps
GR, hold (FF)                 -8.8 ps               +10.4 ps
GR overflow                   0                     0
GR wire length                399,601 um            398,198 um
GR stage time                 not kept              1,037 s
Detailed routing time         1,905 s               6,279 s
Router violations             0                     4 (M2 and M3 spacing)
Routed WNS, TNS (SS)          -155.2 ps, -3.44 ns   -10.2 ps, -42.2 ps
Routed hold (FF)              -8.5 ps               +6.4 ps
Flop insertion at SS          n/a                   346.7 to 389.7 ps,
                                                    skew 43.0 ps
============================  ====================  ====================

The router's four violations all lie at x = 99.31 um, the east edge of the
west partitions' abstracts (three on M2 beside ``u_bank0`` and ``u_bank2``, one
on M3 against VSS), and the router spent 60 of its 64 iterations on them,
which is why detailed routing took three times as long. After routing the
worst path was ``g_bank[0].u_queue.slot_bank[6]_reg`` to ``inval_busy_reg``
(-10.2 ps), and 12 more endpoints missed by at most 4.3 ps, all in the west
channel.

The project's checks that read a database were run on this routed database
(build of this run, commit ``c35690e``)::

   make check-floorplan-hoorn_tag_narrow CHECK_STAGE=route
   make check-slvt-hoorn_tag_narrow SLVT_STAGE=route
   make check-pin-lists PIN_NARROW_DB=build/hoorn_tag_narrow/route.odb

All three pass: the floorplan check's 11 items (cells 62.7% of the area
outside the macros, channels 8.90 um west and east and 8.93 um south, 9
chains of at most 821 flops, signals on M2 to M7), 2.94% SLVT of 37,154
cells, and the pin lists against the wide final database (350 west, north
and south pins unchanged, 96 east pins moved 27.054 um west in the same
order and spacing).

The picture below shows the routed narrow top after detailed routing, before
the ECO stage.

.. image:: ../doc/images/hoorn_tag_narrow_route.png
   :width: 600

ECO stage
=========

The ECO stage repeats rounds until one changes nothing, up to four. Each
round of the narrow top routes globally again from the start and routes
every signal net again in detail (see grt.tcl and eco.tcl for why).

=====  ==========================  ===============  ==========================  ==========
Round  Read before the round       Repairs          Read after the round        Router
=====  ==========================  ===============  ==========================  ==========
1      SS -10.2 ps (TNS -41.3),    69 slew misses,  SS -0.6 ps (TNS -0.6),      1 (M2,
       FF hold +1.7 ps             79 setup and     FF hold +10.1 ps, 33 slew   x = 99.31)
                                   107 hold         misses (worst 406 ps
                                   endpoints; 149   against 320)
                                   new cells
2      as above                    33 slew misses,  still routing when this     4 at
                                   1 setup and 28   record was written          iteration
                                   hold endpoints;                              53 of 64
                                   39 new cells
=====  ==========================  ===============  ==========================  ==========

Round 1 took 2,640 s, most of it in detailed routing, which again spent its
last iterations on one violation at the west partitions' edge. Its new wire
buffers (``wire7228`` and others) came out with slews of up to 406 ps once
routed: the global routing of the next round is made from the start and
gives their nets other layers and detours than the estimate that sized
them. Round 2 repairs those and was at its 53rd router iteration, with 4
violations, 73 minutes in, when this record was written. The revision
therefore has no final database yet, and no sign-off run.

Open
====

* The ECO stage of the narrow top does not settle in one round: every round
  routes globally from the start, so the nets that it buffers get other
  layers than the estimate that sized them, and each round takes 45 to 80
  minutes. Repair with a slew margin for the narrow top, or routing only the
  changed nets, would answer that; neither has been tried.
* Detailed routing leaves one to four spacing violations on M2 and M3 at
  x = 99.31 um, the east edge of the west partitions' abstracts, and spends
  most of its iterations on them (in round 2 each such iteration took about
  10 minutes on one or two cores). The abstract blocks M1 to M6 up to the
  partition's edge, and the partition's GDS has M2 and M3 shapes up to
  31 nm and 36 nm from that edge (read from tag_bank's final GDS with
  KLayout), so the violations may be real in the merged layout; the
  sign-off DRC has not been run on it. A routing keep-out on M2 and M3
  along the partitions' spine edges has not been tried.
* Sign-off, flat timing, scan shift, IR drop and the hand-off views of the
  narrow revision wait for its final database.
