// ============================================================================
// scan_short_chain.v  Four scan chains, three of them faulty
// ============================================================================

// Chain 0 is sound. Its odd flops are clocked through twelve more buffers
// than its even ones, behind a clock gate that only test_mode opens.
// Chain 1 skips b3 (b4 takes b2's output), so it shifts through five flops
// where its report lists six. Chain 2 leaves c2/SI unconnected. Chain 3
// shifts as its length says, but its report names d1 as the first flop.

module scan_short_chain (clk_core,
    data_in,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input data_in;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gate_enable;
 wire clock_gated;
 wire clock_late_1;
 wire clock_late_2;
 wire clock_late_3;
 wire clock_late_4;
 wire clock_late_5;
 wire clock_late_6;
 wire clock_late_7;
 wire clock_late_8;
 wire clock_late_9;
 wire clock_late_10;
 wire clock_late_11;
 wire clock_late_12;
 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire a3_q;
 wire a4_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire b3_q;
 wire b4_q;
 wire b5_q;
 wire c0_q;
 wire c1_q;
 wire c2_q;
 wire c3_q;
 wire d0_q;
 wire d1_q;
 wire d2_q;

 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_core),
    .ENA(gate_enable),
    .SE(test_mode),
    .GCLK(clock_gated));
 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_gated),
    .Y(clock_late_1));
 BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_late_1),
    .Y(clock_late_2));
 BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_late_2),
    .Y(clock_late_3));
 BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_late_3),
    .Y(clock_late_4));
 BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_late_4),
    .Y(clock_late_5));
 BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_late_5),
    .Y(clock_late_6));
 BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_late_6),
    .Y(clock_late_7));
 BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_late_7),
    .Y(clock_late_8));
 BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_late_8),
    .Y(clock_late_9));
 BUFx2_ASAP7_75t_R clock_buffer_10 (.A(clock_late_9),
    .Y(clock_late_10));
 BUFx2_ASAP7_75t_R clock_buffer_11 (.A(clock_late_10),
    .Y(clock_late_11));
 BUFx2_ASAP7_75t_R clock_buffer_12 (.A(clock_late_11),
    .Y(clock_late_12));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clock_gated),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_q));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clock_late_12),
    .D(data_in),
    .SE(scan_en),
    .SI(a0_q),
    .QN(a1_q));
 SDFHx1_ASAP7_75t_L a2 (.CLK(clock_gated),
    .D(data_in),
    .SE(scan_en),
    .SI(a1_q),
    .QN(a2_q));
 SDFHx1_ASAP7_75t_L a3 (.CLK(clock_late_12),
    .D(data_in),
    .SE(scan_en),
    .SI(a2_q),
    .QN(a3_q));
 SDFHx1_ASAP7_75t_L a4 (.CLK(clock_gated),
    .D(data_in),
    .SE(scan_en),
    .SI(a3_q),
    .QN(a4_q));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_q));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(b0_q),
    .QN(b1_q));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(b1_q),
    .QN(b2_q));
 SDFHx1_ASAP7_75t_R b3 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(b2_q),
    .QN(b3_q));
 SDFHx1_ASAP7_75t_R b4 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(b2_q),
    .QN(b4_q));
 SDFHx1_ASAP7_75t_R b5 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(b4_q),
    .QN(b5_q));
 SDFHx1_ASAP7_75t_SL c0 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c0_q));
 SDFHx1_ASAP7_75t_SL c1 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(c0_q),
    .QN(c1_q));
 SDFHx1_ASAP7_75t_SL c2 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .QN(c2_q));
 SDFHx1_ASAP7_75t_SL c3 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(c2_q),
    .QN(c3_q));
 SDFHx1_ASAP7_75t_L d0 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(d0_q));
 SDFHx1_ASAP7_75t_L d1 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(d0_q),
    .QN(d1_q));
 SDFHx1_ASAP7_75t_L d2 (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(d1_q),
    .QN(d2_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(a4_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(b5_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(c3_q),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(d2_q),
    .Y(scan_out[3]));
endmodule
