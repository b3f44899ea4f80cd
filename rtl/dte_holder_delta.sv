// ============================================================================
// dte_holder_delta.sv
// Holder-form delta of conflicted slots
// ============================================================================

module dte_holder_delta
  import dte_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        group_traced,
  input  slot_info_t [SLOTS-1:0]      slot_info,
  input  holder_select_t [SLOTS-1:0]  holder_select,
  output holder_record_t [SLOTS-1:0]  holder_record
);

  logic [SLOTS-1:1][ADDR_BITS-1:0]  holder_address;
  logic [SLOTS-1:1][ADDR_BITS-1:0]  difference;
  logic [SLOTS-1:1]                 scaled;
  logic [SLOTS-1:1][2:0]            shift;
  logic [SLOTS-1:1][ADDR_BITS-1:0]  delta;
  logic [SLOTS-1:1][ADDR_BITS-1:0]  flipped;
  logic [SLOTS-1:1][ADDR_BITS-1:0]  quiet;
  logic [SLOTS-1:1]                 fits_narrow;
  logic [SLOTS-1:1]                 fits_wide;
  holder_record_t [SLOTS-1:1]       record;
  holder_record_t [SLOTS-1:1]       record_q;
  logic                             record_clk;

  // ==========================================================================
  // Holder address
  // ==========================================================================

  // The holder is an earlier slot of the same group, so its address is
  // taken from its own slot of the delay line. Slot 0 is never conflicted.
  always_comb begin
    for (int slot = 1; slot < SLOTS; slot++) begin
      holder_address[slot] = '0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (holder_select[slot].slot == 2'(earlier)) begin
          holder_address[slot] = holder_address[slot] | slot_info[earlier].addr;
        end
      end
      difference[slot] = slot_info[slot].addr - holder_address[slot];
    end
  end

  // ==========================================================================
  // Scaling and fit
  // ==========================================================================

  // Scaling follows the delta encoder, and so do the quiet bits: the delta
  // fits k bits signed exactly when quiet[k-1+shift] is 1.
  always_comb begin
    for (int slot = 1; slot < SLOTS; slot++) begin
      case (slot_info[slot].size)
        3'd1:    scaled[slot] = ~difference[slot][0];
        3'd2:    scaled[slot] = ~|difference[slot][1:0];
        3'd3:    scaled[slot] = ~|difference[slot][2:0];
        3'd4:    scaled[slot] = ~|difference[slot][3:0];
        default: scaled[slot] = 1'b0;
      endcase

      shift[slot]   = scaled[slot] ? slot_info[slot].size : 3'd0;
      delta[slot]   = ADDR_BITS'($signed(difference[slot]) >>> shift[slot]);
      flipped[slot] = difference[slot] ^ {ADDR_BITS{difference[slot][ADDR_BITS-1]}};

      for (int j = 0; j < ADDR_BITS; j++) begin
        quiet[slot][j] = ~|(flipped[slot] >> j);
      end

      fits_narrow[slot] = quiet[slot][3 + int'(shift[slot])];
      fits_wide[slot]   = quiet[slot][HOLDER_BITS - 1 + int'(shift[slot])];
    end
  end

  always_comb begin
    for (int slot = 1; slot < SLOTS; slot++) begin
      record[slot].valid  = holder_select[slot].valid & fits_wide[slot];
      record[slot].wide   = ~fits_narrow[slot];
      record[slot].scaled = scaled[slot];
      record[slot].delta  = delta[slot][HOLDER_BITS-1:0];
    end
  end

  // ==========================================================================
  // E5 holder register
  // ==========================================================================

  dte_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (group_traced),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record;
  end

  assign holder_record = {record_q, holder_record_t'('0)};

endmodule
