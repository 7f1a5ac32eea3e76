--- a/rtl/mlse_top_ahb.sv
+++ b/rtl/mlse_top_ahb.sv
@@ -40,6 +40,7 @@
   logic        bad_transfer;
   logic        core_target;
   logic        status_target;
+  logic        unmapped;
   logic [11:2] access_addr;
   logic        access_write;
   logic        request_q;
@@ -75,6 +76,7 @@
   assign bad_transfer = hsize != 3'd2 || haddr[1:0] != 2'd0;
   assign core_target = haddr[11] || haddr[10:2] <= 9'd5;
   assign status_target = haddr[11:2] == 10'd6;
+  assign unmapped = !core_target && !status_target;
 
   // SEQUENCE
   always_comb begin
@@ -86,7 +88,7 @@
       IDLE, ERROR_SECOND: begin
         state_next = IDLE;
         if (take) begin
-          if (bad_transfer || (core_target && core_reset_sync)) begin
+          if (bad_transfer || unmapped || (core_target && core_reset_sync)) begin
             state_next = ERROR_FIRST;
           end else if (core_target) begin
             state_next = WAIT_LOW;
