=============================================
tag_bank scan chains, clock tree and routing
=============================================

The placed partition (``build/tag_bank/place.odb``, WNS +37.6 ps at SS with
ideal clocks) was taken through four new stages of the flow library:
``scan``, ``cts``, ``grt`` and ``route``, each saved as
``build/tag_bank/STAGE.odb`` with its reports under
``build/tag_bank/reports/``. The stages ran with
``make tag_bank-route BACKEND_THREADS=6``. Timing is at SS and FF in one
session with estimated parasitics, 5% derates, 35 ps setup and 8 ps hold
uncertainty. The register file has a typical view only, so every figure here
is an estimate.

1 Scan chains
=============

The ``scan`` stage stitches the 3,274 scan flops after detailed placement,
so the databases of the earlier stages, the partition's abstract and the top
stay as they were. One serpentine in stripes of four rows runs over the core
from the south-east corner, beside the scan inputs, and is cut into four
chains. The 410 tie cells of the scan swap are removed, ``scan_en`` gets a
port buffer and a three-level tree (24, 12 and 12 loads a buffer), and each
``scan_in[k]`` drives the first SI of its chain directly. SDFH has only QN,
so every hop inverts: a bit shifted through a chain of L flops leaves
``scan_out[k]`` inverted L times (inverted for the 819-flop chains, upright
for the 818-flop ones).

The first stitch left the enable to ``repair_design``, which strung 79
buffers in series::

   650.0  650.0 ^ input external delay
    64.8  717.2 ^ scan_port_scan_enbuffer/Y (BUFx8_ASAP7_75t_R)
    67.7  784.9 ^ load_slew1754/Y (BUFx16f_ASAP7_75t_R)
   ...
    61.7 1761.0 ^ load_slew1692/Y (BUFx16f_ASAP7_75t_R)
                -741.6   slack (VIOLATED)

The enable tree built by the stage took WNS back to +31.2 ps. The chains are
given in the table below (``reports/scan_chains.txt``).

=====  =====  ===========  ============================  ======================
Chain  Flops  Wire (um)    First flop                    Last flop
=====  =====  ===========  ============================  ======================
0      818    1,887        ``u_pending.flags[610]_reg``  ``u_pending.flags[179]_reg``
1      819    1,446        ``u_pending.flags[171]_reg``  ``u_pin.flags[896]_reg``
2      818    1,723        ``u_pin.flags[944]_reg``      ``b2_ram_tag[85]_reg``
3      819    1,800        ``b2_ram_parity[3]_reg``      ``b2_ram_tag[35]_reg``
=====  =====  ===========  ============================  ======================

``make check-floorplan-tag_bank CHECK_STAGE=scan`` passes every item,
scan_chains included (4 chains, longest 819 flops). On ``cts.odb`` and later
the same item fails with "not stitched", because hold repair puts buffers on
the scan inputs and between flops (45 to 196 a chain), and the check follows
a chain only from net to SI. A trace through buffers finds all four chains
whole, 3,274 flops, each ending on its ``scan_out``. The shift constraints are
checked on ``scan.odb`` with ``test_mode`` at 0, because OpenSTA passes no
rising edge through a clock gate whose SE is held at 1.

Stitching comes after the stage that CI runs (``make ci-flow`` stops at
``tag_bank-gpl``), so CI does not check the chains, and its floorplan check
keeps ``SCAN_STAGE=unstitched`` at gpl.

2 Clock tree
============

The ``cts`` stage loads SS and FF, estimates clock wires on M5
(``set_wire_rc -clock -layer M5``), takes the register files' clock pins off
the net, builds the tree from LVT buffers (BUFx8, BUFx12, BUFx16f, clusters of
30 flops within 60 um), and then gives each register file a buffer of its own
beside the nearest leaf buffer that no clock gate feeds. After the tree it
sets ``::clock_tree_built``, reads the SDC again, repairs setup and hold
(hold margin 12 ps) at both corners and legalizes.

The stock settings gave an insertion delay of 234 to 283 ps at SS. Larger
clusters took it to 218 to 250 ps. The clock path report showed where the
rest goes: the gated flops pass three buffers, the clock gate and three more
buffers, and the tree builder matches the ungated flops to them with three
delay buffers at the root::

   29.1   29.1 ^ clk_core (in)
   32.8   61.9 ^ delaybuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
   23.1   85.0 ^ delaybuf_1_clk_core/Y (BUFx16f_ASAP7_75t_L)
   22.7  107.7 ^ delaybuf_2_clk_core/Y (BUFx16f_ASAP7_75t_L)
   ...
   30.1  126.0 ^ clkbuf_leaf_1_clk_core/Y (BUFx16f_ASAP7_75t_L)
   40.0  166.0 ^ u_pending.g_group[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The 16 clock gates are therefore put on ICGx2 of the first flavour before the
tree is built, which took the mean from 228 to 212 ps. A first hook-up of the
register files onto leaf nets loaded one leaf with both clock pins of a macro
(85 ps on that leaf, 60 ps of skew at global route); a buffer of their own
took the skew at global route back to 32 ps.

The table below gives the flops' clock arrival (midway between early and
late, as the port budgets count it) after repair.

==========================  ================  ================
Item                        SS                FF
==========================  ================  ================
Insertion, min to max       200.2 to 225.4    114.9 to 136.7
Insertion, mean             211.7             125.6
Skew among the flops        25.2              21.9
Register file clock pins    222.8 to 229.3    133.2 to 139.5
At global route, min/max    208.1 to 240.3    121.5 to 153.8
At global route, mean/skew  222.3 / 32.2      132.8 / 32.3
==========================  ================  ================

The skew limit (40 ps) is met. The insertion window (200 +/- 20 ps at SS) is
met at its mean but missed by 5.4 ps at the latest flop on the tree stage's
estimate and by 20.3 ps on the global router's, so design review R6 is not
closed yet. ``report_clock_skew`` reads 118 to 176 ps because it counts the
clock gates' own pins as targets (``reports/cts_skew.txt``).

3 Routing
=========

Global routing uses M2 to M6 for signals and M4 to M6 for the tree, the kit's
tracks from the floorplan and an adjustment of 0.25 on every layer, and
repairs timing on its estimate (5 hold buffers). The overflow is zero on every
layer, and the picture is ``reports/grt_congestion.png``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              137509         73540           53.48%             0 /  0 /  0
   M3              194756         73878           37.93%             0 /  0 /  0
   Total           756147        220912           29.22%             0 /  0 /  0

Detailed routing (six threads, 18 minutes) ended clean after five passes::

   [INFO DRT-0199]   Number of violations = 7904.
   [INFO DRT-0199]   Number of violations = 1422.
   [INFO DRT-0199]   Number of violations = 997.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.

The routed wire is 129,493 um (M2 35,222, M3 47,050, M4 28,092, M5 6,187,
M6 12,940) with 219,574 vias, and nothing above M6. The kit ships no
extraction rules for OpenROAD, so the routed timing is read on the global
router's estimate, which the route stage makes afresh. That estimate is not
the incremental one that the global stage repaired on, and it reads 20 ps
worse at SS::

   Startpoint: forward_hist0_reg
   Endpoint: res_victim_tag[4]_reg
                             -19.9   slack (VIOLATED)

The worst paths start at the forwarding select of the update history, as at
placement. The routed picture is ``reports/route_route.png``.

4 Figures
=========

The table below compares the placed database with the later stages.

=========================  =========  =========  =========  =========  =========
Item                       place      scan       cts        grt        route
=========================  =========  =========  =========  =========  =========
Setup WNS at SS (ps)       +37.6      +31.2      +4.3       +1.0       -19.9
Setup TNS at SS (ps)       0          0          0          0          -229.2
Setup WNS at FF (ps)       n/a        n/a        +200.7     +188.0     +184.7
Hold at SS (ps)            +19        -5.0       +31.9      +34.5      +33.1
Hold at FF (ps)            n/a        n/a        +10.6      +10.2      +8.4
Insertion at SS (ps)       ideal      ideal      200-225    208-240    208-236
Skew at SS (ps)            ideal      ideal      25.2       32.2       28.8
Overflow                   n/a        n/a        n/a        0          0
Router violations          n/a        n/a        n/a        n/a        0
Utilization with macros    56.0%      56.0%      59.3%      n/a        n/a
=========================  =========  =========  =========  =========  =========

The hold miss at ``scan`` is on the new QN to SI hops with ideal clocks. The
tree stage repaired it with 1,003 hold buffers, and the global stage added 5.
Hold at FF on the routed estimate (+8.4 ps) has used 3.6 ps of the 12 ps
margin. ``signoff run
signoff/tag_bank.toml --early build/tag_bank/cts.odb`` passed lock,
placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL, as an
early run always is). The grt and route stages write no area report.

After the run, comments were reworded, an unused insertion-padding step was
taken out of the tree stage and its skew report is now written afresh. The
scan, cts and grt stages were then run again and gave byte-identical
databases, so ``route.odb`` stands, but its stamp predates the edit of
``flow/tag_bank/clock.tcl`` and the next ``make tag_bank-route`` routes it
again (about 20 minutes).

5 Not run
=========

Parasitic extraction, since the kit ships no OpenROAD extraction rules, so
routed timing is on the global router's estimate. Filler cells, the full
sign-off run, IR drop, the shift simulation through the chains, and views of
the routed partition for the top (the abstract is still taken from
``place.odb``, whose scan outputs are tied low).
