===================
Hoorn-TAG interface
===================

Hoorn-TAG takes node IDs on four request lanes and answers each with a cache
slot on the response lane of the same number. Misses leave on the miss stream,
and the feature loader reports filled slots on the fill-done port. Software
controls the block through AHB-Lite registers on a separate clock. Every
interface except AHB-Lite runs on ``clk_core``. The hash, the pipeline and the
sizes are given in plan.rst.

The block is delivered as two revisions, ``hoorn_tag_eco2`` (wide) and
``hoorn_tag_narrow_eco2`` (narrow). Each is a base revision of release 1.2,
``hoorn_tag`` or ``hoorn_tag_narrow``, with functional ECO 2, which changes
only the AHB-Lite bridge. The bridge answers a read of ``STATUS`` during the
walk (section 4.4), and during a fabric reset it stalls the bus only for a data
phase of its own (section 5.4). Everything else in this document holds for
the base and the ECO 2 revisions alike.


1  Ports
========

1.1  Top level
--------------

The ports of ``hoorn_tag`` are listed below. Every port of a clock is sampled and
launched on the rising edge of that clock. Lane n uses bits 32n+31:32n of
``req_id`` and bits 12n+11:12n of ``rsp_slot``.

=================  =====  ===  ==========  =====  ==============================================
Name               Width  Dir  Clock       Edge   Description
=================  =====  ===  ==========  =====  ==============================================
``clk_core``       1      in               south  core clock, 1.111 ns, at the southwest corner
``clk_fabric``     1      in               south  fabric clock, 2.5 ns, asynchronous to
                                                  ``clk_core``
``rst_core_n``     1      in   async       south  core reset, active low (section 5)
``rst_fabric_n``   1      in   async       south  fabric reset, active low (section 5)
``req_valid``      4      in   clk_core    west   lane n offers a request
``req_id``         128    in   clk_core    west   lane n's global node ID
``req_last``       4      in   clk_core    west   the request is lane n's last of the minibatch
``req_ready``      4      out  clk_core    west   lane n accepts a request
``rsp_valid``      4      out  clk_core    north  lane n offers a response
``rsp_slot``       48     out  clk_core    north  lane n's slot {bank, set, way}
``rsp_hit``        4      out  clk_core    north  outcome flags (section 2.3)
``rsp_pending``    4      out  clk_core    north  outcome flags (section 2.3)
``rsp_bypass``     4      out  clk_core    north  outcome flags (section 2.3)
``rsp_ready``      4      in   clk_core    north  lane n takes a response
``miss_valid``     1      out  clk_core    east   a miss record is offered
``miss_data``      80     out  clk_core    east   miss record (section 2.5)
``miss_ready``     1      in   clk_core    east   the feature loader takes the record
``fill_valid``     1      in   clk_core    east   a fill-done is offered
``fill_slot``      12     in   clk_core    east   the filled slot {bank, set, way}
``fill_ready``     1      out  clk_core    east   the block takes the fill-done
``ahb_hsel``       1      in   clk_fabric  south  AHB-Lite slave select
``ahb_haddr``      12     in   clk_fabric  south  byte address
``ahb_htrans``     2      in   clk_fabric  south  transfer type
``ahb_hwrite``     1      in   clk_fabric  south  write
``ahb_hsize``      3      in   clk_fabric  south  transfer size, only 3'b010 is served
``ahb_hwdata``     32     in   clk_fabric  south  write data
``ahb_hready``     1      in   clk_fabric  south  bus ready, the previous transfer has ended
``ahb_hrdata``     32     out  clk_fabric  south  read data
``ahb_hreadyout``  1      out  clk_fabric  south  the slave's data phase ends
``ahb_hresp``      1      out  clk_fabric  south  1 for ERROR
``scan_en``        1      in   both        south  scan shift enable, 0 in functional mode
``test_mode``      1      in   static      south  1 in shift mode, opens the clock gates
                                                  and bypasses the reset synchronizers
``scan_in``        25     in   both        south  chain inputs (plan.rst, section 5.6)
``scan_out``       25     out  both        south  chain outputs, tied low until scan is
                                                  inserted
=================  =====  ===  ==========  =====  ==============================================

The periods above are the nominal ones, at which the block is timed. In
functional mode either clock may run slower than its nominal period, as long as
the ``clk_fabric`` period stays between one and four times the ``clk_core``
period. The crossings, the reset lengths and the outcomes of sections 4 to 6 are
specified within that window.

1.2  Handshakes
---------------

A transfer happens at a rising edge at which valid and ready are both high. The
rules below hold for every valid/ready port of the block.

* Every valid and ready output is driven from flops only, so it never depends on
  the same cycle's inputs.
* Once an output valid is high, it stays high with its data unchanged until the
  transfer. Only a reset of the domain takes it low without a transfer, and the
  offered item is then lost.
* The block places no rule on its input valids. A sender may raise or drop
  ``req_valid`` or ``fill_valid`` in any cycle, and data is sampled only at a
  transfer.
* ``fill_ready`` is high whenever the core ports are open (section 5), because
  every bank takes a fill-done in every cycle.

1.3  Partition
--------------

The ports of ``tag_bank`` are listed below. Every data port is on ``clk_core``
and is the D or Q of a flop with at most one buffer. Every port sits on the partition's
spine edge, which is its east edge in its own frame.

======================  =====  ===  ========  =====  ========================================
Name                    Width  Dir  Clock     Edge   Description
======================  =====  ===  ========  =====  ========================================
``clk_core``            1      in             east   clock, at the south end of the edge
``reset_in``            1      in   clk_core  east   active high, from a top flop, registered
                                                     once at the port
``test_mode``           1      in   static    east   opens the clock gates
``scan_en``             1      in   both      east   scan shift enable
``scan_in``             4      in   both      east   chain inputs
``scan_out``            4      out  both      east   chain outputs
``op_valid``            1      in   clk_core  east   an operation is presented
``op_kind``             2      in   clk_core  east   0 lookup, 1 invalidate ID, 2 invalidate
                                                     set, 3 no operation
``op_set``              7      in   clk_core  east   set index
``op_tag``              23     in   clk_core  east   tag, ID[31:9]
``op_ticket``           20     in   clk_core  east   returned unchanged: {lane mask[3:0],
                                                     reorder entry of lanes 0 to 3, 4 bits
                                                     each}
``fill_valid``          1      in   clk_core  east   a fill-done for this bank
``fill_set``            7      in   clk_core  east   set of the fill-done
``fill_way``            3      in   clk_core  east   way of the fill-done
``mb_clear``            1      in   clk_core  east   one-cycle pulse, clears every pin and
                                                     pending bit
``res_valid``           1      out  clk_core  east   a result is presented
``res_kind``            2      out  clk_core  east   the operation's kind
``res_ticket``          20     out  clk_core  east   the operation's ticket
``res_set``             7      out  clk_core  east   the operation's set
``res_way``             3      out  clk_core  east   hit or allocated way, 0 otherwise
``res_hit``             1      out  clk_core  east   lookup hit
``res_pending``         1      out  clk_core  east   the hit way's fill is outstanding
``res_bypass``          1      out  clk_core  east   lookup found no way to allocate
``res_alloc``           1      out  clk_core  east   a way was allocated, a miss record is due
``res_tag``             23     out  clk_core  east   the operation's tag
``res_victim_tag``      23     out  clk_core  east   tag of the evicted way
``res_victim_valid``    1      out  clk_core  east   the evicted way was valid and passed
                                                     parity
``res_parity_error``    1      out  clk_core  east   a way below ``WAYS`` of the row failed
                                                     parity
``res_inval_skips``     4      out  clk_core  east   ways an invalidation skipped, 0 to 8
``fill_drop``           1      out  clk_core  east   one-cycle pulse, a fill-done was dropped
``pending_any``         1      out  clk_core  east   OR of every pending bit of the bank
``init_busy``           1      out  clk_core  east   high from reset to the end of the walk
======================  =====  ===  ========  =====  ========================================

An operation presented on ``op_*`` in cycle t gives ``res_*`` in cycle t + 4,
one result per operation and in order. The operation sees the updates of every
operation presented before it, the previous cycle's included. It also sees every
fill-done and minibatch clear presented in cycle t + 2 or earlier, and none
presented later. A fill-done presented in cycle t + 2 for the way that the
operation allocates is dropped, because that way is not pending yet.
``pending_any`` follows the pending bits one cycle late. ``fill_drop`` pulses in the second cycle after the dropped
fill-done is presented. After ``reset_in`` falls the bank writes its 128 rows to
zero, one a cycle, and drops any operation presented during that walk.


2  Lookups
==========

2.1  Lookup in a set
--------------------

The bank and set of an ID follow from the hash in plan.rst, section 1.3. A
lookup compares the ID's tag with the ways below ``WAYS`` that are valid and
pass parity. The outcomes are as follows.

* Hit. The way's reference and pin bits are set. Its pending bit is reported and
  left unchanged.
* Miss. The victim is chosen among the ways below ``WAYS`` that are neither
  pinned nor pending. It is the lowest way that is invalid or fails parity, else
  the lowest way with a clear reference bit, else the lowest way. The victim takes
  the tag and becomes valid, referenced, pinned and pending, and a miss record is
  emitted.
* Bypass. When no way qualifies as a victim, nothing changes.

After a hit or an allocation, if every way below ``WAYS`` has its reference bit
set, every reference bit except the accessed way's is cleared. A way whose
parity fails is treated as invalid, and every operation that finds such a way
below ``WAYS`` in its row is counted in ``PARITY_ERRORS``.

2.2  Sequential behaviour
-------------------------

The banks are independent. Each bank performs its operations one at a time, and
each operation sees the result of every operation before it in that bank, even
one issued in the previous cycle. The operations of a bank are ordered as
follows.

* Requests of one lane are performed in the order in which they transferred.
* Requests that leave their lane registers in the same cycle enter a bank queue
  in lane order, lane 0 first, after every request that left earlier.
* A lane is held at the intake only by a bank queue without room (8 entries,
  counting the requests on their way into it), a full reorder buffer or the
  injection of invalidation operations (section 2.8). The order of two requests
  on different lanes is therefore free, unless the later one transferred after
  the earlier one's response had transferred.

A reference model therefore has to accept any order of requests on different
lanes that is consistent with these rules. With its responses held and nothing
else holding it, a lane accepts 20 requests before ``req_ready`` falls. They fill
its 16 reorder entries, the response register and its skid register, and the
lane register and its skid register.

2.3  Responses
--------------

Each lane returns exactly one response per request, in the order of that lane's
requests. A response carries one of the four outcomes given below.

=============================================  ===  =======  ======  ==========
Outcome                                        hit  pending  bypass  slot
=============================================  ===  =======  ======  ==========
Hit on a filled way                            1    0        0       the way
Hit on a way whose fill is outstanding         1    1        0       the way
Miss, way allocated, miss record emitted       0    1        0       the new way
Miss, every way pinned or pending              0    0        1       12'h000
=============================================  ===  =======  ======  ==========

A bypass emits no miss record, and the gather engine fetches that feature
itself. Requests that are merged (section 6) return the same outcome and slot on
every merged lane.

2.4  Slot ownership
-------------------

A slot returned in a minibatch belongs to its ID until that minibatch ends,
because its way stays pinned. A hit or allocation that reports pending = 1 means
that the feature is not in the slot yet. The gather engine must wait for the
slot's fill before reading it.

2.5  Miss records
-----------------

The layout of ``miss_data`` is given below.

=======  ==============  ========================================================
Bits     Field           Content
=======  ==============  ========================================================
31:0     new ID          the ID that missed
43:32    slot            {bank, set, way} allocated to it
75:44    evicted ID      ID rebuilt from the victim's tag, set and bank, 0 when
                         bit 76 is 0
76       evicted-valid   the victim way was valid and passed parity
79:77    minibatch       minibatch number modulo 8 of the lookup
=======  ==============  ========================================================

Records of one bank leave in the order of their allocations. The order of
records of different banks is free. Every record of a minibatch leaves before
that minibatch ends, because the end waits for the record's fill-done.

2.6  Fill-done
--------------

A fill-done names a slot by ``fill_slot`` = {bank, set, way}. It is applied to
that bank's set as follows.

* If the way is below ``WAYS`` and its pending bit is set, the pending bit is
  cleared. The way stays pinned.
* Otherwise the fill-done is dropped and counted in ``FILL_DROPS``. This covers a
  slot that is not pending, a repeated fill-done, a way at or above ``WAYS``,
  and a fill-done after a core reset for a slot that has not been allocated
  since.

The block cannot tell a stale fill-done from a current one. A fill-done that
matches a pending way clears it, whichever miss record it answers. The
integration rules keep stale fill-dones out after a core reset.

2.7  Minibatch end
------------------

A lane is finished when it has transferred a request with ``req_last`` set, or
when software has written its bit of ``LANE_DONE``. A finished lane accepts
nothing until the minibatch ends. The minibatch ends in the first cycle in which
all of the following hold.

* At least one lane is enabled in ``CTRL.LANE_EN``.
* Every enabled lane is finished.
* Every request accepted in the minibatch, on any lane, has had its response
  transferred. Every lookup has therefore left the bank pipeline.
* No pending bit is set in any bank.
* The core is not in reset or in the walk.

At the end every pin and pending bit of the four banks clears in one cycle, the
minibatch number and ``MB_COUNT`` increment, and the finished flags and
``STATUS.MB_ACTIVE`` clear. Every lookup of the next minibatch sees the cleared
bits. ``CTRL.ENABLE`` does not take part in the end.

Pending bits and the bank pipeline are not visible at the ports, so the end is
seen there as ``req_ready`` rising on every finished lane that ``CTRL`` opens.
When the last event that the end waits for is a fill-done, ``req_ready`` is high
again at the 5th clk_core edge after that fill-done transfers. When it is a
response, ``req_ready`` is high again at the 2nd edge after that response
transfers.

The end waits for every response, so a response lane held not ready keeps the
minibatch open (design review R3). A fill-done that never arrives also keeps it
open, and a core reset is the recovery. An empty lane is finished by a write to
``LANE_DONE``.

The sampler must not send requests of minibatch N+1 until the gather engine has
read every slot of minibatch N. The block ends the minibatch when the responses
have transferred, and a miss of minibatch N+1 may then evict a slot of minibatch
N that the gather engine has not read yet.

2.8  Invalidation
-----------------

A write to ``INVAL_ID`` invalidates the way that holds that ID, and a write to
``INVAL_ALL`` invalidates every way of every set. Pinned and pending ways are
skipped and counted in ``INVAL_SKIPS``. An invalidated way is written as zero
(tag, valid, reference and parity all 0), as the walk writes it.

An invalidation runs as operations in the bank queues, in order with the
lookups. ``INVAL_ID`` takes one operation, and ``INVAL_ALL`` takes 128 in each
bank. The lanes are held at the intake while the operations are injected, so all
operations of one invalidation take consecutive places in the order of each
bank, and a lookup is performed either before all of them or after all of them.
``STATUS.INVAL_BUSY`` is set when the write is performed and clears when the last
operation has left its bank. Invalidation operations are not lookups, do not
count in ``LOOKUPS`` and do not hold the minibatch end.

An invalidation treats a way that fails parity as invalid, as a lookup does.
``INVAL_ID`` does not match the way even when its stored tag equals the ID's
tag, and ``INVAL_ALL`` does not select it. The way is therefore not written and
not counted in ``INVAL_SKIPS``, whether it is pinned or not. It keeps its
contents and its parity failure until a lookup allocates it or the walk after a
core reset writes it to zero, so an invalidation does not clear a parity
failure. The outcomes for such a way are given below. The other ways of the set
are invalidated or skipped as described above.

==========================================  =========================================  =================
Operation                                   Way that fails parity                      ``PARITY_ERRORS``
==========================================  =========================================  =================
``INVAL_ID`` of the ID stored in the way    not matched, unchanged, not counted in     +1
                                            ``INVAL_SKIPS``
``INVAL_ALL``                               unchanged, not counted in                  +1 for each set
                                            ``INVAL_SKIPS``                            of each bank
                                                                                       that holds one
later lookup of the ID stored in the way    never hit                                  +1
later lookup that misses in the set         victim as an invalid way, after every      +1
                                            lower invalid way, with evicted-valid 0.
                                            Once allocated it passes parity
==========================================  =========================================  =================

At the partition the operation's result has ``res_parity_error`` at 1, and
``res_inval_skips`` does not count the way.


3  Registers
============

3.1  Register map
-----------------

The registers are listed below. Addresses are byte addresses, and every register
is one 32-bit word. The reset values are taken at a core reset, and a fabric
reset changes no register.

=========  =================  ======  ==================================================
Address    Name               Access  Content
=========  =================  ======  ==================================================
``0x000``  ``CTRL``           RW      enable and lane enables
``0x004``  ``STATUS``         RO      busy flags, minibatch state
``0x008``  ``LANE_DONE``      WO      finish empty lanes
``0x00C``  ``INVAL_ID``       WO      invalidate one ID
``0x010``  ``INVAL_ALL``      WO      invalidate every set
``0x014``  ``MB_COUNT``       WC      minibatches ended
``0x020``  ``LOOKUPS``        WC      lookups that left the banks, merged lanes once
``0x024``  ``HITS``           WC      lookups with hit = 1
``0x028``  ``MISSES``         WC      lookups that allocated a way
``0x02C``  ``BYPASSES``       WC      lookups answered bypass
``0x030``  ``MERGES``         WC      requests merged into another lane's lookup
``0x034``  ``FILL_DROPS``     WC      fill-dones dropped
``0x038``  ``PARITY_ERRORS``  WC      operations that met a parity failure
``0x03C``  ``INVAL_SKIPS``    WC      ways an invalidation skipped
``0x080``  ``CONFIG``         RO      sizes and identification
=========  =================  ======  ==================================================

RW registers read back what was written. RO registers ignore writes. WO registers
read 0. A WC register reads its count, and any write sets it to 0 whatever the
data. Reserved bits read 0 and ignore writes. Every other address, ``0x040``
included, reads 0 and ignores writes, with an OKAY response.

3.2  CTRL
---------

``CTRL`` holds the bits below.

=====  ==========  ======  =====  ==================================================
Bits   Field       Access  Reset  Description
=====  ==========  ======  =====  ==================================================
0      ENABLE      RW      0      1 lets the request lanes accept requests
3:1    reserved    RO      0
7:4    LANE_EN     RW      4'hF   lane n takes requests and counts for the
                                  minibatch end
31:8   reserved    RO      0
=====  ==========  ======  =====  ==================================================

A lane accepts a request only while ``ENABLE`` is 1, its ``LANE_EN`` bit is 1,
it is not finished and it has room. Clearing either bit stops new requests only.
Requests already accepted are answered and their misses emitted.

3.3  STATUS
-----------

``STATUS`` holds the bits below.

======  =============  ======  =====  ==============================================
Bits    Field          Access  Reset  Description
======  =============  ======  =====  ==============================================
0       INIT_BUSY      RO      1      the walk is running. On the base revisions
                                      every access is answered ERROR then and
                                      returns no data. On the ECO 2 revisions a
                                      read of ``STATUS`` returns 1 while the
                                      bridge sees core busy (section 4.4)
1       INVAL_BUSY     RO      0      an invalidation is in progress
2       MB_ACTIVE      RO      0      a request of the current minibatch has been
                                      accepted
3       reserved       RO      0
6:4     MB_NUMBER      RO      0      current minibatch number modulo 8
7       reserved       RO      0
11:8    LANE_FINISHED  RO      0      lane n is finished for the current minibatch
12      PENDING_ANY    RO      0      some pending bit is set in some bank
31:13   reserved       RO      0
======  =============  ======  =====  ==============================================

3.4  LANE_DONE, INVAL_ID and INVAL_ALL
--------------------------------------

The write-only registers hold the bits below. Each reads 0.

=============  ======  ========  ==================================================
Register       Bits    Field     Write
=============  ======  ========  ==================================================
LANE_DONE      3:0     LANE      1 in bit n finishes lane n for the current
                                 minibatch, as if its last request had
                                 transferred. 0 has no effect
LANE_DONE      31:4    reserved  ignored
INVAL_ID       31:0    ID        queues an invalidation of that ID in its bank.
                                 ERROR while ``INVAL_BUSY`` is 1
INVAL_ALL      0       START     1 queues the invalidation of every set of every
                                 bank. ERROR while ``INVAL_BUSY`` is 1. 0 has no
                                 effect
INVAL_ALL      31:1    reserved  ignored
=============  ======  ========  ==================================================

3.5  Counters
-------------

Every counter, ``MB_COUNT`` and ``LOOKUPS`` to ``INVAL_SKIPS``, holds the field
below.

=====  =====  ======  =====  ===================================================
Bits   Field  Access  Reset  Description
=====  =====  ======  =====  ===================================================
31:0   COUNT  WC      0      events since the last clear, wrapping at 2^32
=====  =====  ======  =====  ===================================================

A counter adds every event of a cycle. ``LOOKUPS``, ``HITS``, ``MISSES``,
``BYPASSES``, ``FILL_DROPS`` and ``PARITY_ERRORS`` take up to one event a bank in
a cycle, ``MERGES`` up to 3 and ``INVAL_SKIPS`` up to 8 a bank. ``LOOKUPS`` equals
``HITS`` + ``MISSES`` + ``BYPASSES``, and the accepted requests equal
``LOOKUPS`` + ``MERGES``. A counter is updated a few cycles after the response or record that
reports its event, so a testbench compares counters only when the block has been
quiet for 16 clk_core cycles. Events of the cycle in which a clearing write is
performed may be counted or lost.

3.6  CONFIG
-----------

``CONFIG`` holds constants, given below. With ``WAYS`` = 8 it reads
``0x4854_8048``.

======  =====  ======  =========  =================================================
Bits    Field  Access  Value      Description
======  =====  ======  =========  =================================================
3:0     WAYS   RO      8          ways per set
7:4     BANKS  RO      4          banks
15:8    SETS   RO      128        sets per bank
31:16   ID     RO      16'h4854   block identification
======  =====  ======  =========  =================================================


4  AHB-Lite
===========

4.1  Transfers
--------------

The bridge is an AHB-Lite slave on ``clk_fabric``. A transfer starts with an
address phase in which ``ahb_hsel`` is 1, ``ahb_htrans`` is NONSEQ or SEQ and
``ahb_hready`` is 1. SEQ is served as NONSEQ, so a burst is a series of single
accesses. IDLE and BUSY get a zero-wait OKAY. The responses are given below,
checked in the order of the table.

=========================================================  ======================
Condition                                                  Response
=========================================================  ======================
``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]``     ERROR, no access
other than 0
read of ``STATUS`` while the bridge sees core busy, on      OKAY, no access,
the ECO 2 revisions (section 4.4)                          ``32'h0000_0001``
the core is in reset or in the walk (core busy)            ERROR, no access
write to ``INVAL_ID`` or ``INVAL_ALL`` while               ERROR, no effect
``INVAL_BUSY`` is 1
any other access, unmapped addresses included              OKAY
=========================================================  ======================

An ERROR takes two cycles. In the first ``ahb_hresp`` is 1 and
``ahb_hreadyout`` is 0, and in the second both are 1. On the ECO 2 revisions the
second cycle follows the first even when a fabric reset starts between them
(section 5.4). ``ahb_hrdata`` is defined only in the cycle that ends an OKAY
read. Reads have no side effects.

4.2  Bridge
-----------

Every register lives in the core domain. The bridge carries one access at a time
across a four-phase handshake with held data.

1. The bridge captures the address phase. In the data phase, once request and
   acknowledge are both low, it loads the address, write flag and write data into
   the held registers and raises its request. The held registers load at no
   other time.
2. The core performs the access once on each rising edge of its synchronized
   request, loads the held read data and error flag, and raises its acknowledge.
3. The bridge sees the synchronized acknowledge, ends the data phase with the
   held response, and drops its request.
4. The core drops its acknowledge when it sees the request low. The bridge starts
   no other access until it has seen the acknowledge low.

The bridge holds ``ahb_hreadyout`` low until the data phase ends. The number of
wait states depends on the phase of the two clocks and is not fixed. With both
clocks at their nominal periods an access ends within 20 clk_fabric cycles of its
address phase, the wait for a previous access's acknowledge to fall included.

4.3  Core busy
--------------

The core is busy from the close of its ports at a core reset until the end of the
walk. The busy level is synchronized into the fabric domain. When the bridge sees
it, before or while it waits for the acknowledge, it drops its request, answers
ERROR and waits for the acknowledge to be low before the next access. The core
performs no access while it is busy.

As built, ``STATUS.INIT_BUSY`` therefore never reads as 1, because a read of
``STATUS`` during the walk ends ERROR and returns no data. Software learns that
the walk has ended by polling ``STATUS`` until a read ends OKAY. That read
returns ``INIT_BUSY`` as 0, and from then on the registers take writes, so
``CTRL.ENABLE`` can be set. ``fill_ready``, which rises at the end of the walk,
gives the same information to hardware outside the block.
This paragraph describes the base revisions. The ECO 2 revisions answer a
read of ``STATUS`` during the walk as section 4.4 describes.

4.4  STATUS during the walk (ECO 2)
-----------------------------------

On the ECO 2 revisions a read of ``STATUS`` during the walk ends OKAY and
returns ``32'h0000_0001``, which is ``INIT_BUSY`` 1 with every other field at
its reset value. The bridge gives this answer itself, from the core busy level
that it already synchronizes, and the core performs no access. Every other
access while the bridge sees core busy still ends ERROR, with no effect. Once
the bridge no longer sees core busy, every access is served as on the base
revisions.

The bridge answers a read of ``STATUS`` itself in any data-phase cycle in which
it sees core busy before it has started the access, including cycles in which it
waits for the previous access's acknowledge to fall, and in any cycle in which it
waits for the acknowledge of the read itself. If the acknowledge reaches the
bridge no later than core busy, the read returns the value that the core read.
The core's reply registers have no reset and change only at an access, so that
value is not disturbed by the core reset. Like an OKAY from the core, the answer
ends the data phase after wait states, and like an ERROR it takes the bridge back
to idle without a handshake, so the next access may start in the following cycle.
The outcomes around the edges of the busy level are given below, and every case
in the table ends OKAY. A read of ``STATUS`` still ends ERROR when it is
misaligned or not a word, or when a fabric reset abandons it (section 5.4).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Read of ``STATUS``
     - Returns
   * - address phase after the core reset's A4 edge, until ``fill_ready`` rises
       at the end of the walk
     - ``INIT_BUSY`` 1, other fields 0
   * - address phase 4 or more clk_fabric cycles after ``fill_ready`` rises
     - the core's value, with ``INIT_BUSY`` 0
   * - address phase in the 4 clk_fabric cycles after ``fill_ready`` rises
     - either of the two above
   * - in progress when a core reset alone starts, with the core's acknowledge
       seen by the bridge before core busy
     - the value the core read
   * - in progress when a core reset alone starts, with core busy seen first
     - ``INIT_BUSY`` 1, other fields 0
   * - first address phase taken after the R4 edge of a fabric reset alone
       that ends during the walk
     - ``INIT_BUSY`` 1, other fields 0

A testbench that cannot place the reset's A4 edge exactly accepts, for a read
of ``STATUS`` whose data phase is open when ``rst_core_n`` falls or whose address
phase comes between that fall and A4, either the value from before the reset or
``32'h0000_0001``, always with OKAY.

A fabric reset alone during the walk abandons the access in flight. A data phase
still open at the fabric domain's A3 edge ends ERROR after the release, as in
section 5.4, and one that would end at the edge before it can also end OKAY. An
address phase taken after the R4 edge is served normally, so during the walk a
read of ``STATUS`` then returns ``32'h0000_0001``. The busy synchronizer has no
reset, so the first read after the release already sees core busy.

ECO 2 adds gates and no flop, so the scan chains and shift mode are unchanged.
The next states that the bridge's state, response and reply registers capture
do change, so test patterns are generated again for the ECO 2 revisions.


5  Resets
=========

5.1  Assertion and release
--------------------------

Each reset pin passes through two synchronizer stages on assertion and on
release, so that no port changes between clock edges. The events of an assertion
are listed below for the core domain. A1 is the first edge at which the first
stage holds the pin low, and it comes one or two edges after the pin falls. An
event happens at the edge named, so a port that closes or opens there changes in
the cycle after it.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
A1     first stage low
A2     second stage low
A3     ``close`` and the logic reset go high. From here every core valid and
       ready output is low, so no transfer happens at A4 or later
A4     core flops take their reset values, and the partitions' reset flop in the
       top goes high
A5     the partitions' port register goes high
A6     partition flops take their reset values, ``init_busy`` goes high
A7     the top's walk flag is high, and the walk holds the ports closed
=====  ==========================================================================

A transfer at A3 or earlier completes at the port and is then lost with the rest
of the state. The fabric domain follows the same steps to A4, where the bridge
takes its reset values. The AHB-Lite port from A3 to R4 is specified in
section 5.4.

The events of a release are listed below. R1 is the first edge at which the
first stage holds the pin high, one or two edges after the pin rises.

=======  ========================================================================
Edge     Event
=======  ========================================================================
R2       second stage high
R3       the logic reset goes low, so R4 is the first functional edge
R4       ``close`` goes low and the fabric ports open. The core ports stay
         closed because the walk flag is high
R6       first functional edge of the partitions, the walk starts
R6 on    128 rows written, one a cycle, in every bank
R136     ``core_busy`` falls and the core ports open, so ``fill_ready`` rises.
         The request lanes stay closed until software sets ``CTRL.ENABLE``
=======  ========================================================================

A testbench waits for ``fill_ready`` rather than counting. The core ports open
within 150 clk_core cycles of the pin rising.

5.2  Minimum lengths
--------------------

A reset must stay asserted at the pin until its assertion has reached the last
flop of its domain, so that every flop has been reset and the core ports are held
closed by the walk before the release starts down the same path. The counts are
given below, from the pin's fall, with the clock running.

=================================================  ========  ==========
Step                                               Core      Fabric
=================================================  ========  ==========
to the first edge that holds the low pin           2         2
second synchronizer stage                          1         1
``close`` and logic reset flops                    1         1
logic reset applied                                1         1
partitions' port register (the top flop is the     1
previous step)
partition flops reset, ``init_busy`` high          1
top's walk flag                                    1
Needed                                             8         5
Margin                                             4         3
Minimum length                                     12        8
=================================================  ========  ==========

``rst_core_n`` must be low for at least 12 clk_core cycles and ``rst_fabric_n``
for at least 8 clk_fabric cycles, with the clock of the domain running. The core
count also covers a second condition. The top's walk flag must be high before
the top's ``close`` falls at R4, which needs the first stage to hold the pin low
at three edges, a pin low for about 5 cycles. A shorter core reset could open the
core ports for a few cycles while the partitions are still entering reset.

The fabric count also covers the core side of the handshake. When the reset
drops a request, the core raises its acknowledge for it no later than the 3rd
clk_core edge after the request falls, and the acknowledge is low from the 4th
edge on. Within the clock window of section 1.1 this ends before the fabric
domain's R4 edge, so the first access after the release never takes that
acknowledge as its own.

5.3  Core reset alone
---------------------

A core reset resets the datapath, the registers and counters and the partitions.
Every request, response, miss record and fill state in the block is lost,
together with the tag contents, which the walk writes invalid. ``CTRL.ENABLE``
becomes 0, so the request lanes stay closed after the walk until software sets
it. From A3 to the end of the walk every core port refuses transfers, and the
bridge answers every register access with ERROR, except a read of ``STATUS`` on
the ECO 2 revisions (section 4.4). The fabric domain keeps running.

5.4  Fabric reset alone
-----------------------

A fabric reset resets the bridge and abandons an access in flight. The core
keeps running, and its registers keep their values. An address-phase tracker
without reset follows the bus at every edge with ``ahb_hready`` high, so the
bridge knows in every cycle of the reset whether a data phase of this slave is
open. Such a data phase follows an address phase, sampled at an edge with
``ahb_hready`` high, in which ``ahb_hsel`` is 1 and ``ahb_htrans`` is NONSEQ or
SEQ, and it ends at the next edge with ``ahb_hready`` high.

On the ECO 2 revisions the port behaves as follows from the A3 edge, at which
``close`` rises, to the R4 edge.

* In every cycle in which no data phase of this slave is open,
  ``ahb_hreadyout`` is 1 and the port answers OKAY. This covers IDLE and BUSY
  transfers addressed to the block, transfers to other slaves, and no transfer.
* An open data phase of this slave is held with ``ahb_hreadyout`` at 0 until
  the release, and the bridge answers it with the two-cycle ERROR in the first
  two cycles after R4. This covers an access that the reset abandoned and an
  address phase taken with ``ahb_hready`` high at any edge from A3 to R4.
* An ERROR whose first cycle (``ahb_hresp`` 1, ``ahb_hreadyout`` 0) was given in
  the cycle before A3 is completed with its second cycle (both 1) in the cycle
  after A3, because it performs no access.
* ``ahb_hresp`` is 0 in every other cycle.

The base revisions hold ``ahb_hreadyout`` and ``ahb_hresp`` at 0 from A3 to R4,
and answer an open data phase with ERROR after R4 in the same way.

An address phase taken at the R4 edge or earlier is answered with ERROR, and
one taken at a later edge is served normally. Counted from the first
clk_fabric edge at which ``rst_fabric_n`` is high, an access taken at the 4th
edge or earlier ends ERROR, one taken at the 6th edge or later is served, and
one taken at the 5th edge may end either way. A data phase held by a long fabric
reset stalls the bus until two cycles after R4, so the fabric reset must be
timed by hardware and never released by a master that is waiting on this block.

At power-up ``state`` and ``resp_q`` take their reset values at A4 and the
tracker takes its first value at the first edge with ``ahb_hready`` high. Until
both have happened, ``ahb_hreadyout`` and ``ahb_hresp`` of the ECO 2 revisions
are undefined. The tracker also holds a data phase that the master abandons when
it is reset together with the block. The system must therefore drive
``ahb_hready`` high for at least one clk_fabric cycle, with no transfer to the
block in its address phase, during the power-up fabric reset and during every
fabric reset that also resets the bus master or the interconnect. That
``ahb_hready`` must come from the interconnect, as it does while no data phase
is open, and not from ``ahb_hreadyout``, so a bus that returns the block's own
``ahb_hreadyout`` as ``ahb_hready`` is not supported. A fabric reset of the
block alone needs no such rule, because the tracker then follows the bus.

The held address and data have no reset and load only when request and
acknowledge are both low, so an access that the core is performing when the
fabric reset arrives completes on correct data. An abandoned write therefore
takes effect once or not at all.

5.5  Both resets
----------------

Each domain behaves as when reset alone. The two resets may assert and release in
any order and at any time relative to each other. Register accesses are answered
normally once both domains are out of reset and the walk has ended.


6  Collisions and ordering
==========================

The outcomes wherever two requests meet on one address or resource are given
below. Where the table says that the order is free, a testbench must accept every
outcome that one of the allowed orders gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Equal IDs on different lanes that reach the intake in the same cycle
     - Merged into one lookup. Every merged lane reports that lookup's outcome
       and slot, one miss record at most is emitted, and ``MERGES`` counts the
       lanes beyond the first. Requests with equal IDs that transfer at the same
       edge are always merged when they are on lanes whose earlier requests
       have all had their responses transferred at or before that edge.
   * - Equal IDs on different lanes that are not merged
     - Two lookups in a free order (section 2.2). If the first allocates, the
       second reports a hit on the same slot with pending = 1, unless the slot's
       fill-done came first. If the first bypasses, so does the second.
   * - Equal IDs on consecutive requests of one lane
     - Two lookups in request order, with the outcomes of the row above.
   * - The same set on consecutive cycles in one bank
     - The second operation sees the row, pin and pending bits that the first
       wrote. Outcomes equal those of performing the two one after the other.
   * - Fill-done and a lookup of the same set
     - In the bank, a lookup presented in cycle t sees a fill-done presented in
       cycle t + 2 or earlier (section 1.3). At the ports, a hit on the filled way
       reports pending = 0 if the fill-done transferred no more than 3 cycles
       after the request, and pending = 1 if it transferred after the response.
       Between these either value is correct. The fill-done never changes a
       victim choice or a bypass, because the filled way stays pinned.
   * - Invalidation and lookups
     - In queue order (section 2.8). A lookup whose request transfers after the
       invalidating write's data phase has ended is performed after the
       invalidation. A lookup whose response transferred before that write's
       address phase is performed before it. For any other lookup the order is
       free.
   * - Minibatch end and held responses
     - The end waits until every response of the minibatch has transferred, so a
       lane held not ready keeps the minibatch open and no pin clears under a
       response still held (design review R3).
   * - Fill-done for a slot that is not pending, repeated, with a way at or above
       ``WAYS``, or stale after a core reset
     - Dropped and counted in ``FILL_DROPS`` (section 2.6). A stale fill-done for
       a slot allocated again after the reset clears its pending bit, which the
       integration rules prevent (design review R4).
   * - Register access and a core reset
     - An access whose acknowledge reached the bridge before it saw core busy
       ends OKAY, and a write is then undone by the reset. Any other access ends
       ERROR and has no effect. Every access during the walk ends ERROR. An access
       whose address phase comes 4 or more clk_fabric cycles after ``fill_ready``
       rises is served normally, and an earlier one may end either way. On the
       ECO 2 revisions a well-formed read of ``STATUS`` ends OKAY in every one
       of these cases (section 4.4).
   * - Register access and a fabric reset
     - The abandoned access gets no OKAY. If its data phase is still open when
       the bridge leaves reset, it is answered ERROR. The core performs it once or
       not at all. On the ECO 2 revisions an ERROR whose first cycle came before
       A3 is completed instead (section 5.4). The first access after the release
       is served normally, possibly after wait states until the abandoned
       access's acknowledge has fallen.
   * - Write to ``INVAL_ID`` or ``INVAL_ALL`` while ``INVAL_BUSY`` is 1
     - ERROR, no effect. The running invalidation continues.
   * - ``CTRL.ENABLE`` cleared while requests flow
     - No request transfers after the clearing write's data phase has ended.
       Requests already accepted are answered and their misses emitted. The lane
       finished flags and the minibatch state are kept, and the minibatch may end
       while ``ENABLE`` is 0. Setting ``ENABLE`` again resumes.
   * - A lane disabled in ``LANE_EN`` in mid-minibatch
     - The lane accepts no request after the write's data phase has ended and no
       longer counts as required for the end. Its accepted requests are answered
       and still hold the end until their responses transfer. Its finished flag
       is kept, and enabling it again in the same minibatch makes it count again.
   * - ``LANE_DONE`` for a lane that is already finished, or with bit 0
     - No effect.

7  Bench figures
================

The testbench prints each figure as a line ``FIGURE <name> <value>``. The
figures are measured as defined below.

``unloaded_latency_cycles``
   The number of clk_core rising edges from the edge at which a request
   transfers (``req_valid`` and ``req_ready`` high) to the first edge at which
   ``rsp_valid`` is high for it. It is measured with the block otherwise idle
   (no request outstanding, empty miss stream) and ``rsp_ready`` high, on every
   lane, and the figure is the largest value seen. It is 9 by design (plan.rst,
   section 2.2), against the limit of 10.

``lookups_per_cycle``
   The requests accepted in the measured window divided by the clk_core cycles
   in the window. Merged lanes count once per lane. The window starts at the
   edge at which the first request of the first measured minibatch transfers and
   ends at the edge at which the last request of the last measured minibatch
   transfers, and the cycles are the edges from the first to the last, both
   included. The minibatch-end gaps inside the window count.

``hit_pct``
   100 times the responses with ``rsp_hit`` = 1 divided by all responses to the
   requests of the measured window, both counted per lane at the response ports.
   A hit on a way whose fill is outstanding counts as a hit, and a bypass as a
   non-hit.

The workload run sends hashed IDs in minibatches of 400 requests a lane, drawn
from a hot set of 1,000 IDs that the first minibatch loads and mixed with new IDs
for 70% to 75% hits. Every lane is valid in every cycle, every ``rsp_ready`` and
``miss_ready`` is high, and each fill-done is returned 2 to 10 cycles after its
record. The first minibatch is not measured. The gather engine model reads each
slot as soon as its response and fill are in. Every slot of a minibatch is
therefore read before the minibatch ends, which satisfies the rule of
section 2.7.
