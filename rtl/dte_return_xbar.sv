// ============================================================================
// dte_return_xbar.sv
// Bank result return crossbar to the slots
// ============================================================================

module dte_return_xbar
  import dte_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                group_traced,
  input  logic [SLOTS-1:0][BANK_SEL_BITS-1:0] slot_bank,
  input  logic [SLOTS-1:0]                    slot_traced,
  input  logic [SLOTS-1:0]                    slot_conflicted,
  input  bank_result_t [NUM_BANKS-1:0]        bank_results,
  output slot_result_t [SLOTS-1:0]            slot_results
);

  slot_result_t [NUM_BANKS-1:0] bank_fields;
  slot_result_t [SLOTS-1:0]     selected;
  logic         [SLOTS-1:0]     owner;
  logic                         result_clk;

  // ==========================================================================
  // Bank select per slot
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_fields[bank].tag_hit       = bank_results[bank].tag_hit;
      bank_fields[bank].predicted     = bank_results[bank].predicted;
      bank_fields[bank].predicted_low = bank_results[bank].predicted_low;
      bank_fields[bank].entry_region  = bank_results[bank].entry_region;
    end
  end

  // A conflicted or untraced slot selects no bank and so returns all zeros
  assign owner = slot_traced & ~slot_conflicted;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected[slot] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (owner[slot] && slot_bank[slot] == BANK_SEL_BITS'(bank)) begin
          selected[slot] = selected[slot] | bank_fields[bank];
        end
      end
    end
  end

  // ==========================================================================
  // E5 result register
  // ==========================================================================

  dte_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (group_traced),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    slot_results <= selected;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_owner_check
    owner_has_result : assert property (
      @(posedge clk) owner[slot] |->
        (int'(slot_bank[slot]) < NUM_BANKS) &&
        bank_results[slot_bank[slot]].valid &&
        bank_results[slot_bank[slot]].slot == 2'(slot)
    ) else $error("slot without its own bank result");
  end

endmodule
