// ============================================================================
// dte_delta_encoder.sv
// Per-slot code and delta or long record
// ============================================================================

module dte_delta_encoder
  import dte_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           group_traced,
  input  slot_info_t     slot_info,
  input  slot_result_t   slot_result,
  input  holder_record_t holder_record,
  output slot_record_t   slot_record
);

  localparam int SHORT_MAX = 5;

  logic [7:0]                   base_high;
  logic [ADDR_BITS-1:0]         base;
  logic [ADDR_BITS-1:0]         difference;
  logic                         scaled;
  logic [2:0]                   shift;
  logic [ADDR_BITS-1:0]         delta;
  logic [ADDR_BITS-1:0]         flipped;
  logic [ADDR_BITS-1:0]         quiet;
  logic [SHORT_MAX-1:0]         fits;
  logic                         long_record;
  logic [2:0]                   short_length;
  logic [RECORD_BYTES*8-1:0]    short_bytes;
  logic [2:0]                   base_length;
  logic [2:0]                   holder_length;
  logic                         holder_taken;
  logic [15:0]                  holder_bytes;
  slot_record_t                 record;
  logic                         record_clk;

  // ==========================================================================
  // Base address
  // ==========================================================================

  // The return crossbar clears tag_hit and predicted for a conflicted slot
  assign base_high = slot_info.snapshot[slot_result.entry_region*8 +: 8];
  assign base      = slot_result.tag_hit ? {base_high, slot_result.predicted_low} : slot_info.miss_base;

  assign difference = slot_info.addr - base;

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // Reserved size codes 5 to 7 fall to the default and stay unscaled
  always_comb begin
    case (slot_info.size)
      3'd1:    scaled = ~difference[0];
      3'd2:    scaled = ~|difference[1:0];
      3'd3:    scaled = ~|difference[2:0];
      3'd4:    scaled = ~|difference[3:0];
      default: scaled = 1'b0;
    endcase
  end

  assign shift = scaled ? slot_info.size : 3'd0;
  assign delta = ADDR_BITS'($signed(difference) >>> shift);

  // ==========================================================================
  // Record length
  // ==========================================================================

  // quiet[j] is 1 when difference bits 47:j all equal its sign, so the
  // delta fits k bits signed exactly when quiet[k-1+shift] is 1.
  assign flipped = difference ^ {ADDR_BITS{difference[ADDR_BITS-1]}};

  always_comb begin
    for (int j = 0; j < ADDR_BITS; j++) begin
      quiet[j] = ~|(flipped >> j);
    end
  end

  always_comb begin
    for (int m = 0; m < SHORT_MAX; m++) begin
      fits[m] = quiet[8*m + 3 + int'(shift)];
    end
  end

  assign long_record = ~fits[SHORT_MAX-1];

  always_comb begin
    if (fits[0]) begin
      short_length = 3'd1;
    end else if (fits[1]) begin
      short_length = 3'd2;
    end else if (fits[2]) begin
      short_length = 3'd3;
    end else if (fits[3]) begin
      short_length = 3'd4;
    end else begin
      short_length = 3'd5;
    end
  end

  // ==========================================================================
  // Record bytes
  // ==========================================================================

  // Bytes past the record length stay 0, which group assembly relies on
  always_comb begin
    short_bytes      = '0;
    short_bytes[7:0] = {delta[3:0], scaled, short_length};
    for (int m = 1; m < SHORT_MAX; m++) begin
      if (short_length > 3'(m)) begin
        short_bytes[8*m +: 8] = delta[8*m-4 +: 8];
      end
    end
  end

  // ==========================================================================
  // Holder form
  // ==========================================================================

  // The holder form wins only when strictly shorter, so a tie sends the
  // record from the base.
  assign base_length   = long_record ? 3'(RECORD_BYTES) : short_length;
  assign holder_length = holder_record.wide ? 3'd2 : 3'd1;
  assign holder_taken  = holder_record.valid & (holder_length < base_length);

  always_comb begin
    holder_bytes = '0;
    if (holder_record.wide) begin
      holder_bytes[7:0]  = {holder_record.delta[3:0], holder_record.scaled, LENGTH_HOLDER_WIDE};
      holder_bytes[15:8] = holder_record.delta[11:4];
    end else begin
      holder_bytes[7:0]  = {holder_record.delta[3:0], holder_record.scaled, LENGTH_HOLDER_NARROW};
    end
  end

  // ==========================================================================
  // Slot record
  // ==========================================================================

  always_comb begin
    record = '0;
    if (!slot_info.traced) begin
      record.code = CODE_NONE;
    end else if (slot_result.predicted) begin
      record.code = CODE_PREDICTED;
    end else if (holder_taken) begin
      record.code   = CODE_DELTA;
      record.length = holder_length;
      record.bytes  = (RECORD_BYTES*8)'(holder_bytes);
    end else if (long_record) begin
      record.code   = CODE_LONG;
      record.length = 3'(RECORD_BYTES);
      record.bytes  = difference;
    end else begin
      record.code   = CODE_DELTA;
      record.length = short_length;
      record.bytes  = short_bytes;
    end
  end

  // ==========================================================================
  // E6 record register
  // ==========================================================================

  dte_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (group_traced),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    slot_record <= record;
  end

endmodule
