===========================================================
ECO 2 stage tried on the wide top's routed database, Dec 27
===========================================================

The wide top's final database was not built in time for the ECO 2 stage
(runs/make_signoff_10.rst), so the stage's script was tried once on the
database it was closest to, the wide top's ``route.odb`` of that build,
before the ECO stage of the base revision. The trial ran
flow/common/functional_eco.tcl as ``make hoorn_tag_eco2-eco2`` runs it, with
``LEVEL=hoorn_tag_eco2`` and a scratch build folder whose
``hoorn_tag/final.odb`` was a copy of that ``route.odb``, at 6 threads,
outside the make stamps. Its database is no result of the flow and was not
kept. The route database holds no filler cells, so none were removed and the
refill added them everywhere.

1  ECO stage
============

The run took 24 minutes, 16 of them in detailed routing, and ended without
error after its checks of supplies and placement::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Filler cells removed                        0
   Filler cells added                     242538
   Old cells moved                             0
   Nets routed again                         326
   Router violations                           0

The rewired points were the 37 registers of flow/hoorn_tag_eco2/registers.txt
and the port buffers ``output256`` (``ahb_hreadyout``) and ``output257``
(``ahb_hresp``). The plan printed 1,196 nets that may be routed again (326
whose pins change, 89 removed, 781 neighbours).

2  Sign-off checks on the trial database
========================================

Two sign-off runs read the trial database through the ECO configuration with
``-D build=`` set to the scratch folder and the ECO's synthesized netlist
copied there:

- ``--only equiv``: PASS, 6 of 6 items. The edited netlist equals the ECO 2
  netlist, compared with ``scan_en`` and ``test_mode`` at 0.
- ``--only frozen,goals``, on a scratch copy of the configuration into which
  scripts/eco_frozen.py had written the 89 removed gates and the plan's
  goals: frozen PASS, 7 of 7 items, and the four ECO goals met
  (``cells_added`` 185, ``cells_removed`` 89, ``cells_moved`` 0,
  ``cells_resized`` 0, ``nets_rerouted`` 429 of 1,196). The goals of the
  bench and the die area failed only because that run measured neither.

Timing, routing, DRC, LVS and the drop were not checked on the trial
database. The real ECO 2 run starts from each base revision's final
database, whose figures will differ from these by the base ECO stage's
cells.

3  ECO 2 stage on the wide top's released database
==================================================

Once the wide top's final database was built (runs/make_signoff_10.rst),
``make hoorn_tag_eco2-plan`` ran on it, scripts/eco_frozen.py wrote its 89
removed gates and its goals into signoff/hoorn_tag_eco2.toml, and ``make
hoorn_tag_eco2-final`` started, at 8 threads. The plan gave::

   Registers and port buffers rewired         39
   Cells added                               185
   Cells removed                              89
   Nets removed                               89
   Nets changed                              326
   Neighbour nets                            783
   Nets that may be routed again            1198

The stage's first attempt ended after 60 detailed-routing iterations with one
violation, between a rerouted net and a kept one::

   violation type: Lef58CutSpacingTable
   	srcs: net:_00117_ net:scan_out[12]
   	bbox = (93.5100, 4.0080) - (93.5280, 4.0320) on Layer V3

It listed the two kept nets in reports/eco2_unlocked.txt and the stage
started its second attempt with them free, as it is built to. That attempt
was still running when this record was written, so the ECO 2 database of the
wide revision, its final stage and its sign-off are not recorded here.
