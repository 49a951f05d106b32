// ============================================================================
// minibatch_ctrl.v  Lane-finished flags and minibatch end
// ============================================================================

module minibatch_ctrl (
  input  wire       clk,
  input  wire       reset,
  input  wire       walk,

  // control register fields
  input  wire       ctrl_enable,
  input  wire [3:0] ctrl_lane_en,
  input  wire [3:0] lane_done_set,

  // port transfers
  input  wire [3:0] accept,
  input  wire [3:0] req_last,
  input  wire [3:0] rsp_transfer,
  input  wire       pending_any,

  output wire [3:0] lane_open_next,
  output reg  [3:0] lane_finished,
  output reg        mb_active,
  output reg  [2:0] mb_number,
  output reg        mb_clear
);

  genvar n;

  // ------------------------------------------------------------------------
  // Requests still owed a response
  // ------------------------------------------------------------------------

  // A lane holds at most 20 requests: lane register, skid, 16 reorder
  // entries, response register and its skid.
  wire [3:0] lane_idle;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_lane
      reg [4:0] owed;

      always @(posedge clk) begin
        if (reset) begin
          owed <= 5'd0;
        end else begin
          owed <= owed + accept[n] - rsp_transfer[n];
        end
      end

      assign lane_idle[n] = owed == 5'd0;
    end
  endgenerate

  // ------------------------------------------------------------------------
  // End condition
  // ------------------------------------------------------------------------

  wire       end_now;
  wire [3:0] finished_next;

  assign end_now = ~walk
                 & ~mb_clear
                 & (ctrl_lane_en != 4'd0)
                 & ((lane_finished & ctrl_lane_en) == ctrl_lane_en)
                 & (&lane_idle)
                 & ~pending_any;

  assign finished_next  = end_now ? 4'd0 : (lane_finished | (accept & req_last) | lane_done_set);
  assign lane_open_next = {4{ctrl_enable}} & ctrl_lane_en & ~finished_next;

  always @(posedge clk) begin
    if (reset) begin
      lane_finished <= 4'd0;
      mb_active     <= 1'b0;
      mb_number     <= 3'd0;
      mb_clear      <= 1'b0;
    end else begin
      lane_finished <= finished_next;
      mb_active     <= (mb_active & ~end_now) | (|accept);
      mb_number     <= mb_number + end_now;
      mb_clear      <= end_now;
    end
  end

endmodule
