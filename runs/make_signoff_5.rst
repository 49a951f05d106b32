=====================================================
Sign-off of both levels and both revisions, build 5
=====================================================

This build is the clone of runs/make_signoff_4.rst (``/var/cache/hoorn/rel5``),
whose wide levels were rebuilt there from an empty build folder. The narrow
revision was built in the same folder from its floorplan on
(runs/hoorn_tag_narrow_route_3.rst). No single ``make signoff`` ran: the
stages were made level by level, and each sign-off step ran by hand with the
commands of ``make signoff``::

   make tag_bank-final hoorn_tag-final THREADS=8 ABSTRACT_STAGE=final \
        SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final
   make signoff-LEVEL SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=N

   make check-... ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

The narrow top's record run failed, and the make target then stopped before
its release run, which ran by hand (``signoff run
signoff/hoorn_tag_narrow.toml -j 4 --release``). Commit ``a07889f`` makes
the target go on to the release run after a failed record run.

Flow stages
===========

Commits ``5b98d1d`` and ``646fc5d`` to ``dba416a`` changed
flow/common/eco.tcl, an input of every level's ECO stage, in paths that
only the narrow top takes (``eco_reroute``, ``eco_split_buffer``,
``eco_setup_options``, none set by the partition or the wide top). The
partition's ECO stage ran again at ``dba416a`` in 1,294 s and the wide top's
in 3,521 s (8 threads, beside the narrow top's runs, hence slower than the
2,806 s of runs/make_signoff_4.rst). Their final stages were then up to date
by their content stamps, so both ECO databases equal the signed-off ones
byte for byte, and so do every later database of both levels. The
partition's views were written again (56 s) from the same database.

The narrow top's stages are given in runs/hoorn_tag_narrow_route_3.rst.
Its ECO stage stopped with a crash in round 3, and its report and final
stages were run by hand on round 2's database, with the stages' commands.

Sign-off
========

===================  ====================  ====================  ==========================================
Run                  tag_bank              hoorn_tag             hoorn_tag_narrow
===================  ====================  ====================  ==========================================
``--record``         PASS, 28 passed       PASS, 30 passed       FAIL, 29 passed; slack and electrical
``--release``        PASS, 29 passed       PASS, 31 passed       FAIL, 30 passed; slack and electrical
Setup, SS (ps)       +16.5                 +8.4                  -1.9, one endpoint
Hold, FF (ps)        +14.8                 +10.8                 +10.5 (+27.2 at SS)
Slew misses          0                     0                     22 pins, worst 600.9 ps at SS
IR drop, TT          0.67%                 1.39% VDD, 1.57% VSS  1.86% VDD, 1.50% VSS
Power (mW)           31.0                  165.6                 165.6
Wire length (um)     126,660               346,476               319,063
Router violations    0                     0                     0
DRC deck             0 markers             0 markers             0 markers on 85 of 425 windows
===================  ====================  ====================  ==========================================

The record runs wrote the same figures that runs/signoff.csv held for the
partition and the wide top, and added the narrow top's rows. The narrow
record run started before its two misses were listed in signoff/pending, so
it reads FAIL rather than OPEN.

Own checks
==========

====================================  ==============================================================
Check                                 Result
====================================  ==============================================================
check-scan-shift-tag_bank             pass
check-slvt-tag_bank                   pass
check-floorplan-tag_bank              pass
check-eco-correlation-tag_bank        pass
check-four-state                      pass
check-scan-shift-hoorn_tag            pass, 25 chains, 1,994 clocks
check-slvt-hoorn_tag                  pass
check-floorplan-hoorn_tag             pass
check-eco-correlation-hoorn_tag       pass, worst paths within 0.8 ps of sign-off
check-flat-timing (wide)              pass: setup +3 ps, hold +31 ps SS and +11 ps FF; insertion
                                      358.7 to 397.3 ps at SS, skew 38.6 ps, 19,660 flops
check-scan-shift-hoorn_tag_narrow     pass, 25 chains, 1,994 clocks, 19,771 scan flops
check-slvt-hoorn_tag_narrow           pass, 2.98% SLVT
check-floorplan-hoorn_tag_narrow      pass, channels 8.90, 8.90 and 8.93 um
eco correlation, narrow               pass, worst paths within 0.4 ps of sign-off
check-flat-timing (narrow)            FAIL on setup only: -2 ps at SS (func), the endpoint that
                                      sign-off reports; hold +22 ps SS and +10 ps FF; insertion
                                      371.5 to 408.2 ps at SS, skew 36.7 ps, 19,660 flops
check-pin-lists                       pass, final databases of both revisions (runs/pin_lists_2.txt)
====================================  ==============================================================

Both flat timing runs read the record runs' folders
(``FLAT_TOP_OUT=build/signoff-record/LEVEL``), since the release runs were
writing build/signoff/LEVEL at the time; the final databases are the same.

Hand-off views
==============

``make handoff-LEVEL`` wrote 18 views for each revision into
build/handoff/LEVEL (nothing generated is committed):

* ``hoorn_tag``: 547 s at commit ``a07889f``, after the wide release run,
  with that run's extraction as the parasitics. A first attempt, started
  while the release run was emptying build/signoff/hoorn_tag, stopped on the
  missing TT extraction.
* ``hoorn_tag_narrow``: 673 s, before any sign-off run of the final
  database, so its parasitics are the flow's ECO extraction, as its manifest
  says; the manifest names commit ``5d6be22-dirty``, since signoff/pending was
  not yet committed. Its views were not written again from the sign-off
  extraction.
