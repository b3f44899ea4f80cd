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

  // Fine sweep. rst_atb_n falls LEAD ns ahead of rst_ring_n (behind where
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
  localparam int       FINE_EDGE        = 160;
  localparam real      FINE_RING_LOW_NS = 40.0;

  reset_harness h ();

  int rounds        = 0;
  int fine_rounds   = 0;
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

  // What the core domain traced before the ring's ENABLE 0 reached it
  task automatic check_after_reset();
    int    syncs;
    int    overflows;
    int    groups;
    int    first_sync;
    int    second_sync;
    string broken;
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
  endtask

  // ==========================================================================
  // One round
  // ==========================================================================

  // Ring and ATB resets in one clk_ring cycle, the ATB side released first
  task automatic reset_round(int release_ns, bit atb_first, int phase_ns, int spacing_ns, int ring_low_ns,
                             bit new_id);
    realtime  ring_fall;
    bit [6:0] restart_id;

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

    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();
    check_after_reset();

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
  // One fine round
  // ==========================================================================

  // Tracing from the round before, with OLD_ATB_ID in the ring. The falls
  // start offset_ns after clk_ring edge FINE_EDGE + step of the last ring
  // reset, so each step of the handshake meets each place of the falls.
  task automatic fine_round(int setting, int step, real offset_ns);
    realtime atb_fall;
    realtime ring_fall;
    real     lead_ns;
    real     low_ns;

    lead_ns = FINE_LEAD_NS[setting];
    low_ns  = FINE_LOW_NS[setting];
    h.round_text = $sformatf({"fine round %0d (rst_atb_n %0.2f ns %s rst_ring_n, first fall %0.3f ns after ",
                              "clk_ring edge %0d since the ring reset, rst_atb_n low %0.2f ns)"},
                             fine_rounds, (lead_ns < 0) ? -lead_ns : lead_ns, (lead_ns < 0) ? "behind" : "ahead of",
                             offset_ns, FINE_EDGE + step, low_ns);

    // Falls
    h.ring_edge_offset(FINE_EDGE + step, offset_ns * 1ns);
    if (lead_ns >= 0) begin
      atb_reset_falls();
      atb_fall = $realtime;
      #(lead_ns * 1ns);
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
    end else begin
      h.rst_ring_n = 1'b0;
      ring_fall    = $realtime;
      #(-lead_ns * 1ns);
      atb_reset_falls();
      atb_fall = $realtime;
    end

    // Releases
    #(atb_fall + low_ns * 1ns - $realtime);
    h.rst_atb_n = 1'b1;
    #(ring_fall + FINE_RING_LOW_NS * 1ns - $realtime);
    h.rst_ring_n = 1'b1;

    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();
    check_after_reset();
    trace_old_id();
  endtask

  // OLD_ATB_ID for the next fine round, written while the ring's reset
  // holds ENABLE 0 and the packet buffer is empty
  task automatic trace_old_id();
    h.write_atb_id(OLD_ATB_ID);
    h.ring_cycles(h.CONFIG_SETTLE);
    for (int c = 0; c < CELLS; c++) begin
      mark[c]          = h.stream[c].size();
      h.expected_id[c] = OLD_ATB_ID;
    end
    h.enable_trace();
    h.expect_restart(mark, RESTART_LIMIT, "CTRL was written with ENABLE 1 after the ring reset");
    for (int c = 0; c < CELLS; c++)
      restart_bytes[c] += h.stream[c].size() - mark[c];
  endtask

  // A ring reset alone, with tracing stopped and flushed, starts the edge
  // count of the first fine round
  task automatic start_fine();
    h.round_text = "ring reset before the fine rounds";
    h.write_both(h.REG_CTRL, h.CTRL_STOPPED);
    h.ring_cycles(h.CONFIG_SETTLE);
    h.flush_both();
    h.rst_ring_n = 1'b0;
    #(FINE_RING_LOW_NS * 1ns);
    h.rst_ring_n = 1'b1;
    h.ring_wake();
    h.ring_cycles(h.CONFIG_SETTLE);
    trace_old_id();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Rounds as in the core reset's bench, a new ATB_ID at odd release times
  // in the whole-ns rounds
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

    start_fine();
    for (int setting = 0; setting < FINE_SETTINGS; setting++)
      for (int step = 0; step < FINE_STEPS; step++)
        for (int phase = 0; phase < FINE_PHASES; phase++) begin
          fine_round(setting, step, FINE_FIRST_NS + phase * FINE_PHASE_NS);
          fine_rounds++;
        end

    h.round_text = "end";
    for (int c = 0; c < CELLS; c++)
      figures[c] = $sformatf("%0d beats, %0d bytes after the ATB resets, %0d bytes after re-enabling",
                             h.beats[c], after_reset[c], restart_bytes[c]);
    h.verdict("reset-ring-atb",
              $sformatf({"%0d rounds, rst_atb_n up %0d to %0d ns after rst_ring_n fell, and %0d fine rounds at ",
                         "%0d handshake steps: every beat after the ATB reset with the ATB_ID that the ring held ",
                         "after it, tracing back after each"},
                        rounds, FIRST_RELEASE_NS, LAST_RELEASE_NS, fine_rounds, FINE_STEPS),
              figures);
  end

  initial begin : watchdog
    #5ms;
    $display("CHECK reset-ring-atb FAIL kaval_dte, kaval_dte_b12: watchdog expired, %s, at %0.2f ns",
             h.round_text, $realtime);
    $error("reset-ring-atb bench timed out");
    $finish;
  end

endmodule
