// ============================================================================
// reset_atb_resume_tb.sv
// ATB reset while a resume mark is pending
// ============================================================================

`timescale 1ns/1ps

module reset_atb_resume_tb;

  localparam int        CELLS         = 2;
  localparam bit [6:0]  TRACE_ATB_ID  = 7'h2a;
  localparam bit [15:0] SYNC_INTERVAL = 16'h0400;
  localparam int        HEAVY_CYCLES  = 400;
  localparam int        RESUME_CYCLES = 600;
  localparam int        LIGHT_CYCLES  = 400;
  localparam int        DRAIN_CYCLES  = 300;
  localparam int        LAST_START    = 40;

  reset_harness h ();

  int rounds         = 0;
  int groups_checked [CELLS] = '{default: 0};
  int bytes_checked  [CELLS] = '{default: 0};

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Overflow, then a resume with its mark left pending
  task automatic leave_mark_pending();
    h.ready_wanted = 1'b0;
    h.traffic_heavy();
    h.core_cycles(HEAVY_CYCLES);
    h.traffic_off();
    h.ready_wanted = 1'b1;
    h.core_cycles(RESUME_CYCLES);
    h.flush_both();
    h.core_cycles(20);
  endtask

  // ATB reset, then light traffic after start_cycles
  task automatic atb_reset_then_traffic(int low_cycles, int start_cycles, output int mark[CELLS]);
    h.core_quarter();
    h.rst_atb_n = 1'b0;
    for (int c = 0; c < CELLS; c++)
      mark[c] = h.stream[c].size();
    repeat (low_cycles)
      @(posedge h.clk_core);
    #0.1;
    if (start_cycles == 0)
      h.traffic_light();
    #0.15;
    h.rst_atb_n = 1'b1;
    for (int k = 1; k <= start_cycles; k++) begin
      @(posedge h.clk_core);
      #0.1;
      if (k == start_cycles)
        h.traffic_light();
    end
    h.core_cycles(LIGHT_CYCLES);
    h.traffic_off();
    h.core_cycles(DRAIN_CYCLES);
    h.flush_both();
  endtask

  // One sync, ahead of the first traced group. An overflow in the light
  // traffic would bring a sync of its own, so it fails the round too.
  task automatic check_one_sync(int mark[CELLS]);
    for (int c = 0; c < CELLS; c++) begin
      int    syncs;
      int    overflows;
      int    groups;
      int    first_sync;
      int    second_sync;
      string broken;
      broken = h.walk_stream(c, mark[c], syncs, overflows, groups, first_sync, second_sync);
      h.check_zero_runs(c, mark[c]);
      if (broken != "")
        h.fail(c, $sformatf("stream after the ATB reset: %s", broken));
      else if (groups == 0)
        h.fail(c, "no traced group after the ATB reset");
      else if (overflows > 0)
        h.fail(c, $sformatf("%0d overflow packets in the light traffic after the ATB reset", overflows));
      else if (syncs != 1)
        h.fail(c, $sformatf("%0d sync packets after the ATB reset, one expected, the second after %0d traced groups",
                            syncs, second_sync));
      else if (first_sync != 0)
        h.fail(c, $sformatf("stream after the ATB reset starts %0d bytes before its sync packet", first_sync));
      groups_checked[c] += groups;
      bytes_checked[c]  += h.stream[c].size() - mark[c];
    end
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================

  task automatic resume_round(int start_cycles);
    int mark [CELLS];
    int low_cycles;
    low_cycles   = 8 + rounds % 5;
    h.round_text = $sformatf("round %0d (traffic %0d clk_core cycles after rst_atb_n rose, low %0d cycles)",
                             rounds, start_cycles, low_cycles);
    leave_mark_pending();
    atb_reset_then_traffic(low_cycles, start_cycles, mark);
    check_one_sync(mark);
  endtask

  // Core reset's mark left pending, then an ATB reset
  task automatic core_then_atb_round();
    int mark [CELLS];
    h.round_text = $sformatf("round %0d (core reset, its mark left pending with no traffic, then an ATB reset)",
                             rounds);
    h.traffic_light();
    h.core_cycles(LIGHT_CYCLES);
    h.traffic_off();
    h.core_cycles(DRAIN_CYCLES);
    h.flush_both();

    h.core_quarter();
    h.rst_core_n = 1'b0;
    h.core_cycles(10);
    #0.25;
    h.rst_core_n = 1'b1;
    h.ring_cycles(2 * h.CONFIG_SETTLE);

    atb_reset_then_traffic(10, 4, mark);
    check_one_sync(mark);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string figures [CELLS];

    h.power_up();
    h.write_sync_interval(SYNC_INTERVAL);
    h.trace_with(TRACE_ATB_ID);

    for (int start = 0; start <= LAST_START; start++) begin
      resume_round(start);
      rounds++;
    end
    core_then_atb_round();
    rounds++;

    h.round_text = "end";
    for (int c = 0; c < CELLS; c++)
      figures[c] = $sformatf("%0d beats, %0d bytes and %0d traced groups checked after the ATB resets",
                             h.beats[c], bytes_checked[c], groups_checked[c]);
    h.verdict("reset-atb-resume",
              $sformatf({"%0d rounds, traffic 0 to %0d clk_core cycles after an ATB reset with a resume mark ",
                         "pending, and a core reset's mark pending at an ATB reset: one sync, ahead of the ",
                         "first traced group, each time"},
                        rounds, LAST_START),
              figures);
  end

  initial begin : watchdog
    #400us;
    $display("CHECK reset-atb-resume FAIL kaval_dte, kaval_dte_b12: watchdog expired, %s, at %0.2f ns",
             h.round_text, $realtime);
    $error("reset-atb-resume bench timed out");
    $finish;
  end

endmodule
