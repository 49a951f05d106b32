// ============================================================================
// bank_flag_array.v  Per-way flag bits of 128 sets, gated by groups
// ============================================================================

module bank_flag_array #(
  parameter WAYS = 8
) (
  input  wire       clk,
  input  wire       reset,
  input  wire       test_mode,
  input  wire       clear_all,
  input  wire       set_valid,
  input  wire [6:0] set_index,
  input  wire [7:0] set_mask,
  input  wire       clear_valid,
  input  wire [6:0] clear_index,
  input  wire [7:0] clear_mask,
  input  wire [6:0] read_index,
  output wire [7:0] read_flags,
  input  wire [6:0] probe_index,
  output wire [7:0] probe_flags,
  output wire       any_flag
);

  localparam [7:0] WAY_MASK = 8'hFF >> (8 - WAYS);

  wire [1023:0] flags;

  // Storage, one clock gate per 16 sets
  // The gate enables come from flops only (valid and set index), never from
  // the masks, so that the enable settles early against the gate's latch.
  genvar group;
  genvar entry;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_group
      wire group_enable;
      wire group_clk;

      assign group_enable = reset
                          | clear_all
                          | (set_valid & (set_index[6:4] == group))
                          | (clear_valid & (clear_index[6:4] == group));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (test_mode),
        .gclk        (group_clk)
      );

      for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
        wire [7:0] set_bits;
        wire [7:0] clear_bits;
        reg  [7:0] word;

        assign set_bits   = (set_valid & (set_index == group * 16 + entry)) ? set_mask : 8'd0;
        assign clear_bits = (clear_valid & (clear_index == group * 16 + entry)) ? clear_mask : 8'd0;

        always @(posedge group_clk) begin
          if (reset | clear_all)
            word <= set_bits & WAY_MASK & {8{~reset}};
          else
            word <= ((word & ~clear_bits) | set_bits) & WAY_MASK;
        end

        assign flags[(group * 16 + entry) * 8 +: 8] = word;
      end
    end
  endgenerate

  // Read ports
  assign read_flags  = flags[read_index * 8 +: 8];
  assign probe_flags = flags[probe_index * 8 +: 8];
  assign any_flag    = |flags;

endmodule
