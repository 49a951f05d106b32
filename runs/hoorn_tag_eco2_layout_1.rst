====================================================================
ECO 2 on the wide revision, the drop of both tops at SS, Dec 27
====================================================================

The build folder of runs/make_signoff_10.rst was still on this machine
(``/var/cache/hoorn``, 15 cores at 2.0 GHz), with the partition's and the
wide top's databases of that record. At commit ``80e7059``, ``make
hoorn_tag-final tag_bank-abstract`` in the environment that CI gives found
every stage of both up to date, so the databases below are those of that
clean build. Every stage ran at 8 threads, in the same environment::

   env -i PATH="$PATH" HOME=<empty folder> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
       PYTHON_EXE=/opt/eda/bin/python3 \
       make TARGET ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

Three runs went side by side: ``make hoorn_tag_eco2-final``, ``make
signoff-hoorn_tag SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` and ``make
hoorn_tag_narrow-final``, which rebuilt the narrow base revision from its
floorplan (section 4). The sign-off runs ran at nice 10 once the narrow
routing had started.

1  ECO 2 stage of the wide revision
===================================

The stage started from the wide base revision's final database, with the 89
removed gates and the goals that the plan had written into
signoff/hoorn_tag_eco2.toml (runs/hoorn_tag_eco2_trial_1.rst, section 3). Its
first attempt left the same violation as before, one Lef58CutSpacingTable on
V3 between ``_00117_`` and the kept net ``scan_out[12]``, and listed both kept
nets in reports/eco2_unlocked.txt. The second attempt, with them free, routed
with 0 violations. The stage took 3,672 s for both attempts (18 min 46 s of
detailed routing in the second) and the final stage 455 s. The first attempt
ran flow/common/functional_eco.tcl of ``80e7059``. The second ran the script
with the supply-strap step of the narrow revision (plan.rst, section 6.9,
step 6), which draws nothing on the wide revision since it has no grid.tcl.
The stage's stamp held the hash of the script that the stage started with,
so ``make hoorn_tag_eco2-final`` ran the stage again at commit ``1fe755f``:
its two attempts took 2,816 s and wrote the same ``eco2.odb``, byte for byte
(sha256 ``f1ab7c11...``, as in the hand-off manifest), and the final stage
was then up to date. The stage's summary::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Filler cells removed                     1705
   Filler cells added                       1538
   Old cells moved                             0
   Nets routed again                         326
   Router violations                           0

The plan of the second attempt counted 1,200 nets that may be routed again
(326 changed, 89 removed, 785 neighbours with the two freed nets), against
the 1,198 of the plan stage that the configuration's goal holds. The final
stage's timing on its own extraction: setup +7.3 ps at SS, hold +31.0 ps at
SS and +10.8 ps at FF.

2  Sign-off of the wide revisions at SS
=======================================

``make signoff-hoorn_tag_eco2 SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` and
the same target of the base revision ran the record run and then the release
run of each. Both record runs passed (30 checks for the base, 31 for the ECO
revision, whose frozen check applies) and renewed runs/signoff.csv: the base
revision's ``power_mw`` went from 165.552 (at TT) to 159.584 (at SS), and the
ECO revision got its rows.

The release runs then gave::

   SIGNOFF PASS hoorn_tag: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS hoorn_tag_eco2: 32 passed; not applicable: antenna, faults

Each release run's record check compared its 19 figures with the record and
passed. The figures below are the release runs'.

==============================  ========================  ========================
Figure                          hoorn_tag_eco2            hoorn_tag (base)
==============================  ========================  ========================
Setup slack at SS               +8.1 ps                   +8.4 ps
Hold slack at FF                +10.8 ps                  +10.8 ps
Static drop at SS, VDD          10.5 mV, 1.67%            10.5 mV, 1.67%
Static drop at SS, VSS          11.9 mV, 1.88%            11.9 mV, 1.88%
Power in the workload run       159.59 mW                 159.58 mW
Clock skew, port skew           37.4 ps, 20.1 ps          (not read)
Router violations               0                         0
Signal wire length              348,178 um                346,476 um
Cells added, removed, moved     185, 89, 0                n/a
Nets routed again (goal)        435 (at most 1,198)       n/a
==============================  ========================  ========================

The worst nodes of the drop are the partitions' supply pins (``u_bank3`` on
VDD, ``u_bank1`` on VSS), as on the base revision. The frozen check passed 7
of 7 items with the 89 removed gates excepted, and equivalence 6 of 6. The
kit's deck ran on 96 of the die's 476 windows, drawn by the run. The
mutation check's two survivors in control logic are those of the base RTL
in ``tag_bank`` (``walk_tail`` and ``reset`` of ``u_bank3``).

The project's own checks of the wide ECO 2 revision, in the same build:

============================================  ======================================================
Check                                         Result
============================================  ======================================================
``check-slvt-hoorn_tag_eco2``                 PASS, 3.05% SLVT of 37,004 counted cells
``check-floorplan-hoorn_tag_eco2``            PASS, channels 8.90, 8.90 and 8.93 um, 446 ports on
                                              their sides, 9 chains, signals on M2 to M7
``check-scan-shift-hoorn_tag_eco2``           PASS, 25 chains, 19,771 scan flops, 1,994 clocks
                                              (simulation 1,018 s)
``check-flat-timing-hoorn_tag_eco2``          PASS, 22 items: setup +3 ps and hold +31 ps at SS,
                                              hold +11 ps at FF; ``clk_core`` insertion 359.8 to
                                              398.4 ps at SS (mean 379.6, skew 38.6 ps) over
                                              19,660 flops of both levels
``check-eco-correlation-hoorn_tag_eco2``      PASS, every worst path within 0.8 ps of sign-off
                                              (setup at SS +7.3 ps in the flow, +8.1 ps in
                                              sign-off)
============================================  ======================================================

``make handoff-hoorn_tag_eco2`` then wrote the revision's 18 hand-off views
(GDS, LEF, netlist, pin list, SPEF and Liberty for three corners, SDC for two
modes and three corners) from its final database and the release run's
extraction in 763 s; build/handoff/hoorn_tag_eco2/MANIFEST.txt lists them with
their sha256.

3  Narrow revision: the drop at SS and the strap change
=======================================================

The narrow base revision's final database was not yet built when this record
was written (section 4), so its drop at SS was judged on its routed database
(``route.odb``, before the ECO and the routing repair), through a copy of
signoff/hoorn_tag_narrow.toml outside the repository with only that database
named, as runs/make_signoff_10.rst did for the wide top, and with ``--only
power,ir``. The flow's final stage renames nets apart from instances, so the
copy of the database read by sign-off had that renaming applied first. On the
wide top the same two checks gave the same drop on ``route.odb`` as on the
final database.

========================  ==============================  ==============================
Figure at SS              Released narrow grid            With the ECO's M5 straps
========================  ==============================  ==============================
Power                     159.47 mW                       159.47 mW
Drop VDD                  14.3 mV, 2.26%, at              10.6 mV, 1.68%, at ``u_bank0``
                          ``u_miss_list.u_even_high``     (``u_even_high`` 10.5 mV)
Drop VSS                  11.4 mV, 1.80%, at ``u_bank1``  11.4 mV, 1.80%, at ``u_bank1``
Verdict of ``ir``         fail (VDD over 2%)              pass
========================  ==============================  ==============================

On the released grid the four miss-list macros are the four worst VDD nodes
(14.3, 13.4, 13.0 and 12.8 mV), 3.7 mV above the worst partition pin
(``u_bank0``, 10.6 mV). Read shape by shape from the narrow floorplan, the
spine's M5 straps at the 5.4 um pitch cross each macro's M4 supply pins with
one VDD strap (x = 126.684 to 126.804 um) and two VSS straps, while the wide
die's straps cross them with two of each; the next narrow VDD strap stands at
x = 132.084 um, 4 nm past the pins' end at 132.080 um.
flow/hoorn_tag_narrow_eco2/grid.tcl adds one VSS and one VDD strap over each
stack of two macros, at x = 129.192 and 129.384 um, with 88 vias to the M4 pin
stripes and 12 to the M6 straps of its net for each strap. It was applied to
the same routed database for the right-hand column, with the signal wires left
as they were, since the drop reads only the supply nets. The macros then drop
10.5 mV, and the worst VDD node is a partition pin.

The narrow base revision is frozen with its released grid, so its drop at SS
misses the top's 2% share on VDD. That is listed in signoff/pending. The
narrow ECO 2 revision carries the straps in its ECO stage.

To try the ECO stage with the straps before the narrow final database exists,
flow/common/functional_eco.tcl ran as ``make hoorn_tag_narrow_eco2-eco2``
runs it (``LEVEL=hoorn_tag_narrow_eco2``, the cones of ``make
hoorn_tag_eco2-cones``), at 4 threads and outside the make stamps, on a scratch
build folder whose ``hoorn_tag_narrow/final.odb`` was the renamed copy of the
routed database above. Its database is no result of the flow and was not kept.
The plan lines of its third attempt::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Nets removed                               89
   Nets changed                              337
   Supply straps added                         4
   Nets moved off the new straps               9
   Neighbour nets                            860
   Nets that may be routed again            1286

The nine nets moved off the straps had M5 wires over the macros' middle,
among them two read-data nets of ``u_odd_low``. The first two attempts
stopped in detailed routing on a pin without an access point (DRT-1231), on
the scan-enable nets ``scan_enable_0_46_out`` and ``scan_enable_0_198_out``,
whose pins lie away from the new cells and the straps, and listed them for
the next attempt as the stage is built to. The third attempt ran all
detailed-routing passes (29 min 43 s) and ended with 6 violations. Three are
the routed database's own, at ``u_bank2``'s spine-facing corner (``net3684``
and ``_06547_``, x = 99.28 to 99.32 um), which the narrow base revision's ECO
and routing repair take up before its final database. Three are M2 shorts
between new nets and kept read-data nets of ``u_odd_low`` near the south edge
(``rd_data[23]`` and ``rd_data[6]``), as ECO 1's narrow run had met and
cleared in its second attempt (runs/hoorn_tag_eco1_layout_1.rst). The trial
then stopped, at the stage's limit of three attempts. That limit is now six,
since each failed attempt on the narrow revision added nets and the stage
stops as soon as one adds none.

4  Narrow base revision rebuilt
===============================

``make hoorn_tag_narrow-final`` ran from the narrow floorplan, which this
machine had not built: floorplan 107 s, global placement 515, placement 161,
scan 146, tree 923, global routing 2,045 and routing 4,757 s. The router's
last two iterations left 7 and then 3 violations, as in the build of
runs/hoorn_tag_narrow_pdn_1.rst, for the ECO and the routing repair to take up. Its ECO stage, routing repair and final stage were
still running when this record was written. The narrow ECO 2 plan, stage and
sign-off need its final database and have not run.
