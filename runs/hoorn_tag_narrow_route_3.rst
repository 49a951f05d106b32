=============================================
hoorn_tag_narrow routing and ECO, run 3
=============================================

Run 2 (runs/hoorn_tag_narrow_route_2.rst) left four router spacing misses at
the west partitions' edge after 105 minutes of detailed routing, and its ECO
rounds routed every net again, so that each round's new buffers met other
wires than the ones they were sized for. This run rebuilt the narrow top
from its floorplan in the clean clone of runs/make_signoff_4.rst
(``/var/cache/hoorn/rel5``, wide levels built there), on 8 threads, with two
changes:

* Commit ``5b98d1d``: a keep-out of 0.432 um beside each partition's
  spine-facing edge, beyond the edge taps (flow/hoorn_tag_narrow/floorplan.tcl,
  ``partition_keepout``), and ECO rounds that route only the changed nets
  (``eco_reroute changed``, runs/eco_incremental_2.rst).
* Commits ``646fc5d`` to ``5d6be22``: the ECO stage's attempts at the slew
  misses that routing leaves in the channels, below.

Stages up to detailed routing
=============================

The floorplan to detailed routing ran at commit ``5b98d1d`` (the first
attempt of the placement stage stopped on DPL-0033, since the first form of
the keep-out covered the edge taps; the strips now start beyond them)::

   make hoorn_tag_narrow-route THREADS=8

==========================  ========  =====================================
Stage                       Time (s)  Result
==========================  ========  =====================================
floorplan                   52        die 243.486 x 160.650 um
global placement            194
placement and repair        69        cell density outside macros 59.1%
scan stitching              64
clock tree                  238       SS -1.9 ps, FF hold +11.6 ps
global routing              743       SS -7.2 ps (TNS -74.4), hold +24.6 ps
                                      SS and +8.9 ps FF, overflow 0
detailed routing            1,597     SS -41.3 ps (TNS -126.0), hold +2.7
                                      ps FF, 0 router violations
==========================  ========  =====================================

Detailed routing reached 0 violations at its twelfth pass and took 27
minutes, against 105 minutes and four violations left in run 2. The worst
setup path after routing runs from ``g_bank[0].u_miss_buffer.head[0]_reg``
(x = 110 um, y = 144 um) to ``u_miss_list.u_odd_low.wr_data[3]_reg``
(x = 120 um, y = 27 um), -41.3 ps; 16 endpoints missed.

ECO stage
=========

Each attempt below ran ``make hoorn_tag_narrow-eco THREADS=8`` from the same
routed database.

A: routing only the changed nets (``5b98d1d``)
-----------------------------------------------

=====  =========  =======  ========  ==========  =================  =============  ==============
Round  New cells  Nets     Stopped   Router      SS after (ps)      FF hold after  Slew misses
                  changed  (DRT-     violations                     (ps)           after (worst)
                           1231)
=====  =========  =======  ========  ==========  =================  =============  ==============
1      158        449      once      0           -5.7 (TNS -10.6)   +11.2          23 (630.4 ps)
2      10         28       no        0           -7.8 (TNS -8.7)    +12.0          22 (630.5 ps)
3      n/a        n/a      n/a       n/a         n/a                n/a            crashed in setup repair (signal 11 in a pin swap, in the global router's dirty-net update)
=====  =========  =======  ========  ==========  =================  =============  ==============

Round 1 stopped once on ``g_bank[1].u_queue.entry[349]_reg/SE``, listed its
net and ran again in a new session. Round 1 took about 35 minutes with that
restart, and round 2 about 18.

Round 2's repair found 35 slew misses and inserted 5 buffers in 35 nets, and
left the worst ones as they were. The first, ``place4799/A`` at 630 ps, is
on net ``_06613_`` from ``g_bank[0].u_queue.slot_op[128]_reg`` (x = 44 um,
in the west channel) to two buffers at x = 110 um: 66.5 um between its pins,
44.4 fF extracted against 11.7 fF that placement estimates for it. Repair
estimates each net that it looks at from placement, so it reads this net at
108 ps and does not buffer it.

B: splitting those nets first (``646fc5d``, ``dba416a``)
--------------------------------------------------------

Each net that missed the slew limit on its extracted wires was split before
repair by a ``BUFx4f`` halfway between its driver and the centroid of its
farther loads (``eco_split_buffer``), and setup repair ran without pin swaps.
Round 1 split 24 nets, stopped once on DRT-1231, and ended with 176 new
cells, 450 changed nets and 0 router violations, but at -270.5 ps at SS (TNS
-6,274) and +2.4 ps at FF, with slews up to 1,023 ps. The split buffers were
placed where intended (the first at x = 77.1 um, between its driver at 43.9
and its loads at 110.2), but the driver's half of ``_06613_``, 33 um between
its pins, came out of routing with 51.2 fF, more than the whole net had
before. The attempt was stopped in round 2, and the narrow top no longer
splits (``5d6be22``); the option stays in flow/common/eco.tcl, used by no
level.

C: as A, setup repair without pin swaps (``5d6be22``)
------------------------------------------------------

=====  =========  =======  ========  ==========  =================  =============  ==============
Round  New cells  Nets     Stopped   Router      SS after (ps)      FF hold after  Slew misses
                  changed  (DRT-     violations                     (ps)           after (worst)
                           1231)
=====  =========  =======  ========  ==========  =================  =============  ==============
1      159        454      once      0           -3.1 (TNS -3.7)    +11.2          23 (719.8 ps)
2      9          33       no        0           -1.9 (TNS -1.9)    +10.5          22 (600.9 ps)
3      n/a        n/a      n/a       n/a         n/a                n/a            crashed in setup repair (signal 11 in a buffer removal's slew estimate, in the global router's pin grid)
=====  =========  =======  ========  ==========  =================  =============  ==============

Round 1 stopped on the same pin as in A and ran again. Since the third round
crashed in both runs that reached it, each time inside the global router's
code that setup repair called, the narrow top now stops after two rounds
(``hoorn_tag_narrow_ECO_ROUNDS`` in flow/flow.mk, commit ``74d6a25``).

The failed stage left round 2's database and extraction in the build. Its
report session (flow/common/eco_report.tcl) and the final stage
(flow/common/final.tcl) were run by hand on them, with the stage's commands,
and that final database is the one signed off and checked below. To show
that the committed flow makes the same database, a second build folder with
the same stages up to detailed routing ran ``make hoorn_tag_narrow-final``
at ``74d6a25``.

The picture below shows this run's routed narrow top after detailed
routing, before the ECO stage (the stage's own picture,
reports/route_route.png).

.. image:: ../doc/images/hoorn_tag_narrow_route.png
   :width: 600
