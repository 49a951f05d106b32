// ============================================================================
// hoorn_tag_x_response.v  Top with an unknown lane 0 response valid
// ============================================================================

module hoorn_tag_x_response (
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,
  input  wire [3:0]   req_valid,
  input  wire [127:0] req_id,
  input  wire [3:0]   req_last,
  output wire [3:0]   req_ready,
  output wire [3:0]   rsp_valid,
  output wire [47:0]  rsp_slot,
  output wire [3:0]   rsp_hit,
  output wire [3:0]   rsp_pending,
  output wire [3:0]   rsp_bypass,
  input  wire [3:0]   rsp_ready,
  output wire         miss_valid,
  output wire [79:0]  miss_data,
  input  wire         miss_ready,
  input  wire         fill_valid,
  input  wire [11:0]  fill_slot,
  output wire         fill_ready,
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
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [24:0]  scan_in,
  output wire [24:0]  scan_out
);

  wire [3:0] rsp_valid_core;

  // A flop with no reset and no load, so it stays unknown for the whole run
  reg stuck;

  always @(posedge clk_core)
    stuck <= stuck;

  assign rsp_valid = {rsp_valid_core[3:1], rsp_valid_core[0] | stuck};

  hoorn_tag u_top (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .req_valid     (req_valid),
    .req_id        (req_id),
    .req_last      (req_last),
    .req_ready     (req_ready),
    .rsp_valid     (rsp_valid_core),
    .rsp_slot      (rsp_slot),
    .rsp_hit       (rsp_hit),
    .rsp_pending   (rsp_pending),
    .rsp_bypass    (rsp_bypass),
    .rsp_ready     (rsp_ready),
    .miss_valid    (miss_valid),
    .miss_data     (miss_data),
    .miss_ready    (miss_ready),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_ready    (fill_ready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
