=========================================
hoorn_tag grid, repairs and second layout
=========================================

The wide top was rebuilt from synthesis to GDS with ``make hoorn_tag-final
THREADS=8 ABSTRACT_STAGE=final`` on the routed views of the signed-off
``tag_bank``, after the first whole sign-off run had failed the static IR
drop and the electrical checks (runs/hoorn_tag_route_1.rst). Timing is at SS
and FF with 5% derates, and the register-file figures are estimates.

1 Power grid and bumps
======================

The first routed top dropped 4.79% on VDD and 6.38% on VSS against 2%. Both
worst points lay at the centre of a partition's supply pins, where 31 mW
enters each partition, and VSS had 10 bumps against 18 for VDD. Three
changes were made, as doc/plan.rst section 7 lists:

- The M7 straps over each partition stand at a 2.7 um pair pitch, four times
  as dense as over the spine, in the partition's macro grid.
- M8 and M9 carry 1.92 um straps at a 6.0 um pair pitch, the densest mesh
  within the kit's 2.0 um maximum width and 1.0 um wide-wire spacing.
- The bumps stand on a 35 um checkerboard, 20 for each rail, fed at 220 VDD
  and 212 VSS points under their 16 um pads. This changed the bump pitch
  from 50 um to 35 um (``bump_pitch``). On the first layout each rail had a
  50 um grid of its own, with the VSS grid offset by half a pitch.

Section 4 gives the drop that sign-off measured on this layout.

2 Flow faults and repairs
=========================

The electrical misses of the first layout were moved into the stages that
cause them:

- The scan stage gives every constant pin a tie cell of its own within
  1 um, once the scan tie-offs are gone (97 ``TIELOx1`` and 256 ``TIEHIx1``).
  Before, one ``TIELOx1`` drove 96 register-file pins and a flop 140 um away
  at 6.47 ns of slew.
- The scan stage puts a ``BUFx4`` beside each of the top's nine scan inputs.
- Every electrical repair of the top keeps 20% of slew and 10% of
  capacitance in hand, since routed slews came out up to 19% above the
  estimates.

Global routing after the tree then stopped inside the setup repair::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (202, 6) usage=65535 limit=3400

The usage had been counted below zero. The tree builder had put a
double-spacing rule on the root net of every region tree, and the repair
routed such a net again. The tree is now built with ``-apply_ndr none``, and
only the seven trunk nets keep their own rule (``clock_trunk``). Global
routing then had no overflow on any layer.

3 Tree, routing and ECO
=======================

The table below gives the stage reports at SS, estimated up to global routing
and extracted after it.

============================  ==================  ==================  ==================
Item                          cts                 grt                 route
============================  ==================  ==================  ==================
Top flops, from the pin       384.0 to 411.5 ps   378.6 to 408.1 ps   355.7 to 388.2 ps
Top flops, skew               27.5 ps             29.4 ps             32.4 ps
Setup WNS, SS                 -46.4 ps            -32.1 ps            -6.8 ps
Hold, FF                      +10.0 ps            +12.0 ps            +5.2 ps
============================  ==================  ==================  ==================

Every setup miss from the tree on ran from ``scan_en`` to the scan enables
of ``clk_fabric`` flops, under the one-cycle bound between the clocks. The
routed path went from the port buffer at (90.0, 2.2) um up the spine to
(104.5, 80.7) and back down to (24.2, 4.1)::

   4   24.3   18.3   51.4  847.9 v rebuffer5803/Y (BUFx16f_ASAP7_75t_SL)
   1   39.9   19.4   54.9  902.8 v wire5771/Y (BUFx16f_ASAP7_75t_SL)
   5   14.0   25.8  108.7 1011.5 v scan_enable_1_23/Y (BUFx12f_ASAP7_75t_SL)
   6   21.0   22.1   36.8 1048.3 v scan_enable_0_277/Y (BUFx16f_ASAP7_75t_SL)
                                 -6.8   slack (VIOLATED)

The enable tree groups flops in chain order, so the fabric chain's groups
hang from buffers placed for the core chains before them. In the ECO stage
``repair_timing`` could not buffer the net (RSZ-0075), so the top's
flow/hoorn_tag/eco.tcl now feeds the 12 enable buffers of the fabric flops
from one new buffer beside them, driven by the port buffer.

The ECO stage then repaired 31 slews and 115 hold endpoints, destroyed every
signal wire and routed again from the kept guides. Its first run stopped at
the placement check, because a resized port buffer had been locked in place
and overlapped its neighbours. Resized cells are now legalized with the new
ones.

Six pins still missed the slew limit after that round, up to 398 ps against
320 ps. ``repair_design`` sizes the buffers that it adds without wires, and
it had put ``BUFx2`` cells beside the ``inval_id`` registers on the south
edge, 75 um from their loads at mid-spine. The stage now runs in four
rounds, each from the previous round's database and extraction. The second
repairs slew and hold again, and the third and fourth only upsize a buffer
that drives a slew miss to ``BUFx12f`` and repair hold. The table below gives the
stage's reports after each round, at SS with extracted wires.

=======  =========  ===================  ==========  ===========  ==============
Round    New cells  Slew misses          Setup, SS   Hold, FF     Router DRC
=======  =========  ===================  ==========  ===========  ==============
before   n/a        31 (at 20% margin)   -6.8 ps     +5.2 ps      0
1        133        6, worst 398 ps      +68.6 ps    +10.2 ps     0
2        34         3, worst 360 ps      +69.3 ps    +9.5 ps      0
3        21         3, worst 333 ps      +70.0 ps    +9.0 ps      0
4        17         0                    +64.3 ps    +9.9 ps      0
=======  =========  ===================  ==========  ===========  ==============

Every round routes all nets again, so the long nets' slews moved from round
to round until the fourth. Rounds 2 to 4 were run by hand on the round
before (``ECO_ROUND=2`` to ``4`` with flow/common/eco.tcl), as the make stage
runs them, and ``make hoorn_tag-final`` then wrote the GDS. Rounds 1 to 3 ran
on 8 threads and round 4 on 6, so a rebuild by make on 8 threads can differ
in the last round's detail.

4 Sign-off
==========

The whole ``signoff run signoff/hoorn_tag.toml -j 8`` on the layout after
three rounds gave SIGNOFF OPEN, with only electrical failing (three pins at
SS, worst ``_37294_/B`` at 0.333 ns against 0.32). The same run on the layout
after the fourth round passed every check::

   pass drop/VDD 1.3946 % (at most 2), 9.76 mV at u_bank3 (219.861, 43.264)
   pass drop/VSS 1.5676 % (at most 2), 11 mV at u_bank1 (219.861, 123.512)
   SIGNOFF PASS hoorn_tag: 31 passed; not applicable: frozen, antenna, faults

The table below compares the three whole runs.

==============================  ====================  ====================  ====================
Item                            First layout          Three ECO rounds      Four ECO rounds
==============================  ====================  ====================  ====================
Verdict                         FAIL                  OPEN                  PASS
Setup, SS                       +13.0 ps              +8.5 ps               +1.4 ps
Hold (worst corner)             +1.4 ps               +9.0 ps (FF)          +9.9 ps (FF)
IR drop, VDD and VSS            4.79% and 6.38%       1.39% and 1.57%       1.39% and 1.57%
Slew at SS, worst               6.47 ns (19 pins)     0.333 ns (3 pins)     0.310 ns
Ports without a buffer          2                     0                     0
Workload power                  165.9 mW              165.6 mW              165.6 mW
==============================  ====================  ====================  ====================

Setup is met by 1.4 ps, on a path inside the bank queue
(``g_bank[0].u_queue.slot_valid[0]_reg`` to ``slot_op[181]_reg``), which the
fourth round's routing moved from +8.5 ps. The DRC deck ran on 96 of the
die's 476 windows, as sign-off samples them, and found nothing outside the 16
rules that stock blocks break too. Mutants were 97% and 90% caught.

``make check-flat-timing`` on this run's netlist and SPEF and the signed-off
partition passed all 22 items: setup +1 ps and hold +16 ps at SS, hold
+10 ps at FF, and ``clk_core`` reaches the 19,660 flops of both levels 360.1
to 396.7 ps after the corner pin (mean 378.3 ps, skew 36.6 ps) against
595 ps and 100 ps. ``make check-scan-shift-hoorn_tag SCAN_DB_STAGE=final``
shifted all 25 chains and all 19,771 scan flops in 321 s of simulation.

5 Not run
=========

The make stage ``hoorn_tag-eco`` has not run its four rounds in one go, and
``make signoff`` has not rebuilt the top end to end. The narrow revision is
still floorplanned only.
