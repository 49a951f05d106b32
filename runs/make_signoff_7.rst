=================================================================
Release 1.1: make signoff from a clean checkout, both revisions
=================================================================

A fresh clone with an empty build folder (``/var/cache/hoorn/rel7``, 8 threads
a stage) was started at commit ``d10fe5f`` with the partition's and the wide
top's steps of ``make signoff``, run as the make targets that ``make signoff``
gives them::

   make -j3 signoff-step-tag_bank-final signoff-step-hoorn_tag-floorplan \
        signoff-step-hoorn_tag-final signoff-step-signoff-tag_bank \
        signoff-step-signoff-hoorn_tag signoff-step-check-flat-timing ...

None of their inputs changed afterwards. The clone was then brought to the
commits of the narrow revision's placement by region, and its steps were run
with the same variables::

   make -j2 hoorn_tag_narrow-grt-table hoorn_tag_narrow-final \
        ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

Partition and wide top
======================

Every database of the partition and of the wide top equals, byte for byte,
the one of release 1.0 (runs/make_signoff_6.rst), from synthesis to the final
database. The GDS files differ only in their header's date. The stage times,
with the two tops and the sign-off runs side by side, are given below.

==========================  ==============  ==============
Stage                       tag_bank (s)    hoorn_tag (s)
==========================  ==============  ==============
synthesis                   17              n/a (copy)
floorplan                   23              124 (step)
global placement            59              228
placement and repair        23              76
scan stitching              28              80
clock tree                  109             365
global routing              64              255
detailed routing            960             1,150
ECO rounds                  1,085           2,544
filler and GDS              22              74
==========================  ==============  ==============

``tag_bank`` gives SIGNOFF PASS with ``--release`` (29 checks, setup
+16.5 ps, hold +14.8 ps) and ``hoorn_tag`` gives SIGNOFF PASS with
``--release`` (31 checks, setup +8.4 ps at SS, hold +10.8 ps at FF), as in
release 1.0. Their own checks pass: flat timing of the wide top with both
levels (setup +3 ps, hold +31 ps at SS and +11 ps at FF, insertion 358.7 to
397.3 ps at SS with 38.6 ps of skew over 19,660 flops), scan shift, SLVT
share, floorplan targets and the ECO correlation. The partition's sign-off
took 998 s and the wide top's 3,496 s (record and release).

Narrow top at global routing
============================

The narrow top's stages ran on the same clone from commit ``b3e914c`` on;
the tree stage and those after it ran again at ``5223824``, which gave
legalization its reach of 80 um back (flow/hoorn_tag_narrow/clock.tcl).
Global placement held the channel units in their channels and seeded the
spine's units in their parts (plan.rst, section 6.7). The first global route
of the tree stage ended without overflow after 19 extra iterations (33.9% of
the resources used), and the stage ended at -5.6 ps (TNS -17.3 ps) at SS and
+8.3 ps of hold at FF. ``make hoorn_tag_narrow-grt-table`` then routed the
stage's database globally again and read it, before any detailed routing::

   Global-routing overflow                              0
   Nets with guides over 2x pins and 150 um             345
   Nets over 20 um with guides over 2x pins             1054
   WNS at SS on global-route parasitics                 -12.0 ps
   TNS at SS on global-route parasitics                 -32.6 ps
   Worst hold slack at SS                               8.6 ps
   Worst hold slack at FF                               6.6 ps
   Nets over 290 ps slew at SS                          10
   Worst slew at SS                                     928.1 ps

The same table on release 1.0's tree-stage database gave no overflow, 286
and 1,027 detoured nets, -4.9 ps, 40 nets over 290 ps and 836.5 ps worst.
The regions at global routing are given below.

========================  ===============  =====  =======  ===================
Unit                      Region           Flops  Outside  Mean place (um)
========================  ===============  =====  =======  ===================
``u_intake``              west channel     270    0.0%     (34.8, 83.6)
miss-stream port          east channel     243    0.0%     (215.1, 83.7)
fill-done port            east channel     14     0.0%     (189.8, 86.4)
``u_bridge``              south channel    109    0.0%     (96.2, 3.7)
``u_regs``                south channel    371    0.0%     (127.8, 5.6)
``g_lane[0-3].u_rob``     spine, north     290    0 to     (110.0 to 138.2,
                                           each   1.7%     119.1 to 148.6)
``g_bank[0].u_queue``     spine            633    0.0%     (97.6, 89.2)
``g_bank[1].u_queue``     spine            476    0.0%     (129.5, 88.9)
``g_bank[2].u_queue``     spine, south     476    0.0%     (106.0, 50.1)
``g_bank[3].u_queue``     spine, south     476    0.0%     (123.1, 51.8)
``g_bank[0].u_miss_buf``  spine            497    0.0%     (121.0, 108.9)
``g_bank[1].u_miss_buf``  spine            494    0.0%     (159.8, 83.8)
``g_bank[2].u_miss_buf``  spine, south     494    0.0%     (110.3, 20.3)
``g_bank[3].u_miss_buf``  spine, south     494    0.0%     (138.7, 29.3)
crossbar slots            spine            139    0.0%     (76.1, 83.5)
``u_miss_list``           spine            180    0.0%     (131.2, 70.9)
========================  ===============  =====  =======  ===================

==============================  ========  =========  =======
Region                          Free um2  Cells um2  Density
==============================  ========  =========  =======
West channel, outer part        494.7     268.6      54.3%
East channel, outer part        494.7     234.7      47.4%
South channel                   829.7     469.5      56.6%
Spine with the channels' ends   5,561.6   4,515.2    81.2%
North part of the spine         2,241.4   1,822.6    81.3%
South part of the spine         2,232.8   1,810.5    81.1%
==============================  ========  =========  =======

The placed database and the congestion of the stage's global route are
pictured below: the channels' outer parts hold only their interfaces' units,
and the spine runs at 81%.

.. image:: ../doc/images/hoorn_tag_narrow_regions_place.png

.. image:: ../doc/images/hoorn_tag_narrow_regions_grt.png

Of the ten nets over 290 ps, the three worst (928.1, 909.4 and 752.6 ps) are
inputs of bank 1's miss buffer, ``g_bank[1].u_miss_buffer.res_tag[9]``,
``[13]`` and ``[4]``: the buffer stands in the east channel's spine end at
(159.8, 83.8) um, beside the east pair's south-west corner, and its inputs come
from ``u_bank1``'s result ports between y = 119 and 145 um, whose wires global
routing took round through the crowded strip east of the macro column (guides
of 315 um for 72 um of pins). The longest detours are the miss list's read
data from its macros' pins to the miss-stream register in the east channel
(guides of 312 to 334 um). Detailed routing was started together with this
table, for lack of time, and went on although the list was not empty. Setup,
at -12.0 ps, was within the 20 ps that the rule allows.

Narrow top after global routing
===============================

The first detailed routing of the narrow top reached 6 violations at its
16th iteration and 2 at its 46th, and then held them: its 53rd iteration ran
for over 20 minutes. It was stopped, and commit ``cd84191`` lets a level bound
the router (``flow/LEVEL/router.tcl``, read by flow/common/route.tcl and
flow/common/eco.tcl). The narrow top stops it after 16 iterations and leaves
the rest to the ECO rounds, which route again the nets that the router last
reported. The partition and the wide top have no such file and route as
before, but their routing and ECO stages were not run again after that
commit, whose change of those two scripts would make them run again.

The routed database had 6 router violations, all at the spine-facing edge
of ``u_bank2``, -50.0 ps of setup at SS (TNS -114.2 ps) and +5.9 ps of hold
at FF on the extracted wires, and 6 pins over the 320 ps slew limit, the worst
at 393.5 ps (``_37309_/A2``). The first ECO round repaired every slew miss
(none left before the second round) and 155 hold endpoints, and left the
router 4 violations. Its setup repair, on placement estimates of the nets
that it changed, took the worst path to +10.4 ps, and the routed round came
out at -51.3 ps (TNS -55.0 ps) on ``u_intake.ready_q[3]_reg/D``, the lane
ready register of the intake in the west channel's outer part.

The routed database, before the ECO rounds:

.. image:: ../doc/images/hoorn_tag_narrow_regions_route.png

The ECO ran its four rounds. Each repaired that path on the estimates and
came back from routing short of it, by less each time, and the router kept 4
violations at ``u_bank2``'s edge through every round. The swap step then
moved eight cells of that path to their SLVT twins on the extracted wires and
closed it. The rounds are given below, each line before the round's repair.

=====================  ==========  =========  ==========  ===========  ==========
Before                 Setup, SS   Hold, FF   Slew pins   New cells    Router
                       (ps)        (ps)       over 320    (round)      violations
=====================  ==========  =========  ==========  ===========  ==========
Round 1 (routed)       -50.0       +5.9       6           174          6
Round 2                -51.3       +11.1      0           5            4
Round 3                -41.9       +11.6      0           1            4
Round 4                -35.7       +12.0      0           1            4
Swap step              -41.8       +12.0      0           n/a          4
After the swaps        +3.6        +12.0      0           n/a          4
=====================  ==========  =========  ==========  ===========  ==========

The swaps, each timed on the extracted wires of the last round::

   u_intake.ready_q[3]_reg/D   _59506_     XNOR2x2_ASAP7_75t_SL    -41.8  ->  -34.3
   u_intake.ready_q[3]_reg/D   _35026_     AO211x2_ASAP7_75t_SL    -34.3  ->  -30.5
   u_intake.ready_q[3]_reg/D   place2788   BUFx6f_ASAP7_75t_SL     -30.5  ->  -22.1
   u_intake.ready_q[3]_reg/D   place2937   BUFx2_ASAP7_75t_SL      -22.1  ->  -15.1
   u_intake.ready_q[3]_reg/D   place4848   BUFx2_ASAP7_75t_SL      -15.1  ->  -10.3
   u_intake.ready_q[3]_reg/D   place2771   BUFx6f_ASAP7_75t_SL     -10.3  ->   -3.8
   u_intake.ready_q[3]_reg/D   _56228_     AOI21x1_ASAP7_75t_SL     -3.8  ->   +1.3
   u_intake.ready_q[3]_reg/D   _34938_     XNOR2x2_ASAP7_75t_SL     +1.3  ->   +3.6

The tree's insertion at the ECO stage was 351.9 to 383.7 ps from the clock
pin at SS (31.9 ps of skew over the top's 6,564 flops). Stage times: global
placement 219 s, placement 94 s, scan stitching 78 s, clock tree 437 s,
global routing 852 s, its table 275 s, detailed routing 2,207 s, ECO rounds
and swaps 4,210 s, filler and GDS 53 s.

Own checks on the final narrow database: the floorplan and scan targets
pass, the region items included (every unit at most 10% outside its region;
west channel 54.4%, east 47.5%, south 56.7%, spine 81.4%), the SLVT share is
3.38%, and the pin lists of both revisions compare as before (350 pins
unchanged, 96 east pins moved 27.054 um west).

Narrow sign-off
===============

``signoff run signoff/hoorn_tag_narrow.toml -j 8 --record`` gave SIGNOFF FAIL
with 29 checks passed. Slew passes at every corner, with no pin over 320 ps
(worst 312.7 ps at SS on ``_37297_/B1``, against 22 pins and 600.9 ps in
release 1.0), so electrical failed only on the pending row for slew, which
the run asked to remove. Routing failed on 4 spacing violations between top
wires and ``u_bank2``'s abstract at its spine-facing edge::

   fail rules/Lef58SpacingEndOfLine/M6: inst:u_bank2 and net2961 at 99.311 77.904 um
   fail rules/Metal_Spacing/M2: g_bank[2].u_miss_buffer.res_tag[10] and inst:u_bank2
        at 99.312 26.919 um, inst:u_bank2 and net7231 at 99.312 77.373 um
   fail rules/Metal_Spacing/M6: inst:u_bank2 and net2961 at 99.311 77.904 um

Setup is +3.6 ps at SS (``g_lane[1].u_rob.used[3]_reg`` to
``u_intake.ready_q[3]_reg``), hold +26.5 ps at SS and +12.0 ps at FF, IR drop
1.84% VDD and 1.50% VSS, and frozen, LVS, equivalence and DRC pass. The run
renewed the narrow rows of runs/signoff.csv.

signoff/pending then had its slew row replaced by one for the routing
violations, and the release run was started by hand with the command that
the make step gives it, since the step's own release run had started with
the old file::

   signoff run signoff/hoorn_tag_narrow.toml -j 8 --release

It gave SIGNOFF FAIL with 31 checks passed and only routing failed, on the
same 4 violations. With ``--record`` and the new pending row the verdict
would be OPEN, but that run was not repeated.

Own checks after the sign-off: flat timing of both levels passes (setup
+4 ps, hold +24 ps at SS and +12 ps at FF; ``clk_core`` insertion 368.3 to
401.4 ps at SS, mean 381.5, with 33.1 ps of skew over 19,660 flops, and 223.4
to 250.9 ps at FF; the partitions' clock pins at 179.9 to 181.7 ps at SS), and
the ECO correlation passes (every worst path within 0.4 ps of sign-off). The
scan shift through all 25 chains passed (331 s).

``make handoff-hoorn_tag_narrow`` then wrote the narrow revision's 18
hand-off views from its final database and the release run's extraction
(479 s). The wide revision's views were not written again, since its
databases are those of release 1.0.

