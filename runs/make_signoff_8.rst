==========================================
make signoff from a clean checkout, Dec 26
==========================================

One ``make signoff`` was run on Dec 26 in a fresh clone of commit ``355aa38``
(``/var/cache/hoorn/c26``, its ``build/`` an empty folder), with the
environment that CI gives::

   env -i PATH="$PATH" HOME=$(mktemp -d) PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
       PYTHON_EXE=/opt/eda/bin/python3 make signoff

It built the partition and both top revisions from RTL. The narrow
revision's build at that commit was already known from a development run
of the same commit to end with one router violation and seven pins over the
slew limit (runs/hoorn_tag_narrow_pdn_1.rst), and its step was stopped by
hand after 8,998 s, in its ECO stage, to free the cores for the repair that
followed; the narrow steps that read its final database then failed for
want of it. The narrow revision's sign-off therefore comes from a later
commit and a development build (runs/hoorn_tag_narrow_pdn_1.rst).

Steps
=====

=========================================  =======  =========
Step                                       Verdict  Time (s)
=========================================  =======  =========
check-four-state                           pass     2
tag_bank-final                             pass     2,512
check-scan-shift-tag_bank                  pass     38
check-slvt-tag_bank                        pass     1
check-floorplan-tag_bank                   pass     5
hoorn_tag-floorplan                        pass     158
signoff-tag_bank (record, then release)    pass     1,149
check-eco-correlation-tag_bank             pass     0
hoorn_tag-final                            pass     6,241
check-scan-shift-hoorn_tag                 pass     368
check-slvt-hoorn_tag                       pass     3
check-floorplan-hoorn_tag                  pass     13
signoff-hoorn_tag (record, then release)   pass     4,907
check-eco-correlation-hoorn_tag            pass     0
check-flat-timing                          pass     296
hoorn_tag_narrow-final                     FAIL     8,998 (stopped by hand)
the seven narrow steps after it            FAIL     0 to 2 each (no final database)
=========================================  =======  =========

The run took 14,114 s. ``signoff run signoff/tag_bank.toml --release`` gave
SIGNOFF PASS with 29 checks passed, and ``signoff/hoorn_tag.toml
--release`` SIGNOFF PASS with 31 (setup +8.4 ps at SS, hold +10.8 ps at
FF, as in release 1.1). Flat timing of the wide top with its partitions:
setup +3 ps, hold +31 ps at SS, insertion 358.7 to 397.3 ps at SS with
38.6 ps of skew over 19,660 flops.

Databases against release 1.0
=============================

Compared with ``cmp`` against the release 1.0 build (``/var/cache/hoorn/rel6``):

- the floorplan, gpl, place, cts, grt, route, eco and final databases of
  both levels and the wide top's scan database are the same files;
- the partition's ``scan.odb`` differs in 3 bytes, at bytes 7,168,359 to
  7,168,376, beside the record of net ``_17247_``; its
  ``cts.odb``, which is built from it, and every later database are the same
  files. The cause was not found;
- the GDS files differ in their date records only (904 and 1,376 bytes, same
  sizes).

Commit ``54da282`` then changed ``flow/common/final.tcl`` (it names the
database that the final stage reads), which the final stages of both levels
read. In the same folder, after a pull, ``make tag_bank-final
hoorn_tag-final`` ran those two stages again (22 s and 97 s), and both
``final.odb`` files are still the same files as release 1.0's.
