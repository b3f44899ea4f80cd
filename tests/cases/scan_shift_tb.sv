// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH   = 100000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         scan_clk  = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  // The functional clocks are stopped and every other input is held low,
  // the resets included, which test_mode must override.
  logic [63:0]  atb_data;
  logic [2:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_valid;
  logic         atb_afready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  kaval_dte dut (
    .clk_core       (1'b0),
    .rst_core_n     (1'b0),
    .cmt_valid      (4'b0),
    .cmt_pc         (192'b0),
    .cmt_addr       (192'b0),
    .cmt_size       (12'b0),
    .cmt_store      (4'b0),
    .cmt_ctx        (16'b0),
    .clk_atb        (1'b0),
    .rst_atb_n      (1'b0),
    .atb_data       (atb_data),
    .atb_bytes      (atb_bytes),
    .atb_id         (atb_id),
    .atb_valid      (atb_valid),
    .atb_ready      (1'b0),
    .atb_afvalid    (1'b0),
    .atb_afready    (atb_afready),
    .clk_ring       (1'b0),
    .rst_ring_n     (1'b0),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Alternating bits, a walking one, a walking zero, then pseudo-random
  // bits, each placed differently per chain so that swapped or merged
  // chains show.
  function automatic bit pattern_bit(int chain, int index);
    bit [31:0] state;
    if (index < 32)
      return bit'((index + chain) % 2);
    if (index < 64)
      return index == 32 + 4 * chain;
    if (index < 96)
      return index != 64 + 4 * chain;
    if (index >= PATTERN_BITS)
      return 1'b0;
    state = 32'hACE1_0000 + 32'(chain);
    for (int k = 96; k <= index; k++)
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int length     [CHAINS];
  bit invert     [CHAINS];
  int compared   [CHAINS];
  int mismatches [CHAINS];

  initial begin : shift
    int longest;
    int cycles;
    int errors;

    errors  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $display("SHIFT ERROR no length given for chain %0d", chain);
        errors++;
      end
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        $display("SHIFT ERROR no inversion given for chain %0d", chain);
        errors++;
      end
      invert[chain] = value != 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SHIFT ERROR chain %0d length %0d out of range", chain, length[chain]);
        errors++;
      end
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end
    if (errors > 0)
      $finish;

    // Bit k enters on rising edge k+1, so before edge k+1 the chain output
    // shows bit k minus the chain length.
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, index) ^ invert[chain])) begin
            if (mismatches[chain] < 3)
              $display("SHIFT MISMATCH chain %0d cycle %0d bit %0d got %b", chain, cycle, index, scan_out[chain]);
            mismatches[chain]++;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT CHAIN %0d LENGTH %0d COMPARED %0d MISMATCHES %0d",
               chain, length[chain], compared[chain], mismatches[chain]);
    $display("SHIFT DONE CYCLES %0d PATTERN %0d", cycles, PATTERN_BITS);
    $finish;
  end

endmodule
