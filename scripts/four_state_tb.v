// ============================================================================
// four_state_tb.v  Unknown control outputs after reset, Icarus bench
// ============================================================================

`timescale 1ns / 1ps

`ifndef FOUR_STATE_DUT
`define FOUR_STATE_DUT hoorn_tag
`endif

module four_state_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  parameter  integer CORE_RESET_CYCLES   = 12;
  parameter  integer FABRIC_RESET_CYCLES = 8;

  // Ports are defined from the edge after A3, which is core or fabric edge 4
  // when the pin is low from time zero
  localparam integer FIRST_CHECKED_EDGE  = 4;

  localparam integer WALK_LIMIT          = 400;
  localparam integer LAST_CORE_EDGE      = 420;

  reg clk_core     = 1'b0;
  reg clk_fabric   = 1'b0;
  reg rst_core_n   = 1'b0;
  reg rst_fabric_n = 1'b0;

  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  always begin
    #1.25 clk_fabric = 1'b1;
    #1.25 clk_fabric = 1'b0;
  end

  integer core_edge   = 0;
  integer fabric_edge = 0;

  // Release a quarter period after an edge
  initial begin
    wait (core_edge == CORE_RESET_CYCLES);
    #0.3 rst_core_n = 1'b1;
  end

  initial begin
    wait (fabric_edge == FABRIC_RESET_CYCLES);
    #0.6 rst_fabric_n = 1'b1;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  reg  [3:0]   req_valid  = 4'b0000;
  reg  [127:0] req_id     = 128'd0;
  reg  [3:0]   req_last   = 4'b0000;
  reg  [3:0]   rsp_ready  = 4'b1111;
  reg          miss_ready = 1'b1;
  reg          fill_valid = 1'b0;
  reg  [11:0]  fill_slot  = 12'd0;
  reg          ahb_hsel   = 1'b0;
  reg  [11:0]  ahb_haddr  = 12'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize  = 3'b010;
  reg  [31:0]  ahb_hwdata = 32'd0;
  reg          ahb_dphase = 1'b0;
  reg          scan_en    = 1'b0;
  reg          test_mode  = 1'b0;
  reg  [24:0]  scan_in    = 25'd0;

  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  wire [47:0]  rsp_slot;
  wire [3:0]   rsp_hit;
  wire [3:0]   rsp_pending;
  wire [3:0]   rsp_bypass;
  wire         miss_valid;
  wire [79:0]  miss_data;
  wire         fill_ready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [24:0]  scan_out;

  // A lone slave sees its own hreadyout in a data phase and an idle bus
  // with hready high otherwise, reset included
  wire ahb_hready = ahb_dphase ? ahb_hreadyout : 1'b1;

  `FOUR_STATE_DUT dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .req_valid     (req_valid),
    .req_id        (req_id),
    .req_last      (req_last),
    .req_ready     (req_ready),
    .rsp_valid     (rsp_valid),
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

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Groups: 0 req_ready, 1 rsp_valid, 2 rsp flags, 3 miss_valid,
  // 4 fill_ready, 5 ahb_hreadyout and ahb_hresp, 6 scan_out
  localparam integer GROUPS = 7;

  integer checked     [0:GROUPS-1];
  integer unknown     [0:GROUPS-1];
  integer first_edge  [0:GROUPS-1];
  real    first_time  [0:GROUPS-1];
  string  first_value [0:GROUPS-1];

  integer group;
  integer lane;
  integer responses = 0;
  reg     flags_bad;
  reg     offered;
  string  flags_text;
  reg     bus_bad;
  string  bus_text;

  initial begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      checked[group]     = 0;
      unknown[group]     = 0;
      first_edge[group]  = 0;
      first_time[group]  = 0.0;
      first_value[group] = "";
    end
  end

  // Reduction XOR instead of $isunknown, which in this Icarus version reports
  // a concatenation of known nets as unknown
  function automatic unknown_bits;
    input [63:0] value;
    begin
      unknown_bits = (^value === 1'bx);
    end
  endfunction

  task automatic sample;
    input integer index;
    input integer edge_number;
    input         bad;
    input string  value;
    begin
      checked[index] = checked[index] + 1;
      if (bad) begin
        if (unknown[index] == 0) begin
          first_edge[index]  = edge_number;
          first_time[index]  = $realtime;
          first_value[index] = value;
        end
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  // Values are taken before the edge updates them
  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (core_edge >= FIRST_CHECKED_EDGE) begin
      sample(0, core_edge, unknown_bits(req_ready),  $sformatf("%b", req_ready));
      sample(1, core_edge, unknown_bits(rsp_valid),  $sformatf("%b", rsp_valid));
      sample(3, core_edge, unknown_bits(miss_valid), $sformatf("%b", miss_valid));
      sample(4, core_edge, unknown_bits(fill_ready), $sformatf("%b", fill_ready));
      sample(6, core_edge, unknown_bits(scan_out),   $sformatf("%b", scan_out));

      flags_bad = 1'b0;
      offered   = 1'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (rsp_valid[lane] === 1'b1) begin
          offered = 1'b1;
          if (unknown_bits({rsp_hit[lane], rsp_pending[lane], rsp_bypass[lane]}))
            flags_bad = 1'b1;
          if (rsp_ready[lane] === 1'b1)
            responses = responses + 1;
        end
      end
      if (offered) begin
        flags_text = $sformatf("hit %b pending %b bypass %b", rsp_hit, rsp_pending, rsp_bypass);
        sample(2, core_edge, flags_bad, flags_text);
      end
    end
  end

  always @(posedge clk_fabric) begin
    fabric_edge = fabric_edge + 1;
    if (fabric_edge >= FIRST_CHECKED_EDGE) begin
      bus_bad  = unknown_bits({ahb_hreadyout, ahb_hresp});
      bus_text = $sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp);
      sample(5, fabric_edge, bus_bad, bus_text);
    end
  end

  // ==========================================================================
  // Stimulus after the walk
  // ==========================================================================

  integer walk_end_edge = 0;
  integer write_status  = -1;
  integer accepted      = 0;
  integer waited;
  integer attempts      = 0;

  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge clk_fabric);
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'b010;
      @(negedge clk_fabric);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      ahb_dphase = 1'b1;
      waited = 0;
      @(posedge clk_fabric);
      while (ahb_hreadyout !== 1'b1 && waited < 100) begin
        waited = waited + 1;
        @(posedge clk_fabric);
      end
      write_status = (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) ? 0 : 1;
      @(negedge clk_fabric);
      ahb_dphase = 1'b0;
    end
  endtask

  task request;
    input integer     which;
    input [31:0]      id;
    begin
      @(negedge clk_core);
      req_id[32*which +: 32] = id;
      req_valid[which]       = 1'b1;
      waited = 0;
      @(posedge clk_core);
      while (req_ready[which] !== 1'b1 && waited < 50) begin
        waited = waited + 1;
        @(posedge clk_core);
      end
      if (req_ready[which] === 1'b1)
        accepted = accepted + 1;
      @(negedge clk_core);
      req_valid[which] = 1'b0;
    end
  endtask

  initial begin
    wait (fill_ready === 1'b1 || core_edge >= WALK_LIMIT);
    if (fill_ready === 1'b1)
      walk_end_edge = core_edge;

    if (walk_end_edge > 0) begin
      // CTRL: ENABLE with every lane. The bridge sees the end of the walk
      // through a synchronizer, so the first attempt can still be refused.
      attempts = 0;
      while (write_status != 0 && attempts < 4) begin
        attempts = attempts + 1;
        ahb_write(12'h000, 32'h0000_00F1);
        repeat (4) @(posedge clk_fabric);
      end
      repeat (10) @(posedge clk_core);

      request(0, 32'h0001_2340);
      request(1, 32'h0004_5671);
      request(2, 32'h0007_89A2);
      request(3, 32'h000A_BCD3);
      request(0, 32'h0001_2340);
    end

    wait (core_edge >= LAST_CORE_EDGE);
    @(negedge clk_core);
    report;
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task report_group;
    input integer   index;
    input string    name;
    begin
      if (checked[index] == 0)
        $display("FAIL %-14s  no edge checked", name);
      else if (unknown[index] == 0)
        $display("PASS %-14s  %0d edges, none unknown", name, checked[index]);
      else
        $display("FAIL %-14s  %0d of %0d edges unknown, first at edge %0d (%0.3f ns) value %0s",
                 name, unknown[index], checked[index], first_edge[index],
                 first_time[index], first_value[index]);
    end
  endtask

  task report;
    begin
      report_group(0, "req_ready");
      report_group(1, "rsp_valid");
      if (responses == 0)
        $display("FAIL %-14s  no response offered, flags not exercised", "rsp_flags");
      else if (unknown[2] == 0)
        $display("PASS %-14s  %0d edges with a response offered, none unknown", "rsp_flags", checked[2]);
      else
        report_group(2, "rsp_flags");
      report_group(3, "miss_valid");
      report_group(4, "fill_ready");
      report_group(5, "ahb_ready_resp");
      report_group(6, "scan_out");

      if (walk_end_edge == 0)
        $display("FAIL walk_end        fill_ready not high by core edge %0d", WALK_LIMIT);
      else
        $display("PASS walk_end        fill_ready high at core edge %0d", walk_end_edge);

      if (write_status == 0 && accepted == 5 && responses == 5)
        $display("PASS traffic         CTRL write OKAY after %0d attempts, %0d requests, %0d responses",
                 attempts, accepted, responses);
      else
        $display("FAIL traffic         CTRL write %0s after %0d attempts, %0d of 5 requests, %0d responses",
                 write_status == 0 ? "OKAY" : "refused", attempts, accepted, responses);
      $display("four_state: done");
    end
  endtask

endmodule
