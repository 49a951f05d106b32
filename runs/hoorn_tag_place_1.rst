===================================
hoorn_tag placement, wide revision
===================================

The top was synthesized with ``tag_bank`` and the macros as black boxes and
placed with ``make hoorn_tag-place THREADS=8`` on the wide floorplan. The
partitions are read through their LEF and per-corner Liberty views written from
the placed partition (``make tag_bank-abstract``), so paths through a
partition are estimates until the partition is routed. Timing is at SS with
ideal clocks, scan flops, 5% derates and 35 ps setup uncertainty.

Synthesis gave 34,629 cells of the top's own (6,675 flops, 4 clock gates)
against the estimate of 15,000. Each bank queue, with its four write ports,
and each reorder lane account for most of the difference. Nothing was padded or
cut.

Before timing repair the worst path missed by 97.6 ps over 27 cells, from the
slot-valid bits of bank queue 0 through the count of free entries to the
intake's admission decision::

   g_bank[0].u_queue.slot_valid[1]  ->  inval_busy_reg     slack -97.6 ps

Repair sized and buffered it, and after repair the worst path is the ripple
carry of a 32-bit event counter in the register block::

   u_regs.miss_total[0]_reg  ->  u_regs.miss_total[31]_reg  slack +13.3 ps

The counters and the admission count are the first candidates for RTL work if
the clock tree takes the margin back: a registered free-entry count in each
bank queue, and counters split into a low part with a registered carry.

The table below gives the figures of the run.

================================  ==================================
Item                              Value
================================  ==================================
Die                               270.540 x 160.650 um (1.684:1)
Spine width                       71.9 um
Placed cells (no taps)            35,082
Cell density outside macros       40.7%
Vt mix (RVT, LVT, SLVT)           69.4%, 27.6%, 3.0%
Setup WNS, TNS before repair      -97.6 ps, -17.1 ns
Setup WNS, TNS after repair       +13.3 ps, 0 ps
Hold at SS (ideal clocks)         +23.9 ps
================================  ==================================

About a quarter of the top's cell area lies in the channels, the south channel
included, which is meant for the clock trunk. The narrow floorplan (243.5 x
160.7 um, 1.516:1) was built from the same pin table and only the 96 east pins
moved, by 27.054 um; it was not placed. Not run: clock tree, routing, hold at
FF, IR drop.
