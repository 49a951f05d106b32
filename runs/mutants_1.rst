=====================
Mutants and survivors
=====================

``signoff run --only bench,mutants -j 4`` was run on both levels after the
``every_slot`` run and the partition bench were added. The table below gives
the result.

===========  ==============  ==================  ============================
Level        All (bar 85%)   Control (bar 70%)   Benches
===========  ==============  ==================  ============================
hoorn_tag    29 of 30        18 of 20            top bench, 12 runs
tag_bank     29 of 30        19 of 20            top bench and partition bench
===========  ==============  ==================  ============================

The first run of the top bench alone left six partition survivors, all in
paths that the top never drives: operations during reset or the walk, and pin
or pending bits set in the cycle of a reset or a minibatch clear. The partition
bench (``tb/tag_bank_tb.sv``) drives those cases at the partition's ports and
caught four of them.

These survivors remain and are known weaknesses of the benches:

- ``bank_resolve.v`` parity-error term and ``b2_ram_parity_fail[7]`` stuck at 0.
  The tag RAM is written only by the bank, always with correct parity, so no
  parity failure can be produced from the ports. The parity check is therefore
  not tested.
- ``u_bank3.walk_tail`` stuck at 0 at the top. All four banks walk in step from
  one reset flop, and the top waits for the OR of their ``init_busy``, so one bank
  ending a cycle early is hidden. The partition bench tests the walk itself.
- ``u_bank3.mb_clear_q`` without reset at the top. The top holds its minibatch
  clear low from its own reset to the end of the walk, which covers every cycle
  of the bank's reset.
- ``op_valid_q`` reset value in the partition. Its only effect is the RAM read
  enable during reset and the walk, which no port shows.

At a release only the design's own bench counts. For ``tag_bank`` that is the
top bench alone, which catches 80% of all mutants (bar 85%) and 95% of control
mutants, so a release run would fail the first bar until the partition cases
reach the top bench or the partition gets a bench of its own as its design's
bench.

Coverage was not measured in this run.
