=====================================================
ECO 1 layouts: STATUS during the walk, both revisions
=====================================================

ECO 1 (plan.rst, section 6.9) was run on the released final databases of both
revisions. The build folder was a copy of the clean release 1.2 build of
runs/make_signoff_9.rst, so every database that the ECO starts from is the
released one, byte for byte. ``make eco1`` ran the patched sources, the
synthesis, the cones and, for each revision, the ECO stage and the final stage,
with 8 threads a stage. Each revision was then signed off with ``--record`` and
``--release``, and its own checks were run.

1  Trials
=========

The first trial wrote the edited netlist without a layout and ran sign-off's
equivalence check on it. With the 36 registers that the patch changes in the
RTL, it failed on one more::

   FAIL  equiv        5 of 6 items passed, 52 s
           fail registers: 1 of 6675 registers' next states differ from the synthesised netlist: u_bridge.state[1]_reg

The IDLE bit's transitions are unchanged, but the patched netlist's logic for it
differs for state codes that are not one-hot, which the check compares from any
start state. With the IDLE bit added to flow/hoorn_tag_eco1/registers.txt the
check passed (6 of 6, 35 s).

The first layouts of both revisions routed with 0 violations (wide 624 s, narrow
711 s). Their sign-off runs failed three checks apart from the bench, which was
still the base bench and failed on its ``STATUS`` read during the walk, as it
should on the patched RTL:

- ``frozen``: the 37 rewired registers were listed under ``except``, but keep
  their places and clocks, so no kept item changes for them. Only the removed
  gates are listed now.
- ``electrical``: ``ahb_hsel`` and ``ahb_htrans[1]`` met new logic with no
  buffer, since the cones' port leaves were joined to the port nets. They are
  now joined behind the port buffers that the flow put there.
- ``goals``: ``nets_rerouted`` was 424 against the 404 nets whose pins changed
  or that went with the removed gates. The detailed router had moved 20 kept
  nets beside the new wires, among them the ``clk_fabric`` leaf net
  ``clknet_3_7_0_clk_fabric``.

Setting every kept net do-not-touch left the router's result as it was. Taking
the guides off every kept net made the router keep their wires, but it stopped
at 6 violations from its 10th to its 17th iteration, and the run was stopped.
The ECO now takes the guides off every kept net except the signal nets with a
pin within 1 um of a new cell, which the plan counts before the run, and never
frees a clock net. A violation against a fixed net lists that net and runs the
stage again with it free (``reports/eco1_unlocked.txt``).

2  Final run
============

The wide ECO routed with 0 violations in its first attempt. The narrow one left
two shorts on M2 between the new net ``eco1_net_33110`` and the fixed nets
``u_miss_list.u_odd_low.rd_data[0]`` and ``[23]``, which its second attempt,
with those nets free, routed with 0 violations. The figures below are from the
stages' reports and from scripts/def_changes.py on the final DEFs of the
released and the ECO revisions.

======================================  ===============  ===============
Figure                                  Wide             Narrow
======================================  ===============  ===============
ECO stage, attempts and time            1, 694 s         2, 1,537 s
Final stage                             258 s            232 s
Registers rewired                       37               37
Cells added (sign-off)                  179              179
Cells removed (sign-off)                86               86
Cells resized, moved (sign-off)         0, 0             0, 0
Largest move of a new cell              1.2 um           3.7 um
Filler cells removed, added             1,662, 1,509     708, 538
Nets routed again on purpose            318              318
Nets removed                            86               86
Kept nets moved by the router           13               16
Kept clock nets rewritten               7                0
Nets rerouted (sign-off)                420              420
Nets that may be routed again (plan)    1,228            1,244
Router violations                       0                0
Layers changed                          cells, M1 to M7  cells, M1 to M7
======================================  ===============  ===============

The 13 and 16 kept nets that the router moved are all neighbour nets. The seven
wide clock nets are the trunk and branch nets of ``clk_core``. The router wrote
their wires back with the same shapes and without the TAPER flag on 2 to 4 of
their vias and wires each, which the frozen clock tree does not judge. No cell
of the tree moved or changed.

3  Timing before and after
==========================

Release 1.2's figures are those of runs/make_signoff_9.rst. The ECO figures
are from the ``--release`` runs.

======================  ===========  ===========  ===========  ============
Figure                  Wide 1.2     Wide ECO 1   Narrow 1.2   Narrow ECO 1
======================  ===========  ===========  ===========  ============
Setup slack, SS         +8.4 ps      +8.2 ps      +9.7 ps      +9.7 ps
Hold slack, FF          +10.8 ps     +10.8 ps     +11.9 ps     +11.3 ps
Hold slack, SS          +31.0 ps     +31.0 ps     +25.9 ps     +31.4 ps
Worst slew, SS          315.9 ps     315.9 ps     311.9 ps     311.9 ps
IR drop, VDD            1.39%        1.39%        1.85%        1.85%
IR drop, VSS            1.57%        1.57%        1.50%        1.50%
Power                   165.55 mW    165.55 mW    165.40 mW    165.40 mW
DRC (deck), LVS         0, clean     0, clean     0, clean     0, clean
======================  ===========  ===========  ===========  ============

4  Own checks
=============

Every own check of the released revisions was run on the ECO databases, with
the released revisions' settings and chain reports (make targets
``check-*-hoorn_tag_eco1``, ``check-*-hoorn_tag_narrow_eco1`` and
``check-pin-lists-eco1``). Each passed, as given below.

======================================  ==============================  ==============================
Check                                   Wide ECO 1                      Narrow ECO 1
======================================  ==============================  ==============================
Flat timing, setup and hold             +3, +31 (SS) and +11 (FF) ps    +10, +30 (SS) and +12 (FF) ps
Insertion from the corner pin, SS       359.8 to 398.4 ps               367.9 to 407.7 ps
Skew, SS and FF                         38.6 and 35.3 ps                39.9 and 30.8 ps
Scan shift                              25 chains, 344 s                25 chains, 394 s
SLVT share                              3.05%                           3.40%
Floorplan, scan and region targets      0 items failed                  0 items failed
ECO correlation, worst difference       0.8 ps (SS setup)               0.5 ps
Pin lists, the two compared             350 pins unchanged              96 east pins moved 27.054 um
======================================  ==============================  ==============================

The picture shows the wide ECO's new wires beside the AHB-Lite pins, with
three of the new nets highlighted (doc/images/hoorn_tag_eco1_bridge.png).

.. image:: ../doc/images/hoorn_tag_eco1_bridge.png

``make handoff-hoorn_tag_eco1`` and ``make handoff-hoorn_tag_narrow_eco1`` then
wrote the 18 views of each ECO revision in 556 and 681 s, with the parasitics
of the release runs' extraction. CI (.ci/run on a clean clone of commit
``903ef69``, with the empty environment) passed 19 of 19 steps in 748 s, the
three top configurations' function checks side by side in 446 s.

5  Open
=======

The stage times above come from a build that held the released databases. No
clean ``make signoff`` of all five configurations has been run with ECO 1, so
the run time of such a run is estimated only (README).
