=======================
Hoorn-TAG specification
=======================

Hoorn-TAG is the feature-cache tag and reindex block of one cache channel of the
GNN training accelerator. It maps the global node IDs streamed by the minibatch
sampler to slots of the channel's feature cache and lists the misses for the
feature loader. The chip carries eight copies, one per cache channel. The block
is closed in ASAP7 at 900 MHz as a top level, ``hoorn_tag``, which holds four
copies of one hardened partition, ``tag_bank``, and four miss-list macros. A
second top revision, ``hoorn_tag_narrow``, is built from the frozen netlist and
partition databases in an outline 10% narrower.


1  Function
===========

1.1  Operation
--------------

The sampler sends node IDs on four request lanes, and each lane receives one
response per request, in request order. The block hashes an ID to one of 512
sets, four banks of 128, and compares its tag with the tags of the set's
``WAYS`` ways. A hit returns the way's slot. A miss allocates a way, returns its
slot with the pending flag set, and emits a miss record holding the new ID, the
slot and the evicted ID. The feature loader fetches the feature into the slot and
answers with a fill-done, which clears the pending flag.

Every way that a minibatch touches is pinned until the minibatch ends, so that no
slot handed out in a minibatch changes owner while the gather engine may still
read it. A set whose ways are all pinned or pending answers with a bypass, and
the gather engine then fetches that feature itself. Invalidation of one ID or of
every set is requested through the AHB-Lite registers.

``WAYS`` is 8 in this design. The RTL accepts values from 6 to 8, and the slot
keeps its 3-bit way field for every value. The behaviour at the ports and
registers is specified in interface.rst, and the rules for the surrounding system
in integration.rst.

1.2  Targets
------------

The specification's targets are listed below. Every one of them holds for both
top revisions.

====================  ==========================================================
Target                Value
====================  ==========================================================
Core clock            ``clk_core``, 900 MHz (1.111 ns)
Fabric clock          ``clk_fabric``, 400 MHz (2.5 ns), asynchronous, AHB-Lite only
Scan shift            100 MHz (10 ns) on both clocks
Corners               SS, 0.63 V, 100 C with 5% OCV, hold also at FF
Uncertainty           setup 35 ps, hold 8 ps
External delays       requests 450 ps, responses 560 ps, miss stream and
                      fill-done 500 ps, AHB-Lite 1.0 ns
Clock tree            core insertion at most 595 ps from the corner pin, skew at
                      most 100 ps over every flop, partitions included
Vt mix                SLVT at most 25% of cells
Partition             at most 1.4:1, 52% starting utilization, M1 to M6
Top                   about 1.6:1, channels at most 15 um (9 um in the narrow
                      revision), signals up to M7, M8 and M9 for power
Static IR drop        at most 3% per rail, counting 1.5 mW per macro
Throughput            3.0 lookups per cycle on hashed IDs at 70% hits or more
Latency               at most 10 cycles from request to response without
                      contention
Size                  about 99,000 placed cells and 20 SRAM macros
====================  ==========================================================

1.3  Hash and slot
------------------

The tag of an ID is its upper 23 bits. The hash folds the tag onto the lower nine
bits by XOR, and the folded index gives the bank and the set.

.. code-block:: text

   tag         = ID[31:9]
   fold9(tag)  = tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]}
   index       = ID[8:0] ^ fold9(tag)
   bank        = index[1:0]
   set         = index[8:2]
   slot        = {bank[1:0], set[6:0], way[2:0]}

The inverse follows because ``fold9`` depends on the tag alone and XOR with the
same value undoes itself. With ``{set, bank} = index``, the expression
``{set, bank} ^ fold9(tag)`` equals ``ID[8:0] ^ fold9(tag) ^ fold9(tag)``, which
is ``ID[8:0]``.

.. code-block:: text

   ID[31:9]    = tag
   ID[8:0]     = {set, bank} ^ fold9(tag)

The map from ID to the pair (tag, index) is therefore one to one. A way stores
only the tag, because the set and bank are given by its position, and the evicted
ID of a miss record is rebuilt exactly from the victim's tag, set and bank. Two
IDs in one set never share a tag, so the tag compare inside a set is exact. IDs
that share a tag take 512 different indices, so a run of 512 adjacent node IDs
covers every set once.

The following example shows one ID through the hash and back.

==================================  ===============
Quantity                            Value
==================================  ===============
ID                                  ``0x1234_5678``
tag = ID[31:9]                      ``0x091A2B``
tag[8:0], tag[17:9], tag[22:18]     ``0x02B``, ``0x08D``, ``0x02``
fold9(tag)                          ``0x0A4``
ID[8:0]                             ``0x078``
index                               ``0x0DC``
bank, set                           0, 55
slot for way 3                      ``0x1BB``
{set, bank} ^ fold9(tag)            ``0x078``, so the ID is ``0x1234_5678``
==================================  ===============


2  Units and pipeline
=====================

2.1  Units
----------

The top's units and the modules that implement them are listed below. Every
module is one file of the same name under ``rtl/``.

======================  =======================  ===================================
Unit                    Modules                  Work
======================  =======================  ===================================
Lane intake             ``lane_intake``,         lane registers, hash, same-cycle
                        ``id_hash``              duplicate merge, reorder entry,
                                                 admission to the bank queues,
                                                 injection of invalidation operations
Crossbar, bank queues   ``bank_queue``           8 entries a bank, up to four writes
                                                 a cycle, issue with a credit
Miss buffers            ``miss_buffer``          8 entries and 8 credits a bank
Tag banks               ``tag_bank``             hardened partition, placed four times
Reorder buffers         ``reorder_buffer``       16 entries a lane, response register
Miss list               ``miss_list``            256 records, two writes and one read
                                                 a cycle, miss stream port
Fill-done router        ``fill_router``          fill-done port, bank select
Minibatch control       ``minibatch_ctrl``       lane-finished flags, minibatch end
Invalidation            ``inval_seq``            ID and all-set invalidation
Register bridge         ``ahb_bridge``,          AHB-Lite slave on ``clk_fabric``,
                        ``reg_block``            registers and counters on
                                                 ``clk_core``
Resets                  ``reset_sync``,          one synchronizer a domain
                        ``sync_2ff``
Wrappers                ``sram_128x64``,         every macro and clock gate
                        ``clock_gate``
======================  =======================  ===================================

2.2  Lookup pipeline
--------------------

The stages of an uncontended lookup are given below. Cycle 0 is the cycle at
whose closing edge the request transfers at its port.

=====  ==========  ==============================================================
Cycle  Unit        Work
=====  ==========  ==============================================================
0      Port        transfer into the lane register
1      Intake      hash, duplicate merge, reorder entry, queue admission
2      Crossbar    write into the bank queue (an empty queue passes the operation
                   on to its issue register)
3      Queue       issue register drives the partition's operation port
4      Bank B0     partition port register, tag RAM read address
5      Bank B1     row read and registered, pin and pending bits read and
                   registered, forwarding select
6      Bank B2     hit compare, victim choice, row and flag update, result
                   registered at the partition port
7      Return      result written into the reorder buffer and the miss buffer
8      Reorder     in-order select into the response register
9      Port        ``rsp_valid`` high
=====  ==========  ==============================================================

The response is first sampled at the edge that closes cycle 9, nine edges after
the transfer edge. The latency is therefore 9 cycles against the limit of 10,
which leaves one cycle of margin.

2.3  Bank pipeline
------------------

Each bank is a fixed-latency pipeline that never stalls. Stage B2 completes in
one cycle after the registered tag data, because the next lookup to the same set
may need the row just written. Every update that a read already issued cannot
see is forwarded into B2 from a history of updates, each held with its set
index. The tag RAM write is registered after B2, so the history is three updates
deep, and the forwarding select is computed in B1. A RAM read of a row in the
cycle in which that row is written is never used.

Pin and pending bits live in flops. They are read in B1, and the value
registered for B2 is corrected for the update of the operation ahead and for a
fill-done or minibatch clear written at the end of the B1 cycle. A pending way
is always pinned, because both bits are set together at allocation and cleared
together at the minibatch end.

2.4  Credit loop
----------------

A lookup may produce a miss record, so the top issues an operation to a bank
only while that bank's miss buffer has a free credit. A credit is taken at issue
(cycle 3). For a hit it returns when the result reaches the top and can be used
again in cycle 8, so it is held for 5 cycles. For a miss it returns one cycle
later, when the record moves from the miss buffer into the miss list, so it is
held for 6 cycles.

At 70% hits the mean hold is 0.7 x 5 + 0.3 x 6 = 5.3 cycles. A bank then issues
at most min(1, 8 / 5.3) = min(1, 1.51) lookups a cycle, so 8 credits never stop
a bank that has work. With every lookup a miss the bound is 8 / 6 = 1.33, and the
two spare credits cover a record that waits for one of the two miss-list write
ports. Counted from the issue decision one cycle earlier, the holds are 6 and 7
cycles, and 8 credits still give 8 / 7 = 1.14. With 4 credits a bank would be
held to 4 / 5.3 = 0.755 lookups a cycle, 3.02 for four perfectly balanced banks
(design review R1). The four banks together accept at most 4.0 lookups a cycle.

2.5  Throughput under hashed traffic
------------------------------------

The hash spreads IDs evenly over the banks, so at 3.0 lookups a cycle each lane
sends a request to a given bank with probability 0.75 / 4 = 0.1875 a cycle. The
arrivals at one bank are binomial (4, 0.1875) a cycle, with a mean of 0.75, and
the bank serves one a cycle. The steady state of the queue length
``Q' = max(Q - 1, 0) + A``, taken without a depth limit, has a mean of 1.6
entries, ``P(Q >= 8) = 0.6%`` and ``P(Q >= 4) = 10.4%``. An 8-entry queue
therefore stops its lanes in under 1% of cycles at the required rate, where a
4-entry queue would stop them in about 10%.

The miss stream carries one record a cycle, so the lookup rate is at most
1 / (1 - h) at hit rate h. This is 3.33 at 70% hits and 4.0 at 75%, so at 70%
hits the miss stream is the binding limit, 11% above the target. At 3.0 lookups
and 70% hits the banks produce 0.9 records a cycle, well within the miss list's
two write ports. Merged
lanes reduce the lookups that reach the banks and count in full towards
``lookups_per_cycle``.

2.6  Buffer depths
------------------

The depths that follow from the loops above are listed below.

================  ==========  ===================================================
Buffer            Depth       Reason
================  ==========  ===================================================
Bank queue        8 a bank    Full in 0.6% of cycles at 3.0 lookups a cycle
                              (section 2.5).
Miss buffer       8 a bank    One entry per credit (section 2.4). An entry holds
                              the new tag, set, way, victim tag, victim-valid and
                              minibatch number, and IDs are rebuilt at the miss
                              list.
Reorder buffer    16 a lane   An entry is held from cycle 1 to cycle 8 unloaded.
                              At 0.75 requests a cycle a lane needs
                              0.75 x (9 + 8) = 13 entries even behind a full
                              queue. 32 entries only if the workload run shows
                              reorder stalls (design review R9).
Miss list         256         The specification's size. It absorbs 256 / 0.9 =
                              284 cycles of a stalled miss stream at 3.0 lookups
                              and 70% hits before credits run out.
================  ==========  ===================================================


3  Memories
===========

There are 20 macros, all ``fakeregfile_128x64``: 1R1W, 128 rows of 64 bits with a
bit write mask, 8.36 by 33.6 um, signal and supply pins on M4 along the west long
edge in R0. Every macro sits behind the ``sram_128x64`` wrapper, and read data
is valid in the cycle after the read address. The project's own behavioural model
(``rtl/models/fakeregfile_128x64.v``) has the LEF's pins. The macro's Liberty is
typical only, so every figure that rests on it is an estimate.

Each bank holds its 128 sets in four macros, two ways to a row, all read at the
same row in B1. The fields of one way are given below.

=========  ========  ======================================================
Bits       Field     Content
=========  ========  ======================================================
22:0       tag       ID[31:9]
23         valid     way holds an ID
24         ref       reference bit for the not-recently-used choice
25         parity    XOR of bits 23:0, so bits 25 and 23:0 have even parity
31:26      zero      written as zero, not read
=========  ========  ======================================================

Way w lies in macro w / 2 at bits 32 (w mod 2) + 31 down to 32 (w mod 2). A way
whose parity fails is treated as invalid and reported. After a reset each bank
writes all 128 rows to zero, which is a correct invalid way, one row a cycle.

The miss list uses the other four macros as two pairs. Even entries lie in one
pair and odd entries in the other, and an 80-bit record spans the two macros of
a pair. The list takes up to two writes and one read a cycle.


4  Clocks, resets and modes
===========================

4.1  Clocks
-----------

The block has two clocks, given below. They are asynchronous to each other.

==============  ===========  ========  ==============================================
Clock           Functional   Shift     Domain
==============  ===========  ========  ==============================================
``clk_core``    1.111 ns     10 ns     datapath, registers, counters, partitions
``clk_fabric``  2.5 ns       10 ns     AHB-Lite bridge only
==============  ===========  ========  ==============================================

``clk_core`` enters at the southwest corner of the die. Every signal between the
clocks crosses at one of the points below, and each crossing is bounded to at
most 1.111 ns with its hold check removed.

====================================  ===========  ===========================
Signal                                To           Scheme
====================================  ===========  ===========================
``rst_core_n``                        core         ``reset_sync``
``rst_fabric_n``                      fabric       ``reset_sync``
request level of the bridge           core         ``sync_2ff``
held address, write flag, write data  core         stable while request is high
acknowledge level                     fabric       ``sync_2ff``
held read data and error flag         fabric       stable while acknowledge is
                                                   high
core busy level                       fabric       ``sync_2ff``
====================================  ===========  ===========================

4.2  Resets
-----------

``rst_core_n`` and ``rst_fabric_n`` are active low. Each domain has one
``reset_sync``, whose two synchronizer stages take the pin on assertion and on
release, so no port changes between clock edges. A third flop, ``close``, takes
every valid and ready output of the domain low from the cycle after the
synchronized reset, and the domain's logic reset follows one cycle later. The
exception is the AHB-Lite port of the ECO 2 revisions, which stays ready while
no data phase of the block is open (interface.rst, section 5.4). On
release the logic leaves reset one cycle before the ports open. Every other flop
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. Every clock gate is enabled during reset, so that gated flops reset too.

The partitions take the core reset through a top flop and one port register of
their own. After a core reset each bank writes its 128 rows invalid, and the core
ports stay closed until that walk ends. The reset timeline, the minimum reset
lengths and the behaviour of each domain's reset are specified in interface.rst,
section 5.

4.3  Modes
----------

The two modes are given below.

=============  ============================  ====================================
Setting        ``func``                      ``shift``
=============  ============================  ====================================
Clocks         both at speed                 both at 10 ns
``scan_en``    0                             1
``test_mode``  0                             1
Clock gates    follow their enables          open
Resets         through the synchronizers     synchronizers bypassed, pins held
                                             high
=============  ============================  ====================================

4.4  Clock gates
----------------

Clock gates are coarse, so that gated branches stay few and balanced. Each bank
has about eight gates for its pin array and eight for its pending array, and each
reorder lane has one. Every gate is an ``ICGx1_ASAP7_75t_R`` behind the
``clock_gate`` wrapper, with its test enable on ``test_mode``.


5  Hierarchy and budgets
========================

5.1  Levels
-----------

``tag_bank`` is one design placed four times as ``u_bank0`` to ``u_bank3``,
where bank k serves hash bank k, with its own abstract and timing views. Every
partition port is the D or Q of a flop with at most one buffer, so the top owns
the wires between the levels. The partition's constraints give every port an
external delay of 650 ps of the 1,111 ps cycle on each side, counted from the
mean clock arrival at its registers, with minimum delays of 0 ps. That leaves
the partition 1,111 - 650 - 35 = 426 ps for its own side at SS with 5% derate.
A port path inside the partition needs about 150 ps: clock-to-Q of 60 to 70 ps,
one buffer of about 30 ps, a short wire and about 30 ps of setup. The rest is
margin against the clock tree's skew, and the top keeps 650 ps for its flop and
the wire across the spine. In shift mode each side takes 30% of the 10 ns cycle.
The partition closes hold with 20 ps of extra margin, because hold inside a
block reads 4 to 6 ps worse in flat timing than in the block alone.

5.2  Budget split
-----------------

The targets are shared between the levels as given below.

=====================  ==========  ==========================  ==========================
Target                 Limit       Top                         Partition
=====================  ==========  ==========================  ==========================
Core insertion at SS   595 ps      at most 300 ps to each      200 ps +/- 20 ps, stated
                                   partition clock pin         in its timing view with
                                                               its FF value
Skew over every flop   100 ps      50 ps between its own       40 ps inside, plus 10 ps
                                   flops and the partitions'   for the insertion window
                                   flops
Static IR drop         3%          2%                          1%
Cells                  99,000      15,000 of its own           21,000 each
SLVT share             25%         25%                         25%
Routing layers         M1 to M9    signals to M7, M8 and M9    M1 to M6, supply out on
                                   power only                  M6 straps
=====================  ==========  ==========================  ==========================

5.3  Clock insertion and skew
-----------------------------

The top delivers ``clk_core`` to each partition clock pin within 300 ps at SS.
The partition closes to an insertion of 200 ps +/- 20 ps from its pin, so a
partition flop sees at most 300 + 220 = 520 ps against the limit of 595 ps, a
margin of 75 ps. The top balances its own flops to the partition pin arrival plus
the insertion stated in the partition's view, about 500 ps.

The skew limit of 100 ps over every flop of both levels splits into 50 ps for the
top, which is the spread between its own flops and the partition pin arrival plus
the stated insertion, 40 ps for the spread inside a partition, and 10 ps for the
difference between the stated insertion and its value in each placed copy, whose
pin slew and load differ. The top balances to the stated insertion at SS and at
FF. Balancing only to the partition pins would leave the partition flops 150 to
250 ps late, a spread of about 200 ps (design review R6). The flat timing script
measures insertion and skew over every flop of both levels at SS and FF.

The partition's tree starts at one ``BUFx16f`` inside its clock pin, so that
the top drives one fixed load on each partition pin. Insertion is counted from
the arrival at the pin, the input of that buffer, which leaves out the delay of
the driving cell outside the partition. Routed and extracted, the partition's
flops are reached 181.3 to 211.6 ps after the pin at SS (mean 196.9 ps) and
110.2 to 135.8 ps at FF (mean 123.5 ps), and its timing views carry these
delays (run tag_bank_signoff_1).

5.4  IR drop
------------

Drops add across the levels, because a partition's grid hangs from the top's
straps. Of the 3% per rail, the top takes 2% up to its connections to the
partitions' M6 straps and the partition takes 1% below them. The drop is judged
at SS, 0.63 V and 100 C, so these are 12.6 mV and 6.3 mV. Each macro is counted
at 1.5 mW, 6 mW for the four macros of a partition and 6 mW for the miss list.

5.5  Port budgets
-----------------

The external delay of each top interface is both its input and its output
budget. The time left inside the block is the period less the external delay and
the setup uncertainty, as listed below.

===================  ===========  ============  ===========  =========================
Interface            Clock        External      Inside       Port registers placed
===================  ===========  ============  ===========  =========================
Request lanes        clk_core     450 ps        626 ps       intake, at the west
                                                             channel's mouth
Response lanes       clk_core     560 ps        516 ps       under the north pins
Miss stream          clk_core     500 ps        576 ps       at the east channel's
                                                             mouth
Fill-done            clk_core     500 ps        576 ps       at the east channel's
                                                             mouth
AHB-Lite             clk_fabric   1.0 ns        1,465 ps     above the south pins
Scan (shift)         both         3.0 ns        6,965 ps     chain ends
===================  ===========  ============  ===========  =========================

Budgets count from the mean clock arrival at the port registers, so the
registers of each interface sit on one branch of the tree.

5.6  Scan chains
----------------

There are 25 chains. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` serve the four
chains of ``u_bank{k}``, bits 23:16 the top's eight core-domain chains and bit 24
its fabric-domain chain. No chain mixes clocks, so no lockup latch is needed. No
chain ends on the first stage of a synchronizer. Chain lengths follow from the
flop counts in section 6.1, and the longest chain is below about 1,000 flops, 10
us a load at 100 MHz.


6  Floorplan
============

6.1  Sizes
----------

The table below holds every size that the floorplan is built from. The later
sections name its symbols only, so that the figures change in this one place.

.. table:: Sizes (first synthesis, commit d604557; the plan's estimates in the Basis column)

   =============================  ======  ==================================  ============  ============
   Item                           Symbol  Basis                               Wide          Narrow
   =============================  ======  ==================================  ============  ============
   Partition cells                N_p     synthesized (estimate 21,000)       16,729        frozen
   Top cells of its own           N_t     synthesized (estimate 15,000)       34,629        same netlist
   Partition cell area            A_p     synthesized, before scan            2,237 um2     frozen
   Top cell area                  A_t     synthesized, before scan            4,751 um2     4,751 um2
   Macro area                     A_m     8.36 x 33.6 um                      281 um2       281 um2
   Partition core                 W_p,    (A_p + 4 A_m) / 0.52 = 6,462 um2,   95.1 x 68.0   frozen
                                  H_p     W_p = sqrt(1.4 x 6,462) on sites    um
   Partition outline                      core plus 1.08 um on each side      97.3 x 70.2   frozen
                                                                              um
   Partition aspect                       W_p / H_p, at most 1.4              1.40          frozen
   Macro row                              4 macros, alleys of 15.4 um         89 um         frozen
   Edge margin                    M       2 um on the site grid               2.052 um      2.052 um
   Channel                        C       at most 15 um wide, 9 um narrow     8.9 um        8.9 um
   Spine width                    S       chosen                              71.9 um       44.9 um
   Die width                      D_w     2 M + 2 W_p + S                     270.5 um      243.5 um
   Die height                     D_h     M + 2 H_p + 2 C and a spare row     160.7 um      160.7 um
   Die aspect                             D_w / D_h, about 1.6                1.68          1.52
   East strip given up                    10% of the wide D_w                 none          27.1 um
   Spine utilization                      placed cells over free spine area   40%           77%, with the
                                          at global placement                               channels'
                                                                                            spine ends
   Flops in a partition           F_p     synthesized                         3,274         frozen
   Flops of the top               F_c     synthesized, both domains           6,675         same netlist
   Chain lengths                          F_p / 4, top core flops / 8,        819, 820,     same
                                          fabric flops                        under 200
   =============================  ======  ==================================  ============  ============

The top is more than twice its estimate. The four bank queues, each with four
write ports, and the four reorder lanes take most of it, and every held bit
costs a hold multiplexer because ASAP7 has no enable flop. The narrow spine
cannot hold the top's cells alone, so the narrow revision also places cells in
the channels; the wide revision already places about a quarter of its cell area
there.

6.2  Derivation
---------------

Utilization counts the macros, so the partition core is
(A_p + 4 A_m) / 0.52, which is taken as W_p by H_p with the long edge W_p
horizontal. W_p must hold the macro row of section 6.5, and W_p / H_p stays below
1.4. Vertically the die holds a margin M at the north edge, two partitions, the
channel C between them and the south channel C under them. Horizontally it holds
two margins, two partitions and the spine S.

The narrow revision keeps the partitions and the height and gives up 10% of the
width from the spine. The wide spine is therefore wider than the wide revision
needs, so that the narrow one still holds the top's cells and macros. Both die
aspects lie within 6% of 1.6:1, where a wide die at 1.6:1 would fall to 1.44:1
when narrowed (design review R8). Four upright macros on the partition's long
edge fit W_p, where they would not fit its short edge (design review R7).

6.3  Top placement
------------------

The four partitions sit at the corners of the die, with the spine of top logic
between the west pair and the east pair. Every partition faces its ports and its
clock pin to the spine, as given below. The last column gives the lower-left
corner of each placed partition.

===========  ==========  ===========  =============================
Instance     Corner      Orientation  Lower-left corner (x, y)
===========  ==========  ===========  =============================
``u_bank0``  northwest   R0           (M, 2 C + H_p)
``u_bank1``  northeast   MY           (M + W_p + S, 2 C + H_p)
``u_bank2``  southwest   MX           (M, C)
``u_bank3``  southeast   R180         (M + W_p + S, C)
===========  ==========  ===========  =============================

A channel C separates the north and south partition on each side, at
y = C + H_p, and a channel C runs along the south edge under both south
partitions. The west channel carries the request lanes from their pins at its
mouth into the spine, and the east channel carries the miss stream and fill-done
to pins at its mouth. Every other partition edge lies M from the die edge.

The spine holds, from north to south, the reorder buffers and response registers
under the response pins, the intake and bank queues at mid height facing the
four partitions' ports, the miss list beside the east channel, and the bridge and
registers above the AHB-Lite pins. The four miss-list macros stand upright at the
east side of the spine beside the east channel, with their pins facing west into
the spine (R0 or MX) and an alley of 14 um on the pin side. Whether they form one
column of four or two columns of two is chosen at placement for each revision.

6.4  Clock distribution
-----------------------

In the partition's own frame the clock pin lies at the south end of its east
edge, so after orientation the four partition clock pins lie at the same distance
from the point (M + W_p + S / 2, C + H_p + C / 2) in the middle of the spine at
the channels' height. The clock trunk runs from the ``clk_core`` pin at the
southwest corner along the south channel to the middle of the spine, turns north
to that point and branches to the four partition pins and to the spine's own
tree. The trunk uses buffers placed by script and double width and spacing on M6
and M7. In the narrow revision the branch point moves west by half the strip, and
the trunk is buffered again to the same budget.

6.5  Partition floorplan
------------------------

In the partition's own frame (``u_bank0``, R0) the long edges are horizontal, the
north edge is the die's outer edge and the east edge faces the spine. The four
macros stand upright in a row along the north edge, each mirrored (MY) so that
its pins face east, with an alley of at least 14 um beside each pin edge so that
its rows get taps. The row takes the length given in section 6.1, a little less
than W_p. The logic fills the alleys and the band between the row and the south
edge, and every signal port and the clock pin sit on the east edge. Two columns
of two macros at the west end are the alternative, judged at placement.

6.6  Pins
---------

Pins are placed from the committed pin table ``flow/pins/hoorn_tag.pins``. The
request lanes lie on the west edge at the mouth of the west channel, and the miss
stream and fill-done on the east edge at the mouth of the east channel, at a
pitch of 64 nm alternating between M4 and M6. A mouth of width C offers the pin
sites given in section 6.1, at two tracks a pin, against 140 request pins and 96
miss and fill-done pins.

Responses lie on the north edge and AHB-Lite on the south edge, both on M5 inside
the pin span of section 6.1. That span lies inside the narrow spine and west of
the 85% line of both revisions, so those pins keep their coordinates.
``clk_core`` lies on the south edge at the southwest corner, and the resets and
scan pins lie on the south edge under the south channel, just west of the spine.

6.7  Narrow revision
--------------------

The narrow revision is built from the frozen RTL, synthesized netlist and
partition databases. The east partitions and the east edge move west by the
strip, and the east pins move with the edge in the same order and spacing. West,
north and south pins keep their coordinates. The top is placed, buffered and
routed again within the narrower spine, with channels of 9 um at most.

The narrow spine's free area is its rows above the south channel (6,728 um2)
less the miss-list column with its halo (1,752 um2) and the keep-outs beside the
partitions, 4,870 um2. The column stands at x = 123.8 to 132.1 um, 12 um clear of
the east pair, whose port logic and wires take that strip, and its macros block
M1 to M4, so that wires cross it on M5 to M7. At global placement the top's
cells take 5,302 um2 (the synthesized 4,751 um2 with scan flops and port
buffers), so part of the top must stand in the channels. Which part is fixed by
data flow, unit by unit, as given in the table below. A channel takes the units
of the interface that runs through it, and the spine takes the rest, arranged by
the partition ports that each unit faces. The registers of a unit keep its name
in the flat netlist, and every other cell belongs to the region that most cells
on its nets belong to.

.. table:: Regions of the narrow top's units

   ========================================  ==============  =============================================
   Unit                                      Region          Reason
   ========================================  ==============  =============================================
   Lane intake and the request port          west channel    The request lanes enter at the west mouth.
   buffers
   Miss-stream port of the miss list,        east channel    The miss stream and fill-done leave and enter
   fill-done router                                          at the east mouth.
   Register bridge, counters, control        south channel   The AHB-Lite pins lie on the south edge under
   registers, reset synchronizers                            the spine, so the channel's part under the
                                                             spine is the one above them (section 5.5).
   Reorder buffers, response registers       spine, north    The response pins lie on the north edge.
                                             part
   Miss buffers of ``u_bank0`` and           spine           Their partitions' results leave between
   ``u_bank1``                                               y = 119 and 145 um. They start in the north
                                                             part, which cannot hold them beside the
                                                             reorder buffers at the spine's density.
   Bank queues and miss buffers of           spine, south    Their partitions' operations enter between
   ``u_bank2`` and ``u_bank3``               part            y = 50 and 65 um, their results leave between
                                                             y = 22 and 48 um.
   Bank queues of ``u_bank0`` and            spine           Between the intake and the north partitions'
   ``u_bank1``, crossbar slots                               operation ports (y = 102 to 118 um).
   Miss list (write ports, pointers, read    spine           Beside the macros' pin edge.
   side)
   Minibatch control, invalidation, the      spine           They serve every interface; ``core_close``
   core's ``close`` register                                 gates outputs on three edges.
   ========================================  ==============  =============================================

The north and south parts of the spine lie beside the north and south
partitions. The west and east channels end 40 um short of the spine, and their
last stretch belongs to the spine, whose cells may spill there. With the channels
held up to the spine, the spine stood at 84% after global placement, and global
routing after the tree ended with an overflow of 17,566
(runs/hoorn_tag_narrow_regions_1.rst). At global placement the regions hold
the cell areas below (runs/make_signoff_7.rst).

.. table:: Region densities at global placement

   ====================================  ========  =========  =======
   Region                                Free um2  Cells um2  Density
   ====================================  ========  =========  =======
   West channel, outer 57 um             495       233        47%
   East channel, outer 57 um             495       221        45%
   South channel                         830       440        53%
   Spine with the channels' spine ends   5,562     4,273      77%
   North part of the spine               2,241     1,726      77%
   South part of the spine               2,233     1,704      76%
   ====================================  ========  =========  =======

Each channel is 8.91 um high and offers 185 M4 and 139 M6 tracks, 243 after the
routing adjustment of 25%. The west channel's request bus takes 140 of them at
its mouth (58%), and at the spine's edge the intake's outputs to the bank queues
and the invalidation operations take about 190 (78%). The east channel's miss and
fill-done buses take 96 (40%). The south channel carries no through bus.

Global placement holds the channel units in their channels with exclusive
regions (``flow/hoorn_tag_narrow/regions.tcl``), which no other cell may
enter. The spine's units are not fenced: every cell starts from a seed in its
region, and global placement runs from there without its own initial
placement, at a density penalty that starts above the tool's default so that
the units spread from their seeds. The regions are taken off after global
placement, so that repair, scan stitching, the tree and the ECO rounds place
their cells beside their drivers, within the legalizer's reach.
``scripts/check_floorplan.tcl`` reports each unit's share of registers outside
its region and each region's density, and ``make signoff`` runs it on the final
database. It fails when a unit has more than 10% of its registers outside its
region, or a region exceeds its density limit: 75% for each channel and 95% for
the spine, which allows for the 8 to 24% of cell area that repair, the tree and
hold buffers add. The other rules of the narrow placement are listed
below (runs/hoorn_tag_narrow_place_1.rst and runs/hoorn_tag_narrow_route_1.rst
give the runs that led to them).

===============================  ==========  ===============================================
Rule                             Wide        Narrow
===============================  ==========  ===============================================
Miss-list column clear of the    6 um        12 um, so that the east partitions' ports and
east partitions                              the east channel's mouth route without overflow
South channel rows               full width  within 40 um of the spine on each side
Pin mouths of the west and east  none        4 um kept free in global placement, for the
channels                                     port and hold buffers
Placement padding                1 site      none, since the cells fill over 80% of the
                                             spine
Legalization reach of repair     27 um       80 um, since at 27 um a buffer that repair
buffers                                      put on a long wire found no site (DPL-0036)
Global routing layers            by          resistance-aware for the critical nets, so
                                 congestion  that long nets through the 9 um channels leave
                                             M2 and M3
Cells beside the partitions'     none        0.432 um kept free beyond the edge taps, so
spine-facing edges                           that no M2 wire end to a pin breaks spacing to
                                             the partition's abstract
Scan-enable tree above its       by groups   a trunk of repeaters up the spine, no net over
first level                                  50 um of half perimeter
Detailed routing iterations      up to 64    16, and the ECO rounds route again the nets
                                             left with a violation
Nets routed again in an ECO      every net   only the changed nets, those that the router
round                                        last reported and those that it finds without
                                             an access point
===============================  ==========  ===============================================

6.8  Outlines
-------------

The outlines below follow from the sizes of section 6.1, the partition's 52%
starting utilization with macros counted and its 1.4:1 aspect, and the top's
aspect of about 1.6:1. They are the ones that the final databases have, and the
die areas are the goals on ``die_area_um2`` for each level.

.. table:: Outlines

   ============================  ===========  ============  ============  ==========
   Level                         Width (um)   Height (um)   Area (um2)    Aspect
   ============================  ===========  ============  ============  ==========
   ``tag_bank`` outline          97.254       70.200        6,827.2       1.39
   ``tag_bank`` core             95.094       68.040        6,470.2       1.40
   ``hoorn_tag`` wide die        270.540      160.650       43,462.3      1.68
   ``hoorn_tag`` narrow die      243.486      160.650       39,116.0      1.52
   ============================  ===========  ============  ============  ==========

6.9  Functional ECO 2
---------------------

ECO 2 makes two changes to the AHB-Lite bridge on the released layouts of both
revisions. A read of ``STATUS`` during the walk ends OKAY (interface.rst,
section 4.4), and during a fabric reset the port holds only an open data phase
of its own and completes an ERROR response already begun (interface.rst,
section 5.4). The RTL, scripts and databases of release 1.2 stay as they are,
so that the base revisions still rebuild byte for byte, and the ECO revisions
``hoorn_tag_eco2`` and ``hoorn_tag_narrow_eco2`` start from their final
databases.

Both changes are confined to the fabric side of ``ahb_bridge`` and add no flop
and no crossing. The change to ``STATUS`` is eco/eco1_rtl.patch. In every
data-phase cycle before the access starts, and while the bridge waits for
the acknowledge, a read of ``STATUS`` with the synchronized busy level high goes
to RESPOND instead of ERROR1, and the reply registers load ``32'h0000_0001``
and OKAY. The busy level comes from ``u_bridge.u_busy_sync``, which the bridge
already has, and the reply registers already hold the response. The change to
the port is eco/eco2_rtl.patch and acts only while ``close`` is high.
``ahb_hreadyout`` is then 1 in the ERROR2 state or when the address-phase
tracker holds no data phase, and ``ahb_hresp`` is 1 only in the ERROR2 state.
With ``close`` low both ports are driven from ``ready_q`` and ``resp_q`` as
before. The terms come from the state register and the tracker, so no register
needs to be added.

The ECO follows the steps below. ``make eco2`` runs them for both revisions.

1. The patches eco/eco1_*.patch and eco/eco2_*.patch are applied, in name
   order, to a copy of rtl/ and tb/. The top's own synthesis script runs
   unchanged on the copy. On an unpatched copy it writes the released netlist
   again, byte for byte.
2. The patches change the next state of 36 registers and the logic of two
   output ports. The registers are the RESPOND and ERROR1 bits of the bridge's
   one-hot state register, ``resp_q``, ``error_q`` and the 32 bits of
   ``rdata_q`` (named ``ahb_hrdata[*]_reg`` after the port that they drive).
   The IDLE bit is taken too, since its logic in the new netlist differs for
   state codes that are not one-hot, which equivalence compares from any start
   state. The ports are ``ahb_hreadyout`` and ``ahb_hresp``. The 37 registers
   and the two ports are listed in flow/hoorn_tag_eco2/registers.txt. A Yosys
   equivalence check of the bridge's RTL finds no other difference: the RTL
   with both patches differs from the RTL with ECO 1's alone only at the two
   ports, and that from the base RTL only at the state, ``resp_q``,
   ``error_q`` and ``rdata_q`` registers. Sign-off's equivalence check then
   proves each edited netlist against the new one. The two netlists cannot be
   compared gate for gate, because ABC maps the whole top again, and the cones
   of 3,878 of the 6,675 registers differ in structure even with buffers
   left out (``cones.py diff``).
3. flow/common/cones.py takes the fan-in cone of each changed register and
   output port from the new netlist, back to register outputs and input ports,
   which are found in the released database by name. An input port is joined
   behind the port buffer that the flow put there. The cones hold 185
   gates.
4. flow/common/functional_eco.tcl creates these gates and nets in the
   revision's final database, named ``eco2_cell_*`` and ``eco2_net_*``. It
   connects each changed register's D pin to its new cone. Each changed output
   port is reached through the port buffer that the flow put ahead of it, and
   the input of that buffer is moved to the port's new cone. Every gate that
   then drives nothing is removed, level by level, from the old nets on, and
   the sweep stops at any flop, clock gate, macro or cell that is not a logic
   gate.
5. Each new gate is placed at the mean of the pins that it shares a net with,
   and the filler cells within 0.8 um of that place, in its row and the rows
   on either side, are removed. With every other cell locked, the legalizer
   moves only the new gates, and filler cells named ``ECO2_FILLER_*`` then
   close the gaps.
6. On the narrow revision only, the ECO also adds supply straps over the
   miss-list macros (flow/hoorn_tag_narrow_eco2/grid.tcl, section 7). Each
   signal net with an M5 wire or an M5 via enclosure within 0.1 um of a new
   strap is stripped of its wires and routed again with the changed nets.
7. Every net whose pins changed is stripped of its wires and routed again, on
   an incremental global route. Every other wire is fixed for the detailed
   router, which takes up a kept net only where it has a guide. The kept
   signal nets with a pin on a cell within 1 um of a new cell keep their
   guides, so that the router can move them to give the new pins access, and
   no clock net is among them. A violation against a fixed net, or a router
   stop on a kept net's pin without an access point (DRT-1231), lists that
   net and runs the step again with it free too, as the ECO rounds of the
   narrow top do.
8. The final stage of the revisions (flow/common/final.tcl) writes the filled
   database, the netlist, the DEF and the GDS.
   flow/common/functional_eco_report.tcl then extracts the wires and reports
   the timing for the correlation with sign-off, which extracts the wires
   again.

The cell layers change under the new gates and the refilled gaps, and the
signal layers change along the nets routed again. The ECO configurations'
goals are derived from the patches and each revision's released database
before the layout run, by the same script in plan mode (``make
hoorn_tag_eco2-plan`` and ``make hoorn_tag_narrow_eco2-plan``), which edits the
netlist and legalizes the new cells but routes nothing. scripts/eco_frozen.py
then writes the removed gates into each configuration's ``[frozen]`` table
and the cells removed and the nets that may be routed again into its goals.
The nets that may be routed again are the nets whose pins change, the nets
removed with the old gates and the neighbour nets. No old cell may move, and
the cells added are the 185 gates of the cones. On the narrow revision the
signal nets moved off the new straps count among the nets whose pins change.
The plan has run on both revisions' released databases: 1,198 nets that may
be routed again on the wide revision (runs/hoorn_tag_eco2_trial_1.rst) and
1,221 on the narrow one (runs/hoorn_tag_narrow_eco2_layout_1.rst).

7  Power
========

The partition's grid has M1 rails and M5 and M6 straps. M5 straps over the macros
join their M4 supply stripes. The top adds M7 straps that join the partitions' M6
straps and reach the miss-list macros, and an M8 and M9 mesh whose M9 straps are
the supply pins. The straps of the top are listed below, each pitch covering one
VDD and one VSS strap.

=====  ===========  ==========  ==========================================
Layer  Direction    Width (um)  Pitch (um)
=====  ===========  ==========  ==========================================
M5     vertical     0.120       5.4 over the spine
M6     horizontal   0.288       5.4 over the spine
M7     vertical     0.544       10.8 over the spine, 2.7 over a partition
M8     horizontal   1.920       6.0
M9     vertical     1.920       6.0
=====  ===========  ==========  ==========================================

Each partition draws about 31 mW through its M6 straps, and the sign-off drop
analysis reports its worst point at the centre of a partition's supply pins
(u_bank0 at 50.7, 123.9 um on the first routed top). The M7 straps over a
partition therefore stand four times as dense as over the spine.
The miss-list macros take their supply from the M4 stripes of their own pins,
which the spine's M5 straps cross. On the wide die two VDD and two VSS straps
cross each macro's pins. On the narrow die the same 5.4 um pitch leaves one VDD
strap over them, since the next one stands 4 nm east of the pins' end
(x = 132.084 um against 132.080 um). The narrow ECO 2 revision therefore adds
one VSS and one VDD M5 strap over each stack of two macros, 2.7 um east of the
pair over the macros' middle, with a via to every M4 pin stripe and every M6
strap of its net that it crosses (section 6.9). The narrow base revision keeps
its released grid.

M8 and M9 are for power only. The kit allows them at most 2.0 um wide, with
1.0 um between wide wires, so 1.92 um straps at a 6.0 um pair pitch give the
densest mesh within the rules.

The supply sources are bumps on a 35 um grid, VDD and VSS in a checkerboard, 20
of each rail on the wide die. Each bump is given to the drop analysis as points
on the M9 straps of its rail under a 16 um pad. flow/hoorn_tag/bumps.tcl writes
them, and signoff/hoorn_tag.bumps.toml is its output for the wide die.

The macros take 20 x 1.5 = 30 mW. The logic power is taken from the activity of
the workload run (measured: see runs/).


8  Verification
===============

8.1  Model check
----------------

The message protocol and the bank pipeline are checked with two Murphi models in
model/, which ``make model`` runs with Rumur on four threads with a limit of 300
s per run. The protocol model holds two request lanes, one bank with one set of
two ways, three IDs, two-entry queues, the reorder buffer, the miss stream, the
feature loader, the fill-done port, the minibatch end, the sampler and the gather
engine. A message that its receiver does not expect is an error. The bank
finishes queued lookups in any order, which stands for four banks. The model
checks that a slot holds one ID, that a response names a pinned slot of its own
ID, that no hit reports pending = 0 before the slot is filled, that the gather
engine never reads a slot another ID owns, that each lane's responses come in
request order, and that no state deadlocks. It passes with 7.8 million states in
about 85 s. It leaves out the minibatch number, invalidation, resets, parity and
the design's queue depths.

The pipeline model runs the bank cycle by cycle with two sets of two ways and
three tags: tag RAM, pin and pending flops, the RAM write registered after B2,
the three-entry history selected in B1, and the B2 correction for the previous
update, fill-done and minibatch clear. Each result and the state after every edge
must equal those of an atomic reference. It passes with 2.2 million states in
about 95 s. Invalidate-ID operations add 18.1 million states and 22 minutes and
pass, so they are left out of ``make model``. Invalidate-set, parity, the reset
walk and a fill-done in the same cycle as a new operation are also left out, and
the pipeline and the reference share one operation function, so the victim rule
itself is not checked by the model.

Variants that keep only two history entries, read pin and pending in B0 (design
review R2), apply an unchecked fill-done after the previous update, or write the
whole pin and pending vector back from B2 all fail, as do protocol variants in
which the sampler ignores the gather engine, the end ignores held responses (R3),
or a fill-done arrives after its minibatch ends or before its record (R4).
model/README.rst gives each failing sequence. The checks settled these rules:

- The B1 forwarding select uses flops only, and the newest history entry wins.
- A fill-done is judged on the pending flops of its own cycle, and a fill-done
  for the way that B2 allocates in the same cycle is dropped. The model lets the
  operation in B2 miss a fill-done of its own cycle. The RTL applies that
  fill-done ahead of B2 (interface.rst, section 1.3). Both orders equal an
  atomic sequence; the partition bench checks the RTL's.
- B2 sets single pin and pending bits and never writes a set's vector back.
- The gather engine waits for a pending slot by slot and ID, because a pending
  response can reach it before the loader has taken the miss record.
- The loader sends exactly one fill-done for each miss record. A repeat after its
  minibatch has ended cannot be told from a valid one.

8.2  Testbench
--------------

The top testbench is self-checking against a reference model and tests the
partitions where they stand. Its workload run prints ``FIGURE
lookups_per_cycle`` and ``FIGURE hit_pct``, and a separate run prints ``FIGURE
unloaded_latency_cycles``. The figures are defined in interface.rst, section 7.
The measured values are in runs/runs.rst.

The partition testbench (``tb/tag_bank_tb.sv``) is the design's bench of
``tag_bank``. It drives one bank at its ports and checks every result, fill
drop, ``pending_any`` and ``init_busy`` against an atomic reference bank. Its
runs cover resets in every pipeline stage, a one-cycle reset and a minibatch
clear against every way of every set, forwarding at distances 1 to 4, victim
choice, fill-done and clear timing, parity failures, and random traffic with
and without resets. Its workload run presents the traffic that one bank sees
in the top's workload run (0.552 lookups a cycle, 63.9% hits, 0.199 fill-dones
a cycle) and gives the partition's power (runs/tag_bank_workload.rst).

8.3  Known weaknesses
---------------------

The following weaknesses are known and not yet answered:

- A parity failure cannot be produced from the ports, so the benches corrupt a
  stored tag bit through a fault hook of the register-file model, which finds
  the word by its contents (runs/mutants_2.rst).
- An invalidation treats a way that fails parity as invalid and leaves it as
  it is (interface.rst, section 2.8), which the directed run of the partition
  bench tests. ``INVAL_ALL`` therefore does not clear a parity failure, and
  ``PARITY_ERRORS`` goes on counting operations on that set until a miss
  allocates the way or a core reset runs the walk.
- In ECO 1, the term ``state == LOAD`` of the bridge's ``busy_reply`` held at 1
  reloads the reply registers in other states too. A port shows it only when
  the bridge sees core busy one cycle after the acknowledge of a read that the
  core answers, and then as ``32'h0000_0001``, which section 4.4 of
  interface.rst allows, so no test at the ports catches that mutant
  (runs/hoorn_tag_eco1_bench_1.rst).
- On the base revisions ``STATUS.INIT_BUSY`` cannot be read as 1, because every
  register access during the walk is answered with ERROR. Software learns that
  the walk has ended from the first read that ends OKAY (interface.rst, section
  4.3). The ECO 2 revisions answer a read of ``STATUS`` during the walk
  (section 6.9).
- The top bench alone catches 25 of 30 drawn partition mutants
  (runs/mutants_2.rst). The others change the partition only under a
  one-cycle reset, a lookup in the cycle of a minibatch clear or an operation
  during the walk, none of which the top can produce, because it holds the
  partition reset as long as the core reset and ends a minibatch only after
  every lookup has left the banks. The partition bench catches them.
- Three control mutants survive, none of which changes a port of its level:
  ``walk_tail`` and the reset of ``mb_clear_q`` in one copy at the top, and the
  reset value of ``op_valid_q`` in the partition (runs/mutants_2.rst).
- The scan shift simulation toggles both clocks on the same edges, so a chain
  that crossed between the clocks would not be seen. The chains are stitched
  by domain, and the chain report gives each chain's clock.
- The workload run's minibatches carry 400 requests a lane. Each minibatch end
  costs 21 to 46 cycles, set by the one-record-a-cycle miss stream and the fill
  round trip, so shorter minibatches give a lower rate.
- In this Icarus, ``$isunknown`` of a concatenation of known bits returns 1. The
  top bench uses it only in Verilator runs, and the four-state check uses a
  reduction instead.
- The detailed router stops on a routed database where it finds a kept net's
  pin without an access point (DRT-1231, seen on scan-enable pins). The
  partition and the wide top therefore route every signal net again in each
  ECO round that changes a net. The narrow top routes only the changed nets;
  a round that meets DRT-1231 lists the net and runs again in a new session,
  since the router run again in the same session kept about 2,000
  violations (runs/eco_incremental_2.rst).
- Outside the west partitions' spine-facing edge (x = 99.306 um), the narrow
  top's M5 supply stripes (VSS at 0.19 to 0.31 um from the edge, VDD at 0.38
  to 0.50 um; at the east partitions' edge they stand 1.18 to 1.49 um off)
  and their via stacks on every row leave a corridor of five M3 tracks,
  which the router uses for long north-south runs when the spine is full.
  A via from such a run to M2 or M6 on the first track breaks spacing to
  the partition's abstract, which blocks M1 to M6 right up to the edge:
  the narrow top's 4 routing violations of release 1.1. New global routes
  for their nets left 3, and router keep-outs more
  (runs/hoorn_tag_narrow_drc_1.rst). The narrow power grid now keeps the
  top's stripes out of a 0.6 um band along the partitions' side edges, and
  the routing repair after the ECO routes again the nets left with a
  violation or a pin over the slew limit; three rounds left none
  (runs/hoorn_tag_narrow_pdn_1.rst). The cut pair still ends in a stub in
  ``u_bank2``'s corner margin, where the first two rounds left one spacing
  violation each.
- The ECO rounds repair setup on placement estimates of the nets that they
  change. The narrow top's last round left -1.9 ps on a path whose last net
  was slower once routed; a swap step timed on the extracted wires
  (flow/hoorn_tag_narrow/eco_swap.tcl) mends such paths with SLVT cells of
  the same size, which change no wire. It covers setup only.
