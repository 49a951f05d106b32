// ============================================================================
// fill_router.v  Fill-done port register and bank select
// ============================================================================

module fill_router (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_open,

  // fill-done port
  input  wire        fill_valid,
  input  wire [11:0] fill_slot,
  output wire        fill_ready,

  // to the banks
  output reg  [3:0]  bank_fill_valid,
  output reg  [6:0]  bank_fill_set,
  output reg  [2:0]  bank_fill_way
);

  reg        ready_q;
  wire       take;

  // Each bank takes a fill-done every cycle, so the port stays ready
  // whenever it is open.
  assign fill_ready = ready_q & port_open;
  assign take       = fill_valid & fill_ready;

  always @(posedge clk) begin
    if (reset) begin
      ready_q         <= 1'b0;
      bank_fill_valid <= 4'd0;
    end else begin
      ready_q         <= 1'b1;
      bank_fill_valid <= {4{take}} & (4'd1 << fill_slot[11:10]);
    end
  end

  always @(posedge clk) begin
    bank_fill_set <= fill_slot[9:3];
    bank_fill_way <= fill_slot[2:0];
  end

endmodule
