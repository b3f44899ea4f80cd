// ============================================================================
// geometry_banks_tb.sv
// GEOMETRY read of builds at six to twelve banks
// ============================================================================

`timescale 1ns/1ps

module geometry_banks_tb;

  localparam int        FIRST_BANKS  = 6;
  localparam int        LAST_BANKS   = 12;
  localparam int        BUILDS       = LAST_BANKS - FIRST_BANKS + 1;
  localparam bit [7:0]  FORMAT       = 8'd1;
  localparam bit [15:0] ROWS         = 16'd128;
  localparam bit [6:0]  GEOMETRY     = 7'h09;
  localparam real       CORE_HALF_NS = 0.5555;
  localparam real       RING_HALF_NS = 5.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_atb       = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_atb_n     = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_frame = 1'b0;

  logic [7:0]   ring_out_data  [BUILDS];
  logic         ring_out_frame [BUILDS];

  // One block for each bank count, all on the same ring input
  for (genvar build = 0; build < BUILDS; build++) begin : g_build
    logic [63:0] atb_data;
    logic [2:0]  atb_bytes;
    logic [6:0]  atb_id;
    logic        atb_valid;
    logic        atb_afready;
    logic [7:0]  scan_out;

    kaval_dte #(
      .NUM_BANKS (FIRST_BANKS + build)
    ) dut (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .cmt_valid      (4'b0),
      .cmt_pc         (192'b0),
      .cmt_addr       (192'b0),
      .cmt_size       (12'b0),
      .cmt_store      (4'b0),
      .cmt_ctx        (16'b0),
      .clk_atb        (clk_atb),
      .rst_atb_n      (rst_atb_n),
      .atb_data       (atb_data),
      .atb_bytes      (atb_bytes),
      .atb_id         (atb_id),
      .atb_valid      (atb_valid),
      .atb_ready      (1'b1),
      .atb_afvalid    (1'b0),
      .atb_afready    (atb_afready),
      .clk_ring       (clk_ring),
      .rst_ring_n     (rst_ring_n),
      .ring_in_data   (ring_in_data),
      .ring_in_frame  (ring_in_frame),
      .ring_out_data  (ring_out_data[build]),
      .ring_out_frame (ring_out_frame[build]),
      .scan_clk       (1'b0),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (8'b0),
      .scan_out       (scan_out)
    );
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_atb rises with every second clk_core edge; clk_ring runs apart.
  initial begin : core_and_trace_clocks
    forever begin
      #(CORE_HALF_NS) clk_core = 1'b1;
      clk_atb = !clk_atb;
      #(CORE_HALF_NS) clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #3.3;
    forever begin
      #(RING_HALF_NS) clk_ring = 1'b1;
      #(RING_HALF_NS) clk_ring = 1'b0;
    end
  end

  // ==========================================================================
  // Returned frames
  // ==========================================================================

  // Bytes that each block forwards are taken at the falling clk_ring edge.
  // An unknown frame bit counts as a byte, so it cannot hide a short frame.
  logic [7:0] returned [BUILDS][$];

  always @(negedge clk_ring) begin
    for (int build = 0; build < BUILDS; build++)
      if (ring_out_frame[build] !== 1'b0)
        returned[build].push_back(ring_out_data[build]);
  end

  // ==========================================================================
  // Stimulus and verdict
  // ==========================================================================

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // One frame, a byte each clk_ring cycle, changed after the rising edge
  task automatic ring_frame(logic [7:0] frame_bytes [6]);
    foreach (frame_bytes[i]) begin
      @(posedge clk_ring);
      #1;
      ring_in_frame = 1'b1;
      ring_in_data  = frame_bytes[i];
    end
    @(posedge clk_ring);
    #1;
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
  endtask

  initial begin : run
    logic [7:0] read_frame [6];
    string      misses;
    int         failed;

    // Resets over their minimum lengths, then three ring cycles before a frame
    ring_cycles(6);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_atb_n  = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_cycles(4);

    read_frame = '{8'h00, {1'b0, GEOMETRY}, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_frame(read_frame);
    ring_cycles(4);

    misses = "";
    failed = 0;
    for (int build = 0; build < BUILDS; build++) begin
      int          banks;
      bit [31:0]   expected;
      logic [31:0] value;
      string       text;
      banks    = FIRST_BANKS + build;
      expected = {FORMAT, ROWS, 8'(banks)};
      value    = 'x;
      text     = "";
      if (returned[build].size() != 6) begin
        text = $sformatf("returned %0d bytes", returned[build].size());
      end else begin
        value = {returned[build][5], returned[build][4], returned[build][3], returned[build][2]};
        if (returned[build][0] !== 8'h80 || returned[build][1] !== {1'b0, GEOMETRY})
          text = $sformatf("returned hop 0x%02x and command 0x%02x", returned[build][0], returned[build][1]);
        else if (value !== expected)
          text = $sformatf("reads 0x%08x (expected 0x%08x)", value, expected);
      end
      if (text == "") begin
        $display("GEOMETRY NUM_BANKS %0d reads 0x%08x", banks, value);
      end else begin
        $display("GEOMETRY NUM_BANKS %0d %s", banks, text);
        misses = {misses, (failed > 0) ? ", " : "", $sformatf("NUM_BANKS %0d %s", banks, text)};
        failed++;
      end
    end

    if (failed == 0)
      $display("CHECK geometry-banks PASS builds at %0d to %0d banks each read their own count in GEOMETRY",
               FIRST_BANKS, LAST_BANKS);
    else
      $display("CHECK geometry-banks FAIL %0d of %0d builds: %s", failed, BUILDS, misses);
    $finish;
  end

  initial begin : watchdog
    #2000;
    $display("CHECK geometry-banks FAIL watchdog expired at %0t", $time);
    $finish;
  end

endmodule
