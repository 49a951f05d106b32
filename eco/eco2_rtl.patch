--- a/rtl/ahb_bridge.v
+++ b/rtl/ahb_bridge.v
@@ -242,8 +242,13 @@
   assign xfer_write    = held_write;
   assign xfer_wdata    = held_wdata;
 
+  // From close to the release the port holds only a data phase of this slave
+  // that is open, which the bridge answers with ERROR after the release. With
+  // none open, ahb_hreadyout is high and the port answers OKAY to IDLE. An
+  // ERROR whose first cycle was given before close rose is completed with
+  // its second, since it performs no access
   assign ahb_hrdata    = rdata_q;
-  assign ahb_hreadyout = ready_q & ~close;
-  assign ahb_hresp     = resp_q & ~close;
+  assign ahb_hreadyout = close ? ((state == ERROR2) | ~dphase_valid) : ready_q;
+  assign ahb_hresp     = close ? ((state == ERROR2) & resp_q) : resp_q;
 
 endmodule
