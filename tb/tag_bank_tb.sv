// ============================================================================
// tag_bank_tb.sv  Self-checking partition testbench of one tag bank
// ============================================================================

`timescale 1ns/1ps

module tag_bank_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int WAYS           = 8;
  localparam int SETS           = 128;
  localparam int WALK_ROWS      = 128;
  localparam int WALK_FIRST     = 129;
  localparam int WALK_LAST      = 134;
  localparam int WATCHDOG       = 40000;
  localparam int WATCHDOG_SWEEP = 250000;

  // Workload of one bank in the top's workload run
  localparam int  LOAD_RESET       = 22;
  localparam int  LOAD_START       = 75;
  localparam int  LOAD_HOT         = 250;
  localparam int  LOAD_HOT_PER_SET = 6;
  localparam real LOAD_WARM_RATE   = 0.28;
  localparam real LOAD_WARM_BURST  = 4.0;
  localparam int  LOAD_BATCHES     = 5;
  localparam int  LOAD_PER_BATCH   = 393;
  localparam real LOAD_RATE        = 0.92;
  localparam real LOAD_BURST       = 7.5;
  localparam int  LOAD_HOT_PCT     = 73;
  localparam int  LOAD_ENTRY_PCT   = 60;
  localparam int  LOAD_FILL_PCT    = 30;
  localparam int  LOAD_OTHER_PCT   = 92;
  localparam int  LOAD_CYCLES      = 4010;

  localparam bit [1:0] KIND_LOOKUP    = 2'd0;
  localparam bit [1:0] KIND_INVAL_ID  = 2'd1;
  localparam bit [1:0] KIND_INVAL_SET = 2'd2;
  localparam bit [1:0] KIND_NONE      = 2'd3;

  string test_name = "directed";
  int    seed      = 1;
  real   period    = 1.111;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        reset_in   = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = '0;
  wire  [3:0]  scan_out;

  logic        op_valid   = 1'b0;
  logic [1:0]  op_kind    = '0;
  logic [6:0]  op_set     = '0;
  logic [22:0] op_tag     = '0;
  logic [19:0] op_ticket  = '0;

  logic        fill_valid = 1'b0;
  logic [6:0]  fill_set   = '0;
  logic [2:0]  fill_way   = '0;

  logic        mb_clear   = 1'b0;

  wire         res_valid;
  wire  [1:0]  res_kind;
  wire  [19:0] res_ticket;
  wire  [6:0]  res_set;
  wire  [2:0]  res_way;
  wire         res_hit;
  wire         res_pending;
  wire         res_bypass;
  wire         res_alloc;
  wire  [22:0] res_tag;
  wire  [22:0] res_victim_tag;
  wire         res_victim_valid;
  wire         res_parity_error;
  wire  [3:0]  res_inval_skips;
  wire         fill_drop;
  wire         pending_any;
  wire         init_busy;

  tag_bank dut (
    .clk_core         (clk_core),
    .reset_in         (reset_in),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_set           (op_set),
    .op_tag           (op_tag),
    .op_ticket        (op_ticket),
    .fill_valid       (fill_valid),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .mb_clear         (mb_clear),
    .res_valid        (res_valid),
    .res_kind         (res_kind),
    .res_ticket       (res_ticket),
    .res_set          (res_set),
    .res_way          (res_way),
    .res_hit          (res_hit),
    .res_pending      (res_pending),
    .res_bypass       (res_bypass),
    .res_alloc        (res_alloc),
    .res_tag          (res_tag),
    .res_victim_tag   (res_victim_tag),
    .res_victim_valid (res_victim_valid),
    .res_parity_error (res_parity_error),
    .res_inval_skips  (res_inval_skips),
    .fill_drop        (fill_drop),
    .pending_any      (pending_any),
    .init_busy        (init_busy)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      hist_op[i]    = '{default: '0};
      hist_reset[i] = 1'b1;
      hist_busy[i]  = 1'b1;
      hist_fill[i]  = 1'b0;
      hist_clear[i] = 1'b0;
    end
    trace = $test$plusargs("trace");
  end

  initial begin : clock
    #1;
    forever begin
      #(period / 2.0) clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Reference bank
  // ==========================================================================

  // Atomic model of one bank. At the edge that closes cycle e it applies the
  // fill-done and clear presented in cycle e - 1 and then performs the
  // operation presented in cycle e - 3, so that an operation sees the
  // fill-dones and clears of the two cycles after its own.
  logic [22:0] ref_tag   [SETS][WAYS];
  bit          ref_valid [SETS][WAYS];
  bit          ref_used  [SETS][WAYS];
  bit          ref_fail  [SETS][WAYS];
  bit   [7:0]  ref_pin   [SETS];
  bit   [7:0]  ref_pend  [SETS];

  typedef struct {
    bit          valid;
    bit   [1:0]  kind;
    bit   [6:0]  set;
    bit   [22:0] tag;
    bit   [19:0] ticket;
  } op_t;

  typedef struct {
    bit          valid;
    bit   [1:0]  kind;
    bit   [19:0] ticket;
    bit   [6:0]  set;
    bit   [2:0]  way;
    bit          hit;
    bit          pending;
    bit          bypass;
    bit          alloc;
    bit   [22:0] tag;
    bit   [22:0] victim_tag;
    bit          victim_valid;
    bit          victim_failed;
    bit          parity_error;
    bit          parity_free;
    bit   [3:0]  skips;
  } result_t;

  typedef struct {
    bit   [6:0]  set;
    bit   [2:0]  way;
    int          due;
  } fill_t;

  // History of the presented inputs, by cycle modulo 8
  op_t  hist_op        [8];
  bit   hist_reset     [8];
  bit   hist_busy      [8];
  bit   hist_fill      [8];
  bit   [6:0] hist_fill_set [8];
  bit   [2:0] hist_fill_way [8];
  bit   hist_clear     [8];

  int      cycle        = 0;
  int      errors       = 0;
  int      results_seen = 0;
  int      allocs_seen  = 0;
  int      bypass_seen  = 0;
  int      hits_seen    = 0;
  int      skips_seen   = 0;
  int      drops_seen   = 0;
  int      parity_seen  = 0;
  int      dropped_ops  = 0;
  int      lookups_sent = 0;
  int      fills_sent   = 0;
  int      clears_sent  = 0;
  bit      armed        = 1'b0;

  // Fill-dones owed for allocations, oldest first
  bit      owe_fills    = 1'b0;
  fill_t   owed_fills[$];
  bit      trace        = 1'b0;

  // Expectation for the current cycle: 0 nothing, 1 a result, 2 either
  int      expect_mode  = 0;
  result_t expect_res;
  bit      expect_drop  = 1'b0;

  // Walk tracking
  int      reset_fall_cycle = -1;
  bit      busy_seen        = 1'b0;
  bit      walking          = 1'b0;

  function automatic void ref_clear_all();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        ref_tag[s][w]   = '0;
        ref_valid[s][w] = 1'b0;
        ref_used[s][w]  = 1'b0;
        ref_fail[s][w]  = 1'b0;
      end
      ref_pin[s]  = '0;
      ref_pend[s] = '0;
    end
  endfunction

  function automatic bit ref_pending_any();
    for (int s = 0; s < SETS; s++)
      if (ref_pend[s] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void ref_touch(int s, int way);
    bit all;
    ref_used[s][way] = 1'b1;
    all = 1'b1;
    for (int w = 0; w < WAYS; w++)
      all &= ref_used[s][w];
    if (all)
      for (int w = 0; w < WAYS; w++)
        if (w != way)
          ref_used[s][w] = 1'b0;
  endfunction

  // Result of one operation and its row update; pin and pending sets are
  // returned so that the caller applies them after the clear and fill.
  function automatic result_t ref_operate(op_t o, output bit [7:0] pin_set,
                                          output bit [7:0] pend_set);
    result_t r;
    int      s;
    int      hit_way;
    int      victim;
    bit [7:0] busy;

    r = '{default: '0};
    r.valid  = 1'b1;
    r.kind   = o.kind;
    r.ticket = o.ticket;
    r.set    = o.set;
    r.tag    = o.tag;
    pin_set  = '0;
    pend_set = '0;
    s        = o.set;
    busy     = ref_pin[s] | ref_pend[s];

    // A way that fails parity counts as invalid. Whether a no-operation
    // reports it is not defined.
    for (int w = 0; w < WAYS; w++)
      if (ref_fail[s][w]) begin
        r.parity_error = o.kind != KIND_NONE;
        r.parity_free  = o.kind == KIND_NONE;
      end

    case (o.kind)
      KIND_LOOKUP: begin
        hit_way = -1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (ref_valid[s][w] && !ref_fail[s][w] && ref_tag[s][w] == o.tag)
            hit_way = w;
        if (hit_way >= 0) begin
          r.hit     = 1'b1;
          r.way     = hit_way[2:0];
          r.pending = ref_pend[s][hit_way];
          pin_set[hit_way] = 1'b1;
          ref_touch(s, hit_way);
        end else begin
          victim = -1;
          for (int w = WAYS - 1; w >= 0; w--)
            if (!busy[w] && (!ref_valid[s][w] || ref_fail[s][w]))
              victim = w;
          if (victim < 0)
            for (int w = WAYS - 1; w >= 0; w--)
              if (!busy[w] && !ref_used[s][w])
                victim = w;
          if (victim < 0)
            for (int w = WAYS - 1; w >= 0; w--)
              if (!busy[w])
                victim = w;
          if (victim < 0) begin
            r.bypass = 1'b1;
          end else begin
            r.alloc         = 1'b1;
            r.pending       = 1'b1;
            r.way           = victim[2:0];
            r.victim_tag    = ref_tag[s][victim];
            r.victim_valid  = ref_valid[s][victim] && !ref_fail[s][victim];
            r.victim_failed = ref_fail[s][victim];
            ref_tag[s][victim]   = o.tag;
            ref_valid[s][victim] = 1'b1;
            ref_fail[s][victim]  = 1'b0;
            ref_touch(s, victim);
            pin_set[victim]  = 1'b1;
            pend_set[victim] = 1'b1;
          end
        end
      end
      KIND_INVAL_ID, KIND_INVAL_SET: begin
        for (int w = 0; w < WAYS; w++) begin
          if (ref_valid[s][w] && !ref_fail[s][w] && (o.kind == KIND_INVAL_SET || ref_tag[s][w] == o.tag)) begin
            if (busy[w]) begin
              r.skips = r.skips + 4'd1;
            end else begin
              ref_tag[s][w]   = '0;
              ref_valid[s][w] = 1'b0;
              ref_used[s][w]  = 1'b0;
            end
          end
        end
      end
      default: ;
    endcase
    return r;
  endfunction

  // Edge that closes cycle e
  task automatic ref_edge(int e);
    op_t      o;
    bit [7:0] pin_set;
    bit [7:0] pend_set;
    int       t;
    int       fs;

    expect_mode = 0;
    expect_drop = 1'b0;
    t           = e - 3;
    o           = hist_op[t & 7];

    // Partition reset: every flop of the bank takes its reset value. An
    // operation whose B2 meets the reset edge may still leave a result.
    if (hist_reset[(e - 1) & 7]) begin
      if (o.valid && !hist_reset[t & 7] && !hist_busy[t & 7])
        expect_mode = 2;
      ref_clear_all();
      return;
    end

    // Fill-done and clear of cycle e - 1, judged before the operation
    if (hist_fill[(e - 1) & 7]) begin
      fs = hist_fill_set[(e - 1) & 7];
      if (ref_pend[fs][hist_fill_way[(e - 1) & 7]])
        ref_pend[fs][hist_fill_way[(e - 1) & 7]] = 1'b0;
      else
        expect_drop = 1'b1;
    end
    if (hist_clear[(e - 1) & 7]) begin
      for (int s = 0; s < SETS; s++) begin
        ref_pin[s]  = '0;
        ref_pend[s] = '0;
      end
    end

    // Operation of cycle e - 3, dropped in reset and in the walk. In the last
    // cycles of init_busy, after 128 rows, the walk may have ended already.
    if (!o.valid)
      return;
    if (hist_reset[(t - 1) & 7] || hist_reset[t & 7] || hist_reset[(t + 1) & 7] ||
        (hist_busy[t & 7] && (reset_fall_cycle < 0 ||
        t - reset_fall_cycle < WALK_ROWS || !res_valid))) begin
      dropped_ops++;
      return;
    end
    expect_res  = ref_operate(o, pin_set, pend_set);
    expect_mode = 1;
    ref_pin[o.set]  = ref_pin[o.set] | pin_set;
    ref_pend[o.set] = ref_pend[o.set] | pend_set;
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic check_result();
    if (expect_mode == 0) begin
      if (res_valid)
        fail($sformatf("res_valid without an operation (ticket %05h)", res_ticket));
      return;
    end
    if (expect_mode == 2)
      return;
    if (!res_valid) begin
      fail($sformatf("missing result for ticket %05h", expect_res.ticket));
      return;
    end
    results_seen++;
    if (res_kind != expect_res.kind || res_ticket != expect_res.ticket ||
        res_set != expect_res.set || res_tag != expect_res.tag)
      fail($sformatf("result echo kind %0d ticket %05h set %0d tag %06h, expected %0d %05h %0d %06h",
                     res_kind, res_ticket, res_set, res_tag, expect_res.kind,
                     expect_res.ticket, expect_res.set, expect_res.tag));
    if (res_hit != expect_res.hit || res_pending != expect_res.pending ||
        res_bypass != expect_res.bypass || res_alloc != expect_res.alloc ||
        res_way != expect_res.way)
      fail($sformatf("set %0d tag %06h: hit %b pending %b bypass %b alloc %b way %0d, expected %b %b %b %b %0d",
                     expect_res.set, expect_res.tag, res_hit, res_pending, res_bypass,
                     res_alloc, res_way, expect_res.hit, expect_res.pending,
                     expect_res.bypass, expect_res.alloc, expect_res.way));
    // The tag of a victim that failed parity is not defined
    if (expect_res.alloc && (res_victim_valid != expect_res.victim_valid ||
        (!expect_res.victim_failed && res_victim_tag != expect_res.victim_tag)))
      fail($sformatf("set %0d way %0d: victim %b %06h, expected %b %06h", expect_res.set,
                     expect_res.way, res_victim_valid, res_victim_tag,
                     expect_res.victim_valid, expect_res.victim_tag));
    if (!expect_res.alloc && res_victim_valid)
      fail("res_victim_valid without an allocation");
    if (res_inval_skips != expect_res.skips)
      fail($sformatf("set %0d: res_inval_skips %0d, expected %0d", expect_res.set,
                     res_inval_skips, expect_res.skips));
    if (res_parity_error != expect_res.parity_error && !expect_res.parity_free)
      fail($sformatf("set %0d kind %0d: res_parity_error %b, expected %b", expect_res.set,
                     expect_res.kind, res_parity_error, expect_res.parity_error));
    parity_seen += res_parity_error;
    if (owe_fills && expect_res.alloc)
      owed_fills.push_back('{expect_res.set, expect_res.way, cycle + $urandom_range(2, 10)});
    allocs_seen += expect_res.alloc;
    bypass_seen += expect_res.bypass;
    hits_seen   += expect_res.hit;
    skips_seen  += expect_res.skips;
  endtask

  task automatic check_walk();
    bit busy_due;

    if (reset_in) begin
      walking          = 1'b1;
      busy_seen        = 1'b0;
      reset_fall_cycle = -1;
    end
    if (!reset_in && hist_reset[(cycle - 1) & 7])
      reset_fall_cycle = cycle;
    if (walking && init_busy)
      busy_seen = 1'b1;

    // High from the reset until every row has been written
    busy_due = hist_reset[(cycle - 2) & 7];
    if (walking && reset_fall_cycle >= 0 && cycle - reset_fall_cycle >= 1 &&
        cycle - reset_fall_cycle <= WALK_ROWS)
      busy_due = 1'b1;
    if (busy_due && !init_busy)
      fail("init_busy low during reset or the walk");

    if (walking && reset_fall_cycle >= 0 && busy_seen && !init_busy) begin
      walking = 1'b0;
      if (cycle - reset_fall_cycle < WALK_FIRST || cycle - reset_fall_cycle > WALK_LAST)
        fail($sformatf("init_busy fell %0d cycles after reset_in", cycle - reset_fall_cycle));
    end
    if (walking && reset_fall_cycle >= 0 && cycle - reset_fall_cycle > WALK_LAST) begin
      fail("init_busy still high after the walk");
      walking = 1'b0;
    end
    if (!walking && init_busy)
      fail("init_busy high outside reset and the walk");
  endtask

  // Last result of each set, for the directed checks
  result_t last_result [SETS];

  always @(negedge clk_core) begin
    if (res_valid) begin
      last_result[res_set].valid        = 1'b1;
      last_result[res_set].way          = res_way;
      last_result[res_set].hit          = res_hit;
      last_result[res_set].bypass       = res_bypass;
      last_result[res_set].alloc        = res_alloc;
      last_result[res_set].victim_valid = res_victim_valid;
      last_result[res_set].parity_error = res_parity_error;
      last_result[res_set].skips        = res_inval_skips;
    end
  end

  always @(negedge clk_core) begin
    bit expect_any;
    bit expect_before;

    expect_before = ref_pending_any();
    ref_edge(cycle - 1);
    expect_any = ref_pending_any();

    if (armed) begin
      check_result();
      if (fill_drop != expect_drop)
        fail($sformatf("fill_drop %b, expected %b", fill_drop, expect_drop));
      drops_seen += fill_drop;
      // The cycle of pending_any is not given, so it must equal the OR of the
      // pending bits whenever that OR is the same before and after the edge.
      if (pending_any != expect_any && expect_any == expect_before)
        fail($sformatf("pending_any %b, expected %b", pending_any, expect_any));
      check_walk();
    end
    if (cycle == 3)
      armed = 1'b1;
    if (trace)
      $display("T %0d rst %b busy %b op %b k%0d s%0d t%06h | fill %b s%0d w%0d | clr %b || res %b k%0d s%0d w%0d h%b p%b b%b a%b vt%06h vv%b sk%0d | drop %b pa %b exp %0d/%b",
               cycle, reset_in, init_busy, op_valid, op_kind, op_set, op_tag, fill_valid, fill_set,
               fill_way, mb_clear, res_valid, res_kind, res_set, res_way, res_hit, res_pending,
               res_bypass, res_alloc, res_victim_tag, res_victim_valid, res_inval_skips, fill_drop,
               pending_any, expect_mode, expect_any);

    hist_op[cycle & 7]       = '{op_valid, op_kind, op_set, op_tag, op_ticket};
    hist_reset[cycle & 7]    = reset_in;
    hist_busy[cycle & 7]     = init_busy;
    hist_fill[cycle & 7]     = fill_valid;
    hist_fill_set[cycle & 7] = fill_set;
    hist_fill_way[cycle & 7] = fill_way;
    hist_clear[cycle & 7]    = mb_clear;
    cycle++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change a quarter period after the rising edge. Idle operation
  // lines carry random values, or hold their last ones as the top's queues
  // do when hold_idle is set.
  bit          next_op_valid;
  bit   [1:0]  next_op_kind;
  bit   [6:0]  next_op_set;
  bit   [22:0] next_op_tag;
  bit   [19:0] next_op_ticket;
  bit          hold_idle = 1'b0;
  bit          next_fill_valid;
  bit   [6:0]  next_fill_set;
  bit   [2:0]  next_fill_way;
  bit          next_clear;
  bit          next_reset;

  task automatic tick();
    @(posedge clk_core);
    #(period / 4.0);
    op_valid   = next_op_valid;
    fill_valid = next_fill_valid;
    fill_set   = next_fill_set;
    fill_way   = next_fill_way;
    mb_clear   = next_clear;
    reset_in   = next_reset;
    if (next_op_valid || !hold_idle) begin
      op_kind   = next_op_kind;
      op_set    = next_op_set;
      op_tag    = next_op_tag;
      op_ticket = hold_idle ? next_op_ticket : 20'($urandom);
    end
    if (!next_op_valid && !hold_idle) begin
      op_kind = 2'($urandom);
      op_set  = 7'($urandom);
      op_tag  = 23'($urandom);
    end
    next_op_valid   = 1'b0;
    next_fill_valid = 1'b0;
    next_clear      = 1'b0;
  endtask

  task automatic idle(int n);
    repeat (n) tick();
  endtask

  function automatic void put_op(bit [1:0] kind, int s, bit [22:0] tag);
    next_op_valid = 1'b1;
    next_op_kind  = kind;
    next_op_set   = s[6:0];
    next_op_tag   = tag;
  endfunction

  function automatic void put_fill(int s, int way);
    next_fill_valid = 1'b1;
    next_fill_set   = s[6:0];
    next_fill_way   = way[2:0];
  endfunction

  function automatic bit [22:0] tag_of(int s, int n);
    return 23'(32'h15_0000 + s * 64 + n);
  endfunction

  task automatic wait_walk();
    int n;
    n = 0;
    while (init_busy || reset_in) begin
      tick();
      n++;
      if (n > 400) begin
        fail("walk did not end");
        return;
      end
    end
  endtask

  task automatic reset_bank(int length);
    next_reset = 1'b1;
    idle(length);
    next_reset = 1'b0;
    tick();
  endtask

  // Fill a set and return every fill-done
  task automatic fill_set_ways(int s, int n0);
    for (int w = 0; w < WAYS; w++) begin
      put_op(KIND_LOOKUP, s, tag_of(s, n0 + w));
      tick();
    end
    idle(4);
    for (int w = 0; w < WAYS; w++) begin
      put_fill(s, w);
      tick();
    end
    idle(4);
  endtask

  task automatic clear_flags();
    next_clear = 1'b1;
    tick();
    idle(4);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Operations around and during reset, through the walk, and just after it
  task automatic test_reset();
    idle(2);
    for (int n = 0; n < 20; n++) begin
      put_op(KIND_LOOKUP, n % 3, tag_of(n % 3, n));
      tick();
    end
    next_reset = 1'b0;
    for (int n = 0; n < 200 && (init_busy || n < 3); n++) begin
      put_op(n % 4 == 3 ? KIND_INVAL_SET : KIND_LOOKUP, n % 5, tag_of(n % 5, 40 + n));
      tick();
    end
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 6; n++) begin
        put_op(KIND_LOOKUP, 9, tag_of(9, n));
        tick();
      end
      idle(6);

      // allocations in every pipeline stage as reset_in rises
      for (int n = 0; n < 8; n++) begin
        put_op(KIND_LOOKUP, 20 + n, tag_of(20 + n, round));
        if (n == 4 + round)
          next_reset = 1'b1;
        tick();
      end
      for (int n = 0; n < 10; n++) begin
        put_op(KIND_LOOKUP, 20 + n % 8, tag_of(20, 30 + n));
        tick();
      end
      next_reset = 1'b0;
      for (int n = 0; n < 300 && (init_busy || n < 3); n++) begin
        put_op(KIND_LOOKUP, 20 + n % 8, tag_of(20, 50 + n));
        tick();
      end
      for (int n = 0; n < 8; n++) begin
        put_op(KIND_LOOKUP, 20 + n, tag_of(20 + n, 99));
        tick();
      end
      idle(8);
      for (int n = 0; n < 8; n++) begin
        put_fill(20 + n, 0);
        tick();
      end
      idle(6);
    end
    fill_set_ways(9, 200);
    put_op(KIND_LOOKUP, 9, tag_of(9, 300));
    tick();
    idle(8);
  endtask

  // Back-to-back operations on one set at distances 1 to 4
  task automatic test_forwarding();
    for (int d = 1; d <= 4; d++) begin
      int s;
      s = 40 + d;
      put_op(KIND_LOOKUP, s, tag_of(s, 1));
      tick();
      for (int g = 1; g < d; g++) begin
        put_op(KIND_LOOKUP, 100, tag_of(100, g));
        tick();
      end
      put_op(KIND_LOOKUP, s, tag_of(s, 1));
      tick();
      for (int g = 1; g < d; g++)
        tick();
      put_op(KIND_LOOKUP, s, tag_of(s, 2));
      tick();
      for (int g = 1; g < d; g++)
        tick();
      put_op(KIND_INVAL_ID, s, tag_of(s, 2));
      tick();
      for (int g = 1; g < d; g++)
        tick();
      put_op(KIND_LOOKUP, s, tag_of(s, 3));
      tick();
      idle(6);
    end

    // every way of a set in consecutive cycles, then a bypass
    for (int w = 0; w < WAYS + 2; w++) begin
      put_op(KIND_LOOKUP, 50, tag_of(50, w));
      tick();
    end
    for (int w = 0; w < WAYS; w++) begin
      put_op(KIND_LOOKUP, 50, tag_of(50, WAYS - 1 - w));
      tick();
    end
    idle(6);
    for (int w = 0; w < WAYS; w++) begin
      put_fill(50, w);
      tick();
    end
    clear_flags();

    // victim by clear reference, then invalidation in the same burst
    for (int d = 1; d <= 4; d++) begin
      put_op(KIND_LOOKUP, 50, tag_of(50, 10 + d));
      tick();
      for (int g = 1; g < d; g++)
        tick();
      put_op(KIND_INVAL_SET, 50, '0);
      tick();
      for (int g = 1; g < d; g++)
        tick();
      put_op(KIND_LOOKUP, 50, tag_of(50, 20 + d));
      tick();
      idle(6);
      for (int w = 0; w < WAYS; w++) begin
        put_fill(50, w);
        tick();
      end
      clear_flags();
      put_op(KIND_INVAL_SET, 50, '0);
      tick();
      idle(4);
    end
  endtask

  // Victim choice and reference saturation
  task automatic test_victims();
    int s;
    s = 60;
    fill_set_ways(s, 0);
    clear_flags();

    // hits on some ways, then misses take clear references lowest first
    put_op(KIND_LOOKUP, s, tag_of(s, 0));
    tick();
    put_op(KIND_LOOKUP, s, tag_of(s, 2));
    tick();
    put_op(KIND_LOOKUP, s, tag_of(s, 5));
    tick();
    idle(4);
    clear_flags();
    for (int n = 0; n < 4; n++) begin
      put_op(KIND_LOOKUP, s, tag_of(s, 20 + n));
      tick();
    end
    idle(4);

    // saturate references so that the lowest-way fallback is reached
    for (int n = 0; n < 12; n++) begin
      put_op(KIND_LOOKUP, s, tag_of(s, 30 + n));
      tick();
      idle(3);
      for (int w = 0; w < WAYS; w++) begin
        put_fill(s, w);
        tick();
      end
      if (n % 3 == 2)
        clear_flags();
    end
    clear_flags();
    for (int w = 0; w < WAYS; w++) begin
      put_op(KIND_LOOKUP, s, tag_of(s, 30 + (w * 5) % 12));
      tick();
    end
    idle(4);
    clear_flags();
    for (int n = 0; n < 10; n++) begin
      put_op(KIND_LOOKUP, s, tag_of(s, 60 + n));
      tick();
    end
    idle(4);

    // invalidation with pinned and pending ways
    put_op(KIND_INVAL_ID, s, tag_of(s, 60));
    tick();
    put_op(KIND_INVAL_SET, s, '0);
    tick();
    idle(4);
    for (int w = 0; w < WAYS; w += 2) begin
      put_fill(s, w);
      tick();
    end
    put_op(KIND_INVAL_SET, s, '0);
    tick();
    put_op(KIND_NONE, s, tag_of(s, 61));
    tick();
    idle(4);
    clear_flags();
    put_op(KIND_INVAL_ID, s, tag_of(s, 61));
    tick();
    put_op(KIND_INVAL_ID, s, tag_of(s, 61));
    tick();
    put_op(KIND_INVAL_SET, s, '0);
    tick();
    put_op(KIND_LOOKUP, s, tag_of(s, 61));
    tick();
    idle(6);
  endtask

  // Fill-done in each cycle relative to an operation on the same set
  task automatic test_fill_timing();
    for (int d = -2; d <= 4; d++) begin
      int s;
      s = 70 + d + 2;

      // hit on a pending way
      put_op(KIND_LOOKUP, s, tag_of(s, 0));
      tick();
      idle(5);
      for (int c = -2; c <= 4; c++) begin
        if (c == 0)
          put_op(KIND_LOOKUP, s, tag_of(s, 0));
        if (c == d)
          put_fill(s, 0);
        tick();
      end
      put_op(KIND_LOOKUP, s, tag_of(s, 0));
      tick();
      idle(5);

      // allocation of the way that the fill-done names
      for (int c = -2; c <= 4; c++) begin
        if (c == 0)
          put_op(KIND_LOOKUP, s, tag_of(s, 1));
        if (c == d)
          put_fill(s, 1);
        tick();
      end
      idle(4);
      put_fill(s, 1);
      tick();
      put_fill(s, 1);
      tick();
      put_fill(s, 7);
      tick();
      idle(4);
    end

    // fill-done and operation on different ways in the same cycles
    fill_set_ways(80, 0);
    clear_flags();
    for (int w = 0; w < WAYS; w++) begin
      put_op(KIND_LOOKUP, 80, tag_of(80, 10 + w));
      if (w >= 2)
        put_fill(80, w - 2);
      tick();
    end
    put_fill(80, 6);
    tick();
    put_fill(80, 7);
    tick();
    idle(6);
  endtask

  // Minibatch clear in each cycle relative to a hit or an allocation
  task automatic test_clear_timing();
    for (int d = -1; d <= 4; d++) begin
      int s;
      s = 90 + d + 1;

      // hit on way 3 of an unpinned full set, clear at distance d
      fill_set_ways(s, 0);
      clear_flags();
      for (int c = -1; c <= 4; c++) begin
        if (c == 0)
          put_op(KIND_LOOKUP, s, tag_of(s, 3));
        if (c == d)
          next_clear = 1'b1;
        tick();
      end
      idle(4);
      for (int n = 0; n < WAYS; n++) begin
        put_op(KIND_LOOKUP, s, tag_of(s, 20 + n));
        tick();
      end
      idle(6);
      for (int w = 0; w < WAYS; w++) begin
        put_fill(s, w);
        tick();
      end
      clear_flags();

      // allocation, clear at distance d
      put_op(KIND_INVAL_SET, s, '0);
      tick();
      idle(4);
      for (int c = -1; c <= 4; c++) begin
        if (c == 0)
          put_op(KIND_LOOKUP, s, tag_of(s, 40));
        if (c == d)
          next_clear = 1'b1;
        tick();
      end
      idle(4);
      for (int n = 0; n < WAYS; n++) begin
        put_op(KIND_LOOKUP, s, tag_of(s, 41 + n));
        tick();
      end
      idle(6);

      // a fully pinned set and a miss that sees the clear or not
      for (int c = -1; c <= 4; c++) begin
        if (c == 0)
          put_op(KIND_LOOKUP, s, tag_of(s, 60));
        if (c == d)
          next_clear = 1'b1;
        tick();
      end
      idle(6);
      for (int w = 0; w < WAYS; w++) begin
        put_fill(s, w);
        tick();
      end
      clear_flags();
    end
  endtask

  // A pin or pending set at the reset edge, for every way of every set
  task automatic test_reset_sweep();
    next_reset = 1'b0;
    wait_walk();
    for (int k = 0; k < SETS * WAYS; k++) begin
      int s;
      int w;
      s = k % SETS;
      w = (k + k / SETS) % WAYS;
      for (int n = 0; n <= w; n++) begin
        put_op(KIND_LOOKUP, s, tag_of(s, n));
        tick();
      end
      tick();

      // A one-cycle reset, so that the set meets the only reset edge
      next_reset = 1'b1;
      put_op(KIND_LOOKUP, s, tag_of(s, 20));
      tick();
      next_reset = 1'b0;
      for (int n = 1; n < 4; n++) begin
        put_op(KIND_LOOKUP, s, tag_of(s, 20 + n));
        tick();
      end
      tick();
      wait_walk();
      for (int n = 0; n <= WAYS; n++) begin
        put_op(KIND_LOOKUP, s, tag_of(s, 40 + n));
        tick();
      end
      idle(3);
    end
    idle(4);
  endtask

  // A pin and pending set that meets a clear, for every way of every set
  task automatic test_clear_sweep();
    next_reset = 1'b0;
    wait_walk();
    for (int s = 0; s < SETS; s++) begin
      fill_set_ways(s, 0);
      clear_flags();
      for (int w = 0; w < WAYS; w++) begin
        put_op(KIND_INVAL_ID, s, tag_of(s, w));
        tick();
        put_op(KIND_LOOKUP, s, tag_of(s, WAYS + w));
        tick();
        tick();
        next_clear = 1'b1;
        tick();
        put_fill(s, w);
        tick();
        tick();
        put_op(KIND_INVAL_ID, s, tag_of(s, WAYS + w));
        tick();
        put_op(KIND_LOOKUP, s, tag_of(s, WAYS + w));
        tick();
        tick();
        next_clear = 1'b1;
        tick();
        put_op(KIND_INVAL_ID, s, tag_of(s, WAYS + w));
        tick();
      end
      idle(3);
      clear_flags();
    end
  endtask

  // Random operations on a few sets, with fill-dones and clears
  task automatic test_random(int cycles, bit with_resets);
    int sets[4];
    int next_reset_at;
    int reset_length;

    for (int i = 0; i < 4; i++)
      sets[i] = $urandom_range(0, SETS - 1);
    next_reset_at = $urandom_range(300, 900);

    for (int n = 0; n < cycles; n++) begin
      int s;
      int r;

      if ($urandom_range(0, 99) < 75) begin
        s = ($urandom_range(0, 9) == 0) ? $urandom_range(0, SETS - 1) : sets[$urandom_range(0, 3)];
        r = $urandom_range(0, 99);
        if (r < 84)
          put_op(KIND_LOOKUP, s, tag_of(s % 4, $urandom_range(0, 13)));
        else if (r < 92)
          put_op(KIND_INVAL_ID, s, tag_of(s % 4, $urandom_range(0, 13)));
        else if (r < 96)
          put_op(KIND_INVAL_SET, s, '0);
        else
          put_op(KIND_NONE, s, tag_of(s % 4, $urandom_range(0, 13)));
      end

      if (!reset_in && !init_busy && $urandom_range(0, 99) < 30) begin
        s = sets[$urandom_range(0, 3)];
        if ($urandom_range(0, 9) < 8 && ref_pend[s] != 0) begin
          int w;
          w = $urandom_range(0, WAYS - 1);
          while (!ref_pend[s][w])
            w = (w + 1) % WAYS;
          put_fill(s, w);
        end else begin
          put_fill(s, $urandom_range(0, WAYS - 1));
        end
      end

      if (!reset_in && !init_busy && $urandom_range(0, 59) == 0)
        next_clear = 1'b1;

      if (with_resets && n == next_reset_at) begin
        next_reset_at = n + $urandom_range(400, 900);
        next_reset    = 1'b1;
        reset_length  = $urandom_range(0, 12);
      end
      if (next_reset) begin
        reset_length--;
        if (reset_length < 0)
          next_reset = 1'b0;
      end
      if (next_reset || reset_in) begin
        next_fill_valid = 1'b0;
        next_clear      = 1'b0;
      end
      tick();
    end
    next_reset = 1'b0;
    wait_walk();
    idle(8);
  endtask

  // Inverts one tag bit of a way in its tag RAM row. The macro model finds
  // the word by its contents, and nothing may write the row meanwhile.
  task automatic corrupt_tag(int s, int way, int tag_bit);
    bit [63:0] mask;
    bit [63:0] value;
    for (int half = 0; half < 2; half++) begin
      int w;
      w = (way & 6) + half;
      mask[32*half +: 32]  = 32'hFEFF_FFFF;
      value[32*half +: 32] = {6'd0, ^{ref_valid[s][w], ref_tag[s][w]}, 1'b0, ref_valid[s][w], ref_tag[s][w]};
    end
    fakeregfile_fault::inject(7'(s), mask, value, 64'd1 << (32 * (way % 2) + tag_bit));
    idle(2);
    if (fakeregfile_fault::matched() != 1)
      fail($sformatf("fault for set %0d way %0d matched %0d stored words, expected 1",
                     s, way, fakeregfile_fault::matched()));
    ref_fail[s][way] = 1'b1;
  endtask

  // Parity failure of every way in turn, with the operations that read the
  // row 1 to 4 cycles apart
  task automatic test_parity();
    for (int way = 0; way < WAYS; way++) begin
      int s;
      int d;
      s = 110 + way;
      d = way % 4 + 1;
      fill_set_ways(s, 0);
      clear_flags();
      corrupt_tag(s, way, (3 * way + 1) % 23);

      if (way % 2 == 0) begin
        put_op(KIND_INVAL_ID, s, tag_of(s, way));
        tick();
        idle(d - 1);
      end
      put_op(KIND_LOOKUP, s, tag_of(s, (way + 1) % WAYS));
      tick();
      idle(d - 1);
      put_op(KIND_LOOKUP, s, tag_of(s, way));
      tick();
      idle(d - 1);
      put_op(KIND_LOOKUP, s, tag_of(s, (way + 2) % WAYS));
      tick();
      idle(6);
      put_fill(s, way);
      tick();
      clear_flags();
      put_op(KIND_LOOKUP, s, tag_of(s, way));
      tick();
      idle(6);
      clear_flags();
    end
  endtask

  // Operations checked one at a time against their stated outcome
  typedef enum {OUTCOME_NONE, OUTCOME_HIT, OUTCOME_ALLOC, OUTCOME_BYPASS} outcome_t;

  task automatic operate(bit [1:0] kind, int s, bit [22:0] tag);
    last_result[s].valid = 1'b0;
    put_op(kind, s, tag);
    tick();
    idle(5);
  endtask

  // Every allocation checked here takes an invalid way, so evicted-valid is
  // always expected 0.
  task automatic expect_outcome(string what, int s, outcome_t outcome, int way,
                                bit parity_error, int skips);
    result_t r;
    r = last_result[s];
    if (!r.valid) begin
      fail($sformatf("%s: no result for set %0d", what, s));
      return;
    end
    if (r.hit != (outcome == OUTCOME_HIT) || r.alloc != (outcome == OUTCOME_ALLOC) ||
        r.bypass != (outcome == OUTCOME_BYPASS) || r.way != way || r.victim_valid ||
        r.parity_error != parity_error || r.skips != skips)
      fail($sformatf("%s: set %0d hit %b alloc %b bypass %b way %0d evicted-valid %b parity error %b skips %0d, expected %s way %0d parity error %b skips %0d",
                     what, s, r.hit, r.alloc, r.bypass, r.way, r.victim_valid, r.parity_error,
                     r.skips, outcome.name(), way, parity_error, skips));
  endtask

  // Invalidations of a way that fails parity, and the lookups after them.
  // Bit 25 is the stored parity bit, so that the way keeps the ID's tag.
  task automatic test_parity_inval();
    int failing_sets;

    // ID invalidation, way unpinned and pinned
    fill_set_ways(120, 0);
    clear_flags();
    fill_set_ways(121, 0);
    corrupt_tag(120, 5, 25);
    corrupt_tag(121, 2, 25);
    operate(KIND_INVAL_ID, 120, tag_of(120, 5));
    expect_outcome("ID invalidation, unpinned way", 120, OUTCOME_NONE, 0, 1'b1, 0);
    operate(KIND_INVAL_ID, 121, tag_of(121, 2));
    expect_outcome("ID invalidation, pinned way", 121, OUTCOME_NONE, 0, 1'b1, 0);

    // A hit on way 4 rewrites the macro row, and way 5 still fails
    operate(KIND_LOOKUP, 120, tag_of(120, 4));
    expect_outcome("hit beside the way", 120, OUTCOME_HIT, 4, 1'b1, 0);
    operate(KIND_LOOKUP, 120, tag_of(120, 5));
    expect_outcome("lookup of its ID", 120, OUTCOME_ALLOC, 5, 1'b1, 0);
    operate(KIND_LOOKUP, 120, tag_of(120, 5));
    expect_outcome("lookup after the allocation", 120, OUTCOME_HIT, 5, 1'b0, 0);
    clear_flags();
    operate(KIND_LOOKUP, 121, tag_of(121, 2));
    expect_outcome("lookup of its ID once unpinned", 121, OUTCOME_ALLOC, 2, 1'b1, 0);

    // Invalidation of every set, one set a cycle
    fill_set_ways(122, 0);
    clear_flags();
    operate(KIND_LOOKUP, 122, tag_of(122, 6));
    fill_set_ways(123, 0);
    corrupt_tag(122, 3, 25);
    corrupt_tag(123, 4, 7);
    for (int s = 0; s < SETS; s++)
      last_result[s].valid = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      put_op(KIND_INVAL_SET, s, '0);
      tick();
    end
    idle(5);
    expect_outcome("set invalidation, unpinned way", 122, OUTCOME_NONE, 0, 1'b1, 1);
    expect_outcome("set invalidation, pinned way", 123, OUTCOME_NONE, 0, 1'b1, 7);
    failing_sets = 0;
    for (int s = 0; s < SETS; s++)
      failing_sets += last_result[s].parity_error;
    if (failing_sets != 2)
      fail($sformatf("set invalidations reported %0d parity errors, expected 2", failing_sets));

    // Zeroed ways below the failing way are taken first
    operate(KIND_LOOKUP, 122, tag_of(122, 3));
    expect_outcome("lookup of its ID", 122, OUTCOME_ALLOC, 0, 1'b1, 0);
    operate(KIND_LOOKUP, 122, tag_of(122, 20));
    expect_outcome("second miss", 122, OUTCOME_ALLOC, 1, 1'b1, 0);
    operate(KIND_LOOKUP, 122, tag_of(122, 21));
    expect_outcome("third miss", 122, OUTCOME_ALLOC, 2, 1'b1, 0);
    operate(KIND_LOOKUP, 122, tag_of(122, 22));
    expect_outcome("miss that takes the way", 122, OUTCOME_ALLOC, 3, 1'b1, 0);
    operate(KIND_LOOKUP, 122, tag_of(122, 22));
    expect_outcome("lookup after the allocation", 122, OUTCOME_HIT, 3, 1'b0, 0);

    // A pinned failing way waits for the minibatch clear
    operate(KIND_LOOKUP, 123, tag_of(123, 4));
    expect_outcome("lookup of its ID while pinned", 123, OUTCOME_BYPASS, 0, 1'b1, 0);
    clear_flags();
    operate(KIND_LOOKUP, 123, tag_of(123, 4));
    expect_outcome("lookup of its ID once unpinned", 123, OUTCOME_ALLOC, 4, 1'b1, 0);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  bit [3:0] lane_entry [4];
  bit       load_busy = 1'b0;

  // Offers come in bursts of a mean length, busy for a share of the cycles
  function automatic bit load_offer(real rate, real burst);
    real leave;
    real enter;
    leave = 1.0 / burst;
    enter = leave * rate / (1.0 - rate);
    if (load_busy)
      load_busy = real'($urandom_range(0, 9999)) >= 10000.0 * leave;
    else
      load_busy = real'($urandom_range(0, 9999)) < 10000.0 * enter;
    return load_busy;
  endfunction

  // The ticket carries a reorder entry for every lane, and the other lanes'
  // entries move on as they take requests for other banks.
  function automatic void put_lookup(int s, bit [22:0] tag);
    int lane;
    lane = $urandom_range(0, 3);
    for (int l = 0; l < 4; l++)
      if (l == lane || $urandom_range(0, 99) < LOAD_ENTRY_PCT)
        lane_entry[l]++;
    next_op_ticket = {4'b0001 << lane, lane_entry[3], lane_entry[2], lane_entry[1], lane_entry[0]};
    put_op(KIND_LOOKUP, s, tag);
    lookups_sent++;
  endfunction

  // One cycle of the shared fill lines: a fill-done owed to this bank, or
  // one of another bank, which moves the lines with fill_valid low
  task automatic load_tick();
    if (owed_fills.size() > 0 && owed_fills[0].due <= cycle &&
        $urandom_range(0, 99) < LOAD_FILL_PCT) begin
      put_fill(owed_fills[0].set, owed_fills[0].way);
      owed_fills.pop_front();
      fills_sent++;
    end else if ($urandom_range(0, 99) < LOAD_OTHER_PCT) begin
      next_fill_set = 7'($urandom);
      next_fill_way = 3'($urandom);
    end
    tick();
  endtask

  // The top ends a minibatch once every fill-done of it has arrived
  task automatic load_end();
    idle(6);
    while (owed_fills.size() > 0 || ref_pending_any())
      load_tick();
    idle($urandom_range(2, 12));
    next_clear = 1'b1;
    clears_sent++;
    tick();
  endtask

  // Hot IDs first miss once each, then every minibatch draws most lookups
  // from them and the rest from fresh IDs
  task automatic test_workload();
    int        hot_set [$];
    bit [22:0] hot_tag [$];
    int        per_set [SETS];
    bit        used [bit [29:0]];
    int        hot_share;

    hold_idle = 1'b1;
    owe_fills = 1'b1;
    // reset_in is high at LOAD_RESET rising edges, seven of them outside
    // this task
    idle(LOAD_RESET - 7);
    next_reset = 1'b0;
    wait_walk();
    idle(LOAD_START);

    foreach (per_set[s])
      per_set[s] = 0;
    while (hot_tag.size() < LOAD_HOT) begin
      int        s;
      bit [22:0] tag;
      s   = $urandom_range(0, SETS - 1);
      tag = 23'($urandom);
      if (per_set[s] < LOAD_HOT_PER_SET && !used.exists({s[6:0], tag})) begin
        per_set[s]++;
        used[{s[6:0], tag}] = 1'b1;
        hot_set.push_back(s);
        hot_tag.push_back(tag);
      end
    end

    // warm-up minibatch, paced by the shared miss stream
    foreach (hot_tag[k]) begin
      while (!load_offer(LOAD_WARM_RATE, LOAD_WARM_BURST))
        load_tick();
      put_lookup(hot_set[k], hot_tag[k]);
      load_tick();
    end
    load_end();

    // hot share held exactly, so that the hit rate varies only with evictions
    hot_share = 0;
    for (int m = 0; m < LOAD_BATCHES; m++) begin
      int n;
      n = 0;
      while (n < LOAD_PER_BATCH) begin
        if (load_offer(LOAD_RATE, LOAD_BURST)) begin
          hot_share += LOAD_HOT_PCT;
          if (hot_share >= 100) begin
            int k;
            hot_share -= 100;
            k = $urandom_range(0, LOAD_HOT - 1);
            put_lookup(hot_set[k], hot_tag[k]);
          end else begin
            put_lookup($urandom_range(0, SETS - 1), 23'($urandom));
          end
          n++;
        end
        load_tick();
      end
      load_end();
    end

    // idle tail up to the length of the top's run
    while (cycle < LOAD_CYCLES)
      tick();

    $display("workload: %0d lookups, %0d hits, %0d allocations, %0d bypasses, %0d fill-dones and %0d clears in %0d cycles",
             lookups_sent, hits_seen, allocs_seen, bypass_seen, fills_sent, clears_sent, cycle);
    $display("FIGURE bank_lookups_per_cycle %0.3f", real'(lookups_sent) / real'(cycle));
    $display("FIGURE bank_hit_pct %0.2f", 100.0 * real'(hits_seen) / real'(lookups_sent));
    $display("FIGURE bank_fills_per_cycle %0.3f", real'(fills_sent) / real'(cycle));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    repeat (test_name == "reset_sweep" ? WATCHDOG_SWEEP : WATCHDOG) @(posedge clk_core);
    $display("ERROR watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : stimulus
    next_op_valid   = 1'b0;
    next_fill_valid = 1'b0;
    next_clear      = 1'b0;
    next_reset      = 1'b1;
    idle(6);

    case (test_name)
      "reset": begin
        test_reset();
      end
      "directed": begin
        next_reset = 1'b0;
        wait_walk();
        test_forwarding();
        test_victims();
        test_fill_timing();
        test_clear_timing();
        test_parity();
        test_parity_inval();
      end
      "reset_sweep": begin
        test_reset_sweep();
      end
      "clear_sweep": begin
        test_clear_sweep();
      end
      "random": begin
        next_reset = 1'b0;
        wait_walk();
        test_random(6000, 1'b0);
      end
      "workload": begin
        test_workload();
      end
      "random_reset": begin
        next_reset = 1'b0;
        wait_walk();
        test_random(6000, 1'b1);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    idle(6);

    $display("tag_bank_tb %s: %0d cycles, %0d results, %0d hits, %0d allocations, %0d bypasses, %0d skips, %0d fill drops, %0d parity errors, %0d dropped operations",
             test_name, cycle, results_seen, hits_seen, allocs_seen, bypass_seen, skips_seen,
             drops_seen, parity_seen, dropped_ops);
    if (results_seen == 0)
      fail("no result was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
