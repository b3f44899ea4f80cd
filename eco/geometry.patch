GEOMETRY register of release 1.2 on release 1.1's sources, for patch -p1
Written by: git diff e955bcc 4e70d52 -- rtl/ model/ tb/ tests/

diff --git a/model/dte_model_pkg.sv b/model/dte_model_pkg.sv
index 67c2cc0..b96a2ce 100644
--- a/model/dte_model_pkg.sv
+++ b/model/dte_model_pkg.sv
@@ -96,6 +96,51 @@ package dte_model_pkg;
     return mask;
   endfunction
 
+  // ==========================================================================
+  // Decoder geometry
+  // ==========================================================================
+
+  localparam int DTE_FORMAT       = 1;
+  localparam int DTE_ROWS         = 128;
+  localparam int DTE_MIN_BANKS    = 6;
+  localparam int DTE_MAX_BANKS    = 12;
+  localparam int DTE_LEGACY_BANKS = 7;
+
+  typedef struct {
+    bit    accepted;
+    int    format;
+    int    rows;
+    int    banks;
+    string refusal;
+  } dte_geometry_t;
+
+  // Decoder settings from a GEOMETRY word, or the reason to refuse it.
+  // Releases 1.0 and 1.1 read 0 there and were built with seven banks, so
+  // only the whole word of 0 stands for them; a FORMAT of 0 alone is refused.
+  function automatic dte_geometry_t dte_geometry(bit [31:0] word);
+    dte_geometry_t geometry;
+    geometry.format  = int'(word[31:24]);
+    geometry.rows    = int'(word[23:8]);
+    geometry.banks   = int'(word[7:0]);
+    geometry.refusal = "";
+    if (word == 32'd0) begin
+      geometry.format = DTE_FORMAT;
+      geometry.rows   = DTE_ROWS;
+      geometry.banks  = DTE_LEGACY_BANKS;
+    end
+
+    if (geometry.format != DTE_FORMAT)
+      geometry.refusal = $sformatf("FORMAT %0d is not known", geometry.format);
+    else if (geometry.banks < DTE_MIN_BANKS || geometry.banks > DTE_MAX_BANKS)
+      geometry.refusal = $sformatf("BANKS %0d is outside %0d to %0d", geometry.banks, DTE_MIN_BANKS,
+                                   DTE_MAX_BANKS);
+    else if (geometry.rows != DTE_ROWS)
+      geometry.refusal = $sformatf("ROWS %0d is not %0d in format %0d", geometry.rows, DTE_ROWS,
+                                   geometry.format);
+    geometry.accepted = geometry.refusal == "";
+    return geometry;
+  endfunction
+
   // ==========================================================================
   // Index and record coding
   // ==========================================================================
diff --git a/rtl/dte_pkg.sv b/rtl/dte_pkg.sv
index 78f6205..9e6055d 100644
--- a/rtl/dte_pkg.sv
+++ b/rtl/dte_pkg.sv
@@ -30,6 +30,9 @@ package dte_pkg;
   localparam int WPTR_BITS      = 7;
   localparam int HOLDER_BITS    = 12;
 
+  // Trace format revision, read back in GEOMETRY
+  localparam int FORMAT_REVISION = 1;
+
   // ==========================================================================
   // Slot codes
   // ==========================================================================
diff --git a/rtl/dte_ring_node.sv b/rtl/dte_ring_node.sv
index 3b4bafc..056bf32 100644
--- a/rtl/dte_ring_node.sv
+++ b/rtl/dte_ring_node.sv
@@ -3,7 +3,9 @@
 // Register ring node with configuration and status
 // ============================================================================
 
-module dte_ring_node (
+module dte_ring_node #(
+  parameter int NUM_BANKS = 7
+) (
   input  logic                  ring_clk,
   input  logic                  ring_reset_n,
   input  logic                  ring_port_enable,
@@ -39,10 +41,12 @@ module dte_ring_node (
   localparam logic [6:0]  ADDR_LOST_OPS      = 7'h06;
   localparam logic [6:0]  ADDR_OVERFLOWS     = 7'h07;
   localparam logic [6:0]  ADDR_IDENT         = 7'h08;
+  localparam logic [6:0]  ADDR_GEOMETRY      = 7'h09;
 
   localparam logic [2:0]  CTRL_RESET          = 3'b110;
   localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
   localparam logic [31:0] IDENT_VALUE         = 32'h4B44_5445;
+  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};
 
   localparam logic [2:0]  LAST_BYTE           = 3'd5;
   localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
@@ -168,6 +172,7 @@ module dte_ring_node (
       ADDR_LOST_OPS:      read_value = lost_ops;
       ADDR_OVERFLOWS:     read_value = overflows;
       ADDR_IDENT:         read_value = IDENT_VALUE;
+      ADDR_GEOMETRY:      read_value = GEOMETRY_VALUE;
       default:            read_value = '0;
     endcase
   end
diff --git a/rtl/kaval_dte.sv b/rtl/kaval_dte.sv
index 28d4e32..0c10461 100644
--- a/rtl/kaval_dte.sv
+++ b/rtl/kaval_dte.sv
@@ -129,7 +129,9 @@ module kaval_dte
   logic [31:0]  lost_ops;
   logic [31:0]  overflows;
 
-  dte_ring_node u_ring_node (
+  dte_ring_node #(
+    .NUM_BANKS (NUM_BANKS)
+  ) u_ring_node (
     .ring_clk            (clk_ring_int),
     .ring_reset_n        (ring_reset_n),
     .ring_port_enable    (ring_port_enable),
diff --git a/tb/kaval_dte_tb.sv b/tb/kaval_dte_tb.sv
index 74aff19..c3ff82e 100644
--- a/tb/kaval_dte_tb.sv
+++ b/tb/kaval_dte_tb.sv
@@ -162,8 +162,12 @@ class kaval_dte_bench #(int BANKS = 7);
   localparam bit [6:0]  REG_LOST_OPS      = 7'h06;
   localparam bit [6:0]  REG_OVERFLOWS     = 7'h07;
   localparam bit [6:0]  REG_IDENT         = 7'h08;
+  localparam bit [6:0]  REG_GEOMETRY      = 7'h09;
   localparam bit [31:0] IDENT_VALUE       = 32'h4B445445;
 
+  // GEOMETRY of the built count, in the format that the model decodes
+  localparam bit [31:0] GEOMETRY_VALUE    = {8'(DTE_FORMAT), 16'(DTE_ROWS), 8'(BANKS)};
+
   // Ring cycles from byte 5 of a write until both domains use it, with margin
   localparam int CONFIG_SETTLE = 27;
 
@@ -292,6 +296,7 @@ class kaval_dte_bench #(int BANKS = 7);
   bit [15:0]    reg_sync_interval;
   bit [6:0]     reg_atb_id;
   realtime      snapshot_written;
+  int           decode_banks     = 0;
 
   // Status reads
   realtime      status_time[$];
@@ -562,6 +567,7 @@ class kaval_dte_bench #(int BANKS = 7);
       REG_SYNC_INTERVAL: return {16'd0, reg_sync_interval};
       REG_ATB_ID:        return {25'd0, reg_atb_id};
       REG_IDENT:         return IDENT_VALUE;
+      REG_GEOMETRY:      return GEOMETRY_VALUE;
       default:           return 32'd0;
     endcase
   endfunction
@@ -728,6 +734,23 @@ class kaval_dte_bench #(int BANKS = 7);
       fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, value, register_value(address)));
   endtask
 
+  // The decoder takes its bank count from the block, as a debug host does.
+  // After a refusal the run goes on with the built count, so that the
+  // other checks still report.
+  task read_geometry();
+    bit [31:0]     value;
+    dte_geometry_t geometry;
+    ring_read(REG_GEOMETRY, value);
+    geometry = dte_geometry(value);
+    if (!geometry.accepted) begin
+      fail($sformatf("GEOMETRY 0x%08x refused by the decoder: %s", value, geometry.refusal));
+      decode_banks = BANKS;
+    end else begin
+      decode_banks = geometry.banks;
+    end
+    $display("GEOMETRY 0x%08x: decoder set to %0d banks", value, decode_banks);
+  endtask
+
   // ==========================================================================
   // Configuration
   // ==========================================================================
@@ -997,7 +1020,11 @@ class kaval_dte_bench #(int BANKS = 7);
     end
     read_status(lost, overflows);
 
-    decoder = new(BANKS);
+    if (decode_banks == 0) begin
+      fail("GEOMETRY was not read before the decode");
+      read_geometry();
+    end
+    decoder = new(decode_banks);
     decoder.load(offers);
     decoder.run(received);
     foreach (decoder.error_text[k]) begin
@@ -1082,6 +1109,7 @@ class kaval_dte_bench #(int BANKS = 7);
     pins.rst_ring_n = 1'b1;
     checks_on  = 1'b1;
     ring_wait(6);
+    read_geometry();
   endtask
 
   // ==========================================================================
@@ -1524,7 +1552,7 @@ class kaval_dte_bench #(int BANKS = 7);
   endfunction
 
   // Random traces through encoder and decoder, with drops, cuts and spoilt bytes
-  function void model_round_trip(int trial, ref int ops, ref int missed);
+  function void model_round_trip(int trial, int banks, ref int ops, ref int missed);
     dte_config_t  cfg;
     dte_encoder   model;
     dte_decoder   check;
@@ -1535,7 +1563,6 @@ class kaval_dte_bench #(int BANKS = 7);
     longint       pool_stride[10];
     bit [7:0]     uppers[5];
     bit [15:0]    contexts[4];
-    int           banks;
     int           worst;
     int           where;
     bit [15:0]    intervals[6];
@@ -1565,7 +1592,6 @@ class kaval_dte_bench #(int BANKS = 7);
       endcase
     end
 
-    banks = 6 + trial % 3;
     model = new(banks);
     model.set_config(cfg);
     for (int g = 0; g < 300; g++) begin
@@ -1665,6 +1691,34 @@ class kaval_dte_bench #(int BANKS = 7);
     end
   endfunction
 
+  // GEOMETRY words against the decoder rules. Each accepted count also gets
+  // a round trip through encoder and decoder at that count.
+  function void model_geometry_cases(ref int ops, ref int missed);
+    bit [31:0] words[9];
+    int        banks[9];
+    words = '{32'h0000_0000, 32'h0100_8007, 32'h0100_8006, 32'h0100_800C, 32'h0100_8005,
+              32'h0100_800D, 32'h0200_8007, 32'h0101_0007, 32'h0000_8007};
+    banks = '{7, 7, 6, 12, 0, 0, 0, 0, 0};
+    foreach (words[k]) begin
+      dte_geometry_t geometry;
+      geometry = dte_geometry(words[k]);
+      if (banks[k] == 0) begin
+        if (geometry.accepted)
+          fail($sformatf("geometry 0x%08x: accepted with %0d banks, must be refused", words[k], geometry.banks));
+        else
+          $display("model geometry 0x%08x: refused, %s", words[k], geometry.refusal);
+      end else if (!geometry.accepted) begin
+        fail($sformatf("geometry 0x%08x: refused (%s), must give %0d banks", words[k], geometry.refusal, banks[k]));
+      end else if (geometry.banks != banks[k] || geometry.rows != DTE_ROWS || geometry.format != DTE_FORMAT) begin
+        fail($sformatf("geometry 0x%08x: gives %0d banks, %0d rows, format %0d, must give %0d banks",
+                       words[k], geometry.banks, geometry.rows, geometry.format, banks[k]));
+      end else begin
+        model_round_trip(60 + k, geometry.banks, ops, missed);
+        $display("model geometry 0x%08x: %0d banks, round trip done", words[k], geometry.banks);
+      end
+    end
+  endfunction
+
   task test_model();
     int ops;
     int missed;
@@ -1674,7 +1728,8 @@ class kaval_dte_bench #(int BANKS = 7);
     ops    = 0;
     missed = 0;
     for (int trial = 0; trial < 60; trial++)
-      model_round_trip(trial, ops, missed);
+      model_round_trip(trial, 6 + trial % 3, ops, missed);
+    model_geometry_cases(ops, missed);
     if (missed > 0)
       fail($sformatf("%0d spoilt streams decoded without a finding", missed));
     $display("model round trips: %0d operations rebuilt", ops);
@@ -2300,20 +2355,25 @@ class kaval_dte_bench #(int BANKS = 7);
     watchdog_us = 400.0;
     power_up();
 
-    // Reset values, masks, read-only and unused addresses
-    for (int address = 0; address <= 8; address++)
-      if (7'(address) != REG_SNAPSHOT && 7'(address) != REG_LOST_OPS && 7'(address) != REG_OVERFLOWS)
-        ring_check(7'(address));
-    ring_read(REG_LOST_OPS, value);
-    if (value != 0)
-      fail($sformatf("LOST_OPS reads 0x%08x after reset", value));
-    ring_read(REG_OVERFLOWS, value);
-    if (value != 0)
-      fail($sformatf("OVERFLOWS reads 0x%08x after reset", value));
-    ring_read(REG_SNAPSHOT, value);
-    if (value != 0)
-      fail($sformatf("SNAPSHOT reads 0x%08x after reset", value));
-    unused = '{7'h09, 7'h10, 7'h40, 7'h7f};
+    // Register sweep, every address once
+    begin
+      int differ;
+      differ = 0;
+      for (int address = 0; address < 128; address++) begin
+        ring_read(7'(address), value);
+        if (value !== register_value(7'(address))) begin
+          differ++;
+          fail($sformatf("register 0x%02x reads 0x%08x after reset, expected 0x%08x", address, value,
+                         register_value(7'(address))));
+        end
+      end
+      $display("register sweep: 128 addresses read, %0d differ", differ);
+      if (differ > 0)
+        fail($sformatf("register sweep: %0d of 128 addresses differ from the register map", differ));
+    end
+
+    // Masks, read-only and unused addresses
+    unused = '{7'h0a, 7'h10, 7'h49, 7'h7f};
     foreach (unused[k]) begin
       ring_write(unused[k], 32'hffff_ffff);
       ring_check(unused[k]);
@@ -2326,7 +2386,7 @@ class kaval_dte_bench #(int BANKS = 7);
     end
     ring_write(REG_CTRL, 32'hffff_fff8);
     ring_check(REG_CTRL);
-    unused = '{REG_LOST_OPS, REG_OVERFLOWS, REG_IDENT};
+    unused = '{REG_LOST_OPS, REG_OVERFLOWS, REG_IDENT, REG_GEOMETRY};
     foreach (unused[k]) begin
       ring_write(unused[k], 32'h1234_5678);
       ring_check(unused[k]);
@@ -2748,6 +2808,7 @@ class kaval_dte_bench #(int BANKS = 7);
       @(posedge pins.clk_ring);
     ring_check(REG_CTRL);
     ring_check(REG_IDENT);
+    read_geometry();
     ring_wait(CONFIG_SETTLE);
 
     traffic_loop = make_loop(20, 48'h0000_00c0_0000, 48'h0000_1600_0000, 8);
@@ -3309,7 +3370,9 @@ module kaval_dte_tb;
 
   // The block's NUM_BANKS as built (Kaval-DTE interface, section 4.2). The
   // bench may neither set nor read the design's parameter, because the
-  // same bench runs on netlists; the model and decoder take this one.
+  // same bench runs on netlists. The encoder model, the stimulus and the
+  // check of GEOMETRY take this one, and the decoder takes the count that
+  // GEOMETRY reads.
   localparam int NUM_BANKS = 7;
 
   kaval_dte_tb_pins                    pins ();
diff --git a/tests/cases/geometry_banks_tb.sv b/tests/cases/geometry_banks_tb.sv
new file mode 100644
index 0000000..ebf2423
--- /dev/null
+++ b/tests/cases/geometry_banks_tb.sv
@@ -0,0 +1,196 @@
+// ============================================================================
+// geometry_banks_tb.sv
+// GEOMETRY read of builds at six to twelve banks
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module geometry_banks_tb;
+
+  localparam int        FIRST_BANKS  = 6;
+  localparam int        LAST_BANKS   = 12;
+  localparam int        BUILDS       = LAST_BANKS - FIRST_BANKS + 1;
+  localparam bit [7:0]  FORMAT       = 8'd1;
+  localparam bit [15:0] ROWS         = 16'd128;
+  localparam bit [6:0]  GEOMETRY     = 7'h09;
+  localparam real       CORE_HALF_NS = 0.5555;
+  localparam real       RING_HALF_NS = 5.0;
+
+  // ==========================================================================
+  // Ports
+  // ==========================================================================
+
+  logic         clk_core      = 1'b0;
+  logic         clk_atb       = 1'b0;
+  logic         clk_ring      = 1'b0;
+  logic         rst_core_n    = 1'b0;
+  logic         rst_atb_n     = 1'b0;
+  logic         rst_ring_n    = 1'b0;
+  logic [7:0]   ring_in_data  = '0;
+  logic         ring_in_frame = 1'b0;
+
+  logic [7:0]   ring_out_data  [BUILDS];
+  logic         ring_out_frame [BUILDS];
+
+  // One block for each bank count, all on the same ring input
+  for (genvar build = 0; build < BUILDS; build++) begin : g_build
+    logic [63:0] atb_data;
+    logic [2:0]  atb_bytes;
+    logic [6:0]  atb_id;
+    logic        atb_valid;
+    logic        atb_afready;
+    logic [7:0]  scan_out;
+
+    kaval_dte #(
+      .NUM_BANKS (FIRST_BANKS + build)
+    ) dut (
+      .clk_core       (clk_core),
+      .rst_core_n     (rst_core_n),
+      .cmt_valid      (4'b0),
+      .cmt_pc         (192'b0),
+      .cmt_addr       (192'b0),
+      .cmt_size       (12'b0),
+      .cmt_store      (4'b0),
+      .cmt_ctx        (16'b0),
+      .clk_atb        (clk_atb),
+      .rst_atb_n      (rst_atb_n),
+      .atb_data       (atb_data),
+      .atb_bytes      (atb_bytes),
+      .atb_id         (atb_id),
+      .atb_valid      (atb_valid),
+      .atb_ready      (1'b1),
+      .atb_afvalid    (1'b0),
+      .atb_afready    (atb_afready),
+      .clk_ring       (clk_ring),
+      .rst_ring_n     (rst_ring_n),
+      .ring_in_data   (ring_in_data),
+      .ring_in_frame  (ring_in_frame),
+      .ring_out_data  (ring_out_data[build]),
+      .ring_out_frame (ring_out_frame[build]),
+      .scan_clk       (1'b0),
+      .test_mode      (1'b0),
+      .scan_en        (1'b0),
+      .scan_in        (8'b0),
+      .scan_out       (scan_out)
+    );
+  end
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  // clk_atb rises with every second clk_core edge; clk_ring runs apart.
+  initial begin : core_and_trace_clocks
+    forever begin
+      #(CORE_HALF_NS) clk_core = 1'b1;
+      clk_atb = !clk_atb;
+      #(CORE_HALF_NS) clk_core = 1'b0;
+    end
+  end
+
+  initial begin : ring_clock
+    #3.3;
+    forever begin
+      #(RING_HALF_NS) clk_ring = 1'b1;
+      #(RING_HALF_NS) clk_ring = 1'b0;
+    end
+  end
+
+  // ==========================================================================
+  // Returned frames
+  // ==========================================================================
+
+  // Bytes that each block forwards are taken at the falling clk_ring edge.
+  // An unknown frame bit counts as a byte, so it cannot hide a short frame.
+  logic [7:0] returned [BUILDS][$];
+
+  always @(negedge clk_ring) begin
+    for (int build = 0; build < BUILDS; build++)
+      if (ring_out_frame[build] !== 1'b0)
+        returned[build].push_back(ring_out_data[build]);
+  end
+
+  // ==========================================================================
+  // Stimulus and verdict
+  // ==========================================================================
+
+  task automatic ring_cycles(int count);
+    repeat (count) @(posedge clk_ring);
+  endtask
+
+  // One frame, a byte each clk_ring cycle, changed after the rising edge
+  task automatic ring_frame(logic [7:0] frame_bytes [6]);
+    foreach (frame_bytes[i]) begin
+      @(posedge clk_ring);
+      #1;
+      ring_in_frame = 1'b1;
+      ring_in_data  = frame_bytes[i];
+    end
+    @(posedge clk_ring);
+    #1;
+    ring_in_frame = 1'b0;
+    ring_in_data  = '0;
+  endtask
+
+  initial begin : run
+    logic [7:0] read_frame [6];
+    string      misses;
+    int         failed;
+
+    // Resets over their minimum lengths, then three ring cycles before a frame
+    ring_cycles(6);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    rst_atb_n  = 1'b1;
+    @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+    ring_cycles(4);
+
+    read_frame = '{8'h00, {1'b0, GEOMETRY}, 8'h00, 8'h00, 8'h00, 8'h00};
+    ring_frame(read_frame);
+    ring_cycles(4);
+
+    misses = "";
+    failed = 0;
+    for (int build = 0; build < BUILDS; build++) begin
+      int          banks;
+      bit [31:0]   expected;
+      logic [31:0] value;
+      string       text;
+      banks    = FIRST_BANKS + build;
+      expected = {FORMAT, ROWS, 8'(banks)};
+      value    = 'x;
+      text     = "";
+      if (returned[build].size() != 6) begin
+        text = $sformatf("returned %0d bytes", returned[build].size());
+      end else begin
+        value = {returned[build][5], returned[build][4], returned[build][3], returned[build][2]};
+        if (returned[build][0] !== 8'h80 || returned[build][1] !== {1'b0, GEOMETRY})
+          text = $sformatf("returned hop 0x%02x and command 0x%02x", returned[build][0], returned[build][1]);
+        else if (value !== expected)
+          text = $sformatf("reads 0x%08x (expected 0x%08x)", value, expected);
+      end
+      if (text == "") begin
+        $display("GEOMETRY NUM_BANKS %0d reads 0x%08x", banks, value);
+      end else begin
+        $display("GEOMETRY NUM_BANKS %0d %s", banks, text);
+        misses = {misses, (failed > 0) ? ", " : "", $sformatf("NUM_BANKS %0d %s", banks, text)};
+        failed++;
+      end
+    end
+
+    if (failed == 0)
+      $display("CHECK geometry-banks PASS builds at %0d to %0d banks each read their own count in GEOMETRY",
+               FIRST_BANKS, LAST_BANKS);
+    else
+      $display("CHECK geometry-banks FAIL %0d of %0d builds: %s", failed, BUILDS, misses);
+    $finish;
+  end
+
+  initial begin : watchdog
+    #2000;
+    $display("CHECK geometry-banks FAIL watchdog expired at %0t", $time);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/faults/decoder_bank_count.patch b/tests/faults/decoder_bank_count.patch
new file mode 100644
index 0000000..b67f9de
--- /dev/null
+++ b/tests/faults/decoder_bank_count.patch
@@ -0,0 +1,13 @@
+deliberate test bug: the bench builds its decoder with one bank more than GEOMETRY gives
+
+--- a/tb/kaval_dte_tb.sv
++++ b/tb/kaval_dte_tb.sv
+@@ -1027,7 +1027,7 @@ class kaval_dte_bench #(int BANKS = 7);
+       fail("GEOMETRY was not read before the decode");
+       read_geometry();
+     end
+-    decoder = new(decode_banks);
++    decoder = new(decode_banks + 1);
+     decoder.load(offers);
+     decoder.run(received);
+     foreach (decoder.error_text[k]) begin
diff --git a/tests/faults/geometry_alias.patch b/tests/faults/geometry_alias.patch
new file mode 100644
index 0000000..d84b4df
--- /dev/null
+++ b/tests/faults/geometry_alias.patch
@@ -0,0 +1,13 @@
+deliberate test bug: GEOMETRY also answers at 0x49, as if address bit 6 were not decoded
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -172,7 +172,7 @@ module dte_ring_node #(
+       ADDR_LOST_OPS:      read_value = lost_ops;
+       ADDR_OVERFLOWS:     read_value = overflows;
+       ADDR_IDENT:         read_value = IDENT_VALUE;
+-      ADDR_GEOMETRY:      read_value = GEOMETRY_VALUE;
++      ADDR_GEOMETRY, 7'h49: read_value = GEOMETRY_VALUE;
+       default:            read_value = '0;
+     endcase
+   end
diff --git a/tests/faults/geometry_banks_off.patch b/tests/faults/geometry_banks_off.patch
new file mode 100644
index 0000000..b56b552
--- /dev/null
+++ b/tests/faults/geometry_banks_off.patch
@@ -0,0 +1,13 @@
+deliberate test bug: GEOMETRY BANKS reads one more than NUM_BANKS
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -46,7 +46,7 @@ module dte_ring_node #(
+   localparam logic [2:0]  CTRL_RESET          = 3'b110;
+   localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
+   localparam logic [31:0] IDENT_VALUE         = 32'h4B44_5445;
+-  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};
++  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS + 1)};
+ 
+   localparam logic [2:0]  LAST_BYTE           = 3'd5;
+   localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
diff --git a/tests/faults/geometry_format_zero.patch b/tests/faults/geometry_format_zero.patch
new file mode 100644
index 0000000..9032a1e
--- /dev/null
+++ b/tests/faults/geometry_format_zero.patch
@@ -0,0 +1,13 @@
+deliberate test bug: GEOMETRY FORMAT reads 0
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -46,7 +46,7 @@ module dte_ring_node #(
+   localparam logic [2:0]  CTRL_RESET          = 3'b110;
+   localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
+   localparam logic [31:0] IDENT_VALUE         = 32'h4B44_5445;
+-  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};
++  localparam logic [31:0] GEOMETRY_VALUE      = {8'(0), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};
+ 
+   localparam logic [2:0]  LAST_BYTE           = 3'd5;
+   localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
diff --git a/tests/faults/geometry_moved.patch b/tests/faults/geometry_moved.patch
new file mode 100644
index 0000000..b6c3444
--- /dev/null
+++ b/tests/faults/geometry_moved.patch
@@ -0,0 +1,13 @@
+deliberate test bug: GEOMETRY answers at 0x0A in place of 0x09
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -41,7 +41,7 @@ module dte_ring_node #(
+   localparam logic [6:0]  ADDR_LOST_OPS      = 7'h06;
+   localparam logic [6:0]  ADDR_OVERFLOWS     = 7'h07;
+   localparam logic [6:0]  ADDR_IDENT         = 7'h08;
+-  localparam logic [6:0]  ADDR_GEOMETRY      = 7'h09;
++  localparam logic [6:0]  ADDR_GEOMETRY      = 7'h0A;
+ 
+   localparam logic [2:0]  CTRL_RESET          = 3'b110;
+   localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
diff --git a/tests/faults/geometry_rows_bit.patch b/tests/faults/geometry_rows_bit.patch
new file mode 100644
index 0000000..0a766cb
--- /dev/null
+++ b/tests/faults/geometry_rows_bit.patch
@@ -0,0 +1,13 @@
+deliberate test bug: GEOMETRY ROWS has its top bit flipped
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -46,7 +46,7 @@ module dte_ring_node #(
+   localparam logic [2:0]  CTRL_RESET          = 3'b110;
+   localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
+   localparam logic [31:0] IDENT_VALUE         = 32'h4B44_5445;
+-  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};
++  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS) ^ 16'h8000, 8'(NUM_BANKS)};
+ 
+   localparam logic [2:0]  LAST_BYTE           = 3'd5;
+   localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
diff --git a/tests/faults/ident_at_geometry.patch b/tests/faults/ident_at_geometry.patch
new file mode 100644
index 0000000..35c2569
--- /dev/null
+++ b/tests/faults/ident_at_geometry.patch
@@ -0,0 +1,14 @@
+deliberate test bug: IDENT answers at 0x09 and GEOMETRY is lost
+
+--- a/rtl/dte_ring_node.sv
++++ b/rtl/dte_ring_node.sv
+@@ -171,8 +171,7 @@ module dte_ring_node #(
+       ADDR_SNAPSHOT:      read_value = {31'd0, snapshot_busy};
+       ADDR_LOST_OPS:      read_value = lost_ops;
+       ADDR_OVERFLOWS:     read_value = overflows;
+-      ADDR_IDENT:         read_value = IDENT_VALUE;
+-      ADDR_GEOMETRY:      read_value = GEOMETRY_VALUE;
++      ADDR_IDENT, ADDR_GEOMETRY: read_value = IDENT_VALUE;
+       default:            read_value = '0;
+     endcase
+   end
