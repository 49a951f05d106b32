===============================================
Both levels rebuilt with the reworked ECO stage
===============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` was started in a fresh clone of
commit ``bfc7a17`` with an empty build folder. Two flow faults found by this
run were fixed on the way, and the clone was brought to each fix with
``git pull`` and ``make signoff`` started again. Every stage whose inputs
were unchanged kept its result by its content stamp, and every stage after a
change ran again.

=========  ============================================================  ===========================
Commit     Change                                                        Stages run again
=========  ============================================================  ===========================
bfc7a17    correlated ECO timing, stop on no change, enable tree by      all, from synthesis
           domain and location
76800f9    the partition takes ECO repair (slew missed by 4 ps, hold     tag_bank ECO and after, the
           5.7 ps at FF into a macro input)                              whole top
5d22653    a later ECO round repairs only what misses a limit            tag_bank ECO and after, the
                                                                         whole top
95bec9c    partition bench as tag_bank's design bench                    none (sign-off runs only)
=========  ============================================================  ===========================

The flow steps of ``make signoff`` (``tag_bank-final``, ``hoorn_tag-final``)
ran under make. The make run was then stopped, and the sign-off steps were
run by hand with the same commands, each level once with ``--record`` to
renew runs/signoff.csv and once with ``--release``, followed by the project's
own checks through their make targets. The sign-off step that make runs would
have failed its ``record`` check only, since runs/signoff.csv still held the
figures of the earlier layout.

Both levels give SIGNOFF PASS, with ``--record`` and with ``--release``. The
sign-off figures are given below.

==============================  ==================  ==================
Figure                          tag_bank            hoorn_tag
==============================  ==================  ==================
``--record`` run                PASS, 28 passed     PASS, 30 passed
``--release`` run               PASS, 29 passed     PASS, 31 passed
Setup, SS (ps)                  +16.5               +8.4
Hold, FF (ps)                   +14.8               +10.8
Static IR drop                  0.67%               1.39% VDD, 1.57% VSS
Clock skew (ps)                 25.4                37.4
Worst slew, SS (ps)             294.9               315.9
Power (mW)                      31.0                165.6
Placed cells                    20,041              36,908
Mutants, all / control          100% / 95%          100% / 90%
==============================  ==================  ==================

The partition's power comes from its own workload run, and the top counts
each copy with it. The project's own checks passed as listed below.

==================================  ============
Check                               Result
==================================  ============
check-eco-correlation-*             pass, both levels
check-flat-timing                   pass, setup +3 ps and hold +11 ps flat,
                                    insertion 358.7 to 397.3 ps, skew 38.6 ps
check-scan-shift-tag_bank           pass
check-scan-shift-hoorn_tag          pass, 25 chains, 19,771 scan flops
check-four-state                    pass
check-slvt-*                        pass, both levels
check-floorplan-*                   pass, both levels
==================================  ============

1  ECO stage, before and after
==============================

The table below compares the top's ECO stage in the earlier rebuild
(runs/make_signoff_2.rst) with this one.

======================================  =======================  =======================
Figure                                  Earlier (``1a12455``)    This run (``5d22653``)
======================================  =======================  =======================
Rounds run                              4 (fixed)                3, the third changed
                                                                 nothing
Rounds that routed every signal net     4                        2
New cells by round                      133, 34, 21, 17          122, 41, 0
Stage time                              4,908 s                  3,255 s
Slew or capacitance misses after        0                        0
Setup at SS before the stage            -6.8 ps (fabric enable)  +5.7 ps
Setup at SS in the stage's report       +64.3 ps                 +7.6 ps
Hold at FF in the stage's report        +9.9 ps                  +10.8 ps
======================================  =======================  =======================

The earlier stage's +64.3 ps was the worst path of the first path group, not
of the design (runs/hoorn_tag_eco_1.rst). The second round of this run was
started by one slew miss of 1.3 ps on ``input211/Y`` after the first round's
routing, and then repaired with the first round's margins, adding 36 hold
buffers and swapping 15 cells' threshold voltage.

2  Flow timing against sign-off
===============================

``make check-eco-correlation-LEVEL`` compares the worst path of each corner
and check in the ECO stage's own report (``eco_slack.txt``, from
``flow/common/eco_report.tcl``) with the sign-off run on the same database.

=========  ========  =====  ==========  ===============  ===========
Level      Corner    Check  Flow (ps)   Sign-off (ps)    Difference
=========  ========  =====  ==========  ===============  ===========
tag_bank   SS        setup  +16.5       +16.5            0.0
tag_bank   SS        hold   +44.4       +44.4            0.0
tag_bank   FF        setup  +195.7      +195.6           +0.1
tag_bank   FF        hold   +14.8       +14.8            0.0
hoorn_tag  SS        setup  +7.6        +8.4             -0.8
hoorn_tag  SS        hold   +31.0       +31.0            0.0
hoorn_tag  FF        setup  +248.5      +249.0           -0.5
hoorn_tag  FF        hold   +10.8       +10.8            0.0
=========  ========  =====  ==========  ===============  ===========

Before the change the top's ECO report and sign-off stood 62.9 ps apart in
setup at SS, 46.9 ps at FF and 6.4 ps in hold at SS (runs/hoorn_tag_eco_1.rst).
Both levels' checks pass.

3  Stage times
==============

The table gives each stage's time on 8 threads from its ``done in`` line. The
partition's stages up to routing ran under commit ``bfc7a17``, its ECO stage
and the top under ``5d22653``.

============================  ==========
Stage                         Time (s)
============================  ==========
tag_bank-synth                25
tag_bank-floorplan            31
tag_bank-gpl                  127
tag_bank-place                39
tag_bank-scan                 43
tag_bank-cts                  154
tag_bank-grt                  79
tag_bank-route                1,322
tag_bank-eco (two rounds)     1,225
tag_bank-final                26
tag_bank-abstract             48
hoorn_tag-synth               31
hoorn_tag-floorplan           67
hoorn_tag-gpl                 250
hoorn_tag-place               85
hoorn_tag-scan                92
hoorn_tag-cts                 355
hoorn_tag-grt                 260
hoorn_tag-route               1,356
hoorn_tag-eco (three rounds)  3,255
hoorn_tag-final               108
(flow stages)                 8,978
============================  ==========

The partition's first ECO stage under ``76800f9`` ran two rounds with routing
before it was stopped for ``5d22653``, and the first ECO stage under
``bfc7a17`` (143 s, no repair) is not counted above. The top's ECO stage is
34% shorter than before. Most of what is left is the two full detailed
routes that its first two rounds need.


4  Not run
==========

The flow steps were not run again from an empty folder at the final commit,
so this run does not show that a single clean run reproduces itself; the
stamps rest on the inputs' content, and the earlier rebuild
(runs/make_signoff_2.rst) came out byte for byte equal to its working build.
The first sign-off run of the top with ``--record`` started while the
partition's sign-off folder was being emptied by the stopped make run, so it
counted the partitions with no power and failed ``levels``. It was thrown
away and run again once the folder held the partition's passing run. The
narrow revision is not part of ``make signoff``.
