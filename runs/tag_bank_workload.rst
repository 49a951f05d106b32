==================================================
Partition workload matched to the top's workload
==================================================

The design's bench of ``tag_bank`` is now the partition bench
(``tb/tag_bank_tb.sv``, runs/mutants_2.rst), so the partition's power comes
from that bench's ``+test=workload`` run instead of from ``u_bank0`` in the
top bench's workload run. That run must present at the partition's ports what
the top's workload presents to one bank: the same lookups a cycle, the same
mix of hits and misses and the same rate of fill-dones, over a run of the same
length.

1 The top's figures per bank
============================

The top bench's workload run (seed 1) was repeated in a separate Verilator
simulation with ``tb/bank_port_count.sv`` bound into every ``tag_bank``. The
bench is the one that sign-off runs, unchanged, and names nothing inside
``dut``. The counter counts at the partition's ports and prints one set of
lines for each bank::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module hoorn_tag_tb rtl/models/fakeregfile_128x64.v \
        scripts/ICGx1_ASAP7_75t_R.v tb/ref_model.sv \
        <the files of designs/hoorn_tag.json> tb/hoorn_tag_tb.sv \
        tb/bank_port_count.sv
    obj_dir/Vhoorn_tag_tb +test=workload +period_ns=1.111

The figures of the four banks over the whole run of 4,016 cycles are listed
below. Every operation was a lookup, and no lookup bypassed.

===========================  ========  ========  ========  ========
Figure                       u_bank0   u_bank1   u_bank2   u_bank3
===========================  ========  ========  ========  ========
Lookups                      2,217     2,118     2,375     2,286
Lookups a cycle              0.552     0.527     0.591     0.569
Hits                         63.87%    65.63%    66.06%    64.22%
Allocations (misses)         801       728       806       818
Fill-dones a cycle           0.199     0.181     0.201     0.204
Evictions of a valid way     63        23        73        70
Minibatch clears             6         6         6         6
===========================  ========  ========  ========  ========

The hit rate at a bank is lower than the top's ``hit_pct`` of 73.09%, because
the top counts every response, and requests merged at the intake reach the
bank once.

2 The partition's workload run
==============================

The run copies the structure of the top's run. The reset is held for 22
edges, the walk runs, and lookups start 75 cycles later, as at the top. A hot
set of 250 tags (at most 6 a set) is looked up once each, paced at 0.28
offers a cycle in bursts of 4 cycles, as the shared miss stream paces the
top's warm-up minibatch. Five minibatches of 393 lookups follow at 0.92 offers
a cycle in bursts of 7.5 cycles on average, 73% of them hot tags and the rest
fresh ones. The hot share is held exactly, so that the hit rate varies only
with evictions. Each allocation owes a fill-done from 2 to 10 cycles later on,
the owed fill-dones go out in allocation order in 30% of the cycles, and a
minibatch clear follows the last fill-done of its minibatch. The shared
fill lines also move with the fill-dones of other banks (``fill_valid`` low)
in 92% of the other cycles. The operation lines hold their values while idle,
and the ticket carries a one-hot lane mask and four reorder entries. The run
pads itself with idle cycles to the length of the top's run. Every result is
checked against the bench's reference bank.

The table below sets the partition run (seed 1) beside ``u_bank0``, the copy
whose activity gave the partition's power until now. The port counter was
bound into ``tag_bank_tb`` in the same way.

===================================  ==============  ==============
Figure                               Top, u_bank0    Partition run
===================================  ==============  ==============
Cycles                               4,016           4,017
Reset edges, ``init_busy`` cycles    22, 151         22, 151
First and last lookup (cycle)        229, 3,626      239, 3,449
Lookups                              2,217           2,215
Lookups a cycle                      0.552           0.552
Hits                                 63.87%          63.93%
Allocations                          801             799
Fill-dones a cycle                   0.199           0.199
Minibatch clears                     6               6
Toggles a cycle, ``op_set``          1.920           1.930
Toggles a cycle, ``op_tag``          6.345           6.304
Toggles a cycle, ``op_ticket``       3.747           3.704
Toggles a cycle, fill lines          3.758           3.742
Toggles a cycle, ``op_valid``        0.154           0.161
===================================  ==============  ==============

The run prints ``FIGURE bank_lookups_per_cycle 0.552``, ``FIGURE
bank_hit_pct 63.93`` and ``FIGURE bank_fills_per_cycle 0.199``, over the 4,010
cycles before its closing idle cycles. Seeds 2 and 3 give 64.11% and 63.66%
hits with the same lookup and fill rates.

3 Power and IR drop
===================

Power and IR drop were judged on the signed-off partition layout of commit
``1a12455`` (the build of make_signoff_2.rst), with the working tree of that
commit plus the changes of this round::

    signoff run signoff/tag_bank.toml --only lock,design,bench,power,ir -j 3

All five checks passed. A first version of the run, with bursts of 8 cycles
and other banks' fill-dones in 90% of the cycles, moved the fill lines and
``op_valid`` less often than the top (3.687 and 0.135 toggles a cycle) and gave
30.942 mW, 0.12% below the top's figure, nearly all of it in combinational
logic. Its pacing was set to the toggle rates of the top, which gave the
run above. The table below compares both with the whole sign-off run of
make_signoff_2.rst, which took its activity from ``u_bank0`` in the top's
workload.

==========================  ==================  ==================  ==================
Figure                      Top's workload      First version       Partition workload
==========================  ==================  ==================  ==================
Power                       30.979 mW           30.942 mW           30.971 mW
Of it, macros               25.928 mW           25.922 mW           25.924 mW
Internal                    22.430 mW           22.413 mW           22.426 mW
Switching                   2.012 mW            1.992 mW            2.009 mW
Combinational               1.787 mW            1.761 mW            1.784 mW
Sequential                  1.904 mW            1.903 mW            1.906 mW
Clock                       1.360 mW            1.357 mW            1.357 mW
Workload                    4,465.3 ns          4,467.6 ns          4,467.6 ns
IR drop, VDD                0.5819%             0.5810%             0.5817%
IR drop, VSS (worst)        0.6481%             0.6481%             0.6486%
==========================  ==================  ==================  ==================

The partition run gives 0.008 mW (0.03%) less than the top's figure. The first
version at seeds 2 and 3 gave 30.971 mW and 30.962 mW, so the difference lies
within the spread of the stimulus, and the four banks of the top's own run
differ far more (2,118 to 2,375 lookups). The judged figure, the worst rail's
drop, is 0.6486% against 0.6481% before, so the partition's IR check is not
made easier by the change.

The activity comes from a simulation without cell delays, so glitch power is
left out, and the register file has a typical-only power view, so the power
and the drop are estimates.

4 Release runs
==============

``signoff run --release -j 3`` was run on both levels in a copy of that
working tree whose ``build/`` links to the signed-off build, so every layout
check judged the layout of commit ``1a12455`` and not the one that the
changed flow will give. The verdicts are listed below.

=========  =========================================  ============  =====================================
Level      Run                                        Verdict       Not PASS
=========  =========================================  ============  =====================================
tag_bank   first workload version, runs/signoff.csv   SIGNOFF FAIL  record; N/A frozen, antenna, rebuilt,
           as committed                                             levels, faults
tag_bank   same, partition figures recorded           SIGNOFF PASS  N/A frozen, antenna, rebuilt, levels,
                                                                    faults
hoorn_tag  with that partition run (30.94 mW a copy)  SIGNOFF PASS  N/A frozen, antenna, faults
tag_bank   final workload, figures recorded           SIGNOFF PASS  N/A frozen, antenna, rebuilt, levels,
                                                                    faults
=========  =========================================  ============  =====================================

The top was not run again whole with the final partition run. Its
``--only power,ir`` run, which counts each copy with the partition run's own
power, gave the figures below against the top's sign-off run on the same
layout, which counted each copy at 30.98 mW.

=====================  ==================  ==================  ==================
Figure                 30.98 mW a copy     30.94 mW a copy     30.97 mW a copy
=====================  ==================  ==================  ==================
Top power              165.64 mW           165.49 mW           165.61 mW
IR drop, VDD           1.3946%             1.3929%             1.3941%
IR drop, VSS (worst)   1.5676%             1.5657%             1.5673%
=====================  ==================  ==================  ==================

The top's worst drop falls by 0.0003 percentage points (0.02%) with the final
partition run, in proportion to the 0.03% of its power, and stays 0.43 points
below the top's 2% share.

The first run failed only in ``record``::

    fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_bank_fills_per_cycle, bench_bank_hit_pct, bench_bank_lookups_per_cycle
    fail measured: 4 recorded figures were not measured: bench_hit_pct, bench_hot_bank_lookups_per_cycle, bench_lookups_per_cycle, bench_unloaded_latency_cycles

The four figures came from the top bench, which no longer runs at this level.
For the later runs the copy's runs/signoff.csv took the three partition
figures (``--only lock,design,bench --record``) and lost the four rows of the
top bench's figures under ``tag_bank``. The committed runs/signoff.csv still
needs that change. Every other check of every run passed, among them bench,
gatesim (16 of 16 items), coverage (100% of lines and branches), mutants (30 of
30 and 19 of 20 by the partition bench alone) and, at the top, levels, bench,
gatesim (24 of 24), mutants (30 of 30 and 18 of 20) and goals.
