===========================================
Both levels rebuilt from a clean checkout
===========================================

``make signoff`` was run from a fresh clone of commit ``8d85973`` into an
empty build folder, with every step::

   make signoff THREADS=8 SIGNOFF_JOBS=8

All 12 steps passed in 12,248 s (3 h 24 min) on 8 threads. Both levels
reached GDS, both whole sign-off runs gave SIGNOFF PASS, and every own check
passed.

======================  ==================================================
Step                    Result
======================  ==================================================
signoff-tag_bank        SIGNOFF PASS, 28 passed, 6 not applicable
signoff-hoorn_tag       SIGNOFF PASS, 31 passed, 3 not applicable
check-flat-timing       pass
check-scan-shift-*      pass, both levels
check-four-state        pass
check-slvt-*            pass, both levels
check-floorplan-*       pass, both levels
======================  ==================================================

1 Agreement with the working build
==================================

The rebuild came out the same as the working build from which
runs/hoorn_tag_route_2.rst was written. The synthesized and final netlists of
both levels, the partition's Liberty views and abstract, and the top's placed,
clock-tree and routed databases were byte for byte equal (``cmp``). The
reports of all four ECO rounds were equal too, so the fourth round gave the
same result on 8 threads as the earlier run of it on 6. The GDS files of both
levels were equal in every record except the dates of BGNLIB and BGNSTR,
compared record by record with a short script.

The sign-off figures are therefore those of the working build.

=======================  ==============  ==============
Figure                   tag_bank        hoorn_tag
=======================  ==============  ==============
Setup, SS (ps)           +19.9           +1.4
Hold, FF (ps)            +17.2           +9.9
Static IR drop           0.65%           1.57%
Clock skew (ps)          30.3            30.4
Power (mW)               31.0            165.6
Placed cells             19,998          36,990
=======================  ==============  ==============

2 Stage times
=============

The table below gives each stage's time on 8 threads, from its ``done in``
line, and each step's time from ``build/signoff.log``.

============================  ==========
Step or stage                 Time (s)
============================  ==========
tag_bank-synth                18
tag_bank-floorplan            23
tag_bank-gpl                  54
tag_bank-place                23
tag_bank-scan                 30
tag_bank-cts                  113
tag_bank-grt                  69
tag_bank-route                1,061
tag_bank-eco                  288
tag_bank-final                28
tag_bank (step)               1,711
hoorn_tag-synth               29
tag_bank-abstract             49
hoorn_tag-floorplan           68
hoorn_tag-gpl                 244
hoorn_tag-place               87
hoorn_tag-scan                81
hoorn_tag-cts                 1,390
hoorn_tag-grt                 298
hoorn_tag-route               1,233
hoorn_tag-eco (four rounds)   4,908
hoorn_tag-final               99
hoorn_tag (step)              8,488
signoff-tag_bank (-j 8)       370
signoff-hoorn_tag (-j 8)      1,100
check-flat-timing             194
check-scan-shift-tag_bank     28
check-scan-shift-hoorn_tag    337
check-four-state              1
check-slvt (both)             4
check-floorplan (both)        15
(all steps)                   12,248
============================  ==========

The ECO stage takes 40% of the whole run. Each of its four rounds reroutes
every signal net of the top from the kept guides.

3 Not run
=========

The narrow revision is not part of ``make signoff``. The sign-off runs
were not given ``--release``.
