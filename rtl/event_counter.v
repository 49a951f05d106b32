// ============================================================================
// event_counter.v  Wrapping 32-bit event counter with clear
// ============================================================================

module event_counter #(
  parameter STEP_WIDTH = 3
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  clear,
  input  wire [STEP_WIDTH-1:0] step,
  output wire [31:0]           value
);

  reg  [31:0] count;
  wire [31:0] increment;

  assign increment = {{(32-STEP_WIDTH){1'b0}}, step};

  // The clear selects after the adder to keep it off the carry path
  always @(posedge clk) begin
    if (reset) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= increment;
    end else begin
      count <= count + increment;
    end
  end

  assign value = count;

endmodule
