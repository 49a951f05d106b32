===========================
Hoorn-TAG integration notes
===========================

Hoorn-TAG is one cache channel's tag and reindex block, placed eight times on the
accelerator. These notes give what the chip around it must provide. The ports
and registers are specified in interface.rst and the floorplan in plan.rst.


1  Clocks
=========

The block takes the two clocks below. They are asynchronous to each other, and
the block crosses between them only through its own synchronizers.

==============  ==========  ==========  =============================================
Clock           Functional  Shift       Entry
==============  ==========  ==========  =============================================
``clk_core``    1.111 ns    10 ns       south edge at the southwest corner
``clk_fabric``  2.5 ns      10 ns       south edge, above the AHB-Lite pins
==============  ==========  ==========  =============================================

The core tree has at most 595 ps of insertion from the ``clk_core`` pin to every
flop, partitions included, with at most 100 ps of skew, so that the block
balances with its neighbours.


2  Resets
=========

``rst_core_n`` and ``rst_fabric_n`` are active low and may change at any time.
The block synchronizes both on assertion and on release, so none of its ports
changes between clock edges. Each reset must stay low for its minimum length
with its clock running: 12 clk_core cycles for ``rst_core_n`` and 8 clk_fabric
cycles for ``rst_fabric_n`` (interface.rst, section 5.2). A reset of one domain
leaves the other running, and the two may be asserted and released in any order.

At power-up both resets are held low with both clocks running. During each
fabric reset ``ahb_hready`` must be high for at least one clk_fabric cycle, as an
interconnect drives it while no data phase is open.

After a core reset the block invalidates its tags for 128 cycles, and register
accesses end in ERROR until then. Every request, response and miss record that
was in the block is lost, so the sampler and the gather engine drop their
outstanding work for this channel. The bring-up then runs in this order:

1. Software waits until a read of ``STATUS`` ends OKAY.
2. The feature loader drops every outstanding miss of this channel and sends no
   fill-done for a record received before the reset. A fill-done carries no
   generation, and a stale one would clear the pending bit of a slot allocated
   after the reset.
3. Software writes ``CTRL`` with ``ENABLE`` = 1 and the lanes in use.


3  System rules
===============

The block relies on the rules below, which it cannot check itself.

* The sampler does not send requests of minibatch N+1 until the gather engine
  has read every slot of minibatch N. The block ends a minibatch when its
  responses have transferred, and a miss of the next minibatch may then evict a
  slot that has not been read.
* The gather engine reads a slot reported with pending = 1 only after the
  feature loader has filled it. For a bypass it fetches the feature itself.
* The feature loader sends exactly one fill-done for each miss record, once the
  feature is in the slot.
* Software finishes a lane that has no requests in a minibatch by writing its
  bit of ``LANE_DONE``, because the minibatch ends only when every enabled lane
  is finished.


4  Pins
=======

Pins follow the data flow. Their coordinates are given by the committed table
``flow/pins/hoorn_tag.pins``.

===========  ===================================================  ===========
Edge         Ports                                                Layers
===========  ===================================================  ===========
West         request lanes, at the mouth of the west channel      M4, M6
North        response lanes, above the spine                      M5
East         miss stream and fill-done, at the mouth of the east  M4, M6
             channel
South        AHB-Lite, resets, scan, ``clk_fabric``, and          M5
             ``clk_core`` at the southwest corner
===========  ===================================================  ===========

North and south pins lie in the western 85% of their edges. Because they keep
their coordinates in the narrow revision, they stay west of 85% of the narrow
width. Each port is budgeted for a ``BUFx4_ASAP7_75t_R`` driver or load with 5
fF outside the block.


5  Scan
=======

The block has 25 scan chains, shifted at 100 MHz with both clocks at 10 ns.
``test_mode`` and ``scan_en`` are held at 1 through shift and at 0 in functional
operation, and both resets are held high. ``test_mode`` opens every clock gate
and takes the reset synchronizers out of the path. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` serve partition ``u_bank{k}``, bits 23:16 the top's core
domain and bit 24 its fabric domain. No chain mixes clocks. Scan inputs and
outputs are budgeted at 30% of the 10 ns shift period outside the block.


6  Revisions
============

Two top revisions are delivered, and the chip uses the one that fits the feature
loader's approved floorplan. The narrow revision gives up a strip of 10% of the
width on the east side for the loader's prefetch buffer. Its east edge and east
pins move west by that strip, with the pins in the same order and spacing.
West, north and south pins keep their coordinates, so the two pin lists differ
only on the east edge. The die sizes are given in plan.rst, section 6.1.


7  Hand-off views
=================

Each revision is handed off with the views below, built by ``make handoff``.

=========  ===============================================================
View       Content
=========  ===============================================================
GDS        the full layout, partitions and macros merged
LEF        the abstract, with pins, blockages and the M9 supply pins
Liberty    timing models at SS, TT and FF, each written with one corner
           loaded
Netlist    the final Verilog netlist of the top and the partition
SPEF       extracted parasitics of the top and the partition
SDC        the ``func`` and ``shift`` constraints
Pin list   every pin with its edge, layer and coordinates
=========  ===============================================================
