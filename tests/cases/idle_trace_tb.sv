// ============================================================================
// idle_trace_tb.sv
// Trace enabled, nothing arriving, all clocks running
// ============================================================================

`timescale 1ns/1ps

module idle_trace_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 5.0;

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

  logic [63:0]  atb_data;
  logic [2:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_valid;
  logic         atb_afready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  // No operation arrives: every commit input is held at 0.
  kaval_dte dut (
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
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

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
  // Ring frames
  // ==========================================================================

  // Frame bytes out, one a clk_ring cycle after the rising edge, and the
  // bytes that the node forwards collected at each rising edge.
  logic [7:0] returned [$];

  always @(posedge clk_ring) begin
    if (ring_out_frame === 1'b1)
      returned.push_back(ring_out_data);
  end

  task automatic ring_frame(logic [7:0] frame_bytes [6], output logic [7:0] back [6]);
    returned.delete();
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
    repeat (4) @(posedge clk_ring);
    if (returned.size() != 6) begin
      $display("IDLE ERROR frame came back with %0d bytes", returned.size());
      $finish;
    end
    foreach (back[i])
      back[i] = returned[i];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [7:0] write_ctrl [6];
    logic [7:0] read_ctrl  [6];
    logic [7:0] back       [6];
    int         window_cycles;
    int         beats;
    string      dump_file;
    real        window_start;

    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "idle.vcd";

    // Resets over their minimum lengths
    repeat (6) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_atb_n  = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // CTRL: ENABLE, LOAD_EN and STORE_EN, then read back
    write_ctrl = '{8'h00, 8'h80, 8'h07, 8'h00, 8'h00, 8'h00};
    read_ctrl  = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_frame(write_ctrl, back);
    if (back[0] !== 8'h80) begin
      $display("IDLE ERROR CTRL write not taken by the node (hop byte %h)", back[0]);
      $finish;
    end
    ring_frame(read_ctrl, back);
    if (back[2] !== 8'h07) begin
      $display("IDLE ERROR CTRL reads %h after the write", back[2]);
      $finish;
    end

    // The configuration reaches both domains within 24 clk_ring cycles
    repeat (30) @(posedge clk_ring);

    // Idle window, dumped alone
    @(posedge clk_core);
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    beats = 0;
    repeat (window_cycles) begin
      @(posedge clk_core);
      if (atb_valid === 1'b1)
        beats++;
    end
    $display("IDLE WINDOW START %0.3f END %0.3f NS CYCLES %0d BEATS %0d",
             window_start, $realtime, window_cycles, beats);
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("IDLE ERROR watchdog expired");
    $finish;
  end

endmodule
