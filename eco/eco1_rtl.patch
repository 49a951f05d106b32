--- a/rtl/ahb_bridge.v
+++ b/rtl/ahb_bridge.v
@@ -42,6 +42,11 @@
   localparam [2:0] ERROR1  = 3'd5;
   localparam [2:0] ERROR2  = 3'd6;
 
+  // STATUS, and its value while the core is busy: INIT_BUSY 1 and every
+  // other field at its reset value (doc/interface.rst, section 3.3)
+  localparam [11:0] STATUS_ADDR = 12'h004;
+  localparam [31:0] STATUS_BUSY = 32'h0000_0001;
+
   reg  [2:0]  state;
   reg         req_q;
   reg         ready_q;
@@ -65,6 +70,8 @@
   wire        dphase_bad;
   wire        load;
   wire        take_reply;
+  wire        status_read;
+  wire        busy_reply;
 
   // --------------------------------------------------------------------------
   // Synchronizers from the core domain
@@ -108,6 +115,13 @@
   assign load       = (state == LOAD) & ~dphase_bad & ~busy_sync & ~ack_sync;
   assign take_reply = (state == WAIT) & ack_sync;
 
+  // A read of STATUS that the bridge would end with ERROR because the core
+  // is busy is answered by the bridge itself, from the synchronized busy
+  // level, with no access in the core
+  assign status_read = ~dphase_write & (dphase_addr == STATUS_ADDR);
+  assign busy_reply  = status_read & busy_sync &
+                       (((state == LOAD) & ~dphase_bad) | ((state == WAIT) & ~ack_sync));
+
   always @(posedge clk_fabric) begin
     if (reset) begin
       state   <= RECOVER;
@@ -136,7 +150,9 @@
         end
 
         LOAD: begin
-          if (dphase_bad | busy_sync) begin
+          if (busy_reply) begin
+            state  <= RESPOND;
+          end else if (dphase_bad | busy_sync) begin
             state  <= ERROR1;
             resp_q <= 1'b1;
           end else if (~ack_sync) begin
@@ -149,6 +165,9 @@
           if (ack_sync) begin
             state <= RESPOND;
             req_q <= 1'b0;
+          end else if (busy_reply) begin
+            state <= RESPOND;
+            req_q <= 1'b0;
           end else if (busy_sync) begin
             state  <= ERROR1;
             req_q  <= 1'b0;
@@ -208,6 +227,9 @@
     if (take_reply) begin
       rdata_q <= xfer_rdata;
       error_q <= xfer_error;
+    end else if (busy_reply) begin
+      rdata_q <= STATUS_BUSY;
+      error_q <= 1'b0;
     end
   end
 
