===========================
Hoorn-TAG integration notes
===========================

Hoorn-TAG is one cache channel's tag and reindex block, placed eight times on the
accelerator. These notes give what the chip around it must provide and what it
receives. The ports and registers are specified in interface.rst and the
floorplan in plan.rst.

Two revisions of the top are delivered, ``hoorn_tag_eco2`` (wide) and
``hoorn_tag_narrow_eco2`` (narrow). Each is the final layout of a base revision
of release 1.2, ``hoorn_tag`` or ``hoorn_tag_narrow``, with functional ECO 2
(section 9.1). The figures of the base revisions come from the sign-off runs
and own checks of one ``make signoff`` from a clean checkout at commit
``e3fc5ce``, which built the partition and both base revisions
(runs/make_signoff_9.rst). Both base revisions gave SIGNOFF PASS with
``--release`` there, with the static drop judged at TT. With the drop judged at
SS, as the limits now set it, the wide base revision and ``hoorn_tag_eco2``
give SIGNOFF PASS with ``--release``, the narrow base revision misses the top's
share of the drop on VDD (section 7), and ``hoorn_tag_narrow_eco2`` has not been
laid out (section 9.1).


1  Outline
==========

Both revisions are rectangles of the same height with their origin at the
southwest corner. The outlines are given below.

===================  ==================  ==================
Figure               Wide                Narrow
===================  ==================  ==================
Width                270.540 um          243.486 um
Height               160.650 um          160.650 um
Area                 43,462.3 um2        39,116.0 um2
Aspect               1.68:1              1.52:1
Signal layers        M1 to M7            M1 to M7
Supply layers        M8, M9 (pins)       M8, M9 (pins)
===================  ==================  ==================

The four ``tag_bank`` partitions stand at the corners of the die, with the
top's logic in a spine between them. The narrow revision gives up a strip of
27.054 um on the east side. The partitions route signals on M1 to M6 and the
top on M2 to M7, and M8 and M9 carry only power. The abstract blocks every layer up to M9 over the whole die, so the
chip routes no wire over the block.


2  Clocks
=========

The block takes the two clocks below. They are asynchronous to each other, and
the block crosses between them only through its own synchronizers.

==============  ==========  ==========  =============================================
Clock           Functional  Shift       Entry
==============  ==========  ==========  =============================================
``clk_core``    1.111 ns    10 ns       south edge, M5, x = 1.020 um at the
                                        southwest corner
``clk_fabric``  2.5 ns      10 ns       south edge, M5, x = 137.436 um, east of the
                                        AHB-Lite pins
==============  ==========  ==========  =============================================

In functional mode either clock may run slower than the period given, within
the window of periods that interface.rst, section 1.1, sets between the two
clocks. The crossings and the reset lengths are specified only within that
window.

The core tree has at most 595 ps of insertion from the ``clk_core`` pin to every
flop, partitions included, with at most 100 ps of skew, so that the block
balances with its neighbours. The insertion measured on the routed wide
revision by ``make check-flat-timing`` is given below, over every flop of both
levels. It is counted from the clock edge at the pin, driven by the
``BUFx4_ASAP7_75t_R`` that the constraints assume, so the driver's own delay
is included.

===================================  =======================  =======================================
Figure                               Wide                     Narrow
===================================  =======================  =======================================
``clk_core`` at SS, 19,660 flops     358.7 to 397.3 ps,       367.8 to 407.7 ps, mean 381.2,
                                     mean 378.5, skew 38.6    skew 39.9
``clk_core`` at FF                   221.9 to 257.2 ps,       222.3 to 253.1 ps, mean 236.4,
                                     mean 240.9, skew 35.3    skew 30.8
Partition clock pins, SS and FF      177.7 to 181.4 ps,       179.8 to 180.2 ps,
                                     115.9 to 119.2 ps        111.7 to 112.1 ps
``clk_fabric`` at SS, 111 flops      132.4 to 141.2 ps        81.2 to 86.6 ps
``clk_fabric`` at FF                 75.9 to 84.6 ps          47.3 to 52.5 ps
===================================  =======================  =======================================

These figures, and not the timing models' clock tree arcs, serve for balancing
(section 10.1).

A neighbour that exchanges signals with the block on ``clk_core`` should clock
its port registers at the mean arrival given in section 4, because the port
budgets count from it.


3  Resets
=========

``rst_core_n`` and ``rst_fabric_n`` are active low and may change at any time.
The block synchronizes both on assertion and on release, so none of its ports
changes between clock edges. Each reset must stay low for its minimum length
with its clock running: 12 clk_core cycles for ``rst_core_n`` and 8 clk_fabric
cycles for ``rst_fabric_n`` (interface.rst, section 5.2). A reset of one domain
leaves the other running, and the two may be asserted and released in any order.

At power-up both resets are held low with both clocks running, and
``ahb_hready`` must be high for at least one clk_fabric cycle during the fabric
reset, with no transfer to the block in its address phase, as an interconnect
drives it while no data phase is open. The same holds for every fabric reset
that also resets the bus master or the interconnect. The bridge's address-phase
tracker has no reset and takes its value from that cycle, so ``ahb_hready``
must come from the interconnect and not be the block's own ``ahb_hreadyout``.
A fabric reset of the block alone needs no such rule.

During a fabric reset the AHB-Lite port stalls the bus only for a data phase
of its own. ``ahb_hreadyout`` is high in every cycle in which no data phase of
the block is open. A data phase that the reset abandoned, or whose address
phase came during the reset, is held with ``ahb_hreadyout`` low until the reset
has ended and is then answered ERROR. An ERROR response whose first cycle was
given before the reset reached the port is completed with its second cycle
(interface.rst, section 5.4). A held data phase stalls the bus until the reset
has ended, so the fabric reset must be timed by hardware and not released by a
master that waits on the block. An access whose address phase comes in the
first four clk_fabric cycles after ``rst_fabric_n`` rises ends ERROR, and one
from the 6th edge on is served normally.

After a core reset the block invalidates its tags for 128 cycles. Until then
every register access ends in ERROR, except a read of ``STATUS``, which ends
OKAY with ``INIT_BUSY`` 1. Every request, response and miss record that was in
the block is lost, so the sampler and the gather engine drop their outstanding
work for this channel. The bring-up then runs in this order:

1. Once the reset has ended, software reads ``STATUS`` until ``INIT_BUSY``
   reads 0.
2. The feature loader drops every outstanding miss of this channel and sends no
   fill-done for a record received before the reset. A fill-done carries no
   generation, and a stale one would clear the pending bit of a slot allocated
   after the reset.
3. Software writes ``CTRL`` with ``ENABLE`` = 1 and the lanes in use.

Both reset pins are timed only to their first synchronizer stage, within
1,111 ps of the pin, and have no hold check.


4  Port budgets
===============

Every port is budgeted for a ``BUFx4_ASAP7_75t_R`` driver or load with 5 fF
outside the block. The budget of an interface is the time that the chip may
use outside the block, given once for inputs and outputs alike, with minimum
delays of 0 ps. It counts from the clock edge at the mean arrival of the
block's own registers on that clock, which the sign-off run of
runs/make_signoff_3.rst measured at 376.0 ps (SS), 285.3 ps (TT) and
235.1 ps (FF) for ``clk_core`` and 135.9, 98.9 and 79.2 ps for
``clk_fabric``. The functional budgets are given below.

==================================  ============  ==========  =========================
Interface                           Clock         Budget      Ports
==================================  ============  ==========  =========================
Request lanes                       clk_core      450 ps      ``req_*``
Response lanes                      clk_core      560 ps      ``rsp_*``
Miss stream and fill-done           clk_core      500 ps      ``miss_*``, ``fill_*``
AHB-Lite                            clk_fabric    1,000 ps    ``ahb_*``
Scan chains 0 to 23, test controls  clk_core      333 ps      ``scan_in[23:0]``,
                                                              ``scan_out[23:0]``,
                                                              ``scan_en``,
                                                              ``test_mode``
Scan chain 24                       clk_fabric    750 ps      ``scan_in[24]``,
                                                              ``scan_out[24]``
==================================  ============  ==========  =========================

In shift mode every port except the held ones takes 3,000 ps on either side,
30% of the 10 ns shift cycle, against its own clock. ``scan_en``,
``test_mode`` and both resets are held at 1 there. The constraints are
``constraints/hoorn_tag.func.sdc`` and ``constraints/hoorn_tag.shift.sdc``,
which both revisions share. The hand-off carries them as the timer holds them,
with every budget's reference resolved (section 10.2).


5  System rules
===============

The block relies on the rules below, which it cannot check itself.

* The sampler does not send requests of minibatch N+1 until the gather engine
  has read every slot of minibatch N. The block ends a minibatch when its
  responses have transferred, and a miss of the next minibatch may then evict a
  slot that has not been read (interface.rst, section 2.7).
* The gather engine reads a slot reported with pending = 1 only after the
  feature loader has filled it. For a bypass it fetches the feature itself.
* The feature loader sends exactly one fill-done for each miss record, once the
  feature is in the slot.
* Software finishes a lane that has no requests in a minibatch by writing its
  bit of ``LANE_DONE``, because the minibatch ends only when every enabled lane
  is finished.


6  Pins
=======

Pins follow the data flow. Their coordinates are given by the committed table
``flow/pins/hoorn_tag.pins``, and each revision's pin list is part of its
hand-off. The edges are given below, with the span of each edge's pin
centres. Coordinates across the edge are those of the edge itself.

=====  ==================================  ======  =====  ===================  ===================
Edge   Ports                               Layers  Pins   Wide span            Narrow span
=====  ==================================  ======  =====  ===================  ===================
West   request lanes, at the mouth of the  M4, M6  140    y = 79.548 to        as wide
       west channel                                       87.632 um
North  response lanes, above the spine     M5      68     x = 104.028 to       as wide
                                                          132.060 um
East   miss stream and fill-done, at the   M4, M6  96     y = 80.556 to        as wide, on the edge
       mouth of the east channel                          86.608 um, x =       at x = 243.486 um
                                                          270.540 um
South  AHB-Lite, resets, scan,             M5      142    x = 1.020 to         as wide
       ``clk_fabric``, and ``clk_core``                   137.436 um
       at the southwest corner
=====  ==================================  ======  =====  ===================  ===================

North and south pins lie in the western 85% of their edges. Because they keep
their coordinates in the narrow revision, they stay west of 85% of the narrow
width. The two pin lists differ only on the east edge, where each pin keeps
its y coordinate and its order.


7  Power
========

The supply pins are the M9 straps of the top's mesh, fed by flip-chip bumps on
a 35 um grid with 16 um pads, VDD and VSS in a checkerboard. The grid is centred
on the die, and the bump in its southwest corner is VDD. The bumps and the
static drop of each revision at SS (0.63 V) are given below. ``flow/hoorn_tag/bumps.tcl``
places the bumps, and ``signoff/hoorn_tag.bumps.toml`` and
``signoff/hoorn_tag_narrow.bumps.toml`` hold the revisions' feed points.

==============================  ========================  =======================================
Figure                          Wide                      Narrow
==============================  ========================  =======================================
Grid, columns by rows           8 by 5                    7 by 5
First bump centre               x = 12.770, y = 10.325    x = 16.743, y = 10.325
Bumps, VDD and VSS              40, 20 and 20             35, 18 and 17
Drop at SS, ECO 2 revision      1.67% VDD, 1.88% VSS      1.68% VDD, 1.81% VSS
                                (11.9 mV worst)           (11.4 mV worst)
Drop at SS, base revision       1.67% VDD, 1.88% VSS      2.26% VDD (14.3 mV, over the 2%),
                                (11.9 mV worst)           1.81% VSS
Power in the workload run, SS   159.6 mW                  159.5 mW
==============================  ========================  =======================================

Of the 3% drop allowed on each rail, the top takes 2% of the supply from its
bumps to the partitions' M6 straps and each partition 1% below them
(plan.rst, section 5.4). The drop is judged at SS, 0.63 V and 100 C, where the
top's 2% is 12.6 mV. Each drop figure holds for the bumps above, on their
35 um grid with 16 um pads. A package with another bump grid gives other
figures. The figures come from the sign-off runs of each revision's final
database (runs/hoorn_tag_eco2_layout_1.rst for the wide revisions,
runs/hoorn_tag_narrow_eco2_layout_1.rst for the narrow ones). The narrow base
revision keeps its released grid, which crosses each miss-list macro's supply
pins with one VDD strap, and misses the top's 2% on VDD at those macros. The
narrow ECO 2 revision adds a VSS and a VDD strap over each stack of macros
(plan.rst, section 7), and its worst VDD node is then a partition pin. The
partition's own drop at SS is 0.65% on VDD and 0.73% on VSS (4.6 mV worst),
fed at its M6 pins (runs/make_signoff_10.rst). The drop is measured from the
bumps, so any drop in the package and the bumps comes on top of it. Each
register-file macro is counted at 1.5 mW.


8  Scan
=======

The block has 25 scan chains, shifted at 100 MHz with both clocks at 10 ns.
``test_mode`` and ``scan_en`` are held at 1 through shift and at 0 in functional
operation, and both resets are held high. ``test_mode`` opens every clock gate
and takes the reset synchronizers out of the path. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` serve partition ``u_bank{k}``, bits 23:16 the top's core
domain and bit 24 its fabric domain. No chain mixes clocks.


9  Revisions
============

Two top revisions are delivered, and the chip uses the one that fits the feature
loader's approved floorplan. The narrow revision gives up a strip of 10% of the
width on the east side for the loader's prefetch buffer. Its east edge and east
pins move west by that strip, with the pins in the same order and spacing.
West, north and south pins keep their coordinates. Both revisions contain the
same synthesized netlist, the same four partitions and the same ports, and both
are delivered with ECO 2 (section 9.1). The base revisions, ``hoorn_tag`` and
``hoorn_tag_narrow``, are the ECO's start databases. They are built and run
through sign-off, but not handed off. Their sign-off results are given below.

=============================  ===========================  =======================================
Figure                         Wide base                    Narrow base
=============================  ===========================  =======================================
Sign-off                       PASS with ``--release``,     not signed off at SS: 31 checks pass
                               31 checks, drop at SS        and the VDD drop misses 2% (section 7);
                                                            PASS with ``--release``, 32 checks,
                                                            with the drop at TT
Setup slack at SS              +8.4 ps                      +9.7 ps
Hold slack at FF               +10.8 ps                     +11.9 ps
Slew at SS                     315.9 ps worst               311.9 ps worst
Flat timing, both levels       setup +3 ps, hold +11 ps     setup +10 ps, hold +12 ps
Placed cells of the top        36,908                       36,677
=============================  ===========================  =======================================

The base revisions' sign-off at SS, slacks, slew and the narrow one's flat
timing come from runs/hoorn_tag_eco2_layout_1.rst (wide) and
runs/hoorn_tag_narrow_eco2_layout_1.rst (narrow); the wide flat timing, the
cell counts and the narrow sign-off with the drop at TT from release 1.2's
build of the same scripts (runs/make_signoff_9.rst).

9.1  ECO 2 revisions
--------------------

``hoorn_tag_eco2`` and ``hoorn_tag_narrow_eco2`` are the final databases of the
base revisions with functional ECO 2 (plan.rst, section 6.9), which changes
the AHB-Lite bridge in two ways. During the walk after a core reset, a read of
``STATUS`` ends OKAY and returns ``32'h0000_0001`` (``INIT_BUSY`` 1), where the
base revisions answer ERROR (interface.rst, section 4.4). During a fabric reset,
``ahb_hreadyout`` stays high while no data phase of the block is open, and an
ERROR response already begun is completed (section 3). Every other register
access behaves as on the base revisions.

The ECO adds the 185 gates of the new cones and removes the old gates that
then drive nothing, in the bridge's logic, with no cell moved or resized. On
the narrow revision it also adds a VSS and a VDD M5 strap over each stack of
miss-list macros (section 7). It keeps every port, pin, outline, bump,
clock-tree cell, timing budget and constraint, so sections 1 to 8 hold for the
ECO revisions, and ``check-pin-lists-eco2`` compares their pin lists. The
figures of section 2 were measured on the base revisions. Test patterns must be
generated again, since the capture responses of the bridge's state and reply
registers change.

=============================  ===========================  =======================================
Figure                         ``hoorn_tag_eco2``           ``hoorn_tag_narrow_eco2``
=============================  ===========================  =======================================
Sign-off                       PASS with ``--release``,     PASS with ``--release``,
                               32 checks, drop at SS        32 checks, drop at SS
Setup slack at SS              +8.1 ps                      +9.7 ps
Hold slack at FF               +10.8 ps                     +12.0 ps
Flat timing, both levels       setup +3 ps, hold +11 ps     setup +10 ps, hold +12 ps
Slew at SS                     315.9 ps worst               311.9 ps worst
Static drop at SS              1.67% VDD, 1.88% VSS         1.68% VDD, 1.81% VSS
Cells added, removed, moved    185, 89, 0                   185, 89, 0
Supply straps added            none                         4 (section 7)
Nets routed again              435                          444
=============================  ===========================  =======================================

The wide figures come from runs/hoorn_tag_eco2_layout_1.rst and the narrow
ones from runs/hoorn_tag_narrow_eco2_layout_1.rst. The nets routed again are
those that sign-off's frozen check counts against the base revision.

The register-file macro ``fakeregfile_128x64`` has a timing and power view at
the typical corner only, which is read at every corner. The slacks above, the
timing models of section 10, the partitions' own views, the power and the
static IR drop therefore rest on it and are estimates. The outlines, pins,
bumps and clock insertion do not depend on it.


10  Hand-off views
==================

Each delivered revision is handed off with the views below, which ``make
handoff`` writes into ``build/handoff/LEVEL`` (``hoorn_tag_eco2`` for the wide
revision, ``hoorn_tag_narrow_eco2`` for the narrow one) from the revision's
final database. No views of the base revisions are written. ``make
handoff-LEVEL`` builds one revision and fails when its final database is
missing. Each folder holds ``MANIFEST.txt``, which lists every file with its
source and its sha256.

==================================  ========================================================
File                                Content
==================================  ========================================================
``LEVEL.gds``                       the full layout, with the partitions merged and each
                                    register-file macro as an empty cell, as the kit has
                                    no layout for it
``LEVEL.lef``                       the abstract, with the pins, a blockage on every layer
                                    used, and the M9 supply straps as pins
``LEVEL_slow.lib``,                 timing models at SS, FF and TT
``LEVEL_fast.lib``,
``LEVEL_typical.lib``
``LEVEL.v``                         the final Verilog netlist of the top, without filler
                                    and tap cells, with the partitions as ``tag_bank``
                                    instances
``LEVEL_SS.spef``,                  extracted parasitics of the top, one file for each
``LEVEL_FF.spef``,                  corner
``LEVEL_TT.spef``
``LEVEL_func_SS.sdc`` to            the constraints of each mode at each corner, written
``LEVEL_shift_TT.sdc`` (six files)  by the timer, which are the ones to use
``source/hoorn_tag.func.sdc``,      the flow's constraints, kept for their comments only
``source/hoorn_tag.shift.sdc``
``LEVEL.pins.txt``                  every signal pin with its edge, layer and coordinates
==================================  ========================================================

The parasitics are those of the sign-off run when that run judged the same
final database, else the flow's own extraction in the revision's final stage,
and ``MANIFEST.txt`` says which. ASAP7's extraction rules have one corner, so
the three files come from one extraction. The netlist of the partition and its
parasitics stay with the partition's own views and are not part of the top's
hand-off.


10.1  Timing models
-------------------

Each timing model is written in a session with only its corner loaded, so that
the fast model does not take the slow clock-to-output. The functional
constraints are read with the clock tree built and the routed parasitics, and
without a driving cell on the clock ports, so that the chip's own clock driver
takes its place. The model covers the top's ports: its arcs are the port paths,
clock tree included, so clock-to-output counts from the clock pin. The four
``tag_bank`` copies and the four register-file macros of the miss list are
macros inside the top and are not cells of the model. A port path that runs into
a partition (the partitions' scan ports) takes its arcs from the partition's
view at the same corner.

The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs must not
be used for balancing. ``write_timing_model`` picks the earliest and the latest
register clock pin by the arrival at the pin plus, at a partition's clock pin,
the partition view's own clock tree latency. It then writes the arrival at the
picked pin alone. When a partition pin is picked, the figure stops at the
partition's clock pin and leaves out the partition's tree. The figures also
leave out the 5% derates of the constraints and the clock driver. Clock
insertion for balancing is taken from section 2.

In the hand-off written from the final database of runs/make_signoff_3.rst,
the latest partition path at FF is 0.9 ps later than the top's latest flop, so
the FF model's maximum for ``clk_core`` ends at a partition pin and lies below
its minimum. The figures of the ``clk_core`` rise, without derates or driver,
are given below.

======  =================  =================  ======================  =====================
Corner  Model min to max   Top's own flops    Partition clock pin     Partition pin plus
                                              (latest)                its view's maximum
======  =================  =================  ======================  =====================
SS      340.5 to 394.9 ps  340.5 to 394.9 ps  174.2 ps                390.0 ps
FF      212.6 to 116.5 ps  212.6 to 254.4 ps  116.5 ps                255.2 ps
TT      258.4 to 304.7 ps  258.4 to 304.7 ps  137.3 ps                303.1 ps
======  =================  =================  ======================  =====================

The minimum is right at every corner, but narrowly at SS: the earliest
partition path there (165.1 ps to the pin and 176.1 ps inside) is 0.7 ps
later than the top's earliest flop. A rebuild can therefore move the fault to
another corner or to the minimum, and ``MANIFEST.txt`` lists each model's
figures and marks a maximum below its minimum.


10.2  Constraints
-----------------

The constraint files to use are ``LEVEL_MODE_CORNER.sdc``. Each is written by
``write_sdc`` in a session with its corner alone loaded, the final database,
the routed parasitics and the built clock tree, after its mode's constraints
have been read as sign-off reads them, clock drivers included. The flow's own
files, kept under ``source/``, source the sign-off installation's ``sdc.tcl``
for ``at_mean_arrival``, so they cannot be read without it. The written files
need nothing outside themselves. What they contain is given below.

=========================  ==========================================================
Item                       As written
=========================  ==========================================================
Clocks                     both clocks with their periods and uncertainty, and
                           ``set_propagated_clock``
Port budgets               each port's ``-min`` and ``-max`` delay with
                           ``-add_delay`` and the ``-reference_pin`` that
                           ``at_mean_arrival`` chose, the clock pin of the register
                           nearest the mean arrival at that corner and mode
Drive and load             ``set_driving_cell`` of ``BUFx4_ASAP7_75t_R`` on every
                           input, clocks included, and 5 fF on every output
Exceptions                 the crossing and reset bounds, and in shift mode the case
                           analysis on ``scan_en``, ``test_mode`` and both resets
Derates                    5% early and late, and 10% on ``fakeregfile_128x64``
Units                      ps and fF, those of the kit's Liberty files, which the
                           files do not state
=========================  ==========================================================

The reference pin differs between corners, which is why each corner has its
own file. In functional mode the ``clk_core`` budgets refer to
``g_lane[1].u_rob.skid_data[0]_reg/CLK`` at SS,
``g_bank[3].u_queue.entry[401]_reg/CLK`` at FF and
``g_bank[3].u_queue.entry[247]_reg/CLK`` at TT, the pins that the sign-off run
chose as well. Because the budgets refer to a register inside the top, the
files time the netlist of section 10 with its parasitics, alone or flat in the
chip, and not the timing models. The comments that give the reasons for the
exceptions are lost in writing and stand in the source files.

In shift mode the ``clk_core`` reference pins differ from those of the sign-off
run. The kit's ``ICGx*`` views put a ``when`` condition on the clock arc, and
with the test enable held at 1 OpenSTA passes no rising edge through it. The
1,024 registers behind the four lane clock gates therefore have no clock in
the writing session, and ``at_mean_arrival`` chooses among the other 5,659. The
sign-off run reads the gates without the condition and chooses the functional
pins. The pins of the written shift files arrive 1.3 ps (SS), 0.6 ps (FF) and
0.9 ps (TT) earlier, so their shift budgets start that much earlier. Timed
with the kit's views, port paths into and out of the gated registers carry no
check in shift mode. The ``clk_fabric`` pins are the sign-off run's in both
modes.

``make handoff`` reads each written file again in a fresh OpenROAD session with
the same corner, database and parasitics, in which nothing of the sign-off
installation is loaded, and fails when any port's setup or hold slack differs
by more than 1 ps from the writing session. The results for the wide revision,
from the final database of runs/make_signoff_3.rst, are given below.

======  ======  =====  ================
Mode    Corner  Ports  Worst difference
======  ======  =====  ================
func    SS      444    0.0000 ps
func    FF      444    0.0000 ps
func    TT      444    0.0000 ps
shift   SS      444    0.0000 ps
shift   FF      444    0.0000 ps
shift   TT      444    0.0000 ps
======  ======  =====  ================
