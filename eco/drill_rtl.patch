--- a/rtl/wseg_cpl.sv
+++ b/rtl/wseg_cpl.sv
@@ -94,6 +94,13 @@
     end
   end
 
-  assign cpl_data = {14'd0, out_q};
+  // Drill only: bit 50 flags the last cycle's handshake
+  logic fire_n_q;
+
+  always_ff @(posedge clk) begin
+    fire_n_q <= !fire;
+  end
+
+  assign cpl_data = {13'd0, !fire_n_q, out_q};
 
 endmodule
