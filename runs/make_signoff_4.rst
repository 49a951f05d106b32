=============================================================
Both wide levels rebuilt and signed off from a clean checkout
=============================================================

The wide levels were rebuilt from a fresh clone with an empty build folder::

   git clone <repository> rel5 && cd rel5
   make tag_bank-final hoorn_tag-final THREADS=8 ABSTRACT_STAGE=final \
        SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

These are the flow steps of ``make signoff`` with the variables that it
passes. The first invocation started at commit ``1324d7c`` and was stopped
in the partition's detailed routing, when ``54f245f`` changed
flow/common/corners.tcl (a level may add options to global routing; the wide
levels add none). The clone was brought to ``54f245f`` and make started
again: synthesis to the scan stage of the partition kept their results by
their content stamps, and every stage from the partition's tree stage on ran
again. The sign-off steps and the project's own checks were then run by hand
with the commands of ``make signoff`` (commit ``0b74813``), level by level,
while the narrow revision was built in another folder::

   make signoff-LEVEL SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release
   make check-... ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final

Each ``signoff-LEVEL`` step runs ``signoff run signoff/LEVEL.toml --record``
into build/signoff-record/LEVEL, and then ``signoff run signoff/LEVEL.toml
--release`` into build/signoff/LEVEL. signoff refuses ``--record`` and
``--release`` in one run ("CI and releases compare figures with the record;
write it in a run of your own"), hence the two runs.

Stage times
===========

Threads were 8 for every stage. The partition's stages up to the scan stage
ran in the first invocation, whose log was not kept; their logs' times put
them at about three minutes together.

==========================  ============  ============
Stage                       tag_bank (s)  hoorn_tag (s)
==========================  ============  ============
synthesis                   (first run)   27
floorplan                   (first run)   74
global placement            (first run)   330
placement and repair        (first run)   92
scan stitching              (first run)   97
clock tree                  122           381
global routing              69            249
detailed routing            1,138         1,199
ECO rounds                  1,269         2,806
filler and GDS              23            86
views (three corners)       53            n/a
==========================  ============  ============

Databases
=========

Every database of both levels was compared with the rebuild of
runs/rebuild_check_1.rst (commit ``5ee27ab``), whose databases equal the
signed-off build of runs/make_signoff_3.rst. All are equal byte for byte
except the partition's scan stage database, which differs in 3 bytes: its
detailed placement mirrored 6,134 cells where the earlier build mirrored
6,135. The partition's tree stage database, and every later one of both
levels, is equal again, so the tree stage's own placement pass settles that
cell in the same orientation.

Sign-off
========

============================  ===================  ===================
Run                           tag_bank             hoorn_tag
============================  ===================  ===================
``--record``                  PASS, 28 passed      PASS, 30 passed
``--release``                 PASS, 29 passed      PASS, 31 passed
Setup, SS (ps)                +16.5                +8.4
Hold, FF (ps)                 +14.8                +10.8
Power (mW)                    31.0                 165.6
Wire length (um)              126,660              346,480
============================  ===================  ===================

The record runs wrote the same figures that runs/signoff.csv already held
for both levels, so the file did not change for them.

Own checks
==========

==================================  ==========================================
Check                               Result
==================================  ==========================================
check-scan-shift-tag_bank           pass, 4 chains, 1,990 clocks
check-four-state                    pass
check-slvt-tag_bank                 pass
check-floorplan-tag_bank            pass
check-eco-correlation-tag_bank      pass, within 0.1 ps of sign-off
check-flat-timing                   pass, setup +3 ps, hold +31 ps (SS) and
                                    +11 ps (FF), insertion 358.7 to 397.3 ps,
                                    skew 38.6 ps, 19,660 flops
check-scan-shift-hoorn_tag          pass, 25 chains, 1,994 clocks
check-slvt-hoorn_tag                pass, 3.05% SLVT (tag_bank 1.83%)
check-floorplan-hoorn_tag           pass
check-eco-correlation-hoorn_tag     pass, within 0.8 ps of sign-off
==================================  ==========================================

Hand-off views
==============

``make handoff-hoorn_tag THREADS=4`` then wrote the wide revision's views in
the same build in 541 s, at commit ``2a90e67``. The first attempt, at
``0b74813``, wrote every view and then stopped in its manifest, which read
the database and the sign-off report by paths relative to the project's root
after changing into the hand-off folder; ``2a90e67`` makes them absolute.
The manifest names the final database by its sha256 (``b47ea0d0...``), takes
the parasitics from the sign-off run of that database (verdict PASS), and
lists 18 views. Every written SDC file, read again in a fresh session, gave
each of the 444 ports the same setup and hold slack as the writing session
(worst difference 0.0000 ps, both modes, SS, FF and TT).

Narrow revision
===============

The narrow revision was not rebuilt in this clone: its detailed routing and
ECO rounds take longer than the time that was left (runs/hoorn_tag_narrow_route_2.rst).
Release 1.0 has therefore not been made.
