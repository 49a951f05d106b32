==========================================
hoorn_tag clock tree, routing and sign-off
==========================================

The wide top was taken from synthesis through scan, its designed clock tree,
routing, an ECO stage and GDS with ``make hoorn_tag-final THREADS=8
ABSTRACT_STAGE=final``, on the partition views of the signed-off
``tag_bank`` (runs/tag_bank_signoff_1.rst). Timing is at SS and FF with 5%
derates; the register-file paths are estimates.

1 Scan and clock tree
=====================

Scan stitching by clock domain gave eight ``clk_core`` chains of 820 or 821
flops on ports 16 to 23 and one ``clk_fabric`` chain of 111 flops on port
24 (``reports/scan_chains.txt``). No chain ends on a synchronizer's first
stage.

The tree is the one of doc/plan.rst, section 6.4. Five ``BUFx16f`` trunk
buffers run from the corner pin at (2.05, 2.16) um along the south channel
to (134.68, 5.40) and up the spine to the centre at (134.68, 83.43), and one
branch buffer on each side of the spine drives the two partition pins there.
The top's flops hang on region trees below tap buffers, balanced to the
partition pin arrival plus the partition's 200 ps with ``BUFx4`` delay
buffers at the taps and gates. The trunk runs at minimum width with double
spacing on M6 and M7: a double-width wire (0.064 um) breaks the kit's width
rules M6.W.3 and M7.W.3, and the next legal width, 0.16 um, stops the global
router (GRT-0228).

The table below gives the arrivals from the flow's reports, at SS, on
estimated wires up to global routing and on extracted ones after it.

===========================  ===================  ===================  ===================
Item                         cts (estimated)      grt (estimated)      route (extracted)
===========================  ===================  ===================  ===================
Partition pins               198.4 to 198.8 ps    192.1 to 192.7 ps    179.4 ps (u_bank0)
Top flops, from the pin      383.1 to 411.4 ps    381.3 to 409.5 ps    353.1 to 387.5 ps
Top flops, skew              28.3 ps              28.2 ps              34.3 ps
Setup WNS, SS                -6.4 ps              +14.0 ps             +52.8 ps
Hold, FF                     +10.6 ps             +11.4 ps             +7.5 ps
===========================  ===================  ===================  ===================

Global routing had no overflow on any layer, and detailed routing ended with
no violation in 2,087 s.

2 First sign-off run
====================

The first whole ``signoff run signoff/hoorn_tag.toml`` on this layout passed
28 checks and failed two::

   fail slew/func/SS: 19 pins over; worst merge_count[2]_reg/D 6.474 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[16], scan_in[20]
   fail drop/VDD: 4.79 % (at most 2), 33.5 mV at u_bank0 (50.679, 123.896)
   fail drop/VSS: 6.382 % (at most 2), 44.7 mV at u_bank0 (50.679, 123.512)

The 6.5 ns slew comes from one ``TIELOx1`` that synthesis shared among 96
unused write-data pins of a miss-list macro and a flop 140 um away. The other
slews are 2 to 62 ps over the 320 ps limit. Two scan inputs fed the first
flop of their chain directly, where hold repair had left no buffer. Timing,
clocks, DRC, LVS, routing, equivalence, crossings, gate simulation, power
and the levels check passed, with setup +13.0 ps and hold +1.4 ps.

The drop lies inside the north-west partition, at the end of the path from
the bumps through the top's M7 to M9 grid into the partition's M6 straps.
Of the 165.9 mW of the workload, 149.9 mW is macro power: each partition
counts with its own run's 31.0 mW, and each register file with its Liberty's
power plus the specification's 1.5 mW. VSS has 40 bump points against VDD's
72, and its drop is the larger. The grid and the bump plan are not changed
yet, so both drops stay open.

3 Causes found in the flow
==========================

Three faults of the flow were found on the way and fixed:

- The top's trunk nets carried the names of their buffers. A SPEF reader
  takes a node ``NAME:N`` for pin N of instance NAME, so 32 clock nets lost
  part of their parasitics, the route stage's timing read the trunk too
  fast, and the stage failed on the reader's warnings. Routed nets are now
  renamed apart from instances before the database is written.
- The partition views of the final database were written with an ideal
  clock, so the top saw the partition's flops at its clock pin. They are now
  timed with the built tree and the extracted SPEF (setup at an input now
  -32 ps where it was +151 ps, hold +63 ps where it was -130 ps, at SS). The
  LEF is unchanged. The top's layout was built on the earlier views, and the
  ECO stage repairs its timing on the new ones.
- Nothing repaired the electrical misses after routing. The ECO stage
  (flow/common/eco.tcl, with each level's list in its eco.tcl) gives each
  tie load its own cell, buffers unbuffered inputs, repairs slew and timing,
  legalizes only the new cells and routes again only the nets whose pins
  changed. Section 5 gives how far it got on the top.

4 Flat timing and scan shift
============================

``make check-flat-timing`` linked the top's netlist of the first sign-off run
with four copies of the signed-off partition's netlist, each with its own
SPEF, and passed all 22 items. The table below gives its figures
(``build/checks/flat_timing/flat_timing.rpt``).

==========  ==============  ===========  ===========  ==============================
Corner      Mode            Setup        Hold         clk_core over 19,660 flops
==========  ==============  ===========  ===========  ==============================
SS          func            +5 ps        +4 ps        358.1 to 394.8 ps, skew 36.7 ps
SS          shift           +862 ps      +4 ps
FF          func            +251 ps      +8 ps
FF          shift           +991 ps      +8 ps
==========  ==============  ===========  ===========  ==============================

Insertion is counted from the clock edge at the corner pin, with the pin's
driving cell, against the limit of 595 ps, and skew against 100 ps.

``make check-scan-shift-hoorn_tag`` on the routed top and the final partition
shifted all 25 chains (16 through the partitions, 8 core, 1 fabric) at their
reported lengths, covering all 19,771 scan flops, in 349 s of simulation.

5 ECO stage
===========

The ECO stage on this layout added 97 ``TIELOx1`` and 256 ``TIEHIx1`` cells,
two port buffers, 6 slew buffers and 151 hold buffers (512 cells), and routed
655 nets again. The detailed router stopped in its third pass::

   [ERROR DRT-1231] Pin g_lane\[3\].u_rob.entry\[16\]_reg/SI does not have access point

Routing again the nets of every cell that abuts a new one (3,601 nets) went
from 13,172 markers to 1,138 in two passes and then stopped on the same pin.
The top's ECO list is therefore empty for now, so that ``make hoorn_tag-final``
passes the routed layout through to GDS unchanged, and the electrical misses
of section 2 stay open.

6 Not run
=========

No whole sign-off run has judged a repaired layout. The top's IR drop is not
repaired. The narrow revision is not placed or routed.
