--- a/tb/hoorn_tag_tb.sv
+++ b/tb/hoorn_tag_tb.sv
@@ -55,6 +55,9 @@
 
   localparam bit [2:0] SIZE_WORD = 3'b010;
 
+  // misaligned word read, answered ERROR with no access
+  localparam bit [11:0] MISALIGNED_ADDR = 12'h081;
+
   string test_name     = "workload";
   int    seed          = 1;
   real   core_period   = 1.111;
@@ -317,6 +320,18 @@
 
   assign ahb_hready = ahb_dphase ? ahb_hreadyout : 1'b1;
 
+  // slave response monitor
+  bit       slave_dphase      = 1'b0;
+  bit       slave_err_first   = 1'b0;
+  bit [1:0] fabric_pin_low    = 2'b00;
+  bit [1:0] fabric_in_reset   = 2'b00;
+  bit       fabric_close_seen = 1'b0;
+  bit       fabric_was_closed = 1'b0;
+  bit       bridge_reset_once = 1'b0;
+  longint   fabric_a1_cycle   = 0;
+  longint   fabric_r1_cycle   = 0;
+  int       close_cycles      = 0;
+
   // ==========================================================================
   // Error reporting
   // ==========================================================================
@@ -633,6 +648,43 @@
   // Fabric side: AHB-Lite master and reset checks
   // ==========================================================================
 
+  // Close is followed from the pin as the fabric edges sample it. After two
+  // synchronizer stages, or none with test_mode set, it is high from A3 to
+  // R4. The checks start after the first reset, since the address-phase
+  // tracker has no reset and the bridge state is unknown at power-up.
+  function void check_slave_response();
+    bit in_reset;
+    if (!rst_fabric_n && fabric_low_edges == 1)
+      fabric_a1_cycle = fabric_cycle;
+    if (rst_fabric_n && fabric_since_rise == 1)
+      fabric_r1_cycle = fabric_cycle;
+    in_reset          = test_mode ? !rst_fabric_n : fabric_pin_low[1];
+    fabric_close_seen = fabric_in_reset[0] || fabric_in_reset[1];
+    fabric_in_reset   = {fabric_in_reset[0], in_reset};
+    fabric_pin_low    = {fabric_pin_low[0], !rst_fabric_n};
+
+    // two-cycle ERROR, never cut
+    if (bridge_reset_once && slave_err_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
+      fail($sformatf("ERROR response cut after its first cycle (ahb_hresp %b, ahb_hreadyout %b)", ahb_hresp, ahb_hreadyout));
+
+    // only an open data phase held in reset, and none ends OKAY
+    if (bridge_reset_once && fabric_close_seen) begin
+      close_cycles++;
+      if (!slave_dphase && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
+        fail($sformatf("ahb_hreadyout %b ahb_hresp %b during fabric reset with no data phase open", ahb_hreadyout, ahb_hresp));
+      if (slave_dphase && ahb_hreadyout === 1'b1 && ahb_hresp !== 1'b1)
+        fail("data phase ended OKAY during fabric reset");
+    end
+    if (fabric_was_closed && !fabric_close_seen)
+      bridge_reset_once = 1'b1;
+    fabric_was_closed = fabric_close_seen;
+
+    // data phase tracking
+    slave_err_first = slave_dphase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
+    if (ahb_hready === 1'b1)
+      slave_dphase = ahb_hsel && ahb_htrans[1];
+  endfunction
+
   always @(posedge clk_fabric) begin : fabric_side
     fabric_cycle = fabric_cycle + 1;
 
@@ -647,8 +699,7 @@
       if (fabric_since_rise > 2)
         fabric_closed = 1'b0;
     end
-    if (fabric_closed && ahb_hreadyout)
-      fail("ahb_hreadyout high during fabric reset");
+    check_slave_response();
     if (reset_done && !fabric_closed && rst_fabric_n && $isunknown({ahb_hreadyout, ahb_hresp}))
       fail("X on an AHB control output");
 
@@ -1792,11 +1843,12 @@
   endtask
 
   task automatic test_resets();
-    bit [31:0] data;
-    bit        err;
-    int        ticket;
-    bit [31:0] lookups_before;
-    bit [31:0] mb_count_before;
+    bit [31:0]   data;
+    bit          err;
+    int          ticket;
+    bit [31:0]   lookups_before;
+    bit [31:0]   mb_count_before;
+    ahb_result_t test_mode_read;
     power_up(CORE_RESET_MIN, FABRIC_RESET_MIN);
     enable_core();
     for (int l = 0; l < 4; l++)
@@ -1874,16 +1926,12 @@
         fail($sformatf("first access %0d fabric cycles after the fabric reset answered ERROR", k));
     end
 
-    // first access in the cycle after the bridge opens
+    // First access in the cycle after the bridge opens. With the bus idle
+    // ahb_hreadyout stays high through the reset, so the address phase is
+    // placed from the pin, at the edge after R4.
     for (int k = 0; k < 3; k++) begin
-      int waited;
       pulse_fabric_reset(FABRIC_RESET_MIN + k);
-      waited = 0;
-      while (!(ahb_hreadyout === 1'b1) && waited < 40) begin
-        @(posedge clk_fabric);
-        waited++;
-      end
-      #0.05;
+      wait_fabric(FABRIC_RELEASE_EDGES - 2);
       ahb_xfer(1'b0, REG_CONFIG, SIZE_WORD, 0, data, err);
       if (err || data[31:4] != {16'h4854, 8'd128, 4'd4})
         fail($sformatf("first access once the bridge opened answered %08h error %0b", data, err));
@@ -2084,13 +2132,15 @@
     #0.05;
     if (fill_ready !== 1'b0)
       fail("fill_ready high after the first core edge of a reset with test_mode set");
+
+    // A misaligned read with its address phase at the last edge before the
+    // pin falls gives its first ERROR cycle after the first low edge. It is
+    // held to the release only if close rose at that edge.
+    ticket = ahb_start(1'b0, MISALIGNED_ADDR, SIZE_WORD, 0);
+    @(posedge clk_fabric);
     @(posedge clk_fabric);
     #(fabric_period * 0.3);
     rst_fabric_n = 1'b0;
-    @(posedge clk_fabric);
-    #0.05;
-    if (ahb_hreadyout !== 1'b0)
-      fail("ahb_hreadyout high after the first fabric edge of a reset with test_mode set");
     repeat (CORE_RESET_MIN) @(posedge clk_core);
     #(core_period * 0.3);
     test_mode = 1'b0;
@@ -2107,6 +2157,11 @@
         rst_fabric_n = 1'b1;
       end
     join
+    ahb_wait_full(ticket, test_mode_read);
+    if (test_mode_read.addr_fabric != fabric_a1_cycle - 1)
+      fail("misaligned read not placed at the edge before a reset with test_mode set");
+    else if (!test_mode_read.err || test_mode_read.done_fabric <= fabric_r1_cycle + 3)
+      fail("misaligned read in the cycle before a reset with test_mode set not held to the release");
     wait_fabric(FABRIC_RELEASE_EDGES + 1);
     recover_after_core_reset("reset with test_mode set");
     start_traffic(10);
@@ -2115,6 +2170,7 @@
     finish_minibatch();
     check_counters("after a reset with test_mode set");
     test_status_in_walk();
+    test_ahb_resets();
   endtask
 
   // Reads of STATUS at the edges of the walk and against each reset
@@ -2255,7 +2311,6 @@
     // from the fabric release on
     for (int both = 0; both < 2; both++)
       for (int k = 0; k <= FABRIC_RELEASE_EDGES + 1; k++) begin
-        int waited;
         resets = both ? ", both resets" : ", fabric reset";
         if (both) begin
           fork
@@ -2274,14 +2329,9 @@
         ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
         ahb_wait_full(ticket, result);
 
-        // again, from the first cycle in which the bridge is seen open
+        // again, with the address phase at the edge after R4
         pulse_fabric_reset(FABRIC_RESET_MIN);
-        waited = 0;
-        while (!(ahb_hreadyout === 1'b1) && waited < 40) begin
-          @(posedge clk_fabric);
-          waited++;
-        end
-        #0.05;
+        wait_fabric(FABRIC_RELEASE_EDGES - 2);
         ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
         ahb_wait_full(ticket, opened);
         wait_walk();
@@ -2387,6 +2437,153 @@
   endtask
 
   // ==========================================================================
+  // Test: AHB-Lite port during fabric resets
+  // ==========================================================================
+
+  function bit [31:0] config_value();
+    return {16'h4854, 8'd128, 4'd4, 4'(model.ways)};
+  endfunction
+
+  // Drops rst_fabric_n for the minimum length after the given number of
+  // fabric cycles, and returns once R4 has passed.
+  task automatic fabric_reset_in(real cycles);
+    #(cycles * fabric_period);
+    rst_fabric_n = 1'b0;
+    #(FABRIC_RESET_MIN * fabric_period);
+    rst_fabric_n = 1'b1;
+    wait_fabric(FABRIC_RELEASE_EDGES);
+  endtask
+
+  // A read put on the idle bus with its address phase at the given edge from
+  // now, and a fabric reset whose pin falls at the given offset in cycles
+  // from that address phase. A read of CONFIG can follow in its wait states.
+  task automatic read_near_fabric_reset(int lead, real offset, bit [11:0] addr, bit follow,
+                                        output int first, output int second);
+    @(posedge clk_fabric);
+    second = -1;
+    fork
+      fabric_reset_in(lead + offset);
+      begin
+        repeat (lead - 2) @(posedge clk_fabric);
+        #0.05;
+        ahb_pipelined = follow;
+        first = ahb_start(1'b0, addr, SIZE_WORD, 0);
+        if (follow)
+          second = ahb_start(1'b0, REG_CONFIG, SIZE_WORD, 0);
+      end
+    join
+  endtask
+
+  // Close is seen from A3 + 1 to R4. Only an ERROR whose first cycle came
+  // before close ends at A3 + 1, and any other data phase open at A3 ends
+  // ERROR after R4.
+  function void check_near_fabric_reset(string where, ahb_result_t result, bit misaligned);
+    longint a3;
+    longint r4;
+    a3 = fabric_a1_cycle + 2;
+    r4 = fabric_r1_cycle + 3;
+    if (result.done_fabric > a3 && result.done_fabric <= r4 && !(result.err && result.done_fabric == a3 + 1))
+      fail($sformatf("%s: data phase ended at A1 + %0d, inside the fabric reset (error %0b)",
+                     where, result.done_fabric - fabric_a1_cycle, result.err));
+    else if (misaligned && !result.err)
+      fail($sformatf("%s: misaligned read answered OKAY", where));
+    else if (!result.err && result.addr_fabric <= r4 && result.done_fabric > a3)
+      fail($sformatf("%s: data phase open during the fabric reset answered OKAY", where));
+    else if (!result.err && result.rdata != config_value())
+      fail($sformatf("%s: CONFIG reads %08h", where, result.rdata));
+    else if (result.err && !misaligned && (result.addr_fabric > r4 || result.done_fabric <= a3))
+      fail($sformatf("%s: answered ERROR with its address phase at A1 + %0d and its end at A1 + %0d",
+                     where, result.addr_fabric - fabric_a1_cycle, result.done_fabric - fabric_a1_cycle));
+  endfunction
+
+  task automatic test_ahb_resets();
+    ahb_result_t result;
+    ahb_result_t follower;
+    int          first;
+    int          second;
+    int          checked;
+    int          idle_tickets[$];
+    int          idle_in_reset;
+    int          ended_before;
+    int          ended_at_close;
+    int          held;
+    string       where;
+    string       followed;
+
+    // idle bus, pin falling in each quarter of a cycle
+    for (int quarter = 0; quarter < 4; quarter++) begin
+      checked = close_cycles;
+      @(posedge clk_fabric);
+      fabric_reset_in(0.125 + 0.25 * quarter);
+      if (close_cycles - checked != FABRIC_RESET_MIN + 1)
+        fail($sformatf("fabric reset in quarter %0d: %0d cycles checked in reset, expected %0d",
+                       quarter, close_cycles - checked, FABRIC_RESET_MIN + 1));
+    end
+
+    // IDLE transfers to this slave through the reset, each a zero-wait OKAY
+    for (int quarter = 0; quarter < 4; quarter++) begin
+      wait_fabric(1);
+      idle_tickets.delete();
+      for (int k = 0; k < 8; k++)
+        idle_tickets.push_back(ahb_start(1'b0, REG_CONFIG, SIZE_WORD, 0, 2'b00));
+      fabric_reset_in(2.125 + 0.25 * quarter);
+      idle_in_reset = 0;
+      foreach (idle_tickets[k]) begin
+        ahb_wait_full(idle_tickets[k], result);
+        if (result.addr_fabric >= fabric_a1_cycle + 2 && result.addr_fabric <= fabric_r1_cycle + 2)
+          idle_in_reset++;
+      end
+      if (idle_in_reset == 0)
+        fail($sformatf("fabric reset in quarter %0d met no IDLE data phase", quarter));
+    end
+
+    // read of CONFIG with its address phase at each edge from A1 to R4 + 1
+    for (int offset = 0; offset <= FABRIC_RESET_MIN + 4; offset++) begin
+      read_near_fabric_reset(offset + 2, -offset - 0.7, REG_CONFIG, 1'b0, first, second);
+      ahb_wait_full(first, result);
+      where = $sformatf("read of CONFIG at A1 + %0d", offset);
+      if (result.addr_fabric != fabric_a1_cycle + offset)
+        fail($sformatf("%s: address phase placed at A1 + %0d", where, result.addr_fabric - fabric_a1_cycle));
+      else
+        check_near_fabric_reset(where, result, 1'b0);
+    end
+
+    // Misaligned read, alone and followed by a read of CONFIG in its wait
+    // states, with the pin falling from two cycles after its address phase
+    // to six cycles before it, in quarter cycles. At A1 + 0 its first ERROR
+    // cycle is the one before close.
+    for (int follow = 0; follow < 2; follow++) begin
+      ended_before   = 0;
+      ended_at_close = 0;
+      held           = 0;
+      followed       = follow ? ", followed" : "";
+      for (int step = 0; step < 32; step++) begin
+        read_near_fabric_reset(8, 1.875 - 0.25 * step, MISALIGNED_ADDR, follow, first, second);
+        ahb_wait_full(first, result);
+        where = $sformatf("misaligned read at A1 + %0d, pin %0.3f cycles after it%s", result.addr_fabric - fabric_a1_cycle,
+                          1.875 - 0.25 * step, followed);
+        check_near_fabric_reset(where, result, 1'b1);
+        if (follow) begin
+          ahb_wait_full(second, follower);
+          check_near_fabric_reset({where, ", read of CONFIG after it"}, follower, 1'b0);
+        end
+        ahb_pipelined = 1'b0;
+        if (result.done_fabric <= fabric_a1_cycle + 2)
+          ended_before++;
+        else if (result.done_fabric == fabric_a1_cycle + 3)
+          ended_at_close++;
+        else
+          held++;
+        reg_expect(REG_CONFIG, config_value(), {where, ", next read"});
+      end
+      $display("misaligned reads against a fabric reset%s: %0d ended before close, %0d ended in its first cycle, %0d held to the release",
+               followed, ended_before, ended_at_close, held);
+      if (ended_before == 0 || ended_at_close == 0 || held == 0)
+        fail("fabric reset sweep missed misaligned reads ending before close, in its first cycle or after the release");
+    end
+  endtask
+
+  // ==========================================================================
   // Test: registers
   // ==========================================================================
 
@@ -3111,6 +3308,10 @@
       "duplicates":    test_duplicates();
       "random":        test_random();
       "every_slot":    test_every_slot();
+      "ahb_resets": begin
+        power_up(CORE_RESET_MIN, FABRIC_RESET_MIN);
+        test_ahb_resets();
+      end
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(20);
