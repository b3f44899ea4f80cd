// ============================================================================
// dte_group_assembly.sv
// Packet prefix, header and compacted group records
// ============================================================================

module dte_group_assembly
  import dte_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  group_info_t              group,
  input  slot_record_t [SLOTS-1:0] records,
  output chunk_t                   chunk
);

  localparam int SYNC_BYTES    = 15;
  localparam int CONTEXT_BYTES = 4;
  localparam int PAIR_BYTES    = 2 * RECORD_BYTES;
  localparam int BODY_BYTES    = 1 + SLOTS * RECORD_BYTES;
  localparam int PAIR_BITS     = 8 * PAIR_BYTES;
  localparam int BODY_BITS     = 8 * BODY_BYTES;
  localparam int CHUNK_BITS    = 8 * CHUNK_BYTES;

  group_info_t                 group_held;
  logic                        group_valid;
  logic                        group_clk;

  logic [7:0]                  header;
  logic [PAIR_BITS-1:0]        pair_low;
  logic [PAIR_BITS-1:0]        pair_high;
  logic [3:0]                  high_offset;
  logic [BODY_BITS-1:0]        body;
  logic [5:0]                  record_length;
  logic [5:0]                  next_length;
  logic [CHUNK_BITS-1:0]       next_bytes;

  logic                        chunk_valid;
  logic                        chunk_resume;
  logic [5:0]                  chunk_length;
  logic [2:0]                  chunk_count;
  logic [CHUNK_BITS-1:0]       chunk_bytes;
  logic                        chunk_clk;

  // ==========================================================================
  // E6 group register
  // ==========================================================================

  // The group is one stage behind the records here, so it is taken at E5
  // and held beside the encoder registers.
  dte_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group.traced),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_held <= group;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group.traced;
    end
  end

  // ==========================================================================
  // Header and record compaction
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      header[2*slot +: 2] = records[slot].code;
    end
  end

  // Record bytes past each length are 0, so placed records merge by OR
  assign pair_low  = PAIR_BITS'(records[0].bytes) | (PAIR_BITS'(records[1].bytes) << (8 * records[0].length));
  assign pair_high = PAIR_BITS'(records[2].bytes) | (PAIR_BITS'(records[3].bytes) << (8 * records[2].length));

  assign high_offset = 4'd1 + 4'(records[0].length) + 4'(records[1].length);

  assign body = BODY_BITS'(header) |
                (BODY_BITS'(pair_low) << 8) |
                (BODY_BITS'(pair_high) << (8 * high_offset));

  assign record_length = 6'd1 +
                         6'(records[0].length) +
                         6'(records[1].length) +
                         6'(records[2].length) +
                         6'(records[3].length);

  // ==========================================================================
  // Sync or context prefix
  // ==========================================================================

  always_comb begin
    if (group_held.sync) begin
      next_length = record_length + 6'(SYNC_BYTES);
      next_bytes  = {body, group_held.ctx, group_held.opnum, 8'h80, 64'h0};
    end else if (group_held.context_change) begin
      next_length = record_length + 6'(CONTEXT_BYTES);
      next_bytes  = CHUNK_BITS'({body, group_held.ctx, 8'h01, 8'h00});
    end else begin
      next_length = record_length;
      next_bytes  = CHUNK_BITS'(body);
    end
  end

  // ==========================================================================
  // E7 chunk register
  // ==========================================================================

  dte_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_resume <= group_held.resume;
    chunk_length <= next_length;
    chunk_count  <= group_held.traced_count;
    chunk_bytes  <= next_bytes;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= group_valid;
    end
  end

  always_comb begin
    chunk.valid        = chunk_valid;
    chunk.resume       = chunk_resume;
    chunk.length       = chunk_length;
    chunk.traced_count = chunk_count;
    chunk.bytes        = chunk_bytes;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  traced_group_has_header : assert property (
    @(posedge clk) disable iff (!reset_n) group_valid |-> header != 8'h00
  ) else $error("traced group without a traced slot");

endmodule
