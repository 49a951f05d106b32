=================================================================
Release 1.0: make signoff from a clean checkout, both revisions
=================================================================

One ``make signoff`` was started in a fresh clone with an empty build
folder, on 8 threads a stage (``/var/cache/hoorn/rel6``, commit
``83c3df5``)::

   git clone <repository> rel6 && cd rel6
   make signoff

It ran its 23 steps with up to three side by side: the partition, then the
two top revisions together from the wide floorplan on, each level's
sign-off as soon as its final database and the partition's sign-off were
there, and each own check after the step whose results it reads. The
summary is in build/signoff.log and each step's output, with the stage
times, in build/signoff-steps/STEP.log.

The narrow revision's ECO stage failed in this run: the swap step that
ends it (flow/hoorn_tag_narrow/eco_swap.tcl) crashed the timer when it read
a path found before its swap, which the swap had left stale. Commit
``41d0a4d`` made the step search each path again after any swap. The clone
was brought to that commit, and the narrow revision's eight steps were
then run again by hand, one after the other, with the commands that ``make
signoff`` gives them::

   make STEP ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final \
        SCAN_DB_STAGE=final SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release

for STEP in ``hoorn_tag_narrow-final``, ``signoff-hoorn_tag_narrow``,
``check-flat-timing-hoorn_tag_narrow``, ``check-scan-shift-hoorn_tag_narrow``,
``check-slvt-hoorn_tag_narrow``, ``check-floorplan-hoorn_tag_narrow``,
``check-eco-correlation-hoorn_tag_narrow`` and ``check-pin-lists``. The
mended script was also, by the stage rules of that commit, an input of the
narrow floorplan stage, which therefore ran again (54 s) and gave the same
database, so every later stage up to routing kept its result by its stamp;
commit ``7c3edef`` takes the script out of the floorplan's inputs. Nothing
else that a stage reads changed between ``83c3df5`` and ``41d0a4d``:
signoff/pending, which the narrow sign-off reads, was copied into the clone
before that sign-off ran, with the text of ``41d0a4d``.

Stage times
===========

Threads were 8 for every stage. The two tops ran side by side from 15:23
on, so their stages took longer than alone. The narrow ECO column gives the
run at ``41d0a4d``; the first one, at ``83c3df5``, ran both of its rounds
the same way and stopped in the swap step.

==========================  ==============  ==============  ====================
Stage                       tag_bank (s)    hoorn_tag (s)   hoorn_tag_narrow (s)
==========================  ==============  ==============  ====================
synthesis                   20              23              0 (copy)
floorplan                   22              70              59
global placement            59              369             342
placement and repair        27              100             81
scan stitching              32              89              76
clock tree                  121             366             298
global routing              66              268             870
detailed routing            985             1,201           1,717
ECO rounds and swap         1,065           2,851           2,192
filler and GDS              22              86              47
views (three corners)       44              n/a             n/a
==========================  ==============  ==============  ====================

``make signoff`` took 11,741 s. Its step times were: partition to GDS
2,420 s, wide floorplan 138 s, wide top to GDS 5,331 s, narrow top 5,722 s
to the crash, partition sign-off 1,080 s, wide sign-off 3,671 s (record and
release), wide flat timing 181 s, scan shift 36 s (partition) and 330 s
(wide top), the other checks a few seconds each. The narrow steps run again
took 2,294 s to GDS, 3,285 s for the sign-off, 190 s for flat timing and
315 s for scan shift.

Databases
=========

Every database of the partition and of the wide top equals, byte for byte,
the one of the build of runs/make_signoff_5.rst, which was signed off
there. The narrow top's databases up to routing, and its ECO rounds'
reports, equal those of runs/hoorn_tag_narrow_route_3.rst. Only the swap
step is new: it swapped one cell (``place3586``, BUFx2 to its SLVT cell),
which took ``lane_finished[2]_reg`` from -1.9 ps to +15.7 ps and the ECO
report's WNS at SS to +7.5 ps, with hold unchanged (+27.0 ps SS, +10.5 ps
FF). GDS files differ from the earlier build's in their dates only, as the
databases are equal.

Sign-off
========

===================  ====================  ====================  ==========================================
Run                  tag_bank              hoorn_tag             hoorn_tag_narrow
===================  ====================  ====================  ==========================================
``--record``         PASS, 28 passed       PASS, 30 passed       OPEN, 30 passed; electrical open
``--release``        PASS, 29 passed       PASS, 31 passed       FAIL, 31 passed; electrical
Setup, SS (ps)       +16.5                 +8.4                  +7.5
Hold, FF (ps)        +14.8                 +10.8                 +10.5 (+27.2 at SS)
Slew misses          0                     0                     22 pins, worst 600.9 ps at SS, on 7 nets
IR drop, TT          0.67%                 1.39% VDD, 1.57% VSS  1.86% VDD, 1.50% VSS
Power (mW)           31.0                  165.6                 165.6
Wire length (um)     126,660               346,476               319,063
Router violations    0                     0                     0
DRC deck             0 markers             0 markers             0 markers on 85 of 425 windows
===================  ====================  ====================  ==========================================

The release bars allow nothing open, so the narrow release run fails on the
slew item that the record run lists as open (signoff/pending,
runs/hoorn_tag_narrow_grt_4.rst). The record runs wrote the same figures
that runs/signoff.csv held, except the narrow top's setup slack, now
+0.007459 ns.

Own checks
==========

========================================  ==============================================================
Check                                     Result
========================================  ==============================================================
check-four-state                          pass
check-scan-shift-tag_bank                 pass
check-slvt-tag_bank                       pass, 1.83% SLVT
check-floorplan-tag_bank                  pass
check-eco-correlation-tag_bank            pass
check-scan-shift-hoorn_tag                pass, 25 chains, 1,994 clocks, 19,771 scan flops
check-slvt-hoorn_tag                      pass, 3.05% SLVT
check-floorplan-hoorn_tag                 pass, channels 8.90, 8.90 and 8.93 um
check-eco-correlation-hoorn_tag           pass
check-flat-timing (wide)                  pass: setup +3 ps, hold +31 ps SS and +11 ps FF; insertion
                                          358.7 to 397.3 ps at SS, skew 38.6 ps, 19,660 flops
check-scan-shift-hoorn_tag_narrow         pass, 25 chains, 1,994 clocks, 19,771 scan flops
check-slvt-hoorn_tag_narrow               pass, 2.98% SLVT
check-floorplan-hoorn_tag_narrow          pass, channels 8.90, 8.90 and 8.93 um (at most 9 um)
check-eco-correlation-hoorn_tag_narrow    pass, every worst path within 5 ps of sign-off
check-flat-timing-hoorn_tag_narrow        pass: setup +7 ps, hold +22 ps SS and +10 ps FF; insertion
                                          371.5 to 408.2 ps at SS (mean 385.0), skew 36.7 ps; FF
                                          224.6 to 253.3 ps, skew 28.7 ps; 19,660 flops
check-pin-lists                           pass: 350 pins unchanged, 96 east pins moved 27.054 um west
                                          (runs/pin_lists_3.txt)
========================================  ==============================================================

Hand-off views
==============

``make handoff-hoorn_tag`` (441 s) and ``make handoff-hoorn_tag_narrow``
(435 s) wrote the 18 views of each revision into build/handoff/LEVEL, after
each revision's release run, with that run's extraction as the parasitics.
Their manifests name the commit as ``41d0a4d-dirty``: the one file changed in
the clone was runs/signoff.csv, which the narrow record run had renewed.

