=====================================================================
ECO 2 on the narrow revision, and the narrow tops' drop at SS, Dec 28
=====================================================================

This record continues runs/hoorn_tag_eco2_layout_1.rst on the same machine
(15 cores at 2.0 GHz) and in the same build folder (``/var/cache/hoorn``),
where the narrow base revision had been rebuilt from its floorplan (that
record, section 4). Every stage ran at 8 threads and every check in the
environment that CI gives::

   env -i PATH="$PATH" HOME=<empty folder> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
       PYTHON_EXE=/opt/eda/bin/python3 \
       make TARGET ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

The narrow stages below ran before commit ``4c88fc5``. At ``4c88fc5``,
``make hoorn_tag_narrow-final tag_bank-abstract`` and ``make
hoorn_tag_narrow_eco2-final`` found every stage up to date, from the
partition's synthesis and the narrow floorplan to the narrow ECO 2 final
stage, so the databases are those that the committed scripts build. The
sign-off runs, own checks and hand-off views ran at ``4c88fc5``.

1  Narrow base revision, final database
=======================================

After routing (the other record, section 4) the narrow base revision's stages
took: ECO 8,177 s, routing repair 5,720 s, bumps 1 s, final 107 s. The ECO's
swap step took the intake's ready path from -22.9 ps to +4.4 ps with five
SLVT swaps, and the routing repair routed again 8, 2 and 1 nets in its three
rounds (7 and 1 of them for the slew limit) and ended with 0 router violations
and 0 pins over the slew limit. Timing after the repair, on the flow's
extraction: setup +9.7 ps at SS, hold +25.6 ps at SS and +11.7 ps at FF. These
are the figures of the earlier build of runs/hoorn_tag_narrow_pdn_1.rst.

2  Narrow base revision, sign-off at SS
=======================================

``make signoff-hoorn_tag_narrow SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release``
ran the record run and then the release run. The record run renewed
runs/signoff.csv: ``power_mw`` went from 165.397 (at TT) to 159.491 (at SS),
and every other figure of the narrow base revision stayed as recorded. Both
runs failed one item only, the drop on VDD, which signoff/pending lists::

   SIGNOFF OPEN hoorn_tag_narrow (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
   SIGNOFF FAIL hoorn_tag_narrow (not signed off): 31 passed; failed: ir; not applicable: antenna, faults

The release run fails the open item, as the release bars ask. The figures
below are the release run's.

==============================  ==============================
Figure at SS                    hoorn_tag_narrow, final
==============================  ==============================
Setup slack at SS               +9.7 ps
Hold slack at FF, at SS         +11.9 ps, +25.9 ps
Drop VDD                        14.3 mV, 2.26%, at
                                ``u_miss_list.u_even_high``
Drop VSS                        11.4 mV, 1.81%, at ``u_bank1``
Power in the workload run       159.49 mW
Slew at SS                      311.9 ps worst
Clock skew, port skew           39.5 ps, 22.8 ps
Router violations, deck         0, 0
Signal wire length              317,035 um
==============================  ==============================

The drop on the final database equals the one read on the routed database in
the other record, section 3, so the ECO and the routing repair did not change
it. The narrow base revision is frozen with its released grid and stays not
signed off at SS.

Its own checks then ran on the rebuilt database and passed:
``check-eco-correlation-hoorn_tag_narrow`` (every worst path within 1.0 ps of
sign-off), ``check-flat-timing-hoorn_tag_narrow`` (22 items in 330 s: setup
+10 ps, hold +23 ps at SS and +12 ps at FF, ``clk_core`` insertion 367.8 to
407.7 ps at SS, mean 381.2, skew 39.9 ps over 19,660 flops, the figures of
release 1.2), ``check-slvt-hoorn_tag_narrow`` (3.39%),
``check-floorplan-hoorn_tag_narrow`` (0 items failed), ``check-pin-lists``
(350 pins unchanged, 96 east pins moved 27.054 um west in the same order and
spacing) and ``check-scan-shift-hoorn_tag_narrow`` (25 chains, 1,994 clocks,
simulation 408 s).

3  ECO 2 plan and stage on the narrow revision
==============================================

``make hoorn_tag_narrow_eco2-plan`` on the narrow base revision's final
database counted::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Nets removed                               89
   Nets changed                              335
   Supply straps added                         4
   Nets moved off the new straps               9
   Neighbour nets                            797
   Nets that may be routed again            1221

and ``python3 scripts/eco_frozen.py signoff/hoorn_tag_narrow_eco2.toml
build/hoorn_tag_narrow_eco2/reports eco2_before`` wrote the 89 removed gates
into the configuration's except list and the ``cells_removed`` (89) and
``nets_rerouted`` (1,221) goals (commit ``4c88fc5``).

``make hoorn_tag_narrow_eco2-final`` then ran the ECO stage in 2,282 s and
the final stage in 329 s. The four straps are those of the trial on the routed
database, at x = 129.192 um (VSS) and 129.384 um (VDD), from y = 9.936 to
77.136 um and from 90.048 to 157.248 um, and the same nine nets were moved off
them. The first attempt's detailed routing (13 min 53 s) ended with 2 M2
shorts beside the kept net ``u_miss_list.u_odd_low.rd_data[0]``, which it
listed in reports/eco2_unlocked.txt. The second attempt, with that net free
(1,222 nets that may be routed again), routed with 0 violations in 9 min 7 s.
The stage's summary::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Filler cells removed                      690
   Filler cells added                        506
   Old cells moved                             0
   Supply straps added                         4
   Nets routed again                         335
   Router violations                           0

The final stage's timing on its own extraction: setup +9.7 ps at SS, hold
+30.3 ps at SS and +11.8 ps at FF.

doc/images/hoorn_tag_narrow_eco2_final.png is the final database drawn by
flow/common/image.tcl (cells, macros, and the M5 and M6 supply straps)::

   STAGE=final LEVEL=hoorn_tag_narrow_eco2 BUILD=build QT_QPA_PLATFORM=offscreen \
       openroad -threads 1 -gui -no_splash flow/common/image.tcl

The two stacks of miss-list macros are the dark blocks in the spine, north and
south of the channel between the partitions; the new straps run down their
middle.

4  Sign-off of the narrow ECO 2 revision at SS
==============================================

``make signoff-hoorn_tag_narrow_eco2 SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release``
ran the record run, which passed 31 checks and wrote the revision's 17 rows
into runs/signoff.csv, and then the release run::

   SIGNOFF PASS hoorn_tag_narrow_eco2: 32 passed; not applicable: antenna, faults

Its record check compared its 19 figures with the record and passed.

The figures below are the release run's.

==============================  ==============================
Figure                          hoorn_tag_narrow_eco2
==============================  ==============================
Setup slack at SS               +9.7 ps
Hold slack at FF, at SS         +12.0 ps, +30.5 ps
Drop VDD                        10.6 mV, 1.68%, at ``u_bank0``
Drop VSS                        11.4 mV, 1.81%, at ``u_bank1``
Power in the workload run       159.49 mW
Slew at SS                      311.9 ps worst
Clock skew, port skew           39.5 ps, 22.7 ps
Router violations, deck         0, 0
Signal wire length              318,317 um
Cells added, removed, moved     185, 89, 0
Nets routed again (goal)        444 (at most 1,221)
==============================  ==============================

The worst VDD node is now a partition pin (``u_bank0``); the miss-list
macros, 14.3 mV on the base revision, no longer lead. The frozen check passed
7 of 7 items against the narrow base revision's final database with the 89
removed gates excepted (0 changes to ports, pins, pin order, outline,
placement and clock tree), and equivalence 6 of 6 against the patched
netlist. The mutation check caught 30 of 30 mutants and 18 of 20 in control
logic; the two survivors are those of the base RTL in ``tag_bank``, as on the
wide revision.

5  Own checks, pin lists and hand-off
=====================================

================================================  ======================================================
Check                                             Result
================================================  ======================================================
``check-slvt-hoorn_tag_narrow_eco2``              PASS, 3.39% SLVT of 36,773 counted cells
``check-floorplan-hoorn_tag_narrow_eco2``         PASS, 0 items failed: utilization 62.3% outside
                                                  macros, aspect 1.516:1, channels 8.90, 8.90 and
                                                  8.93 um, 19 units within their regions, 446 ports on
                                                  their sides, 9 chains, signals on M2 to M7
``check-scan-shift-hoorn_tag_narrow_eco2``        PASS, 25 chains, 19,771 scan flops, 1,994 clocks
                                                  (simulation 387 s)
``check-pin-lists-eco2``                          PASS, 350 west, north and south pins unchanged, 96
                                                  east pins moved 27.054 um west in the same order and
                                                  spacing
``check-eco-correlation-hoorn_tag_narrow_eco2``   PASS, every worst path within 1.2 ps of sign-off
                                                  (setup at SS +9.7 ps in both, hold at FF +11.8 ps
                                                  in the flow and +12.0 ps in sign-off)
``check-flat-timing-hoorn_tag_narrow_eco2``       PASS, 22 items: setup +10 ps and hold +27 ps at SS,
                                                  hold +12 ps at FF; ``clk_core`` insertion 367.8 to
                                                  407.6 ps at SS (mean 381.2, skew 39.9 ps) over
                                                  19,660 flops of both levels (343 s)
================================================  ======================================================

``make handoff-hoorn_tag_narrow_eco2`` then wrote the revision's 18 hand-off
views (GDS, LEF, netlist, pin list, SPEF and Liberty for three corners, SDC
for two modes and three corners) from its final database (sha256
``1bff4672...``) and the release run's extraction, in 925 s at 4 threads,
with the documents of this record not yet committed. It ran again at commit
``e09e39e`` (1,029 s at 4 threads), so that the manifest names a commit without
local changes; build/handoff/hoorn_tag_narrow_eco2/MANIFEST.txt lists the
views with their sha256.

``make handoff-hoorn_tag_eco2`` also ran again at ``4c88fc5`` (859 s at 4
threads), so that the wide revision's manifest names a commit without local
changes; its final database is the one of the other record (sha256
``f1ab7c11...``).
