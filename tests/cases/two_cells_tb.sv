// ============================================================================
// two_cells_tb.sv
// Chip bench of kaval_dte and kaval_dte_b12 together
// ============================================================================

`timescale 1ns/1ps

import dte_model_pkg::*;

// ============================================================================
// Commit and ATB pins of one cell
// ============================================================================

interface two_cells_pins (input logic clk_core, input logic clk_atb);
  logic [3:0]   cmt_valid   = '0;
  logic [191:0] cmt_pc      = '0;
  logic [191:0] cmt_addr    = '0;
  logic [11:0]  cmt_size    = '0;
  logic [3:0]   cmt_store   = '0;
  logic [15:0]  cmt_ctx     = '0;
  logic [63:0]  atb_data;
  logic [2:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_valid;
  logic         atb_ready   = 1'b0;
  logic         atb_afvalid = 1'b0;
  logic         atb_afready;
  logic [7:0]   scan_out;
endinterface

// ============================================================================
// One cell's traffic and checks
// ============================================================================

// A loop body entry
typedef struct {
  bit [47:0] pc;
  bit [47:0] base;
  longint    stride;
  bit [2:0]  size;
  bit        store;
} loop_entry_t;

class cell_bench;

  string                 name;
  int                    banks;
  int                    other_banks;
  bit [7:0]              hop;
  bit [6:0]              atb_id;
  bit [15:0]             sync_interval;
  virtual two_cells_pins pins;

  // Findings
  int           errors = 0;
  string        first_error = "";
  int           shown_errors = 0;

  // Commit side
  dte_group_t   queue[$];
  dte_group_t   now;
  dte_offer_t   offers[$];
  dte_config_t  cfg;
  dte_encoder   encoder;
  byte unsigned expected[$];
  int unsigned  lcg;
  bit [15:0]    used_banks = '0;
  bit           pcs[bit [47:0]];
  int           conflicted_slots = 0;
  int           geometry_banks = 0;
  int           staging = 0;
  bit           stalled = 1'b0;

  // ATB side
  byte unsigned received[$];
  int           compared = 0;
  int           mismatches = 0;
  int           first_mismatch = -1;
  longint       atb_cycle = 0;
  longint       last_beat_cycle = 0;
  int           ready_percent = 85;
  bit           hold_pending = 1'b0;
  logic [63:0]  hold_data;
  logic [2:0]   hold_bytes;
  logic [6:0]   hold_id;
  bit           flush_active = 1'b0;
  int           flushes_done = 0;
  bit           afready_before = 1'b0;

  // Decode
  dte_decoder   decoder;
  int           decoded_wrong = 0;
  int           decoded_missing = 0;

  function new(string name, int banks, int other_banks, bit [7:0] hop, bit [6:0] atb_id,
               bit [15:0] sync_interval, int unsigned seed, virtual two_cells_pins pins);
    this.name          = name;
    this.banks         = banks;
    this.other_banks   = other_banks;
    this.hop           = hop;
    this.atb_id        = atb_id;
    this.sync_interval = sync_interval;
    this.lcg           = seed;
    this.pins          = pins;
    encoder            = new(banks);
    cfg                = dte_reset_config();
  endfunction

  function void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (shown_errors < 12) begin
      shown_errors++;
      $display("[%0.3f ns] ERROR %s: %s", $realtime, name, text);
    end
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function dte_config_t trace_config();
    dte_config_t next;
    next               = dte_reset_config();
    next.enable        = 1'b1;
    next.sync_interval = sync_interval;
    next.atb_id        = atb_id;
    return next;
  endfunction

  // Called once both domains use the written registers
  function void start_trace();
    cfg = trace_config();
    encoder.set_config(cfg);
  endfunction

  // ==========================================================================
  // Commit port
  // ==========================================================================

  // Unused slots carry random values, which the block must ignore
  function dte_op_t idle_op();
    dte_op_t op;
    op.valid = 1'b0;
    op.store = 1'($urandom());
    op.size  = 3'($urandom());
    op.pc    = {16'($urandom()), 32'($urandom())};
    op.addr  = {16'($urandom()), 32'($urandom())};
    return op;
  endfunction

  function void drive_core();
    dte_group_t group;
    for (int i = 0; i < 4; i++)
      group.slot[i] = idle_op();
    group.ctx = 16'($urandom());
    if (queue.size() > 0) begin
      group = queue[0];
      queue.delete(0);
      for (int i = 0; i < 4; i++)
        if (!group.slot[i].valid)
          group.slot[i] = idle_op();
    end
    for (int i = 0; i < 4; i++) begin
      pins.cmt_valid[i]         = group.slot[i].valid;
      pins.cmt_store[i]         = group.slot[i].store;
      pins.cmt_size[3*i +: 3]   = group.slot[i].size;
      pins.cmt_pc[48*i +: 48]   = group.slot[i].pc;
      pins.cmt_addr[48*i +: 48] = group.slot[i].addr;
    end
    pins.cmt_ctx = group.ctx;
    now          = group;
  endfunction

  // The group driven this cycle is taken at the next clk_core edge
  function void sample_core();
    bit [3:0] valid;
    int       start;
    if (staging >= 16)
      staging -= 16;
    for (int i = 0; i < 4; i++)
      valid[i] = now.slot[i].valid;
    if (valid == '0)
      return;
    offers.push_back('{group: now, cfg: cfg, epoch: 1, optional: 1'b0});
    start = expected.size();
    void'(encoder.encode_group(now, expected));
    staging += expected.size() - start;
  endfunction

  // Bytes encoded and not yet out of the ATB port
  function int backlog();
    return expected.size() - received.size();
  endfunction

  // One group a cycle at most, held back while the block holds more than
  // half of its packet buffer, or while staging, which passes one 16-byte
  // word a cycle to the buffer, holds more than a partial word. No group is
  // then dropped, and the model's stream stays exact. Once the port has
  // fallen 1,000 cycles behind the model, only staging holds groups back.
  task offer(dte_group_t group);
    bit [3:0] mask;
    int       waited;
    waited = 0;
    while ((backlog() > 600 && !stalled) || staging >= 16) begin
      if (waited == 1000) begin
        fail($sformatf("ATB port 1000 cycles behind the model's stream by %0d bytes", backlog()));
        stalled = 1'b1;
      end
      waited++;
      @(posedge pins.clk_core);
    end
    mask = dte_traced_mask(trace_config(), group);
    count_banks(group, mask);
    queue.push_back(group);
    @(posedge pins.clk_core);
  endtask

  function void count_banks(dte_group_t group, bit [3:0] mask);
    bit [15:0] group_banks;
    group_banks = '0;
    for (int i = 0; i < 4; i++)
      if (mask[i]) begin
        int       bank;
        int       row;
        bit [5:0] tag;
        dte_index(banks, group.slot[i].pc, bank, row, tag);
        if (group_banks[bank])
          conflicted_slots++;
        group_banks[bank] = 1'b1;
        used_banks[bank]  = 1'b1;
        pcs[group.slot[i].pc] = 1'b1;
      end
  endfunction

  // ==========================================================================
  // ATB port
  // ==========================================================================

  function void drive_atb();
    pins.atb_ready   = ($urandom_range(0, 99) < ready_percent);
    pins.atb_afvalid = flush_active;
  endfunction

  function void take_byte(byte unsigned value);
    received.push_back(value);
    if (compared >= expected.size()) begin
      if (compared == expected.size())
        fail($sformatf("stream byte %0d (0x%02x) beyond the model's %0d bytes", compared, value, expected.size()));
      mismatches++;
      if (first_mismatch < 0)
        first_mismatch = compared;
    end else if (value != expected[compared]) begin
      mismatches++;
      if (first_mismatch < 0)
        first_mismatch = compared;
      if (mismatches <= 3)
        fail($sformatf("stream byte %0d is 0x%02x, model at %0d banks 0x%02x", compared, value, banks,
                       expected[compared]));
    end
    compared++;
  endfunction

  function void sample_atb();
    atb_cycle++;

    // Hold until ready
    if (hold_pending) begin
      if (pins.atb_valid !== 1'b1)
        fail("atb_valid dropped before atb_ready");
      else if (pins.atb_data !== hold_data || pins.atb_bytes !== hold_bytes || pins.atb_id !== hold_id)
        fail("ATB beat changed before atb_ready");
    end

    // Flush answer
    if (pins.atb_afready === 1'b1) begin
      if (afready_before)
        fail("atb_afready high for more than one cycle");
      if (!flush_active)
        fail("atb_afready without a flush request");
    end
    afready_before = (pins.atb_afready === 1'b1);

    // Beat
    if (pins.atb_valid === 1'b1 && pins.atb_ready) begin
      if (^{pins.atb_data, pins.atb_bytes, pins.atb_id} === 1'bx)
        fail("ATB beat with unknown bits");
      if (pins.atb_bytes != 3'd7 && !flush_active)
        fail($sformatf("partial ATB beat of %0d bytes with no flush", int'(pins.atb_bytes) + 1));
      if (pins.atb_id != atb_id)
        fail($sformatf("atb_id 0x%02x, configured 0x%02x", pins.atb_id, atb_id));
      for (int k = 0; k <= int'(pins.atb_bytes); k++)
        take_byte(pins.atb_data[8*k +: 8]);
      last_beat_cycle = atb_cycle;
    end else if (pins.atb_valid !== 1'b0 && pins.atb_valid !== 1'b1) begin
      fail("atb_valid unknown");
    end
    hold_pending = (pins.atb_valid === 1'b1) && !pins.atb_ready;
    hold_data    = pins.atb_data;
    hold_bytes   = pins.atb_bytes;
    hold_id      = pins.atb_id;

    if (pins.atb_afready === 1'b1 && flush_active) begin
      flush_active = 1'b0;
      flushes_done++;
    end
  endfunction

  // Waits for the port to go quiet, then flushes the partial word out
  task drain();
    int done;
    while (queue.size() > 0)
      @(posedge pins.clk_core);
    for (int k = 0; k < 20000 && atb_cycle - last_beat_cycle < 200; k++)
      @(posedge pins.clk_atb);
    if (backlog() >= 16)
      fail($sformatf("ATB port idle with %0d bytes still due", backlog()));
    done         = flushes_done;
    flush_active = 1'b1;
    for (int k = 0; k < 4000 && flushes_done == done; k++)
      @(posedge pins.clk_atb);
    if (flushes_done == done) begin
      fail("flush not answered");
      flush_active = 1'b0;
    end
    repeat (200)
      @(posedge pins.clk_atb);
    if (received.size() != expected.size())
      fail($sformatf("stream has %0d bytes after the flush, model %0d", received.size(), expected.size()));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function int unsigned draw(int unsigned range);
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return (lcg >> 8) % range;
  endfunction

  // PC of a word address: its index bits are w[15:0] = PC[17:2]
  function bit [47:0] pc_of(int unsigned word);
    return 48'h0000_0040_0000 | (48'(word & 16'hffff) << 2);
  endfunction

  function dte_op_t loop_op(loop_entry_t entry, longint iteration);
    dte_op_t op;
    op.valid = 1'b1;
    op.pc    = entry.pc;
    op.addr  = entry.base + 48'(iteration * entry.stride);
    op.size  = entry.size;
    op.store = entry.store;
    return op;
  endfunction

  // Heap arrays, a stack walk, a store stream, word loads and line walks in
  // three address regions
  function loop_entry_t loop_entry(int unsigned word, int k);
    loop_entry_t entry;
    entry.pc    = pc_of(word);
    entry.size  = 3'd3;
    entry.store = 1'b0;
    case (k % 6)
      0: begin entry.base = 48'h0000_1000_0000 + 48'(k * 32'h0002_0000); entry.stride = 8;  end
      1: begin entry.base = 48'h0000_1000_0000 + 48'(k * 32'h0002_0000); entry.stride = 16; end
      2: begin entry.base = 48'h7ffe_ffff_e000 - 48'(k * 64);            entry.stride = -8; end
      3: begin entry.base = 48'h0000_2000_0000 + 48'(k * 32'h0001_0000); entry.stride = 8;
               entry.store = 1'b1; end
      4: begin entry.base = 48'h0000_3000_0000 + 48'(k * 4096);          entry.stride = 4;
               entry.size = 3'd2; end
      5: begin entry.base = 48'h5500_0000_0000 + 48'(k * 32'h0000_8000); entry.stride = 64; end
    endcase
    return entry;
  endfunction

  // Distinct PCs drawn over the whole index range, four a group, the same
  // four each pass. Their banks and rows, and so the slots that conflict,
  // differ with the bank count. A few slots are skipped and a few
  // addresses miss their stride.
  task spread_loop(int count, int passes, bit [15:0] ctx);
    loop_entry_t body[$];
    bit          used[int];
    while (body.size() < count) begin
      int unsigned word;
      word = draw(65536);
      if (used.exists(word))
        continue;
      used[word] = 1'b1;
      body.push_back(loop_entry(word, body.size()));
    end
    for (int pass = 0; pass < passes; pass++)
      for (int g = 0; g < count / 4; g++) begin
        dte_group_t group;
        group.ctx = ctx;
        for (int i = 0; i < 4; i++) begin
          group.slot[i] = loop_op(body[4 * g + i], pass);
          if (draw(1000) < 15)
            group.slot[i].valid = 1'b0;
          else if (draw(1000) < 10)
            group.slot[i].addr = group.slot[i].addr + 48'(8 * (1 + draw(4000)));
        end
        offer(group);
      end
  endtask

  // Four PCs 128 x count words apart share a bank and a row at that count
  // with different tags, so there they evict each other on every access,
  // and at any other count each keeps its own entry and is predicted.
  task shared_rows(int count, int passes, bit [15:0] ctx);
    loop_entry_t body[4];
    int unsigned first;
    first = draw(65536 - 3 * 128 * count);
    foreach (body[j])
      body[j] = loop_entry(first + j * 128 * count, j);
    for (int pass = 0; pass < passes; pass++)
      foreach (body[j]) begin
        dte_group_t group;
        group.ctx = ctx;
        for (int i = 0; i < 4; i++)
          group.slot[i].valid = 1'b0;
        group.slot[0] = loop_op(body[j], pass);
        offer(group);
      end
  endtask

  // A load and a store to the next word, their PCs count words apart, and a
  // second such pair 2 x count apart in another area. At that count each
  // store shares its load's bank on another row and is conflicted, and
  // since the last store lies in the other area it takes the holder form.
  // At most other counts all four slots keep entries of their own.
  task bank_pairs(int count, int passes, bit [15:0] ctx);
    int unsigned first;
    int unsigned second;
    first  = draw(32768);
    second = 32768 + draw(32768 - 2 * count);
    for (int pass = 0; pass < passes; pass++) begin
      dte_group_t group;
      bit [47:0]  heap;
      bit [47:0]  table_addr;
      heap       = 48'h0000_0a00_0000 + 48'(24 * pass);
      table_addr = 48'h0000_0b00_0000 + 48'(16 * pass);
      group.ctx  = ctx;
      group.slot[0] = '{valid: 1'b1, store: 1'b0, size: 3'd3, pc: pc_of(first), addr: heap};
      group.slot[1] = '{valid: 1'b1, store: 1'b1, size: 3'd3, pc: pc_of(first + count), addr: heap + 8};
      group.slot[2] = '{valid: 1'b1, store: 1'b0, size: 3'd2, pc: pc_of(second), addr: table_addr};
      group.slot[3] = '{valid: 1'b1, store: 1'b1, size: 3'd2, pc: pc_of(second + 2 * count),
                        addr: table_addr + 4};
      offer(group);
    end
  endtask

  task traffic();
    spread_loop(128, 40, {8'h10, hop});
    shared_rows(banks, 32, {8'h20, hop});
    shared_rows(other_banks, 32, {8'h21, hop});
    bank_pairs(banks, 64, {8'h30, hop});
    bank_pairs(other_banks, 64, {8'h31, hop});
    spread_loop(192, 24, {8'h40, hop});
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The stimulus must reach every bank and give another stream at every
  // other count a decoder accepts, or a wrong count could pass unseen.
  function void check_stimulus();
    string same;
    if (used_banks != 16'((1 << banks) - 1))
      fail($sformatf("stimulus reaches banks 0x%04x of %0d", used_banks, banks));
    same = "";
    for (int count = DTE_MIN_BANKS; count <= DTE_MAX_BANKS; count++) begin
      dte_encoder   model;
      byte unsigned stream[$];
      if (count == banks)
        continue;
      model = new(count);
      model.set_config(cfg);
      foreach (offers[g])
        void'(model.encode_group(offers[g].group, stream));
      if (stream == expected)
        same = {same, $sformatf(" %0d", count)};
    end
    if (same != "")
      fail($sformatf("the model's stream at %0d banks equals its stream at%s", banks, same));
  endfunction

  // The decoder takes its bank count from GEOMETRY, as a debug host does
  function void decode();
    int count;
    count = (geometry_banks > 0) ? geometry_banks : banks;
    decoder = new(count);
    decoder.load(offers);
    decoder.run(received);
    foreach (decoder.error_text[k])
      if (k < 3)
        fail($sformatf("decode at %0d banks, byte %0d: %s", count, decoder.error_pos[k], decoder.error_text[k]));
    if (decoder.error_text.size() > 3)
      fail($sformatf("%0d more decoder findings", decoder.error_text.size() - 3));
    foreach (decoder.op_state[j]) begin
      if (decoder.op_state[j] == DTE_OP_WRONG)
        decoded_wrong++;
      else if (decoder.op_state[j] != DTE_OP_DECODED)
        decoded_missing++;
    end
    if (decoded_wrong > 0)
      fail($sformatf("%0d operations decoded to a wrong address", decoded_wrong));
    if (decoded_missing > 0)
      fail($sformatf("%0d traced operations not decoded", decoded_missing));
  endfunction

  function void report_mismatch();
    string port_text;
    string model_text;
    int    from;
    if (first_mismatch < 0)
      return;
    port_text  = "";
    model_text = "";
    from       = (first_mismatch > 16) ? first_mismatch - 16 : 0;
    for (int k = from; k < first_mismatch + 16; k++) begin
      if (k < received.size())
        port_text = {port_text, $sformatf("%02x ", received[k])};
      if (k < expected.size())
        model_text = {model_text, $sformatf("%02x ", expected[k])};
    end
    $display("%s: first difference at stream byte %0d of %0d, shown from byte %0d", name, first_mismatch,
             expected.size(), from);
    $display("  port:  %s", port_text);
    $display("  model: %s", model_text);
    fail($sformatf("%0d of %0d stream bytes differ from the model at %0d banks, the first at byte %0d",
                   mismatches, compared, banks, first_mismatch));
  endfunction

  function string figures();
    return $sformatf("%0d banks, %0d PCs, %0d groups, %0d operations (%0d predicted, %0d conflicted), %0d bytes, %0d syncs",
                     banks, pcs.size(), offers.size(), encoder.traced_ops, encoder.predicted_ops, conflicted_slots,
                     expected.size(), encoder.syncs);
  endfunction

  // The findings that name what went wrong, then the first one seen
  function string findings();
    string text;
    text = $sformatf("%0d errors", errors);
    if (geometry_banks != banks)
      text = {text, $sformatf(", GEOMETRY reads BANKS %0d", geometry_banks)};
    if (mismatches > 0)
      text = {text, $sformatf(", %0d of %0d stream bytes differ from the model at %0d banks", mismatches,
                              received.size(), banks)};
    if (decoded_wrong + decoded_missing > 0)
      text = {text, $sformatf(", %0d of %0d operations decoded wrong or not at all", decoded_wrong + decoded_missing,
                              decoder.op_state.size())};
    return {text, ", first: ", first_error};
  endfunction

endclass

// ============================================================================
// Top
// ============================================================================

module two_cells_tb;

  localparam real       CORE_NS           = 1.0;
  localparam real       RING_HALF_NS      = 5.0;
  localparam int        CONFIG_SETTLE     = 27;
  localparam bit [6:0]  REG_CTRL          = 7'h00;
  localparam bit [6:0]  REG_SYNC_INTERVAL = 7'h03;
  localparam bit [6:0]  REG_ATB_ID        = 7'h04;
  localparam bit [6:0]  REG_SNAPSHOT      = 7'h05;
  localparam bit [6:0]  REG_LOST_OPS      = 7'h06;
  localparam bit [6:0]  REG_OVERFLOWS     = 7'h07;
  localparam bit [6:0]  REG_IDENT         = 7'h08;
  localparam bit [6:0]  REG_GEOMETRY      = 7'h09;
  localparam bit [31:0] IDENT_VALUE       = 32'h4B445445;

  logic clk_core   = 1'b0;
  logic clk_atb    = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n;
  logic rst_atb_n;
  logic rst_ring_n;

  two_cells_pins seven_pins  (.clk_core(clk_core), .clk_atb(clk_atb));
  two_cells_pins twelve_pins (.clk_core(clk_core), .clk_atb(clk_atb));

  // ==========================================================================
  // Cells
  // ==========================================================================

  // One register ring runs from the host through kaval_dte (hop 0) and on
  // through kaval_dte_b12 (hop 1) back to the host.
  logic [7:0] ring_host_data  = '0;
  logic       ring_host_frame = 1'b0;
  logic [7:0] ring_mid_data;
  logic       ring_mid_frame;
  logic [7:0] ring_back_data;
  logic       ring_back_frame;

  kaval_dte u_seven (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmt_valid      (seven_pins.cmt_valid),
    .cmt_pc         (seven_pins.cmt_pc),
    .cmt_addr       (seven_pins.cmt_addr),
    .cmt_size       (seven_pins.cmt_size),
    .cmt_store      (seven_pins.cmt_store),
    .cmt_ctx        (seven_pins.cmt_ctx),
    .clk_atb        (clk_atb),
    .rst_atb_n      (rst_atb_n),
    .atb_data       (seven_pins.atb_data),
    .atb_bytes      (seven_pins.atb_bytes),
    .atb_id         (seven_pins.atb_id),
    .atb_valid      (seven_pins.atb_valid),
    .atb_ready      (seven_pins.atb_ready),
    .atb_afvalid    (seven_pins.atb_afvalid),
    .atb_afready    (seven_pins.atb_afready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_host_data),
    .ring_in_frame  (ring_host_frame),
    .ring_out_data  (ring_mid_data),
    .ring_out_frame (ring_mid_frame),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (seven_pins.scan_out)
  );

  kaval_dte_b12 u_twelve (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmt_valid      (twelve_pins.cmt_valid),
    .cmt_pc         (twelve_pins.cmt_pc),
    .cmt_addr       (twelve_pins.cmt_addr),
    .cmt_size       (twelve_pins.cmt_size),
    .cmt_store      (twelve_pins.cmt_store),
    .cmt_ctx        (twelve_pins.cmt_ctx),
    .clk_atb        (clk_atb),
    .rst_atb_n      (rst_atb_n),
    .atb_data       (twelve_pins.atb_data),
    .atb_bytes      (twelve_pins.atb_bytes),
    .atb_id         (twelve_pins.atb_id),
    .atb_valid      (twelve_pins.atb_valid),
    .atb_ready      (twelve_pins.atb_ready),
    .atb_afvalid    (twelve_pins.atb_afvalid),
    .atb_afready    (twelve_pins.atb_afready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_mid_data),
    .ring_in_frame  (ring_mid_frame),
    .ring_out_data  (ring_back_data),
    .ring_out_frame (ring_back_frame),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (twelve_pins.scan_out)
  );

  cell_bench seven;
  cell_bench twelve;
  cell_bench cells[2];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_ready = 1'b0;

  // clk_atb rises with every second clk_core edge. Inputs change a quarter
  // period after the edge and outputs are read just before the next one.
  initial begin : core_and_trace_clocks
    bit atb_high;
    atb_high = 1'b0;
    wait (clocks_ready);
    forever begin
      atb_high = !atb_high;
      clk_core = 1'b1;
      clk_atb  = atb_high;
      #(CORE_NS / 4);
      foreach (cells[c]) begin
        cells[c].drive_core();
        if (atb_high)
          cells[c].drive_atb();
      end
      #(CORE_NS / 4);
      clk_core = 1'b0;
      #(CORE_NS / 2 - 0.05);
      foreach (cells[c]) begin
        cells[c].sample_core();
        if (!atb_high)
          cells[c].sample_atb();
      end
      #(0.05);
    end
  end

  initial begin : ring_clock
    wait (clocks_ready);
    #3.3;
    forever begin
      #(RING_HALF_NS) clk_ring = 1'b1;
      #(RING_HALF_NS) clk_ring = 1'b0;
    end
  end

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  // Bytes that come back to the host are taken at the falling clk_ring edge.
  // An unknown frame bit counts as a byte, so it cannot hide a short frame.
  logic [7:0] returned[$];

  always @(negedge clk_ring)
    if (ring_back_frame !== 1'b0)
      returned.push_back(ring_back_data);

  // One frame to the cell at the hop count, a byte each cycle, changed after
  // the rising edge; the reply is the frame as it comes back
  task automatic ring_access(cell_bench target, bit write, bit [6:0] address, bit [31:0] data,
                             output bit [31:0] value);
    logic [7:0] frame_bytes[6];
    frame_bytes = '{target.hop, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    returned.delete();
    foreach (frame_bytes[k]) begin
      @(posedge clk_ring);
      #1;
      ring_host_frame = 1'b1;
      ring_host_data  = frame_bytes[k];
    end
    @(posedge clk_ring);
    #1;
    ring_host_frame = 1'b0;
    ring_host_data  = '0;
    repeat (6)
      @(posedge clk_ring);
    value = 'x;
    if (returned.size() != 6)
      target.fail($sformatf("ring access to 0x%02x returned %0d bytes", address, returned.size()));
    else if (returned[0] !== 8'h80 || returned[1] !== {write, address})
      target.fail($sformatf("ring access to 0x%02x returned hop 0x%02x and command 0x%02x", address,
                          returned[0], returned[1]));
    else
      value = {returned[5], returned[4], returned[3], returned[2]};
    if (write && value !== data)
      target.fail($sformatf("ring write to 0x%02x came back with data 0x%08x", address, value));
  endtask

  task automatic ring_write(cell_bench target, bit [6:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(target, 1'b1, address, data, value);
  endtask

  task automatic ring_expect(cell_bench target, bit [6:0] address, bit [31:0] expected);
    bit [31:0] value;
    ring_access(target, 1'b0, address, 32'h0, value);
    if (value !== expected)
      target.fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // GEOMETRY gives the decoder its bank count, which must be the cell's own
  task automatic read_geometry(cell_bench target);
    bit [31:0]     value;
    dte_geometry_t geometry;
    ring_access(target, 1'b0, REG_GEOMETRY, 32'h0, value);
    geometry = dte_geometry(value);
    if (!geometry.accepted) begin
      target.fail($sformatf("GEOMETRY 0x%08x refused by the decoder: %s", value, geometry.refusal));
    end else begin
      target.geometry_banks = geometry.banks;
      if (geometry.banks != target.banks)
        target.fail($sformatf("GEOMETRY 0x%08x reads BANKS %0d, the cell has %0d", value, geometry.banks,
                            target.banks));
    end
    $display("GEOMETRY %s 0x%08x: BANKS %0d", target.name, value, geometry.banks);
  endtask

  task automatic read_status(cell_bench target);
    bit [31:0] value;
    ring_write(target, REG_SNAPSHOT, 32'd1);
    value = 32'd1;
    for (int k = 0; k < 8 && value[0] === 1'b1; k++)
      ring_access(target, 1'b0, REG_SNAPSHOT, 32'h0, value);
    if (value !== 32'd0)
      target.fail($sformatf("SNAPSHOT reads 0x%08x after eight reads", value));
    ring_expect(target, REG_LOST_OPS, 32'd0);
    ring_expect(target, REG_OVERFLOWS, 32'd0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string passed;
    string failed;

    seven  = new("kaval_dte", 7, 12, 8'h00, 7'h21, 16'h0100, 32'd7, seven_pins);
    twelve = new("kaval_dte_b12", 12, 7, 8'h01, 7'h22, 16'h00c0, 32'd12, twelve_pins);
    cells  = '{seven, twelve};

    // The resets fall from unknown before the first clock edge, so that
    // every reset flop and assertion sees them
    rst_core_n = 1'b0;
    rst_atb_n  = 1'b0;
    rst_ring_n = 1'b0;
    #2;
    clocks_ready = 1'b1;

    // Resets over their minimum lengths, released on one clk_core edge
    repeat (12) @(posedge clk_core);
    #(CORE_NS / 4);
    rst_core_n = 1'b1;
    rst_atb_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (6) @(posedge clk_ring);

    // Identity, geometry and configuration of each cell
    foreach (cells[c]) begin
      ring_expect(cells[c], REG_IDENT, IDENT_VALUE);
      read_geometry(cells[c]);
      ring_write(cells[c], REG_SYNC_INTERVAL, {16'd0, cells[c].sync_interval});
      ring_write(cells[c], REG_ATB_ID, {25'd0, cells[c].atb_id});
      ring_write(cells[c], REG_CTRL, 32'h7);
    end
    foreach (cells[c]) begin
      ring_expect(cells[c], REG_CTRL, 32'h7);
      ring_expect(cells[c], REG_SYNC_INTERVAL, {16'd0, cells[c].sync_interval});
      ring_expect(cells[c], REG_ATB_ID, {25'd0, cells[c].atb_id});
    end
    repeat (CONFIG_SETTLE) @(posedge clk_ring);
    foreach (cells[c])
      cells[c].start_trace();

    // Each cell's own traffic at once, then the tail of each stream
    fork
      seven.traffic();
      twelve.traffic();
    join
    fork
      seven.drain();
      twelve.drain();
    join
    foreach (cells[c])
      read_status(cells[c]);

    // Verdict
    passed = "";
    failed = "";
    foreach (cells[c]) begin
      cells[c].report_mismatch();
      cells[c].check_stimulus();
      cells[c].decode();
      $display("CELL %s: %s, %0d errors", cells[c].name, cells[c].figures(), cells[c].errors);
      if (cells[c].errors == 0)
        passed = {passed, $sformatf("; %s: pass, %s", cells[c].name, cells[c].figures())};
      else
        failed = {failed, (failed == "") ? "" : "; ",
                  $sformatf("%s: %s", cells[c].name, cells[c].findings())};
    end
    if (failed == "") begin
      $display("CHECK two-cells PASS both cells match the model at their own bank count%s", passed);
    end else begin
      $display("CHECK two-cells FAIL %s%s", failed, passed);
      $error("two-cells bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("CHECK two-cells FAIL watchdog expired at %0t", $time);
    $error("two-cells bench timed out");
    $finish;
  end

endmodule
