=========================================
ECO stage timing, repair and routing
=========================================

The ECO stage of the signed-off wide top (commit ``1a12455``) reported +64.3 ps
of setup slack at SS on the routed database, and sign-off reported +1.4 ps on
the same database. Its four rounds took 4,908 s of the 12,248 s rebuild, and a
buffer that ``repair_design`` placed in the second round ended 75 um from its
loads at 398 ps of slew. This record gives the causes and the fixes of commit
``bfc7a17``. The rebuild with them is in runs/make_signoff_3.rst.

1  Flow timing against sign-off
===============================

The worst 20 endpoints of each corner and check were listed from three
sessions on the routed top of the clean rebuild (``/var/cache/hoorn/release``):
one that loads the database as the sign-off run's timing step does (its
Liberty list, its SPEF, the SDC read between two reads of the SPEF), and two
that load it as the ECO stage did, with the SDC read before the SPEF and after
it. The table below gives the worst path and the largest difference over the
20 endpoints that the flow and sign-off share.

========  =======  ==========  ====================  ====================
Corner    Check    Sign-off    Flow, SDC first       Flow, SPEF first
========  =======  ==========  ====================  ====================
SS        setup    +1.44 ps    +1.44, 0.00 apart     +1.44, 0.00 apart
SS        hold     +16.58 ps   +22.98, 6.40 apart    +16.94, 0.37 apart
FF        setup    +251.05 ps  +245.60, 5.46 apart   +251.24, 0.19 apart
FF        hold     +9.93 ps    +9.93, 0.00 apart     +9.93, 0.15 apart
========  =======  ==========  ====================  ====================

The +64.3 ps came from the report, not from the timer. ``report_corner_slack``
took the first path that ``find_timing_paths -group_path_count 1`` returned,
and that is the worst path of the first path group, not of the design. The
first group is the ``path delay`` group of the scan enable's bound (+64.3 ps
at SS), while the worst register path (+1.44 ps) lies in ``clk_core``. The
repair commands use the timer's own worst slack and were not misled.

The remaining 6 to 8 ps on port paths came from the port budgets. The SDC
sets them from the registers' mean clock arrival when it is read, and the ECO
stage read it before the extracted parasitics, so the arrival came from
unannotated clock nets. Sign-off reads the SPEF first.

The report now takes the least slack over all groups, and every routed stage
reads its extraction before the constraints and again after them
(``load_corner_stage``). Each round's session reads its constraints on the
wires from before its own repair, so the stage's final timing comes from a
session of its own on the final database and extraction
(``flow/common/eco_report.tcl``), which also lists the worst 20 endpoints of
each corner and check. ``make check-eco-correlation-hoorn_tag`` compares its
worst paths with the sign-off run and fails beyond 5 ps. On the ECO report of
the earlier flow it fails, 62.9 ps apart at SS
(``make check-eco-correlation-selftest``).

2  Repair without wires
=======================

With extracted parasitics read and no estimate made, the resizer had no
parasitics source, so a net that it created or changed had no wire at all.
It sized buffers for pin loads alone. The stage now sets the source to
placement (``est::set_parasitics_src placement``) without estimating any net,
so the nets that repair leaves alone keep their extracted wires and only the
nets that it makes or changes are estimated from placement. The rounds that
upsized such buffers afterwards are gone.

3  Routing in each round
========================

The router was asked to route only what changed, three ways, on the routed
partition (``/var/cache/hoorn/release/build/tag_bank/route.odb``, 4 threads).

=====================================================  ===========================================
Trial                                                  Result
=====================================================  ===========================================
39 signal nets lose their wires                        stopped, ``[ERROR DRT-1231] Pin
                                                       u_pending.flags\[995\]_reg/SE does not
                                                       have access point``
the same after ``pin_access``                          stopped on the same pin
no net loses its wire                                  stopped on the same pin
every other net marked special, its guides set apart   routed the 39 nets, then crashed writing
                                                       access points (signal 11 in
                                                       ``dbITerm::setAccessPoint``)
=====================================================  ===========================================

The router cannot take up a routed database of this kit again, even with
nothing to do, so every round that changes a net still destroys every signal
wire and routes from the guides. Rounds now stop at the first one that changes
no net, at most four (``ECO_ROUNDS`` in flow/flow.mk), and a round that
changes nothing keeps its wires. Routing only the changed nets stays open.

A first trial of this loop on the partition (commit ``76800f9``) showed that
the rounds chased the hold margin. The first round added 72 hold buffers
against the partition's 20 ps, and after routing the worst hold at FF was
14.8 ps, so the second round added 18 more and routed all 20,115 nets again.
Since commit ``5d22653`` a round after the first repairs only what misses a
limit (a slew or capacitance violation, or negative setup or hold at some
corner), and otherwise changes nothing, which ends the stage.

4  Scan-enable tree
===================

The scan stage grouped enable loads in chain order, so one tree served both
clock domains and the fabric chain's groups, on the south edge, hung from
buffers placed up the spine. The ECO stage then fed them from a buffer of
their own. The tree is now built for each domain from groups of loads that lie
together, halved across the longer side of their box until a group is small
enough, and the ECO patch is gone. On the same placed top the new tree's
loads are grouped as below (half-perimeter of each tree level's nets).

==========  ===============  ===============
Level       Chain order      By location
==========  ===============  ===============
0 (24)      36.7 um median   13.3 um median
1 (12)      52.4 um median   52.7 um median
2 (12)      135.1 um         236.5 um
==========  ===============  ===============

At the scan stage, before the clock tree, the worst scan-enable path to the
fabric flops rose from +202.3 ps to +486.7 ps. The top level of the core
domain's tree spans half the die, and after routing its worst path to a core
flop was 51.3 ps short at SS before the ECO stage's repair
(``inval_id[28]_reg``). The record of the rebuild gives the figures after
repair.
