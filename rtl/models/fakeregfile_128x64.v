// ============================================================================
// fakeregfile_128x64.v  Behavioural model of the 128x64 register file
// ============================================================================

// ----------------------------------------------------------------------------
// Fault injection
// ----------------------------------------------------------------------------

// A testbench corrupts a stored word through this package, since a bench
// may not reach into the design and the instance names differ between RTL
// and netlists. After inject(), every instance whose word at row equals
// value under mask inverts the bits of flip at its next write-clock edge,
// and matched() counts the instances that did.
package fakeregfile_fault;
  int unsigned request = 0;
  int unsigned applied = 0;
  int unsigned earlier = 0;
  logic [6:0]  row     = 7'd0;
  logic [63:0] mask    = 64'd0;
  logic [63:0] value   = 64'd0;
  logic [63:0] flip    = 64'd0;

  function automatic void inject(logic [6:0] at_row, logic [63:0] at_mask,
                                 logic [63:0] at_value, logic [63:0] at_flip);
    earlier = applied;
    row     = at_row;
    mask    = at_mask;
    value   = at_value;
    flip    = at_flip;
    request = request + 1;
  endfunction

  function automatic int unsigned matched();
    return applied - earlier;
  endfunction
endpackage

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  import fakeregfile_fault::*;

  reg [63:0] memory [0:127];

  int unsigned fault_seen = 0;

  // Read port
  // A read of the row being written at the same edge returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (|wmask_in) && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write port with bit mask
  // The fault replaces a write to the same row at that edge, so a testbench
  // corrupts a row only while the design leaves it alone.
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (fault_seen != request) begin
      fault_seen <= request;
      if ((memory[row] & mask) == value) begin
        memory[row] <= memory[row] ^ flip;
        applied = applied + 1;
      end
    end
  end

endmodule
