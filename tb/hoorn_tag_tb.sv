// ============================================================================
// hoorn_tag_tb.sv  Self-checking top-level testbench of Hoorn-TAG
// ============================================================================

`timescale 1ns/1ps

module hoorn_tag_tb;

  import hoorn_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Transfers sampled at the first three core or fabric edges after a reset
  // pin falls are still legal: two synchronizer stages and the close register.
  // After the fabric pin rises the bridge opens at the fourth edge, so an
  // address phase sampled at the fifth must be served.
  localparam int CORE_CLOSE_EDGES     = 3;
  localparam int FABRIC_CLOSE_EDGES   = 3;
  localparam int FABRIC_RELEASE_EDGES = 5;
  localparam int CORE_RESET_MIN       = 12;
  localparam int FABRIC_RESET_MIN     = 8;
  localparam int WALK_CYCLES          = 128;
  localparam int WALK_OPEN_LIMIT      = 150;
  localparam int LATENCY_LIMIT        = 10;

  // The walk ends at the 136th core edge after the first one that samples the
  // released pin, so the core ports must still be closed at that edge.
  localparam int CORE_OPEN_EDGE       = 137;

  localparam bit [11:0] REG_CTRL          = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_LANE_DONE     = 12'h008;
  localparam bit [11:0] REG_INVAL_ID      = 12'h00C;
  localparam bit [11:0] REG_INVAL_ALL     = 12'h010;
  localparam bit [11:0] REG_MB_COUNT      = 12'h014;
  localparam bit [11:0] REG_LOOKUPS       = 12'h020;
  localparam bit [11:0] REG_HITS          = 12'h024;
  localparam bit [11:0] REG_MISSES        = 12'h028;
  localparam bit [11:0] REG_BYPASSES      = 12'h02C;
  localparam bit [11:0] REG_MERGES        = 12'h030;
  localparam bit [11:0] REG_FILL_DROPS    = 12'h034;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h038;
  localparam bit [11:0] REG_INVAL_SKIPS   = 12'h03C;
  localparam bit [11:0] REG_UNMAPPED      = 12'h040;
  localparam bit [11:0] REG_CONFIG        = 12'h080;

  localparam bit [2:0] SIZE_WORD = 3'b010;

  string test_name     = "workload";
  int    seed          = 1;
  real   core_period   = 1.111;
  real   fabric_period = 2.5;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic [3:0]   req_valid = '0;
  logic [127:0] req_id    = '0;
  logic [3:0]   req_last  = '0;
  wire  [3:0]   req_ready;

  logic [3:0]   rsp_ready = '0;
  wire  [3:0]   rsp_valid;
  wire  [47:0]  rsp_slot;
  wire  [3:0]   rsp_hit;
  wire  [3:0]   rsp_pending;
  wire  [3:0]   rsp_bypass;

  logic         miss_ready = 1'b0;
  wire          miss_valid;
  wire  [79:0]  miss_data;

  logic         fill_valid = 1'b0;
  logic [11:0]  fill_slot  = '0;
  wire          fill_ready;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in   = '0;
  wire  [24:0]  scan_out;

  hoorn_tag dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .req_valid     (req_valid),
    .req_id        (req_id),
    .req_last      (req_last),
    .req_ready     (req_ready),
    .rsp_ready     (rsp_ready),
    .rsp_valid     (rsp_valid),
    .rsp_slot      (rsp_slot),
    .rsp_hit       (rsp_hit),
    .rsp_pending   (rsp_pending),
    .rsp_bypass    (rsp_bypass),
    .miss_ready    (miss_ready),
    .miss_valid    (miss_valid),
    .miss_data     (miss_data),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_ready    (fill_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
  end

  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Fabric phase against the core clock is drawn from the seed.
  initial begin
    #(0.137 + 0.01 * (seed % 97));
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit [31:0] id;
    bit        last;
    int        mb;
    bit        bubble;
  } stim_t;

  typedef struct {
    bit [11:0] slot;
    longint    due;
    bit        bogus;
  } fill_t;

  typedef struct {
    bit [31:0] id;
    bit        hit;
    bit        pend;
    bit        byp;
    bit [11:0] slot;
    longint    t_xfer;
    longint    t_obs;
  } rsp_log_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] wdata;
    int        ticket;
  } ahb_cmd_t;

  typedef struct {
    bit [31:0] rdata;
    bit        err;
    longint    addr_fabric;
    longint    done_fabric;
  } ahb_result_t;

  hoorn_model model = new();
  prng        rng   = new(64'd1);
  prng        noise = new(64'd2);

  int     errors        = 0;
  longint cycle         = 0;
  longint fabric_cycle  = 0;

  // lanes
  stim_t    lane_q[4][$];
  int       lane_fifo[4][$];
  int       lane_gap_pct  = 0;
  int       stim_mb       = 0;
  bit [3:0] stim_last     = 4'b0000;
  rsp_log_t rsp_log[4][$];

  // response lanes and miss stream
  int       rsp_ready_pct[4] = '{100, 100, 100, 100};
  bit [3:0] rsp_hold         = 4'b0000;
  int       miss_ready_pct   = 100;
  bit       miss_hold        = 1'b0;
  bit [79:0] rec_log[$];

  // feature loader
  bit       loader_on      = 1'b1;
  int       fill_delay_min = 2;
  int       fill_delay_max = 10;
  fill_t    fill_pool[$];
  fill_t    fill_cur;
  bit [11:0] held_fills[$];
  longint   expected_drops = 0;
  bit       keep_fills_on_reset = 1'b0;
  longint   fill_xfer_cycle = -1;

  // one ID for every slot of every set
  bit [31:0] slot_ids[ALL_SETS][MAX_WAYS];

  // configuration as last written
  int       enable_state  = 0;
  bit [3:0] lane_en_now   = 4'hF;
  bit [3:0] lane_en_moving = 4'h0;

  // reset tracking
  int  core_low_edges   = 0;
  int  core_since_rise  = 1000000;
  bit  core_closed      = 1'b0;
  bit  req_closed       = 1'b1;
  bit  reset_done       = 1'b0;
  int  fabric_low_edges = 0;
  int  fabric_since_rise = 1000000;
  bit  fabric_closed    = 1'b0;
  bit  core_open        = 1'b0;

  // outputs offered at the previous edge
  logic [3:0]  held_rsp_valid = '0;
  logic [23:0] held_rsp_data[4];
  logic        held_miss_valid = 1'b0;
  logic [79:0] held_miss_data  = '0;
  longint      accepted_since_clear = 0;

  // figures
  longint mb_xfers[int];
  longint mb_first[int];
  longint mb_last[int];
  longint mb_rsps[int];
  longint mb_hits[int];
  bit     stall_count  = 1'b0;
  longint stall_cycles = 0;
  longint lane_stalls[4] = '{0, 0, 0, 0};
  longint miss_busy    = 0;
  longint lat_max      = 0;
  longint lat_min      = 1000000;
  longint xfer_total   = 0;

  // AHB master
  ahb_cmd_t    ahb_q[$];
  ahb_cmd_t    ahb_cur;
  ahb_result_t ahb_results[int];
  int          ahb_state      = 0;
  int          ahb_issued     = 0;
  bit          ahb_dphase     = 1'b0;
  bit          ahb_err_first  = 1'b0;
  bit          ahb_disturbed  = 1'b0;
  longint      ahb_addr_cycle = 0;
  longint      ahb_addr_fabric = 0;
  longint      ahb_longest    = 0;

  // With pipelining on, the next queued access is put on the bus during the
  // current data phase, as an AHB-Lite master does.
  bit          ahb_pipelined  = 1'b0;
  bit          ahb_next_on_bus = 1'b0;
  ahb_cmd_t    ahb_next;

  assign ahb_hready = ahb_dphase ? ahb_hreadyout : 1'b1;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0t cycle %0d: %s", $time, cycle, text);
  endfunction

  always @(posedge clk_core)
    if (errors + model.errors > 40) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end

  function int total_errors();
    return errors + model.errors;
  endfunction

  // ==========================================================================
  // Core side: transfers, checks and drive
  // ==========================================================================

  function bit lane_may_take(int lane);
    if (req_closed || enable_state == 0)
      return 0;
    return lane_en_now[lane] || lane_en_moving[lane];
  endfunction

  function void take_request(int lane);
    stim_t item;
    int    index;
    if (lane_q[lane].size() == 0 || lane_q[lane][0].bubble) begin
      fail($sformatf("lane %0d transferred while the bench presented nothing", lane));
      return;
    end
    item = lane_q[lane].pop_front();
    if (req_id[32*lane +: 32] != item.id)
      fail($sformatf("bench lane %0d presented %08h for item %08h", lane, req_id[32*lane +: 32], item.id));
    if (!lane_may_take(lane))
      fail($sformatf("lane %0d accepted id %08h while refused (enable %0d, lanes %b, reset %0b)",
                     lane, item.id, enable_state, lane_en_now, req_closed));
    if (item.mb == model.mb + 1) begin
      model.end_minibatch(cycle, lane_en_now);
      flush_lane_fifos();
    end
    if (item.mb != model.mb)
      fail($sformatf("lane %0d accepted id %08h of minibatch %0d during minibatch %0d", lane, item.id, item.mb, model.mb));
    else if (model.lane_finished[lane])
      fail($sformatf("lane %0d accepted id %08h after its last request, before the minibatch end", lane, item.id));
    index = model.add_request(lane, item.id, cycle, item.last);
    lane_fifo[lane].push_back(index);
    xfer_total++;
    accepted_since_clear++;
    if (!mb_xfers.exists(item.mb)) begin
      mb_xfers[item.mb] = 0;
      mb_first[item.mb] = cycle;
      mb_rsps[item.mb]  = 0;
      mb_hits[item.mb]  = 0;
    end
    mb_xfers[item.mb]++;
    mb_last[item.mb] = cycle;
  endfunction

  function void flush_lane_fifos();
    for (int l = 0; l < 4; l++)
      lane_fifo[l].delete();
  endfunction

  function void take_response(int lane);
    bit        hit;
    bit        pend;
    bit        byp;
    bit [11:0] slot;
    int        index;
    rsp_log_t  entry;
    hit  = rsp_hit[lane];
    pend = rsp_pending[lane];
    byp  = rsp_bypass[lane];
    slot = rsp_slot[12*lane +: 12];
    if ($isunknown({rsp_hit[lane], rsp_pending[lane], rsp_bypass[lane], rsp_slot[12*lane +: 12]}))
      fail($sformatf("lane %0d response carries X", lane));
    if (byp && (hit || pend || slot != 0))
      fail($sformatf("lane %0d bypass with hit %0b pend %0b slot %03h", lane, hit, pend, slot));
    if (!byp && !hit && !pend)
      fail($sformatf("lane %0d response with no outcome (slot %03h)", lane, slot));
    if (lane_fifo[lane].size() == 0) begin
      fail($sformatf("lane %0d response (slot %03h) with no request outstanding", lane, slot));
      return;
    end
    index = lane_fifo[lane].pop_front();
    entry.id     = model.reqs[index].id;
    entry.hit    = hit;
    entry.pend   = pend;
    entry.byp    = byp;
    entry.slot   = slot;
    entry.t_xfer = model.reqs[index].t_xfer;
    entry.t_obs  = cycle;
    rsp_log[lane].push_back(entry);
    if (rsp_log[lane].size() > 256)
      void'(rsp_log[lane].pop_front());
    if (cycle - entry.t_xfer > lat_max)
      lat_max = cycle - entry.t_xfer;
    if (cycle - entry.t_xfer < lat_min)
      lat_min = cycle - entry.t_xfer;
    if (mb_rsps.exists(model.reqs[index].mb)) begin
      mb_rsps[model.reqs[index].mb]++;
      mb_hits[model.reqs[index].mb] += hit;
    end
    model.observe(index, hit, pend, byp, slot, cycle);
  endfunction

  function void take_record();
    fill_t f;
    if ($isunknown(miss_data))
      fail("miss record carries X");
    rec_log.push_back(miss_data);
    if (rec_log.size() > 4096)
      void'(rec_log.pop_front());
    model.add_record(miss_data, cycle);
    if (loader_on) begin
      f.slot  = miss_data[43:32];
      f.due   = cycle + noise.range(fill_delay_min, fill_delay_max);
      f.bogus = 1'b0;
      fill_pool.push_back(f);
    end else begin
      held_fills.push_back(miss_data[43:32]);
    end
  endfunction

  function void take_fill();
    if (fill_slot != fill_cur.slot)
      fail("bench fill port out of step");
    if (!fill_cur.bogus)
      model.fill_sent(fill_cur.slot, cycle);
    fill_xfer_cycle = cycle;
  endfunction

  function void core_flush();
    model.core_reset();
    flush_lane_fifos();
    for (int l = 0; l < 4; l++)
      lane_q[l].delete();
    if (!keep_fills_on_reset) begin
      fill_pool.delete();
      held_fills.delete();
    end
    core_closed    = 1'b1;
    core_open      = 1'b0;
    req_closed     = 1'b1;
    accepted_since_clear = 0;
    held_rsp_valid = '0;
    held_miss_valid = 1'b0;
    enable_state   = 0;
    lane_en_now    = 4'hF;
    lane_en_moving = 4'h0;
    stim_mb        = 0;
    stim_last      = 4'b0000;
    expected_drops = 0;
  endfunction

  function int pick_fill();
    int best;
    best = -1;
    foreach (fill_pool[k])
      if (fill_pool[k].due <= cycle && (best < 0 || fill_pool[k].due < fill_pool[best].due))
        best = k;
    return best;
  endfunction

  always @(posedge clk_core) begin : core_side
    logic [3:0]   next_valid;
    logic [127:0] next_id;
    logic [3:0]   next_last;
    logic [3:0]   next_rsp_ready;
    cycle = cycle + 1;

    // reset tracking
    if (!rst_core_n) begin
      core_low_edges  = core_low_edges + 1;
      core_since_rise = 0;
    end else begin
      core_low_edges  = 0;
      core_since_rise = core_since_rise + 1;
      if (core_since_rise >= CORE_OPEN_EDGE)
        core_closed = 1'b0;
    end

    // ports closed from the synchronized assertion through the walk
    if (core_closed) begin
      if (req_ready != 4'b0000)
        fail($sformatf("req_ready %b during core reset or walk", req_ready));
      if (rsp_valid != 4'b0000)
        fail($sformatf("rsp_valid %b during core reset or walk", rsp_valid));
      if (miss_valid)
        fail("miss_valid during core reset or walk");
      if (fill_ready)
        fail("fill_ready during core reset or walk");
    end
    if (req_closed && req_ready != 4'b0000 && reset_done)
      fail($sformatf("req_ready %b before the enable was written", req_ready));
    if (reset_done && $isunknown({req_ready, rsp_valid, miss_valid, fill_ready}))
      fail("X on a core control output");
    if (core_open && fill_ready !== 1'b1)
      fail("fill_ready low while the core ports are open");

    // an offered output stays until its transfer
    if (rst_core_n && core_low_edges == 0 && !core_closed) begin
      for (int l = 0; l < 4; l++)
        if (held_rsp_valid[l] && (!rsp_valid[l] ||
            {rsp_hit[l], rsp_pending[l], rsp_bypass[l], 9'h0, rsp_slot[12*l +: 12]} != held_rsp_data[l]))
          fail($sformatf("lane %0d response withdrawn or changed before its transfer", l));
      if (held_miss_valid && (!miss_valid || miss_data != held_miss_data))
        fail("miss record withdrawn or changed before its transfer");
    end
    for (int l = 0; l < 4; l++) begin
      held_rsp_valid[l] = rsp_valid[l] && !rsp_ready[l];
      held_rsp_data[l]  = {rsp_hit[l], rsp_pending[l], rsp_bypass[l], 9'h0, rsp_slot[12*l +: 12]};
    end
    held_miss_valid = miss_valid && !miss_ready;
    held_miss_data  = miss_data;

    // stall figures for the workload report
    if (stall_count) begin
      stall_cycles++;
      for (int l = 0; l < 4; l++)
        if (req_valid[l] && !req_ready[l])
          lane_stalls[l]++;
      if (miss_valid && miss_ready)
        miss_busy++;
    end

    // transfers: requests first, so that an early minibatch end is seen
    for (int l = 0; l < 4; l++)
      if (req_valid[l] && req_ready[l])
        take_request(l);
    for (int l = 0; l < 4; l++)
      if (rsp_valid[l] && rsp_ready[l])
        take_response(l);
    if (miss_valid && miss_ready)
      take_record();
    if (fill_valid && fill_ready)
      take_fill();

    if (core_low_edges == CORE_CLOSE_EDGES)
      core_flush();
    if (!core_open && !core_closed && fill_ready === 1'b1 && rst_core_n)
      core_open = 1'b1;

    // request lanes
    next_valid = req_valid;
    next_id    = req_id;
    next_last  = req_last;
    for (int l = 0; l < 4; l++) begin
      if (req_valid[l] && !req_ready[l] && lane_q[l].size() != 0 && !lane_q[l][0].bubble) begin
        next_valid[l] = 1'b1;
      end else begin
        next_valid[l] = 1'b0;
        if (lane_q[l].size() != 0) begin
          if (lane_q[l][0].bubble) begin
            void'(lane_q[l].pop_front());
          end else if (lane_gap_pct == 0 || !noise.chance(lane_gap_pct)) begin
            next_valid[l]       = 1'b1;
            next_id[32*l +: 32] = lane_q[l][0].id;
            next_last[l]        = lane_q[l][0].last;
          end
        end
      end
    end
    req_valid <= next_valid;
    req_id    <= next_id;
    req_last  <= next_last;

    // response lanes and miss stream
    for (int l = 0; l < 4; l++)
      next_rsp_ready[l] = !rsp_hold[l] && (rsp_ready_pct[l] >= 100 || noise.chance(rsp_ready_pct[l]));
    rsp_ready  <= next_rsp_ready;
    miss_ready <= !miss_hold && (miss_ready_pct >= 100 || noise.chance(miss_ready_pct));

    // fill-done port
    if (fill_valid && !fill_ready && !(core_low_edges == CORE_CLOSE_EDGES && !keep_fills_on_reset)) begin
      fill_valid <= 1'b1;
    end else begin
      int k;
      k = pick_fill();
      if (k >= 0) begin
        fill_cur = fill_pool[k];
        fill_pool.delete(k);
        fill_valid <= 1'b1;
        fill_slot  <= fill_cur.slot;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fabric side: AHB-Lite master and reset checks
  // ==========================================================================

  always @(posedge clk_fabric) begin : fabric_side
    fabric_cycle = fabric_cycle + 1;

    if (!rst_fabric_n) begin
      fabric_low_edges  = fabric_low_edges + 1;
      fabric_since_rise = 0;
      if (fabric_low_edges > FABRIC_CLOSE_EDGES)
        fabric_closed = 1'b1;
    end else begin
      fabric_low_edges  = 0;
      fabric_since_rise = fabric_since_rise + 1;
      if (fabric_since_rise > 2)
        fabric_closed = 1'b0;
    end
    if (fabric_closed && ahb_hreadyout)
      fail("ahb_hreadyout high during fabric reset");
    if (reset_done && !fabric_closed && rst_fabric_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("X on an AHB control output");

    case (ahb_state)
      0: begin
        if (ahb_q.size() != 0) begin
          ahb_cur = ahb_q.pop_front();
          ahb_hsel   <= 1'b1;
          ahb_htrans <= ahb_cur.trans;
          ahb_haddr  <= ahb_cur.addr;
          ahb_hwrite <= ahb_cur.write;
          ahb_hsize  <= ahb_cur.size;
          ahb_state  = 1;
        end
      end
      1: begin
        if (ahb_hready) begin
          ahb_addr_cycle  = cycle;
          ahb_addr_fabric = fabric_cycle;
          ahb_dphase    <= 1'b1;
          ahb_hsel      <= 1'b0;
          ahb_htrans    <= 2'b00;
          ahb_hwdata    <= ahb_cur.wdata;
          ahb_err_first = 1'b0;
          ahb_disturbed = 1'b0;
          ahb_state     = 2;
        end
      end
      default: begin
        if (!rst_fabric_n || !rst_core_n || core_closed || fabric_closed)
          ahb_disturbed = 1'b1;
        if (ahb_hreadyout) begin
          ahb_result_t result;
          result.rdata       = ahb_hrdata;
          result.err         = ahb_hresp;
          result.addr_fabric = ahb_addr_fabric;
          result.done_fabric = fabric_cycle;
          if (ahb_hresp && !ahb_err_first)
            fail($sformatf("AHB ERROR on %03h without its first cycle", ahb_cur.addr));
          if (!ahb_hresp && !ahb_cur.write && $isunknown(ahb_hrdata))
            fail($sformatf("AHB read of %03h returned X", ahb_cur.addr));
          if (!ahb_cur.trans[1] && (ahb_hresp || fabric_cycle != ahb_addr_fabric + 1))
            fail($sformatf("IDLE or BUSY transfer not answered OKAY without wait states"));
          if (!ahb_disturbed && fabric_cycle - ahb_addr_fabric > 20)
            fail($sformatf("AHB access to %03h took %0d fabric cycles", ahb_cur.addr, fabric_cycle - ahb_addr_fabric));
          if (!ahb_disturbed && fabric_cycle - ahb_addr_fabric > ahb_longest)
            ahb_longest = fabric_cycle - ahb_addr_fabric;
          ahb_results[ahb_cur.ticket] = result;
          if (ahb_next_on_bus) begin
            // this edge also took the next address phase
            ahb_cur         = ahb_next;
            ahb_next_on_bus = 1'b0;
            ahb_addr_cycle  = cycle;
            ahb_addr_fabric = fabric_cycle;
            ahb_hsel      <= 1'b0;
            ahb_htrans    <= 2'b00;
            ahb_hwdata    <= ahb_cur.wdata;
            ahb_err_first = 1'b0;
            ahb_disturbed = 1'b0;
          end else begin
            ahb_dphase <= 1'b0;
            ahb_state  = 0;
          end
        end else begin
          ahb_err_first = ahb_hresp;
          if (ahb_pipelined && !ahb_next_on_bus && ahb_q.size() != 0) begin
            ahb_next = ahb_q.pop_front();
            ahb_hsel   <= 1'b1;
            ahb_htrans <= ahb_next.trans;
            ahb_haddr  <= ahb_next.addr;
            ahb_hwrite <= ahb_next.write;
            ahb_hsize  <= ahb_next.size;
            ahb_next_on_bus = 1'b1;
          end
        end
      end
    endcase
  end

  // ==========================================================================
  // Helpers: waiting, registers, resets
  // ==========================================================================

  // The bench acts just after an edge, never at it.
  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
    #0.05;
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(posedge clk_fabric);
    #0.05;
  endtask

  function int ahb_start(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata, bit [1:0] trans = 2'b10);
    ahb_cmd_t c;
    c.write  = write;
    c.addr   = addr;
    c.size   = size;
    c.trans  = trans;
    c.wdata  = wdata;
    c.ticket = ahb_issued;
    ahb_issued++;
    ahb_q.push_back(c);
    return c.ticket;
  endfunction

  task automatic ahb_wait_full(int ticket, output ahb_result_t result);
    int waited;
    waited = 0;
    while (!ahb_results.exists(ticket)) begin
      @(posedge clk_fabric);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB access %0d never completed", ticket));
        result.err = 1;
        return;
      end
    end
    result = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  task automatic ahb_wait(int ticket, output bit [31:0] rdata, output bit err);
    int waited;
    waited = 0;
    while (!ahb_results.exists(ticket)) begin
      @(posedge clk_fabric);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB access %0d never completed", ticket));
        rdata = 0;
        err   = 1;
        return;
      end
    end
    rdata = ahb_results[ticket].rdata;
    err   = ahb_results[ticket].err;
    ahb_results.delete(ticket);
  endtask

  task automatic ahb_xfer(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                          output bit [31:0] rdata, output bit err);
    int ticket;
    ticket = ahb_start(write, addr, size, wdata);
    ahb_wait(ticket, rdata, err);
  endtask

  task automatic reg_rd(bit [11:0] addr, output bit [31:0] data);
    bit err;
    ahb_xfer(1'b0, addr, SIZE_WORD, 32'h0, data, err);
    if (err)
      fail($sformatf("ERROR response reading %03h", addr));
  endtask

  task automatic reg_wr(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit        err;
    ahb_xfer(1'b1, addr, SIZE_WORD, data, unused, err);
    if (err)
      fail($sformatf("ERROR response writing %08h to %03h", data, addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_rd(addr, data);
    if (data != value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Control register writes open a window in which either setting is legal.
  task automatic write_ctrl(bit enable, bit [3:0] lanes, output bit err);
    bit [31:0] unused;
    int        old_state;
    bit [3:0]  old_lanes;
    bit        old_closed;
    old_state  = enable_state;
    old_lanes  = lane_en_now;
    old_closed = req_closed;
    if (enable_state != int'(enable))
      enable_state = 2;
    lane_en_moving = lane_en_now ^ lanes;
    if (enable)
      req_closed = 1'b0;
    ahb_xfer(1'b1, REG_CTRL, SIZE_WORD, {24'h0, lanes, 3'b000, enable}, unused, err);
    if (err) begin
      enable_state = old_state;
      lane_en_now  = old_lanes;
      req_closed   = old_closed;
    end else begin
      enable_state = enable;
      lane_en_now  = lanes;
    end
    lane_en_moving = 4'h0;
  endtask

  // Called once the walk has ended, so the write must be served at once.
  task automatic enable_core();
    bit err;
    wait_fabric(3);
    write_ctrl(1'b1, 4'hF, err);
    if (err)
      fail("CTRL write 4 fabric cycles after fill_ready rose answered ERROR");
  endtask

  task automatic wait_walk();
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (!(fill_ready === 1'b1) || core_closed || !rst_core_n) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3 * WALK_CYCLES + 100) begin
        fail("fill_ready never rose after the core reset walk");
        break;
      end
    end
    if (core_since_rise > WALK_OPEN_LIMIT)
      fail($sformatf("core ports opened %0d cycles after the reset pin rose", core_since_rise));
    reset_done = 1'b1;
    #0.05;
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length);
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b0;
    repeat (length) @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b1;
  endtask

  task automatic power_up(int core_length, int fabric_length);
    bit [31:0] config_value;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (fabric_length) @(posedge clk_fabric);
        #(fabric_period * 0.3);
        rst_fabric_n = 1'b1;
      end
    join
    wait_walk();
    wait_fabric(FABRIC_RELEASE_EDGES + 1);
    reg_rd(REG_CONFIG, config_value);
    if (config_value[31:4] != {16'h4854, 8'd128, 4'd4})
      fail($sformatf("CONFIG reads %08h", config_value));
    if (config_value[3:0] < 6 || config_value[3:0] > 8)
      fail($sformatf("CONFIG reports %0d ways, outside 6 to 8", config_value[3:0]));
    else
      model.ways = config_value[3:0];
  endtask

  // ==========================================================================
  // Helpers: stimulus and minibatches
  // ==========================================================================

  function void send(int lane, bit [31:0] id, bit last = 1'b0);
    stim_t item;
    item.id     = id;
    item.last   = last;
    item.mb     = stim_mb;
    item.bubble = 1'b0;
    lane_q[lane].push_back(item);
    if (last)
      stim_last[lane] = 1'b1;
  endfunction

  function void bubble(int lane, int count);
    stim_t item;
    item.id     = 0;
    item.last   = 0;
    item.mb     = stim_mb;
    item.bubble = 1'b1;
    repeat (count)
      lane_q[lane].push_back(item);
  endfunction

  function void next_stim_mb();
    stim_mb++;
    stim_last = 4'b0000;
  endfunction

  function bit [31:0] id_in_set(int gset);
    return id_of(23'(rng.next()), gset);
  endfunction

  function bit [31:0] id_in_bank(int bank);
    return id_in_set(bank * SETS + rng.range(0, SETS - 1));
  endfunction

  function bit lanes_empty();
    for (int l = 0; l < 4; l++)
      if (lane_q[l].size() != 0 || lane_fifo[l].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_sent(int timeout);
    int waited;
    waited = 0;
    while (lane_q[0].size() + lane_q[1].size() + lane_q[2].size() + lane_q[3].size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail("requests not accepted in time");
        break;
      end
    end
  endtask

  // Every request answered, every miss record taken and every fill sent.
  task automatic wait_quiet(int timeout);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 12) begin
      @(posedge clk_core);
      waited++;
      if (lanes_empty() && fill_pool.size() == 0 && !fill_valid && !miss_valid)
        calm++;
      else
        calm = 0;
      if (waited > timeout) begin
        fail($sformatf("block not quiet after %0d cycles (lanes %0d %0d %0d %0d outstanding, %0d fills)", timeout,
                       lane_fifo[0].size(), lane_fifo[1].size(), lane_fifo[2].size(), lane_fifo[3].size(), fill_pool.size()));
        break;
      end
    end
    model.resolve_all(0);
  endtask

  task automatic release_fills();
    fill_t f;
    while (held_fills.size() != 0) begin
      f.slot  = held_fills.pop_front();
      f.due   = cycle + 1;
      f.bogus = 1'b0;
      fill_pool.push_back(f);
    end
  endtask

  function void push_fill(bit [11:0] slot, bit bogus);
    fill_t f;
    f.slot  = slot;
    f.due   = cycle;
    f.bogus = bogus;
    fill_pool.push_back(f);
    if (bogus)
      expected_drops++;
  endfunction

  task automatic wait_mb_end(int timeout_reads = 200);
    int        target;
    int        reads;
    bit [31:0] status;
    target = model.mb + 1;
    reads  = 0;
    while (model.mb < target) begin
      reg_rd(REG_STATUS, status);
      if (model.mb < target && status[6:4] == 3'(target)) begin
        model.end_minibatch(cycle, lane_en_now);
        flush_lane_fifos();
      end
      reads++;
      if (reads > timeout_reads) begin
        // Everything after a lost end is noise, so the run stops here.
        fail($sformatf("minibatch %0d never ended (STATUS %08h, pending any %0b)", target - 1, status, status[12]));
        $display("minibatch end missing, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Lanes without a last request are closed with LANE_DONE.
  task automatic close_minibatch();
    bit [3:0] open_lanes;
    wait_lanes_sent(4000);
    open_lanes = lane_en_now & ~model.lane_finished & ~stim_last;
    if (open_lanes != 4'b0000) begin
      model.lane_finished = model.lane_finished | open_lanes;
      reg_wr(REG_LANE_DONE, {28'h0, open_lanes});
    end
    next_stim_mb();
  endtask

  task automatic finish_minibatch();
    close_minibatch();
    wait_quiet(4000);
    wait_mb_end();
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    bit [31:0] sum;
    model.resolve_all(0);
    reg_rd(REG_HITS, sum);
    reg_rd(REG_MISSES, value);
    sum += value;
    reg_rd(REG_BYPASSES, value);
    sum += value;
    reg_rd(REG_LOOKUPS, value);
    if (value != sum)
      fail($sformatf("%s: LOOKUPS %0d is not HITS + MISSES + BYPASSES %0d", where, value, sum));
    reg_rd(REG_MERGES, sum);
    if (64'(value) + 64'(sum) != accepted_since_clear)
      fail($sformatf("%s: LOOKUPS + MERGES %0d, requests accepted %0d", where, value + sum, accepted_since_clear));
    reg_rd(REG_LOOKUPS, value);
    if (value < model.cmin.lookups || value > model.cmax.lookups)
      fail($sformatf("%s: LOOKUPS %0d, model %0d to %0d", where, value, model.cmin.lookups, model.cmax.lookups));
    reg_rd(REG_HITS, value);
    if (value < model.cmin.hits || value > model.cmax.hits)
      fail($sformatf("%s: HITS %0d, model %0d to %0d", where, value, model.cmin.hits, model.cmax.hits));
    reg_rd(REG_MISSES, value);
    if (value < model.cmin.misses || value > model.cmax.misses)
      fail($sformatf("%s: MISSES %0d, model %0d to %0d", where, value, model.cmin.misses, model.cmax.misses));
    reg_rd(REG_BYPASSES, value);
    if (value < model.cmin.bypasses || value > model.cmax.bypasses)
      fail($sformatf("%s: BYPASSES %0d, model %0d to %0d", where, value, model.cmin.bypasses, model.cmax.bypasses));
    reg_rd(REG_MERGES, value);
    if (value < model.cmin.merges || value > model.cmax.merges)
      fail($sformatf("%s: MERGES %0d, model %0d to %0d", where, value, model.cmin.merges, model.cmax.merges));
    reg_rd(REG_FILL_DROPS, value);
    if (value != expected_drops)
      fail($sformatf("%s: FILL_DROPS %0d, expected %0d", where, value, expected_drops));
    reg_rd(REG_PARITY_ERRORS, value);
    if (value != 0)
      fail($sformatf("%s: PARITY_ERRORS %0d", where, value));
    reg_rd(REG_INVAL_SKIPS, value);
    if (value != model.inval_skips)
      fail($sformatf("%s: INVAL_SKIPS %0d, expected %0d", where, value, model.inval_skips));
    reg_rd(REG_UNMAPPED, value);
    if (value != 0)
      fail($sformatf("%s: unmapped address %03h reads %08h", where, REG_UNMAPPED, value));
    reg_rd(REG_MB_COUNT, value);
    if (value != model.mb_count)
      fail($sformatf("%s: MB_COUNT %0d, expected %0d", where, value, model.mb_count));
  endtask

  task automatic check_status(string where, bit pending_any);
    bit [31:0] status;
    bit [31:0] expected;
    reg_rd(REG_STATUS, status);
    expected = 0;
    expected[2]    = model.reqs.size() != 0;
    expected[6:4]  = 3'(model.mb);
    expected[11:8] = model.lane_finished;
    expected[12]   = pending_any;
    if (status != expected)
      fail($sformatf("%s: STATUS %08h, expected %08h", where, status, expected));
  endtask

  // Hashed IDs, at most `cap` of them in any one set.
  task automatic make_hot_set(int count, int cap, int bank, output bit [31:0] ids[$]);
    int per_set[ALL_SETS];
    bit used[bit [31:0]];
    foreach (per_set[s])
      per_set[s] = 0;
    ids.delete();
    while (ids.size() < count) begin
      bit [31:0] id;
      int        s;
      id = (bank < 0) ? rng.next() : id_in_bank(bank);
      s  = gset_of(id);
      if (per_set[s] < cap && !used.exists(id)) begin
        per_set[s]++;
        used[id] = 1'b1;
        ids.push_back(id);
      end
    end
  endtask

  function bit [31:0] fresh_id(int bank);
    return (bank < 0) ? rng.next() : id_in_bank(bank);
  endfunction

  function rsp_log_t last_rsp(int lane);
    return rsp_log[lane][rsp_log[lane].size() - 1];
  endfunction

  function void expect_rsp(string what, rsp_log_t r, bit hit, bit pend, bit byp);
    if (r.hit != hit || r.pend != pend || r.byp != byp)
      fail($sformatf("%s: id %08h answered hit %0b pend %0b byp %0b slot %03h, expected hit %0b pend %0b byp %0b",
                     what, r.id, r.hit, r.pend, r.byp, r.slot, hit, pend, byp));
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    bit [31:0] hot[$];
    int        measured;
    int        per_lane;
    int        hot_pct;
    longint    xfers;
    longint    span;
    longint    rsps;
    longint    hits;
    longint    first;
    longint    last;
    real       rate;
    real       hit_pct;

    measured = 5;
    per_lane = 400;
    if (!$value$plusargs("hot_pct=%d", hot_pct))
      hot_pct = 74;
    power_up(20, 10);
    enable_core();
    make_hot_set(1000, 6, -1, hot);

    // warm-up minibatch: every hot ID once
    foreach (hot[k])
      send(k % 4, hot[k], k >= hot.size() - 4);
    next_stim_mb();

    // measured minibatches, queued back to back
    for (int m = 0; m < measured; m++) begin
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < per_lane; k++) begin
          bit [31:0] id;
          id = rng.chance(hot_pct) ? hot[rng.range(0, hot.size() - 1)] : rng.next();
          send(l, id, k == per_lane - 1);
        end
      next_stim_mb();
    end

    while (!mb_xfers.exists(1))
      wait_core(1);
    stall_count = 1'b1;
    wait_lanes_sent(20000);
    stall_count = 1'b0;
    wait_quiet(4000);
    wait_mb_end();

    xfers = 0;
    span  = 0;
    rsps  = 0;
    hits  = 0;
    first = 0;
    last  = 0;
    for (int m = 1; m <= measured; m++) begin
      if (!mb_xfers.exists(m)) begin
        fail($sformatf("minibatch %0d never ran", m));
        continue;
      end
      xfers += mb_xfers[m];
      span  += mb_last[m] - mb_first[m] + 1;
      rsps  += mb_rsps[m];
      hits  += mb_hits[m];
      if (m == 1)
        first = mb_first[m];
      last = mb_last[m];
    end
    // the window runs from the first to the last transfer, minibatch ends included
    rate    = real'(xfers) / real'(last - first + 1);
    hit_pct = (rsps > 0) ? 100.0 * real'(hits) / real'(rsps) : 0.0;
    $display("workload: %0d requests in %0d cycles, of which %0d inside minibatches (%0.3f a cycle there)",
             xfers, last - first + 1, span, real'(xfers) / real'(span));
    $display("workload: lanes refused an offered request in %0.1f%% %0.1f%% %0.1f%% %0.1f%% of cycles, miss stream busy in %0.1f%%",
             100.0 * lane_stalls[0] / stall_cycles, 100.0 * lane_stalls[1] / stall_cycles,
             100.0 * lane_stalls[2] / stall_cycles, 100.0 * lane_stalls[3] / stall_cycles,
             100.0 * miss_busy / stall_cycles);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE hit_pct %0.2f", hit_pct);
    if (hit_pct < 70.0 || hit_pct > 75.0)
      $display("note: workload hit rate %0.2f%% outside the 70 to 75%% band", hit_pct);
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: unloaded latency
  // ==========================================================================

  task automatic test_latency();
    bit [31:0] ids[$];
    longint    worst;
    power_up(20, 10);
    enable_core();
    worst = 0;
    for (int k = 0; k < 24; k++) begin
      int        lane;
      bit [31:0] id;
      lane = k % 4;
      if (k < 12) begin
        id = id_in_bank((k / 4 + k) % 4);
        ids.push_back(id);
      end else begin
        id = ids[k - 12];
      end
      wait_quiet(400);
      lat_max = 0;
      lat_min = 1000000;
      send(lane, id);
      wait_quiet(400);
      if (lat_max != lat_min)
        fail("latency sample inconsistent");
      $display("latency: lane %0d id %08h %s after %0d cycles", lane, id, k < 12 ? "miss" : "hit", lat_max);
      if (lat_max > worst)
        worst = lat_max;
    end
    $display("FIGURE unloaded_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("unloaded latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));
    finish_minibatch();
    check_counters("latency");
  endtask

  // ==========================================================================
  // Test: every lane aimed at one bank
  // ==========================================================================

  task automatic test_hot_bank();
    real worst_rate;
    int  set_base;
    worst_rate = 10.0;
    power_up(20, 10);
    enable_core();

    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] hot[$];
      longint    start_cycle;
      longint    start_count;
      real       rate;
      make_hot_set(200, 4, bank, hot);
      foreach (hot[k])
        send(k % 4, hot[k]);
      finish_minibatch();

      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 150; k++)
          send(l, rng.chance(70) ? hot[rng.range(0, hot.size() - 1)] : id_in_bank(bank), k == 149);
      next_stim_mb();
      while (!mb_xfers.exists(stim_mb - 1) || mb_xfers[stim_mb - 1] < 40)
        wait_core(1);
      start_cycle = cycle;
      start_count = mb_xfers[stim_mb - 1];
      wait_lanes_sent(4000);
      rate = real'(mb_xfers[stim_mb - 1] - start_count) / real'(mb_last[stim_mb - 1] - start_cycle);
      $display("hot bank %0d: %0.3f lookups a cycle", bank, rate);
      if (rate < worst_rate)
        worst_rate = rate;
      wait_quiet(4000);
      wait_mb_end();
    end
    $display("FIGURE hot_bank_lookups_per_cycle %0.3f", worst_rate);
    if (worst_rate < 0.95)
      fail($sformatf("one bank took %0.3f lookups a cycle, below one a cycle", worst_rate));

    // one set, back to back
    set_base = 2 * SETS + 77;
    begin
      bit [31:0] eight[$];
      for (int w = 0; w < 8; w++)
        eight.push_back(id_in_set(set_base));
      for (int w = 0; w < model.ways; w++)
        send(0, eight[w]);
      finish_minibatch();

      for (int k = 0; k < 16; k++)
        send(k % 4, eight[(k * 3) % model.ways]);
      wait_quiet(1000);
      send(1, id_in_set(set_base));
      wait_quiet(1000);
      if (model.pinned_ways(set_base) == model.ways)
        expect_rsp("new id on a pinned set", last_rsp(1), 0, 0, 1);
      finish_minibatch();

      for (int l = 0; l < 4; l++)
        send(l, id_in_set(set_base));
      wait_quiet(1000);
      finish_minibatch();

      for (int k = 0; k < 9; k++)
        send(0, id_in_set(set_base));
      wait_quiet(1000);
      expect_rsp("ninth new id in one set", last_rsp(0), 0, 0, 1);
      finish_minibatch();
    end
    check_counters("hot_bank");
  endtask

  // ==========================================================================
  // Test: A, B, C on one set
  // ==========================================================================

  task automatic test_abc_sequence();
    int        set_a;
    int        set_b;
    bit [31:0] x;
    bit [31:0] y;
    int        records;
    rsp_log_t  r;
    power_up(20, 10);
    enable_core();
    model.strict_merge = 1'b1;

    // A misses X, B misses another set of the bank, C looks up X
    loader_on = 1'b0;
    set_a = 1 * SETS + 9;
    set_b = 1 * SETS + 40;
    x = id_in_set(set_a);
    y = id_in_set(set_b);
    records = rec_log.size();
    send(0, x);
    send(0, y);
    send(0, x);
    wait_quiet(400);
    r = rsp_log[0][rsp_log[0].size() - 3];
    expect_rsp("A", r, 0, 1, 0);
    expect_rsp("C", last_rsp(0), 1, 1, 0);
    if (last_rsp(0).slot != r.slot)
      fail($sformatf("C answered slot %03h, A was given %03h", last_rsp(0).slot, r.slot));
    if (rec_log.size() - records != 2)
      fail($sformatf("A, B, C gave %0d miss records, expected 2", rec_log.size() - records));

    // the same set on consecutive cycles, then with one to five others between
    for (int gap = 0; gap <= 5; gap++) begin
      int        lane;
      bit [31:0] z;
      lane = gap % 4;
      z = id_in_set(3 * SETS + 10 + gap);
      send(lane, z);
      for (int k = 0; k < gap; k++)
        send(lane, id_in_set(3 * SETS + 60 + 4 * gap + k));
      send(lane, z);
      wait_quiet(400);
      expect_rsp($sformatf("repeat after %0d others", gap), last_rsp(lane), 1, 1, 0);
    end

    // across lanes, one cycle apart
    x = id_in_set(0 * SETS + 3);
    send(0, x);
    bubble(1, 1);
    send(1, x);
    wait_quiet(400);
    expect_rsp("second lane one cycle later", last_rsp(1), 1, 1, 0);
    if (last_rsp(1).slot != last_rsp(0).slot)
      fail("second lane got another slot than the first");

    // two new IDs in one set on consecutive cycles
    x = id_in_set(2 * SETS + 100);
    y = id_in_set(2 * SETS + 100);
    send(2, x);
    send(2, y);
    wait_quiet(400);
    if (rsp_log[2][rsp_log[2].size() - 1].slot == rsp_log[2][rsp_log[2].size() - 2].slot)
      fail("two misses in one set on consecutive cycles got the same way");

    release_fills();
    loader_on = 1'b1;
    wait_quiet(400);
    wait_core(20);
    send(0, x);
    wait_quiet(400);
    expect_rsp("hit after its fill-done", last_rsp(0), 1, 0, 0);
    finish_minibatch();

    // full set, then evictions that need the row just written
    begin
      bit [31:0] fill_ids[$];
      int        set_t;
      set_t = 1 * SETS + 120;
      for (int w = 0; w < model.ways; w++) begin
        fill_ids.push_back(id_in_set(set_t));
        send(0, fill_ids[w]);
      end
      finish_minibatch();

      for (int gap = 0; gap <= 3; gap++) begin
        send(0, id_in_set(set_t));
        for (int k = 0; k < gap; k++)
          send(0, id_in_set(1 * SETS + 20 + k));
        send(0, id_in_set(set_t));
        wait_quiet(400);
      end
      send(1, id_in_set(set_t));
      send(2, id_in_set(set_t));
      wait_quiet(400);
      finish_minibatch();
    end

    // a fill-done arriving while the same set is looked up
    fill_delay_min = 0;
    fill_delay_max = 0;
    for (int k = 3; k <= 12; k++) begin
      bit [31:0] v;
      v = id_in_set(3 * SETS + 90);
      send(3, v);
      bubble(3, k);
      send(3, v);
      send(3, id_in_set(3 * SETS + 90));
      wait_quiet(400);
      if (k % 4 == 3)
        finish_minibatch();
    end
    fill_delay_min = 2;
    fill_delay_max = 10;
    finish_minibatch();
    check_counters("abc_sequence");
  endtask

  // ==========================================================================
  // Test: minibatch end with a response lane held
  // ==========================================================================

  task automatic test_held_response();
    int        set_s;
    bit [31:0] full[$];
    bit [31:0] hot[$];
    power_up(20, 10);
    enable_core();

    set_s = 1 * SETS + 9;
    for (int w = 0; w < model.ways; w++) begin
      full.push_back(id_in_set(set_s));
      send(w % 4, full[w]);
    end
    finish_minibatch();

    for (int held = 0; held < 4; held++) begin
      bit [31:0] status;
      int        mb_was;
      rsp_hold = 4'b0001 << held;
      // the held lane hits one way of the full set
      send(held, full[3]);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 5; k++)
          send(l, fresh_id(-1));
        send(l, rng.next(), 1'b1);
      end
      next_stim_mb();
      // the next minibatch misses on the same set, which may not take way 3
      for (int l = 0; l < 4; l++)
        send(l, id_in_set(set_s));
      mb_was = model.mb;
      wait_core(300);
      if (model.mb != mb_was)
        fail($sformatf("minibatch ended while lane %0d held its responses", held));
      reg_rd(REG_STATUS, status);
      if (status[6:4] != 3'(mb_was))
        fail($sformatf("STATUS shows minibatch %0d while lane %0d holds responses", status[6:4], held));
      if (status[11:8] != 4'hF)
        fail($sformatf("STATUS lanes finished %b, expected 1111", status[11:8]));
      if (lane_fifo[held].size() == 0)
        fail($sformatf("held lane %0d has no response waiting", held));
      rsp_hold = 4'b0000;
      wait_quiet(2000);
      if (model.mb != mb_was + 1)
        fail("minibatch did not end after the held responses transferred");
      finish_minibatch();
    end

    // miss stream held: the end waits for the records and their fills
    begin
      int mb_was;
      miss_hold = 1'b1;
      for (int l = 0; l < 4; l++)
        send(l, rng.next(), 1'b1);
      next_stim_mb();
      for (int l = 0; l < 4; l++)
        send(l, rng.next());
      mb_was = model.mb;
      wait_core(200);
      if (model.mb != mb_was)
        fail("minibatch ended while its miss records were held");
      miss_hold = 1'b0;
      wait_quiet(2000);
      finish_minibatch();
    end

    // random hold on every lane
    for (int l = 0; l < 4; l++)
      rsp_ready_pct[l] = 30;
    make_hot_set(200, 4, -1, hot);
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 40; k++)
          send(l, rng.chance(5) ? full[rng.range(0, model.ways - 1)] :
                  (rng.chance(70) ? hot[rng.range(0, hot.size() - 1)] : rng.next()), k == 39);
      next_stim_mb();
    end
    wait_lanes_sent(4000);
    wait_quiet(4000);
    wait_mb_end();
    for (int l = 0; l < 4; l++)
      rsp_ready_pct[l] = 100;
    check_counters("held_response");
  endtask

  // ==========================================================================
  // Test: fill-done errors
  // ==========================================================================

  task automatic test_fill_errors();
    int        set_s;
    int        set_e;
    bit [31:0] warm[$];
    bit [31:0] p1;
    bit [31:0] p2;
    bit [11:0] slot_p1;
    bit [11:0] slot_p2;
    bit [31:0] status;
    bit [31:0] value;
    bit [11:0] stale[$];
    bit [31:0] again[$];
    power_up(20, 10);
    enable_core();

    set_s = 2 * SETS + 33;
    set_e = 0 * SETS + 71;
    for (int w = 0; w < 4; w++) begin
      warm.push_back(id_in_set(set_s));
      send(0, warm[w]);
    end
    finish_minibatch();

    loader_on = 1'b0;
    p1 = id_in_set(set_s);
    p2 = id_in_set(3 * SETS + 5);
    send(0, p1);
    send(1, p2);
    send(2, warm[0]);
    wait_quiet(400);
    slot_p1 = rsp_log[0][rsp_log[0].size() - 1].slot;
    slot_p2 = rsp_log[1][rsp_log[1].size() - 1].slot;
    held_fills.delete();

    // dropped: empty set, pinned but filled way, invalid way
    push_fill(slot_of(set_e, 2), 1'b1);
    push_fill(slot_of(set_s, 0), 1'b1);
    push_fill(slot_of(set_s, 5), 1'b1);
    if (model.ways < 8)
      push_fill(slot_of(set_s, 7), 1'b1);
    else
      $display("note: WAYS is 8, so no fill-done way can be at or above WAYS");
    wait_quiet(200);

    // a good fill-done, then the same again
    push_fill(slot_p1, 1'b0);
    wait_core(4);
    push_fill(slot_p1, 1'b1);
    wait_quiet(200);
    wait_core(12);
    send(0, p1);
    send(1, p2);
    wait_quiet(400);
    expect_rsp("filled slot after bad fill-dones", last_rsp(0), 1, 0, 0);
    expect_rsp("pending slot after bad fill-dones", last_rsp(1), 1, 1, 0);

    // the open fill holds the minibatch
    close_minibatch();
    wait_core(100);
    reg_rd(REG_STATUS, status);
    if (!status[12])
      fail("PENDING_ANY clear while a fill-done is outstanding");
    if (status[6:4] != 3'(model.mb))
      fail("minibatch ended with a fill-done outstanding");
    reg_rd(REG_FILL_DROPS, value);
    if (value != expected_drops)
      fail($sformatf("FILL_DROPS %0d, expected %0d", value, expected_drops));
    push_fill(slot_p2, 1'b0);
    wait_quiet(400);
    wait_mb_end();
    check_counters("fill errors");

    // fill-dones for records taken before a core reset
    loader_on = 1'b0;
    for (int k = 0; k < 6; k++) begin
      again.push_back(rng.next());
      send(k % 4, again[k]);
    end
    wait_quiet(400);
    stale = held_fills;
    held_fills.delete();
    keep_fills_on_reset = 1'b1;
    pulse_core_reset(CORE_RESET_MIN);
    wait_core(20);
    foreach (stale[k])
      if (k < 3)
        push_fill(stale[k], 1'b1);
    wait_walk();
    foreach (stale[k])
      if (k >= 3)
        push_fill(stale[k], 1'b1);
    wait_core(30);
    if (fill_pool.size() != 0 || fill_valid)
      fail("stale fill-dones not taken after the walk");
    keep_fills_on_reset = 1'b0;
    enable_core();
    reg_expect(REG_FILL_DROPS, expected_drops, "stale fill-dones");
    // the same IDs land on the same slots again and must stay pending
    foreach (again[k])
      send(k % 4, again[k]);
    wait_quiet(400);
    foreach (again[k]) begin
      send(k % 4, again[k]);
      wait_quiet(400);
      expect_rsp("allocation after stale fill-dones", last_rsp(k % 4), 1, 1, 0);
    end
    reg_rd(REG_STATUS, status);
    if (!status[12])
      fail("PENDING_ANY clear after allocations with fills held");
    release_fills();
    loader_on = 1'b1;
    finish_minibatch();
    check_counters("stale fill-dones");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic start_traffic(int per_lane);
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < per_lane; k++)
        send(l, rng.chance(60) ? id_in_set(rng.range(0, ALL_SETS - 1)) : rng.next());
  endtask

  task automatic recover_after_core_reset(string where);
    bit [31:0] data;
    bit        err;
    int        t_enable;
    wait_walk();
    // first lookup offered before the enable
    send(0, rng.next());
    wait_core(10);
    if (model.reqs.size() != 0)
      fail($sformatf("%s: lookup accepted before the enable", where));
    enable_core();
    t_enable = cycle;
    while (model.reqs.size() == 0 && cycle < t_enable + 40)
      @(posedge clk_core);
    if (model.reqs.size() == 0)
      fail($sformatf("%s: first lookup after the walk not accepted", where));
    ahb_xfer(1'b0, REG_CTRL, SIZE_WORD, 0, data, err);
    if (err || data != 32'h0000_00F1)
      fail($sformatf("%s: CTRL reads %08h (error %0b) after reset and enable", where, data, err));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit        err;
    int        ticket;
    bit [31:0] lookups_before;
    bit [31:0] mb_count_before;
    power_up(CORE_RESET_MIN, FABRIC_RESET_MIN);
    enable_core();
    for (int l = 0; l < 4; l++)
      rsp_ready_pct[l] = 80;

    // core reset alone, in traffic
    start_traffic(60);
    wait_core(40 + rng.range(0, 7));
    fork
      pulse_core_reset(CORE_RESET_MIN);
      begin
        wait_core(8);
        ahb_xfer(1'b0, REG_STATUS, SIZE_WORD, 0, data, err);
        if (!err)
          fail("register read during core reset answered OKAY");
      end
    join
    wait_core(50);
    ahb_xfer(1'b0, REG_STATUS, SIZE_WORD, 0, data, err);
    if (!err)
      fail("register read during the walk answered OKAY");
    recover_after_core_reset("core reset alone");
    start_traffic(20);
    wait_lanes_sent(2000);
    wait_quiet(2000);
    finish_minibatch();
    check_counters("after core reset");

    // fabric reset alone, in traffic: the core goes on
    start_traffic(80);
    wait_core(20);
    ticket = ahb_start(1'b0, REG_LOOKUPS, SIZE_WORD, 0);
    wait_fabric(2);
    pulse_fabric_reset(FABRIC_RESET_MIN);
    ahb_wait(ticket, data, err);
    for (int k = 0; k <= FABRIC_RELEASE_EDGES + 1; k++) begin
      pulse_fabric_reset(FABRIC_RESET_MIN);
      wait_fabric(k);
      ahb_xfer(1'b0, REG_CONFIG, SIZE_WORD, 0, data, err);
      if (!err && data[31:4] != {16'h4854, 8'd128, 4'd4})
        fail($sformatf("read %0d cycles after fabric reset returned %08h", k, data));
      if (err && k + 2 >= FABRIC_RELEASE_EDGES)
        fail($sformatf("first access %0d fabric cycles after the fabric reset answered ERROR", k));
    end

    // first access in the cycle after the bridge opens
    for (int k = 0; k < 3; k++) begin
      int waited;
      pulse_fabric_reset(FABRIC_RESET_MIN + k);
      waited = 0;
      while (!(ahb_hreadyout === 1'b1) && waited < 40) begin
        @(posedge clk_fabric);
        waited++;
      end
      #0.05;
      ahb_xfer(1'b0, REG_CONFIG, SIZE_WORD, 0, data, err);
      if (err || data[31:4] != {16'h4854, 8'd128, 4'd4})
        fail($sformatf("first access once the bridge opened answered %08h error %0b", data, err));
    end
    wait_lanes_sent(4000);
    wait_quiet(2000);
    finish_minibatch();
    check_counters("after fabric reset");

    // data phase taken during the fabric reset
    begin
      bit [31:0] before_ctrl;
      reg_rd(REG_CTRL, before_ctrl);
      fork
        pulse_fabric_reset(FABRIC_RESET_MIN);
        begin
          wait_fabric(FABRIC_CLOSE_EDGES + 2);
          ahb_xfer(1'b1, REG_CTRL, SIZE_WORD, 32'h0000_0051, data, err);
          if (!err)
            fail("data phase taken during the fabric reset answered OKAY");
        end
      join
      wait_fabric(FABRIC_RELEASE_EDGES);
      reg_expect(REG_CTRL, before_ctrl, "write taken during fabric reset");
    end

    // both resets together at their minimum length, from traffic
    start_traffic(80);
    wait_core(30 + rng.range(0, 20));
    ticket = ahb_start(1'b1, REG_CTRL, SIZE_WORD, 32'h0000_00F1);
    fork
      pulse_core_reset(CORE_RESET_MIN);
      begin
        #(0.1 * rng.range(0, 20));
        pulse_fabric_reset(FABRIC_RESET_MIN);
      end
    join
    ahb_wait(ticket, data, err);
    wait_fabric(FABRIC_RELEASE_EDGES + 1);
    recover_after_core_reset("both resets");
    wait_quiet(2000);
    finish_minibatch();
    check_counters("after both resets");

    // core reset in each cycle of a register access
    for (int k = 0; k < 28; k++) begin
      longint start;
      bit     write;
      write  = k % 2;
      if (write) begin
        req_closed     = 1'b0;
        enable_state   = 2;
        lane_en_moving = 4'hF;
      end
      ticket = ahb_start(write, write ? REG_CTRL : REG_STATUS, SIZE_WORD, 32'h0000_00A1);
      while (ahb_state != 2 && !ahb_results.exists(ticket))
        @(posedge clk_core);
      start = ahb_addr_cycle;
      while (cycle < start + k)
        @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b1;
      ahb_wait(ticket, data, err);
      wait_walk();
      wait_fabric(3);
      ahb_xfer(1'b0, REG_CTRL, SIZE_WORD, 0, data, err);
      if (err)
        fail($sformatf("core reset %0d cycles into an access: first read after the walk answered ERROR", k));
      else if (data != 32'h0000_00F0)
        fail($sformatf("core reset %0d cycles into an access: CTRL %08h after the walk", k, data));
    end
    enable_core();
    start_traffic(10);
    wait_quiet(2000);
    finish_minibatch();

    // fabric reset in each cycle of a register access
    reg_rd(REG_LOOKUPS, lookups_before);
    reg_rd(REG_MB_COUNT, mb_count_before);
    for (int k = 0; k < 16; k++) begin
      bit [31:0]   old_ctrl;
      bit [31:0]   new_ctrl;
      bit          write;
      ahb_result_t result;
      longint      fall_fabric;
      write    = (k % 4) != 3;
      old_ctrl = (k % 2) ? 32'h0000_00F1 : 32'h0000_00B1;
      new_ctrl = (k % 2) ? 32'h0000_00B1 : 32'h0000_00F1;
      reg_rd(REG_CTRL, data);
      if (data != old_ctrl) begin
        reg_wr(REG_CTRL, old_ctrl);
      end
      ticket = ahb_start(write, write ? REG_CTRL : REG_LOOKUPS, SIZE_WORD, new_ctrl);
      while (ahb_state != 2 && !ahb_results.exists(ticket))
        @(posedge clk_fabric);
      while (fabric_cycle < ahb_addr_fabric + k)
        @(posedge clk_fabric);
      #(fabric_period * 0.3);
      rst_fabric_n = 1'b0;
      fall_fabric = fabric_cycle;
      repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
      #(fabric_period * 0.3);
      rst_fabric_n = 1'b1;
      ahb_wait_full(ticket, result);
      // an access still open at the close is abandoned and gets no OKAY
      if (!result.err && result.done_fabric > fall_fabric + FABRIC_CLOSE_EDGES)
        fail($sformatf("fabric reset %0d cycles into an access: abandoned access answered OKAY", k));
      if (!write && !result.err && result.rdata != lookups_before)
        fail($sformatf("fabric reset %0d cycles into a read: LOOKUPS read %08h, expected %08h", k, result.rdata, lookups_before));
      wait_fabric(FABRIC_RELEASE_EDGES - 1);
      ahb_xfer(1'b0, REG_CTRL, SIZE_WORD, 0, data, err);
      if (err)
        fail($sformatf("first access after fabric reset %0d answered ERROR", k));
      else if (write && !result.err && data != new_ctrl)
        fail($sformatf("fabric reset %0d cycles into a write answered OKAY, CTRL %08h", k, data));
      else if (write && data != new_ctrl && data != old_ctrl)
        fail($sformatf("fabric reset %0d cycles into a write: CTRL %08h, neither old nor new", k, data));
      else if (!write && data != old_ctrl)
        fail($sformatf("fabric reset %0d cycles into a read changed CTRL to %08h", k, data));
      lane_en_now = data[7:4];
      reg_expect(REG_LOOKUPS, lookups_before, "counter after fabric reset in an access");
      reg_expect(REG_MB_COUNT, mb_count_before, "minibatch count after fabric reset in an access");
      check_status("after fabric reset in an access", 1'b0);
    end
    reg_wr(REG_CTRL, 32'h0000_00F1);
    lane_en_now = 4'hF;
    start_traffic(10);
    wait_quiet(2000);
    finish_minibatch();
    check_counters("resets");

    // core reset at each offset from the fill-done that ends a minibatch
    for (int offset = 0; offset < 12; offset++) begin
      bit [11:0] final_fill;
      int        set_c;
      bit [31:0] crowd[$];
      loader_on = 1'b0;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 3; k++)
          send(l, rng.next(), k == 2);
      next_stim_mb();
      wait_quiet(2000);
      if (held_fills.size() == 0) begin
        fail("no miss record to hold before the minibatch end");
        break;
      end
      final_fill = held_fills.pop_back();
      release_fills();
      loader_on = 1'b1;
      wait_quiet(2000);
      fill_xfer_cycle = -1;
      push_fill(final_fill, 1'b0);
      while (fill_xfer_cycle < 0)
        wait_core(1);
      while (cycle < fill_xfer_cycle + offset)
        wait_core(1);
      #(core_period * 0.25);
      rst_core_n = 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b1;
      recover_after_core_reset($sformatf("core reset %0d cycles after the last fill-done", offset));
      wait_quiet(2000);
      check_status($sformatf("core reset %0d cycles after the last fill-done", offset), 1'b0);
      reg_expect(REG_MB_COUNT, 32'h0, "minibatch count after a core reset");

      // the first lookups after the walk keep their pins
      set_c = rng.range(0, ALL_SETS - 1);
      for (int w = 0; w <= model.ways; w++) begin
        crowd.push_back(id_in_set(set_c));
        send(w % 4, crowd[w]);
      end
      wait_quiet(2000);
      for (int w = 0; w < model.ways; w++)
        send(w % 4, crowd[w]);
      send(0, id_in_set(set_c));
      wait_quiet(2000);
      expect_rsp("new id in a set pinned after the walk", last_rsp(0), 0, 0, 1);
      finish_minibatch();
      check_counters($sformatf("core reset %0d cycles after the last fill-done", offset));
    end

    // test_mode takes both pins around their synchronizers, so each domain
    // closes at the first edge that samples its pin low
    wait_quiet(2000);
    @(posedge clk_core);
    #(core_period * 0.3);
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    core_open  = 1'b0;
    @(posedge clk_core);
    #0.05;
    if (fill_ready !== 1'b0)
      fail("fill_ready high after the first core edge of a reset with test_mode set");
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b0;
    @(posedge clk_fabric);
    #0.05;
    if (ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout high after the first fabric edge of a reset with test_mode set");
    repeat (CORE_RESET_MIN) @(posedge clk_core);
    #(core_period * 0.3);
    test_mode = 1'b0;
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    fork
      begin
        @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_fabric);
        #(fabric_period * 0.3);
        rst_fabric_n = 1'b1;
      end
    join
    wait_fabric(FABRIC_RELEASE_EDGES + 1);
    recover_after_core_reset("reset with test_mode set");
    start_traffic(10);
    wait_lanes_sent(2000);
    wait_quiet(2000);
    finish_minibatch();
    check_counters("after a reset with test_mode set");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  function void pipe_access(ref int tickets[$], ref bit expect_err[$], ref bit check_read[$],
                            ref bit [31:0] expect_data[$], input bit write, input bit [11:0] addr,
                            input bit [2:0] size, input bit [31:0] wdata, input bit [1:0] trans,
                            input bit err, input bit [31:0] rdata);
    tickets.push_back(ahb_start(write, addr, size, wdata, trans));
    expect_err.push_back(err);
    check_read.push_back(!write && !err && trans[1]);
    expect_data.push_back(rdata);
  endfunction

  task automatic test_registers();
    bit [31:0] data;
    bit        err;
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] z;
    int        mb_was;
    bit [11:0] unmapped[8] = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h084, 12'h100, 12'hFFC};
    bit [11:0] counters[10] = '{REG_MB_COUNT, REG_LOOKUPS, REG_HITS, REG_MISSES, REG_BYPASSES, REG_MERGES,
                                REG_FILL_DROPS, REG_PARITY_ERRORS, REG_INVAL_SKIPS, REG_UNMAPPED};
    power_up(20, 10);

    // reset values
    reg_expect(REG_CTRL, 32'h0000_00F0, "CTRL reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset");
    reg_expect(REG_LANE_DONE, 32'h0, "LANE_DONE read");
    reg_expect(REG_MB_COUNT, 32'h0, "MB_COUNT reset");
    reg_expect(REG_LOOKUPS, 32'h0, "LOOKUPS reset");
    reg_expect(REG_HITS, 32'h0, "HITS reset");
    reg_expect(REG_MISSES, 32'h0, "MISSES reset");
    reg_expect(REG_BYPASSES, 32'h0, "BYPASSES reset");
    reg_expect(REG_MERGES, 32'h0, "MERGES reset");
    reg_expect(REG_FILL_DROPS, 32'h0, "FILL_DROPS reset");
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS reset");
    reg_expect(REG_INVAL_SKIPS, 32'h0, "INVAL_SKIPS reset");
    reg_expect(REG_CONFIG, {16'h4854, 8'd128, 4'd4, 4'(model.ways)}, "CONFIG");
    foreach (unmapped[k]) begin
      reg_wr(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'h0, "unmapped address");
    end

    // ENABLE clear refuses lookups
    send(0, rng.next());
    send(3, rng.next());
    wait_core(60);
    if (model.reqs.size() != 0)
      fail("lookup accepted with ENABLE clear");
    enable_core();
    wait_quiet(400);

    // sizes and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_xfer(1'b1, REG_CTRL, 3'(size), 32'h0000_0000, data, err);
        if (!err)
          fail($sformatf("write of size %0d answered OKAY", size));
        ahb_xfer(1'b0, REG_CTRL, 3'(size), 32'h0, data, err);
        if (!err)
          fail($sformatf("read of size %0d answered OKAY", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_xfer(1'b1, REG_CTRL + 12'(offset), SIZE_WORD, 32'h0000_0000, data, err);
      if (!err)
        fail($sformatf("unaligned write at %03h answered OKAY", REG_CTRL + offset));
      ahb_xfer(1'b0, REG_STATUS + 12'(offset), SIZE_WORD, 32'h0, data, err);
      if (!err)
        fail($sformatf("unaligned read at %03h answered OKAY", REG_STATUS + offset));
    end
    reg_expect(REG_CTRL, 32'h0000_00F1, "CTRL after refused writes");

    // CTRL fields and a disabled lane
    write_ctrl(1'b1, 4'b1011, err);
    reg_expect(REG_CTRL, 32'h0000_00B1, "CTRL write");
    send(2, rng.next());
    send(0, rng.next(), 1'b1);
    send(1, rng.next(), 1'b1);
    send(3, rng.next(), 1'b1);
    wait_core(80);
    if (lane_q[2].size() == 0)
      fail("disabled lane 2 accepted a request");
    wait_quiet_except(2);
    wait_mb_end();
    next_stim_mb();
    lane_q[2].delete();
    write_ctrl(1'b1, 4'hF, err);

    // an empty lane finishes with LANE_DONE
    send(0, rng.next(), 1'b1);
    send(1, rng.next(), 1'b1);
    send(2, rng.next(), 1'b1);
    wait_quiet(400);
    mb_was = model.mb;
    check_status("three lanes finished", 1'b0);
    wait_core(60);
    if (model.mb != mb_was)
      fail("minibatch ended with lane 3 open");
    reg_rd(REG_STATUS, data);
    if (data[6:4] != 3'(mb_was))
      fail("minibatch ended before LANE_DONE");
    model.lane_finished[3] = 1'b1;
    reg_wr(REG_LANE_DONE, 32'h0000_0008);
    next_stim_mb();
    wait_mb_end();
    check_status("after LANE_DONE", 1'b0);
    reg_expect(REG_MB_COUNT, model.mb_count, "MB_COUNT");

    // INVAL_ID: one cached and free, one pinned
    x = id_in_set(1 * SETS + 50);
    y = id_in_set(1 * SETS + 50);
    z = id_in_set(2 * SETS + 51);
    send(0, x);
    send(1, y);
    send(2, z);
    finish_minibatch();
    send(1, y);
    wait_quiet(400);
    reg_wr(REG_INVAL_ID, x);
    model.inval_id(x);
    reg_wr(REG_INVAL_ID, y);
    model.inval_id(y);
    wait_inval_idle();
    send(0, x);
    send(1, y);
    wait_quiet(400);
    expect_rsp("invalidated id", last_rsp(0), 0, 1, 0);
    expect_rsp("skipped pinned id", last_rsp(1), 1, 0, 0);
    finish_minibatch();

    // INVAL_ALL skips the pinned and the pending, and refuses a second start
    loader_on = 1'b0;
    send(2, z);
    send(3, rng.next());
    wait_quiet(400);
    reg_wr(REG_INVAL_ALL, 32'h1);
    model.inval_all();
    ahb_xfer(1'b1, REG_INVAL_ID, SIZE_WORD, x, data, err);
    if (!err)
      fail("INVAL_ID accepted while INVAL_ALL runs");
    ahb_xfer(1'b1, REG_INVAL_ALL, SIZE_WORD, 32'h1, data, err);
    if (!err)
      fail("INVAL_ALL accepted while INVAL_ALL runs");
    reg_rd(REG_STATUS, data);
    wait_inval_idle();
    send(0, x);
    send(1, y);
    send(2, z);
    wait_quiet(400);
    expect_rsp("after INVAL_ALL", last_rsp(0), 0, 1, 0);
    expect_rsp("pinned id after INVAL_ALL", last_rsp(2), 1, 0, 0);
    release_fills();
    loader_on = 1'b1;
    finish_minibatch();
    check_counters("registers");

    // counters clear on write
    foreach (counters[k]) begin
      reg_wr(counters[k], 32'h1234_5678);
      reg_expect(counters[k], 32'h0, "counter after write");
    end
    for (int c = 0; c < 5; c++)
      model.counters_cleared(c);
    model.mb_count    = 0;
    model.inval_skips = 0;
    model.invalidated = 0;
    expected_drops    = 0;
    accepted_since_clear = 0;
    for (int l = 0; l < 4; l++)
      send(l, rng.next(), 1'b1);
    next_stim_mb();
    wait_quiet(400);
    wait_mb_end();
    check_counters("after clearing");

    // writes to read-only registers
    reg_wr(REG_STATUS, 32'hFFFF_FFFF);
    reg_wr(REG_CONFIG, 32'h0);
    reg_expect(REG_CONFIG, {16'h4854, 8'd128, 4'd4, 4'(model.ways)}, "CONFIG after write");
    check_status("after read-only writes", 1'b0);

    // reserved CTRL bits read 0
    reg_wr(REG_CTRL, 32'hFFFF_FFFF);
    lane_en_now = 4'hF;
    reg_expect(REG_CTRL, 32'h0000_00F1, "CTRL reserved bits");

    // IDLE and BUSY get a zero-wait OKAY and do nothing, SEQ is served
    begin
      ahb_result_t result;
      int          ticket;
      ticket = ahb_start(1'b1, REG_CTRL, SIZE_WORD, 32'h0, 2'b00);
      ahb_wait_full(ticket, result);
      ticket = ahb_start(1'b1, REG_CTRL, SIZE_WORD, 32'h0, 2'b01);
      ahb_wait_full(ticket, result);
      reg_expect(REG_CTRL, 32'h0000_00F1, "CTRL after IDLE and BUSY");
      ticket = ahb_start(1'b0, REG_CONFIG, SIZE_WORD, 32'h0, 2'b11);
      ahb_wait_full(ticket, result);
      if (result.err || result.rdata != {16'h4854, 8'd128, 4'd4, 4'(model.ways)})
        fail($sformatf("SEQ read of CONFIG answered %08h error %0b", result.rdata, result.err));
    end

    // pipelined transfers: each address phase overlaps the previous data
    // phase, so accesses follow OKAY and ERROR responses without a gap
    begin
      int          tickets[$];
      bit          expect_err[$];
      bit          check_read[$];
      bit [31:0]   expect_data[$];
      ahb_result_t result;
      bit [31:0]   config_value;
      config_value = {16'h4854, 8'd128, 4'd4, 4'(model.ways)};
      ahb_pipelined = 1'b1;
      for (int round = 0; round < 2; round++) begin
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CONFIG, SIZE_WORD, 0, 2'b10, 1'b0, config_value);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CTRL, SIZE_WORD, 0, 2'b10, 1'b0, 32'h0000_00F1);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b1, 12'h044, SIZE_WORD, 32'hFFFF_FFFF, 2'b11, 1'b0, 0);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b1, REG_CTRL, SIZE_WORD, 32'h0000_00F1, 2'b10, 1'b0, 0);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS + 12'h2, SIZE_WORD, 0, 2'b10, 1'b1, 0);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CONFIG, SIZE_WORD, 0, 2'b11, 1'b0, config_value);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b1, REG_CTRL, 3'b001, 0, 2'b10, 1'b1, 0);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CTRL, SIZE_WORD, 0, 2'b10, 1'b0, 32'h0000_00F1);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CTRL, SIZE_WORD, 0, 2'b00, 1'b0, 0);
        pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, 12'h044, SIZE_WORD, 0, 2'b10, 1'b0, 0);
        if (round == 0)
          wait_fabric(1 + rng.range(0, 3));
      end
      foreach (tickets[k]) begin
        ahb_wait_full(tickets[k], result);
        if (result.err != expect_err[k])
          fail($sformatf("pipelined access %0d answered error %0b, expected %0b", k, result.err, expect_err[k]));
        else if (check_read[k] && result.rdata != expect_data[k])
          fail($sformatf("pipelined access %0d read %08h, expected %08h", k, result.rdata, expect_data[k]));
      end
      ahb_pipelined = 1'b0;
      reg_expect(REG_CTRL, 32'h0000_00F1, "CTRL after pipelined accesses");
    end

    // LANE_DONE with no bit set, or for a finished lane, does nothing
    send(0, x, 1'b1);
    wait_quiet(400);
    reg_wr(REG_LANE_DONE, 32'hFFFF_FFF0);
    reg_wr(REG_LANE_DONE, 32'h0000_0001);
    check_status("LANE_DONE without effect", 1'b0);

    // INVAL_ALL without its start bit does nothing
    reg_wr(REG_INVAL_ALL, 32'hFFFF_FFFE);
    reg_rd(REG_STATUS, data);
    if (data[1])
      fail("INVAL_ALL with bit 0 clear started an invalidation");
    model.lane_finished = model.lane_finished | 4'b1110;
    reg_wr(REG_LANE_DONE, 32'h0000_000E);
    next_stim_mb();
    wait_mb_end();
    send(1, x);
    wait_quiet(400);
    expect_rsp("id kept after INVAL_ALL without start", last_rsp(1), 1, 0, 0);
    finish_minibatch();

    // ENABLE and LANE_EN cleared while requests flow
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 200; k++)
        send(l, rng.next());
    wait_core(30);
    write_ctrl(1'b0, 4'hF, err);
    wait_core(40);
    if (lane_q[0].size() == 0 && lane_q[1].size() == 0)
      fail("lanes drained although ENABLE was cleared");
    write_ctrl(1'b1, 4'hF, err);
    wait_core(30);
    write_ctrl(1'b1, 4'b0111, err);
    wait_core(40);
    lane_q[3].delete();
    wait_quiet_except(3);
    write_ctrl(1'b1, 4'hF, err);
    finish_minibatch();
    check_counters("enable changes");
  endtask

  // ==========================================================================
  // Test: parity failure in the tag RAM
  // ==========================================================================

  // Inverts one tag bit of a valid way in its tag RAM row. The macro model
  // finds the word by its contents, so both ways of the row must be known,
  // and nothing may write the row in the next cycle.
  task automatic corrupt_tag(int gset, int way, int tag_bit);
    set_state_t st;
    way_t       entry;
    bit [63:0]  mask;
    bit [63:0]  value;
    st = model.cands[gset][0];
    if (model.cands[gset].size() != 1 || !st[way].valid) begin
      fail($sformatf("set %0d way %0d is not known to hold an ID, so it cannot be corrupted", gset, way));
      return;
    end
    for (int half = 0; half < 2; half++) begin
      entry = st[(way & 6) + half];
      mask[32*half +: 32]  = 32'hFEFF_FFFF;
      value[32*half +: 32] = {6'd0, ^{entry.valid, entry.tag}, 1'b0, entry.valid, entry.tag};
    end
    fakeregfile_fault::inject(7'(gset % SETS), mask, value, 64'd1 << (32 * (way % 2) + tag_bit));
    wait_core(2);
    if (fakeregfile_fault::matched() != 1)
      fail($sformatf("fault for set %0d way %0d matched %0d stored words, expected 1",
                     gset, way, fakeregfile_fault::matched()));
    model.parity_fault(gset, way);
  endtask

  function bit [31:0] id_at(int gset, int way);
    return id_of(model.cands[gset][0][way].tag, gset);
  endfunction

  // One way of a full set per bank fails parity. Each operation that reads the
  // row while the way fails counts in PARITY_ERRORS, and a miss takes the way.
  task automatic test_parity();
    int        gsets[4];
    int        bad_way[4] = '{7, 0, 5, 2};
    bit [31:0] bad_id[4];
    bit [31:0] value;
    longint    expected;

    for (int b = 0; b < 4; b++) begin
      do
        gsets[b] = b * SETS + rng.range(0, SETS - 1);
      while (model.cands[gsets[b]].size() != 1 || model.cands[gsets[b]][0] != '0);
      for (int w = 0; w < model.ways; w++)
        send(b, id_in_set(gsets[b]));
    end
    finish_minibatch();
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < model.ways; w++)
        if (model.cands[gsets[b]].size() != 1 || !model.cands[gsets[b]][0][w].valid)
          fail($sformatf("set %0d not full before the parity test", gsets[b]));
    wait_core(16);
    reg_wr(REG_PARITY_ERRORS, 32'h0);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after its clear");

    for (int b = 0; b < 4; b++) begin
      bad_id[b] = id_at(gsets[b], bad_way[b]);
      corrupt_tag(gsets[b], bad_way[b], (5 * b + 3) % 23);
    end

    // an invalidation that finds the failed way treats it as invalid
    reg_wr(REG_INVAL_ID, bad_id[1]);
    model.inval_id(bad_id[1]);
    wait_inval_idle();
    expected = 1;

    // two hits, then the failed ID misses and is written into its own way,
    // after which the row is correct again
    for (int b = 0; b < 4; b++) begin
      send(b, id_at(gsets[b], (bad_way[b] + 1) % model.ways));
      send(b, id_at(gsets[b], (bad_way[b] + 2) % model.ways));
      send(b, bad_id[b]);
      send(b, id_at(gsets[b], (bad_way[b] + 3) % model.ways));
      expected += 3;
    end
    wait_quiet(400);
    for (int b = 0; b < 4; b++) begin
      rsp_log_t r;
      r = rsp_log[b][rsp_log[b].size() - 2];
      expect_rsp("ID of a way that failed parity", r, 0, 1, 0);
      if (r.slot != slot_of(gsets[b], bad_way[b]))
        fail($sformatf("ID %08h of a way that failed parity got slot %03h, expected %03h",
                       r.id, r.slot, slot_of(gsets[b], bad_way[b])));
    end
    wait_core(16);
    reg_rd(REG_PARITY_ERRORS, value);
    if (value != expected)
      fail($sformatf("PARITY_ERRORS %0d after the failed ways were read, expected %0d", value, expected));
    finish_minibatch();

    // the rewritten ways hit and count no more
    for (int b = 0; b < 4; b++)
      send(b, bad_id[b]);
    wait_quiet(400);
    for (int b = 0; b < 4; b++)
      expect_rsp("ID written again after a parity failure", last_rsp(b), 1, 0, 0);
    wait_core(16);
    reg_expect(REG_PARITY_ERRORS, 32'(expected), "PARITY_ERRORS once the rows were rewritten");
    reg_wr(REG_PARITY_ERRORS, 32'h0);
    finish_minibatch();
    check_counters("parity");
  endtask

  task automatic wait_quiet_except(int lane);
    int waited;
    waited = 0;
    while (waited < 2000) begin
      bit busy;
      busy = 0;
      for (int l = 0; l < 4; l++)
        if ((l != lane && lane_q[l].size() != 0) || lane_fifo[l].size() != 0)
          busy = 1;
      if (!busy && fill_pool.size() == 0 && !fill_valid && !miss_valid)
        break;
      @(posedge clk_core);
      waited++;
    end
    wait_core(12);
  endtask

  task automatic wait_inval_idle();
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      reg_rd(REG_STATUS, status);
      reads++;
    end while (status[1] && reads < 100);
    if (status[1])
      fail("INVAL_BUSY never cleared");
  endtask

  // ==========================================================================
  // Test: duplicate IDs and bypass
  // ==========================================================================

  task automatic test_duplicates();
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] ids[$];
    int        set_f;
    int        records;
    bit [31:0] merges;
    power_up(20, 10);
    enable_core();
    model.strict_merge = 1'b1;
    loader_on = 1'b0;

    // one ID on all four lanes
    x = rng.next();
    records = rec_log.size();
    for (int l = 0; l < 4; l++)
      send(l, x);
    wait_quiet(400);
    for (int l = 0; l < 4; l++) begin
      expect_rsp("four-lane duplicate", last_rsp(l), 0, 1, 0);
      if (last_rsp(l).slot != last_rsp(0).slot)
        fail("merged lanes answered different slots");
    end
    if (rec_log.size() - records != 1)
      fail($sformatf("four-lane duplicate gave %0d miss records", rec_log.size() - records));
    send(0, x);
    send(1, x);
    wait_quiet(400);
    expect_rsp("duplicate on a pending way", last_rsp(1), 1, 1, 0);
    release_fills();
    loader_on = 1'b1;
    wait_quiet(400);
    wait_core(12);
    send(2, x);
    send(3, x);
    wait_quiet(400);
    expect_rsp("duplicate on a filled way", last_rsp(3), 1, 0, 0);

    // two pairs in one set, and three of a kind
    x = id_in_set(3 * SETS + 17);
    y = id_in_set(3 * SETS + 17);
    send(0, x);
    send(1, y);
    send(2, x);
    send(3, y);
    wait_quiet(400);
    x = rng.next();
    for (int l = 0; l < 3; l++)
      send(l, x);
    send(3, rng.next());
    wait_quiet(400);
    reg_rd(REG_MERGES, merges);
    if (merges != 3 + 1 + 1 + 2 + 2)
      fail($sformatf("MERGES %0d after the duplicate cases, expected 9", merges));
    finish_minibatch();

    // nine and more distinct IDs in one set within a minibatch
    set_f = 0 * SETS + 64;
    for (int k = 0; k < 11; k++)
      ids.push_back(id_in_set(set_f));
    for (int k = 0; k < 8; k++)
      send(k % 4, ids[k]);
    bubble(0, 1);
    send(0, ids[8]);
    send(1, ids[9]);
    send(2, ids[9]);
    send(3, ids[10]);
    wait_quiet(400);
    if (model.ways == 8) begin
      expect_rsp("ninth id in a pinned set", last_rsp(0), 0, 0, 1);
      expect_rsp("merged bypass", last_rsp(2), 0, 0, 1);
    end
    for (int l = 0; l < 4; l++)
      send(l, ids[l]);
    send(0, ids[8]);
    wait_quiet(400);
    for (int l = 1; l < 4; l++)
      if (l < model.ways)
        expect_rsp("pinned id again", last_rsp(l), 1, 0, 0);
    finish_minibatch();

    // pins cleared: the bypassed IDs now allocate
    send(0, ids[8]);
    send(1, ids[9]);
    wait_quiet(400);
    expect_rsp("after the end", last_rsp(0), 0, 1, 0);
    finish_minibatch();
    check_counters("duplicates");
  endtask

  // ==========================================================================
  // Test: random traffic with back-pressure
  // ==========================================================================

  task automatic test_random();
    bit [31:0] hot[$];
    int        crowded[$];
    bit        err;
    power_up(16 + seed % 5, 8 + seed % 3);
    enable_core();
    model.strict_merge = 1'b0;
    lane_gap_pct   = 20;
    miss_ready_pct = 60;
    fill_delay_min = 1;
    fill_delay_max = 40;
    for (int l = 0; l < 4; l++)
      rsp_ready_pct[l] = 70;
    make_hot_set(300, 5, -1, hot);
    for (int k = 0; k < 24; k++)
      crowded.push_back(rng.range(0, ALL_SETS - 1));

    for (int m = 0; m < 6; m++) begin
      bit [3:0] lanes;
      lanes = (m == 3) ? 4'b1101 : 4'hF;
      if (lanes != lane_en_now) begin
        wait_quiet(4000);
        write_ctrl(1'b1, lanes, err);
      end
      for (int l = 0; l < 4; l++) begin
        int count;
        if (!lanes[l])
          continue;
        count = (m == 4 && l == 1) ? 0 : 60 + rng.range(0, 40);
        for (int k = 0; k < count; k++) begin
          bit [31:0] id;
          if (rng.chance(15) && k > 0)
            id = lane_q[l].size() != 0 ? lane_q[l][lane_q[l].size() - 1].id : hot[0];
          else
            id = rng.chance(70) ? hot[rng.range(0, hot.size() - 1)] :
                 (rng.chance(40) ? id_in_set(crowded[rng.range(0, 23)]) : rng.next());
          send(l, id, k == count - 1);
        end
      end
      if (m == 4 || m == 3) begin
        wait_lanes_sent(8000);
        close_minibatch();
        wait_quiet(8000);
        wait_mb_end();
      end else begin
        next_stim_mb();
      end
      if (m == 2) begin
        wait_lanes_sent(8000);
        wait_quiet(8000);
        wait_mb_end();
        reg_wr(REG_INVAL_ID, hot[1]);
        model.inval_id(hot[1]);
        reg_wr(REG_INVAL_ID, hot[2]);
        model.inval_id(hot[2]);
        wait_inval_idle();
      end
    end
    wait_lanes_sent(8000);
    wait_quiet(8000);
    wait_mb_end();
    if (lane_en_now != 4'hF)
      write_ctrl(1'b1, 4'hF, err);
    check_counters("random");
  endtask


  // ==========================================================================
  // Test: every slot of every set
  // ==========================================================================

  function bit [31:0] new_id_in_set(int gset, int known);
    bit [31:0] id;
    bit        fresh;
    do begin
      id    = id_in_set(gset);
      fresh = 1;
      for (int w = 0; w < known; w++)
        if (slot_ids[gset][w] == id)
          fresh = 0;
    end while (!fresh);
    return id;
  endfunction

  // Lane n carries the sets whose index is n modulo 4, in every bank.
  function void send_every_slot(int rotate);
    for (int k = 0; k < model.ways; k++)
      for (int s = 0; s < ALL_SETS; s++)
        send(s % 4, slot_ids[s][(k + rotate * s) % model.ways]);
  endfunction

  task automatic expect_pending_any(string where, bit value);
    bit [31:0] status;
    reg_rd(REG_STATUS, status);
    if (status[12] != value)
      fail($sformatf("%s: PENDING_ANY %0b, expected %0b", where, status[12], value));
  endtask

  task automatic test_every_slot();
    int        slots;
    bit [31:0] extra[ALL_SETS];
    power_up(20, 10);
    enable_core();
    model.strict_merge = 1'b1;
    slots = ALL_SETS * model.ways;
    for (int s = 0; s < ALL_SETS; s++)
      for (int w = 0; w < model.ways; w++)
        slot_ids[s][w] = new_id_in_set(s, w);

    // allocate every way of every set with the fills held
    loader_on = 1'b0;
    send_every_slot(0);
    wait_lanes_sent(20000);
    wait_quiet(20000);
    if (held_fills.size() != slots)
      fail($sformatf("%0d miss records for %0d allocations", held_fills.size(), slots));
    expect_pending_any("every slot allocated", 1'b1);

    // every way still pending after the other ways of its group were written,
    // and a new ID finds every way pinned
    send_every_slot(1);
    for (int s = 0; s < ALL_SETS; s++) begin
      extra[s] = new_id_in_set(s, model.ways);
      send(s % 4, extra[s]);
    end
    wait_lanes_sent(20000);
    wait_quiet(20000);
    expect_pending_any("every slot pending", 1'b1);

    // one fill-done for every slot, then every way hits filled
    release_fills();
    loader_on = 1'b1;
    wait_quiet(20000);
    expect_pending_any("every slot filled", 1'b0);
    send_every_slot(2);
    for (int s = 0; s < ALL_SETS; s++)
      send(s % 4, new_id_in_set(s, model.ways));
    wait_lanes_sent(20000);
    wait_quiet(20000);
    finish_minibatch();
    check_counters("every slot filled");

    // pins cleared at the end, then 0 to 8 ways of a set pinned again and
    // every set invalidated
    for (int s = 0; s < ALL_SETS; s++)
      for (int w = 0; w < s % (model.ways + 1); w++)
        send(s % 4, slot_ids[s][w]);
    wait_lanes_sent(20000);
    wait_quiet(20000);
    reg_wr(REG_INVAL_ALL, 32'h1);
    model.inval_all();
    wait_inval_idle();
    send_every_slot(3);
    for (int s = 0; s < ALL_SETS; s++)
      send(s % 4, extra[s]);
    wait_lanes_sent(20000);
    wait_quiet(20000);
    finish_minibatch();
    check_counters("every slot after the end");

    // core reset in traffic on the full cache, then every earlier ID misses
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 300; k++)
        send(l, slot_ids[rng.range(0, ALL_SETS - 1)][rng.range(0, model.ways - 1)]);
    wait_core(150 + rng.range(0, 7));
    pulse_core_reset(CORE_RESET_MIN);
    recover_after_core_reset("reset of a full cache");
    send_every_slot(0);
    for (int s = 0; s < ALL_SETS; s++)
      send(s % 4, extra[s]);
    wait_lanes_sent(20000);
    wait_quiet(20000);
    if (model.cmax.hits != 0)
      fail($sformatf("%0d lookups hit after the walk", model.cmax.hits));
    $display("every slot: %0d slots allocated, pending, filled and walked invalid", slots);
    finish_minibatch();
    check_counters("every slot after the walk");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #100000;
    $display("ERROR watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    #0.01;
    rng   = new(64'(seed) * 64'd7919 + 64'd17);
    noise = new(64'(seed) * 64'd104729 + 64'd3);
    $display("hoorn_tag_tb: test %s seed %0d core period %0.3f ns fabric period %0.3f ns",
             test_name, seed, core_period, fabric_period);
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "hot_bank":      test_hot_bank();
      "abc_sequence":  test_abc_sequence();
      "held_response": test_held_response();
      "fill_errors":   test_fill_errors();
      "resets":        test_resets();
      "registers": begin
        test_registers();
        test_parity();
      end
      "duplicates":    test_duplicates();
      "random":        test_random();
      "every_slot":    test_every_slot();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    model.resolve_all(0);
    if (!lanes_empty())
      fail("requests left unanswered at the end");
    $display("hoorn_tag_tb: %0d requests, %0d bench errors, %0d model errors, cycle %0d, longest register access %0d fabric cycles",
             xfer_total, errors, model.errors, cycle, ahb_longest);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
