=====================================================================
hoorn_tag_narrow power grid at the partitions' edges, and the repair
=====================================================================

Release 1.1's narrow top fails sign-off on routing alone, with 4 violations
between top wires and the abstract of ``u_bank2`` at its spine-facing edge
(x = 99.306 um). Their cause is the corridor of five M3 tracks between that
edge and the narrow top's M5 VSS/VDD pair, which stands 0.186 to 0.498 um
east of it with a via stack on every row (runs/hoorn_tag_narrow_drc_1.rst).
The runs below change the power grid so that this pair is gone beside the
west partitions, and rebuild every narrow stage from the floorplan on.

They were made on Dec 26 in development folders under ``/var/cache/hoorn``
(``t26``, ``t28`` to ``t30``), each a clone of the commit named with the
partition's and the wide top's databases copied from the release 1.1 build,
at 8 threads. Their logs and reports are not kept in the repository.

Grid drawn 0.576 um further west (commit ``1aa5345``)
=====================================================

The narrow ``pdn.tcl`` first drew the whole M5 grid 12 M5 tracks further
west, so that the pair lay inside the west partitions' footprint (VDD
ending 0.078 um inside the edge) and the east partitions' pair stood 1.752
um off their edge. The floorplan's stripes came out as planned, but global
routing at the tree stage's end overflowed: 176 (M4 8, M6 34, M7 130),
against 0 in release 1.1. The congestion report put every overflowing gcell
in the column x = 98.61 to 99.18 um, the west channel's last column before
the spine, where the moved pair now stood with its via stacks and the
channel's nets turn into the spine. Timing on that global route before
repair was -488.2 ps at SS and hold -96.2 ps at FF (release 1.1: -34.9 ps
and +6.4 ps). The run was stopped there.

Stripes kept out of a band along the partitions' side edges (commit ``355aa38``)
=================================================================================

The grid went back to the wide offset, and the partitions' grid was given a
halo of 0.6 um on its left and right sides and none at top and bottom
(``pdn_edge_band``), so that the top's grid stays out of a 0.6 um band along
each side edge. Against release 1.1's floorplan, read shape by shape from
both databases:

- the M5 pair at x = 99.492 and 99.684 um is cut beside both west
  partitions; it stands in the south strip, in the west channel from
  y = 78.28 um (it reaches down into ``u_bank2``'s margin to the M6 strap
  there) and in the north strip, and its via stacks beside the partitions
  (256 on each of V2, V3 and V4 for each net) are gone;
- the top's M6 straps in the spine now start at x = 102.0 um, at the M7
  stripe, instead of at the cut pair (26 VSS and 25 VDD straps);
- the VDD stripe at x = 2.484 um over the west partitions' outer margin is
  cut into the strips and the channel as every other stripe over a
  partition is;
- two spine M7 stripes and one M5 stripe reach up to 0.2 um further north.

Nothing else changed. The east partitions' pair stays 1.176 um off.

Stages of the release flow
--------------------------

====================  ============================================  ===========================
Stage                 This build                                     Release 1.1
====================  ============================================  ===========================
global placement      same regions, 219 s                            (same settings)
tree stage            setup repaired to +0.270 ps on estimates       +0.344 ps
global routing        overflow 0; WNS before repair -35.0 ps SS,     overflow 0; -34.9 ps,
                      hold +12.6 ps SS, +4.0 ps FF                   +21.1 ps, +6.4 ps
routing, 16 iter.     22,921 ... 7, 3 violations; WNS -58.0 ps       23,639 ... 11, 6; -50.0 ps
ECO, 4 rounds         1 violation each round (``net3684``, M2 at     4 each
                      x = 99.306, y = 77.56 um); WNS +4.4 ps SS,
                      hold +25.6 ps SS and +12.1 ps FF; 7 pins
                      over the slew limit, worst 374.1 ps
====================  ============================================  ===========================

The global-routing table (``make hoorn_tag_narrow-grt-table``) of this build:

=============================================  ==================  ==================
Item                                           This build          Release 1.1
=============================================  ==================  ==================
Global-routing overflow                        0                   0
Nets with guides over 2x pins and 150 um       344                 345
WNS at SS on global-route parasitics           -6.2 ps             -12.0 ps
Worst hold slack at FF                         +4.0 ps             +6.6 ps
Nets over 290 ps slew at SS                    8                   10
Worst slew at SS                               494.7 ps            928.1 ps
Spine density                                  81.2%               81.2%
West, east, south channel density              54.3, 47.3, 56.5%   54.3, 47.4, 56.6%
Largest unit share outside its region          1.7% (two reorder   1.7% (the same
                                               buffers)            two)
=============================================  ==================  ==================

The seven pins over the slew limit after the ECO lie on seven nets. Five
run from the south strip to the west channel across ``u_bank2``: the
worst, ``net7224`` (driver ``wire7225``, BUFx6f, 61.6 ps at its output,
374.1 ps at its load), was routed 70 um west on M2 along the south strip,
up the partition's outer margin on M5 at x = 2.8 um, where the abstract
leaves M5 open, and back east on M2 above the abstract. Two more
(``net3896``, ``net3891``) have a BUFx2 driver at 234 ps. Two nets of the
spine, driven by OR3x1 cells, were routed at four times their pins' 24 um
span. The ECO's repair judges a net from placement and saw none of them.

Repair after the ECO
--------------------

The stage ``hoorn_tag_narrow-drc`` (flow/common/drc.tcl) routes again, on
new global routes, the nets of the ECO's last router report, and now also
every net with a pin over the slew limit on the extracted wires. Each row
below reruns the stage from the ECO's database.

==========================================  =========================  ============================  ==============
Global-routing keep-outs                    Round 1                    Round 2                       Timing after
==========================================  =========================  ============================  ==============
0.5 um on M3, M7 beside the spine edges,    1 net, 1 violation         1 net, 1 violation            n/a
M2/M4-M6 over 3 um at the channel end
(router nets only)
same, and M2-M6 over each partition's       8 nets (7 for slew):       4 nets: 3 violations, 1 pin   +7.9 ps SS,
outer 1.5 um                                6 violations, 0 pins over  over (``_37349_/B``,          +10.8 ps FF
                                                                       337.4 ps)
1.2 um on M2-M7 beside the spine edges,     8 nets: 1 violation        2 nets: 1 violation           +9.8 ps SS,
M2-M6 over the partitions' last 3 um and    (``scan_in[5]``), 1 pin    (``net3896``), 0 pins over    +25.6 ps SS and
1.2 um at the corner, M2-M6 over their      over (336.4 ps)                                          +11.8 ps FF hold
outer 1.5 um
==========================================  =========================  ============================  ==============

The last setting is the committed one. Its one violation, in both rounds, is
M3 spacing between a rerouted net and the VSS stripe's via stack where the
cut pair ends in ``u_bank2``'s margin (x = 99.597 to 99.612 um, y = 78.283
to 78.317 um): the stub of the pair that the band left beside the corner.
The detailed router put the wire there although its guide kept out of it.

A third round, run on that build's second-round database with the same
script (``DRC_ROUND=3``, in ``t30``), routed ``net3896`` again and left no
violation and no pin over the slew limit: WNS +9.7 ps at SS, hold +25.6 ps
at SS and +11.7 ps at FF on its extracted wires. Commit ``5d45fa2`` lets
the stage run up to three rounds, so that the stage run from the ECO's
database repeats these three rounds. The stage's stamp covers its scripts
but not the round count in flow.mk, so this build's stamp still held after
that commit; the final stage then ran on the third round's database.

Sign-off of the repaired build
==============================

In ``t30``, at commit ``5d45fa2`` with the final stage run on the third
round's database, ``make signoff-hoorn_tag_narrow SIGNOFF_RECORD=1
SIGNOFF_FLAGS=--release`` ran the record run and then the release run.

The record run passed 30 checks and failed one item of its routing check:
the pending row ``hoorn_tag_narrow:routing``, under which nothing failed any
longer, had to be removed. It was removed before the release run started.
Its figures, renewed in runs/signoff.csv:

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Router violations, deck violations     0, 0
Setup slack at SS                      +9.7 ps
Hold slack at SS, FF                   +25.9 ps, +11.9 ps
Worst slew at SS                       311.9 ps (0 pins over 320 ps)
Static IR drop                         1.85% VDD, 1.50% VSS (12.9 mV)
Placed cells                           36,677
Power in the workload run              165.4 mW
=====================================  ==============================

The release run, with the row removed, gave SIGNOFF PASS for
``hoorn_tag_narrow`` with ``--release``: 32 checks passed, antenna and faults
not applicable. ``check-eco-correlation-hoorn_tag_narrow``, reading the
repair's last timing report (``drc3_slack.txt``), found setup at SS within
0.0 ps of sign-off; read against the ECO's own report it had found -5.3 ps,
over its 5 ps bar, since the repair rerouted nine nets after that report.

The project's own checks on the same build: ``check-scan-shift`` shifted all
25 chains (1,994 clocks); ``check-slvt`` 3.39% SLVT; ``check-floorplan``
passed every item, with region densities of 55.2% (west channel), 47.4%
(east), 56.7% (south) and 81.4% (spine); ``check-pin-lists`` found 350
west, north and south pins unchanged and 96 east pins moved 27.054 um west.
``check-flat-timing``, run on the record run's extraction of the same final
database (``FLAT_TOP_OUT=build/signoff-record/hoorn_tag_narrow``), passed
its 22 items: setup +10 ps and hold +23 ps at SS, hold +12 ps at FF,
``clk_core`` insertion 367.8 to 407.7 ps at SS (mean 381.2, skew 39.9 ps)
and 222.3 to 253.1 ps at FF (skew 30.8 ps) over 19,660 flops, and 179.8 to
180.2 ps at SS at the partitions' clock pins.

.. image:: ../doc/images/hoorn_tag_narrow_pdn_corner.png
   :width: 40%

The picture shows the same corner of ``u_bank2`` as
doc/images/hoorn_tag_narrow_drc_corner.png, x = 98.8 to 101.3 um and y = 75.5
to 80.0 um of the repaired final database, with ``net3896`` and ``net3684``
highlighted; the partition's abstract is at the lower left. It was drawn by
scripts/corner_image.tcl::

   LEVEL=hoorn_tag_narrow BUILD=build STAGE=final AREA="98.8 75.5 101.3 80.0" \
   NETS="net3896 net3684" IMAGE=doc/images/hoorn_tag_narrow_pdn_corner.png \
   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/corner_image.tcl

The scan-shift check first failed in this folder for want of the scan
stage's chain report, which had not been copied into it with the databases;
with the report copied from the folder that ran the scan stage (``t26``,
the same stamp) it passed.
