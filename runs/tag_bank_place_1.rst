=====================================
tag_bank placement, first full size
=====================================

The partition was taken from RTL through detailed placement with
``make tag_bank-place THREADS=8`` on the first full-size netlist (WAYS = 8).
Timing is at SS with ideal clocks, estimated parasitics, scan flops swapped
in, 5% derates and 35 ps setup uncertainty. The macro has a typical view only,
so these figures are estimates.

Synthesis gave 16,729 standard cells against the estimate of 21,000, so WAYS
stays 8. The core was sized from the synthesized area at 52% with the macros
counted, and reads 56.0% after the scan swap (+256.6 um2, +11.5%), taps and
ties.

The worst path of the placed database runs from the forwarding select of the
update history to the count of skipped ways of an invalidation::

   forward_hist1_reg/QN (SDFHx1_ASAP7_75t_L)          67.5   67.5 ^
   place1549/Y (BUFx6f_ASAP7_75t_L)                   36.5  104.0 ^
   place1544/Y (BUFx2_ASAP7_75t_L)                    92.7  196.6 ^
   ...
   _18325_/Y (AOI21x1_ASAP7_75t_R)                    21.3 1008.0 ^
   res_inval_skips[2]_reg/D                                 1008.0
   slack (MET)                                                37.6

About 200 ps go to the select's fan-out of about 250 loads, 170 ps to the row
mux and tag compare and 340 ps to the population count of skipped ways. No RTL
change was needed at this stage. Should the clock tree take the margin back,
the select flop is duplicated and the count simplified.

The table below gives the figures of the run.

================================  ==================
Item                              Value
================================  ==================
Standard cells after synthesis    16,729
Placed cells (no taps)            16,317
Core                              95.094 x 68.040 um
Die                               97.254 x 70.200 um
Utilization, macros counted       56.0%
Vt mix (RVT, LVT, SLVT)           71.9%, 26.3%, 1.8%
Setup WNS, TNS at SS              +37.6 ps, 0 ps
Hold at SS                        +19 ps
================================  ==================

Not run at this stage: clock tree, routing, hold at FF, IR drop.
