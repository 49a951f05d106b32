// ============================================================================
// reg_block.v  Control, status and counter registers in the core domain
// ============================================================================

module reg_block #(
  parameter WAYS = 8
) (
  input  wire        clk_core,
  input  wire        reset,
  input  wire        core_busy,

  // handshake from the bridge
  input  wire        xfer_req,
  input  wire [11:0] xfer_addr,
  input  wire        xfer_write,
  input  wire [31:0] xfer_wdata,
  output wire        xfer_ack,
  output wire [31:0] xfer_rdata,
  output wire        xfer_error,

  // control
  output wire        ctrl_enable,
  output wire [3:0]  ctrl_lane_en,
  output wire [3:0]  lane_done_set,
  output wire        inval_id_start,
  output wire [31:0] inval_id,
  output wire        inval_all_start,

  // status
  input  wire        init_busy,
  input  wire        inval_busy,
  input  wire        mb_active,
  input  wire [2:0]  mb_number,
  input  wire [3:0]  lane_finished,
  input  wire        pending_any,

  // events
  input  wire        mb_end,
  input  wire [3:0]  evt_lookup,
  input  wire [3:0]  evt_hit,
  input  wire [3:0]  evt_miss,
  input  wire [3:0]  evt_bypass,
  input  wire [2:0]  evt_merges,
  input  wire [3:0]  evt_fill_drop,
  input  wire [3:0]  evt_parity,
  input  wire [15:0] evt_inval_skips,
  input  wire [15:0] evt_invalidated
);

  // --------------------------------------------------------------------------
  // Register map, word index of the byte address
  // --------------------------------------------------------------------------

  localparam [9:0] ADDR_CTRL          = 10'h000;
  localparam [9:0] ADDR_STATUS        = 10'h001;
  localparam [9:0] ADDR_LANE_DONE     = 10'h002;
  localparam [9:0] ADDR_INVAL_ID      = 10'h003;
  localparam [9:0] ADDR_INVAL_ALL     = 10'h004;
  localparam [9:0] ADDR_MB_COUNT      = 10'h005;
  localparam [9:0] ADDR_LOOKUPS       = 10'h008;
  localparam [9:0] ADDR_HITS          = 10'h009;
  localparam [9:0] ADDR_MISSES        = 10'h00A;
  localparam [9:0] ADDR_BYPASSES      = 10'h00B;
  localparam [9:0] ADDR_MERGES        = 10'h00C;
  localparam [9:0] ADDR_FILL_DROPS    = 10'h00D;
  localparam [9:0] ADDR_PARITY_ERRORS = 10'h00E;
  localparam [9:0] ADDR_INVAL_SKIPS   = 10'h00F;
  localparam [9:0] ADDR_INVALIDATED   = 10'h010;
  localparam [9:0] ADDR_CONFIG        = 10'h020;

  localparam [31:0] CONFIG_VALUE = {16'h4854, 8'd128, 4'd4, WAYS[3:0]};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  wire        req_sync;
  wire        capture;
  reg         taken;
  reg         ack_q;

  reg  [9:0]  access_addr;
  reg         access_write;
  reg  [31:0] access_wdata;

  reg  [31:0] rdata_q;
  reg         error_q;

  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // One access for each rising edge of the synchronized request
  assign capture = req_sync & ~ack_q & ~taken;

  always @(posedge clk_core) begin
    if (reset) begin
      taken <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      taken <= capture;
      if (taken) begin
        ack_q <= 1'b1;
      end else if (~req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The held request is stable from its load until ack falls, and is taken
  // into core flops only under the synchronized request
  always @(posedge clk_core) begin
    if (capture) begin
      access_addr  <= xfer_addr[11:2];
      access_write <= xfer_write;
      access_wdata <= xfer_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  wire inval_target;
  wire refused;
  wire perform;
  wire write_strobe;

  assign inval_target = (access_addr == ADDR_INVAL_ID) | (access_addr == ADDR_INVAL_ALL);
  assign refused      = core_busy | (access_write & inval_target & inval_busy);
  assign perform      = taken & ~refused;
  assign write_strobe = perform & access_write;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  reg         enable_q;
  reg  [3:0]  lane_en_q;
  reg  [3:0]  lane_done_q;
  reg         inval_id_start_q;
  reg  [31:0] inval_id_q;
  reg         inval_all_start_q;

  always @(posedge clk_core) begin
    if (reset) begin
      enable_q          <= 1'b0;
      lane_en_q         <= 4'hF;
      lane_done_q       <= 4'h0;
      inval_id_start_q  <= 1'b0;
      inval_all_start_q <= 1'b0;
    end else begin
      lane_done_q       <= 4'h0;
      inval_id_start_q  <= 1'b0;
      inval_all_start_q <= 1'b0;
      if (write_strobe) begin
        case (access_addr)
          ADDR_CTRL: begin
            enable_q  <= access_wdata[0];
            lane_en_q <= access_wdata[7:4];
          end
          ADDR_LANE_DONE: begin
            lane_done_q <= access_wdata[3:0];
          end
          ADDR_INVAL_ID: begin
            inval_id_start_q <= 1'b1;
          end
          ADDR_INVAL_ALL: begin
            inval_all_start_q <= access_wdata[0];
          end
        endcase
      end
    end
  end

  always @(posedge clk_core) begin
    if (write_strobe & (access_addr == ADDR_INVAL_ID)) begin
      inval_id_q <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Event counts, registered before the counters
  // --------------------------------------------------------------------------

  reg        mb_end_q;
  reg  [2:0] lookup_count;
  reg  [2:0] hit_count;
  reg  [2:0] miss_count;
  reg  [2:0] bypass_count;
  reg  [2:0] merge_count;
  reg  [2:0] fill_drop_count;
  reg  [2:0] parity_count;
  reg  [5:0] skip_count;
  reg  [5:0] invalidated_count;

  function [2:0] ones4;
    input [3:0] bits;
    begin
      ones4 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
    end
  endfunction

  function [5:0] sum4x4;
    input [15:0] values;
    begin
      sum4x4 = ({2'b00, values[3:0]} + {2'b00, values[7:4]}) + ({2'b00, values[11:8]} + {2'b00, values[15:12]});
    end
  endfunction

  always @(posedge clk_core) begin
    if (reset) begin
      mb_end_q          <= 1'b0;
      lookup_count      <= 3'd0;
      hit_count         <= 3'd0;
      miss_count        <= 3'd0;
      bypass_count      <= 3'd0;
      merge_count       <= 3'd0;
      fill_drop_count   <= 3'd0;
      parity_count      <= 3'd0;
      skip_count        <= 6'd0;
      invalidated_count <= 6'd0;
    end else begin
      mb_end_q          <= mb_end;
      lookup_count      <= ones4(evt_lookup);
      hit_count         <= ones4(evt_hit);
      miss_count        <= ones4(evt_miss);
      bypass_count      <= ones4(evt_bypass);
      merge_count       <= evt_merges;
      fill_drop_count   <= ones4(evt_fill_drop);
      parity_count      <= ones4(evt_parity);
      skip_count        <= sum4x4(evt_inval_skips);
      invalidated_count <= sum4x4(evt_invalidated);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Clear strobes are registered to keep the decode out of the adder paths.
  // Events of the cycle in which a clear lands are kept, so none is lost.
  reg  [9:0] clear_q;

  always @(posedge clk_core) begin
    if (reset) begin
      clear_q <= 10'd0;
    end else begin
      clear_q[0] <= write_strobe & (access_addr == ADDR_MB_COUNT);
      clear_q[1] <= write_strobe & (access_addr == ADDR_LOOKUPS);
      clear_q[2] <= write_strobe & (access_addr == ADDR_HITS);
      clear_q[3] <= write_strobe & (access_addr == ADDR_MISSES);
      clear_q[4] <= write_strobe & (access_addr == ADDR_BYPASSES);
      clear_q[5] <= write_strobe & (access_addr == ADDR_MERGES);
      clear_q[6] <= write_strobe & (access_addr == ADDR_FILL_DROPS);
      clear_q[7] <= write_strobe & (access_addr == ADDR_PARITY_ERRORS);
      clear_q[8] <= write_strobe & (access_addr == ADDR_INVAL_SKIPS);
      clear_q[9] <= write_strobe & (access_addr == ADDR_INVALIDATED);
    end
  end

  wire [31:0] mb_total;
  wire [31:0] lookup_total;
  wire [31:0] hit_total;
  wire [31:0] miss_total;
  wire [31:0] bypass_total;
  wire [31:0] merge_total;
  wire [31:0] fill_drop_total;
  wire [31:0] parity_total;
  wire [31:0] skip_total;
  wire [31:0] invalidated_total;

  event_counter #(.STEP_WIDTH(1)) u_mb_count (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[0]),
    .step  (mb_end_q),
    .value (mb_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_lookups (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[1]),
    .step  (lookup_count),
    .value (lookup_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_hits (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[2]),
    .step  (hit_count),
    .value (hit_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_misses (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[3]),
    .step  (miss_count),
    .value (miss_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_bypasses (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[4]),
    .step  (bypass_count),
    .value (bypass_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_merges (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[5]),
    .step  (merge_count),
    .value (merge_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_fill_drops (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[6]),
    .step  (fill_drop_count),
    .value (fill_drop_total)
  );

  event_counter #(.STEP_WIDTH(3)) u_parity_errors (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[7]),
    .step  (parity_count),
    .value (parity_total)
  );

  event_counter #(.STEP_WIDTH(6)) u_inval_skips (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[8]),
    .step  (skip_count),
    .value (skip_total)
  );

  event_counter #(.STEP_WIDTH(6)) u_invalidated (
    .clk   (clk_core),
    .reset (reset),
    .clear (clear_q[9]),
    .step  (invalidated_count),
    .value (invalidated_total)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg  [31:0] read_value;

  always @(*) begin
    case (access_addr)
      ADDR_CTRL:          read_value = {24'd0, lane_en_q, 3'd0, enable_q};
      ADDR_STATUS:        read_value = {19'd0, pending_any, lane_finished, 1'b0, mb_number, 1'b0, mb_active, inval_busy, init_busy};
      ADDR_MB_COUNT:      read_value = mb_total;
      ADDR_LOOKUPS:       read_value = lookup_total;
      ADDR_HITS:          read_value = hit_total;
      ADDR_MISSES:        read_value = miss_total;
      ADDR_BYPASSES:      read_value = bypass_total;
      ADDR_MERGES:        read_value = merge_total;
      ADDR_FILL_DROPS:    read_value = fill_drop_total;
      ADDR_PARITY_ERRORS: read_value = parity_total;
      ADDR_INVAL_SKIPS:   read_value = skip_total;
      ADDR_INVALIDATED:   read_value = invalidated_total;
      ADDR_CONFIG:        read_value = CONFIG_VALUE;
      default:            read_value = 32'd0;
    endcase
  end

  // No reset on the reply: it loads only at an access, while ack is low, and
  // stays put until the next one, so the fabric can take it under ack
  always @(posedge clk_core) begin
    if (taken) begin
      error_q <= refused;
      if (access_write | refused) begin
        rdata_q <= 32'd0;
      end else begin
        rdata_q <= read_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign xfer_ack        = ack_q;
  assign xfer_rdata      = rdata_q;
  assign xfer_error      = error_q;

  assign ctrl_enable     = enable_q;
  assign ctrl_lane_en    = lane_en_q;
  assign lane_done_set   = lane_done_q;
  assign inval_id_start  = inval_id_start_q;
  assign inval_id        = inval_id_q;
  assign inval_all_start = inval_all_start_q;

endmodule
