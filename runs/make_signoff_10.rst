====================================================================
Partition and wide top from a clean build, drop judged at SS, Dec 27
====================================================================

The locked limits of both levels now judge the static drop at SS
(``[power] corner = "SS"``, 0.63 V, 100 C). The build folder of this machine
was empty, so the partition and the wide top were built again from RTL at
commit ``74eb3d1`` in ``/work/main`` with ``build/`` a link to an empty
folder under ``/var/cache/hoorn``, at 8 threads a stage, in the environment
that CI gives::

   env -i PATH="$PATH" HOME=$(mktemp -d) PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
       PYTHON_EXE=/opt/eda/bin/python3 \
       make tag_bank-final ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

and then, in the same environment, ``make signoff`` with the steps of the
partition and the wide top only::

   make signoff SIGNOFF_STEPS="tag_bank-final hoorn_tag-floorplan hoorn_tag-final signoff-tag_bank \
       check-scan-shift-tag_bank check-slvt-tag_bank check-floorplan-tag_bank \
       check-eco-correlation-tag_bank check-four-state"

The narrow top was not built, because its stages would not have ended within
this run's time (section 3). The commit moves the bump feed points into a
stage of their own (``hoorn_tag-bumps``), which read the wide floorplan's M9
straps and wrote the same ``power_sources.toml`` as
signoff/hoorn_tag.bumps.toml, byte for byte.

1  Partition
============

The partition's stage times are given below beside those of earlier builds
on another machine.

===========================  ==========  ==========================================
Stage                        This build  Earlier builds
===========================  ==========  ==========================================
synthesis to global routing  501 s       364 s (runs/rebuild_check_1.rst)
routing                      2,609 s     973 s (runs/rebuild_check_2.rst)
ECO                          2,482 s     1,235 s (runs/rebuild_check_2.rst)
final                        42 s        25 s
views, three corners         101 s       51 s
===========================  ==========  ==========================================

No earlier database was on this machine, so the databases were not compared
with release 1.2's. The route and ECO logs end as before: 0 violations after
the sixth stubborn-tiles pass of routing.

The sign-off step ran the record run and then the release run, 2,164 s in
all. The record run passed 28 checks, and the release run gave::

   SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ====================  =====================
Figure                          At SS (this run)      runs/signoff.csv before
==============================  ====================  =====================
Static drop, VDD                4.07 mV, 0.65%        0.67% at TT
Static drop, VSS                4.58 mV, 0.73%        not recorded
Power in the workload run       30.15 mW              30.96 mW at TT
Leakage                         0.70 mW               not recorded
Setup slack at SS               +16.5 ps              +16.5 ps
Hold slack at FF                +14.8 ps              +14.8 ps
Mutants caught, all / control   100% / 95%            100% / 95%
==============================  ====================  =====================

The drop is judged with ideal supplies at the partition's 7 M6 pin shapes of
each rail. The limit of the partition's share is 1% (6.3 mV), so VSS keeps
0.27 points. The record run renewed ``power_mw`` in runs/signoff.csv, which
is the only figure that moved. The own checks of the partition passed: scan
shift (87 s), SLVT share, floorplan and scan targets, ECO correlation, and
the four-state reset simulation.

2  Wide top
===========

The wide top's stages ran from its floorplan: synthesis 51 s, floorplan
130 s, bumps 1 s, global placement 451 s, placement 165 s, scan 173 s, tree
805 s, global routing 487 s and routing 2,752 s (1,254 s in
runs/rebuild_check_1.rst). The ECO stage took 6,516 s (3,090 s before). Its
rounds added 122 cells and changed 261 nets, then 41 and 133, then none, as
in the builds of runs/rebuild_check_2.rst, with 0 router violations. The
final stage took 181 s, and the step's summary line was::

   make signoff: 0 of 9 steps failed, 9 ran, in 11825 s

No whole sign-off run of the wide top was made, since it would not have ended
within this run's time. Sign-off's ``power`` and ``ir`` checks alone were run
on its final database (``--only power,ir``), and gave 159.6 mW and a drop at
SS of 10.5 mV (1.67%) on VDD and 11.9 mV (1.88%) on VSS, both within the
top's 2%.

Before the final database was there, the same two checks were run on the
routed database (``route.odb``, before the ECO
stage) through a configuration of the same content with only that database
named, outside the repository. They gave the same drop as the final
database. A second run fed the routed database from a 30 um bump grid,
written by the bump script with that pitch.

=====================  =====================  =====================
Figure at SS           35 um bumps            30 um bumps
=====================  =====================  =====================
Power                  159.6 mW               159.6 mW
Feed points VDD, VSS   220, 212               184, 264
Drop VDD               10.5 mV, 1.67%         10.9 mV, 1.74%
Drop VSS               11.9 mV, 1.88%         10.6 mV, 1.68%
=====================  =====================  =====================

The worst nodes of both rails are the partitions' supply pins (``u_bank3``
and ``u_bank1`` at 10.5 and 11.9 mV), then the four miss-list macros (9.1 to
10.1 mV). Against release 1.2's drop at TT (9.76 mV, 1.39% VDD and 11.0 mV,
1.57% VSS) both rails read 1.2 times the percentage, about the factor
(0.70/0.63)^2 that the same power at the lower supply gives. The narrow top
drops 1.85% on VDD at TT at a miss-list macro, so at SS it would read about
2.2%, over the top's 2% share, while its VSS would read about 1.8%. The
smaller bump pitch moves the drop between the rails with the feed points that
fall on each rail's M9 straps rather than lowering both, so the bump grid is
not the remedy. The narrow top's grid around the miss list is to be changed in
the layout run of ECO 2.

3  Run time on this machine
===========================

This machine's 15 cores run the flow more slowly than those of the earlier
builds: the single-threaded stages took about 1.4 times as long and the
routing and ECO stages, at 8 threads, 2.0 to 2.7 times. The narrow top's
stages took 11,211 s in runs/make_signoff_9.rst, most of them in routing,
ECO and routing repair, so here they would take about 7 hours after the
partition's 1.6 hours, longer than this run had. The narrow top and both
ECO 2 revisions were therefore not built, and no whole sign-off run of a top
configuration was made.
