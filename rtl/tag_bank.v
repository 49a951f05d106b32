// ============================================================================
// tag_bank.v  Tag bank partition: one hash bank, 128 sets
// ============================================================================

module tag_bank #(
  parameter WAYS = 8
) (
  input  wire        clk_core,
  input  wire        reset_in,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  input  wire        op_valid,
  input  wire [1:0]  op_kind,
  input  wire [6:0]  op_set,
  input  wire [22:0] op_tag,
  input  wire [19:0] op_ticket,

  input  wire        fill_valid,
  input  wire [6:0]  fill_set,
  input  wire [2:0]  fill_way,

  input  wire        mb_clear,

  output wire        res_valid,
  output wire [1:0]  res_kind,
  output wire [19:0] res_ticket,
  output wire [6:0]  res_set,
  output wire [2:0]  res_way,
  output wire        res_hit,
  output wire        res_pending,
  output wire        res_bypass,
  output wire        res_alloc,
  output wire [22:0] res_tag,
  output wire [22:0] res_victim_tag,
  output wire        res_victim_valid,
  output wire        res_parity_error,
  output wire [3:0]  res_inval_skips,
  output wire        fill_drop,
  output wire        pending_any,
  output wire        init_busy
);

  localparam [7:0] WAY_MASK = 8'hFF >> (8 - WAYS);

  integer w;

  // Scan is inserted after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Port registers (B0)
  // ==========================================================================

  reg        reset;
  reg        op_valid_q;
  reg [1:0]  op_kind_q;
  reg [6:0]  op_set_q;
  reg [22:0] op_tag_q;
  reg [19:0] op_ticket_q;
  reg        fill_valid_q;
  reg [6:0]  fill_set_q;
  reg [2:0]  fill_way_q;
  reg        mb_clear_q;

  always @(posedge clk_core) begin
    reset <= reset_in;
  end

  always @(posedge clk_core) begin
    if (reset) begin
      op_valid_q   <= 1'b0;
      fill_valid_q <= 1'b0;
      mb_clear_q   <= 1'b0;
    end else begin
      op_valid_q   <= op_valid;
      fill_valid_q <= fill_valid;
      mb_clear_q   <= mb_clear;
    end
  end

  always @(posedge clk_core) begin
    op_kind_q   <= op_kind;
    op_set_q    <= op_set;
    op_tag_q    <= op_tag;
    op_ticket_q <= op_ticket;
    fill_set_q  <= fill_set;
    fill_way_q  <= fill_way;
  end

  // ==========================================================================
  // Invalidation walk after reset
  // ==========================================================================

  reg       walk_active;
  reg       walk_tail;
  reg [6:0] walk_row;
  reg       init_busy_q;

  always @(posedge clk_core) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_row    <= 7'd0;
    end else if (walk_active) begin
      walk_row <= walk_row + 7'd1;
      if (walk_row == 7'd127)
        walk_active <= 1'b0;
    end
  end

  // The tail covers the cycle in which the last walk row is still in the
  // write register, so that no lookup reads a row before it is written.
  always @(posedge clk_core) begin
    walk_tail   <= reset | walk_active;
    init_busy_q <= reset | walk_active | walk_tail;
  end

  wire walk_busy = walk_active | walk_tail;

  // ==========================================================================
  // Tag RAM
  // ==========================================================================

  reg          write_walk;
  reg  [6:0]   write_walk_row;
  reg  [3:0]   write_enable;

  reg          hist0_valid;
  reg  [6:0]   hist0_set;
  reg  [183:0] hist0_tag;
  reg  [7:0]   hist0_way_valid;
  reg  [7:0]   hist0_ref;
  reg  [7:0]   hist0_parity;
  reg  [7:0]   hist0_parity_fail;
  reg  [7:0]   hist0_good;
  reg  [7:0]   hist0_pinned;
  reg  [7:0]   hist0_pending;

  wire [255:0] ram_read_data;
  wire [255:0] ram_write_data;
  wire [6:0]   ram_write_addr = write_walk ? write_walk_row : hist0_set;

  // Way w sits in macro w/2, in bits 32*(w%2) upward
  genvar way_index;
  generate
    for (way_index = 0; way_index < 8; way_index = way_index + 1) begin : g_way_data
      assign ram_write_data[way_index * 32 +: 32] = write_walk ? 32'd0
          : {6'd0,
             hist0_parity[way_index],
             hist0_ref[way_index],
             hist0_way_valid[way_index],
             hist0_tag[way_index * 23 +: 23]};
    end
  endgenerate

  sram_128x64 u_ram0 (
    .clk     (clk_core),
    .rd_en   (op_valid_q),
    .rd_addr (op_set_q),
    .rd_data (ram_read_data[63:0]),
    .wr_en   (write_walk | write_enable[0]),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data[63:0]),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_ram1 (
    .clk     (clk_core),
    .rd_en   (op_valid_q),
    .rd_addr (op_set_q),
    .rd_data (ram_read_data[127:64]),
    .wr_en   (write_walk | write_enable[1]),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data[127:64]),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_ram2 (
    .clk     (clk_core),
    .rd_en   (op_valid_q),
    .rd_addr (op_set_q),
    .rd_data (ram_read_data[191:128]),
    .wr_en   (write_walk | write_enable[2]),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data[191:128]),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_ram3 (
    .clk     (clk_core),
    .rd_en   (op_valid_q),
    .rd_addr (op_set_q),
    .rd_data (ram_read_data[255:192]),
    .wr_en   (write_walk | write_enable[3]),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_data[255:192]),
    .wr_mask ({64{1'b1}})
  );

  // ==========================================================================
  // B1: row read, flag read, forwarding select
  // ==========================================================================

  reg        b1_valid;
  reg [1:0]  b1_kind;
  reg [6:0]  b1_set;
  reg [22:0] b1_tag;
  reg [19:0] b1_ticket;

  // Operations that arrive during the walk are dropped, because the walk
  // owns the write port.
  always @(posedge clk_core) begin
    if (reset)
      b1_valid <= 1'b0;
    else
      b1_valid <= op_valid_q & ~walk_busy;
  end

  always @(posedge clk_core) begin
    b1_kind   <= op_kind_q;
    b1_set    <= op_set_q;
    b1_tag    <= op_tag_q;
    b1_ticket <= op_ticket_q;
  end

  // Row fields and parity check
  reg [183:0] ram_tag;
  reg [7:0]   ram_way_valid;
  reg [7:0]   ram_ref;
  reg [7:0]   ram_parity;
  reg [7:0]   ram_parity_fail;

  always @* begin
    for (w = 0; w < 8; w = w + 1) begin
      ram_tag[w * 23 +: 23] = ram_read_data[w * 32 +: 23];
      ram_way_valid[w]      = ram_read_data[w * 32 + 23];
      ram_ref[w]            = ram_read_data[w * 32 + 24];
      ram_parity[w]         = ram_read_data[w * 32 + 25];
      ram_parity_fail[w]    = ^{ram_read_data[w * 32 + 25], ram_read_data[w * 32 +: 24]};
    end
  end

  // Pin and pending flags
  wire [7:0] pin_read;
  wire [7:0] pending_read;
  wire [7:0] pending_probe;
  wire       pending_flag_any;

  wire [7:0] fill_way_bit  = 8'd1 << fill_way_q;
  wire       fill_b1_match = fill_valid_q & (fill_set_q == b1_set);

  // Forwarding select, newest update first
  reg        b2_valid;
  reg [6:0]  b2_set;
  reg        hist1_valid;
  reg [6:0]  hist1_set;

  wire match_b2    = b2_valid & (b2_set == b1_set);
  wire match_hist0 = hist0_valid & (hist0_set == b1_set);
  wire match_hist1 = hist1_valid & (hist1_set == b1_set);

  // ==========================================================================
  // B1 to B2 registers
  // ==========================================================================

  reg [1:0]   b2_kind;
  reg [22:0]  b2_tag;
  reg [19:0]  b2_ticket;
  reg         b2_tag_parity;

  reg [183:0] b2_ram_tag;
  reg [7:0]   b2_ram_way_valid;
  reg [7:0]   b2_ram_ref;
  reg [7:0]   b2_ram_parity;
  reg [7:0]   b2_ram_parity_fail;
  reg [7:0]   b2_ram_good;
  reg [7:0]   b2_pin_read;
  reg [7:0]   b2_pending_read;

  reg         forward_hist0;
  reg         forward_hist1;
  reg         forward_hist2;
  reg         forward_ram;

  always @(posedge clk_core) begin
    if (reset)
      b2_valid <= 1'b0;
    else
      b2_valid <= b1_valid;
  end

  // The flag read is corrected here for a fill-done or clear that is written
  // into the flags at the end of this cycle.
  always @(posedge clk_core) begin
    b2_kind       <= b1_kind;
    b2_set        <= b1_set;
    b2_tag        <= b1_tag;
    b2_ticket     <= b1_ticket;
    b2_tag_parity <= ~(^b1_tag);

    b2_ram_tag         <= ram_tag;
    b2_ram_way_valid   <= ram_way_valid;
    b2_ram_ref         <= ram_ref;
    b2_ram_parity      <= ram_parity;
    b2_ram_parity_fail <= ram_parity_fail;
    b2_ram_good        <= ram_way_valid & ~ram_parity_fail;

    b2_pin_read     <= pin_read & {8{~mb_clear_q}};
    b2_pending_read <= pending_read & ~(fill_way_bit & {8{fill_b1_match}}) & {8{~mb_clear_q}};

    forward_hist0 <= match_b2;
    forward_hist1 <= ~match_b2 & match_hist0;
    forward_hist2 <= ~match_b2 & ~match_hist0 & match_hist1;
    forward_ram   <= ~match_b2 & ~match_hist0 & ~match_hist1;
  end

  // ==========================================================================
  // B2: forwarding mux, flag correction, resolve
  // ==========================================================================

  reg  [183:0] hist1_tag;
  reg  [7:0]   hist1_way_valid;
  reg  [7:0]   hist1_ref;
  reg  [7:0]   hist1_parity;
  reg  [7:0]   hist1_parity_fail;
  reg  [7:0]   hist1_good;

  reg  [183:0] hist2_tag;
  reg  [7:0]   hist2_way_valid;
  reg  [7:0]   hist2_ref;
  reg  [7:0]   hist2_parity;
  reg  [7:0]   hist2_parity_fail;
  reg  [7:0]   hist2_good;

  wire [183:0] row_tag = ({184{forward_hist0}} & hist0_tag)
                       | ({184{forward_hist1}} & hist1_tag)
                       | ({184{forward_hist2}} & hist2_tag)
                       | ({184{forward_ram}}   & b2_ram_tag);

  wire [7:0] row_way_valid = ({8{forward_hist0}} & hist0_way_valid)
                           | ({8{forward_hist1}} & hist1_way_valid)
                           | ({8{forward_hist2}} & hist2_way_valid)
                           | ({8{forward_ram}}   & b2_ram_way_valid);

  wire [7:0] row_ref = ({8{forward_hist0}} & hist0_ref)
                     | ({8{forward_hist1}} & hist1_ref)
                     | ({8{forward_hist2}} & hist2_ref)
                     | ({8{forward_ram}}   & b2_ram_ref);

  wire [7:0] row_parity = ({8{forward_hist0}} & hist0_parity)
                        | ({8{forward_hist1}} & hist1_parity)
                        | ({8{forward_hist2}} & hist2_parity)
                        | ({8{forward_ram}}   & b2_ram_parity);

  wire [7:0] row_parity_fail = ({8{forward_hist0}} & hist0_parity_fail)
                             | ({8{forward_hist1}} & hist1_parity_fail)
                             | ({8{forward_hist2}} & hist2_parity_fail)
                             | ({8{forward_ram}}   & b2_ram_parity_fail);

  wire [7:0] row_good = ({8{forward_hist0}} & hist0_good)
                      | ({8{forward_hist1}} & hist1_good)
                      | ({8{forward_hist2}} & hist2_good)
                      | ({8{forward_ram}}   & b2_ram_good);

  // Flags of the set: the previous update, then this cycle's clear and
  // fill-done, which are ordered ahead of the operation in B2
  wire       fill_b2_match = fill_valid_q & (fill_set_q == b2_set);
  wire [7:0] pin_base      = forward_hist0 ? hist0_pinned : b2_pin_read;
  wire [7:0] pending_base  = forward_hist0 ? hist0_pending : b2_pending_read;
  wire [7:0] pinned        = pin_base & {8{~mb_clear_q}};
  wire [7:0] pending       = pending_base & ~(fill_way_bit & {8{fill_b2_match}}) & {8{~mb_clear_q}};

  wire [183:0] new_tag;
  wire [7:0]   new_way_valid;
  wire [7:0]   new_ref;
  wire [7:0]   new_parity;
  wire [7:0]   new_parity_fail;
  wire [7:0]   new_good;
  wire [3:0]   macro_write;
  wire [7:0]   pin_set;
  wire [7:0]   pending_set;
  wire         result_hit;
  wire         result_hit_pending;
  wire         result_bypass;
  wire         result_alloc;
  wire [2:0]   result_way;
  wire [22:0]  result_victim_tag;
  wire         result_victim_valid;
  wire         result_parity_error;
  wire [3:0]   result_inval_skips;

  bank_resolve #(
    .WAYS (WAYS)
  ) u_resolve (
    .op_valid        (b2_valid),
    .op_kind         (b2_kind),
    .op_tag          (b2_tag),
    .op_tag_parity   (b2_tag_parity),
    .way_tag         (row_tag),
    .way_valid       (row_way_valid),
    .way_ref         (row_ref),
    .way_parity      (row_parity),
    .way_parity_fail (row_parity_fail),
    .way_good        (row_good),
    .way_pinned      (pinned),
    .way_pending     (pending),
    .new_tag         (new_tag),
    .new_valid       (new_way_valid),
    .new_ref         (new_ref),
    .new_parity      (new_parity),
    .new_parity_fail (new_parity_fail),
    .new_good        (new_good),
    .macro_write     (macro_write),
    .pin_set         (pin_set),
    .pending_set     (pending_set),
    .hit             (result_hit),
    .hit_pending     (result_hit_pending),
    .bypass          (result_bypass),
    .alloc           (result_alloc),
    .way             (result_way),
    .victim_tag      (result_victim_tag),
    .victim_valid    (result_victim_valid),
    .parity_error    (result_parity_error),
    .inval_skips     (result_inval_skips)
  );

  // ==========================================================================
  // Pin and pending flags
  // ==========================================================================

  wire b2_lookup = b2_valid & (b2_kind == 2'd0);

  bank_flag_array #(
    .WAYS (WAYS)
  ) u_pin (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .clear_all   (mb_clear_q),
    .set_valid   (b2_lookup),
    .set_index   (b2_set),
    .set_mask    (pin_set),
    .clear_valid (1'b0),
    .clear_index (7'd0),
    .clear_mask  (8'd0),
    .read_index  (b1_set),
    .read_flags  (pin_read),
    .probe_index (7'd0),
    .probe_flags (),
    .any_flag    ()
  );

  bank_flag_array #(
    .WAYS (WAYS)
  ) u_pending (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .clear_all   (mb_clear_q),
    .set_valid   (b2_lookup),
    .set_index   (b2_set),
    .set_mask    (pending_set),
    .clear_valid (fill_valid_q),
    .clear_index (fill_set_q),
    .clear_mask  (fill_way_bit),
    .read_index  (b1_set),
    .read_flags  (pending_read),
    .probe_index (fill_set_q),
    .probe_flags (pending_probe),
    .any_flag    (pending_flag_any)
  );

  // ==========================================================================
  // Update history and write register
  // ==========================================================================

  // hist0 is also the tag RAM write register. Every operation enters the
  // history, even one that leaves the row unchanged.
  always @(posedge clk_core) begin
    if (reset) begin
      hist0_valid  <= 1'b0;
      hist1_valid  <= 1'b0;
      write_enable <= 4'd0;
      write_walk   <= 1'b0;
    end else begin
      hist0_valid  <= b2_valid;
      hist1_valid  <= hist0_valid;
      write_enable <= macro_write;
      write_walk   <= walk_active;
    end
  end

  always @(posedge clk_core) begin
    write_walk_row <= walk_row;

    hist0_set         <= b2_set;
    hist0_tag         <= new_tag;
    hist0_way_valid   <= new_way_valid;
    hist0_ref         <= new_ref;
    hist0_parity      <= new_parity;
    hist0_parity_fail <= new_parity_fail;
    hist0_good        <= new_good;
    hist0_pinned      <= pinned | pin_set;
    hist0_pending     <= pending | pending_set;

    hist1_set         <= hist0_set;
    hist1_tag         <= hist0_tag;
    hist1_way_valid   <= hist0_way_valid;
    hist1_ref         <= hist0_ref;
    hist1_parity      <= hist0_parity;
    hist1_parity_fail <= hist0_parity_fail;
    hist1_good        <= hist0_good;

    hist2_tag         <= hist1_tag;
    hist2_way_valid   <= hist1_way_valid;
    hist2_ref         <= hist1_ref;
    hist2_parity      <= hist1_parity;
    hist2_parity_fail <= hist1_parity_fail;
    hist2_good        <= hist1_good;
  end

  // ==========================================================================
  // Result and status registers
  // ==========================================================================

  reg        res_valid_q;
  reg [1:0]  res_kind_q;
  reg [19:0] res_ticket_q;
  reg [6:0]  res_set_q;
  reg [2:0]  res_way_q;
  reg        res_hit_q;
  reg        res_pending_q;
  reg        res_bypass_q;
  reg        res_alloc_q;
  reg [22:0] res_tag_q;
  reg [22:0] res_victim_tag_q;
  reg        res_victim_valid_q;
  reg        res_parity_error_q;
  reg [3:0]  res_inval_skips_q;
  reg        fill_drop_q;
  reg        pending_any_q;

  always @(posedge clk_core) begin
    if (reset) begin
      res_valid_q   <= 1'b0;
      fill_drop_q   <= 1'b0;
      pending_any_q <= 1'b0;
    end else begin
      res_valid_q   <= b2_valid;
      fill_drop_q   <= fill_valid_q & ~(|(fill_way_bit & WAY_MASK & pending_probe));
      pending_any_q <= pending_flag_any | (|pending_set);
    end
  end

  always @(posedge clk_core) begin
    res_kind_q         <= b2_kind;
    res_ticket_q       <= b2_ticket;
    res_set_q          <= b2_set;
    res_tag_q          <= b2_tag;
    res_way_q          <= result_way;
    res_hit_q          <= result_hit;
    res_pending_q      <= result_hit_pending | result_alloc;
    res_bypass_q       <= result_bypass;
    res_alloc_q        <= result_alloc;
    res_victim_tag_q   <= result_victim_tag;
    res_victim_valid_q <= result_victim_valid;
    res_parity_error_q <= result_parity_error;
    res_inval_skips_q  <= result_inval_skips;
  end

  assign res_valid        = res_valid_q;
  assign res_kind         = res_kind_q;
  assign res_ticket       = res_ticket_q;
  assign res_set          = res_set_q;
  assign res_way          = res_way_q;
  assign res_hit          = res_hit_q;
  assign res_pending      = res_pending_q;
  assign res_bypass       = res_bypass_q;
  assign res_alloc        = res_alloc_q;
  assign res_tag          = res_tag_q;
  assign res_victim_tag   = res_victim_tag_q;
  assign res_victim_valid = res_victim_valid_q;
  assign res_parity_error = res_parity_error_q;
  assign res_inval_skips  = res_inval_skips_q;
  assign fill_drop        = fill_drop_q;
  assign pending_any      = pending_any_q;
  assign init_busy        = init_busy_q;

endmodule
