--- a/tb/hoorn_tag_tb.sv
+++ b/tb/hoorn_tag_tb.sv
@@ -29,6 +29,13 @@
   // released pin, so the core ports must still be closed at that edge.
   localparam int CORE_OPEN_EDGE       = 137;
 
+  // The core flops take their reset values (A4) at the fifth core edge after
+  // the pin falls at the latest. A read of STATUS whose address phase comes 4
+  // fabric cycles after fill_ready rises is served by the core.
+  localparam int        CORE_APPLIED_EDGE = 5;
+  localparam int        STATUS_SETTLE     = 4;
+  localparam bit [31:0] STATUS_WALK       = 32'h0000_0001;
+
   localparam bit [11:0] REG_CTRL          = 12'h000;
   localparam bit [11:0] REG_STATUS        = 12'h004;
   localparam bit [11:0] REG_LANE_DONE     = 12'h008;
@@ -202,6 +209,8 @@
     bit        err;
     longint    addr_fabric;
     longint    done_fabric;
+    realtime   addr_time;
+    realtime   done_time;
   } ahb_result_t;
 
   hoorn_model model = new();
@@ -257,6 +266,14 @@
   bit  fabric_closed    = 1'b0;
   bit  core_open        = 1'b0;
 
+  // times of the latest core reset and walk end
+  realtime core_fall_time    = 0.0;
+  realtime core_applied_time = 0.0;
+  realtime core_rise_time    = 0.0;
+  realtime walk_end_time     = 0.0;
+  realtime core_edge_time    = 0.0;
+  realtime core_edge_period  = 1.111;
+
   // outputs offered at the previous edge
   logic [3:0]  held_rsp_valid = '0;
   logic [23:0] held_rsp_data[4];
@@ -289,6 +306,7 @@
   bit          ahb_disturbed  = 1'b0;
   longint      ahb_addr_cycle = 0;
   longint      ahb_addr_fabric = 0;
+  realtime     ahb_addr_time  = 0.0;
   longint      ahb_longest    = 0;
 
   // With pipelining on, the next queued access is put on the bus during the
@@ -477,11 +495,15 @@
     logic [3:0]   next_last;
     logic [3:0]   next_rsp_ready;
     cycle = cycle + 1;
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time   = $realtime;
 
     // reset tracking
     if (!rst_core_n) begin
       core_low_edges  = core_low_edges + 1;
       core_since_rise = 0;
+      if (core_low_edges == CORE_APPLIED_EDGE)
+        core_applied_time = $realtime;
     end else begin
       core_low_edges  = 0;
       core_since_rise = core_since_rise + 1;
@@ -597,6 +619,16 @@
     end
   end
 
+  // reset pin and walk end times
+  always @(negedge rst_core_n)
+    core_fall_time = $realtime;
+
+  always @(posedge rst_core_n)
+    core_rise_time = $realtime;
+
+  always @(posedge fill_ready)
+    walk_end_time = $realtime;
+
   // ==========================================================================
   // Fabric side: AHB-Lite master and reset checks
   // ==========================================================================
@@ -636,6 +668,7 @@
         if (ahb_hready) begin
           ahb_addr_cycle  = cycle;
           ahb_addr_fabric = fabric_cycle;
+          ahb_addr_time   = $realtime;
           ahb_dphase    <= 1'b1;
           ahb_hsel      <= 1'b0;
           ahb_htrans    <= 2'b00;
@@ -654,6 +687,8 @@
           result.err         = ahb_hresp;
           result.addr_fabric = ahb_addr_fabric;
           result.done_fabric = fabric_cycle;
+          result.addr_time   = ahb_addr_time;
+          result.done_time   = $realtime;
           if (ahb_hresp && !ahb_err_first)
             fail($sformatf("AHB ERROR on %03h without its first cycle", ahb_cur.addr));
           if (!ahb_hresp && !ahb_cur.write && $isunknown(ahb_hrdata))
@@ -671,6 +706,7 @@
             ahb_next_on_bus = 1'b0;
             ahb_addr_cycle  = cycle;
             ahb_addr_fabric = fabric_cycle;
+            ahb_addr_time   = $realtime;
             ahb_hsel      <= 1'b0;
             ahb_htrans    <= 2'b00;
             ahb_hwdata    <= ahb_cur.wdata;
@@ -1645,6 +1681,82 @@
   endtask
 
   // ==========================================================================
+  // Helpers: STATUS around a core reset
+  // ==========================================================================
+
+  // Puts an access on the idle bus so that its address phase is the first
+  // fabric edge after the given time.
+  task automatic start_after(realtime when, bit write, bit [11:0] addr, output int ticket);
+    do
+      @(posedge clk_fabric);
+    while ($realtime + 2.0 * fabric_period <= when);
+    #0.05;
+    ticket = ahb_start(write, addr, SIZE_WORD, 32'hFFFF_FFFF);
+  endtask
+
+  function realtime walk_end();
+    return (walk_end_time > core_fall_time) ? walk_end_time : 1.0e12;
+  endfunction
+
+  // Fabric cycles from the rise of fill_ready to an address phase, rounded
+  // up, so 1 is the first fabric edge after the rise.
+  function int walk_offset(ahb_result_t result);
+    return int'($ceil((result.addr_time - walk_end()) / fabric_period));
+  endfunction
+
+  // A read of STATUS around the latest core reset ends OKAY. It returns the
+  // core's value from before the reset, INIT_BUSY alone, or the core's value
+  // after the walk, as its address phase falls against A4 and fill_ready.
+  function void check_status_read(string where, ahb_result_t result, bit before_known,
+                                  bit [31:0] value_before, bit [31:0] value_after);
+    bit take_before;
+    bit take_walk;
+    bit take_after;
+    if (result.err) begin
+      fail($sformatf("%s: read of STATUS answered ERROR (address phase %0.3f ns after the pin fell, walk offset %0d)",
+                     where, result.addr_time - core_fall_time, walk_offset(result)));
+      return;
+    end
+    take_before = 1'b0;
+    take_walk   = 1'b0;
+    take_after  = 1'b0;
+    if (result.done_time < core_fall_time) begin
+      take_before = 1'b1;
+    end else if (result.addr_time <= core_applied_time) begin
+      take_before = 1'b1;
+      take_walk   = 1'b1;
+    end else if (result.addr_time < walk_end()) begin
+      take_walk = 1'b1;
+    end else if (result.addr_time < walk_end() + STATUS_SETTLE * fabric_period) begin
+      take_walk  = 1'b1;
+      take_after = 1'b1;
+    end else begin
+      take_after = 1'b1;
+    end
+    if (take_before && !before_known)
+      return;
+    if (!(take_before && result.rdata == value_before) && !(take_walk && result.rdata == STATUS_WALK) &&
+        !(take_after && result.rdata == value_after))
+      fail($sformatf("%s: STATUS reads %08h (address phase %0.3f ns after the pin fell, walk offset %0d), allowed %s%s%s",
+                     where, result.rdata, result.addr_time - core_fall_time, walk_offset(result),
+                     take_before ? $sformatf("%08h ", value_before) : "", take_walk ? $sformatf("%08h ", STATUS_WALK) : "",
+                     take_after ? $sformatf("%08h", value_after) : ""));
+  endfunction
+
+  // The walk runs from A4 of the latest core reset to the rise of fill_ready.
+  function void expect_in_walk(string where, ahb_result_t result);
+    if (result.addr_time <= core_applied_time || result.addr_time >= walk_end())
+      fail($sformatf("%s: address phase outside the walk (%0.3f ns after the pin fell, walk offset %0d)",
+                     where, result.addr_time - core_fall_time, walk_offset(result)));
+  endfunction
+
+  function void expect_refused(string where, ahb_result_t result);
+    expect_in_walk(where, result);
+    if (!result.err)
+      fail($sformatf("%s: answered OKAY during the walk", where));
+  endfunction
+
+  // ==========================================================================
   // Test: resets
   // ==========================================================================
 
@@ -1655,10 +1767,14 @@
   endtask
 
   task automatic recover_after_core_reset(string where);
+    wait_walk();
+    recover_after_walk(where);
+  endtask
+
+  task automatic recover_after_walk(string where);
     bit [31:0] data;
     bit        err;
     int        t_enable;
-    wait_walk();
     // first lookup offered before the enable
     send(0, rng.next());
     wait_core(10);
@@ -1689,20 +1805,52 @@
     // core reset alone, in traffic
     start_traffic(60);
     wait_core(40 + rng.range(0, 7));
-    fork
-      pulse_core_reset(CORE_RESET_MIN);
-      begin
-        wait_core(8);
-        ahb_xfer(1'b0, REG_STATUS, SIZE_WORD, 0, data, err);
-        if (!err)
-          fail("register read during core reset answered OKAY");
-      end
-    join
-    wait_core(50);
-    ahb_xfer(1'b0, REG_STATUS, SIZE_WORD, 0, data, err);
-    if (!err)
-      fail("register read during the walk answered OKAY");
-    recover_after_core_reset("core reset alone");
+    begin
+      ahb_result_t in_reset;
+      ahb_result_t walk_result[8];
+      int          walk_ticket[8];
+      fork
+        pulse_core_reset(CORE_RESET_MIN);
+        begin
+          wait_core(8);
+          ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+          ahb_wait_full(ticket, in_reset);
+        end
+      join
+
+      // only a read of STATUS is answered during the walk
+      wait_core(20);
+      walk_ticket[0] = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+      walk_ticket[1] = ahb_start(1'b1, REG_STATUS, SIZE_WORD, 32'hFFFF_FFFF);
+      walk_ticket[2] = ahb_start(1'b1, REG_CTRL, SIZE_WORD, 32'h0000_0051);
+      walk_ticket[3] = ahb_start(1'b0, REG_CTRL, SIZE_WORD, 0);
+      walk_ticket[4] = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+      walk_ticket[5] = ahb_start(1'b1, REG_LANE_DONE, SIZE_WORD, 32'h0000_000F);
+      walk_ticket[6] = ahb_start(1'b0, REG_CONFIG, SIZE_WORD, 0);
+      walk_ticket[7] = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+      foreach (walk_ticket[k])
+        ahb_wait_full(walk_ticket[k], walk_result[k]);
+      wait_walk();
+
+      expect_in_walk("read of STATUS during core reset", in_reset);
+      check_status_read("read of STATUS during core reset", in_reset, 1'b0, 0, 0);
+      foreach (walk_result[k])
+        if (k == 0 || k == 4 || k == 7) begin
+          expect_in_walk($sformatf("read %0d of STATUS during the walk", k), walk_result[k]);
+          check_status_read($sformatf("read %0d of STATUS during the walk", k), walk_result[k], 1'b0, 0, 0);
+        end
+      expect_refused("write of STATUS", walk_result[1]);
+      expect_refused("write of CTRL", walk_result[2]);
+      expect_refused("read of CTRL", walk_result[3]);
+      expect_refused("write of LANE_DONE", walk_result[5]);
+      expect_refused("read of CONFIG", walk_result[6]);
+
+      // nothing written during the walk took effect
+      wait_fabric(3);
+      reg_expect(REG_STATUS, 32'h0, "STATUS after the walk");
+      reg_expect(REG_CTRL, 32'h0000_00F0, "CTRL after a write during the walk");
+    end
+    recover_after_walk("core reset alone");
     start_traffic(20);
     wait_lanes_sent(2000);
     wait_quiet(2000);
@@ -1782,8 +1930,9 @@
 
     // core reset in each cycle of a register access
     for (int k = 0; k < 28; k++) begin
-      longint start;
-      bit     write;
+      longint      start;
+      bit          write;
+      ahb_result_t result;
       write  = k % 2;
       if (write) begin
         req_closed     = 1'b0;
@@ -1801,8 +1950,10 @@
       repeat (CORE_RESET_MIN) @(posedge clk_core);
       #(core_period * 0.3);
       rst_core_n = 1'b1;
-      ahb_wait(ticket, data, err);
+      ahb_wait_full(ticket, result);
       wait_walk();
+      if (!write)
+        check_status_read($sformatf("core reset %0d cycles into a read of STATUS", k), result, k > 0, 32'h0, 32'h0);
       wait_fabric(3);
       ahb_xfer(1'b0, REG_CTRL, SIZE_WORD, 0, data, err);
       if (err)
@@ -1963,6 +2114,276 @@
     wait_quiet(2000);
     finish_minibatch();
     check_counters("after a reset with test_mode set");
+    test_status_in_walk();
+  endtask
+
+  // Reads of STATUS at the edges of the walk and against each reset
+  task automatic test_status_in_walk();
+    ahb_result_t result;
+    ahb_result_t opened;
+    int          ticket;
+    realtime     start_edge;
+    realtime     walk_delay;
+    int          seen[int];
+    int          ended_first;
+    int          met_reset;
+    int          core_answers;
+    int          after_applied;
+    string       resets;
+    wait_quiet(2000);
+
+    // walk length from the edge before the pin falls
+    fork
+      begin
+        @(posedge clk_core);
+        start_edge = $realtime;
+      end
+      pulse_core_reset(CORE_RESET_MIN);
+    join
+    wait_walk();
+    walk_delay = walk_end_time - start_edge;
+
+    // first fabric cycle after a core reset alone
+    for (int n = 0; n < 4; n++) begin
+      realtime rise;
+      fork
+        begin
+          pulse_core_reset(CORE_RESET_MIN);
+          wait_walk();
+        end
+        begin
+          @(posedge clk_core);
+          rise = $realtime + CORE_RESET_MIN * core_edge_period + core_period * 0.3;
+          start_after(rise, 1'b0, REG_STATUS, ticket);
+          ahb_wait_full(ticket, result);
+        end
+      join
+      if (result.addr_time <= core_rise_time || result.addr_time > core_rise_time + fabric_period)
+        fail($sformatf("read of STATUS %0.3f ns after the core pin rose, not in the first fabric cycle",
+                       result.addr_time - core_rise_time));
+      expect_in_walk("read of STATUS after the core reset", result);
+      check_status_read("read of STATUS after the core reset", result, 1'b0, 32'h0, 32'h0);
+    end
+
+    // each fabric cycle around the rise of fill_ready, after a core reset
+    // alone and after both resets together
+    for (int both = 0; both < 2; both++) begin
+      seen.delete();
+      resets = both ? ", both resets" : ", core reset";
+      for (int offset = -4; offset <= 7; offset++) begin
+        fork
+          begin
+            pulse_core_reset(CORE_RESET_MIN);
+            wait_walk();
+          end
+          if (both) begin
+            #(0.1 * rng.range(0, 20));
+            pulse_fabric_reset(FABRIC_RESET_MIN);
+          end
+          begin
+            @(posedge clk_core);
+            start_after($realtime + walk_delay + (offset - 1) * fabric_period, 1'b0, REG_STATUS, ticket);
+            ahb_wait_full(ticket, result);
+          end
+        join
+        seen[walk_offset(result)] = 1;
+        check_status_read($sformatf("read of STATUS at walk offset %0d%s", walk_offset(result), resets),
+                          result, 1'b0, 32'h0, 32'h0);
+      end
+      for (int offset = -4; offset <= 7; offset++)
+        if (!seen.exists(offset))
+          fail($sformatf("no read of STATUS at walk offset %0d%s", offset, resets));
+    end
+
+    // core reset alone in each core cycle of two back-to-back reads of
+    // STATUS, which the core answers with two lanes finished. The second
+    // read waits for the first one's acknowledge to fall.
+    ended_first   = 0;
+    met_reset     = 0;
+    core_answers  = 0;
+    after_applied = 0;
+    for (int k = -6; k < 40; k++) begin
+      ahb_result_t pair[2];
+      int          pair_ticket[2];
+      bit [31:0]   data;
+      bit          err;
+      reg_wr(REG_LANE_DONE, 32'h0000_0005);
+      model.lane_finished = model.lane_finished | 4'b0101;
+      reg_expect(REG_STATUS, 32'h0000_0500, "STATUS with lanes 0 and 2 finished");
+      wait_fabric(1);
+      fork
+        begin
+          if (k > 0)
+            repeat (k) @(posedge clk_core);
+          pulse_core_reset(CORE_RESET_MIN);
+          wait_walk();
+        end
+        begin
+          if (k < 0)
+            wait_core(-k);
+          ahb_pipelined  = 1'b1;
+          pair_ticket[0] = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+          pair_ticket[1] = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+          foreach (pair_ticket[n])
+            ahb_wait_full(pair_ticket[n], pair[n]);
+          ahb_pipelined  = 1'b0;
+        end
+      join
+      foreach (pair[n]) begin
+        check_status_read($sformatf("core reset %0d core cycles from the start of read %0d of STATUS", k, n),
+                          pair[n], 1'b1, 32'h0000_0500, 32'h0);
+        if (pair[n].done_time < core_fall_time) begin
+          ended_first++;
+        end else if (pair[n].addr_time > core_applied_time) begin
+          after_applied++;
+        end else begin
+          met_reset++;
+          core_answers += (!pair[n].err && pair[n].rdata == 32'h0000_0500);
+        end
+      end
+      wait_fabric(3);
+      ahb_xfer(1'b0, REG_CTRL, SIZE_WORD, 0, data, err);
+      if (err || data != 32'h0000_00F0)
+        fail($sformatf("core reset %0d core cycles from reads of STATUS: CTRL %08h error %0b after the walk", k, data, err));
+    end
+    $display("STATUS against a core reset: %0d reads ended before it, %0d met it (%0d answered by the core), %0d began after A4",
+             ended_first, met_reset, core_answers, after_applied);
+    if (ended_first == 0 || met_reset == 0 || after_applied == 0)
+      fail("core reset sweep missed reads ending before it, meeting it or beginning after A4");
+
+    // fabric reset alone, or both resets together, then reads of STATUS
+    // from the fabric release on
+    for (int both = 0; both < 2; both++)
+      for (int k = 0; k <= FABRIC_RELEASE_EDGES + 1; k++) begin
+        int waited;
+        resets = both ? ", both resets" : ", fabric reset";
+        if (both) begin
+          fork
+            pulse_core_reset(CORE_RESET_MIN);
+            begin
+              #(0.1 * rng.range(0, 20));
+              pulse_fabric_reset(FABRIC_RESET_MIN);
+            end
+          join
+        end else begin
+          pulse_core_reset(CORE_RESET_MIN);
+          wait_core(10);
+          pulse_fabric_reset(FABRIC_RESET_MIN);
+        end
+        wait_fabric(k);
+        ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+        ahb_wait_full(ticket, result);
+
+        // again, from the first cycle in which the bridge is seen open
+        pulse_fabric_reset(FABRIC_RESET_MIN);
+        waited = 0;
+        while (!(ahb_hreadyout === 1'b1) && waited < 40) begin
+          @(posedge clk_fabric);
+          waited++;
+        end
+        #0.05;
+        ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+        ahb_wait_full(ticket, opened);
+        wait_walk();
+
+        if (result.err) begin
+          if (k + 2 >= FABRIC_RELEASE_EDGES)
+            fail($sformatf("read of STATUS %0d fabric cycles after the fabric release in the walk answered ERROR%s",
+                           k, resets));
+        end else begin
+          expect_in_walk($sformatf("read of STATUS %0d fabric cycles after the fabric release%s", k, resets), result);
+          check_status_read($sformatf("read of STATUS %0d fabric cycles after the fabric release%s", k, resets),
+                            result, 1'b0, 32'h0, 32'h0);
+        end
+        expect_in_walk($sformatf("read of STATUS once the bridge opened%s", resets), opened);
+        check_status_read($sformatf("read of STATUS once the bridge opened%s", resets), opened, 1'b0, 32'h0, 32'h0);
+      end
+
+    // fabric reset from two cycles before the address phase of a read of
+    // STATUS in the walk to four cycles after it
+    ended_first = 0;
+    met_reset   = 0;
+    for (int k = 0; k < 7; k++) begin
+      longint fall_fabric;
+      pulse_core_reset(CORE_RESET_MIN);
+      wait_core(10);
+      wait_fabric(1);
+      ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+      repeat (k) @(posedge clk_fabric);
+      #(fabric_period * 0.3);
+      rst_fabric_n = 1'b0;
+      fall_fabric = fabric_cycle;
+      repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
+      #(fabric_period * 0.3);
+      rst_fabric_n = 1'b1;
+      ahb_wait_full(ticket, result);
+      wait_fabric(FABRIC_RELEASE_EDGES - 1);
+      ticket = ahb_start(1'b0, REG_STATUS, SIZE_WORD, 0);
+      ahb_wait_full(ticket, opened);
+      wait_walk();
+      if (result.err) begin
+        met_reset++;
+      end else if (result.done_fabric > fall_fabric + FABRIC_CLOSE_EDGES) begin
+        fail($sformatf("fabric reset %0d cycles after a read of STATUS in the walk began: abandoned read answered OKAY", k));
+      end else begin
+        ended_first++;
+        expect_in_walk($sformatf("read of STATUS before fabric reset %0d", k), result);
+        check_status_read($sformatf("read of STATUS before fabric reset %0d", k), result, 1'b0, 32'h0, 32'h0);
+      end
+      expect_in_walk($sformatf("first read of STATUS after fabric reset %0d", k), opened);
+      check_status_read($sformatf("first read of STATUS after fabric reset %0d", k), opened, 1'b0, 32'h0, 32'h0);
+    end
+    if (ended_first == 0 || met_reset == 0)
+      fail("fabric reset sweep missed reads of STATUS ending before it or abandoned by it");
+
+    // back-to-back accesses during the walk: each address phase overlaps the
+    // wait states of the read before it
+    begin
+      int          tickets[$];
+      bit          expect_err[$];
+      bit          check_read[$];
+      bit [31:0]   expect_data[$];
+      ahb_result_t piped[$];
+      pulse_core_reset(CORE_RESET_MIN);
+      ahb_pipelined = 1'b1;
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b11, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_CTRL, SIZE_WORD, 0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b1, REG_STATUS, SIZE_WORD, 32'h0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS + 12'h2, SIZE_WORD, 0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, 3'b000, 0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, 3'b011, 0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b00, 1'b0, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_UNMAPPED, SIZE_WORD, 0, 2'b10, 1'b1, 0);
+      pipe_access(tickets, expect_err, check_read, expect_data, 1'b0, REG_STATUS, SIZE_WORD, 0, 2'b10, 1'b0, STATUS_WALK);
+      foreach (tickets[k]) begin
+        ahb_wait_full(tickets[k], result);
+        piped.push_back(result);
+      end
+      ahb_pipelined = 1'b0;
+      wait_walk();
+      foreach (piped[k]) begin
+        expect_in_walk($sformatf("back-to-back access %0d", k), piped[k]);
+        if (piped[k].err != expect_err[k])
+          fail($sformatf("back-to-back access %0d in the walk answered error %0b, expected %0b", k, piped[k].err, expect_err[k]));
+        else if (check_read[k] && piped[k].rdata != expect_data[k])
+          fail($sformatf("back-to-back access %0d in the walk read %08h, expected %08h", k, piped[k].rdata, expect_data[k]));
+        else if (check_read[k] && piped[k].done_fabric - piped[k].addr_fabric < 2)
+          fail($sformatf("back-to-back read %0d of STATUS in the walk ended without a wait state", k));
+      end
+    end
+
+    wait_fabric(3);
+    recover_after_walk("reads of STATUS in the walk");
+    start_traffic(10);
+    wait_lanes_sent(2000);
+    wait_quiet(2000);
+    finish_minibatch();
+    check_counters("after reads of STATUS in the walk");
   endtask
 
   // ==========================================================================
