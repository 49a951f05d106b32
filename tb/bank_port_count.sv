// ============================================================================
// bank_port_count.sv  Port activity of every tag bank in a run
// ============================================================================

// Bound into tag_bank for a measuring simulation only; no bench uses it.
module bank_port_count (
  input wire        clk_core,
  input wire        reset_in,
  input wire        op_valid,
  input wire [1:0]  op_kind,
  input wire [6:0]  op_set,
  input wire [22:0] op_tag,
  input wire [19:0] op_ticket,
  input wire        fill_valid,
  input wire [6:0]  fill_set,
  input wire [2:0]  fill_way,
  input wire        mb_clear,
  input wire        res_valid,
  input wire        res_hit,
  input wire        res_pending,
  input wire        res_bypass,
  input wire        res_alloc,
  input wire        res_victim_valid,
  input wire        fill_drop,
  input wire        init_busy
);

  localparam int WINDOW  = 128;
  localparam int WINDOWS = 64;

  longint cycles      = 0;
  longint resets      = 0;
  longint busy        = 0;
  longint lookups     = 0;
  longint others      = 0;
  longint first_op    = -1;
  longint last_op     = -1;
  longint hits        = 0;
  longint hit_pending = 0;
  longint allocs      = 0;
  longint bypasses    = 0;
  longint evictions   = 0;
  longint fills       = 0;
  longint drops       = 0;
  longint clears      = 0;

  // Bits that change from one cycle to the next
  longint toggle_set    = 0;
  longint toggle_tag    = 0;
  longint toggle_ticket = 0;
  longint toggle_fill   = 0;
  longint toggle_valid  = 0;

  logic [6:0]  last_set    = '0;
  logic [22:0] last_tag    = '0;
  logic [19:0] last_ticket = '0;
  logic [9:0]  last_fill   = '0;
  logic        last_valid  = 1'b0;

  longint window_ops   [WINDOWS] = '{default: 0};
  longint window_fills [WINDOWS] = '{default: 0};

  always @(posedge clk_core) begin
    int window;

    window = int'(cycles / WINDOW);
    cycles++;
    resets += reset_in;
    busy   += init_busy;

    if (op_valid) begin
      if (first_op < 0)
        first_op = cycles;
      last_op = cycles;
      if (op_kind == 2'd0)
        lookups++;
      else
        others++;
      if (window < WINDOWS)
        window_ops[window]++;
    end

    if (res_valid) begin
      hits        += res_hit;
      hit_pending += res_hit & res_pending;
      allocs      += res_alloc;
      bypasses    += res_bypass;
      evictions   += res_victim_valid;
    end

    if (fill_valid) begin
      fills++;
      if (window < WINDOWS)
        window_fills[window]++;
    end
    drops  += fill_drop;
    clears += mb_clear;

    toggle_set    += $countones(op_set ^ last_set);
    toggle_tag    += $countones(op_tag ^ last_tag);
    toggle_ticket += $countones(op_ticket ^ last_ticket);
    toggle_fill   += $countones({fill_set, fill_way} ^ last_fill);
    toggle_valid  += op_valid != last_valid;
    last_set    = op_set;
    last_tag    = op_tag;
    last_ticket = op_ticket;
    last_fill   = {fill_set, fill_way};
    last_valid  = op_valid;
  end

  final begin
    string profile;

    profile = "";
    for (int i = 0; i < WINDOWS && i * WINDOW < cycles; i++)
      profile = {profile, $sformatf(" %0d/%0d", window_ops[i], window_fills[i])};

    $display("PORTS %m: %0d cycles, reset_in %0d, init_busy %0d, %0d lookups, %0d other operations, first %0d, last %0d",
             cycles, resets, busy, lookups, others, first_op, last_op);
    $display("PORTS %m: %0d hits (%0d pending), %0d allocations, %0d bypasses, %0d evictions, %0d fill-dones, %0d drops, %0d clears",
             hits, hit_pending, allocs, bypasses, evictions, fills, drops, clears);
    $display("PORTS %m: toggles a cycle, op_set %0.3f, op_tag %0.3f, op_ticket %0.3f, fill_set and fill_way %0.3f, op_valid %0.3f",
             real'(toggle_set) / cycles, real'(toggle_tag) / cycles, real'(toggle_ticket) / cycles,
             real'(toggle_fill) / cycles, real'(toggle_valid) / cycles);
    $display("PORTS %m: operations/fill-dones every %0d cycles:%s", WINDOW, profile);
  end

endmodule

bind tag_bank bank_port_count u_port_count (.*);
