deliberate test bug: the ring node counts from the first enabled cycle again, as release 2.0 did, so a frame open at the enable is taken from its middle

--- a/rtl/dte_ring_node.sv
+++ b/rtl/dte_ring_node.sv
@@ -50,7 +50,6 @@
 
   localparam logic [2:0]  LAST_BYTE           = 3'd5;
   localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
-  localparam logic [2:0]  DROP_FRAME          = 3'd7;
 
   // ==========================================================================
   // Declarations
@@ -110,20 +109,12 @@
   // reset ends there and is not executed.
   assign frame_in = ring_in_frame & ring_port_enable;
 
-  // In reset the count follows the strobe: a strobe at 1 in the last cycle
-  // of the reset loads DROP_FRAME, the one code that a frame never counts
-  // to. The count then stays there until the strobe falls, so a frame that
-  // is already open when the port enables is dropped whole: no byte of it
-  // is executed or forwarded as a frame. A frame whose first byte arrives
-  // in the first cycle with the port enabled found the strobe at 0 and is
-  // taken as before. No register is added; the state is the counter's
-  // unused code.
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      byte_count <= ring_in_frame ? DROP_FRAME : 3'd0;
+      byte_count <= '0;
     end else if (!frame_in) begin
       byte_count <= '0;
-    end else if (byte_count != PAST_LAST_BYTE && byte_count != DROP_FRAME) begin
+    end else if (byte_count != PAST_LAST_BYTE) begin
       byte_count <= byte_count + 3'd1;
     end
   end
@@ -232,7 +223,7 @@
     if (!ring_reset_n) begin
       out_frame <= 1'b0;
     end else begin
-      out_frame <= frame_in & (byte_count != DROP_FRAME);
+      out_frame <= frame_in;
     end
   end
 
