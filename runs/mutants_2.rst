===================================
Mutants and survivors, second round
===================================

The first round left the parity check untested, because the tag RAM is written
only by the bank and always with correct parity. The register-file model
(``rtl/models/fakeregfile_128x64.v``) now holds a fault-injection package,
``fakeregfile_fault``. A bench gives a row, a 64-bit mask and value, and the bits
to invert, and every macro instance whose word at that row matches inverts them
at its next write-clock edge and counts itself. The word is found by its
contents and not by a hierarchical name, for two reasons. A bench that names
anything below ``dut`` fails the design check (``bench/inside``), and the macro
is ``u_bank0.u_ram3.u_macro`` in the RTL but ``\u_ram3.u_macro`` in the
partition's synthesized and final netlists. The bench fails unless exactly one
word matched, and it did fail when given a wrong parity bit in the expected
word. A write to the same row at that edge is lost, so both benches corrupt a
row only while no operation is in the bank.

Two tests use it. The top bench's ``registers`` run fills one set in each bank,
corrupts one tag bit of way 7, 0, 5 and 2 of the four banks, and sends an
``INVAL_ID`` for one corrupted ID, two hits, the corrupted ID and a third hit on
each set. It expects the corrupted ID to miss into its own way with
evicted-valid clear, ``PARITY_ERRORS`` to read 13, and the ID to hit and the
count to stay at 13 after the minibatch end. The partition bench's
``directed`` run corrupts each of the eight ways in turn, with the operations on
the set 1 to 4 cycles apart, and checks ``res_parity_error``,
``res_victim_valid`` and the allocated way for every result. Both follow
interface.rst, sections 1.3, 2.1 and 2.5. The specification does not say
whether an invalidation rewrites a way that failed parity (the RTL leaves it
failing), what a no-operation reports, or which victim tag a failed way gives,
so these are not checked.

1 The partition's own bench
===========================

At a release only the design's own bench counts. Until this round that was,
for ``tag_bank``, the top bench with ``"instance": "dut.u_bank0"``, and the
partition bench stood beside it as an ``[[extra_bench]]``. The top bench alone
caught 25 of 30 drawn partition mutants (83.3%, bar 85%). The partition
mutants that only the partition bench catches were each traced to the top's
ports, and none can be reached there:

- ``bank_flag_array.v`` ``~reset`` terms (mutants 9 and 23). A pin or pending
  bit set by the lookup in B2 at the first reset edge survives only a one-cycle
  reset. The top holds the partition reset as long as the core reset, at least
  12 cycles, and the second reset edge clears the bit. A trial run that reset
  the core 128 times with a lookup in B2 of every set of every bank at the
  partition's reset edge caught neither, so it was not kept.
- ``bank_flag_array.v`` pin or pending set in the cycle of a clear (mutants 22
  and 27). A minibatch ends only when every lookup has left the banks, and the
  lanes reopen after the end, so no lookup is in B2 in the cycle of
  ``mb_clear``.
- ``tag_bank.v`` ``walk_busy`` stuck at 0 (mutant 25). The top keeps its ports
  closed and answers every register access with ERROR until the walk ends, so
  no operation reaches a bank during the walk.

``designs/tag_bank.json`` now names ``tb/tag_bank_tb.sv`` as the design's
bench, with eight runs, one of them a workload that matches one bank of the
top's workload run (tag_bank_workload.rst). The top bench cannot stay as an
extra bench of ``tag_bank``. An extra bench drives the design as its own
``dut`` and takes no instance, and ``signoff validate`` refuses one with
``instance`` (``unknown setting extra_bench[].instance``). The top bench
therefore tests the four copies only where they stand, in the run of
``signoff/hoorn_tag.toml``, where 17 of the 50 counted mutants lie in the
partitions.

2 Results
=========

``signoff run --only lock,design,bench,mutants,coverage`` was run on both
levels before the parity tests and after them, with ``-j 4``, and again on
both levels with the partition bench as the design's bench, with ``-j 3``. The
results are given below.

=========  ========================================  =============  =================  ==============
Level      Benches                                   All (bar 85%)  Control (bar 70%)  Design's bench
                                                                                       alone, all
=========  ========================================  =============  =================  ==============
hoorn_tag  top, before parity tests                  29 of 30       18 of 20           same
hoorn_tag  top, after                                30 of 30       18 of 20           same
tag_bank   top and partition, before                 29 of 30       19 of 20           24 (80.0%)
tag_bank   top and partition, after                  30 of 30       19 of 20           25 (83.3%)
tag_bank   partition as the design's bench           30 of 30       19 of 20           same
=========  ========================================  =============  =================  ==============

The two survivors that the parity tests answered were caught by the
``registers`` run at the top and by the ``directed`` run in the partition::

    8,all,caught,test=registers,"rtl/bank_resolve.v:157: 'op_valid & (op_kind != 2'd3)' inverted ...
    17,all,caught,test=directed,"rtl/tag_bank.v:296: b2_ram_parity_fail[7] stuck at 0 ...

Lines and branches stay at 100% on both levels, and the partition bench alone
reaches them in the partition (164 lines and 39 branches; 656 and 246 at the
top). The partition bench's eight runs took 0.68 s of processor time
together, 0.56 s of it in ``reset_sweep``.

3 Survivors
===========

Three control mutants survive, and no port of their level can show them:

- ``u_bank3.walk_tail`` stuck at 0 at the top (mutant 96). Bank 3's
  ``init_busy`` falls one cycle early, and an operation arriving in that cycle
  would be taken. All four banks take their reset from one top flop
  (``bank_reset``) and walk in step, and the top opens its ports only once the
  OR of the four ``init_busy`` has fallen. The other three hold that OR high
  through the cycle, so nothing changes at any port. The partition bench
  catches the same change in its own draw (mutant 93, ``walk_tail`` inverted).
- ``u_bank3.mb_clear_q`` without its reset at the top (mutant 108). During the
  bank's reset the flop then follows ``mb_clear`` instead of falling to 0. The
  minibatch control is reset by the core reset two cycles before the banks,
  and does not end a minibatch while ``init_busy`` is high, so ``mb_clear`` is
  0 at every reset edge of the bank. A clear in that window would also only
  clear flags that the reset clears, with no operation taken until the walk
  ends.
- ``op_valid_q`` set instead of cleared by the partition reset (mutant 95). It
  drives only the tag RAM's read enable and ``b1_valid``. The reset starts the
  walk in the same edge, so ``walk_busy`` masks ``b1_valid`` until long after
  the flop has followed ``op_valid``, and the extra reads during reset go to
  B2 registers that are loaded again before any operation uses them. The
  command sets aside such reads only for macros with a kit's RAM pin names,
  which ``fakeregfile_128x64`` does not have.

4 Gate simulation and release
=============================

``signoff run --only gatesim`` passed on both levels after the parity tests
(24 of 24 items each), so the fault finds its word in the synthesized and final
netlists from every start. With the partition bench as the design's bench, the
gate simulation of ``tag_bank`` runs the eight partition runs instead, and
``--only gatesim`` passed with 16 of 16 items. ``signoff run --release`` gave
the same mutant figures at both levels, by the design's own bench alone
(tag_bank_workload.rst, section 4).
