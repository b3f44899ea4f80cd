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

  reset_harness h ();

  int rounds          = 0;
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
  // Run
  // ==========================================================================

  // The second fall stays within the first one's clk_ring cycle and at
  // least 8 ns ahead of the core's release.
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

    h.round_text = "end";
    for (int c = 0; c < CELLS; c++)
      figures[c] = $sformatf("%0d beats, %0d held across a reset, %0d in a quiet window, %0d bytes after re-enabling",
                             h.beats[c], h.held_beats[c], h.quiet_beats[c], restart_bytes[c]);
    h.verdict("reset-ring-core",
              $sformatf({"%0d rounds, rst_core_n up %0d to %0d ns after rst_ring_n fell: no beat until CTRL ",
                         "was written with ENABLE 1, tracing back after each"},
                        rounds, FIRST_RELEASE_NS, LAST_RELEASE_NS),
              figures);
  end

  initial begin : watchdog
    #400us;
    $display("CHECK reset-ring-core FAIL kaval_dte, kaval_dte_b12: watchdog expired, %s, at %0.2f ns",
             h.round_text, $realtime);
    $error("reset-ring-core bench timed out");
    $finish;
  end

endmodule
