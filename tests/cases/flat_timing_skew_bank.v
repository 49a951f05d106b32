// ============================================================================
// flat_timing_skew_bank.v  Two-flop partition for the flat timing self-test
// ============================================================================

module tag_bank (clk_core, d, q);
  input  clk_core;
  input  d;
  output q;

  wire clk_leaf;
  wire first_qn;

  BUFx4_ASAP7_75t_R    u_clock_buffer (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R r_first        (.CLK(clk_leaf), .D(d), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R r_last         (.CLK(clk_leaf), .D(first_qn), .QN(q));
endmodule
