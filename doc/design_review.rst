=======================
Hoorn-TAG design review
=======================

The plan was reviewed by working concrete cases through it and recomputing its
budgets. Each row below gives a fault with its failing case, its severity, the
fix now in the specification or the reason for none, and the run or check that
covers it. Rows R1 to R9 come from the review of the plan before design work.
Rows S1 to S5 come from a second review of the reset and register scheme, whose
decisions replace part of the fix for R5. Rows S6 to S11 come from a review of
the signed-off wide layout and its flow. Rows P1 to P12 come from a review of the
narrow revision's placement plan (plan.rst, section 6.7) against the
specification and the plan alone. Rows E1 to E13 come from a review of
functional ECO 1, given only the specification, the RTL patch and the ECO's
plan (plan.rst, section 6.9). Rows E14 to E18 come from a review of functional
ECO 2, given only the specification, integration.rst section 3, the two RTL
patches and the ECO's plan (plan.rst, section 6.9, with its register list and
flow/common/functional_eco.tcl), and from simulations of the patched top. No
target was relaxed.


1  Findings
===========

The findings and their fixes are listed below. Runs are named by their bench
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 4 credits a bank, held 5 cycles by a hit and 6 by a miss (5.3 on
       average at 70% hits), a bank issues at most 0.755 lookups a cycle, 3.02
       for four perfectly balanced banks. Hashed traffic is uneven, so the
       workload falls below 3.0.
     - serious
     - 8 credits and an 8-entry miss buffer a bank, whose entries hold the
       victim tag rather than the ID, and bank queues that take four writes a
       cycle. The loop is derived in plan.rst, sections 2.4 and 2.5.
     - ``+test=workload`` (``lookups_per_cycle`` at 70% to 75% hits),
       ``+test=hot_bank``
   * - R2
     - Pin and pending were read in B0 in the stage table but in B1 in the text.
       Lookup A (ID X, set S) misses in cycle 6, B goes to another set, and C
       (ID X) reads the flags in B0 before A's write and corrects only for B. C
       then answers hit without pending while the fill is outstanding, or
       allocates A's way again.
     - serious
     - Pin and pending are read and registered in B1 and corrected in B2 for the
       previous update and for a fill-done or clear of the same cycle (plan.rst,
       section 2.3).
     - ``model/bank_pipeline.m`` (``make model``), ``+test=abc_sequence``
   * - R3
     - ``rsp_ready[0]`` is held low while lane 0's reorder buffer holds a hit on
       (bank 1, set 9, way 3). The end clears the pins, a miss of the next
       minibatch evicts way 3, and lane 0 then delivers a slot that belongs to
       another ID.
     - serious
     - The end also waits until every response of the minibatch has transferred
       (interface.rst, section 2.7).
     - ``+test=held_response``, ``model/protocol.m``
   * - R4
     - After a core reset the loader still returns fill-dones for records taken
       before it. A count of outstanding fills wraps and holds every later
       minibatch open, and a stale fill-done clears the pending bit of a way
       allocated after the walk, so hits report the slot filled before it is.
     - serious
     - A fill-done whose slot is not pending, or whose way is not below
       ``WAYS``, is dropped and counted. No fill is outstanding when no pending
       bit is set. A core reset clears ``ENABLE``, and the loader drops this
       channel's outstanding misses before software sets it (integration.rst,
       section 2).
     - ``+test=fill_errors`` (slot not pending, repeated fill-done, fill-dones
       after the walk)
   * - R5
     - ``rst_core_n`` falls 0.2 ns before an edge while ``req_valid[0]`` and
       ``req_ready[0]`` are high. ``req_ready`` comes from a synchronous-reset
       flop and stays high through that edge, so the sampler sees a transfer
       that the reset discards. Gated pin, pending and reorder flops do not reset
       while their clock gates are closed, so random pending bits can hold the
       first minibatch open.
     - serious
     - A close flag takes every ready and valid output low one cycle before the
       logic resets. Every clock gate is enabled during reset. The partitions
       take the reset through one port register, and the minimum lengths count
       every stage (interface.rst, section 5.2). The asynchronous assertion of
       the first synchronizer stage in this fix was superseded by the
       synchronous assertion of S4.
     - ``+test=resets`` (each reset in each cycle of a transfer and of a register
       access, from a random start), four-state simulation after reset
   * - R6
     - The top balanced its own flops to the partition clock pins within 50 ps,
       but partition flops arrive 150 to 250 ps after the pins, a spread of about
       200 ps against the limit of 100 ps.
     - serious
     - The partition closes to 200 ps +/- 20 ps of insertion at SS, stated in its
       timing view with its FF value, and the top balances its flops to the pin
       arrival plus that figure. Skew splits 50 ps top, 40 ps partition and 10 ps
       window, and insertion is at most 520 ps (plan.rst, section 5.3).
     - flat timing script (insertion and skew over every flop of both levels, at
       SS and FF)
   * - R7
     - Four upright macros (33.6 um) along the 78 um edge away from the spine
       need 134 um, and rotated, their M4 pins face the wrong way. The 52% start
       was met only by leaving the macros out: (2,310 + 1,124) / 7,644 = 45%.
     - serious
     - A row along the partition's outer long edge with 14 um alleys, or two
       columns of two, judged at placement. The core is sized at 52% with the
       macros counted (plan.rst, sections 6.1 and 6.5).
     - ``scripts/check_floorplan.tcl`` (utilization, macro orientation, pin
       sides, keep-outs), the placed partition's picture
   * - R8
     - With frozen partitions the height stays, so a die of 282 / 176 = 1.60
       becomes 254 / 176 = 1.44 in the narrow revision, where every target must
       still hold.
     - serious
     - The wide die is about 1.68:1 and the narrow one about 1.51:1, both within
       6% of 1.6:1 (plan.rst, section 6.2).
     - ``scripts/check_floorplan.tcl`` on both revisions
   * - R9
     - Reorder buffers of 32 entries, eight-deep queues and miss buffers take
       about 4,500 scan flops, near the top's whole area share at 0.11 um2 a
       cell.
     - minor
     - 16 reorder entries a lane unless the workload run shows reorder stalls.
       The top's area is planned at 0.2 um2 a cell. The count is corrected,
       never padded or cut.
     - cell count at first synthesis (runs/)
   * - S1
     - The end waits for responses only. The gather engine reads slot (bank 2,
       set 40, way 1) of minibatch N some cycles after its response. Meanwhile
       the minibatch ends, a miss of minibatch N+1 evicts way 1 and the loader
       refills it, so the gather engine reads another node's feature.
     - serious
     - None in the block, which cannot see the gather engine's reads. An
       interface rule settles it. The sampler sends no request of minibatch N+1
       until the gather engine has read every slot of minibatch N
       (interface.rst, section 2.7, and integration.rst, section 3).
     - the bench's sampler and gather models keep the rule (``+test=workload``),
       ``model/protocol.m`` fails when the rule is broken
   * - S2
     - A fabric reset arrives while the core performs a write to ``CTRL``. The
       reset clears the held address and write data under the core, which then
       writes 0 to ``CTRL`` and clears ``ENABLE`` and ``LANE_EN``.
     - serious
     - The held address, write flag and write data, and the held read data and
       error flag, have no reset and load only when request and acknowledge are
       both low. Only request, acknowledge and state are reset (interface.rst,
       section 5.4).
     - ``+test=resets`` (fabric reset in each cycle of a register access)
   * - S3
     - An AHB-Lite write whose address phase falls in a fabric reset, or whose
       data phase the reset cuts, is answered OKAY when the bridge leaves reset,
       although no write reached the core.
     - serious
     - An address-phase tracker without reset follows the bus in every cycle
       with ``ahb_hready`` high. When the bridge leaves reset with a data phase
       pending, it answers that phase with the two-cycle ERROR, and
       ``ahb_hreadyout`` is released together with the bridge logic.
     - ``+test=resets``, ``+test=registers``
   * - S4
     - With an asynchronous first stage, ``rst_core_n`` falling in mid-cycle
       takes ``req_ready``, ``rsp_valid``, ``miss_valid`` and ``fill_ready`` low
       between edges, inside the neighbours' setup windows, so a neighbour can
       see a transfer that the block did not take.
     - serious
     - Both resets are synchronized on assertion as well as on release, and the
       close flag is a flop, so ports change only at clock edges (interface.rst,
       section 5.1).
     - ``+test=resets``, four-state simulation after reset, crossing check
   * - S5
     - A lane that has no request in a minibatch never transfers ``req_last``, so
       the minibatch never ends and every lane waits.
     - serious
     - The ``LANE_DONE`` register finishes a lane as if its last request had
       transferred (interface.rst, section 3.4).
     - ``+test=registers``
   * - S6
     - On the same routed top the ECO stage reported +64.3 ps of setup slack at
       SS and sign-off +1.4 ps. The report took the worst path of the first
       path group, and the port budgets took the clock arrival before the
       extracted wires were read, 6 to 8 ps off on port paths.
     - serious
     - The report takes the least slack of all groups, and every routed stage
       reads its extraction before and after the constraints. The ECO stage's
       timing comes from a session of its own on the final database.
     - ``make check-eco-correlation-hoorn_tag`` (5 ps), runs/hoorn_tag_eco_1.rst
   * - S7
     - The ECO stage routed every signal net again in each of its four rounds,
       4,908 s of a 3 h 24 min rebuild.
     - minor
     - Rounds stop at the first that changes no net, at most four. A level
       may route only the changed nets (``eco_reroute changed``): a round
       that stops on DRT-1231 lists the stranded pin's net and runs again in
       a new session with it. The narrow top does so; the partition and the
       wide top, signed off with full routing, keep it.
     - runs/hoorn_tag_eco_1.rst, runs/make_signoff_3.rst,
       runs/eco_incremental_2.rst
   * - S8
     - ``repair_design`` in the ECO stage sized a ``BUFx2`` for a 75 um net,
       which then missed the slew limit at 398 ps, because the nets that repair
       created had no wire at all.
     - serious
     - The resizer estimates the nets that it creates or changes from
       placement and keeps the extracted wires of the rest. The upsizing
       rounds are gone.
     - sign-off slew and capacitance checks, runs/make_signoff_3.rst
   * - S9
     - The scan-enable tree grouped flops in chain order, so the fabric chain's
       groups hung from buffers in the spine and the shift-to-fabric path ran
       up the spine and back, 6.8 ps short before an ECO patch.
     - serious
     - The scan stage builds the tree for each clock domain from groups of
       nearby loads. The ECO patch is gone.
     - sign-off setup on the ``scan_en`` paths, runs/hoorn_tag_eco_1.rst
   * - S10
     - runs/signoff.csv held the first top layout's setup and hold slacks
       (12.956 ps, 1.404 ps), not the signed-off ones.
     - minor
     - The file is renewed by ``signoff run --record`` from the final run.
     - runs/signoff.csv, runs/make_signoff_3.rst
   * - S11
     - ``STATUS.INIT_BUSY`` never reads as 1, because every register access
       during the walk ends ERROR.
     - minor
     - None in the frozen RTL. The behaviour as built is stated
       (interface.rst, section 4.3): software polls ``STATUS`` until a read
       ends OKAY. It stays a known weakness (plan.rst, section 8.3).
     - ``+test=resets`` (a read during the walk must end ERROR)
   * - P1
     - ``u_miss_list`` was planned in the east channel, while its four macros
       stand in the spine with their pins on their west edge. Its 320 write and
       read data nets would cross the channel's spine end (243 tracks after the
       adjustment) beside 120 miss-buffer and 14 fill nets, and then go round
       the macro column.
     - serious
     - The miss list's write ports, pointers and read side are placed in the
       spine beside the macros' pin edge. Only the miss-stream port registers
       and the fill-done port stay in the east channel.
     - ``region_units`` of ``check-floorplan-hoorn_tag_narrow``
   * - P2
     - One column of four macros fits the 44.9 um spine, at x = 123.8 to
       132.1 um, and stands across the operation ports of ``u_bank1`` and
       ``u_bank3`` (169 port nets each).
     - serious
     - None in the floorplan. The column stands 12 um clear of the east pair,
       which holds the east banks' port logic and its wires, and the macros
       block M1 to M4 only, so that wires cross the column on M5 to M7. The
       column's place and the layers are now stated in section 6.7.
     - global routing overflow, runs/hoorn_tag_narrow_regions_1.rst
   * - P3
     - The spine's free area of 4,870 um2 could not be reproduced: without cells
       in the 12 um beside the east pair it is at most 4,368 um2.
     - minor
     - The rows in that strip take cells. The free area is the spine's rows
       above the south channel (6,728 um2) less the column with its halo
       (1,752 um2) and the keep-outs beside the partitions, as stated now.
     - ``region_density`` of ``check-floorplan-hoorn_tag_narrow``
   * - P4
     - The track budget counted only the channel mouths. At the spine end of the
       west channel the intake's outputs to the bank queues (at least 154 nets)
       and the invalidation ID (32) cross the spine's edge in the same 243
       tracks.
     - serious
     - The demand at both ends is now stated. The intake stands near the
       spine's end of the channel, so the request bus runs the channel and the
       intake's outputs cross the spine's edge once.
     - global-routing detours, runs/hoorn_tag_narrow_regions_1.rst
   * - P5
     - The spine stood at 83% at global placement with no room for the
       8 to 24% that repair, the tree and hold buffers add. Global routing of
       the tree stage's database then ended with an overflow of 17,566.
     - serious
     - The west and east fences stop 40 um short of the spine, so that the
       spine's cells may spill into the channels' spine ends, and the
       densities are checked again on the final database.
     - runs/hoorn_tag_narrow_regions_1.rst
   * - P6
     - The fences hold only during global placement, and repair, stitching,
       the tree and the ECO rounds may then move or add cells anywhere.
     - serious
     - None in the flow: new cells must be legalized beside their drivers, and
       legalization reaches 27 um. The floorplan check runs on the final
       database and fails on a unit with more than the stated share outside
       its region or a region over its density limit.
     - ``check-floorplan-hoorn_tag_narrow`` in ``make signoff``
   * - P7
     - The south channel's rows reach 40 um beyond the spine on each side,
       which gives 713 um2, not 830.
     - minor
     - The rows under the spine count too (45 um by 6.8 um), as now stated.
     - ``region_density``
   * - P8
     - The clock trunk runs from the pin at the south-west corner, but the
       south channel's rows start at x = 59 um.
     - minor
     - None. The trunk's first buffer stands in the first row, and the
       sign-off insertion and skew of the narrow top are within their limits.
     - ``check-flat-timing-hoorn_tag_narrow``
   * - P9
     - The south channel carries no through bus, yet holds the bridge and
       registers, and ``minibatch_ctrl`` is missing from the table.
     - minor
     - The AHB-Lite pins lie under the spine, so the south channel's part under
       the spine is the one above those pins (section 5.5). The table now names
       every unit of section 2.1.
     - plan.rst, section 6.7
   * - P10
     - The ``close`` register of the core reset gates ``rsp_valid``,
       ``req_ready``, ``miss_valid`` and ``fill_ready`` on three edges, and
       would stand 150 um or more from them in the south channel.
     - minor
     - ``core_close`` is placed in the spine, nearer the three interfaces.
     - port budgets in the sign-off timing
   * - P11
     - The regions held 5,192 um2 against the 5,302 um2 stated, and 5,302 is
       11.6% above section 6.1's 4,751 um2.
     - minor
     - The rest stands in the spare row above the north pair. The 5,302 um2
       count the scan flops, which are larger than the flops of synthesis, and
       the port buffers.
     - ``region_density``
   * - P12
     - Section 6.1 gives the die height as 2 M + 2 H_p + 2 C, over the
       160.65 um of the die, and the spine as 44.9 um against 44.98 um from
       M = 2 um.
     - minor
     - The height is M + 2 H_p + 2 C and a spare row, since the south channel
       starts at the die edge. M is 2.052 um on the site grid, which gives the
       spine of 44.874 um.
     - plan.rst, sections 6.1 and 6.8
   * - E1
     - A core reset alone starts while a ``STATUS`` read waits for its
       acknowledge, and the acknowledge and core busy reach the bridge at the
       same clk_fabric edge. Section 4.4 named only the two orders, and left
       address phases between the reset pin's fall and A4 open.
     - minor
     - The acknowledge wins, and the read returns the value that the core read
       (interface.rst, section 4.4). A testbench accepts either that value or
       ``32'h0000_0001``, with OKAY, for a read open at the pin's fall or with
       its address phase before A4.
     - ``+test=resets`` of the ECO bench: a core reset in each core cycle of two back-to-back reads of ``STATUS`` (46 resets)
   * - E2
     - The core's acknowledge can fall at A4 before the bridge takes the
       reply two clk_fabric edges later, so a reset of the reply registers
       would give neither value of section 4.4.
     - minor
     - None needed. The core's reply registers have no reset and load only at
       an access (rtl/reg_block.v), which section 4.4 now states.
     - ``+test=resets`` of the ECO bench: a core reset in each core cycle of two back-to-back reads of ``STATUS`` (46 resets)
   * - E3
     - A fabric reset that falls while the bridge ends its own answer: the
       edge that decides between OKAY and ERROR was not stated.
     - minor
     - A data phase still open at the fabric A3 edge ends ERROR after the
       release, one that would end at the edge before may end OKAY, and an
       address phase at R4 or later is served (section 4.4).
     - ``+test=resets`` of the ECO bench: a fabric reset from 2 cycles before to 4 after a read's address phase, and reads from the 2nd to the 8th edge after the release
   * - E4
     - The bridge also answers in a LOAD cycle that waits for the previous
       access's acknowledge to fall, which the text ("first cycle of the data
       phase") did not cover.
     - minor
     - Section 4.4 and plan.rst, section 6.9 now name every cycle before the
       access starts and every cycle of the wait for the acknowledge.
     - ``+test=resets`` of the ECO bench: the second of two back-to-back reads waits for the first one's acknowledge to fall
   * - E5
     - Several sentences said "while the core is busy" where the bridge acts
       on the synchronized level, and section 6 promised OKAY without the
       misaligned and abandoned exceptions.
     - minor
     - The sentences now refer to core busy as the bridge sees it, and name the
       exceptions.
     - interface.rst, sections 3.3, 4.1, 4.4 and 6
   * - E6
     - Cases the ECO bench must hold: writes to ``STATUS`` and ``CTRL``
       during the walk, byte and misaligned reads of ``STATUS``, reads of other
       addresses, back-to-back reads, a read right after an ERROR, every
       answer completing, and the first core-served read after the walk.
     - minor
     - Tests in the ECO bench (eco/eco1_bench.patch).
     - ``+test=resets`` of the ECO bench (runs/hoorn_tag_eco1_bench_1.rst)
   * - E7
     - Cones copied by register name would drive the wrong flops if the
       patched synthesis recoded the state register differently, and new
       names could collide with old ones.
     - serious
     - New cells and nets take the prefix ``eco1_``, a leaf missing from the
       released database stops the run, and the equivalence check of
       sign-off compares every register of the final netlist with the
       patched netlist. The first trial, without the IDLE bit, failed it on
       ``u_bridge.state[1]_reg``.
     - ``equiv`` and ``lvs`` of both ECO configurations
   * - E8
     - An unbounded sweep of gates that drive nothing could remove taps,
       fillers, clock-tree cells or flops.
     - serious
     - The sweep starts only at the old D nets of the 37 registers and stops at
       any flop, clock gate, macro or cell that is not a logic gate. The
       frozen check lists exactly the removed gates.
     - ``frozen`` of both ECO configurations
   * - E9
     - The new gates come from the unsized netlist, placed and routed with no
       repair, and the reply path from the core's held data is longer.
     - minor
     - Timing, slew and capacitance are judged on the extracted ECO layouts at
       every corner and mode by sign-off, and the flow's own report after the
       final stage (reports/eco1_slack.txt) is held to it within 5 ps.
     - ``slack``, ``electrical``, ``check-eco-correlation-LEVEL``
   * - E10
     - The reroute set could take in supply nets or, through a router retry,
       clock nets of the frozen tree.
     - serious
     - Supply nets are never in the set. Every kept wire is fixed for the
       detailed router except the signal nets with a pin within 1 um of a new
       cell, and kept clock nets are never freed. A first run without this
       moved a ``clk_fabric`` leaf net, which the second run left as it was.
     - ``frozen`` of both ECO configurations and the change report of runs/hoorn_tag_eco1_layout_1.rst
   * - E11
     - Cells placed at the mean of pins that are themselves new have no
       place, and the windows of freed filler sites may not hold them.
     - minor
     - Places are iterated 20 times from the old pins, the legalizer moves only
       new cells, and every gap is filled again. The largest displacement is
       in the record.
     - ``placement`` and ``drc`` of both ECO configurations, runs/hoorn_tag_eco1_layout_1.rst
   * - E12
     - Figures taken before the run could miss cells that the layout flow
       added to the old cones, and say nothing of fillers and router
       retries.
     - minor
     - The figures are derived from each revision's released database in plan
       mode, and they are tripwires beside the acceptance checks. Fillers are
       reported apart.
     - ``goals`` of both ECO configurations
   * - E13
     - Capture responses of the changed registers differ from release 1.2,
       and a scan mux in front of a plain flop would be bypassed by rewiring
       its D pin.
     - minor
     - Section 4.4 says that test patterns are generated again. The changed
       registers are scan flops whose D pin is the functional input, and the
       chains are unchanged.
     - ``check-scan-shift-LEVEL`` on both ECO databases
   * - E14
     - On a bus whose ``ahb_hready`` is the block's own ``ahb_hreadyout`` (a
       single slave, or an interconnect that keeps its data-phase select on
       the block), the tracker's valid flop can power up at 1. The port then
       holds ``ahb_hreadyout`` at 0 for the whole power-up reset, so
       ``ahb_hready`` never rises, and after R4 it gives the two-cycle ERROR
       although no transfer was made. A later fabric reset that also resets
       the master while a data phase of the block is open does the same,
       because the tracker keeps a data phase that the bus has dropped.
       Section 5.4 says that later resets need no rule. In a simulation of
       the patched top the port gave an ERROR with no data phase open, both
       with the flop set to 1 at power-up and in 6 of 12 reads cut by a
       reset of the block and its master.
     - serious
     - Section 5.4 and integration.rst, section 3, state the rule for every
       fabric reset in which the master or the interconnect is also reset,
       power-up included. While ``rst_fabric_n`` is low, ``ahb_hready`` must
       be high at one clk_fabric edge or more with the master driving IDLE,
       and it must then come from the interconnect (a default slave, or a
       data-phase select that resets to no slave), not from
       ``ahb_hreadyout``. A bus that joins ``ahb_hreadyout`` straight to
       ``ahb_hready`` cannot meet the rule and is not supported. The tracker
       keeps no reset, since it must survive a reset of the block alone.
     - interface.rst, section 5.4, and integration.rst, section 3. No bench
       case resets the master with the block, so the rule is not simulated
       by the project's bench.
   * - E15
     - At power-up the bridge's state register and ``resp_q`` take their
       reset values only at A4, so in the cycle after A3 ``ahb_hresp``
       follows power-up values and, with ``ahb_hreadyout`` high, can show
       the second cycle of an ERROR without its first. Section 5.4 gives
       ``ahb_hresp`` as 0 in that cycle, and the base revisions held both
       ports at 0 from A3. The four-state run checks that cycle but passes on
       the patched RTL, because an unknown ``reset`` takes the functional
       branch and the ``case`` default loads RECOVER at the first edge.
     - minor
     - Section 5.4 says that at power-up both ports are undefined until the
       A4 edge and until the tracker's first value. The master and the
       interconnect are then in reset, and under the rule of E14 the
       interconnect does not take ``ahb_hready`` from the port. No RTL
       change is needed.
     - interface.rst, section 5.4. The four-state run of the patched
       sources passes (184 fabric edges, none unknown) and cannot show the
       case.
   * - E16
     - An address phase taken at R1 to R4, the 1st to 4th clk_fabric edge
       after ``rst_fabric_n`` rises when R1 is the first, ends ERROR with no
       access, and ``ahb_hreadyout`` is high in those cycles, so nothing
       holds it back. On the base revisions a bus that takes ``ahb_hready``
       from the block held such an access until R4 and served it. In a
       simulation of the patched top a read of ``CONFIG`` at the 1st to 4th
       edge after the rise ended ERROR and one at the 5th to 8th ended OKAY,
       on both kinds of bus. The integration notes ask for no wait after
       the fabric reset.
     - minor
     - Section 5.4 and integration.rst, section 3, give the count from the
       pin. Since R1 is one or two edges after the rise, an address phase
       taken at the 6th clk_fabric edge after ``rst_fabric_n`` rises or
       later is served, one taken at the 4th or earlier ends ERROR, and one
       at the 5th may end either way. A master that leaves reset with the
       block waits that long or repeats an access that ended ERROR. The
       last row of the table in section 4.4 names the first address phase
       taken after R4.
     - ``+test=ahb_resets`` and ``+test=resets`` of the ECO 2 bench, whose
       read of ``CONFIG`` with its address phase at each edge from A1 to one
       edge after R4 must end ERROR up to R4 and be served after it
   * - E17
     - An address phase of the block taken while ``rst_fabric_n`` is held
       low is stalled with ``ahb_hreadyout`` at 0 until two cycles after R4,
       however long the reset lasts. A master that holds the reset through
       a reset controller and reads ``STATUS`` before it writes the release
       stalls its own bus, and the release is never written. In a
       simulation a read taken during a reset of 200 cycles waited 183
       cycles and ended ERROR.
     - serious
     - Section 3 of integration.rst states that an access to the block while
       its fabric reset is held stalls the bus until the release. The reset
       must therefore be timed by hardware, or the master that releases it
       must not access the block between assertion and release. The hold
       stays, because an ERROR during the reset would need a flop outside
       the reset to sequence its two cycles, and the ECO adds no flop.
     - integration.rst, section 3 (a system rule, outside the block's
       bench)
   * - E18
     - The ECO 2 sources take eco/eco1_bench.patch and no bench patch of
       ECO 2, so the bench still fails every cycle with ``ahb_hreadyout``
       high inside its estimate of the fabric reset, and after the first
       fabric edge of a reset with ``test_mode`` set. On the patched RTL,
       ``+test=resets`` stopped after 20 errors ("ahb_hreadyout high during
       fabric reset") in its first three fabric resets, the power-up reset
       included. No case checks the behaviour of section 5.4.
     - serious
     - None in the specification. eco/eco2_bench.patch replaces both checks
       by a monitor of the rules of section 5.4 on every fabric edge (every
       ERROR in two cycles, the port ready with no data phase open and no
       data phase ending OKAY between close and R4) and adds
       ``+test=ahb_resets``, which ``+test=resets`` also runs: resets of
       minimum length on an idle bus and through IDLE transfers, a read held
       through the reset, and a misaligned read with the pin stepped in
       quarter cycles around its address phase. Resets in each cycle of a
       write, and a core reset during a fabric reset, are not among its
       cases.
     - ``+test=ahb_resets`` and ``+test=resets`` of both ECO 2
       configurations (runs/hoorn_tag_eco2_bench_1.rst)
