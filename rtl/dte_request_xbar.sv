// ============================================================================
// dte_request_xbar.sv
// Slot to bank request crossbar
// ============================================================================

module dte_request_xbar
  import dte_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  slot_info_t [SLOTS-1:0]            slot_info,
  input  group_info_t                       group_info,
  output bank_request_t [NUM_BANKS-1:0]     bank_request,
  output logic                              sync,
  output logic                              group_valid
);

  logic [SLOTS-1:0]                     eligible;
  logic [NUM_BANKS-1:0][SLOTS-1:0]      claim;
  logic [NUM_BANKS-1:0]                 request_valid;
  bank_request_t [NUM_BANKS-1:0]        request_next;
  bank_request_t                        request_q [NUM_BANKS];
  logic [NUM_BANKS-1:0]                 valid_q;
  logic [NUM_BANKS-1:0]                 bank_clk;

  // ==========================================================================
  // Bank claims
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_info[slot].traced & ~slot_info[slot].conflicted;
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        claim[bank][slot] = eligible[slot] & (slot_info[slot].bank == BANK_SEL_BITS'(bank));
      end
      request_valid[bank] = |claim[bank];
    end
  end

  // Conflicts leave at most one claim per bank, so the select is an AND-OR
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      request_next[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (claim[bank][slot]) begin
          request_next[bank].slot           = request_next[bank].slot | 2'(slot);
          request_next[bank].row            = request_next[bank].row | slot_info[slot].row;
          request_next[bank].tag            = request_next[bank].tag | slot_info[slot].tag;
          request_next[bank].addr           = request_next[bank].addr | slot_info[slot].addr[LOW_BITS-1:0];
          request_next[bank].region         = request_next[bank].region | slot_info[slot].region;
          request_next[bank].region_matched = request_next[bank].region_matched | slot_info[slot].region_matched;
        end
      end
    end
  end

  // ==========================================================================
  // E2 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q     <= '0;
      sync        <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      valid_q     <= request_valid;
      sync        <= group_info.traced & group_info.sync;
      group_valid <= group_info.traced;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    bank_request_t held_q;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      held_q <= request_next[bank];
    end

    assign request_q[bank] = held_q;

  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_request[bank]       = request_q[bank];
      bank_request[bank].valid = valid_q[bank];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check_claim
    assert property (@(posedge clk) disable iff (!reset_n) $onehot0(claim[bank]))
      else $error("two slots claim one bank");
  end

endmodule
