==============================================
ECO 2 testbench: the AHB-Lite port in a reset
==============================================

ECO 2 keeps the bridge's port ready during a fabric reset while no data phase
of the block is open, holds an open data phase until the release, and completes
an ERROR whose first cycle was given before ``close`` rose (interface.rst,
section 5.4). The testbench change is eco/eco2_bench.patch, applied after
eco/eco1_bench.patch by ``make hoorn_tag_eco2-sources`` to the copy in
build/hoorn_tag_eco2/src. tb/ stays as released.

1  Bench change
===============

The old check that failed whenever ``ahb_hreadyout`` was high in the bench's
estimate of a fabric reset is replaced by a monitor on every clk_fabric edge,
from the end of the power-up reset on. It follows the open data phase from the
bus and the window from A3 to R4 from the pin, through two synchronizer stages
or none when ``test_mode`` is set. Its rules are:

- every ERROR takes two cycles, and a first cycle (``ahb_hresp`` 1,
  ``ahb_hreadyout`` 0) is followed by ``ahb_hresp`` 1 and ``ahb_hreadyout`` 1
- in the window with no data phase of the block open, ``ahb_hreadyout`` is 1
  and ``ahb_hresp`` 0
- no data phase of the block ends OKAY in the window

The new run ``+test=ahb_resets`` holds the cases below, and ``+test=resets``
runs the same task at its end, since the design file already lists the
twelve bench runs that sign-off takes. Every fabric reset is at its minimum
length of 8 clk_fabric cycles.

===========================================================  =========  ==============
Case                                                         Resets     Check
===========================================================  =========  ==============
Idle bus, pin falling in each quarter of a fabric cycle      4          every cycle from
                                                                        A3 to R4 seen
IDLE transfers addressed to the block through the reset      4          zero-wait OKAY
Read of ``CONFIG`` with its address phase at each edge from  8          ERROR up to R4,
A1 to one edge after R4                                                 data after it
Misaligned read at ``0x081``, pin stepped from 2 cycles      32         every ERROR in
after the address phase to 6 before it in quarter cycles,                two cycles
alone and with a pipelined read of ``CONFIG`` behind it
===========================================================  =========  ==============

Of each 32-step sweep of the misaligned read, 8 reads end before ``close``
rises, 4 give their second ERROR cycle in the cycle after A3 and 20 are held
to the release, and the run fails if any of the three groups is empty. Three
checks of ``resets`` that waited for ``ahb_hreadyout`` to rise, or read it
after the first edge of a reset with ``test_mode`` set, now take the release
from the pin and use a misaligned read held through the reset.

2  Runs
=======

The runs below were made with Verilator 5.046 (``--binary --timing``) on
copies of rtl/ and tb/ with the patches applied, outside the build, with
``+period_ns=1.111``.

On the RTL without eco/eco2_rtl.patch (ECO 1 alone), ``+test=ahb_resets``
fails at its first idle reset::

   ERROR t=216000 cycle 195: ahb_hreadyout 0 ahb_hresp 0 during fabric reset with no data phase open

and ``+test=resets`` fails with the same message at cycle 1058. The run stops
at the bench's error limit before the misaligned sweep, which on a copy with
the idle rule taken out reported ``ERROR response cut after its first cycle``
4 times a sweep. The other eleven runs pass there, as they make no fabric
reset after power-up.

On the patched RTL every run passes:

==================  ======  ========  =================
Run                 Result  Wall      Simulated
==================  ======  ========  =================
workload            PASS    0.27 s    4 us
latency             PASS    0.03 s    2 us
hot_bank            PASS    0.21 s    5 us
abc_sequence        PASS    0.04 s    2 us
held_response       PASS    0.08 s    3 us
fill_errors         PASS    0.04 s    2 us
resets              PASS    0.73 s    51 us
registers           PASS    0.15 s    6 us
duplicates          PASS    0.02 s    1 us
random +seed=1      PASS    0.09 s    3 us
random +seed=2      PASS    0.12 s    3 us
every_slot          PASS    1.68 s    24 us
ahb_resets          PASS    0.08 s    6 us
==================  ======  ========  =================

``ahb_resets`` and ``resets`` also pass with seeds 2 to 7. Twelve hand-made
mutants of the two new output lines (the ERROR2 term dropped or given another
code, ``dphase_valid`` inverted, ``&`` for ``|``, ``~resp_q``, ``ready_q``
held at 1 and others) each fail both runs.

Sign-off's function checks of ``hoorn_tag_eco2`` were then run on the copy
that ``make hoorn_tag_eco2-sources`` writes, as CI runs them::

   signoff run signoff/hoorn_tag_eco2.toml --only lock,design,bench,mutants,coverage -j 4

The verdict was SIGNOFF PARTIAL with 5 checks passed: bench 16 of 16 items
(168 s), coverage 100% of lines and branches, mutants 100% caught of 30 and
90% of 20 in control logic (656 s). The bench figures were 3.364 lookups a
cycle, 73.09% hits and 9 cycles of unloaded latency.

3  Not covered
==============

- The monitor takes A3 and R4 from the pin and the synchronizer depth of
  section 5.1. That is exact only because the bench never moves a pin on a
  clock edge.
- The power-up reset is not checked, because the tracker has no reset there.
- No case resets the bus master together with the block (design review E14),
  makes a fabric reset in each cycle of a write, or makes a core reset during
  a fabric reset.
