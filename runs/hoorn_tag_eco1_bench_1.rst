=======================================
ECO 1 testbench: STATUS during the walk
=======================================

ECO 1 lets the bridge answer a read of ``STATUS`` during the walk after a core
reset with OKAY and ``32'h0000_0001`` (interface.rst, section 4.4). The
testbench change is eco/eco1_bench.patch, which ``make hoorn_tag_eco1-sources``
applies together with the RTL patch to the copy in build/hoorn_tag_eco1/src.
tb/ stays as released, so the base configurations keep their bench. The
reference model takes no part in register accesses and is unchanged.

1  Bench change
===============

Only the ``resets`` run changes. Its two reads of ``STATUS`` that expected
ERROR during the core reset and the walk now expect OKAY and
``32'h0000_0001``. The same walk also takes a write of ``STATUS``, a write of
``CTRL``, a write of ``LANE_DONE`` and reads of ``CTRL`` and ``CONFIG``, and
each must end ERROR. After the walk ``STATUS`` must read 0 and ``CTRL`` its
reset value, so none of the writes took effect.

The bench records the fall of ``rst_core_n``, the fifth core edge after it
(the latest edge that can be A4), the rise of ``fill_ready`` and the time of
every address phase and data-phase end. Every read of ``STATUS`` that no fabric
reset abandons must end OKAY. Its value is checked against the table of
section 4.4:

- data phase ended before the pin fell: the core's value from before the reset
- address phase after A4 and before ``fill_ready`` rises: ``32'h0000_0001``
- address phase 4 or more fabric cycles after the rise: the core's value after
  the walk
- address phase in the 4 fabric cycles after the rise: either of the two above
- data phase open at the fall, or address phase between the fall and A4: the
  value from before the reset or ``32'h0000_0001``

The new cases are given below. Every reset is at its minimum length, 12
clk_core or 8 clk_fabric cycles. Each sweep also fails when it misses a case
that it is meant to reach, such as a fabric cycle of its window.

============================================================  ===============  ========
Case                                                          Resets           Accesses
============================================================  ===============  ========
Address phase at the first fabric edge after ``rst_core_n``   core             4
rises
Address phase at each fabric edge from 4 before the rise of   core alone,      24
``fill_ready`` to 7 after it                                  both together
Core reset in each core cycle of two back-to-back reads,      core             92
from 6 cycles before the first is put on the bus to 39
after, with ``STATUS`` at ``32'h0000_0500`` before the reset
Address phase at the 2nd to 8th fabric edge after             fabric alone     28
``rst_fabric_n`` rises in the walk, and once                  in the walk,
``ahb_hreadyout`` is seen high                                both together
Fabric reset from 2 cycles before the address phase of a      core, then       14
read to 4 cycles after it                                     fabric
Back-to-back accesses in the walk, each address phase in      core             14
the wait states of the one before
Core reset in each cycle of an access (existing loop), its    core             14
reads of ``STATUS`` now checked
============================================================  ===============  ========

The back-to-back accesses are seven reads of ``STATUS`` (one of them SEQ), each
of which must return ``32'h0000_0001`` after at least one wait state, and an
IDLE transfer. Between them come a read of ``CTRL``, a write of ``STATUS``, a
misaligned read at ``0x006``, byte and doubleword reads of ``STATUS`` and a
read of ``0x040``, and each must end ERROR. A read that a fabric reset catches
with its data phase still open at the fabric A3 edge must not end OKAY, as
for the other registers.

2  Frozen RTL
=============

The patched bench was built by hand against rtl/ as released, with the file
list of designs/hoorn_tag.json and the bench files of the patched copy::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module hoorn_tag_tb --Mdir build/eco1_bench_frozen -o bench \
     build/hoorn_tag_eco1/src/tb/ref_model.sv rtl/models/fakeregfile_128x64.v \
     scripts/ICGx1_ASAP7_75t_R.v $(jq -r '.files[]' designs/hoorn_tag.json) \
     build/hoorn_tag_eco1/src/tb/hoorn_tag_tb.sv
   build/eco1_bench_frozen/bench +test=resets +period_ns=1.111

The ``resets`` run fails on the first read of ``INIT_BUSY`` and stops once it
has passed 40 errors. The walk offset in its lines counts fabric cycles from
the rise of ``fill_ready``, and only the first 20 errors are printed::

   ERROR t=454000 cycle 409: read of STATUS during core reset: read of STATUS answered ERROR (address phase 11.111 ns after the pin fell, walk offset -61)
   ERROR t=454000 cycle 409: read 0 of STATUS during the walk: read of STATUS answered ERROR (address phase 46.111 ns after the pin fell, walk offset -47)
   ERROR t=3074000 cycle 2765: core reset 0 cycles into a read of STATUS: read of STATUS answered ERROR (address phase -1.261 ns after the pin fell, walk offset -66)
   ERROR t=23730000 cycle 21340: read of STATUS after the core reset: read of STATUS answered ERROR (address phase 15.839 ns after the pin fell, walk offset -59)
   ERROR t=25084000 cycle 22557: read of STATUS at walk offset 0, core reset: read of STATUS answered ERROR (address phase 164.207 ns after the pin fell, walk offset 0)
   ERROR t=25259000 cycle 22715: read of STATUS at walk offset 1, core reset: read of STATUS answered ERROR (address phase 164.623 ns after the pin fell, walk offset 1)
   too many errors, run stopped
   BENCH FAIL

The other eleven runs pass on the frozen RTL.

3  ECO RTL
==========

``signoff run signoff/hoorn_tag_eco1.toml --only lock,design,bench,mutants,coverage -j 4
--out build/so_eco1_function`` gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     4 of 4 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 487 s
           note: survivor 96 (control): ...tag_bank.v:115: u_bank3.walk_tail stuck at 0
           note: survivor 108 (control): ...tag_bank.v:73: u_bank3.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_bank3.mb_clear_q
   SIGNOFF PARTIAL hoorn_tag_eco1 (not signed off): 5 passed

Lines and branches are at 100% (664 and 249), with the one exclusion of the
configuration. All 30 drawn mutants were caught, one more being proved
equivalent, and 18 of the 20 control mutants, three more being proved
equivalent. Three drawn mutants lie in ``ahb_bridge``. The ``held_wdata[22]``
inversion was caught by ``random,seed=1`` and the ``resp_q`` constant in
ERROR1 by ``registers``, and the stuck 0 on the value that the new branch
writes into ``error_q`` was proved equivalent, since that value is 0. The two
survivors are the partition mutants of runs/mutants_2.rst, section 3, which no
port of the top can show.

The base configuration (``signoff run signoff/hoorn_tag.toml --only
lock,design,bench -j 4 --out build/so_base_bench``) still passes with its own
bench, 16 of 16 items. The bench figures are unchanged, and the runs compare as
follows.

========================================  ==========  ==============
Bench                                     Base, rtl/  ECO 1, patched
========================================  ==========  ==============
``resets`` simulated time                 23 us       45 us
``resets`` wall time                      0.27 s      0.32 s
All twelve runs (``rtl_simulation_s``)    1.18 s      1.44 s
Longest register access                   7 cycles    8 cycles
========================================  ==========  ==============

The twelve runs stay far below the 40 s budget of the design file.

4  Open points
==============

Twenty mutants of the changed lines were also made by hand in a scratch copy
of ``ahb_bridge.v`` and run in ``resets``. Eighteen fail it. ``~ack_sync`` in
the wait term of ``busy_reply`` stuck at 1 changes nothing, because the reply
from the core takes priority in both places where ``busy_reply`` is used.
``state == LOAD`` stuck at 1 in ``busy_reply`` reloads the reply registers in
every other state. A port shows it only in a read that the core answers while
the bridge sees core busy one cycle after the acknowledge, and then as
``32'h0000_0001``. The bench cannot place the acknowledge against core busy
and accepts either value there, as section 4.4 allows, so this mutant would
survive if drawn.

Section 4.4 said that during the walk an address phase taken at R4 or later
after a fabric reset is served, and now says after the R4 edge. In simulation R1 is the first fabric edge after
``rst_fabric_n`` rises, and a read of ``STATUS`` whose address phase is at the
fourth edge (R4) ends ERROR, the fifth returning ``32'h0000_0001``. Section 5.1
opens the port in the cycle after R4, which agrees with the RTL. The bench
requires service from the fifth edge only, since R1 may also come at the
second edge.

Gate simulation and the narrow ECO configuration were not run here. Both ECO
configurations' whole sign-off runs ran the patched bench on the synthesized
and final netlists too (runs/hoorn_tag_eco1_layout_1.rst).
