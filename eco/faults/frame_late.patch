deliberate test bug: the count leaves every reset at the drop code, so a frame whose byte 0 arrives at E1 is dropped and frames are taken only from the next cycle

--- a/rtl/dte_ring_node.sv
+++ b/rtl/dte_ring_node.sv
@@ -120,7 +120,7 @@
   // unused code.
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      byte_count <= ring_in_frame ? DROP_FRAME : 3'd0;
+      byte_count <= DROP_FRAME;
     end else if (!frame_in) begin
       byte_count <= '0;
     end else if (byte_count != PAST_LAST_BYTE && byte_count != DROP_FRAME) begin
