=============================================
hoorn_tag_narrow placement, narrow revision
=============================================

The narrow top was floorplanned, placed, stitched and globally routed on the
wide top's frozen synthesized netlist (``build/hoorn_tag/synth.v`` of the
signed-off build, SHA-256 ``9e361d45...``) and on the partition's views and
GDS from its final database, with::

   make hoorn_tag_narrow-congestion hoorn_tag_narrow-scan THREADS=4

in a build folder of its own. Timing is at SS with ideal clocks, 5% derates
and 35 ps setup uncertainty. The global routing is the flow's own (signals on
M2 to M7, clocks on M6 and M7, 25% adjustment), run on the placed database
before the chains and the clock tree, so the ideal clock is routed as one net
of 5,557 pins. The wide top's placed database from the signed-off build was
judged by the same script for comparison.

Outline and pins
================

The die is 243.486 x 160.650 um (1.516:1, 39,116.0 um2). Rows, partition
corners and the 8.91 um channels are those of the wide die, and the spine is
44.874 um wide. Pins are placed from the wide top's table. Compared with the
signed-off wide database, the 140 west, 68 north and 142 south pins are
unchanged, and the 96 east pins moved 27.054 um west with the same layers,
shapes and order (``floorplan_pin_moves.txt``). The bump grid of the narrow
die holds 18 VDD and 17 VSS bumps, against 20 of each on the wide die.
``make check-floorplan-hoorn_tag_narrow CHECK_STAGE=scan`` passes all 11 items.

Density
=======

The top's cells take 59.5% of the area outside the blocks, against 40.5% on the
wide die. With the placer's padding they fill 87.1% of it, so global placement
raised its target::

   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.8800

The spine has 5,166 um2 of free area for 5,278 um2 of cells, so the channels
take 37.5% of the cell area (24.8% on the wide die) and every region stands at
62 to 67%. The table below gives the regions of the run of record.

==================  =========  =========  =======  =======  ===========
Region              Free um2   Cells um2  Density  Share    Wide share
==================  =========  =========  =======  =======  ===========
Spine               5,165.6    3,296.8    63.8%    62.5%    75.2%
West channel        865.9      568.4      65.6%    10.8%    7.2%
East channel        865.9      535.3      61.8%    10.1%    6.6%
South channel       1,316.4    877.9      66.7%    16.6%    11.0%
==================  =========  =========  =======  =======  ===========

Of the 286 bins of 5.4 um that are at least half free, 55 are above 70% and
none above 80%.

Miss-list column
================

With the miss-list column 6 um clear of the east pair, as on the wide die,
global routing did not converge in 50 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              282991        168252           59.45%             6 /  1 / 1527
   M3              382660        235471           61.54%             1 /  5 / 1853
   M4              297888        143419           48.15%             4 /  0 / 414
   Total          1661806        711373           42.81%            14 / 10 / 4132

Of the 4,132 overflow, 3,784 lay over the partitions, where the router had
pushed wires onto layers that the partitions block, 241 in the spine and 93 in
the east channel. It was gathered between x = 140 and 170 um and y = 40 and
120 um: the east partitions' port edges behind the column and the mouth of the
east channel. The column left 6 um there (4 um outside its halo) for the wires
of the east pair's 338 ports and for the cells that the full spine pushes in.

The column was then set 12 um clear of the east pair (``memory_back``), which
leaves an alley of 22.5 um in front of its pins, and global routing ended
without overflow after 21 extra iterations. A column in the middle of the spine
(18.2 um clear, alley 16.3 um) left 9 overflow. The table below compares the
runs. The 6 um and 18.2 um rows come from copies of these scripts with only
``memory_back`` changed, run at 2 threads. A 12 um copy at 2 threads gave the
same overflow, wire length and slack as the run of record at 4.

============================  ==========  ===========  ===========  ===========
Item                          Wide        Narrow 6 um  Narrow 12    Narrow 18.2
                                                       um (record)  um
============================  ==========  ===========  ===========  ===========
Cell area in the channels     24.8%       37.7%        37.5%        37.3%
Setup WNS at placement        +11.2 ps    +15.2 ps     +14.3 ps     +10.4 ps
Global routing overflow       0           4,132        0            9
Wire length (um)              405,081     511,805      409,062      446,044
Global routing time           1 min 12 s  24 min 25 s  3 min 51 s   8 min 53 s
WNS on the routing estimate   -25.7 ps    -1,294.4 ps  -502.4 ps    -1,219.8 ps
TNS on the routing estimate   -0.27 ns    -263.7 ns    -61.7 ns     -450.8 ns
============================  ==========  ===========  ===========  ===========

Worst paths
===========

At placement the worst paths are the event counters' carry chains, as on the
wide die (before repair -127.2 ps, after +14.3 ps, TNS 0, hold +19.6 ps at SS
with ideal clocks)::

   u_regs.bypass_count[0]_reg  ->  u_regs.bypass_total[31]_reg   +14.3 ps, 19 cells

On the routing estimate the worst endpoints are bank 2's miss-buffer credit
count::

   g_bank[2].u_miss_buffer.used[3]_reg  ->  g_bank[2].u_miss_buffer.credits[3]_reg   -502.4 ps, 22 cells

The path runs from the south end of the spine to the east channel (x = 202 um)
and back, and two of its stages take 282 ps and 380 ps. The flops of each unit
show where the placer put it. The table below lists those that lie mostly
outside the spine.

==========================  =====  ===============  ===========  ===========
Unit                        Flops  Mean place (um)  Off spine    Wide
==========================  =====  ===============  ===========  ===========
g_bank[2].u_miss_buffer     494    (56.7, 6.0)      98%          13%
g_bank[3].u_miss_buffer     494    (204.9, 5.7)     99%          90%
g_lane[3].u_rob             290    (169.0, 87.1)    93%          0%
u_miss_list                 457    (183.8, 78.0)    63%          65%
u_intake                    270    (21.3, 84.0)     100%         100%
u_regs                      371    (127.1, 5.2)     54%          56%
==========================  =====  ===============  ===========  ===========

A session outside the flow repaired the 12 um database on the routing estimate
as the flow's global routing stage does after the tree. repair_design added 216
buffers on 105 nets and took the worst slack to -218.0 ps, repair_timing logged
no change after its first line, and detailed placement then failed on 31 of
the new buffers (DPL-0036). Where those buffers had been put was not looked at.

A further copy with the 12 um column kept every cell out of the south channel
under the east pair (a placement blockage, with the taps there removed).
Bank 3's miss buffer then moved into the spine (0% outside it), the spine rose
to 69.4% with 15 bins above 80%, and global routing again ended without
overflow (wire length 399,983 um). The worst slack on the routing estimate
improved only to -443.9 ps and the TNS grew to -84.5 ns, now on the path from
bank 2's miss buffer to the miss list in the east channel
(``u_miss_list.tail[7]_reg``). The blockage was not kept.

Scan
====

The chains were stitched on the run of record: 8 core chains of 820 or 821
flops and one fabric chain of 111. Setup at SS is +4.0 ps in the functional
mode and +925.6 ps in shift mode, hold +19.2 ps and +17.5 ps with ideal clocks.
``signoff run signoff/hoorn_tag_narrow.toml --early`` on the stitched database
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed.

Open
====

- The timing on the routing estimate (-502.4 ps, TNS -61.7 ns) is far from the
  wide top's -25.7 ps, and the one trial repair could not legalize its buffers.
  The banks' miss buffers of the south pair and most of the miss list sit in
  the south and east channels, away from the partition ports that they serve.
- The spine's free area is 2% short of the top's cell area, so the channels must
  hold over a third of it. Placement guidance beyond the column and the one
  blockage above (regions for the miss list and the south pair's miss
  buffers near their ports) has not been tried.
- Not run: clock tree, detailed routing, hold at FF, IR drop on the 35 bumps,
  the whole sign-off run and its ``frozen`` check. Whether ``frozen`` accepts
  the scan flops that replace the netlist's flops is not known.
