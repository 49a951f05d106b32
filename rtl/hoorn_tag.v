// ============================================================================
// hoorn_tag.v  Feature-cache tag and reindex top level
// ============================================================================

module hoorn_tag (
  // clocks and resets
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,

  // request lanes
  input  wire [3:0]   req_valid,
  input  wire [127:0] req_id,
  input  wire [3:0]   req_last,
  output wire [3:0]   req_ready,

  // response lanes
  output wire [3:0]   rsp_valid,
  output wire [47:0]  rsp_slot,
  output wire [3:0]   rsp_hit,
  output wire [3:0]   rsp_pending,
  output wire [3:0]   rsp_bypass,
  input  wire [3:0]   rsp_ready,

  // miss stream
  output wire         miss_valid,
  output wire [79:0]  miss_data,
  input  wire         miss_ready,

  // fill-done
  input  wire         fill_valid,
  input  wire [11:0]  fill_slot,
  output wire         fill_ready,

  // AHB-Lite
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [24:0]  scan_in,
  output wire [24:0]  scan_out
);

  genvar k;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_close;
  wire core_reset;
  wire fabric_close;
  wire fabric_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .close     (core_close),
    .reset     (core_reset)
  );

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .test_mode (test_mode),
    .close     (fabric_close),
    .reset     (fabric_reset)
  );

  // Port closure, bank reset and busy flag
  wire [3:0] bank_init_busy;
  wire [3:0] bank_pending;
  wire       walk;
  wire       port_open;
  wire       pending_any;
  reg        walk_done;
  reg        bank_reset;
  reg        core_busy;

  assign walk        = |bank_init_busy;
  assign pending_any = |bank_pending;
  assign port_open   = walk_done & ~core_close;

  always @(posedge clk_core) begin
    bank_reset <= core_reset;
    core_busy  <= core_close | walk;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      walk_done <= 1'b0;
    end else begin
      walk_done <= ~walk;
    end
  end

  // ==========================================================================
  // Register bridge
  // ==========================================================================

  wire        xfer_req;
  wire [11:0] xfer_addr;
  wire        xfer_write;
  wire [31:0] xfer_wdata;
  wire        xfer_ack;
  wire [31:0] xfer_rdata;
  wire        xfer_error;

  ahb_bridge u_bridge (
    .clk_fabric    (clk_fabric),
    .reset         (fabric_reset),
    .close         (fabric_close),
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
    .xfer_req      (xfer_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .xfer_error    (xfer_error),
    .core_busy     (core_busy)
  );

  wire        ctrl_enable;
  wire [3:0]  ctrl_lane_en;
  wire [3:0]  lane_done_set;
  wire        inval_id_start;
  wire [31:0] inval_id;
  wire        inval_all_start;
  wire        inval_busy;
  wire [3:0]  lane_finished;
  wire        mb_active;
  wire [2:0]  mb_number;
  wire        mb_clear;

  // Counter events, registered once on their way to the counters
  reg  [3:0]  evt_lookup;
  reg  [3:0]  evt_hit;
  reg  [3:0]  evt_miss;
  reg  [3:0]  evt_bypass;
  reg  [2:0]  evt_merges;
  reg  [3:0]  evt_fill_drop;
  reg  [3:0]  evt_parity;
  reg  [15:0] evt_inval_skips;

  reg_block u_regs (
    .clk_core        (clk_core),
    .reset           (core_reset),
    .core_busy       (core_busy),
    .xfer_req        (xfer_req),
    .xfer_addr       (xfer_addr),
    .xfer_write      (xfer_write),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .xfer_error      (xfer_error),
    .ctrl_enable     (ctrl_enable),
    .ctrl_lane_en    (ctrl_lane_en),
    .lane_done_set   (lane_done_set),
    .inval_id_start  (inval_id_start),
    .inval_id        (inval_id),
    .inval_all_start (inval_all_start),
    .init_busy       (walk),
    .inval_busy      (inval_busy),
    .mb_active       (mb_active),
    .mb_number       (mb_number),
    .lane_finished   (lane_finished),
    .pending_any     (pending_any),
    .mb_end          (mb_clear),
    .evt_lookup      (evt_lookup),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_bypass      (evt_bypass),
    .evt_merges      (evt_merges),
    .evt_fill_drop   (evt_fill_drop),
    .evt_parity      (evt_parity),
    .evt_inval_skips (evt_inval_skips),
    .evt_invalidated (16'd0)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  wire [3:0]   accept;
  wire [3:0]   lane_open_next;
  wire [3:0]   rob_free;
  wire [15:0]  rob_tail;
  wire [3:0]   rob_alloc;
  wire [15:0]  queue_count;
  wire [3:0]   credit_ok;
  wire         inject_request;
  wire [3:0]   inject_mask;
  wire [1:0]   inject_kind;
  wire [6:0]   inject_set;
  wire [22:0]  inject_tag;
  wire         inject_taken;
  wire [3:0]   slot_valid;
  wire [7:0]   slot_bank;
  wire [207:0] slot_op;
  wire [2:0]   merge_count;

  lane_intake u_intake (
    .clk            (clk_core),
    .reset          (core_reset),
    .port_open      (port_open),
    .lane_open_next (lane_open_next),
    .req_valid      (req_valid),
    .req_id         (req_id),
    .req_ready      (req_ready),
    .accept         (accept),
    .rob_free       (rob_free),
    .rob_tail       (rob_tail),
    .rob_alloc      (rob_alloc),
    .queue_count    (queue_count),
    .queue_credit   (credit_ok),
    .inject_request (inject_request),
    .inject_mask    (inject_mask),
    .inject_kind    (inject_kind),
    .inject_set     (inject_set),
    .inject_tag     (inject_tag),
    .inject_taken   (inject_taken),
    .slot_valid     (slot_valid),
    .slot_bank      (slot_bank),
    .slot_op        (slot_op),
    .merge_count    (merge_count)
  );

  // ==========================================================================
  // Bank queues, credits and miss buffers
  // ==========================================================================

  wire [3:0]   op_valid;
  wire [7:0]   op_kind;
  wire [27:0]  op_set;
  wire [91:0]  op_tag;
  wire [79:0]  op_ticket;

  wire [3:0]   res_valid;
  wire [7:0]   res_kind;
  wire [79:0]  res_ticket;
  wire [27:0]  res_set;
  wire [11:0]  res_way;
  wire [3:0]   res_hit;
  wire [3:0]   res_pending;
  wire [3:0]   res_bypass;
  wire [3:0]   res_alloc;
  wire [91:0]  res_tag;
  wire [91:0]  res_victim_tag;
  wire [3:0]   res_victim_valid;
  wire [3:0]   res_parity_error;
  wire [15:0]  res_inval_skips;
  wire [3:0]   fill_drop;

  wire [3:0]   record_valid;
  wire [239:0] record;
  wire [3:0]   drain;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire issue;

      bank_queue #(
        .BANK (k)
      ) u_queue (
        .clk        (clk_core),
        .reset      (core_reset),
        .slot_valid (slot_valid),
        .slot_bank  (slot_bank),
        .slot_op    (slot_op),
        .credit_ok  (credit_ok[k]),
        .issue      (issue),
        .count      (queue_count[4*k+3:4*k]),
        .op_valid   (op_valid[k]),
        .op_kind    (op_kind[2*k+1:2*k]),
        .op_set     (op_set[7*k+6:7*k]),
        .op_tag     (op_tag[23*k+22:23*k]),
        .op_ticket  (op_ticket[20*k+19:20*k])
      );

      miss_buffer u_miss_buffer (
        .clk              (clk_core),
        .reset            (core_reset),
        .issue            (issue),
        .credit_ok        (credit_ok[k]),
        .res_valid        (res_valid[k]),
        .res_alloc        (res_alloc[k]),
        .res_set          (res_set[7*k+6:7*k]),
        .res_way          (res_way[3*k+2:3*k]),
        .res_tag          (res_tag[23*k+22:23*k]),
        .res_victim_tag   (res_victim_tag[23*k+22:23*k]),
        .res_victim_valid (res_victim_valid[k]),
        .mb_number        (mb_number),
        .drain            (drain[k]),
        .record_valid     (record_valid[k]),
        .record           (record[60*k+59:60*k])
      );
    end
  endgenerate

  // ==========================================================================
  // Tag banks
  // ==========================================================================

  wire [3:0] bank_fill_valid;
  wire [6:0] bank_fill_set;
  wire [2:0] bank_fill_way;

  tag_bank u_bank0 (
    .clk_core         (clk_core),
    .reset_in         (bank_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .op_valid         (op_valid[0]),
    .op_kind          (op_kind[1:0]),
    .op_set           (op_set[6:0]),
    .op_tag           (op_tag[22:0]),
    .op_ticket        (op_ticket[19:0]),
    .fill_valid       (bank_fill_valid[0]),
    .fill_set         (bank_fill_set),
    .fill_way         (bank_fill_way),
    .mb_clear         (mb_clear),
    .res_valid        (res_valid[0]),
    .res_kind         (res_kind[1:0]),
    .res_ticket       (res_ticket[19:0]),
    .res_set          (res_set[6:0]),
    .res_way          (res_way[2:0]),
    .res_hit          (res_hit[0]),
    .res_pending      (res_pending[0]),
    .res_bypass       (res_bypass[0]),
    .res_alloc        (res_alloc[0]),
    .res_tag          (res_tag[22:0]),
    .res_victim_tag   (res_victim_tag[22:0]),
    .res_victim_valid (res_victim_valid[0]),
    .res_parity_error (res_parity_error[0]),
    .res_inval_skips  (res_inval_skips[3:0]),
    .fill_drop        (fill_drop[0]),
    .pending_any      (bank_pending[0]),
    .init_busy        (bank_init_busy[0])
  );

  tag_bank u_bank1 (
    .clk_core         (clk_core),
    .reset_in         (bank_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .op_valid         (op_valid[1]),
    .op_kind          (op_kind[3:2]),
    .op_set           (op_set[13:7]),
    .op_tag           (op_tag[45:23]),
    .op_ticket        (op_ticket[39:20]),
    .fill_valid       (bank_fill_valid[1]),
    .fill_set         (bank_fill_set),
    .fill_way         (bank_fill_way),
    .mb_clear         (mb_clear),
    .res_valid        (res_valid[1]),
    .res_kind         (res_kind[3:2]),
    .res_ticket       (res_ticket[39:20]),
    .res_set          (res_set[13:7]),
    .res_way          (res_way[5:3]),
    .res_hit          (res_hit[1]),
    .res_pending      (res_pending[1]),
    .res_bypass       (res_bypass[1]),
    .res_alloc        (res_alloc[1]),
    .res_tag          (res_tag[45:23]),
    .res_victim_tag   (res_victim_tag[45:23]),
    .res_victim_valid (res_victim_valid[1]),
    .res_parity_error (res_parity_error[1]),
    .res_inval_skips  (res_inval_skips[7:4]),
    .fill_drop        (fill_drop[1]),
    .pending_any      (bank_pending[1]),
    .init_busy        (bank_init_busy[1])
  );

  tag_bank u_bank2 (
    .clk_core         (clk_core),
    .reset_in         (bank_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .op_valid         (op_valid[2]),
    .op_kind          (op_kind[5:4]),
    .op_set           (op_set[20:14]),
    .op_tag           (op_tag[68:46]),
    .op_ticket        (op_ticket[59:40]),
    .fill_valid       (bank_fill_valid[2]),
    .fill_set         (bank_fill_set),
    .fill_way         (bank_fill_way),
    .mb_clear         (mb_clear),
    .res_valid        (res_valid[2]),
    .res_kind         (res_kind[5:4]),
    .res_ticket       (res_ticket[59:40]),
    .res_set          (res_set[20:14]),
    .res_way          (res_way[8:6]),
    .res_hit          (res_hit[2]),
    .res_pending      (res_pending[2]),
    .res_bypass       (res_bypass[2]),
    .res_alloc        (res_alloc[2]),
    .res_tag          (res_tag[68:46]),
    .res_victim_tag   (res_victim_tag[68:46]),
    .res_victim_valid (res_victim_valid[2]),
    .res_parity_error (res_parity_error[2]),
    .res_inval_skips  (res_inval_skips[11:8]),
    .fill_drop        (fill_drop[2]),
    .pending_any      (bank_pending[2]),
    .init_busy        (bank_init_busy[2])
  );

  tag_bank u_bank3 (
    .clk_core         (clk_core),
    .reset_in         (bank_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .op_valid         (op_valid[3]),
    .op_kind          (op_kind[7:6]),
    .op_set           (op_set[27:21]),
    .op_tag           (op_tag[91:69]),
    .op_ticket        (op_ticket[79:60]),
    .fill_valid       (bank_fill_valid[3]),
    .fill_set         (bank_fill_set),
    .fill_way         (bank_fill_way),
    .mb_clear         (mb_clear),
    .res_valid        (res_valid[3]),
    .res_kind         (res_kind[7:6]),
    .res_ticket       (res_ticket[79:60]),
    .res_set          (res_set[27:21]),
    .res_way          (res_way[11:9]),
    .res_hit          (res_hit[3]),
    .res_pending      (res_pending[3]),
    .res_bypass       (res_bypass[3]),
    .res_alloc        (res_alloc[3]),
    .res_tag          (res_tag[91:69]),
    .res_victim_tag   (res_victim_tag[91:69]),
    .res_victim_valid (res_victim_valid[3]),
    .res_parity_error (res_parity_error[3]),
    .res_inval_skips  (res_inval_skips[15:12]),
    .fill_drop        (fill_drop[3]),
    .pending_any      (bank_pending[3]),
    .init_busy        (bank_init_busy[3])
  );

  assign scan_out[24:16] = 9'd0;

  // ==========================================================================
  // Results
  // ==========================================================================

  // Response fields a bank, {hit, pending, bypass, slot}
  wire [3:0]  lookup_done;
  wire [3:0]  inval_done;
  wire [59:0] result;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_result
      wire        pending;
      wire [11:0] slot;

      assign lookup_done[k]        = res_valid[k] & (res_kind[2*k+1:2*k] == 2'd0);
      assign inval_done[k]         = res_valid[k] & (res_kind[2*k+1:2*k] != 2'd0);
      assign pending               = res_hit[k] ? res_pending[k] : res_alloc[k];
      assign slot                  = res_bypass[k] ? 12'd0 : {k[1:0], res_set[7*k+6:7*k], res_way[3*k+2:3*k]};
      assign result[15*k+14:15*k]  = {res_hit[k], pending, res_bypass[k], slot};
    end
  endgenerate

  always @(posedge clk_core) begin
    if (core_reset) begin
      evt_lookup      <= 4'd0;
      evt_hit         <= 4'd0;
      evt_miss        <= 4'd0;
      evt_bypass      <= 4'd0;
      evt_merges      <= 3'd0;
      evt_fill_drop   <= 4'd0;
      evt_parity      <= 4'd0;
      evt_inval_skips <= 16'd0;
    end else begin
      evt_lookup      <= lookup_done;
      evt_hit         <= lookup_done & res_hit;
      evt_miss        <= lookup_done & res_alloc;
      evt_bypass      <= lookup_done & res_bypass;
      evt_merges      <= merge_count;
      evt_fill_drop   <= fill_drop;
      evt_parity      <= res_valid & res_parity_error;
      evt_inval_skips <= res_inval_skips & {{4{inval_done[3]}}, {4{inval_done[2]}}, {4{inval_done[1]}}, {4{inval_done[0]}}};
    end
  end

  // ==========================================================================
  // Reorder buffers and response lanes
  // ==========================================================================

  wire [3:0] rsp_transfer;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      reorder_buffer #(
        .LANE (k)
      ) u_rob (
        .clk          (clk_core),
        .reset        (core_reset),
        .test_mode    (test_mode),
        .port_open    (port_open),
        .alloc        (rob_alloc[k]),
        .tail         (rob_tail[4*k+3:4*k]),
        .free         (rob_free[k]),
        .res_valid    (lookup_done),
        .res_ticket   (res_ticket),
        .res_data     (result),
        .rsp_valid    (rsp_valid[k]),
        .rsp_slot     (rsp_slot[12*k+11:12*k]),
        .rsp_hit      (rsp_hit[k]),
        .rsp_pending  (rsp_pending[k]),
        .rsp_bypass   (rsp_bypass[k]),
        .rsp_ready    (rsp_ready[k]),
        .rsp_transfer (rsp_transfer[k])
      );
    end
  endgenerate

  // ==========================================================================
  // Miss list, fill-done, minibatch and invalidation
  // ==========================================================================

  miss_list u_miss_list (
    .clk          (clk_core),
    .reset        (core_reset),
    .port_open    (port_open),
    .record_valid (record_valid),
    .record       (record),
    .drain        (drain),
    .miss_valid   (miss_valid),
    .miss_data    (miss_data),
    .miss_ready   (miss_ready)
  );

  fill_router u_fill (
    .clk             (clk_core),
    .reset           (core_reset),
    .port_open       (port_open),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_ready      (fill_ready),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_set   (bank_fill_set),
    .bank_fill_way   (bank_fill_way)
  );

  minibatch_ctrl u_minibatch (
    .clk            (clk_core),
    .reset          (core_reset),
    .walk           (walk),
    .ctrl_enable    (ctrl_enable),
    .ctrl_lane_en   (ctrl_lane_en),
    .lane_done_set  (lane_done_set),
    .accept         (accept),
    .req_last       (req_last),
    .rsp_transfer   (rsp_transfer),
    .pending_any    (pending_any),
    .lane_open_next (lane_open_next),
    .lane_finished  (lane_finished),
    .mb_active      (mb_active),
    .mb_number      (mb_number),
    .mb_clear       (mb_clear)
  );

  inval_seq u_inval (
    .clk             (clk_core),
    .reset           (core_reset),
    .inval_id_start  (inval_id_start),
    .inval_id        (inval_id),
    .inval_all_start (inval_all_start),
    .inject_request  (inject_request),
    .inject_mask     (inject_mask),
    .inject_kind     (inject_kind),
    .inject_set      (inject_set),
    .inject_tag      (inject_tag),
    .inject_taken    (inject_taken),
    .inval_done      (inval_done),
    .inval_busy      (inval_busy)
  );

endmodule
