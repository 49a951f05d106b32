=====================================
Workload throughput below the target
=====================================

The first workload run of the testbench (``+test=workload``) measured::

   FIGURE lookups_per_cycle 2.985
   FIGURE hit_pct 73.14

against the specification's 3.0 lookups a cycle. Seeds 2 and 3 gave 3.002 and
3.080. Counting why each lane refused a request in a scratch copy of the RTL
showed two causes. The intake computed a bank queue's room without the entry the
bank issues in the same cycle, so while a bank issued every cycle its queue never
held more than 6 of its 8 entries. Admission also gave room to the lower-numbered
lane first, so lane 3 stalled most and ended every minibatch alone. Credits,
miss buffers, the miss list and the reorder buffers never limited the rate, so
the reorder buffer stays at 16 entries a lane.

The intake now adds the issuing entry when the bank holds a credit, and rotates
admission priority every cycle. The table below compares the runs.

===========================  ======  ======  ======
lookups_per_cycle            seed 1  seed 2  seed 3
===========================  ======  ======  ======
Before                       2.985   3.002   3.080
After                        3.364   3.370   3.356
===========================  ======  ======  ======

The unloaded latency stays 9 cycles and every bench run passes. The admission
path is the intake's longest; the top's placement after the change met timing
(hoorn_tag_place_1.rst).
