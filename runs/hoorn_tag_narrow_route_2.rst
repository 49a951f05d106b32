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

The picture of this run's routed narrow top, after detailed routing and
before the ECO stage, is doc/images/hoorn_tag_narrow_route.png as of commit
``93c1aa4``; the file now shows run 3 (runs/hoorn_tag_narrow_route_3.rst).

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

Sign-off of the first round's database
======================================

Since round 2 would not end in the time left, the database that round 1
wrote was taken through the final stage and a whole sign-off run outside
the make flow, in a separate build folder whose wide and partition levels
link to this build's (the signed-off ones)::

   cp <build>/hoorn_tag_narrow/eco.odb eco.spef <probe>/hoorn_tag_narrow/
   LEVEL=hoorn_tag_narrow BUILD=<probe> THREADS=4 openroad -threads 4 -exit flow/common/final.tcl
   signoff run signoff/hoorn_tag_narrow.toml -D build=<probe> -j 10 --out <probe>/signoff_narrow

at commit ``4dd1e44``, without ``--record`` or ``--release``. The final stage
took 47 s. The run gave SIGNOFF FAIL, 27 checks passed, and failed these:

============  ==============================================================
Check         Finding
============  ==============================================================
slack         setup at SS -0.6 ps, one endpoint of 20,544
              (``g_bank[0].u_queue.slot_valid[1]_reg`` to ``inval_busy_reg``)
electrical    slew over 320 ps on 27 pins at SS, 17 at TT and 13 at FF,
              worst ``wire7228/A`` at 406.4 ps (the misses that round 2
              repairs)
routing       the router's one M2 spacing miss against ``u_bank0`` at
              (99.312, 140.625) um
rebuilt       the probe folder lacked power_sources.toml; with it copied,
              ``--only rebuilt`` passed
record        runs/signoff.csv has no row for the narrow revision yet
============  ==============================================================

Among the checks that passed: frozen (logic and pin order against the wide
final database, with the except for the new scan chains), lvs, equiv, rtl,
gatesim, levels, goals (die 39,116 um2), clocks (port skew 23.8 ps at SS
against 55.6), ir and drc. The kit's DRC deck ran on 85 of the die's 425
windows, drawn by the run, so it does not show whether the router's miss at
the partition's edge is one in the layout. Static IR drop at TT was 1.86% on
VDD (13.0 mV at the miss-list macro ``u_even_high``) and 1.50% on VSS
(10.5 mV at ``u_bank1``), within the top's 2%. Power was 165.5 mW, and
hold at FF +10.1 ps.

The project's own checks were run on the same database:

* ``make check-scan-shift-hoorn_tag_narrow BUILD=<probe> SCAN_DB_STAGE=final``
  passed: 25 chains, 19,771 scan flops, 1,994 clocks. Its first attempt
  failed on the top's 9 chains because the probe folder lacked the scan
  stage's chain reports; with them copied it passed.
* ``make check-flat-timing FLAT_TOP_OUT=<probe>/signoff_narrow`` failed on
  one item, setup at SS (-1 ps, TNS -1 ps, the same endpoint). Hold was
  +31 ps at SS and +10 ps at FF, and the core tree's insertion over all
  19,660 flops of both levels 367.0 to 410.8 ps at SS (mean 386.1, skew
  43.8 ps) and 220.6 to 254.4 ps at FF (skew 33.9 ps), within 595 ps and
  100 ps. ``clk_fabric`` had 92.3 to 97.9 ps at SS.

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
* The narrow revision's sign-off with ``--record`` and ``--release``, its
  flat timing and scan shift in the make flow, and its hand-off views wait
  for a final database from the ECO stage. The figures above come from the
  first round's database, taken through the final stage by hand.
