--- a/rtl/mlse_top_control.sv
+++ b/rtl/mlse_top_control.sv
@@ -50,7 +50,6 @@
   logic [31:0] windows_in;
   logic [31:0] windows_out;
   logic [31:0] frame_errors;
-  logic        frame_clear;
 
   mlse_sync u_request_sync (
     .clk      (clk),
@@ -144,14 +143,9 @@
     end
   end
 
-  // A write to FRAME_ERR wins over a framing error in the same cycle, as the reset does.
-  assign frame_clear = register_done && access_write && access_addr[4:2] == 3'd5;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frame_errors <= 32'd0;
-    end else if (frame_clear) begin
-      frame_errors <= 32'd0;
     end else if (frame_error) begin
       frame_errors <= frame_errors + 32'd1;
     end
