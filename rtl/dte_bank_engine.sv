// ============================================================================
// dte_bank_engine.sv
// Stride-table bank engine with write bypass
// ============================================================================

module dte_bank_engine
  import dte_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  bank_request_t request,
  input  logic          sync,
  output bank_result_t  result
);

  localparam int ROWS       = 1 << ROW_BITS;
  localparam int GROUP_BITS = 3;
  localparam int GROUP_ROWS = 1 << GROUP_BITS;
  localparam int ROW_GROUPS = ROWS / GROUP_ROWS;
  localparam int ENTRY_BITS = TAG_BITS + LOW_BITS + STRIDE_BITS + CONF_BITS;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Valid and region bits
  logic [ROWS-1:0]                  stored_valid;
  logic [ROWS-1:0][REGION_BITS-1:0] stored_region;

  // Macro read word
  table_entry_t                     read_entry;

  // E3 lookup register
  logic                             lookup_clk;
  logic                             lookup_valid;
  logic [1:0]                       lookup_slot;
  logic [ROW_BITS-1:0]              lookup_row;
  logic [TAG_BITS-1:0]              lookup_tag;
  logic [LOW_BITS-1:0]              lookup_addr;
  logic [REGION_BITS-1:0]           lookup_region;
  logic                             lookup_region_matched;
  logic                             lookup_use_newest;
  logic                             lookup_use_previous;
  logic                             lookup_use_stored;
  logic                             lookup_stored_valid;
  logic [REGION_BITS-1:0]           lookup_stored_region;

  // Bypass row compares
  logic                             newest_match;
  logic                             previous_match;

  // Selected entry
  table_entry_t                     selected_entry;
  logic                             selected_valid;
  logic [REGION_BITS-1:0]           selected_region;

  // Lookup and update
  logic [LOW_BITS-1:0]              stride_extended;
  logic                             stride_match;
  logic [LOW_BITS-1:0]              difference;
  logic                             difference_fits;
  logic                             tag_hit;
  logic                             predicted;
  logic [LOW_BITS-1:0]              predicted_low;
  table_entry_t                     update_entry;

  // E4 result and write registers
  logic                             update_clk;
  logic                             result_valid;
  logic [1:0]                       result_slot;
  logic                             result_tag_hit;
  logic                             result_predicted;
  logic [LOW_BITS-1:0]              result_predicted_low;
  logic [REGION_BITS-1:0]           result_entry_region;
  logic                             newest_valid;
  logic [ROW_BITS-1:0]              newest_row;
  table_entry_t                     newest_entry;
  logic [REGION_BITS-1:0]           newest_region;

  // E5 previous write register
  logic                             previous_clk;
  table_entry_t                     previous_entry;
  logic [REGION_BITS-1:0]           previous_region;

  // ==========================================================================
  // Table macro
  // ==========================================================================

  // The E2 request reads the macro directly, and the write register of the
  // E4 result writes it at E5.
  dte_table_ram u_table_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (request.valid),
    .read_row     (request.row),
    .read_data    (read_entry),
    .write_enable (newest_valid),
    .write_row    (newest_row),
    .write_data   (newest_entry)
  );

  // ==========================================================================
  // Valid and region bits by row group
  // ==========================================================================

  // A sync clears every valid bit and wins over the write at the same edge.
  // The write lands at E5 like the macro write, so the E2 read of these bits
  // misses the same two writes as the macro and the same bypass covers them.
  for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_row_group
    logic group_write;
    logic group_enable;
    logic group_clk;

    // Reset opens the gate, so that the synchronous clear reaches the bits.
    assign group_write  = newest_valid & (newest_row[ROW_BITS-1:GROUP_BITS] == group);
    assign group_enable = group_write | sync | ~reset_n;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar offset = 0; offset < GROUP_ROWS; offset++) begin : g_row
      logic                   row_write;
      logic                   row_valid;
      logic [REGION_BITS-1:0] row_region;

      assign row_write = group_write & (newest_row[GROUP_BITS-1:0] == offset);

      always_ff @(posedge group_clk) begin
        if (!reset_n) begin
          row_valid <= 1'b0;
        end
        else if (sync) begin
          row_valid <= 1'b0;
        end
        else if (row_write) begin
          row_valid <= 1'b1;
        end
      end

      always_ff @(posedge group_clk) begin
        if (row_write) begin
          row_region <= newest_region;
        end
      end

      assign stored_valid[group*GROUP_ROWS+offset]  = row_valid;
      assign stored_region[group*GROUP_ROWS+offset] = row_region;
    end
  end

  // ==========================================================================
  // E2 request stage
  // ==========================================================================

  // Bypass row compares
  // The group now in lookup becomes the newest write at E3, and the newest
  // write becomes the previous one. A sync group sees no bypass and no valid bit.
  assign newest_match   = lookup_valid & (lookup_row == request.row);
  assign previous_match = newest_valid & (newest_row == request.row);

  dte_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (request.valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= request.valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_slot           <= request.slot;
    lookup_row            <= request.row;
    lookup_tag            <= request.tag;
    lookup_addr           <= request.addr;
    lookup_region         <= request.region;
    lookup_region_matched <= request.region_matched;
    lookup_use_newest     <= newest_match & ~sync;
    lookup_use_previous   <= previous_match & ~newest_match & ~sync;
    lookup_use_stored     <= (~newest_match & ~previous_match) | sync;
    lookup_stored_valid   <= stored_valid[request.row] & ~sync;
    lookup_stored_region  <= stored_region[request.row];
  end

  // ==========================================================================
  // E3 lookup and update
  // ==========================================================================

  // Entry select
  // The selects are one-hot from E2, so the macro word passes one AND-OR level.
  assign selected_entry  = ({ENTRY_BITS{lookup_use_newest}}   & newest_entry)
                         | ({ENTRY_BITS{lookup_use_previous}} & previous_entry)
                         | ({ENTRY_BITS{lookup_use_stored}}   & read_entry);
  assign selected_valid  = lookup_use_newest | lookup_use_previous | lookup_stored_valid;
  assign selected_region = ({REGION_BITS{lookup_use_newest}}   & newest_region)
                         | ({REGION_BITS{lookup_use_previous}} & previous_region)
                         | ({REGION_BITS{lookup_use_stored}}   & lookup_stored_region);

  // Prediction
  assign stride_extended = {{(LOW_BITS-STRIDE_BITS){selected_entry.stride[STRIDE_BITS-1]}}, selected_entry.stride};
  assign difference      = lookup_addr - selected_entry.addr;
  assign difference_fits = (&difference[LOW_BITS-1:STRIDE_BITS-1]) | ~(|difference[LOW_BITS-1:STRIDE_BITS-1]);
  assign stride_match    = (difference == stride_extended);
  assign tag_hit         = selected_valid & (selected_entry.tag == lookup_tag);
  assign predicted       = tag_hit & lookup_region_matched & (selected_region == lookup_region) & stride_match;
  assign predicted_low   = selected_entry.addr + stride_extended;

  // New entry
  // A predicted entry has a difference equal to its stride, so the stride
  // training of a confidence of 0 needs no prediction term.
  always_comb begin
    update_entry.tag  = lookup_tag;
    update_entry.addr = lookup_addr;

    if (!tag_hit) begin
      update_entry.stride = '0;
    end
    else if (selected_entry.conf != '0) begin
      update_entry.stride = selected_entry.stride;
    end
    else if (difference_fits) begin
      update_entry.stride = difference[STRIDE_BITS-1:0];
    end
    else begin
      update_entry.stride = '0;
    end

    if (!tag_hit) begin
      update_entry.conf = '0;
    end
    else if (predicted) begin
      update_entry.conf = (selected_entry.conf == '1) ? selected_entry.conf : selected_entry.conf + 1'b1;
    end
    else if (selected_entry.conf != '0) begin
      update_entry.conf = selected_entry.conf - 1'b1;
    end
    else begin
      update_entry.conf = '0;
    end
  end

  // ==========================================================================
  // E4 result and write registers
  // ==========================================================================

  dte_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // A sync now at E2 cancels the write of the group leaving lookup.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      newest_valid <= 1'b0;
    end
    else begin
      result_valid <= lookup_valid;
      newest_valid <= lookup_valid & ~sync;
    end
  end

  always_ff @(posedge update_clk) begin
    result_slot          <= lookup_slot;
    result_tag_hit       <= tag_hit;
    result_predicted     <= predicted;
    result_predicted_low <= predicted_low;
    result_entry_region  <= selected_region;
    newest_row           <= lookup_row;
    newest_entry         <= update_entry;
    newest_region        <= lookup_region;
  end

  always_comb begin
    result.valid         = result_valid;
    result.slot          = result_slot;
    result.tag_hit       = result_tag_hit;
    result.predicted     = result_predicted;
    result.predicted_low = result_predicted_low;
    result.entry_region  = result_entry_region;
  end

  // ==========================================================================
  // E5 previous write register
  // ==========================================================================

  // The previous register needs no valid bit of its own. Its select is made at
  // E2 from the newest valid bit, which the sync has already cancelled.

  dte_clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (newest_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_entry  <= newest_entry;
    previous_region <= newest_region;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Sync boundary
  sync_lookup_invalid: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && $past(sync) |-> !selected_valid
  ) else $error("lookup of a sync group saw a valid entry");

  sync_clears_valid: assert property (
    @(posedge clk) disable iff (!reset_n)
    $past(sync) |-> (stored_valid == '0) && !newest_valid
  ) else $error("valid bits or pending write left set after a sync");

  sync_empties_previous: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && $past(sync, 2) |-> !lookup_use_previous
  ) else $error("previous bypass used across a sync");

  // Bypass choice against the macro's read and write rows
  entry_select_one_hot: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid |-> $onehot({lookup_use_newest, lookup_use_previous, lookup_use_stored})
  ) else $error("entry select not one-hot");

  newest_bypass_taken: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && newest_valid && (newest_row == lookup_row) |-> lookup_use_newest
  ) else $error("pending write of the looked-up row not bypassed");

  newest_bypass_row: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && lookup_use_newest |-> newest_valid && (newest_row == lookup_row) && !lookup_use_previous
  ) else $error("newest bypass taken for another row");

  previous_bypass_taken: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && !$past(sync) && $past(newest_valid) && ($past(newest_row) == lookup_row) && !lookup_use_newest
    |-> lookup_use_previous
  ) else $error("macro word read at the edge of its write was used");

  previous_bypass_row: assert property (
    @(posedge clk) disable iff (!reset_n)
    lookup_valid && lookup_use_previous |-> $past(newest_valid) && ($past(newest_row) == lookup_row)
  ) else $error("previous bypass taken for another row");

endmodule
