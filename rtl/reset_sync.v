// ============================================================================
// reset_sync.v  Reset synchronizer with port close ahead of reset
// ============================================================================

module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire close,
  output wire reset
);

  wire rst_n_sync;
  wire in_reset;
  reg  close_q;
  reg  reset_q;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Shift mode takes the pin around the synchronizer so that scan controls reset
  assign in_reset = test_mode ? ~rst_n : ~rst_n_sync;

  // Close rises with reset, so outputs are shut an edge before the logic
  // takes the reset, and it falls an edge after reset
  always @(posedge clk) begin
    close_q <= in_reset | reset_q;
    reset_q <= in_reset;
  end

  assign close = close_q;
  assign reset = reset_q;

endmodule
