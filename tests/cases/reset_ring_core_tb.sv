// ============================================================================
// reset_ring_core_tb.sv
// Core reset released inside a ring reset
// ============================================================================

`timescale 1ns/1ps

module reset_ring_core_tb;

  localparam int       CELLS            = 2;
  localparam int       FIRST_RELEASE_NS = 8;
  localparam int       LAST_RELEASE_NS  = 30;
  localparam bit [6:0] OLD_ATB_ID       = 7'h40;
  localparam int       RESTART_LIMIT    = 2000;

  // Fine sweep. rst_core_n falls LEAD ns ahead of rst_ring_n (behind where
  // negative) and rises LOW ns after its own fall. The first fall steps
  // across a clk_ring cycle in quarter ns from an eighth past the edge, so
  // that no fall or release meets a clock edge.
  localparam int       FINE_SETTINGS    = 6;
  localparam real      FINE_LEAD_NS [FINE_SETTINGS] = '{0.0, -0.5, 2.0, 5.0, 0.0, -2.0};
  localparam real      FINE_LOW_NS  [FINE_SETTINGS] = '{8.0, 8.0, 8.0, 8.5, 9.0, 11.0};
  localparam int       FINE_STEPS       = 6;
  localparam int       FINE_PHASES      = 40;
  localparam real      FINE_FIRST_NS    = 0.125;
  localparam real      FINE_PHASE_NS    = 0.25;
  localparam int       FINE_EDGE        = 120;
  localparam real      FINE_RING_LOW_NS = 40.0;

  reset_harness h ();

  int rounds          = 0;
  int fine_rounds     = 0;
  int restart_bytes   [CELLS] = '{default: 0};

  function automatic void quiet_both();
    for (int c = 0; c < CELLS; c++)
      h.start_quiet(c, "after rst_core_n fell, before CTRL was written with ENABLE 1");
  endfunction

  // ==========================================================================
  // One round
  // ==========================================================================

  // Ring and core resets in one clk_ring cycle, the core released first
  task automatic reset_round(int release_ns, bit core_first, int phase_ns, int spacing_ns, int ring_low_ns);
    realtime ring_fall;
    int      mark [CELLS];

    h.round_text = "setting up";
    h.trace_with(OLD_ATB_ID);
    h.core_cycles(200);

    h.round_text = $sformatf({"round %0d (rst_core_n up %0d ns after rst_ring_n fell, %s falling first by %0d ns, ",
                              "%0.2f ns after a clk_ring edge, rst_ring_n low %0d ns)"},
                             rounds, release_ns, core_first ? "rst_core_n" : "rst_ring_n", spacing_ns,
                             0.95 + phase_ns, ring_low_ns);

    // Falling edges within one clk_ring cycle
    h.ring_phase(phase_ns);
    if (core_first) begin
      h.rst_core_n = 1'b0;
      quiet_both();
      #(spacing_ns * 1ns);
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
    end else begin
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
      #(spacing_ns * 1ns);
      h.rst_core_n = 1'b0;
      quiet_both();
    end

    // Releases
    #(ring_fall + release_ns * 1ns - $realtime);
    h.rst_core_n = 1'b1;
    #(ring_fall + ring_low_ns * 1ns - $realtime);
    h.rst_ring_n = 1'b1;

    // Quiet past the ring's ENABLE 0, staging flushed
    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();

    // Tracing again, with the ATB_ID of the ring's reset
    for (int c = 0; c < CELLS; c++) begin
      h.end_quiet(c);
      mark[c]          = h.stream[c].size();
      h.expected_id[c] = h.RESET_ATB_ID;
    end
    h.enable_trace();
    h.expect_restart(mark, RESTART_LIMIT, "CTRL was written with ENABLE 1 after the ring reset");
    h.core_cycles(200);
    for (int c = 0; c < CELLS; c++)
      restart_bytes[c] += h.stream[c].size() - mark[c];
  endtask

  // ==========================================================================
  // One fine round
  // ==========================================================================

  // Tracing from the round before, with ENABLE 1 in the ring. The falls
  // start offset_ns after clk_ring edge FINE_EDGE + step of the last ring
  // reset, so each step of the handshake meets each place of the falls.
  task automatic fine_round(int setting, int step, real offset_ns);
    realtime core_fall;
    realtime ring_fall;
    real     lead_ns;
    real     low_ns;
    int      mark [CELLS];

    lead_ns = FINE_LEAD_NS[setting];
    low_ns  = FINE_LOW_NS[setting];
    h.round_text = $sformatf({"fine round %0d (rst_core_n %0.2f ns %s rst_ring_n, first fall %0.3f ns after ",
                              "clk_ring edge %0d since the ring reset, rst_core_n low %0.2f ns)"},
                             fine_rounds, (lead_ns < 0) ? -lead_ns : lead_ns, (lead_ns < 0) ? "behind" : "ahead of",
                             offset_ns, FINE_EDGE + step, low_ns);

    // Falls
    h.ring_edge_offset(FINE_EDGE + step, offset_ns * 1ns);
    if (lead_ns >= 0) begin
      h.rst_core_n = 1'b0;
      core_fall    = $realtime;
      quiet_both();
      #(lead_ns * 1ns);
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
    end else begin
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
      #(-lead_ns * 1ns);
      h.rst_core_n = 1'b0;
      core_fall    = $realtime;
      quiet_both();
    end

    // Releases
    #(core_fall + low_ns * 1ns - $realtime);
    h.rst_core_n = 1'b1;
    #(ring_fall + FINE_RING_LOW_NS * 1ns - $realtime);
    h.rst_ring_n = 1'b1;

    // Quiet past the ring's ENABLE 0, then tracing again
    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();
    for (int c = 0; c < CELLS; c++) begin
      h.end_quiet(c);
      mark[c]          = h.stream[c].size();
      h.expected_id[c] = h.RESET_ATB_ID;
    end
    h.enable_trace();
    h.expect_restart(mark, RESTART_LIMIT, "CTRL was written with ENABLE 1 after the ring reset");
    for (int c = 0; c < CELLS; c++)
      restart_bytes[c] += h.stream[c].size() - mark[c];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // In the whole-ns rounds the second fall stays within the first one's
  // clk_ring cycle and at least 8 ns ahead of the core's release. The fine
  // rounds follow, each setting at every step and place.
  initial begin : run
    string figures [CELLS];

    h.power_up();
    h.traffic_light();

    for (int release_ns = FIRST_RELEASE_NS; release_ns <= LAST_RELEASE_NS; release_ns++)
      for (int order = 0; order < 2; order++) begin
        int phase_ns;
        int spacing_limit;
        int spacing_ns;
        int ring_low_ns;
        phase_ns      = (rounds * 4) % 9;
        spacing_limit = 9 - phase_ns;
        if (order == 0 && spacing_limit > release_ns - FIRST_RELEASE_NS)
          spacing_limit = release_ns - FIRST_RELEASE_NS;
        spacing_ns  = (rounds * 7) % (spacing_limit + 1);
        ring_low_ns = 40 + (rounds * 11) % 21;
        reset_round(release_ns, order == 1, phase_ns, spacing_ns, ring_low_ns);
        rounds++;
      end

    for (int setting = 0; setting < FINE_SETTINGS; setting++)
      for (int step = 0; step < FINE_STEPS; step++)
        for (int phase = 0; phase < FINE_PHASES; phase++) begin
          fine_round(setting, step, FINE_FIRST_NS + phase * FINE_PHASE_NS);
          fine_rounds++;
        end

    h.round_text = "end";
    for (int c = 0; c < CELLS; c++)
      figures[c] = $sformatf("%0d beats, %0d held across a reset, %0d in a quiet window, %0d bytes after re-enabling",
                             h.beats[c], h.held_beats[c], h.quiet_beats[c], restart_bytes[c]);
    h.verdict("reset-ring-core",
              $sformatf({"%0d rounds, rst_core_n up %0d to %0d ns after rst_ring_n fell, and %0d fine rounds at ",
                         "%0d handshake steps: no beat until CTRL was written with ENABLE 1, tracing back after each"},
                        rounds, FIRST_RELEASE_NS, LAST_RELEASE_NS, fine_rounds, FINE_STEPS),
              figures);
  end

  initial begin : watchdog
    #5ms;
    $display("CHECK reset-ring-core FAIL kaval_dte, kaval_dte_b12: watchdog expired, %s, at %0.2f ns",
             h.round_text, $realtime);
    $error("reset-ring-core bench timed out");
    $finish;
  end

endmodule
