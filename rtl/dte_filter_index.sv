// ============================================================================
// dte_filter_index.sv
// Filter, table index, region lookup and sync marking
// ============================================================================

module dte_filter_index
  import dte_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  core_config_t                core_config,
  input  logic                        resume_request,
  input  commit_slot_t [SLOTS-1:0]    capture_slots,
  input  logic [CTX_BITS-1:0]         capture_ctx,
  output slot_info_t [SLOTS-1:0]      slot_info,
  output holder_select_t [SLOTS-1:0]  holder_select,
  output group_info_t                 group_info
);

  localparam int   WORD_BITS          = 16;
  localparam int   QUOTIENT_BITS      = 14;
  localparam int   LOW_QUOTIENT_BITS  = 6;
  localparam logic FOLD_TAG           = (NUM_BANKS < 8);

  // ==========================================================================
  // Division tables
  // ==========================================================================

  // The word index is split into two bytes. Each byte has a table of its
  // quotient and residue, and a residue sum of NUM_BANKS or more carries one
  // into the quotient. The tables are shallower and smaller than a multiply
  // by the reciprocal.
  typedef logic [QUOTIENT_BITS-1:0]  high_quotient_t [256];
  typedef logic [LOW_QUOTIENT_BITS-1:0]   low_quotient_t  [256];
  typedef logic [BANK_SEL_BITS-1:0]  residue_t       [256];

  function automatic high_quotient_t high_quotient_table();
    for (int value = 0; value < 256; value++) begin
      high_quotient_table[value] = QUOTIENT_BITS'((value * 256) / NUM_BANKS);
    end
  endfunction

  function automatic residue_t high_residue_table();
    for (int value = 0; value < 256; value++) begin
      high_residue_table[value] = BANK_SEL_BITS'((value * 256) % NUM_BANKS);
    end
  endfunction

  function automatic low_quotient_t low_quotient_table();
    for (int value = 0; value < 256; value++) begin
      low_quotient_table[value] = LOW_QUOTIENT_BITS'(value / NUM_BANKS);
    end
  endfunction

  function automatic residue_t low_residue_table();
    for (int value = 0; value < 256; value++) begin
      low_residue_table[value] = BANK_SEL_BITS'(value % NUM_BANKS);
    end
  endfunction

  localparam high_quotient_t  HIGH_QUOTIENT  = high_quotient_table();
  localparam residue_t        HIGH_RESIDUE   = high_residue_table();
  localparam low_quotient_t   LOW_QUOTIENT   = low_quotient_table();
  localparam residue_t        LOW_RESIDUE    = low_residue_table();

  // ==========================================================================
  // Stage E1a: filter and index
  // ==========================================================================

  logic                                          context_match;
  logic [SLOTS-1:0]                              kind_enabled;
  logic [SLOTS-1:0]                              traced_next;
  logic [2:0]                                    traced_count_next;
  logic [SLOTS-1:0][WORD_BITS-1:0]               word_index;
  logic [SLOTS-1:0][BANK_SEL_BITS:0]             residue_sum;
  logic [SLOTS-1:0]                              residue_carry;
  logic [SLOTS-1:0][QUOTIENT_BITS-1:0]           quotient;
  logic [SLOTS-1:0][BANK_SEL_BITS-1:0]           bank_next;
  logic [SLOTS-1:0][ROW_BITS-1:0]                row_next;
  logic [SLOTS-1:0][TAG_BITS-1:0]                tag_next;
  logic [SLOTS-1:0][2:0]                         size_next;
  logic                                          any_valid;

  assign context_match = ((capture_ctx ^ core_config.ctx_match) & core_config.ctx_mask) == '0;

  always_comb begin
    traced_count_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      kind_enabled[slot] = capture_slots[slot].store ? core_config.store_enable : core_config.load_enable;
      traced_next[slot]  = core_config.enable & capture_slots[slot].valid & kind_enabled[slot] & context_match;
      traced_count_next  = traced_count_next + 3'(traced_next[slot]);
    end
  end

  // Bank, row and tag
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_index[slot]    = capture_slots[slot].pc[WORD_BITS+1:2];
      residue_sum[slot]   = HIGH_RESIDUE[word_index[slot][15:8]] + LOW_RESIDUE[word_index[slot][7:0]];
      residue_carry[slot] = residue_sum[slot] >= (BANK_SEL_BITS+1)'(NUM_BANKS);
      quotient[slot]      = HIGH_QUOTIENT[word_index[slot][15:8]] + QUOTIENT_BITS'(LOW_QUOTIENT[word_index[slot][7:0]]) + QUOTIENT_BITS'(residue_carry[slot]);
      if (residue_carry[slot]) begin
        bank_next[slot] = BANK_SEL_BITS'(residue_sum[slot] - (BANK_SEL_BITS+1)'(NUM_BANKS));
      end else begin
        bank_next[slot] = residue_sum[slot][BANK_SEL_BITS-1:0];
      end
      row_next[slot]      = quotient[slot][ROW_BITS-1:0];
      tag_next[slot]      = quotient[slot][ROW_BITS +: TAG_BITS] ^ TAG_BITS'(FOLD_TAG & quotient[slot][QUOTIENT_BITS-1]);
    end
  end

  // Reserved size codes
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      size_next[slot] = (capture_slots[slot].size > 3'd4) ? 3'd0 : capture_slots[slot].size;
    end
  end

  // --------------------------------------------------------------------------
  // E1a registers
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                        traced_a;
  logic                                    group_traced_a;
  logic                                    enable_off_a;
  logic                                    epoch_seen;
  logic                                    epoch_changed_a;
  logic [ADDR_BITS-1:0]                    addr_a [SLOTS];
  logic [SLOTS-1:0]                        store_a;
  logic [2:0]                              size_a [SLOTS];
  logic [BANK_SEL_BITS-1:0]                bank_a [SLOTS];
  logic [ROW_BITS-1:0]                     row_a [SLOTS];
  logic [TAG_BITS-1:0]                     tag_a [SLOTS];
  logic [CTX_BITS-1:0]                     ctx_a;
  logic [2:0]                              traced_count_a;
  logic [SLOTS-1:0]                        slot_a_clk;
  logic                                    group_a_clk;

  // An epoch change travels with the group that first sees it, because that
  // group may itself be traced when ENABLE was off too briefly to arrive.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      traced_a        <= '0;
      group_traced_a  <= 1'b0;
      enable_off_a    <= 1'b1;
      epoch_seen      <= CORE_CONFIG_RESET.enable_epoch;
      epoch_changed_a <= 1'b0;
    end else begin
      traced_a        <= traced_next;
      group_traced_a  <= |traced_next;
      enable_off_a    <= ~core_config.enable;
      epoch_seen      <= core_config.enable_epoch;
      epoch_changed_a <= core_config.enable_epoch ^ epoch_seen;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_a

    logic [ADDR_BITS-1:0]       addr_q;
    logic                       store_q;
    logic [2:0]                 size_q;
    logic [BANK_SEL_BITS-1:0]   bank_q;
    logic [ROW_BITS-1:0]        row_q;
    logic [TAG_BITS-1:0]        tag_q;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_slots[slot].valid),
      .test_enable (scan_en),
      .gated_clk   (slot_a_clk[slot])
    );

    always_ff @(posedge slot_a_clk[slot]) begin
      addr_q  <= capture_slots[slot].addr;
      store_q <= capture_slots[slot].store;
      size_q  <= size_next[slot];
      bank_q <= bank_next[slot];
      row_q  <= row_next[slot];
      tag_q  <= tag_next[slot];
    end

    assign addr_a[slot]  = addr_q;
    assign store_a[slot] = store_q;
    assign size_a[slot]  = size_q;
    assign bank_a[slot] = bank_q;
    assign row_a[slot]  = row_q;
    assign tag_a[slot]  = tag_q;

  end

  always_comb begin
    any_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      any_valid = any_valid | capture_slots[slot].valid;
    end
  end

  dte_clock_gate u_group_a_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (group_a_clk)
  );

  always_ff @(posedge group_a_clk) begin
    ctx_a          <= capture_ctx;
    traced_count_a <= traced_count_next;
  end

  // ==========================================================================
  // Stage E1: group state
  // ==========================================================================

  logic [REGIONS-1:0][7:0]          region_byte;
  logic [REGIONS-1:0]               region_valid;
  logic [REGION_BITS-1:0]           region_pointer;
  logic [ADDR_BITS-1:0]             previous_load;
  logic [ADDR_BITS-1:0]             previous_store;
  logic [OPNUM_BITS-1:0]            operation_number;
  logic [15:0]                      interval_count;
  logic [CTX_BITS-1:0]              sync_context;
  logic                             restart_pending;
  logic                             resume_pending;

  // --------------------------------------------------------------------------
  // Sync marking
  // --------------------------------------------------------------------------

  logic                             interval_due;
  logic                             restart;
  logic                             mark;
  logic                             resume_mark;
  logic                             context_change;
  logic [OPNUM_BITS-1:0]            first_operation;

  assign restart         = restart_pending | epoch_changed_a;
  assign mark            = group_traced_a & (restart | resume_pending | interval_due);
  assign resume_mark     = mark & resume_pending;
  assign context_change  = ~mark & (ctx_a != sync_context);
  assign first_operation = restart ? '0 : operation_number;

  // --------------------------------------------------------------------------
  // Region lookup in slot order
  // --------------------------------------------------------------------------

  // The allocation chain runs on compares made from registers: each slot is
  // matched against the registers as the group found them and against the
  // bytes of earlier allocating slots, so only a few gates per slot are serial.
  logic [SLOTS-1:0][7:0]                   upper;
  logic [REGIONS-1:0]                      start_valid;
  logic [REGION_BITS-1:0]                  start_pointer;
  logic [SLOTS-1:0][REGIONS-1:0]           kept_hit;
  logic [SLOTS-1:0][REGIONS-1:0]           distance_hit;
  logic [SLOTS-1:0][SLOTS-1:0]             upper_equal;
  logic [REGIONS-2:0]                      taken;
  logic [SLOTS-1:0]                        earlier_match;
  logic [SLOTS-1:0]                        kept_match;
  logic [SLOTS-1:0]                        allocate;
  logic [SLOTS-1:0]                        region_matched;
  logic [SLOTS:0][REGION_BITS-1:0]         pointer_at;

  always_comb begin
    start_pointer = mark ? '0 : region_pointer;
    for (int index = 0; index < REGIONS; index++) begin
      start_valid[index] = region_valid[index] & ~mark;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      upper[slot] = addr_a[slot][ADDR_BITS-1 -: 8];
    end

    // Compares from registers
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < REGIONS; index++) begin
        kept_hit[slot][index] = start_valid[index] & (upper[slot] == region_byte[index]);
      end
      // A marked group has no hits, so the stored pointer can order them
      for (int distance = 0; distance < REGIONS; distance++) begin
        distance_hit[slot][distance] = kept_hit[slot][REGION_BITS'(region_pointer + distance)];
      end
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        upper_equal[slot][earlier] = (earlier < slot) & (upper[slot] == upper[earlier]);
      end
    end

    // Allocation chain, taken[d] set once more than d registers were taken
    taken         = '0;
    allocate      = '0;
    pointer_at[0] = start_pointer;
    for (int slot = 0; slot < SLOTS; slot++) begin
      earlier_match[slot] = |(allocate & upper_equal[slot]);
      kept_match[slot]    = distance_hit[slot][REGIONS-1];
      for (int distance = 0; distance < REGIONS - 1; distance++) begin
        kept_match[slot] = kept_match[slot] | (distance_hit[slot][distance] & ~taken[distance]);
      end
      region_matched[slot] = traced_a[slot] & (earlier_match[slot] | kept_match[slot]);
      allocate[slot]       = traced_a[slot] & ~(earlier_match[slot] | kept_match[slot]);
      for (int distance = REGIONS - 2; distance > 0; distance--) begin
        taken[distance] = taken[distance] | (allocate[slot] & taken[distance-1]);
      end
      taken[0]           = taken[0] | allocate[slot];
      pointer_at[slot+1] = pointer_at[slot] + REGION_BITS'(allocate[slot]);
    end
  end

  // --------------------------------------------------------------------------
  // Region index, snapshot and next registers
  // --------------------------------------------------------------------------

  logic [SLOTS:0][REGIONS-1:0][7:0]           current_byte;
  logic [SLOTS:0][REGIONS-1:0]                written;
  logic [SLOTS:0][REGIONS-1:0][SLOTS-1:0]     writer;
  logic [SLOTS-1:0][REGIONS-1:0]              match_vector;
  logic [SLOTS-1:0][REGION_BITS-1:0]          match_index;
  logic [SLOTS-1:0][REGION_BITS-1:0]          region;

  always_comb begin
    current_byte[0] = region_byte;
    written[0]      = '0;
    writer[0]       = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < REGIONS; index++) begin
        if (written[slot][index]) begin
          match_vector[slot][index] = |(writer[slot][index] & upper_equal[slot]);
        end else begin
          match_vector[slot][index] = kept_hit[slot][index];
        end
      end

      // Lowest matching register
      match_index[slot] = '0;
      for (int index = REGIONS - 1; index >= 0; index--) begin
        if (match_vector[slot][index]) begin
          match_index[slot] = REGION_BITS'(index);
        end
      end
      region[slot] = region_matched[slot] ? match_index[slot] : pointer_at[slot];

      current_byte[slot+1] = current_byte[slot];
      written[slot+1]      = written[slot];
      writer[slot+1]       = writer[slot];
      if (allocate[slot]) begin
        current_byte[slot+1][pointer_at[slot]]      = upper[slot];
        written[slot+1][pointer_at[slot]]           = 1'b1;
        writer[slot+1][pointer_at[slot]][slot]      = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Conflicts and previous traced address of each kind
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                   conflicted;
  logic [SLOTS:0][ADDR_BITS-1:0]      load_at;
  logic [SLOTS:0][ADDR_BITS-1:0]      store_at;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      conflicted[slot] = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        conflicted[slot] = conflicted[slot] | (traced_a[earlier] & (bank_a[earlier] == bank_a[slot]));
      end
    end
  end

  always_comb begin
    load_at[0]  = mark ? '0 : previous_load;
    store_at[0] = mark ? '0 : previous_store;
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_at[slot+1]  = (traced_a[slot] & ~store_a[slot]) ? addr_a[slot] : load_at[slot];
      store_at[slot+1] = (traced_a[slot] &  store_a[slot]) ? addr_a[slot] : store_at[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Delta base when not a tag hit
  // --------------------------------------------------------------------------

  // A conflicted slot takes the address of the slot that holds its bank
  // only when row and tag match too, since the decoder then knows both
  // belong to one entry. Every other slot takes the previous traced address
  // of its own kind, so that loads and stores to distant regions do not
  // cost long records. A conflicted slot on another index keeps the holder
  // as a second base, and only the holder's slot number goes on, because
  // the holder's address already travels in its own slot.
  logic [SLOTS-1:0][ADDR_BITS-1:0]    holder_address;
  logic [SLOTS-1:0]                   holder_match;
  logic [SLOTS-1:0][1:0]              holder_slot;
  logic [SLOTS-1:0][ADDR_BITS-1:0]    base;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      holder_address[slot] = '0;
      holder_match[slot]   = 1'b0;
      holder_slot[slot]    = '0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (traced_a[earlier] & ~conflicted[earlier] & (bank_a[earlier] == bank_a[slot])) begin
          holder_address[slot] = holder_address[slot] | addr_a[earlier];
          holder_match[slot]   = holder_match[slot] | ((row_a[earlier] == row_a[slot]) & (tag_a[earlier] == tag_a[slot]));
          holder_slot[slot]    = holder_slot[slot] | 2'(earlier);
        end
      end

      if (conflicted[slot] & holder_match[slot]) begin
        base[slot] = holder_address[slot];
      end else if (store_a[slot]) begin
        base[slot] = store_at[slot];
      end else begin
        base[slot] = load_at[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interval due flag
  // --------------------------------------------------------------------------

  // The compare against SYNC_INTERVAL is made for the next group and
  // registered, which keeps it off the region chain. A new interval value
  // therefore counts one cycle after it arrives.
  logic [15:0]  interval_step;
  logic         interval_off;
  logic         due_after_mark;
  logic         due_after_step;
  logic         due_if_held;
  logic         due_next;

  assign interval_step  = (interval_count == '1) ? interval_count : interval_count + 16'd1;
  assign interval_off   = core_config.sync_interval == '0;
  assign due_after_mark = core_config.sync_interval == 16'd1;
  assign due_after_step = interval_step >= core_config.sync_interval;
  assign due_if_held    = interval_count >= core_config.sync_interval;

  always_comb begin
    if (!group_traced_a) begin
      due_next = due_if_held;
    end else if (mark) begin
      due_next = due_after_mark;
    end else begin
      due_next = due_after_step;
    end
  end

  // --------------------------------------------------------------------------
  // Pending marks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_pending <= 1'b1;
      resume_pending  <= 1'b0;
      interval_due    <= 1'b0;
    end else begin
      restart_pending <= enable_off_a | (restart & ~group_traced_a);
      resume_pending  <= resume_request | (resume_pending & ~group_traced_a);
      interval_due    <= due_next & ~interval_off;
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  logic state_enable;
  logic state_clk;

  // Reset reaches the gated state through the gate enable
  assign state_enable = group_traced_a | ~reset_n;

  dte_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n) begin
      region_byte      <= '0;
      region_valid     <= '0;
      region_pointer   <= '0;
      operation_number <= '0;
      interval_count   <= 16'd1;
    end else begin
      region_byte      <= current_byte[SLOTS];
      region_valid     <= start_valid | written[SLOTS];
      region_pointer   <= pointer_at[SLOTS];
      operation_number <= first_operation + OPNUM_BITS'(traced_count_a);
      interval_count   <= mark ? 16'd1 : interval_step;
    end
  end

  always_ff @(posedge state_clk) begin
    previous_load    <= load_at[SLOTS];
    previous_store   <= store_at[SLOTS];
    sync_context     <= ctx_a;
  end

  // ==========================================================================
  // E1 output registers
  // ==========================================================================

  slot_info_t [SLOTS-1:0]       slot_next;
  slot_info_t                   slot_q [SLOTS];
  holder_select_t [SLOTS-1:1]   holder_next;
  logic [SLOTS-1:0]             slot_traced_q;
  logic [SLOTS-1:0]             slot_e1_clk;
  group_info_t                  group_next;
  group_info_t                  group_q;
  logic                         group_traced_q;
  logic                         group_e1_clk;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_next[slot].traced         = traced_a[slot];
      slot_next[slot].conflicted     = conflicted[slot];
      slot_next[slot].bank           = bank_a[slot];
      slot_next[slot].row            = row_a[slot];
      slot_next[slot].tag            = tag_a[slot];
      slot_next[slot].region         = region[slot];
      slot_next[slot].region_matched = region_matched[slot];
      slot_next[slot].snapshot       = current_byte[slot];
      slot_next[slot].addr           = addr_a[slot];
      slot_next[slot].size           = size_a[slot];
      slot_next[slot].miss_base      = base[slot];
    end
  end

  always_comb begin
    for (int slot = 1; slot < SLOTS; slot++) begin
      holder_next[slot].valid = conflicted[slot] & ~holder_match[slot];
      holder_next[slot].slot  = holder_slot[slot];
    end
  end

  always_comb begin
    group_next.traced         = group_traced_a;
    group_next.sync           = mark;
    group_next.resume         = resume_mark;
    group_next.context_change = context_change;
    group_next.traced_count   = traced_count_a;
    group_next.opnum          = first_operation;
    group_next.ctx            = ctx_a;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_traced_q  <= '0;
      group_traced_q <= 1'b0;
    end else begin
      slot_traced_q  <= traced_a;
      group_traced_q <= group_traced_a;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_e1

    slot_info_t info_q;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (traced_a[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_e1_clk[slot])
    );

    always_ff @(posedge slot_e1_clk[slot]) begin
      info_q <= slot_next[slot];
    end

    assign slot_q[slot] = info_q;

    // Slot 0 is never conflicted
    if (slot == 0) begin : g_no_holder
      assign holder_select[slot] = '0;
    end else begin : g_holder
      holder_select_t holder_q;

      always_ff @(posedge slot_e1_clk[slot]) begin
        holder_q <= holder_next[slot];
      end

      assign holder_select[slot] = holder_q;
    end

  end

  dte_clock_gate u_group_e1_gate (
    .clk         (clk),
    .enable      (group_traced_a),
    .test_enable (scan_en),
    .gated_clk   (group_e1_clk)
  );

  always_ff @(posedge group_e1_clk) begin
    group_q <= group_next;
  end

  // Traced bits come from the reset registers
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_info[slot]        = slot_q[slot];
      slot_info[slot].traced = slot_traced_q[slot];
    end
    group_info        = group_q;
    group_info.traced = group_traced_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (!reset_n) traced_a[slot] |-> (bank_a[slot] < BANK_SEL_BITS'(NUM_BANKS)))
      else $error("bank index out of range");
  end

  for (genvar first = 0; first < REGIONS; first++) begin : g_check_region
    for (genvar second = first + 1; second < REGIONS; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (!reset_n)
                       !(region_valid[first] & region_valid[second] & (region_byte[first] == region_byte[second])))
        else $error("two valid region registers hold one byte");
    end
  end

endmodule
