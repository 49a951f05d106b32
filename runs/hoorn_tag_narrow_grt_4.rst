==============================================================
Narrow top: where the slew misses come from, and one GR trial
==============================================================

The narrow revision's final database of runs/hoorn_tag_narrow_route_3.rst
misses the 320 ps slew limit at SS on 22 pins of seven nets. This record
gives what was measured on that database, and a global-routing trial made
to test the cause. The trial was not taken into the flow.

Seven nets
==========

The nets were read from the ECO database with ``report_wire_length
-detailed_route`` and from their global-route guides with
scripts/route_detours.tcl (``DESIGN_DB=build/hoorn_tag_narrow/grt.odb``).
Trying each driver at every larger size of its cell, on the extracted wires,
brought the worst pin no further than 493.3 ps (``net3592`` with BUFx24 in
place of BUFx3): the slew comes from the wire, not the driver.

===========================  ==========================  ============  ================  ===============================================================
Net                          Pins, half perimeter (um)   Routed (um)   Worst slew (ps)   Route
===========================  ==========================  ============  ================  ===============================================================
``net3592``                  83.4                        273.7         600.9             up the spine, along the die's north edge and down its east edge
``net3593``                  90.0                        275.6         516.2             the same
``net3602``                  83.0                        288.5         470.2             the same, on M7 up the spine
``_06613_``                  67.1                        299.9         588.5             round the north-west partition
``_06582_``                  60.7                        296.4         506.8             the same
``scan_enable_1_274_out``    154.6                       218.5         416.8             scan-enable tree, top level
``scan_enable_1_290_out``    141.8                       222.3         374.6             the same
===========================  ==========================  ============  ================  ===============================================================

The first five run between the spine and cells in the 9 um channel between
two partitions (x 140 to 223 um at y 85 um for ``net3592``). Their guides
leave the channel and go round a partition through the 2 um strip between
its abstract and the die edge. Global routing had overflow after its first
pass and reached 0 only in its extra iterations, which remove overflow by
moving nets onto longer paths; these detours are of that kind, and they
show that the channels have no capacity to spare across their width.

Trial: layer adjustment 0.15
============================

The narrow tree stage's database of runs/hoorn_tag_narrow_route_3.rst was
routed globally by flow/common/grt.tcl, in a scratch copy of the repository
whose flow/hoorn_tag_narrow/clock.tcl ended with ``set routing_adjustment
0.15`` (0.25 in the flow), on 4 threads.

==============================================  ==============  ===============
Figure, after the stage's repair                Flow (0.25)     Trial (0.15)
==============================================  ==============  ===============
Overflow                                        0               0
Wire length (GRT-0018)                          395,428 um      377,108 um
WNS / TNS at SS                                 -7.2 / -74.4    -5.2 / -17.8 ps
Hold at FF                                      +8.9 ps         +8.7 ps
Nets over 20 um with guides over twice their    1,023           956
pins' half perimeter
Length of guides beyond those nets' half        89,472 um       80,002 um
perimeter
Guides of ``net3592``                           297.5 um        96.3 um
Guides of ``scan_enable_1_274_out``             295.8 um        307.2 um
==============================================  ==============  ===============

With more capacity granted, the five channel nets went straight, but
others took their place round the partitions (``net3810``, 33.8 um of pins
and 275.9 um of guides), and the count of detoured nets fell by 7% only.
The capacity that 0.15 grants is also capacity that detailed routing must
then find. The trial's detailed routing (flow/common/route.tcl, 4 threads,
beside two other flows) stood at 28 violations after its seventh iteration,
where run 3 stood at 9 on its way to 0, and it was stopped after 45
minutes, so no slew of the trial was ever extracted. The wide top, for
comparison, has 1,138 such nets on its global route, and its worst slew is
315.9 ps.

What follows: the slew misses are a matter of the channels' capacity, which
the floorplan and the placement of the top's logic in the channels set, and
not of the ECO's repair. They stand in signoff/pending with this cause.
