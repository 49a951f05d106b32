// ============================================================================
// reorder_buffer.v  Per-lane in-order result buffer and response register
// ============================================================================

module reorder_buffer #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_mode,
  input  wire        port_open,

  // allocation at intake
  input  wire        alloc,
  output reg  [3:0]  tail,
  output wire        free,

  // bank results, {hit, pending, bypass, slot} each
  input  wire [3:0]  res_valid,
  input  wire [79:0] res_ticket,
  input  wire [59:0] res_data,

  // response lane
  output wire        rsp_valid,
  output wire [11:0] rsp_slot,
  output wire        rsp_hit,
  output wire        rsp_pending,
  output wire        rsp_bypass,
  input  wire        rsp_ready,
  output wire        rsp_transfer
);

  genvar e;
  genvar k;

  // ------------------------------------------------------------------------
  // Result writes
  // ------------------------------------------------------------------------

  wire [3:0]  write;
  wire [15:0] write_index;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      assign write[k]              = res_valid[k] & res_ticket[20*k+16+LANE];
      assign write_index[4*k+3:4*k] = res_ticket[20*k+12-4*LANE +: 4];
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Entries on the lane clock
  // ------------------------------------------------------------------------

  reg  [3:0]   head;
  reg  [4:0]   used;
  reg  [15:0]  done;
  reg  [239:0] entry;
  reg          skid_valid;
  wire         pop;
  wire         gate_enable;
  wire         lane_clk;

  // The gate is held open in reset so that the done bits clear.
  assign pop         = done[head] & ~skid_valid;
  assign gate_enable = (|write) | pop | reset;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (lane_clk)
  );

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      wire [3:0]  hit;
      wire [14:0] data;

      for (k = 0; k < 4; k = k + 1) begin : g_port
        assign hit[k] = write[k] & (write_index[4*k+3:4*k] == e);
      end

      assign data = ({15{hit[0]}} & res_data[14:0])
                  | ({15{hit[1]}} & res_data[29:15])
                  | ({15{hit[2]}} & res_data[44:30])
                  | ({15{hit[3]}} & res_data[59:45]);

      always @(posedge lane_clk) begin
        if (|hit) begin
          entry[15*e+14:15*e] <= data;
        end
      end

      always @(posedge lane_clk) begin
        if (reset) begin
          done[e] <= 1'b0;
        end else if (|hit) begin
          done[e] <= 1'b1;
        end else if (pop & (head == e)) begin
          done[e] <= 1'b0;
        end
      end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Order pointers
  // ------------------------------------------------------------------------

  assign free = used != 5'd16;

  always @(posedge clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      used <= 5'd0;
    end else begin
      head <= head + pop;
      tail <= tail + alloc;
      used <= used + alloc - pop;
    end
  end

  // ------------------------------------------------------------------------
  // Response register and skid
  // ------------------------------------------------------------------------

  reg         out_valid;
  reg  [14:0] out_data;
  reg  [14:0] skid_data;
  reg  [14:0] head_data;
  wire        out_free;
  reg  [4:0]  index;

  always @(*) begin
    head_data = 15'd0;
    for (index = 5'd0; index < 5'd16; index = index + 5'd1) begin
      if (head == index[3:0]) begin
        head_data = entry[15*index +: 15];
      end
    end
  end

  assign rsp_valid    = out_valid & port_open;
  assign rsp_transfer = rsp_valid & rsp_ready;
  assign out_free     = ~out_valid | rsp_transfer;

  always @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : head_data;
    end
    if (~out_free & pop) begin
      skid_data <= head_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | pop;
      end
      skid_valid <= ~out_free & (skid_valid | pop);
    end
  end

  assign rsp_hit     = out_data[14];
  assign rsp_pending = out_data[13];
  assign rsp_bypass  = out_data[12];
  assign rsp_slot    = out_data[11:0];

endmodule
