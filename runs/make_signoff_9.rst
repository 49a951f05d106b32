==========================================
make signoff from a clean checkout, Dec 26
==========================================

One ``make signoff`` was run on Dec 26 in a fresh clone of commit ``e3fc5ce``
(``/var/cache/hoorn/c27``, its ``build/`` an empty folder), with the
environment that CI gives::

   env -i PATH="$PATH" HOME=$(mktemp -d) PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
       PYTHON_EXE=/opt/eda/bin/python3 make signoff

It built the partition and both top revisions from RTL, at 8 threads a
stage, and ran every sign-off run (record, then release) and every own
check of all three. Nothing was run by hand in that folder before the
summary line. The flow scripts at this commit are those of the narrow
revision's development build (runs/hoorn_tag_narrow_pdn_1.rst); the routing
repair now ran its three rounds inside the stage.

Steps
=====

===============================================  =======  =========
Step                                             Verdict  Time (s)
===============================================  =======  =========
check-four-state                                 pass     2
tag_bank-final                                   pass     2,368
check-scan-shift-tag_bank                        pass     41
check-slvt-tag_bank                              pass     1
check-floorplan-tag_bank                         pass     7
hoorn_tag-floorplan                              pass     152
signoff-tag_bank (record, then release)          pass     1,039
check-eco-correlation-tag_bank                   pass     0
hoorn_tag-final                                  pass     5,191
check-scan-shift-hoorn_tag                       pass     351
check-slvt-hoorn_tag                             pass     2
check-floorplan-hoorn_tag                        pass     10
signoff-hoorn_tag (record, then release)         pass     3,592
check-eco-correlation-hoorn_tag                  pass     0
check-flat-timing                                pass     206
hoorn_tag_narrow-final                           pass     11,211
check-slvt-hoorn_tag_narrow                      pass     1
check-floorplan-hoorn_tag_narrow                 pass     10
check-pin-lists                                  pass     2
check-scan-shift-hoorn_tag_narrow                pass     315
signoff-hoorn_tag_narrow (record, then release)  pass     3,461
check-eco-correlation-hoorn_tag_narrow           pass     1
check-flat-timing-hoorn_tag_narrow               pass     259
===============================================  =======  =========

The summary line: ``make signoff: 0 of 23 steps failed, 23 ran, in 17451 s``
(4 h 51 min). The narrow revision's stages took, from its floorplan on:
floorplan 58 s, global placement 233, placement 84, scan 82, tree 381,
global routing 931, routing 2,380, ECO 4,380, routing repair 2,629 and
final 53 s; the wide top's ECO took 2,940 s and the partition's 1,052 s.


Verdicts with ``--release``
===========================

- ``tag_bank``: SIGNOFF PASS, 29 checks passed (record run 28, record
  not applicable). Setup +16.5 ps at SS, hold +14.8 ps at FF.
- ``hoorn_tag`` (wide): SIGNOFF PASS, 31 checks passed (record run 30).
  Setup +8.4 ps at SS (``setup_slack_ns`` 0.008358), hold +10.8 ps at FF.
- ``hoorn_tag_narrow``: SIGNOFF PASS, 32 checks passed (record run 31,
  antenna and faults not applicable). Setup +9.7 ps at SS
  (``u_intake.g_hash[3].u_hash.id[10]_reg/QN`` to
  ``g_lane[3].u_rob.used[3]_reg/D``), hold +25.9 ps at SS and +11.9 ps at
  FF, worst slew 311.9 ps at SS (``_37361_/B``, 0 pins over 320 ps), 0
  router violations, IR drop 1.85% VDD (12.9 mV, at
  ``u_miss_list.u_even_high.u_macro``) and 1.50% VSS, power 165.4 mW.

The record runs wrote the same figures as runs/signoff.csv already held, so
that file is unchanged, and each release run's ``record`` check passed.

Own checks of the narrow revision in this run: scan shift through all 25
chains (1,994 clocks, 19,771 scan flops), SLVT share 3.39%, every floorplan
item (region densities west 55.2%, east 47.4%, south 56.7%, spine 81.4%),
pin lists (350 pins unchanged, 96 east pins moved 27.054 um), ECO
correlation (every worst path within 5 ps of sign-off). Flat timing of both
levels, on this run's release extraction: setup +10 ps, hold +23 ps at SS
and +12 ps at FF, ``clk_core`` insertion 367.8 to 407.7 ps at SS (mean
381.2, skew 39.9 ps) and 222.3 to 253.1 ps at FF (skew 30.8 ps) over 19,660
flops. The wide top's flat timing: setup +3 ps, hold +31 ps at SS and +11
ps at FF, insertion 358.7 to 397.3 ps at SS (skew 38.6 ps).

Databases against earlier builds
================================

Compared with ``cmp``:

- every database of the partition and the wide top (floorplan, gpl, place,
  scan, cts, grt, route, eco and final) is the same file as the release 1.0
  build's (``/var/cache/hoorn/rel6``), but for the partition's
  ``scan.odb``, which differs in the same 3 bytes as in the run of
  runs/make_signoff_8.rst. This build's ``scan.odb`` is the same file as
  that run's, so two clean builds from the same stamp agree and only the
  release 1.0 build's file differs. The 3 bytes lie in the database record
  of net ``_17247_``: one bit of its flag word and one 16-bit field that
  points to another object. Its ``cts.odb``, built from it, and every
  later database are the same files in all three builds;
- every database of the narrow revision, the routing repair's
  ``drc.odb`` and ``final.odb`` included, is the same file as the
  development build's (``/var/cache/hoorn/t30``) whose sign-off
  runs/hoorn_tag_narrow_pdn_1.rst records. That build ran the repair's
  third round by hand; here the stage ran all three rounds itself and gave
  the same database.

The routing repair's log in this build gives the same rounds as the
development build: round 1 routed 8 nets again (7 for slew) and left 1
violation, round 2 routed 2 (1 for slew) and left 1, and round 3 routed
the one net of that violation and left none.

Hand-off views
==============

In the same folder, after the summary line, ``make handoff`` (same
environment) wrote the 18 views of each revision from its final database
and its release run's extraction: 560 s for the wide revision and 610 s
for the narrow one. Compared with ``cmp``:

- wide revision, against release 1.0's hand-off (``rel6``): the Liberty
  models, SDC files, LEF, netlist and pin list are the same files; the
  SPEF files differ in their ``*DATE`` line only, the GDS in its date
  records, and the manifest in the commit and those files' checksums;
- narrow revision, against the development build's hand-off (``t30``),
  which had not been recorded: the same 12 files are the same, and the
  SPEF, GDS and manifest differ in the same way.

The hand-off views are build results and are not committed; ``make
handoff`` writes them again from the final databases.
