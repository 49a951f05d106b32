=====================================================
hoorn_tag_narrow placement by unit and region
=====================================================

The narrow top was placed again with its units held in regions by data flow
(plan.rst, section 6.7), in development folders at 8 threads on the frozen
netlist and partition views. Each variant ran global placement, placement,
scan stitching and the tree stage, and was judged on the first global route
of the tree stage's database, before any detailed routing. The run of record
is the release build of runs/make_signoff_7.rst, whose global-routing table is
given there.

Attempts
========

Fences for every part of the spine as well as the channels failed twice. With
the timing-driven passes on, the placer set each region's target density back
to the level's 0.70, below what the spine's regions needed, and diverged
(overflow 1.0 from iteration 540 on, ``GPL-0305`` in a later try). A region's
placer also counts its whole box as free and does not see the miss-list macros
inside it: it left 594 um2 of cells on the macros, and detailed placement then
failed on 77 of bank 1's miss-buffer cells (``DPL-0036``). An incremental
placement to move them off started them from the core's centre and spread
every region to 67% again. The spine's units are therefore seeded in their
parts and not fenced, and only the channels, which hold no macro, are fenced.

The table below gives the variants that reached global routing. The overflow
is that of the first global route of the tree stage, before repair.

=====================  ===============  ============  ========  =========  ==========  ==========
Variant                Channel fences   Pin density   Spine at  Overflow   Extra       Wire length
                                        inflation     gpl                  iterations  (um)
=====================  ===============  ============  ========  =========  ==========  ==========
Release 1.0            none             on            63.8%     0          17          395,428
Fenced to the spine    whole channels   off           84.4%     17,566     50          518,990
Spine ends open        40 um short      off           76.4%     197        50          438,648
Run of record          40 um short      on            76.9%     0          19          see record
=====================  ===============  ============  ========  =========  ==========  ==========

With the channels fenced up to the spine the channels held only their own
units (west 26%, east 45%, south 58%) and the spine 84.4%, and the overflow lay
on M3 (8,324) and M2 (3,978), the cells' own layers in the full spine. Leaving
the channels' last 40 um to the spine brought it to 197. The placer's
inflation of cells by their pin count, left out at first because it took the
fenced spine's cells to 105% of the area left to them, then removed the rest.

In the variant with the spine ends open, the tree stage's repair ran with the
router's incremental mode, as the wide top's does. Every repeater that
``repair_design`` inserted routed the dirty nets again by maze routing
(``grt::GlobalRouter::updateDirtyRoutes`` under ``RepairDesign::makeRepeater``),
and its first pass had not finished after 20 minutes. The narrow top therefore
gives legalization its reach of 27 um explicitly (``dpl_max_displacement``),
the tool's own and the wide top's, which keeps repair out of the incremental
mode.

Third ECO round
===============

The third ECO round of release 1.0 was run again on a copy of its database. It
crashed every time, about 90 s into setup repair::

   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   Thread 1 "openroad.bin" received signal SIGSEGV
   #0 grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   #1 rsz::Resizer::makeBufferedNetGroute
   #2 rsz::Resizer::makeBufferedNet
   #3 rsz::Rebuffer::rebufferPin
   #4 rsz::BufferMove::doMove

``repair_timing`` switches the parasitics to routed ones when every net has a
wire (``design_is_routed``). In the third round ``repair_design`` changed
nothing, so every net was still routed, while the first two rounds had added
buffers whose new nets had no wire. With the routed source the resizer reads
the global router's nets, and the session had run no global route, since the
narrow top legalizes with an explicit reach. The router's net table was empty
and the first net looked up (``_15544_``, an ordinary routed net) gave a null
pointer. A pin swap in the same state crashed in
``grt::GlobalRouter::addDirtyNet``, which was the first crash recorded. The
fault is the tool's: it dereferences the missing net instead of reporting it.
The same round with ``design_is_routed`` answering 0 completed (2 cells
resized, 2 hold buffers, 8 nets routed again, no routing violation). The
narrow ECO now does so around ``repair_timing``, and the cap of two rounds
and the rule against pin swaps are gone (flow/hoorn_tag_narrow/eco.tcl).

``repair_design`` in the ECO estimates each net that it examines from
placement. On release 1.0's routed database, the global router's incremental
mode rebuilds every net's route from the guides, and the channel net
``_06613_`` then has these wire capacitances:

======================================  =============
Source                                  Wire (fF)
======================================  =============
Placement estimate                      11.7
Global route, incremental router        51.6
Extracted (route.spef)                  44.5
======================================  =============

Floorplan check
===============

``scripts/check_floorplan.tcl`` gives two new items on a level with a
``regions.tcl``. Run on release 1.0's final narrow database, whose placement
had no regions, both failed, as they must::

   FAIL region_units     g_lane[2].u_rob 14.5% outside spine_north, g_lane[3].u_rob 15.9%
                         outside spine_north, g_bank[0].u_queue 13.4% outside spine,
                         g_bank[1].u_queue 36.8% outside spine, g_bank[3].u_miss_buffer 68.0%
                         outside spine_south, crossbar 61.2% outside spine
   FAIL region_density   west_channel 82.6% (at most 75%), south_channel 81.6% (at most 75%)

Run with that source, ``repair_design`` stopped at once on another net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2399/Y' and
   net 'net2399' at grid (39615, 86925): found route to 1 pins, expected 3

so the ECO keeps the placement estimate, and a net whose route runs far
from its pins is still repaired on a short estimate.

Not checked
===========

The variants other than the run of record were not routed in detail. The
probes of the third ECO round ran at 4 threads on a copy of the release 1.0
database and were not signed off.
