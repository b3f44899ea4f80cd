// ============================================================================
// reset_x_tb.sv
// Control outputs known after every reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 5.0;
  localparam int  SHOWN_LIMIT  = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_atb       = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_atb_n     = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic [3:0]   cmt_valid     = '0;
  logic [191:0] cmt_pc        = '0;
  logic [191:0] cmt_addr      = '0;
  logic [11:0]  cmt_size      = '0;
  logic [3:0]   cmt_store     = '0;
  logic [15:0]  cmt_ctx       = '0;
  logic         atb_ready     = 1'b1;
  logic         atb_afvalid   = 1'b0;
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

  kaval_dte dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmt_valid      (cmt_valid),
    .cmt_pc         (cmt_pc),
    .cmt_addr       (cmt_addr),
    .cmt_size       (cmt_size),
    .cmt_store      (cmt_store),
    .cmt_ctx        (cmt_ctx),
    .clk_atb        (clk_atb),
    .rst_atb_n      (rst_atb_n),
    .atb_data       (atb_data),
    .atb_bytes      (atb_bytes),
    .atb_id         (atb_id),
    .atb_valid      (atb_valid),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid),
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
  // Output checks
  // ==========================================================================

  // Each output is sampled at the falling edge of its clock once every
  // reset has acted, and then to the end of the run.
  bit  checking = 1'b0;
  int  samples  = 0;
  int  unknowns = 0;
  int  signal_unknowns [string];
  real signal_first    [string];
  real signal_last     [string];

  task automatic sample(string name, logic [7:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (!signal_unknowns.exists(name)) begin
        signal_unknowns[name] = 0;
        signal_first[name]    = $realtime;
      end
      signal_unknowns[name]++;
      signal_last[name] = $realtime;
      if (unknowns <= SHOWN_LIMIT)
        $display("RESETX UNKNOWN %s %b AT %0.3f NS", name, value, $realtime);
    end
  endtask

  always @(negedge clk_atb) begin
    if (checking) begin
      sample("atb_valid", {7'b0, atb_valid});
      sample("atb_afready", {7'b0, atb_afready});
      sample("atb_bytes", {5'b0, atb_bytes});
    end
  end

  always @(negedge clk_ring) begin
    if (checking)
      sample("ring_out_frame", {7'b0, ring_out_frame});
  end

  always @(negedge clk_core) begin
    if (checking)
      sample("scan_out", scan_out);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // One frame of the ring, a byte each clk_ring cycle, changed after the
  // rising edge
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

  // Four loads a cycle on strided addresses, with known values throughout
  task automatic traffic(int cycles, int first);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #0.2;
      for (int slot = 0; slot < 4; slot++) begin
        cmt_pc[48*slot +: 48]   = 48'h41_0000 + 48'(16 * slot);
        cmt_addr[48*slot +: 48] = 48'h1000_0000 + 48'(64 * (first + cycle)) + 48'(8 * slot) + 48'((cycle % 7) * 4096);
        cmt_size[3*slot +: 3]   = 3'd3;
      end
      cmt_valid = 4'hf;
      cmt_store = 4'b0010;
      atb_ready = (cycle % 3) != 2;
    end
    @(posedge clk_core);
    #0.2;
    cmt_valid = '0;
    atb_ready = 1'b1;
  endtask

  task automatic flush();
    @(posedge clk_atb);
    #0.2;
    atb_afvalid = 1'b1;
    for (int cycle = 0; cycle < 400 && atb_afready !== 1'b1; cycle++)
      @(posedge clk_atb);
    #0.2;
    atb_afvalid = 1'b0;
  endtask

  initial begin : run
    logic [7:0] enable_frame [6];
    enable_frame = '{8'h00, 8'h80, 8'h07, 8'h00, 8'h00, 8'h00};

    // All resets from the start, each for its minimum length and more
    ring_cycles(5);
    checking = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_atb_n  = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_cycles(4);

    // Trace on, traffic and a flush
    ring_frame(enable_frame);
    ring_cycles(30);
    traffic(60, 0);
    flush();
    core_cycles(20);

    // Core reset alone in mid-traffic, then traffic in its first cycle out
    fork
      traffic(80, 100);
      begin
        core_cycles(30);
        #0.3 rst_core_n = 1'b0;
        core_cycles(8);
        #0.3 rst_core_n = 1'b1;
      end
    join
    ring_cycles(30);

    // Trace reset alone in mid-traffic
    fork
      traffic(80, 200);
      begin
        core_cycles(30);
        #0.3 rst_atb_n = 1'b0;
        core_cycles(8);
        #0.3 rst_atb_n = 1'b1;
      end
    join
    flush();
    ring_cycles(10);

    // Ring reset alone while a frame arrives, then trace on again
    fork
      ring_frame(enable_frame);
      begin
        ring_cycles(2);
        #0.3 rst_ring_n = 1'b0;
        ring_cycles(4);
        #0.3 rst_ring_n = 1'b1;
      end
    join
    ring_frame(enable_frame);
    ring_cycles(30);
    traffic(40, 300);
    flush();
    core_cycles(40);

    foreach (signal_unknowns[name])
      $display("RESETX SIGNAL %s UNKNOWN %0d FIRST %0.3f LAST %0.3f NS",
               name, signal_unknowns[name], signal_first[name], signal_last[name]);
    $display("RESETX DONE SAMPLES %0d UNKNOWN %0d", samples, unknowns);
    $finish;
  end

  initial begin : watchdog
    #20000;
    $display("RESETX ERROR watchdog expired at %0t", $time);
    $finish;
  end

endmodule
