// ============================================================================
// activity_dump.sv
// Activity of the workload bench over its sustained full load
// ============================================================================

`timescale 1ns/1ps

module activity_dump;

  kaval_dte_tb bench ();

  // The window opens once all four slots have been valid for the warm-up
  // count of clk_core cycles in a row, and closes after the window count or
  // at the first cycle with a slot empty, whichever comes first.
  initial begin : window
    int    warm_up;
    int    window_cycles;
    int    full;
    int    cycles;
    string dump_file;
    real   window_start;

    if (!$value$plusargs("warm_up=%d", warm_up))
      warm_up = 500;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "workload.saif";

    full = 0;
    while (full < warm_up) begin
      @(posedge bench.dut.clk_core);
      full = (bench.dut.cmt_valid === 4'hf) ? full + 1 : 0;
    end

    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    cycles = 0;
    while (cycles < window_cycles) begin
      @(posedge bench.dut.clk_core);
      if (bench.dut.cmt_valid !== 4'hf)
        break;
      cycles++;
    end
    $display("ACTIVITY WINDOW START %0.3f END %0.3f NS CYCLES %0d", window_start, $realtime, cycles);
    $finish;
  end

endmodule
