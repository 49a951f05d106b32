// ============================================================================
// flat_timing_skew_top.v  Top with one late partition clock pin
// ============================================================================

// The last copy's clock pin is reached through a chain of delay cells, so
// its flops arrive far behind the rest and its output path misses setup.
module hoorn_tag (clk_core, clk_fabric, in_data, out_data, out_fabric);
  input  clk_core;
  input  clk_fabric;
  input  in_data;
  output out_data;
  output out_fabric;

  wire clk_root;
  wire clk_late_0, clk_late_1, clk_late_2, clk_late_3;
  wire top_qn;
  wire bank0_q, bank1_q, bank2_q, bank3_q;
  wire fabric_qn;

  BUFx4_ASAP7_75t_R    u_clock_root (.A(clk_core), .Y(clk_root));
  HB4xp67_ASAP7_75t_R  u_delay_0    (.A(clk_root),   .Y(clk_late_0));
  HB4xp67_ASAP7_75t_R  u_delay_1    (.A(clk_late_0), .Y(clk_late_1));
  HB4xp67_ASAP7_75t_R  u_delay_2    (.A(clk_late_1), .Y(clk_late_2));
  HB4xp67_ASAP7_75t_R  u_delay_3    (.A(clk_late_2), .Y(clk_late_3));

  DFFHQNx1_ASAP7_75t_R r_intake  (.CLK(clk_root), .D(in_data), .QN(top_qn));
  tag_bank             u_bank0   (.clk_core(clk_root),   .d(top_qn),  .q(bank0_q));
  tag_bank             u_bank1   (.clk_core(clk_root),   .d(bank0_q), .q(bank1_q));
  tag_bank             u_bank2   (.clk_core(clk_root),   .d(bank1_q), .q(bank2_q));
  tag_bank             u_bank3   (.clk_core(clk_late_3), .d(bank2_q), .q(bank3_q));
  DFFHQNx1_ASAP7_75t_R r_result  (.CLK(clk_root), .D(bank3_q), .QN(out_data));

  DFFHQNx1_ASAP7_75t_R r_fabric  (.CLK(clk_fabric), .D(fabric_qn), .QN(fabric_qn));
  BUFx2_ASAP7_75t_R    u_fabric_out (.A(fabric_qn), .Y(out_fabric));
endmodule
