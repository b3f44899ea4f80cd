// ============================================================================
// dte_model_pkg.sv
// Reference encoder and decoder of the trace stream
// ============================================================================

package dte_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef byte unsigned dte_byte_q[$];

  typedef struct packed {
    bit        valid;
    bit        store;
    bit [2:0]  size;
    bit [47:0] pc;
    bit [47:0] addr;
  } dte_op_t;

  typedef struct packed {
    bit [15:0]     ctx;
    dte_op_t [3:0] slot;
  } dte_group_t;

  typedef struct packed {
    bit        enable;
    bit        load_en;
    bit        store_en;
    bit [15:0] ctx_match;
    bit [15:0] ctx_mask;
    bit [15:0] sync_interval;
    bit [6:0]  atb_id;
  } dte_config_t;

  // One group as offered at the commit port, with the filter in force and
  // the numbering epoch (it changes at every ENABLE rise and core reset).
  // An optional group may have been traced or not, and is always the last
  // of its epoch.
  typedef struct packed {
    dte_group_t  group;
    dte_config_t cfg;
    int          epoch;
    bit          optional;
  } dte_offer_t;

  typedef struct packed {
    bit        valid;
    bit [5:0]  tag;
    bit [39:0] addr;
    bit [15:0] stride;
    bit [1:0]  conf;
    bit [1:0]  region;
  } dte_entry_t;

  typedef enum int {
    DTE_ERR_FORMAT,
    DTE_ERR_ADDRESS,
    DTE_ERR_ACCOUNT
  } dte_error_kind_t;

  typedef enum byte {
    DTE_OP_PENDING,
    DTE_OP_DECODED,
    DTE_OP_WRONG,
    DTE_OP_OVERFLOW,
    DTE_OP_GAP
  } dte_op_state_t;

  // ==========================================================================
  // Configuration and filter
  // ==========================================================================

  function automatic dte_config_t dte_reset_config();
    dte_config_t cfg;
    cfg               = '0;
    cfg.load_en       = 1'b1;
    cfg.store_en      = 1'b1;
    cfg.sync_interval = 16'h0400;
    cfg.atb_id        = 7'h10;
    return cfg;
  endfunction

  function automatic bit dte_traced(dte_config_t cfg, bit [15:0] ctx, dte_op_t op);
    bit kind_on;
    kind_on = op.store ? cfg.store_en : cfg.load_en;
    return cfg.enable && op.valid && kind_on &&
           ((ctx & cfg.ctx_mask) == (cfg.ctx_match & cfg.ctx_mask));
  endfunction

  function automatic bit [3:0] dte_traced_mask(dte_config_t cfg, dte_group_t group);
    bit [3:0] mask;
    for (int i = 0; i < 4; i++)
      mask[i] = dte_traced(cfg, group.ctx, group.slot[i]);
    return mask;
  endfunction

  // ==========================================================================
  // Decoder geometry
  // ==========================================================================

  localparam int DTE_FORMAT       = 1;
  localparam int DTE_ROWS         = 128;
  localparam int DTE_MIN_BANKS    = 6;
  localparam int DTE_MAX_BANKS    = 12;
  localparam int DTE_LEGACY_BANKS = 7;

  typedef struct {
    bit    accepted;
    int    format;
    int    rows;
    int    banks;
    string refusal;
  } dte_geometry_t;

  // Decoder settings from a GEOMETRY word, or the reason to refuse it.
  // Releases 1.0 and 1.1 read 0 there and were built with seven banks, so
  // only the whole word of 0 stands for them; a FORMAT of 0 alone is refused.
  function automatic dte_geometry_t dte_geometry(bit [31:0] word);
    dte_geometry_t geometry;
    geometry.format  = int'(word[31:24]);
    geometry.rows    = int'(word[23:8]);
    geometry.banks   = int'(word[7:0]);
    geometry.refusal = "";
    if (word == 32'd0) begin
      geometry.format = DTE_FORMAT;
      geometry.rows   = DTE_ROWS;
      geometry.banks  = DTE_LEGACY_BANKS;
    end

    if (geometry.format != DTE_FORMAT)
      geometry.refusal = $sformatf("FORMAT %0d is not known", geometry.format);
    else if (geometry.banks < DTE_MIN_BANKS || geometry.banks > DTE_MAX_BANKS)
      geometry.refusal = $sformatf("BANKS %0d is outside %0d to %0d", geometry.banks, DTE_MIN_BANKS,
                                   DTE_MAX_BANKS);
    else if (geometry.rows != DTE_ROWS)
      geometry.refusal = $sformatf("ROWS %0d is not %0d in format %0d", geometry.rows, DTE_ROWS,
                                   geometry.format);
    geometry.accepted = geometry.refusal == "";
    return geometry;
  endfunction

  // ==========================================================================
  // Index and record coding
  // ==========================================================================

  function automatic void dte_index(int num_banks, bit [47:0] pc,
                                    output int bank, output int row, output bit [5:0] tag);
    int unsigned m;
    int unsigned q;
    m    = 32'(pc[17:2]);
    q    = m / num_banks;
    bank = m % num_banks;
    row  = q & 127;
    tag  = 6'((q >> 7) & 63);
    if (num_banks < 8)
      tag[0] = tag[0] ^ q[13];
  endfunction

  function automatic int dte_size_shift(bit [2:0] size);
    return (size > 4) ? 0 : int'(size);
  endfunction

  function automatic longint dte_sext48(bit [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  // Appends the record of one unpredicted operation and returns its code
  function automatic bit [1:0] dte_encode_record(bit [47:0] addr, bit [47:0] base, bit [2:0] size,
                                                 ref byte unsigned record[$]);
    bit [47:0] d;
    longint    delta;
    bit        scaled;
    int        s;
    int        n;
    bit [63:0] bits;

    d      = addr - base;
    s      = dte_size_shift(size);
    delta  = dte_sext48(d);
    scaled = 1'b0;
    if (s > 0 && (d & ((48'd1 << s) - 48'd1)) == 48'd0) begin
      delta  = delta >>> s;
      scaled = 1'b1;
    end

    if (delta < -(64'sd1 <<< 35) || delta >= (64'sd1 <<< 35)) begin
      for (int k = 0; k < 6; k++)
        record.push_back(d[8*k +: 8]);
      return 2'b11;
    end

    n = 1;
    while (delta < -(64'sd1 <<< (3 + 8 * (n - 1))) || delta >= (64'sd1 <<< (3 + 8 * (n - 1))))
      n++;
    bits = 64'(delta);
    record.push_back({bits[3:0], scaled, 3'(n)});
    for (int k = 1; k < n; k++)
      record.push_back(bits[4 + 8 * (k - 1) +: 8]);
    return 2'b10;
  endfunction

  // Holder form of the delta record (length code 6 or 7), or an empty record
  // when the delta from the holder needs more than 12 bits
  function automatic void dte_holder_record(bit [47:0] addr, bit [47:0] holder, bit [2:0] size,
                                            ref byte unsigned record[$]);
    bit [47:0] d;
    longint    delta;
    bit        scaled;
    int        s;
    bit [63:0] bits;

    record = {};
    d      = addr - holder;
    s      = dte_size_shift(size);
    delta  = dte_sext48(d);
    scaled = 1'b0;
    if (s > 0 && (d & ((48'd1 << s) - 48'd1)) == 48'd0) begin
      delta  = delta >>> s;
      scaled = 1'b1;
    end
    bits = 64'(delta);
    if (delta >= -64'sd8 && delta < 64'sd8) begin
      record.push_back({bits[3:0], scaled, 3'd6});
    end else if (delta >= -64'sd2048 && delta < 64'sd2048) begin
      record.push_back({bits[3:0], scaled, 3'd7});
      record.push_back(bits[11:4]);
    end
  endfunction

  // Record of one unpredicted operation from its base, or in the holder form
  // when the operation has a holder on another index and that form is shorter
  function automatic bit [1:0] dte_encode_slot(bit [47:0] addr, bit [47:0] base, bit has_holder,
                                               bit [47:0] holder, bit [2:0] size,
                                               ref byte unsigned record[$]);
    byte unsigned from_base[$];
    byte unsigned from_holder[$];
    bit [1:0]     code;

    code = dte_encode_record(addr, base, size, from_base);
    if (has_holder) begin
      dte_holder_record(addr, holder, size, from_holder);
      if (from_holder.size() > 0 && from_holder.size() < from_base.size()) begin
        foreach (from_holder[k])
          record.push_back(from_holder[k]);
        return 2'b10;
      end
    end
    foreach (from_base[k])
      record.push_back(from_base[k]);
    return code;
  endfunction

  // ==========================================================================
  // Zero-run bound
  // ==========================================================================

  // Counts runs of more than six 0x00 bytes outside sync packets in
  // stream[first:last-1]. A run at the very end is judged only when whole is set,
  // since a cut stream may stop inside a sync opening.
  function automatic int dte_zero_run_violations(const ref byte unsigned stream[$], input int first,
                                                 input int last, input bit whole,
                                                 output int worst, output int where);
    int run;
    int count;
    int i;
    run   = 0;
    count = 0;
    worst = 0;
    where = -1;
    i     = first;
    while (i < last) begin
      if (stream[i] == 8'h00) begin
        run++;
        i++;
      end else begin
        int outside;
        outside = run;
        if (stream[i] == 8'h80 && run >= 8)
          outside = run - 8;
        if (outside > 6) begin
          count++;
          if (outside > worst) begin
            worst = outside;
            where = i - run;
          end
        end
        if (stream[i] == 8'h80 && run >= 8)
          i += 7;
        else
          i++;
        run = 0;
      end
    end
    if (whole && run > 6) begin
      count++;
      if (run > worst) begin
        worst = run;
        where = last - run;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Table, region registers and previous addresses
  // ==========================================================================

  class dte_tracker;
    int          num_banks;
    dte_entry_t  entries[];
    bit [7:0]    region_byte[4];
    bit [3:0]    region_valid;
    bit [1:0]    region_pointer;
    bit [47:0]   previous_load;
    bit [47:0]   previous_store;
    bit [15:0]   used_banks;
    bit [47:0]   bank_addr[16];
    int          bank_row[16];
    bit [5:0]    bank_tag[16];

    // Lookup of the current operation
    bit          store;
    bit          conflicted;
    bit          same_index;
    bit          hit;
    int          bank;
    int          row;
    bit [5:0]    tag;
    dte_entry_t  entry;
    bit [47:0]   predicted_addr;

    function new(int num_banks);
      this.num_banks = num_banks;
      entries = new[num_banks * 128];
      clear();
    endfunction

    function void clear();
      foreach (entries[i])
        entries[i] = '0;
      for (int i = 0; i < 4; i++)
        region_byte[i] = 8'h00;
      region_valid   = '0;
      region_pointer = '0;
      previous_load  = '0;
      previous_store = '0;
      used_banks     = '0;
    endfunction

    function void start_group();
      used_banks = '0;
    endfunction

    function void look(bit [47:0] pc, bit is_store);
      store = is_store;
      dte_index(num_banks, pc, bank, row, tag);
      conflicted       = used_banks[bank];
      used_banks[bank] = 1'b1;
      same_index       = conflicted && bank_row[bank] == row && bank_tag[bank] == tag;
      hit              = 1'b0;
      entry            = '0;
      predicted_addr   = '0;
      if (!conflicted) begin
        bank_row[bank] = row;
        bank_tag[bank] = tag;
        entry          = entries[bank * 128 + row];
        hit            = entry.valid && entry.tag == tag;
      end
      if (hit)
        predicted_addr = {region_byte[entry.region], entry.addr + {{24{entry.stride[15]}}, entry.stride}};
    endfunction

    // Lowest valid region register holding the upper byte, or -1
    function int region_of(bit [7:0] upper);
      for (int i = 0; i < 4; i++)
        if (region_valid[i] && region_byte[i] == upper)
          return i;
      return -1;
    endfunction

    // Base of the current operation when it is not predicted. Nothing in it
    // depends on the operation's own address, so the decoder uses it as is.
    // A conflicted slot takes the holder's address only on a whole index
    // match, since a slot that shares just the bank is unrelated to it.
    function bit [47:0] base();
      if (hit)
        return predicted_addr;
      if (same_index)
        return bank_addr[bank];
      return store ? previous_store : previous_load;
    endfunction

    // A conflicted slot on another index than its holder's may also use the
    // holder's address as base, in the holder form
    function bit has_holder();
      return conflicted && !same_index;
    endfunction

    function bit [47:0] holder_addr();
      return bank_addr[bank];
    endfunction

    // Region lookup, prediction and entry update; returns the predicted flag
    function bit settle(bit [47:0] addr);
      int         region;
      bit         matched;
      bit         predicted;
      bit [39:0]  d;
      dte_entry_t next;

      region  = region_of(addr[47:40]);
      matched = region >= 0;
      if (!matched) begin
        region                       = int'(region_pointer);
        region_byte[region_pointer]  = addr[47:40];
        region_valid[region_pointer] = 1'b1;
        region_pointer               = region_pointer + 2'd1;
      end
      if (!conflicted)
        bank_addr[bank] = addr;

      predicted = 1'b0;
      if (!conflicted) begin
        d         = addr[39:0] - entry.addr;
        predicted = hit && matched && region == int'(entry.region) &&
                    d == {{24{entry.stride[15]}}, entry.stride};
        next        = entry;
        next.addr   = addr[39:0];
        next.region = 2'(region);
        if (!hit) begin
          next.valid  = 1'b1;
          next.tag    = tag;
          next.stride = '0;
          next.conf   = '0;
        end else if (predicted) begin
          if (next.conf != 2'd3)
            next.conf = next.conf + 2'd1;
        end else if (entry.conf == 2'd0) begin
          if (d[39:15] == '0 || d[39:15] == '1)
            next.stride = d[15:0];
          else
            next.stride = '0;
        end else begin
          next.conf = next.conf - 2'd1;
        end
        entries[bank * 128 + row] = next;
      end

      if (store)
        previous_store = addr;
      else
        previous_load = addr;
      return predicted;
    endfunction
  endclass

  // ==========================================================================
  // Encoder
  // ==========================================================================

  class dte_encoder;
    dte_tracker  tracker;
    dte_config_t cfg;
    bit [31:0]   number;
    bit          sync_due;
    int unsigned since_mark;
    bit [15:0]   last_ctx;

    int unsigned traced_groups;
    int unsigned traced_ops;
    int unsigned predicted_ops;
    int unsigned syncs;
    int unsigned context_packets;

    function new(int num_banks);
      tracker = new(num_banks);
      cfg     = dte_reset_config();
      restart();
      traced_groups   = 0;
      traced_ops      = 0;
      predicted_ops   = 0;
      syncs           = 0;
      context_packets = 0;
    endfunction

    function void restart();
      number     = '0;
      sync_due   = 1'b1;
      since_mark = 0;
      last_ctx   = '0;
      tracker.clear();
    endfunction

    function void set_config(dte_config_t next);
      if (next.enable && !cfg.enable)
        restart();
      cfg = next;
    endfunction

    // A dropped group is numbered but leaves the table alone
    function int drop_group(dte_group_t group);
      int count;
      count  = $countones(dte_traced_mask(cfg, group));
      number = number + 32'(count);
      return count;
    endfunction

    function void force_sync();
      sync_due = 1'b1;
    endfunction

    // Appends the chunk of one group and returns its traced operation count
    function int encode_group(dte_group_t group, ref byte unsigned stream[$]);
      bit [3:0]     mask;
      bit [7:0]     header;
      byte unsigned records[$];
      int           count;

      mask = dte_traced_mask(cfg, group);
      if (mask == '0)
        return 0;

      // Sync or context packet
      if (sync_due || (cfg.sync_interval != 0 && since_mark >= cfg.sync_interval)) begin
        for (int k = 0; k < 8; k++)
          stream.push_back(8'h00);
        stream.push_back(8'h80);
        for (int k = 0; k < 4; k++)
          stream.push_back(number[8*k +: 8]);
        stream.push_back(group.ctx[7:0]);
        stream.push_back(group.ctx[15:8]);
        tracker.clear();
        sync_due   = 1'b0;
        since_mark = 0;
        last_ctx   = group.ctx;
        syncs++;
      end else if (group.ctx != last_ctx) begin
        stream.push_back(8'h00);
        stream.push_back(8'h01);
        stream.push_back(group.ctx[7:0]);
        stream.push_back(group.ctx[15:8]);
        last_ctx = group.ctx;
        context_packets++;
      end
      since_mark++;

      // Header and records
      header = '0;
      count  = 0;
      tracker.start_group();
      for (int i = 0; i < 4; i++) begin
        if (mask[i]) begin
          bit [47:0] base;
          bit        has_holder;
          bit [47:0] holder;
          tracker.look(group.slot[i].pc, group.slot[i].store);
          base       = tracker.base();
          has_holder = tracker.has_holder();
          holder     = tracker.holder_addr();
          if (tracker.settle(group.slot[i].addr)) begin
            header[2*i +: 2] = 2'b01;
            predicted_ops++;
          end else begin
            header[2*i +: 2] = dte_encode_slot(group.slot[i].addr, base, has_holder, holder,
                                               group.slot[i].size, records);
          end
          number = number + 32'd1;
          count++;
        end
      end
      stream.push_back(header);
      foreach (records[k])
        stream.push_back(records[k]);
      traced_groups++;
      traced_ops += count;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Decoder
  // ==========================================================================

  class dte_decoder;
    dte_tracker    tracker;

    // Traced operations in program order
    int            op_offer[$];
    int            op_slot[$];
    bit [31:0]     op_number[$];
    int            op_epoch[$];
    bit [47:0]     op_addr[$];
    bit [47:0]     op_pc[$];
    bit [2:0]      op_size[$];
    bit            op_store[$];
    bit            op_first[$];
    bit [47:0]     op_decoded[$];
    dte_op_state_t op_state[$];
    bit [1:0]      op_code[$];
    int            op_unit[$];
    int            op_gap_sync[$];
    int            epoch_start[int];
    int            epoch_size[int];

    // Offered groups
    dte_group_t    offer_group[$];
    bit [3:0]      offer_mask[$];
    int            offer_first[$];

    // Findings
    string           error_text[$];
    int              error_pos[$];
    dte_error_kind_t error_kind[$];

    // Stream units
    int            sync_pos[$];
    bit [31:0]     sync_number[$];
    int            overflow_pos[$];
    bit [31:0]     overflow_count[$];
    int            overflow_first[$];
    int            unit_start[$];
    int            unit_end[$];

    int unsigned   groups;
    int unsigned   decoded_ops;
    int unsigned   predicted_ops;
    int unsigned   delta_records;
    int unsigned   long_records;
    int unsigned   context_packets;
    int unsigned   overflow_ops;
    int unsigned   gap_ops;
    int unsigned   unframed_bytes;

    function new(int num_banks);
      tracker = new(num_banks);
    endfunction

    function void note(dte_error_kind_t kind, int pos, string text);
      error_kind.push_back(kind);
      error_pos.push_back(pos);
      error_text.push_back(text);
    endfunction

    // Builds the traced operation list from the offered groups
    function void load(const ref dte_offer_t offers[$]);
      int        epoch;
      bit [31:0] number;
      epoch  = -1;
      number = '0;
      foreach (offers[g]) begin
        bit [3:0] mask;
        mask = dte_traced_mask(offers[g].cfg, offers[g].group);
        if (offers[g].epoch != epoch) begin
          epoch  = offers[g].epoch;
          number = '0;
        end
        offer_group.push_back(offers[g].group);
        offer_mask.push_back(mask);
        offer_first.push_back(op_pc.size());
        if (mask == '0)
          continue;
        if (!epoch_start.exists(epoch)) begin
          epoch_start[epoch] = op_pc.size();
          epoch_size[epoch]  = 0;
        end
        for (int i = 0; i < 4; i++) begin
          if (mask[i]) begin
            op_offer.push_back(g);
            op_slot.push_back(i);
            op_number.push_back(number);
            op_epoch.push_back(epoch);
            op_addr.push_back(offers[g].group.slot[i].addr);
            op_pc.push_back(offers[g].group.slot[i].pc);
            op_size.push_back(offers[g].group.slot[i].size);
            op_store.push_back(offers[g].group.slot[i].store);
            op_first.push_back(op_first.size() == offer_first[offer_first.size() - 1]);
            op_decoded.push_back('0);
            op_state.push_back(DTE_OP_PENDING);
            op_code.push_back(2'b00);
            op_unit.push_back(-1);
            op_gap_sync.push_back(-1);
            epoch_size[epoch] = epoch_size[epoch] + 1;
            number = number + 32'd1;
          end
        end
      end
    endfunction

    function bit is_sync(const ref byte unsigned stream[$], input int pos);
      if (pos + 9 > stream.size())
        return 1'b0;
      for (int k = 0; k < 8; k++)
        if (stream[pos + k] != 8'h00)
          return 1'b0;
      return stream[pos + 8] == 8'h80;
    endfunction

    // Sync openings found by the pattern alone, searched by position
    int pattern_pos[$];

    function void find_patterns(const ref byte unsigned stream[$]);
      int run;
      pattern_pos.delete();
      run = 0;
      foreach (stream[i]) begin
        if (stream[i] == 8'h00) begin
          run++;
        end else begin
          if (stream[i] == 8'h80 && run >= 8)
            pattern_pos.push_back(i - 8);
          run = 0;
        end
      end
    endfunction

    function int next_sync(const ref byte unsigned stream[$], input int pos);
      int low;
      int high;
      low  = 0;
      high = pattern_pos.size();
      while (low < high) begin
        int mid;
        mid = (low + high) / 2;
        if (pattern_pos[mid] < pos)
          low = mid + 1;
        else
          high = mid;
      end
      return (low < pattern_pos.size()) ? pattern_pos[low] : stream.size();
    endfunction

    // Operation index of the sync's number, or -1. A later epoch is taken when
    // the number lies behind the cursor or the group does not fit the sync.
    function int find_sync_target(const ref byte unsigned stream[$], input int pos, int from,
                                  bit [31:0] number, bit [15:0] ctx);
      int fallback;
      fallback = -1;
      foreach (epoch_start[e]) begin
        int j;
        if (epoch_start[e] + epoch_size[e] <= from)
          continue;
        if (longint'(number) >= longint'(epoch_size[e]))
          continue;
        j = epoch_start[e] + int'(number);
        if (j < from || !op_first[j])
          continue;
        if (fallback < 0)
          fallback = j;
        if (offer_group[op_offer[j]].ctx != ctx)
          continue;
        if (pos + 15 < stream.size()) begin
          bit [7:0] header;
          bit [3:0] used;
          header = stream[pos + 15];
          for (int i = 0; i < 4; i++)
            used[i] = header[2*i +: 2] != 2'b00;
          if (used != offer_mask[op_offer[j]])
            continue;
          // After a sync the table is empty and every base is 0, so the record
          // of the first traced slot must give the candidate's offered address
          begin
            byte unsigned first_record[$];
            bit           differs;
            void'(dte_encode_record(op_addr[j], 48'd0, op_size[j], first_record));
            differs = 1'b0;
            foreach (first_record[k])
              if (pos + 16 + k >= stream.size() || stream[pos + 16 + k] != first_record[k])
                differs = 1'b1;
            if (differs)
              continue;
          end
        end
        return j;
      end
      return fallback;
    endfunction

    // Decodes the stream; findings go to the error lists
    function void run(const ref byte unsigned stream[$]);
      int        pos;
      int        cursor;
      int        anchor;
      bit        framed;
      bit        after_overflow;
      bit [15:0] ctx;

      pos            = 0;
      cursor         = 0;
      anchor         = 0;
      framed         = 1'b0;
      after_overflow = 1'b0;
      ctx            = '0;
      find_patterns(stream);

      while (pos < stream.size()) begin
        int limit;

        // Framing
        if (!framed) begin
          int found;
          found = next_sync(stream, pos);
          if (found > pos) begin
            unframed_bytes += found - pos;
            note(DTE_ERR_FORMAT, pos, $sformatf("%0d bytes before a sync", found - pos));
          end
          pos    = found;
          framed = 1'b1;
          continue;
        end
        limit = next_sync(stream, pos + 1);

        if (stream[pos] == 8'h00) begin
          // Packets
          if (is_sync(stream, pos)) begin
            bit [31:0] number;
            int        target;
            int        gap;
            if (pos + 15 > stream.size()) begin
              note(DTE_ERR_FORMAT, pos, "sync cut at the end of the stream");
              break;
            end
            number = {stream[pos + 12], stream[pos + 11], stream[pos + 10], stream[pos + 9]};
            ctx    = {stream[pos + 14], stream[pos + 13]};
            unit_start.push_back(pos);
            unit_end.push_back(pos + 15);
            sync_pos.push_back(pos);
            sync_number.push_back(number);
            if (pos + 15 < stream.size() && stream[pos + 15] == 8'h00)
              note(DTE_ERR_FORMAT, pos + 15, "sync not followed by a header");
            target = find_sync_target(stream, pos, anchor < cursor ? anchor : cursor, number, ctx);
            if (target < 0) begin
              note(DTE_ERR_ACCOUNT, pos, $sformatf("sync number %0d found in no epoch", number));
              pos   += 15;
              framed = 1'b0;
              continue;
            end
            // Groups dropped between the resume and the marked group are in no
            // overflow packet, so a gap is expected right after one
            gap = target - cursor;
            if (gap < 0) begin
              note(DTE_ERR_ACCOUNT, pos, $sformatf("sync number %0d lies %0d operations behind the overflow count",
                                                   number, -gap));
              for (int j = target; j < cursor; j++)
                if (op_state[j] == DTE_OP_OVERFLOW) begin
                  op_state[j] = DTE_OP_PENDING;
                  overflow_ops--;
                end
            end else if (gap > 0) begin
              if (!after_overflow)
                note(DTE_ERR_ACCOUNT, pos, $sformatf("sync number %0d skips %0d operations with no overflow packet",
                                                     number, gap));
              for (int j = cursor; j < target; j++)
                if (op_state[j] == DTE_OP_PENDING) begin
                  op_state[j]    = DTE_OP_GAP;
                  op_gap_sync[j] = pos;
                  gap_ops++;
                end
            end
            cursor         = target;
            anchor         = target;
            after_overflow = 1'b0;
            tracker.clear();
            pos += 15;
          end else if (pos + 1 >= stream.size()) begin
            note(DTE_ERR_FORMAT, pos, "packet cut at the end of the stream");
            break;
          end else if (stream[pos + 1] == 8'h01) begin
            bit [15:0] next_ctx;
            if (pos + 4 > limit) begin
              note(DTE_ERR_FORMAT, pos, "context packet cut");
              pos    = limit;
              continue;
            end
            next_ctx = {stream[pos + 3], stream[pos + 2]};
            if (next_ctx == ctx)
              note(DTE_ERR_FORMAT, pos, "context packet repeats the context in force");
            ctx = next_ctx;
            unit_start.push_back(pos);
            unit_end.push_back(pos + 4);
            context_packets++;
            pos += 4;
          end else if (stream[pos + 1] == 8'h02) begin
            bit [31:0] count;
            int        skip;
            if (pos + 6 > limit) begin
              note(DTE_ERR_FORMAT, pos, "overflow packet cut");
              pos    = limit;
              continue;
            end
            count = {stream[pos + 5], stream[pos + 4], stream[pos + 3], stream[pos + 2]};
            unit_start.push_back(pos);
            unit_end.push_back(pos + 6);
            overflow_pos.push_back(pos);
            overflow_count.push_back(count);
            overflow_first.push_back(cursor);
            if (count == 32'd0)
              note(DTE_ERR_FORMAT, pos, "overflow packet with a count of 0");
            // A second packet before any sync starts after groups that were
            // dropped in flight and counted nowhere, so only the sync places it
            skip = after_overflow ? 0 : int'(count);
            if (cursor + skip > op_pc.size()) begin
              note(DTE_ERR_ACCOUNT, pos, $sformatf("overflow count %0d runs past the offered operations", count));
              skip = op_pc.size() - cursor;
            end
            if (!after_overflow && cursor + skip < op_pc.size() && !op_first[cursor + skip])
              note(DTE_ERR_ACCOUNT, pos, $sformatf("overflow count %0d ends inside a group", count));
            if (!after_overflow)
              anchor = cursor;
            for (int j = cursor; j < cursor + skip; j++) begin
              op_state[j] = DTE_OP_OVERFLOW;
              overflow_ops++;
            end
            cursor        += skip;
            after_overflow = 1'b1;
            pos           += 6;
          end else begin
            note(DTE_ERR_FORMAT, pos, $sformatf("unknown packet type 0x%02x", stream[pos + 1]));
            framed = 1'b0;
            pos++;
          end
        end else begin
          // Group record
          int           offer;
          int           p;
          bit [7:0]     header;
          bit [3:0]     used;
          bit           broken;
          int           first;
          if (cursor >= op_pc.size()) begin
            note(DTE_ERR_ACCOUNT, pos, "group record after the last offered operation");
            framed = 1'b0;
            pos++;
            continue;
          end
          offer  = op_offer[cursor];
          first  = cursor;
          header = stream[pos];
          for (int i = 0; i < 4; i++)
            used[i] = header[2*i +: 2] != 2'b00;
          if (used != offer_mask[offer]) begin
            note(DTE_ERR_FORMAT, pos, $sformatf("header 0x%02x does not fit traced slots %b of operation %0d",
                                                header, offer_mask[offer], cursor));
            framed = 1'b0;
            pos++;
            continue;
          end
          if (offer_group[offer].ctx != ctx)
            note(DTE_ERR_FORMAT, pos, $sformatf("group context 0x%04x not announced (0x%04x in force)",
                                                offer_group[offer].ctx, ctx));

          p      = pos + 1;
          broken = 1'b0;
          tracker.start_group();
          for (int i = 0; i < 4 && !broken; i++) begin
            bit [1:0]     code;
            bit [47:0]    addr;
            bit           predicted;
            int           op;
            if (!offer_mask[offer][i])
              continue;
            op   = cursor;
            code = header[2*i +: 2];
            tracker.look(op_pc[op], op_store[op]);
            if (code == 2'b01) begin
              if (!tracker.hit)
                note(DTE_ERR_FORMAT, pos, $sformatf("operation %0d predicted with no tag hit", op));
              addr = tracker.predicted_addr;
            end else begin
              bit [47:0]    d;
              int           length;
              bit           from_holder;
              byte unsigned expect_record[$];
              from_holder = 1'b0;
              if (code == 2'b11) begin
                length = 6;
              end else begin
                length = (p < stream.size()) ? int'(stream[p][2:0]) : 1;
                if (length >= 6) begin
                  from_holder = 1'b1;
                  length      = length - 5;
                  if (!tracker.has_holder())
                    note(DTE_ERR_FORMAT, pos, $sformatf("holder form for operation %0d with no holder on another index",
                                                        op));
                end
                if (length < 1) begin
                  note(DTE_ERR_FORMAT, pos, $sformatf("delta record length %0d at byte %0d", length, p));
                  broken = 1'b1;
                  continue;
                end
              end
              if (p + length > limit) begin
                broken = 1'b1;
                continue;
              end
              if (code == 2'b11) begin
                for (int k = 0; k < 6; k++)
                  d[8*k +: 8] = stream[p + k];
              end else begin
                bit [63:0] raw;
                int        width;
                longint    value;
                raw = {60'd0, stream[p][7:4]};
                for (int k = 1; k < length; k++)
                  raw |= 64'(stream[p + k]) << (4 + 8 * (k - 1));
                width = 4 + 8 * (length - 1);
                value = longint'(raw << (64 - width)) >>> (64 - width);
                if (stream[p][3]) begin
                  if (dte_size_shift(op_size[op]) == 0)
                    note(DTE_ERR_FORMAT, pos, $sformatf("scaled record for operation %0d of size code 0", op));
                  value = value <<< dte_size_shift(op_size[op]);
                end
                d = value[47:0];
              end
              // The record must be the one the rules give for this address
              addr = (from_holder ? tracker.holder_addr() : tracker.base()) + d;
              void'(dte_encode_slot(addr, tracker.base(), tracker.has_holder(), tracker.holder_addr(),
                                    op_size[op], expect_record));
              for (int k = 0; k < expect_record.size(); k++)
                if (k >= length || stream[p + k] != expect_record[k]) begin
                  note(DTE_ERR_FORMAT, pos, $sformatf("record of operation %0d is not the shortest form", op));
                  break;
                end
              if (expect_record.size() != length)
                note(DTE_ERR_FORMAT, pos, $sformatf("record of operation %0d has %0d bytes, shortest %0d",
                                                    op, length, expect_record.size()));
              p += length;
            end
            predicted = tracker.settle(addr);
            if (code == 2'b01 && !predicted)
              note(DTE_ERR_FORMAT, pos, $sformatf("operation %0d sent as predicted against the rules", op));
            if (code != 2'b01 && predicted)
              note(DTE_ERR_FORMAT, pos, $sformatf("operation %0d sent as a record but predictable", op));
            op_decoded[op] = addr;
            op_code[op]    = code;
            op_unit[op]    = pos;
            if (addr == op_addr[op]) begin
              op_state[op] = DTE_OP_DECODED;
            end else begin
              op_state[op] = DTE_OP_WRONG;
              note(DTE_ERR_ADDRESS, pos, $sformatf("operation %0d (pc 0x%012x) decoded 0x%012x, offered 0x%012x",
                                                   op, op_pc[op], addr, op_addr[op]));
            end
            if (code == 2'b01)
              predicted_ops++;
            else if (code == 2'b10)
              delta_records++;
            else
              long_records++;
            cursor++;
          end

          if (broken) begin
            // A sync cuts the group, so the bytes before it were left by a reset
            for (int j = first; j < cursor; j++)
              op_state[j] = DTE_OP_PENDING;
            note(DTE_ERR_FORMAT, pos, "group record cut by a sync or a bad record");
            cursor = first;
            pos    = limit;
            continue;
          end
          unit_start.push_back(pos);
          unit_end.push_back(p);
          groups++;
          decoded_ops += cursor - first;
          pos    = p;
          anchor = cursor;
        end
      end
    endfunction

    // Start of the unit holding byte position pos, or pos when none holds it
    function int unit_holding(int pos);
      int low;
      int high;
      low  = 0;
      high = unit_start.size() - 1;
      while (low <= high) begin
        int mid;
        mid = (low + high) / 2;
        if (unit_start[mid] <= pos)
          low = mid + 1;
        else
          high = mid - 1;
      end
      if (high >= 0 && unit_end[high] > pos)
        return unit_start[high];
      return pos;
    endfunction

    function int sync_at_or_after(int pos);
      foreach (sync_pos[k])
        if (sync_pos[k] >= pos)
          return sync_pos[k];
      return 32'h7fffffff;
    endfunction

    // Findings that a cut of the stream at a reset explains: the unit across
    // the cut and all up to the next sync, whose number places the decoder
    function bit excused(int pos, const ref int cuts[$]);
      foreach (cuts[c]) begin
        int start;
        int stop;
        start = cuts[c];
        for (int u = unit_start.size() - 1; u >= 0; u--)
          if (unit_start[u] < cuts[c]) begin
            start = (unit_end[u] > cuts[c]) ? unit_start[u] : unit_end[u];
            break;
          end
        stop = sync_at_or_after(cuts[c]);
        if (pos >= start && pos <= stop)
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
