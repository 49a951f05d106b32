=======================================
Partition rebuilt from a clean checkout
=======================================

``make signoff`` was run from a fresh clone of commit ``f95c4a3`` into an
empty build folder, limited to the partition's steps::

   make signoff THREADS=8 SIGNOFF_STEPS="tag_bank-final signoff-tag_bank \
        check-scan-shift-tag_bank check-slvt-tag_bank check-floorplan-tag_bank"

The partition came out the same as the one signed off before
(runs/tag_bank_signoff_1.rst). Its synthesized and final netlists were
byte for byte equal, and the whole sign-off run gave SIGNOFF PASS with the
same figures: setup +19.9 ps, hold +17.2 ps, IR drop 0.65%, 30.98 mW,
19,998 cells and 62.0% utilization. The DEF and SPEF differ in their
headers only by path and date, which was not checked line by line.

1 Stage times
=============

The table below gives each step's time on 8 threads, from the step lines of
``build/signoff.log`` and each stage's ``done in`` line.

============================  ==========
Step or stage                 Time (s)
============================  ==========
tag_bank-synth                17
tag_bank-floorplan            20
tag_bank-gpl                  55
tag_bank-place                23
tag_bank-scan                 27
tag_bank-cts                  108
tag_bank-grt                  60
tag_bank-route                1,041
tag_bank-eco                  72
tag_bank-final                27
(all stages to GDS)           1,454
signoff-tag_bank (-j 4)       670
check-scan-shift-tag_bank     42
check-slvt-tag_bank           2
============================  ==========

2 Fault found
=============

``check-floorplan-tag_bank`` stopped on the final database::

   Error: check_floorplan.tcl, 339 Invalid method. Must be one of: ...

Its routing-layer item called a ``dbWire`` method that this OpenROAD does
not have, and only routed databases reach that line. It now reads each wire
with ``dbWireDecoder``. On the same final database every item then passed,
and the self-test's hand-written M7 wire now makes the item fail
(``make check-floorplan-selftest``).

3 Not run
=========

The top's steps were not part of this run. They were run stage by stage in
the working build (runs/hoorn_tag_route_2.rst), and ``make signoff`` has not
yet run both levels end to end in one go.
