// ============================================================================
// reset_ring_atb_tb.sv
// ATB reset released inside a ring reset
// ============================================================================

`timescale 1ns/1ps

module reset_ring_atb_tb;

  localparam int       CELLS            = 2;
  localparam int       FIRST_RELEASE_NS = 8;
  localparam int       LAST_RELEASE_NS  = 30;
  localparam bit [6:0] OLD_ATB_ID       = 7'h40;
  localparam bit [6:0] NEW_ATB_ID       = 7'h23;
  localparam int       RESTART_LIMIT    = 2000;

  reset_harness h ();

  int rounds        = 0;
  int after_reset   [CELLS] = '{default: 0};
  int restart_bytes [CELLS] = '{default: 0};
  int mark          [CELLS];

  // The ring's reset ATB_ID from the ATB reset on
  function automatic void atb_reset_falls();
    h.rst_atb_n = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      mark[c]          = h.stream[c].size();
      h.expected_id[c] = h.RESET_ATB_ID;
    end
  endfunction

  // ==========================================================================
  // One round
  // ==========================================================================

  // Ring and ATB resets in one clk_ring cycle, the ATB side released first
  task automatic reset_round(int release_ns, bit atb_first, int phase_ns, int spacing_ns, int ring_low_ns,
                             bit new_id);
    realtime  ring_fall;
    bit [6:0] restart_id;
    int       syncs;
    int       overflows;
    int       groups;
    int       first_sync;
    int       second_sync;
    string    broken;

    h.round_text = "setting up";
    h.trace_with(OLD_ATB_ID);
    h.core_cycles(200);

    h.round_text = $sformatf({"round %0d (rst_atb_n up %0d ns after rst_ring_n fell, %s falling first by %0d ns, ",
                              "%0.2f ns after a clk_ring edge, rst_ring_n low %0d ns%s)"},
                             rounds, release_ns, atb_first ? "rst_atb_n" : "rst_ring_n", spacing_ns,
                             0.95 + phase_ns, ring_low_ns, new_id ? ", ATB_ID 0x23 written after" : "");

    // Falling edges within one clk_ring cycle
    h.ring_phase(phase_ns);
    if (atb_first) begin
      atb_reset_falls();
      #(spacing_ns * 1ns);
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
    end else begin
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
      #(spacing_ns * 1ns);
      atb_reset_falls();
    end

    // Releases
    #(ring_fall + release_ns * 1ns - $realtime);
    h.rst_atb_n = 1'b1;
    #(ring_fall + ring_low_ns * 1ns - $realtime);
    h.rst_ring_n = 1'b1;

    // What the core domain traced before the ring's ENABLE 0 reached it
    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();
    for (int c = 0; c < CELLS; c++) begin
      after_reset[c] += h.stream[c].size() - mark[c];
      if (h.stream[c].size() > mark[c]) begin
        broken = h.walk_stream(c, mark[c], syncs, overflows, groups, first_sync, second_sync);
        if (broken != "")
          h.fail(c, $sformatf("stream after the ATB reset: %s", broken));
        else if (first_sync != 0)
          h.fail(c, "stream after the ATB reset does not start with a sync packet");
        h.check_zero_runs(c, mark[c]);
      end
    end

    // Tracing again
    restart_id = h.RESET_ATB_ID;
    if (new_id) begin
      restart_id = NEW_ATB_ID;
      h.write_atb_id(NEW_ATB_ID);
      h.ring_cycles(h.CONFIG_SETTLE);
    end
    for (int c = 0; c < CELLS; c++) begin
      mark[c]          = h.stream[c].size();
      h.expected_id[c] = restart_id;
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

  // Rounds as in the core reset's bench, a new ATB_ID at odd release times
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
        reset_round(release_ns, order == 1, phase_ns, spacing_ns, ring_low_ns, release_ns % 2 == 1);
        rounds++;
      end

    h.round_text = "end";
    for (int c = 0; c < CELLS; c++)
      figures[c] = $sformatf("%0d beats, %0d bytes after the ATB resets, %0d bytes after re-enabling",
                             h.beats[c], after_reset[c], restart_bytes[c]);
    h.verdict("reset-ring-atb",
              $sformatf({"%0d rounds, rst_atb_n up %0d to %0d ns after rst_ring_n fell: every beat after ",
                         "the ATB reset with the ATB_ID that the ring held after it, tracing back after each"},
                        rounds, FIRST_RELEASE_NS, LAST_RELEASE_NS),
              figures);
  end

  initial begin : watchdog
    #400us;
    $display("CHECK reset-ring-atb FAIL kaval_dte, kaval_dte_b12: watchdog expired, %s, at %0.2f ns",
             h.round_text, $realtime);
    $error("reset-ring-atb bench timed out");
    $finish;
  end

endmodule
