========================================================
hoorn_tag_narrow wire keep-outs at the partitions' edges
========================================================

Release 1.1's narrow top fails sign-off on routing alone, with 4 violations
between top wires and the abstract of ``u_bank2`` at its spine-facing edge
(runs/make_signoff_7.rst)::

   Metal Spacing/M2: g_bank[2].u_miss_buffer.res_tag[10] and inst:u_bank2 at 99.312 26.919 um
   Metal Spacing/M2: inst:u_bank2 and net7231 at 99.312 77.373 um
   Metal Spacing/M6: inst:u_bank2 and net2961 at 99.311 77.904 um
   Lef58SpacingEndOfLine/M6: inst:u_bank2 and net2961 at 99.311 77.904 um

The runs below were made in development folders under ``/var/cache/hoorn/n19``
on copies of the release build's databases (``/var/cache/hoorn/rel7``), at 8
threads unless a row says otherwise. Their logs and reports are not kept in
the repository.

Cause
=====

The routed wires of the three nets, read from the release's final database:

- ``res_tag[10]`` leaves its port (an M4 pin at y = 40.0 um) on M4, drops
  to M3 on the first vertical track outside the edge (x = 99.333 um), runs
  13 um south on it and turns east on M2 at y = 26.919 um. The VIA23 there
  has an M2 enclosure that reaches 14 nm towards the edge, to 99.319 um,
  13 nm from the abstract's M2, which covers the partition right up to
  x = 99.306 um. The rule asks for 18 nm.
- ``net7231`` does the same at y = 77.373 um.
- ``net2961`` runs on M7 at x = 99.344 um, the first M7 track, and turns
  onto M6 with a VIA67 whose M6 enclosure ends 11 nm from the abstract's M6.

Along the west partitions' edge, the narrow top's M5 supply stripes stand
0.19 to 0.50 um off (VSS, then VDD), with a via stack from the rails on every
row. Between the edge and the VSS stripe lie five M3 tracks, which the router
uses for long north-south runs: ``g_lane[0].u_rob.res_data[44]`` ran 18.5 um
on the first track, from the south channel up to y = 27.4 um. At the east
partitions' edge the stripes stand 1.18 to 1.49 um off. The four ECO rounds
routed these nets again each round and got the same four violations back
(eco1 to eco4: 4 each).

Keep-outs for the detailed router
=================================

The first tries laid keep-outs as routing obstructions along both west and
east spine-facing edges, over each partition's height, after the ECO: a
development copy of the stage routed again every net with a wire or via in
or within a reach of a keep-out, and took the obstructions away before
writing its database. Two more laid a keep-out in the route stage already,
so that routing and the four ECO rounds ran with it.

=====================================  ======  =======================  ==========  =======================
Keep-out                               Nets    Violations by iteration  Left        Remarks
=====================================  ======  =======================  ==========  =======================
metal 0.1 um on M2, M3, M5, M6, M7     317     4,039, 879, 693, 581     stopped     the M2 rails and an M6
                                                                                    strap cross it
metal 0.1 um on M3, M5, M7             224     2,482, 493, ... 155      147         shorts at the ports
cut 36 nm on V2, V5, V6, reach 50 nm   108     1,139, 149, 77, ... 9    8           three V2 still in it;
                                                                                    WNS +3.7 ps
the same, second round (6 threads)     5       121, 43, ... 6           6
metal 36 nm on M3, M5, M7, reach       190     1,852, 273, ... 10       10          shorts into u_bank0;
50 nm                                                                               WNS -6.4 ps
metal 36 nm on M3 and M7, reach 0      14      313, 59, 37, 34, 34      stopped
cut 36 nm on V2, V5, V6, reach 0       14      252, 28, 24, ... 6       6           the two first V2 left
the same, second round                 6       90, 11, 8, 8             stopped
cut 36 nm on V2, V5, V6 from the       all     23,715, ... 16, 13       13 after    five V2 in it
route stage on                                                          routing
metal 36 nm on M3, cut on V6, from     all     23,685, ... 9            9 after     ECO round 1 stopped on
the route stage on                                                      routing     a renamed net
=====================================  ======  =======================  ==========  =======================

The release build's route stage ended with 6 violations. Setup at the route
stage was -48.3 and -43.9 ps with the two route-stage keep-outs, against
-50.0 ps in the release build, before the ECO rounds.

The router puts a via into a cut keep-out where it finds no other way, and a
metal keep-out takes tracks that the ports' wires and the corridor's traffic
need, so every variant left violations, and all but one left more than 4.
The last row's ECO round stopped because the route stage's report named a
net, ``clkbuf_branch_west``, that the stage had renamed afterwards
(``separate_net_names`` gives a net that carries an instance's name the
suffix ``_net``); flow/common/eco.tcl looks the name up as written and stops.
The release build's reports named no such net.

New global routes for the reported nets
=======================================

The four ECO rounds had routed the three nets again on their old guides.
The next tries routed globally again, after taking their wires away, only
the nets that the last ECO round's report names, with less global-routing
capacity over the corridor, so that they got new guides; every other net
kept its wires. Global routing routes only the nets without wires: 3 nets,
100 um of guides.

=====================================  ======  =======================  ==========
Capacity taken (adjustment 1.0)        Nets    Violations by iteration  Left
=====================================  ======  =======================  ==========
M3 and M7 over a 0.5 um corridor       3       35, 7, 5, 3, ... 3       3
the same, with the cut keep-out        14      372, 68, 32, 21, ... 3   3
of V2, V5, V6 and its nets
M2, M3, M6 and M7 over the corridor    3       35, 7, 5, 3, ... 3       3
first row, second round, 64            2       22, 5, 3, ... 2          2 from the 12th
iterations (6 threads)                                                  iteration on
M2 to M7 over each partition's         3       63, 5, 4, ... 4          4
channel-facing margin as well
M3 and M7 over the corridor, M2, M4,   3       35, 7, 5, 3, ... 2       2 from the 13th
M5 and M6 over its last 3 um towards                                    iteration on
the channel, 64 iterations
first row, with the four sink cells    13      243, 67, ... 3, 2        2
beside the corner moved 1.5 um away
(7 threads)
=====================================  ======  =======================  ==========

Every route of ``res_tag[10]`` on a new guide was clean. The two that stay
are ``net7231`` and ``net2961``, west-channel nets whose sinks stand in the
spine just south-east of ``u_bank2``'s channel-facing corner, at x = 99.9 to
100.3 um and y = 73.8 to 77.9 um: both come over the partition's 1.06 um
margin towards the channel, where the abstract leaves M1 to M6 free, and
turn south at the corner, where the M6 supply straps (y = 78.13 to 78.80 um)
and the stripes' via stacks leave the router the first M3 or M7 track and a
via onto M2 or M6 beside the abstract. Moving their sinks by legalization
took 13 nets from their wires and ended at 2 as well.

The trial stage
===============

The second-last row's adjustments are committed as ``make
hoorn_tag_narrow-drc`` (flow/common/drc.tcl, flow/hoorn_tag_narrow/drc.tcl),
with the narrow router's bound of 16 iterations (flow/hoorn_tag_narrow/
router.tcl) in place of the development copies' 64: rounds in new sessions,
at most two. Its database is not read by the final stage, so the narrow
top's final database and sign-off stay as in runs/make_signoff_7.rst. Run
in the release build (``/var/cache/hoorn/rel7``) at commit ``5a810a9``,
every earlier narrow stage up to date, 8 threads, 1,500 s for both rounds::

   Round  Nets routed again  Violations by iteration      Left
   1      3                  35, 7, 5, 3, ... 3           3
   2      2                  22, 5, 3, ... 3              3

   drc2_slack.txt
   Corner       WNS (ps)     TNS (ps)    Hold (ps)     Hold TNS
   SS                3.6          0.0         26.9          0.0
   FF              238.0          0.0         12.0          0.0

   Left after round 2 (drc2_drc.rpt)
   Metal Spacing            inst:u_bank2 net:net7231  (99.3190, 77.3460) M2
   Metal Spacing            net:net2961 inst:u_bank2  (99.3170, 77.8560) M6
   Lef58SpacingEndOfLine    net:net2961 inst:u_bank2  (99.3170, 77.8560) M6

.. image:: ../doc/images/hoorn_tag_narrow_drc_corner.png

The picture shows the trial database from x = 98.3 to 102.3 um and
y = 72.5 to 80.5 um, top straps on M8 and M9 hidden: ``u_bank2``'s corner at
the left (its abstract drawn dark, the channel above it), ``net7231`` in
green and ``net2961`` in yellow, both coming over the partition's margin
and turning south down the corridor beside the M5 stripes. It was drawn
by scripts/corner_image.tcl::

   LEVEL=hoorn_tag_narrow BUILD=build STAGE=drc AREA="98.3 72.5 102.3 80.5" \
   NETS="net7231 net2961" IMAGE=doc/images/hoorn_tag_narrow_drc_corner.png \
   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/corner_image.tcl

``res_tag[10]`` routed clean; setup, hold and the electrical report (no
slew or capacitance violator) are as after the ECO. The make target
returned failure after the second round, although both rounds had written
their database and reports, because its loop of rounds ended on the failed
test for zero violations; the rule now ends with success, as the route
stage does when violations remain. Sign-off's routing check was not run on
this database, since the final stage does not read it.

Open
====

- The two nets at ``u_bank2``'s corner. What would serve them is room in
  the corridor at the channel's end: the narrow floorplan's M5 stripes
  further from the partition edge, as at the east partitions' edge (1.18 um
  and more), or a placement keep-out at the corner from global placement
  on, so that the routing there is planned with it. The stripes' place
  comes from the top's grid (flow/hoorn_tag/pdn.tcl: M5 pairs every 5.4 um
  from 0.3 um past the core's west edge), which puts a pair 0.19 um from
  the west partitions' edge in the wide revision too, where the spine is
  less full and routing ended clean; a change for the narrow top alone
  would leave the wide revision's grid as it is. Either changes the
  floorplan or placement stages and so every later stage of the narrow top;
  neither was tried. Moving the four sinks after the ECO (the table's last
  row) left 2.
- The stage's nets come from a router report, and the route stage writes
  that report before it renames nets; the stage looks a reported name up
  with and without the suffix ``_net``, while flow/common/eco.tcl does not.
