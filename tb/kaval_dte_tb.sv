// ============================================================================
// kaval_dte_tb.sv
// Self-checking top-level testbench of the trace encoder
// ============================================================================

`timescale 1ns/1ps

import dte_model_pkg::*;

// ============================================================================
// Port signals
// ============================================================================

interface kaval_dte_tb_pins;
  logic         clk_core       = 1'b0;
  logic         rst_core_n     = 1'b0;
  logic [3:0]   cmt_valid      = '0;
  logic [191:0] cmt_pc         = '0;
  logic [191:0] cmt_addr       = '0;
  logic [11:0]  cmt_size       = '0;
  logic [3:0]   cmt_store      = '0;
  logic [15:0]  cmt_ctx        = '0;
  logic         clk_atb        = 1'b0;
  logic         rst_atb_n      = 1'b0;
  logic [63:0]  atb_data;
  logic [2:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_valid;
  logic         atb_ready      = 1'b0;
  logic         atb_afvalid    = 1'b0;
  logic         atb_afready;
  logic         clk_ring       = 1'b0;
  logic         rst_ring_n     = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_frame  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_clk       = 1'b0;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;
endinterface

// ============================================================================
// Operation builders
// ============================================================================

class dte_ops;
  static function dte_op_t junk_op();
    dte_op_t op;
    op.valid = 1'b0;
    op.store = 1'($urandom());
    op.size  = 3'($urandom());
    op.pc    = {16'($urandom()), 32'($urandom())};
    op.addr  = {16'($urandom()), 32'($urandom())};
    return op;
  endfunction

  static function dte_group_t idle_group();
    dte_group_t group;
    for (int i = 0; i < 4; i++)
      group.slot[i] = junk_op();
    group.ctx = 16'($urandom());
    return group;
  endfunction

  static function dte_op_t load_op(bit [47:0] pc, bit [47:0] addr, bit [2:0] size = 3'd3);
    dte_op_t op;
    op.valid = 1'b1;
    op.store = 1'b0;
    op.size  = size;
    op.pc    = pc;
    op.addr  = addr;
    return op;
  endfunction

  static function dte_op_t store_op(bit [47:0] pc, bit [47:0] addr, bit [2:0] size = 3'd3);
    dte_op_t op;
    op       = load_op(pc, addr, size);
    op.store = 1'b1;
    return op;
  endfunction

  static function dte_group_t group_of(dte_op_t ops[$], bit [15:0] ctx = 16'h0000);
    dte_group_t group;
    group = idle_group();
    foreach (ops[i])
      group.slot[i] = ops[i];
    group.ctx = ctx;
    return group;
  endfunction
endclass

// A loop body of strided accesses, read four operations per group
class loop_program;
  bit [47:0] pc[$];
  bit [47:0] base[$];
  longint    stride[$];
  bit [2:0]  size[$];
  bit        store[$];
  int        position;
  longint    iteration;
  int        miss_per_mille;

  function new();
    position       = 0;
    iteration      = 0;
    miss_per_mille = 0;
  endfunction

  function void add(bit [47:0] pc_value, bit [47:0] base_value, longint stride_value,
                    bit [2:0] size_value = 3'd3, bit store_value = 1'b0);
    pc.push_back(pc_value);
    base.push_back(base_value);
    stride.push_back(stride_value);
    size.push_back(size_value);
    store.push_back(store_value);
  endfunction

  function dte_op_t next();
    dte_op_t op;
    op.valid = 1'b1;
    op.pc    = pc[position];
    op.size  = size[position];
    op.store = store[position];
    op.addr  = base[position] + 48'(iteration * stride[position]);
    if (miss_per_mille > 0 && $urandom_range(0, 999) < miss_per_mille)
      op.addr = op.addr + 48'($urandom_range(1, 4000) * 8);
    position++;
    if (position == pc.size()) begin
      position = 0;
      iteration++;
    end
    return op;
  endfunction

  function dte_group_t group(int count = 4, bit [15:0] ctx = 16'h0000);
    dte_op_t ops[$];
    for (int i = 0; i < count; i++)
      ops.push_back(next());
    return dte_ops::group_of(ops, ctx);
  endfunction
endclass

// ============================================================================
// Bench
// ============================================================================

class kaval_dte_bench #(int BANKS = 7);

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [6:0]  REG_CTRL          = 7'h00;
  localparam bit [6:0]  REG_CTX_MATCH     = 7'h01;
  localparam bit [6:0]  REG_CTX_MASK      = 7'h02;
  localparam bit [6:0]  REG_SYNC_INTERVAL = 7'h03;
  localparam bit [6:0]  REG_ATB_ID        = 7'h04;
  localparam bit [6:0]  REG_SNAPSHOT      = 7'h05;
  localparam bit [6:0]  REG_LOST_OPS      = 7'h06;
  localparam bit [6:0]  REG_OVERFLOWS     = 7'h07;
  localparam bit [6:0]  REG_IDENT         = 7'h08;
  localparam bit [6:0]  REG_GEOMETRY      = 7'h09;
  localparam bit [31:0] IDENT_VALUE       = 32'h4B445445;

  // GEOMETRY of the built count, in the format that the model decodes
  localparam bit [31:0] GEOMETRY_VALUE    = {8'(DTE_FORMAT), 16'(DTE_ROWS), 8'(BANKS)};

  // Ring cycles from byte 5 of a write until both domains use it, with margin
  localparam int CONFIG_SETTLE = 27;

  // ==========================================================================
  // Run control and findings
  // ==========================================================================

  virtual kaval_dte_tb_pins pins;
  string test_name;
  int    seed;
  real   period_ns;
  int    core_ps;
  int    quarter_ps;
  int    half_ps;
  real   watchdog_us = 200.0;
  int    errors      = 0;
  bit    checks_on   = 1'b0;
  string running_test;
  real   test_start_us = 0.0;

  int    decode_shown = 0;
  int    shown_kind[string];
  int    shown        = 0;

  // Repeats of one message, digits aside, are shown three times
  function void fail(string text);
    string kind;
    errors++;
    kind = "";
    for (int k = 0; k < text.len(); k++)
      if (!(text[k] inside {["0":"9"]}))
        kind = {kind, string'(text[k])};
    if (!shown_kind.exists(kind))
      shown_kind[kind] = 0;
    shown_kind[kind]++;
    if (shown_kind[kind] <= 3 && shown < 40) begin
      shown++;
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  // Decoder findings come at the end, after the port checks may have used up the cap
  function void fail_decode(string text);
    errors++;
    decode_shown++;
    if (decode_shown <= 12)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Commit side
  dte_group_t  core_queue[$];
  dte_group_t  core_now;
  dte_offer_t  offers[$];
  longint      offer_cycle[$];
  dte_config_t cfg_core;
  int          epoch            = 0;
  bit          optional_offers  = 1'b0;
  longint      core_cycle       = 0;
  int          core_since       = 0;
  int          core_resets      = 0;

  // Exact comparison
  bit           exact            = 1'b0;
  dte_encoder   encoder;
  byte unsigned expected[$];
  int           compared         = 0;
  int           first_mismatch   = -1;
  int           expected_history[128];

  // ATB side
  byte unsigned received[$];
  longint       atb_cycle        = 0;
  int           atb_since        = 0;
  int           ready_percent    = 100;
  bit           ready_hold_low   = 1'b0;
  bit           flush_active     = 1'b0;
  int           flush_need       = -1;
  int           flush_done       = 0;
  bit           flush_first      = 1'b0;
  bit           afready_before   = 1'b0;
  bit           hold_pending     = 1'b0;
  logic [63:0]  hold_data;
  logic [2:0]   hold_bytes;
  logic [6:0]   hold_id;
  longint       beats            = 0;
  longint       last_beat_cycle  = 0;
  bit [6:0]     atb_id_allowed[$];
  bit           beat_window      = 1'b0;
  longint       window_beats     = 0;
  longint       window_cycles    = 0;
  int           cuts[$];
  int           cut_extra[$];
  int           cut_watch        = -1;
  int           atb_resets       = 0;

  // Ring side
  typedef struct {
    bit        own;
    bit        write;
    bit [6:0]  address;
    bit [31:0] data_in;
    bit [31:0] data_out;
    int        length;
  } ring_result_t;

  bit [8:0]     ring_queue[$];
  ring_result_t ring_results[$];
  ring_result_t ring_pending;
  bit           ring_pending_open = 1'b0;
  int           ring_since        = 0;
  int           ring_in_pos       = -1;
  bit           ring_prev_frame   = 1'b0;
  bit           ring_expect_frame = 1'b0;
  bit           ring_expect_check = 1'b0;
  bit [7:0]     ring_expect_data;
  int           ring_expect_capture = -1;
  bit           ring_expect_silent  = 1'b0;
  bit           ring_out_before   = 1'b0;
  bit           ring_strict       = 1'b0;
  bit           ring_dropping     = 1'b0;
  bit           ring_drop_out     = 1'b0;
  bit [7:0]     ring_drop_data;
  bit           ring_quiet_out    = 1'b0;
  longint       ring_samples      = 0;
  longint       ring_enable_sample = -1;
  int           ring_drop_frames  = 0;
  int           ring_drop_bytes   = 0;

  // Register model
  bit [2:0]     reg_ctrl;
  bit [15:0]    reg_ctx_match;
  bit [15:0]    reg_ctx_mask;
  bit [15:0]    reg_sync_interval;
  bit [6:0]     reg_atb_id;
  realtime      snapshot_written;
  int           decode_banks     = 0;

  // Status reads
  realtime      status_time[$];
  bit [31:0]    status_lost[$];
  bit [31:0]    status_overflows[$];
  int           status_epoch[$];

  // ==========================================================================
  // Commit port
  // ==========================================================================



  function void drive_core();
    dte_group_t group;

    // Peek and delete apart: the simulator turns a conditional pop of a wide
    // value into a select that pops on both arms
    group = dte_ops::idle_group();
    if (core_queue.size() > 0) begin
      group = core_queue[0];
      core_queue.delete(0);
    end
    for (int i = 0; i < 4; i++) begin
      if (!group.slot[i].valid)
        group.slot[i] = dte_ops::junk_op();
      pins.cmt_valid[i]           = group.slot[i].valid;
      pins.cmt_store[i]           = group.slot[i].store;
      pins.cmt_size[3*i +: 3]     = group.slot[i].size;
      pins.cmt_pc[48*i +: 48]     = group.slot[i].pc;
      pins.cmt_addr[48*i +: 48]   = group.slot[i].addr;
    end
    pins.cmt_ctx  = group.ctx;
    core_now = group;
  endfunction

  function void sample_core();
    bit [3:0] valid;
    core_cycle++;
    if (!pins.rst_core_n)
      core_since = 0;
    else if (core_since < 1000000)
      core_since++;
    for (int i = 0; i < 4; i++)
      valid[i] = core_now.slot[i].valid;
    expected_history[int'(core_cycle % 128)] = expected.size();
    if (!checks_on || valid == '0)
      return;

    // Groups in reset are ignored; the edges just after release are avoided
    if (!pins.rst_core_n)
      return;
    if (core_since <= 3) begin
      fail($sformatf("bench offered operations %0d edges after rst_core_n rose", core_since));
      return;
    end
    offers.push_back('{group: core_now, cfg: cfg_core, epoch: epoch, optional: optional_offers});
    offer_cycle.push_back(core_cycle);
    if (exact)
      void'(encoder.encode_group(core_now, expected));
  endfunction

  task core_wait(int cycles);
    repeat (cycles) @(posedge pins.clk_core);
  endtask

  function void offer(dte_group_t group);
    core_queue.push_back(group);
  endfunction

  task offers_done();
    while (core_queue.size() > 0)
      @(posedge pins.clk_core);
    core_wait(2);
  endtask

  // ==========================================================================
  // ATB port
  // ==========================================================================

  function void drive_atb();
    if (ready_hold_low)
      pins.atb_ready = 1'b0;
    else if (ready_percent >= 100)
      pins.atb_ready = 1'b1;
    else
      pins.atb_ready = ($urandom_range(0, 99) < ready_percent);
    pins.atb_afvalid = flush_active;
  endfunction

  // Identifiers pass through a plain variable, since a queue literal of a
  // packed struct field was seen to take one bit too many
  function void allow_only(bit [6:0] id);
    atb_id_allowed.delete();
    atb_id_allowed.push_back(id);
  endfunction

  function void allow_also(bit [6:0] id);
    atb_id_allowed.push_back(id);
  endfunction

  function bit id_allowed(bit [6:0] id);
    foreach (atb_id_allowed[k])
      if (atb_id_allowed[k] == id)
        return 1'b1;
    return 1'b0;
  endfunction

  function void take_byte(byte unsigned value);
    received.push_back(value);
    if (!exact)
      return;
    if (compared < expected.size()) begin
      if (value != expected[compared]) begin
        if (first_mismatch < 0)
          first_mismatch = compared;
        fail($sformatf("stream byte %0d is 0x%02x, model 0x%02x", compared, value, expected[compared]));
      end
    end else begin
      fail($sformatf("stream byte %0d (0x%02x) beyond the model's %0d bytes", compared, value, expected.size()));
    end
    compared++;
  endfunction

  function void sample_atb();
    atb_cycle++;
    if (beat_window)
      window_cycles++;
    if (!pins.rst_atb_n) begin
      atb_since    = 0;
      hold_pending = 1'b0;
      if (checks_on && pins.atb_valid === 1'b1)
        fail("atb_valid high while rst_atb_n is low");
      if (checks_on && pins.atb_afready === 1'b1)
        fail("atb_afready high while rst_atb_n is low");
      afready_before = 1'b0;
      return;
    end
    if (atb_since < 1000000)
      atb_since++;
    if (!checks_on)
      return;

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
      if (!pins.atb_afvalid)
        fail("atb_afready without a flush request");
    end
    afready_before = (pins.atb_afready === 1'b1);

    // Beat
    if (pins.atb_valid === 1'b1 && pins.atb_ready) begin
      int count;
      count = int'(pins.atb_bytes) + 1;
      if (^{pins.atb_data, pins.atb_bytes, pins.atb_id} === 1'bx)
        fail("ATB beat with unknown bits");
      if (pins.atb_bytes != 3'd7 && !flush_active)
        fail($sformatf("partial ATB beat of %0d bytes with no flush", count));
      if (!id_allowed(pins.atb_id))
        fail($sformatf("atb_id 0x%02x not the configured ATB_ID", pins.atb_id));
      // The first beat after a core reset's held one may still be old stream
      if (cut_watch >= 0 && received.size() >= cuts[cut_watch]) begin
        cut_extra[cut_watch] = count;
        cut_watch            = -1;
      end
      for (int k = 0; k < count; k++)
        take_byte(pins.atb_data[8*k +: 8]);
      beats++;
      last_beat_cycle = atb_cycle;
      if (beat_window)
        window_beats++;
    end
    hold_pending = (pins.atb_valid === 1'b1) && !pins.atb_ready;
    hold_data    = pins.atb_data;
    hold_bytes   = pins.atb_bytes;
    hold_id      = pins.atb_id;

    // Flush completion after this edge's beat
    if (pins.atb_afready === 1'b1 && flush_active) begin
      if (flush_need >= 0 && received.size() < flush_need)
        fail($sformatf("atb_afready with %0d bytes sent, %0d accepted before the request",
                       received.size(), flush_need));
      flush_active = 1'b0;
      flush_done++;
    end
    if (flush_active && flush_first) begin
      flush_first = 1'b0;
      flush_need  = exact ? expected_history[int'((core_cycle - 64) % 128)] : -1;
    end
  endfunction

  // A request already open is waited for. A trace reset ends the request
  // without an answer, so it is made again once the port is out of reset.
  task flush(int limit = 4000);
    int done;
    int resets;
    if (flush_active) begin
      while (flush_active)
        @(posedge pins.clk_atb);
      return;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      done         = flush_done;
      resets       = atb_resets;
      flush_first  = 1'b1;
      flush_active = 1'b1;
      for (int k = 0; k < limit && flush_done == done && atb_resets == resets; k++)
        @(posedge pins.clk_atb);
      if (flush_done != done)
        return;
      if (atb_resets == resets) begin
        fail("flush not answered");
        flush_active = 1'b0;
        return;
      end
      while (!pins.rst_atb_n || atb_since < 3)
        @(posedge pins.clk_atb);
    end
  endtask

  // Waits until the commit queue is empty and the ATB port has been idle a while
  task drain(int quiet = 300, int limit = 60000);
    int saved;
    saved         = ready_percent;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    offers_done();
    for (int k = 0; k < limit; k++) begin
      @(posedge pins.clk_atb);
      if (atb_cycle - last_beat_cycle > longint'(quiet))
        break;
    end
    if (atb_cycle - last_beat_cycle <= longint'(quiet))
      fail("ATB stream did not go idle");
    ready_percent = saved;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  function void drive_ring();
    bit [8:0] item;
    item = {1'b0, 8'($urandom())};
    if (ring_queue.size() > 0) begin
      item = ring_queue[0];
      ring_queue.delete(0);
    end
    pins.ring_in_frame = item[8];
    pins.ring_in_data  = item[7:0];
  endfunction

  function bit [31:0] register_value(bit [6:0] address);
    case (address)
      REG_CTRL:          return {29'd0, reg_ctrl};
      REG_CTX_MATCH:     return {16'd0, reg_ctx_match};
      REG_CTX_MASK:      return {16'd0, reg_ctx_mask};
      REG_SYNC_INTERVAL: return {16'd0, reg_sync_interval};
      REG_ATB_ID:        return {25'd0, reg_atb_id};
      REG_IDENT:         return IDENT_VALUE;
      REG_GEOMETRY:      return GEOMETRY_VALUE;
      default:           return 32'd0;
    endcase
  endfunction

  function void registers_reset();
    reg_ctrl          = 3'b110;
    reg_ctx_match     = '0;
    reg_ctx_mask      = '0;
    reg_sync_interval = 16'h0400;
    reg_atb_id        = 7'h10;
  endfunction

  function void register_write(bit [6:0] address, bit [31:0] data);
    case (address)
      REG_CTRL:          reg_ctrl          = data[2:0];
      REG_CTX_MATCH:     reg_ctx_match     = data[15:0];
      REG_CTX_MASK:      reg_ctx_mask      = data[15:0];
      REG_SYNC_INTERVAL: reg_sync_interval = data[15:0];
      REG_ATB_ID:        reg_atb_id        = data[6:0];
      REG_SNAPSHOT:      snapshot_written  = $realtime;
      default: ;
    endcase
  endfunction

  function dte_config_t register_config();
    dte_config_t cfg;
    cfg.enable        = reg_ctrl[0];
    cfg.load_en       = reg_ctrl[1];
    cfg.store_en      = reg_ctrl[2];
    cfg.ctx_match     = reg_ctx_match;
    cfg.ctx_mask      = reg_ctx_mask;
    cfg.sync_interval = reg_sync_interval;
    cfg.atb_id        = reg_atb_id;
    return cfg;
  endfunction

  function void sample_ring();
    ring_samples++;

    if (!pins.rst_ring_n) begin
      ring_since = 0;
      if (checks_on && pins.ring_out_frame === 1'b1)
        fail("ring_out_frame high while rst_ring_n is low");
    end else if (ring_since < 1000000) begin
      ring_since++;
    end

    // Output of the byte taken at the last edge
    if (checks_on && pins.rst_ring_n) begin
      if (ring_expect_frame) begin
        if (pins.ring_out_frame !== 1'b1) begin
          fail("ring frame byte not forwarded");
        end else begin
          if (ring_expect_check && pins.ring_out_data !== ring_expect_data)
            fail($sformatf("ring byte out 0x%02x, expected 0x%02x", pins.ring_out_data, ring_expect_data));
          if (ring_expect_capture >= 0)
            ring_pending.data_out[8*ring_expect_capture +: 8] = pins.ring_out_data;
        end
      end else if (ring_expect_silent && pins.ring_out_frame !== 1'b0) begin
        fail("ring_out_frame without a frame byte in");
      end
      if (ring_pending_open && !ring_expect_frame && ring_out_before) begin
        ring_results.push_back(ring_pending);
        ring_pending_open = 1'b0;
      end
    end

    // Dropped and early bytes out
    if (checks_on && pins.rst_ring_n) begin
      if (ring_drop_out && pins.ring_out_frame !== 1'b0)
        fail("dropped ring byte left with ring_out_frame high");
      else if (ring_drop_out && pins.ring_out_data !== ring_drop_data)
        fail($sformatf("dropped ring byte out 0x%02x, expected 0x%02x", pins.ring_out_data, ring_drop_data));
      if (ring_quiet_out && pins.ring_out_frame !== 1'b0)
        fail("ring_out_frame high for a byte taken before the port enabled");
    end
    ring_drop_out = 1'b0;

    ring_out_before = (pins.ring_out_frame === 1'b1);

    // Byte taken at this edge
    ring_expect_frame   = 1'b0;
    ring_expect_check   = 1'b0;
    ring_expect_capture = -1;
    ring_expect_silent  = pins.rst_ring_n && ring_since > 3;
    ring_quiet_out      = ring_strict && (!pins.rst_ring_n || ring_since <= 3);
    if (!pins.rst_ring_n || ring_since <= 3) begin
      ring_in_pos     = pins.ring_in_frame ? 99 : -1;
      ring_prev_frame = pins.ring_in_frame;
      if (ring_pending_open && pins.ring_in_frame === 1'b0) begin
        ring_pending_open = 1'b0;
        ring_pending.length = -1;
        ring_results.push_back(ring_pending);
      end
      return;
    end

    // A frame already open when the port enabled is dropped whole, up to the
    // first idle byte (Kaval-DTE interface, section 2.1). A frame that ran
    // into the reset ends there.
    if (ring_since == 4) begin
      ring_enable_sample = ring_samples;
      ring_dropping      = ring_prev_frame;
      if (ring_dropping)
        ring_drop_frames++;
      if (ring_dropping && ring_pending_open) begin
        ring_pending_open   = 1'b0;
        ring_pending.length = -1;
        ring_results.push_back(ring_pending);
      end
    end
    if (ring_dropping && pins.ring_in_frame) begin
      ring_drop_out   = 1'b1;
      ring_drop_data  = pins.ring_in_data;
      ring_prev_frame = 1'b1;
      ring_drop_bytes++;
      return;
    end
    ring_dropping = 1'b0;

    if (pins.ring_in_frame) begin
      ring_in_pos       = ring_prev_frame ? ring_in_pos + 1 : 0;
      ring_expect_frame = 1'b1;
      ring_expect_check = 1'b1;
      ring_expect_data  = pins.ring_in_data;
      if (ring_in_pos == 0) begin
        ring_pending      = '{own: !pins.ring_in_data[7] && pins.ring_in_data[6:0] == 0, write: 1'b0, address: '0,
                              data_in: '0, data_out: '0, length: 0};
        ring_pending_open = 1'b1;
        if (pins.ring_in_data[7])
          ring_expect_data = pins.ring_in_data;
        else if (pins.ring_in_data[6:0] != 0)
          ring_expect_data = pins.ring_in_data - 8'd1;
        else
          ring_expect_data = 8'h80;
      end else if (ring_in_pos == 1) begin
        ring_pending.write   = pins.ring_in_data[7];
        ring_pending.address = pins.ring_in_data[6:0];
      end else if (ring_in_pos <= 5) begin
        ring_pending.data_in[8*(ring_in_pos - 2) +: 8] = pins.ring_in_data;
        if (ring_pending.own && !ring_pending.write) begin
          ring_expect_check   = 1'b0;
          ring_expect_capture = ring_in_pos - 2;
        end else begin
          ring_pending.data_out[8*(ring_in_pos - 2) +: 8] = pins.ring_in_data;
        end
        if (ring_in_pos == 5 && ring_pending.own && ring_pending.write)
          register_write(ring_pending.address, ring_pending.data_in);
      end
      if (ring_in_pos < 99)
        ring_pending.length = ring_in_pos + 1;
    end else begin
      ring_in_pos = -1;
    end
    ring_prev_frame = pins.ring_in_frame;
  endfunction

  task ring_wait(int cycles);
    repeat (cycles) @(posedge pins.clk_ring);
  endtask

  // Sends one frame of the given bytes and returns what the node did with it
  task ring_send(bit [7:0] frame_bytes[$], output ring_result_t result);
    int count;
    count = ring_results.size();
    foreach (frame_bytes[k])
      ring_queue.push_back({1'b1, frame_bytes[k]});
    ring_queue.push_back({1'b0, 8'h00});
    ring_queue.push_back({1'b0, 8'h00});
    for (int k = 0; k < 200 && ring_results.size() == count; k++)
      @(posedge pins.clk_ring);
    if (ring_results.size() == count) begin
      fail("ring frame never came back");
      result = '{own: 1'b0, write: 1'b0, address: '0, data_in: '0, data_out: '0, length: -1};
      return;
    end
    result = ring_results[ring_results.size() - 1];
  endtask

  task ring_access(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value);
    bit [7:0]     frame_bytes[$];
    ring_result_t result;
    frame_bytes = '{8'h00, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_send(frame_bytes, result);
    value = result.data_out;
    if (result.length != 6 || !result.own)
      fail($sformatf("ring access to 0x%02x not served (length %0d)", address, result.length));
  endtask

  task ring_write(bit [6:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task ring_read(bit [6:0] address, output bit [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  task ring_check(bit [6:0] address);
    bit [31:0] value;
    ring_read(address, value);
    if (value !== register_value(address))
      fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, value, register_value(address)));
  endtask

  // The decoder takes its bank count from the block, as a debug host does.
  // After a refusal the run goes on with the built count, so that the
  // other checks still report.
  task read_geometry();
    bit [31:0]     value;
    dte_geometry_t geometry;
    ring_read(REG_GEOMETRY, value);
    geometry = dte_geometry(value);
    if (!geometry.accepted) begin
      fail($sformatf("GEOMETRY 0x%08x refused by the decoder: %s", value, geometry.refusal));
      decode_banks = BANKS;
    end else begin
      decode_banks = geometry.banks;
    end
    $display("GEOMETRY 0x%08x: decoder set to %0d banks", value, decode_banks);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Waits until both domains use the registers, then follows them
  task settle_config();
    dte_config_t next;
    ring_wait(CONFIG_SETTLE);
    next = register_config();
    if (next.enable && !cfg_core.enable)
      epoch++;
    cfg_core = next;
    if (exact)
      encoder.set_config(next);
    allow_only(next.atb_id);
  endtask

  task configure(dte_config_t next);
    dte_config_t now;
    now = register_config();
    allow_also(next.atb_id);
    if (now.ctx_match != next.ctx_match)
      ring_write(REG_CTX_MATCH, {16'd0, next.ctx_match});
    if (now.ctx_mask != next.ctx_mask)
      ring_write(REG_CTX_MASK, {16'd0, next.ctx_mask});
    if (now.sync_interval != next.sync_interval)
      ring_write(REG_SYNC_INTERVAL, {16'd0, next.sync_interval});
    if (now.atb_id != next.atb_id) begin
      drain();
      ring_write(REG_ATB_ID, {25'd0, next.atb_id});
    end
    if (now.enable != next.enable || now.load_en != next.load_en || now.store_en != next.store_en)
      ring_write(REG_CTRL, {29'd0, next.store_en, next.load_en, next.enable});
    settle_config();
  endtask

  function dte_config_t trace_config(bit [15:0] interval = 16'd0);
    dte_config_t cfg;
    cfg               = dte_reset_config();
    cfg.enable        = 1'b1;
    cfg.sync_interval = interval;
    return cfg;
  endfunction

  // Turns ENABLE off and on again, so numbering and the table restart
  task restart_trace(dte_config_t next);
    dte_config_t off;
    off        = register_config();
    off.enable = 1'b0;
    if (reg_ctrl[0])
      configure(off);
    configure(next);
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  task read_status(output bit [31:0] lost, output bit [31:0] overflows);
    bit [31:0] value;
    realtime   written;
    ring_write(REG_SNAPSHOT, 32'd1);
    written = snapshot_written;
    value   = 32'd1;
    for (int k = 0; k < 8 && value[0]; k++)
      ring_read(REG_SNAPSHOT, value);
    if (value[0])
      fail("SNAPSHOT still busy after eight reads");
    if (value[31:1] != 0)
      fail($sformatf("SNAPSHOT reads 0x%08x", value));
    ring_read(REG_LOST_OPS, lost);
    ring_read(REG_OVERFLOWS, overflows);
    status_time.push_back(written);
    status_lost.push_back(lost);
    status_overflows.push_back(overflows);
    status_epoch.push_back(core_resets);
  endtask

  // ==========================================================================
  // Operation builders
  // ==========================================================================





  // Consecutive word PCs from start, each with its own array
  function loop_program make_loop(int count, bit [47:0] pc_start, bit [47:0] data_start,
                                            longint stride = 8, bit [2:0] size = 3'd3);
    loop_program loop;
    loop = new();
    for (int k = 0; k < count; k++)
      loop.add(pc_start + 48'(4 * k), data_start + 48'(k * 48'h1000), stride, size, k % 5 == 3);
    return loop;
  endfunction

  // ==========================================================================
  // Decode and final checks
  // ==========================================================================

  string phase_name[$];
  int    phase_offer[$];
  int    phase_expected[$];

  // Names the offers from here on, for the summary of wrong addresses
  function void phase(string name);
    phase_name.push_back(name);
    phase_offer.push_back(offers.size());
    phase_expected.push_back(expected.size());
  endfunction

  function string phase_of(int offer);
    string name;
    name = "start";
    foreach (phase_name[p])
      if (phase_offer[p] <= offer)
        name = phase_name[p];
    return name;
  endfunction

  function void report_phases();
    foreach (phase_name[p]) begin
      int    first;
      int    last;
      int    wrong;
      int    count;
      string name;
      first = phase_offer[p];
      last  = (p + 1 < phase_name.size()) ? phase_offer[p + 1] : offers.size();
      wrong = 0;
      count = 0;
      foreach (decoder.op_offer[j])
        if (decoder.op_offer[j] >= first && decoder.op_offer[j] < last) begin
          count++;
          if (decoder.op_state[j] == DTE_OP_WRONG)
            wrong++;
        end
      name = phase_name[p];
      while (name.len() < 34)
        name = {name, " "};
      $display("PHASE %s offers %5d to %5d, %6d operations, %5d wrong", name, first, last, count, wrong);
    end
  endfunction

  dte_decoder decoder;

  function void check_zero_runs();
    int first;
    int worst;
    int where;
    int count;
    int bounds[$];
    bounds = cuts;
    bounds.sort();
    first = 0;
    foreach (bounds[k]) begin
      int stop;
      stop = (bounds[k] < received.size()) ? bounds[k] : received.size();
      if (stop > first) begin
        count = dte_zero_run_violations(received, first, stop, 1'b0, worst, where);
        if (count > 0)
          fail($sformatf("%0d runs of zero bytes over six, worst %0d at byte %0d", count, worst, where));
      end
      if (stop > first)
        first = stop;
    end
    count = dte_zero_run_violations(received, first, received.size(), 1'b1, worst, where);
    if (count > 0)
      fail($sformatf("%0d runs of zero bytes over six, worst %0d at byte %0d", count, worst, where));
  endfunction

  // Counts the dropped operations of each traced group, in offer order
  function void dropped_by_offer(ref int dropped[$]);
    dropped = {};
    foreach (offers[g])
      dropped.push_back(0);
    foreach (decoder.op_state[j])
      if (decoder.op_state[j] == DTE_OP_OVERFLOW || decoder.op_state[j] == DTE_OP_GAP)
        dropped[decoder.op_offer[j]]++;
  endfunction

  // Each status read is a count at one edge between the snapshot write and its copy
  function void check_status(bit final_exact, bit [31:0] lost, bit [31:0] overflows);
    int      dropped[$];
    longint  prefix[$];
    realtime offer_time[$];
    longint  sum;
    dropped_by_offer(dropped);
    sum = 0;
    prefix.push_back(0);
    foreach (dropped[g])
      if (dropped[g] > 0) begin
        sum += longint'(dropped[g]);
        prefix.push_back(sum);
      end
    for (int k = 1; k < status_time.size(); k++)
      if (status_epoch[k] == status_epoch[k - 1] &&
          (status_lost[k] < status_lost[k - 1] || status_overflows[k] < status_overflows[k - 1]))
        fail($sformatf("status read %0d went down: LOST_OPS %0d to %0d, OVERFLOWS %0d to %0d", k,
                       status_lost[k - 1], status_lost[k], status_overflows[k - 1], status_overflows[k]));
    if (!final_exact)
      return;
    if (longint'(lost) != sum)
      fail($sformatf("LOST_OPS %0d, the stream accounts for %0d dropped operations", lost, sum));
    if (overflows != decoder.overflow_pos.size())
      fail($sformatf("OVERFLOWS %0d, the stream holds %0d overflow packets", overflows, decoder.overflow_pos.size()));
    foreach (status_time[k]) begin
      longint low;
      longint high;
      realtime start;
      realtime stop;
      bit      found;
      start = status_time[k] - 100 * core_ps / 1000.0;
      stop  = status_time[k] + 240.0;
      low   = 0;
      high  = 0;
      foreach (dropped[g]) begin
        realtime when;
        when = offer_cycle[g] * core_ps / 1000.0;
        if (when < start)
          low += longint'(dropped[g]);
        if (when < stop)
          high += longint'(dropped[g]);
      end
      found = 1'b0;
      foreach (prefix[p])
        if (prefix[p] == longint'(status_lost[k]))
          found = 1'b1;
      if (!found)
        fail($sformatf("LOST_OPS read %0d is no count the counter held", status_lost[k]));
      if (longint'(status_lost[k]) < low || longint'(status_lost[k]) > high)
        fail($sformatf("LOST_OPS read %0d outside %0d to %0d for its snapshot time", status_lost[k], low, high));
    end
  endfunction

  // Drains, flushes, reads the status and decodes the whole stream
  task finish_run(bit status_exact = 1'b1);
    bit [31:0] lost;
    bit [31:0] overflows;
    int        wrong;
    int        pending;
    int        flushed;

    drain();
    flush();
    flushed = received.size();
    core_wait(400);
    if (received.size() != flushed)
      fail("bytes arrived after the flush with no traffic");
    if (exact && compared != expected.size())
      fail($sformatf("stream has %0d bytes, model %0d", compared, expected.size()));
    if (first_mismatch >= 0) begin
      string port_text;
      string model_text;
      port_text  = "";
      model_text = "";
      for (int k = (first_mismatch > 24 ? first_mismatch - 24 : 0); k < first_mismatch + 24; k++) begin
        if (k < received.size())
          port_text = {port_text, $sformatf("%02x ", received[k])};
        if (k < expected.size())
          model_text = {model_text, $sformatf("%02x ", expected[k])};
      end
      $display("first difference at stream byte %0d, shown from byte %0d", first_mismatch,
               first_mismatch > 24 ? first_mismatch - 24 : 0);
      $display("  port:  %s", port_text);
      $display("  model: %s", model_text);
    end
    read_status(lost, overflows);

    if (decode_banks == 0) begin
      fail("GEOMETRY was not read before the decode");
      read_geometry();
    end
    decoder = new(decode_banks);
    decoder.load(offers);
    decoder.run(received);
    foreach (decoder.error_text[k]) begin
      bit skip;
      skip = decoder.excused(decoder.error_pos[k], cuts);
      if (skip)
        continue;
      if (decoder.error_kind[k] == DTE_ERR_ACCOUNT && decoder.error_text[k].substr(0, 3) == "sync") begin
        // Gaps over operations that may or may not have been traced are allowed
        bit all_optional;
        all_optional = 1'b1;
        foreach (decoder.op_state[j])
          if (decoder.op_state[j] == DTE_OP_GAP && !offers[decoder.op_offer[j]].optional &&
              decoder.op_gap_sync[j] == decoder.error_pos[k])
            all_optional = 1'b0;
        if (all_optional)
          continue;
      end
      begin
        string where;
        where = "";
        if (decode_shown < 12)
          foreach (decoder.op_gap_sync[j])
            if (decoder.op_gap_sync[j] == decoder.error_pos[k]) begin
              where = $sformatf(" (skipped from offer %0d in phase %s)", decoder.op_offer[j], phase_of(decoder.op_offer[j]));
              break;
            end
        fail_decode($sformatf("decode at byte %0d: %s%s", decoder.error_pos[k], decoder.error_text[k], where));
      end
    end
    wrong   = 0;
    pending = 0;
    foreach (decoder.op_state[j]) begin
      if (decoder.op_state[j] == DTE_OP_PENDING && !offers[decoder.op_offer[j]].optional)
        pending++;
      if (decoder.op_state[j] == DTE_OP_WRONG && !decoder.excused(decoder.op_unit[j], cuts))
        wrong++;
    end
    if (pending > 0)
      fail($sformatf("%0d traced operations neither decoded nor counted as dropped", pending));
    if (wrong > 0)
      fail($sformatf("%0d operations decoded to a wrong address", wrong));
    foreach (cuts[c]) begin
      int stop;
      stop = decoder.sync_at_or_after(cuts[c]);
      if (stop == cuts[c] + cut_extra[c] && cut_extra[c] > 0)
        cuts[c] = stop;
      if (cuts[c] < received.size() && stop != cuts[c])
        fail($sformatf("stream after the reset at byte %0d starts %0d bytes before a sync", cuts[c], stop - cuts[c]));
      foreach (decoder.overflow_pos[k])
        if (decoder.overflow_pos[k] >= cuts[c] && decoder.overflow_pos[k] < stop)
          fail($sformatf("overflow packet at byte %0d between a reset and its sync", decoder.overflow_pos[k]));
    end
    check_zero_runs();
    check_status(status_exact && cuts.size() == 0, lost, overflows);
    report_phases();

    $display("SUMMARY test=%s offered=%0d traced=%0d decoded=%0d predicted=%0d overflow_ops=%0d gap_ops=%0d",
             test_name, offers.size(), decoder.op_pc.size(), decoder.decoded_ops, decoder.predicted_ops,
             decoder.overflow_ops, decoder.gap_ops);
    $display("SUMMARY bytes=%0d beats=%0d syncs=%0d overflow_packets=%0d context_packets=%0d lost_ops=%0d overflows=%0d",
             received.size(), beats, decoder.sync_pos.size(), decoder.overflow_pos.size(),
             decoder.context_packets, lost, overflows);
  endtask

  // ==========================================================================
  // Start of a run
  // ==========================================================================

  task power_up();
    registers_reset();
    cfg_core       = dte_reset_config();
    allow_only(7'h10);
    pins.rst_core_n     = 1'b0;
    pins.rst_atb_n      = 1'b0;
    pins.rst_ring_n     = 1'b0;
    core_wait(12);
    @(posedge pins.clk_core);
    #(quarter_ps / 1000.0);
    pins.rst_core_n = 1'b1;
    pins.rst_atb_n  = 1'b1;
    pins.rst_ring_n = 1'b1;
    checks_on  = 1'b1;
    ring_wait(6);
    read_geometry();
  endtask

  // ==========================================================================
  // Shared test steps
  // ==========================================================================

  bit          traffic_on      = 1'b0;
  bit          status_reading  = 1'b0;
  bit          status_busy     = 1'b0;
  dte_config_t episode_config;
  int          train_first[$];
  int          train_count[$];
  int          train_size[$];
  loop_program traffic_loop;
  int          traffic_percent = 100;
  int          traffic_mask    = 100;

  // Keeps one group ahead in the commit queue while traffic is on
  task traffic_process();
    forever begin
      @(posedge pins.clk_core);
      if (traffic_on && core_queue.size() == 0) begin
        if ($urandom_range(0, 99) < traffic_percent) begin
          dte_group_t group;
          group = traffic_loop.group(4, 16'h0000);
          if (traffic_mask < 100)
            for (int i = 0; i < 4; i++)
              if ($urandom_range(0, 99) >= traffic_mask)
                group.slot[i].valid = 1'b0;
          core_queue.push_back(group);
        end
      end
    end
  endtask

  task traffic_stop();
    traffic_on = 1'b0;
    core_queue.delete();
  endtask

  // Holds the commit port quiet over the uncertain edges after a core reset
  task core_release(int low_cycles);
    traffic_stop();
    #(low_cycles * core_ps / 1000.0);
    pins.rst_core_n = 1'b1;
    while (core_since < 3)
      @(posedge pins.clk_core);
  endtask

  task core_reset_begin();
    int beat;
    beat = (pins.atb_valid === 1'b1 && pins.rst_atb_n) ? int'(pins.atb_bytes) + 1 : 0;
    pins.rst_core_n = 1'b0;
    cuts.push_back(received.size() + beat);
    cut_extra.push_back(0);
    cut_watch = cuts.size() - 1;
    core_resets++;
    epoch++;
    exact           = 1'b0;
    optional_offers = 1'b1;
  endtask

  // The core may hold the configuration again within a few cycles of its
  // reset, so the first commit after the reset may or may not be traced. It
  // is offered as optional in an epoch of its own, and ENABLE is turned off
  // and on to start the next epoch for the traffic.
  task core_first_commit(bit [47:0] pc, bit [47:0] addr);
    offer(dte_ops::group_of('{dte_ops::load_op(pc, addr)}, cfg_core.ctx_match));
    offers_done();
    optional_offers = 1'b0;
  endtask

  task core_restart();
    dte_config_t now;
    now = register_config();
    settle_config();
    restart_trace(now);
  endtask

  task atb_reset_begin();
    pins.rst_atb_n = 1'b0;
    cuts.push_back(received.size());
    cut_extra.push_back(0);
    atb_resets++;
    exact        = 1'b0;
    flush_active = 1'b0;
  endtask

  task ring_reset_begin();
    pins.rst_ring_n = 1'b0;
    registers_reset();
    ring_queue.delete();
    optional_offers = 1'b1;
    allow_also(7'h10);
  endtask

  // A ring reset carries ENABLE = 0 to the core; groups until then may be traced
  task ring_reset_settle();
    ring_wait(CONFIG_SETTLE + 3);
    traffic_stop();
    core_wait(4);
    cfg_core        = dte_reset_config();
    optional_offers = 1'b0;
    allow_only(7'h10);
  endtask

  // Places an edge-aligned point a given part of a core period after a trace edge
  task atb_phase(int core_cycles, int per_mille);
    @(posedge pins.clk_atb);
    #((core_cycles * core_ps + per_mille * core_ps / 1000) / 1000.0);
  endtask

  task check_configuration();
    ring_check(REG_CTRL);
    ring_check(REG_CTX_MATCH);
    ring_check(REG_CTX_MASK);
    ring_check(REG_SYNC_INTERVAL);
    ring_check(REG_ATB_ID);
  endtask

  // Offers a quiet tail so that a pending overflow packet and sync come out
  task offer_tail();
    offers_done();
    core_wait(700);
    for (int k = 0; k < 4; k++) begin
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_7000_0100, 48'h0000_2000_0000 + 48'(k * 64))}, cfg_core.ctx_match));
      core_wait(6);
    end
  endtask

  function string hex_bytes(byte unsigned values[$]);
    string text;
    text = "";
    foreach (values[k])
      text = {text, $sformatf("%02x ", values[k])};
    return text;
  endfunction

  // Decoded operations of offers [first, last) whose code is not predicted
  function int unpredicted(int first, int last, int from_offer);
    int count;
    count = 0;
    foreach (decoder.op_offer[j])
      if (decoder.op_offer[j] >= first && decoder.op_offer[j] < last && decoder.op_offer[j] >= from_offer)
        if (decoder.op_state[j] != DTE_OP_DECODED || decoder.op_code[j] != 2'b01)
          count++;
    return count;
  endfunction

  // ==========================================================================
  // Test: model
  // ==========================================================================

  function int excused_count(dte_decoder check, int cut_list[$]);
    int count;
    count = 0;
    foreach (check.error_pos[k])
      if (!check.excused(check.error_pos[k], cut_list)) begin
        count++;
        if (count <= 3)
          $display("  unexcused: byte %0d %s", check.error_pos[k], check.error_text[k]);
      end
    return count;
  endfunction

  function dte_decoder model_decode(dte_config_t cfg, dte_group_t groups[$], byte unsigned stream[$],
                                    int banks = 8);
    dte_decoder check;
    dte_offer_t list[$];
    foreach (groups[g])
      list.push_back('{group: groups[g], cfg: cfg, epoch: 0, optional: 1'b0});
    check = new(banks);
    check.load(list);
    check.run(stream);
    return check;
  endfunction

  function void model_case(string name, dte_config_t cfg, dte_group_t groups[$], byte unsigned want[$],
                            int banks = 8);
    dte_encoder   model;
    dte_decoder   check;
    byte unsigned got[$];
    int           worst;
    int           where;
    bit           same;
    model = new(banks);
    model.set_config(cfg);
    foreach (groups[g])
      void'(model.encode_group(groups[g], got));
    same = got.size() == want.size();
    foreach (want[k])
      if (k < got.size() && got[k] != want[k])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: encoder gives %s, by hand %s", name, hex_bytes(got), hex_bytes(want)));
    check = model_decode(cfg, groups, want, banks);
    foreach (check.error_text[k])
      fail($sformatf("%s: decoder at byte %0d: %s", name, check.error_pos[k], check.error_text[k]));
    foreach (check.op_state[j])
      if (check.op_state[j] != DTE_OP_DECODED)
        fail($sformatf("%s: operation %0d not decoded", name, j));
    if (dte_zero_run_violations(want, 0, want.size(), 1'b1, worst, where) != 0)
      fail($sformatf("%s: zero-run check fails on a good stream", name));
    $display("model case %s: %0d bytes, %0d operations", name, want.size(), check.op_pc.size());
  endfunction

  function void append_sync(ref byte unsigned stream[$], input bit [31:0] number, input bit [15:0] ctx);
    for (int k = 0; k < 8; k++)
      stream.push_back(8'h00);
    stream.push_back(8'h80);
    for (int k = 0; k < 4; k++)
      stream.push_back(number[8*k +: 8]);
    stream.push_back(ctx[7:0]);
    stream.push_back(ctx[15:8]);
  endfunction

  // Streams written out by hand from the trace format tables
  function void model_hand_cases();
    dte_config_t  cfg;
    dte_group_t   groups[$];
    dte_group_t   group;
    byte unsigned want[$];
    bit [47:0]    a0;
    bit [47:0]    b0;
    dte_decoder   check;
    int           worst;
    int           where;

    // One load PC: cold long record, stride training, predictions, misses
    cfg = trace_config(16'd0);
    a0  = 48'h7fff_0000_1000;
    groups = {};
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'h8)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'h10)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'h18)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'h100)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'h108)}, 16'h1234));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0000_0040_1000, a0 + 48'hc8, 3'd0)}, 16'h1234));
    want = {};
    append_sync(want, 32'd0, 16'h1234);
    want = {want, 8'h03, 8'h00, 8'h10, 8'h00, 8'h00, 8'hff, 8'h7f};
    want = {want, 8'h02, 8'h19};
    want = {want, 8'h01};
    want = {want, 8'h01};
    want = {want, 8'h02, 8'hca, 8'h01};
    want = {want, 8'h01};
    want = {want, 8'h02, 8'h82, 8'hfb};
    model_case("one_pc", cfg, groups, want);

    // Store filter, bank conflict, region registers, context packet
    cfg          = trace_config(16'd0);
    cfg.store_en = 1'b0;
    groups = {};
    group         = dte_ops::idle_group();
    group.ctx     = 16'h0001;
    group.slot[0] = dte_ops::load_op(48'h1000, 48'h2000, 3'd2);
    group.slot[1] = dte_ops::store_op(48'h1004, 48'h3000, 3'd3);
    group.slot[2] = dte_ops::load_op(48'h1020, 48'h2010, 3'd2);
    group.slot[3] = dte_ops::load_op(48'h1008, 48'h5555_0000_0000, 3'd0);
    groups.push_back(group);
    group         = dte_ops::idle_group();
    group.ctx     = 16'h0002;
    group.slot[0] = dte_ops::load_op(48'h1000, 48'h2004, 3'd2);
    group.slot[3] = dte_ops::load_op(48'h1008, 48'h5555_0000_0040, 3'd3);
    groups.push_back(group);
    group         = dte_ops::idle_group();
    group.ctx     = 16'h0002;
    group.slot[0] = dte_ops::load_op(48'h1000, 48'h2008, 3'd2);
    group.slot[1] = dte_ops::load_op(48'h1008, 48'h5555_0000_0080, 3'd3);
    group.slot[2] = dte_ops::load_op(48'h100c, 48'haaaa_0000_0000, 3'd3);
    groups.push_back(group);
    want = {};
    append_sync(want, 32'd0, 16'h0001);
    want = {want, 8'he2, 8'h0b, 8'h80, 8'h00, 8'h49, 8'hf0, 8'hdf, 8'hff, 8'hff, 8'h54, 8'h55};
    want = {want, 8'h00, 8'h01, 8'h02, 8'h00, 8'h82, 8'h19, 8'h8a, 8'h00};
    want = {want, 8'h35, 8'h80, 8'hff, 8'hff, 8'hff, 8'h54, 8'h55};
    model_case("four_slots", cfg, groups, want);

    // Sync interval of two, size code 4, descending stores
    cfg           = trace_config(16'd2);
    b0            = 48'h0000_0010_0000;
    groups = {};
    for (int k = 0; k < 5; k++)
      groups.push_back(dte_ops::group_of('{dte_ops::store_op(48'h2000, b0 - 48'(16 * k), 3'd4)}, 16'hbeef));
    want = {};
    append_sync(want, 32'd0, 16'hbeef);
    want = {want, 8'h02, 8'h0b, 8'h00, 8'h10};
    want = {want, 8'h02, 8'hf9};
    append_sync(want, 32'd2, 16'hbeef);
    want = {want, 8'h02, 8'heb, 8'hff, 8'h0f};
    want = {want, 8'h02, 8'hf9};
    append_sync(want, 32'd4, 16'hbeef);
    want = {want, 8'h02, 8'hcb, 8'hff, 8'h0f};
    model_case("interval", cfg, groups, want);

    // Overflow of two operations, written by hand, decoded only
    want = {};
    append_sync(want, 32'd0, 16'hbeef);
    want = {want, 8'h02, 8'h0b, 8'h00, 8'h10};
    want = {want, 8'h00, 8'h02, 8'h02, 8'h00, 8'h00, 8'h00};
    append_sync(want, 32'd3, 16'hbeef);
    want = {want, 8'h02, 8'hdb, 8'hff, 8'h0f};
    want = {want, 8'h02, 8'hf9};
    check = model_decode(cfg, groups, want);
    foreach (check.error_text[k])
      fail($sformatf("overflow case: decoder at byte %0d: %s", check.error_pos[k], check.error_text[k]));
    if (check.op_state.size() != 5 || check.op_state[0] != DTE_OP_DECODED || check.op_state[1] != DTE_OP_OVERFLOW ||
        check.op_state[2] != DTE_OP_OVERFLOW || check.op_state[3] != DTE_OP_DECODED ||
        check.op_state[4] != DTE_OP_DECODED)
      fail("overflow case: operations not decoded and skipped as written");
    if (dte_zero_run_violations(want, 0, want.size(), 1'b1, worst, where) != 0)
      fail("overflow case: zero-run check fails on a good stream");

    // The same stream spoilt three ways; each must be reported
    for (int spoil = 0; spoil < 3; spoil++) begin
      byte unsigned bad[$];
      bad = want;
      if (spoil == 0)
        bad[21] = 8'h03;
      else if (spoil == 1)
        for (int k = 0; k < 6; k++)
          bad.delete(19);
      else
        bad[bad.size() - 1] = 8'he9;
      check = model_decode(cfg, groups, bad);
      if (check.error_text.size() == 0)
        fail($sformatf("decoder missed spoilt stream %0d", spoil));
      else
        $display("model negative %0d: %s", spoil, check.error_text[0]);
    end

    // Seven banks: slots 1 and 3 share slot 0's bank but not its row, so they
    // take the previous load as base. Cold loads and stores base on the last
    // traced address of their own kind, whatever region they fall in and
    // whatever lies between.
    cfg    = trace_config(16'd0);
    groups = {};
    group         = dte_ops::idle_group();
    group.ctx     = 16'h0042;
    group.slot[0] = dte_ops::load_op(48'h1000, 48'h0000_0010_0000);
    group.slot[1] = dte_ops::load_op(48'h101c, 48'h0000_0010_0040);
    group.slot[2] = dte_ops::store_op(48'h1004, 48'h7fff_0000_0100);
    group.slot[3] = dte_ops::load_op(48'h1038, 48'h0000_0010_0080);
    groups.push_back(group);
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h2000, 48'h7fff_0000_0140),
                                         dte_ops::store_op(48'h2004, 48'h7fff_0000_0180)}, 16'h0042));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h2008, 48'h7fff_0000_0148)}, 16'h0042));
    want = {};
    append_sync(want, 32'd0, 16'h0042);
    want = {want, 8'hba, 8'h0b, 8'h00, 8'h20, 8'h8a, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'hff, 8'h7f, 8'h8a, 8'h00};
    want = {want, 8'h0b, 8'hc0, 8'h00, 8'hf0, 8'hff, 8'hfe, 8'h7f, 8'h0a, 8'h01};
    want = {want, 8'h02, 8'h19};
    model_case("bases_7_banks", cfg, groups, want, 7);

    // Holder's address against the previous one of the own kind. PC 0x41000
    // aliases 0x1000 exactly and 0x42000 aliases 0x2000, so those slots take
    // the holder's address across kinds; 0x101c shares only the bank and
    // takes the previous store, which it also updates for the next group.
    cfg    = trace_config(16'd0);
    groups = {};
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h1000, 48'h0000_0020_0000),
                                         dte_ops::store_op(48'h41000, 48'h0000_0020_0010),
                                         dte_ops::store_op(48'h101c, 48'h0000_0030_0000),
                                         dte_ops::load_op(48'h1000, 48'h0000_0020_0008)}, 16'h0043));
    groups.push_back(dte_ops::group_of('{dte_ops::store_op(48'h101c, 48'h0000_0030_0008)}, 16'h0043));
    groups.push_back(dte_ops::group_of('{dte_ops::store_op(48'h2000, 48'h7fff_0000_0000),
                                         dte_ops::load_op(48'h42000, 48'h7fff_0000_0040)}, 16'h0043));
    want = {};
    append_sync(want, 32'd0, 16'h0043);
    want = {want, 8'haa, 8'h0b, 8'h00, 8'h40, 8'h29, 8'heb, 8'hff, 8'h1f, 8'h19};
    want = {want, 8'h02, 8'h19};
    want = {want, 8'h0b, 8'hf8, 8'hff, 8'hcf, 8'hff, 8'hfe, 8'h7f, 8'h8a, 8'h00};
    model_case("holder_index_7_banks", cfg, groups, want, 7);

    // Holder form at seven banks: PCs 0x101c, 0x1038 and 0x1054 share the
    // bank of 0x1000 on other rows. The first store is one byte from the
    // holder (length code 6) against three from the previous store, the
    // stack store goes long either way, and the last store is two bytes
    // below the holder (code 7). In the next group the store is one byte
    // below the holder, whose own record is based on its prediction.
    cfg    = trace_config(16'd0);
    groups = {};
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h1000, 48'h0000_0020_0000),
                                         dte_ops::store_op(48'h101c, 48'h0000_0020_0008),
                                         dte_ops::store_op(48'h1038, 48'h7fff_0000_0000),
                                         dte_ops::store_op(48'h1054, 48'h0000_001f_fc00)}, 16'h0044));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h1000, 48'h0000_0020_0100),
                                         dte_ops::store_op(48'h101c, 48'h0000_0020_00f8)}, 16'h0044));
    want = {};
    append_sync(want, 32'd0, 16'h0044);
    want = {want, 8'hba, 8'h0b, 8'h00, 8'h40, 8'h1e, 8'hf8, 8'hff, 8'hdf, 8'hff, 8'hfe, 8'h7f, 8'h0f, 8'hf8};
    want = {want, 8'h0a, 8'h0a, 8'h02, 8'hfe};
    model_case("holder_form_7_banks", cfg, groups, want, 7);

    // The same stream with the first store in its base form, or the
    // holder form on the holder itself, must be reported
    for (int spoil = 0; spoil < 2; spoil++) begin
      byte unsigned bad[$];
      bad = want;
      if (spoil == 0) begin
        bad[19] = 8'h1b;
        bad.insert(20, 8'h40);
        bad.insert(20, 8'h00);
      end else begin
        bad[29] = 8'h0e;
        bad.delete(30);
      end
      check = model_decode(cfg, groups, bad, 7);
      if (check.error_text.size() == 0)
        fail($sformatf("decoder missed spoilt holder stream %0d", spoil));
      else
        $display("model negative holder %0d: %s", spoil, check.error_text[0]);
    end

    // Load and store bases kept apart, both cleared by the sync of interval two
    cfg    = trace_config(16'd2);
    groups = {};
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h3000, 48'h0100),
                                         dte_ops::store_op(48'h3004, 48'h0200)}, 16'h0777));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h3008, 48'h0108),
                                         dte_ops::store_op(48'h300c, 48'h0208)}, 16'h0777));
    groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h3010, 48'h0110),
                                         dte_ops::store_op(48'h3014, 48'h0210)}, 16'h0777));
    want = {};
    append_sync(want, 32'd0, 16'h0777);
    want = {want, 8'h0a, 8'h0a, 8'h02, 8'h0a, 8'h04};
    want = {want, 8'h0a, 8'h19, 8'h19};
    append_sync(want, 32'd4, 16'h0777);
    want = {want, 8'h0a, 8'h2a, 8'h02, 8'h2a, 8'h04};
    model_case("kinds_across_sync", cfg, groups, want);

    // Seven zero bytes outside a sync must be caught
    want = {8'h02, 8'h19, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    want = {want, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80};
    if (dte_zero_run_violations(want, 0, want.size(), 1'b1, worst, where) != 1 || worst != 7)
      fail($sformatf("zero-run check missed a run of seven (worst %0d)", worst));
    else
      $display("model negative: zero-run check reports a run of %0d at byte %0d", worst, where);
  endfunction

  // Random traces through encoder and decoder, with drops, cuts and spoilt bytes
  function void model_round_trip(int trial, int banks, ref int ops, ref int missed);
    dte_config_t  cfg;
    dte_encoder   model;
    dte_decoder   check;
    dte_group_t   groups[$];
    byte unsigned stream[$];
    bit [47:0]    pool_pc[10];
    bit [47:0]    pool_addr[10];
    longint       pool_stride[10];
    bit [7:0]     uppers[5];
    bit [15:0]    contexts[4];
    int           worst;
    int           where;
    bit [15:0]    intervals[6];

    uppers    = '{8'h00, 8'h7f, 8'haa, 8'hff, 8'h12};
    contexts  = '{16'h1234, 16'h1200, 16'h5678, 16'hf000};
    intervals = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd7, 16'd40};
    cfg = trace_config(intervals[$urandom_range(0, 5)]);
    cfg.load_en   = 1'($urandom());
    cfg.store_en  = 1'($urandom());
    if (!cfg.load_en && !cfg.store_en)
      cfg.load_en = 1'b1;
    cfg.ctx_mask  = (trial % 3 == 0) ? 16'hff00 : 16'h0000;
    cfg.ctx_match = 16'h1200;
    for (int k = 0; k < 10; k++) begin
      pool_pc[k]     = 48'h40_0000 + 48'(4 * $urandom_range(0, 40)) + 48'(48'h1000 * $urandom_range(0, 3));
      pool_addr[k]   = {uppers[$urandom_range(0, 4)], 40'h00_1000_0000 + 40'($urandom_range(0, 1 << 20))};
      pool_stride[k] = longint'($urandom_range(0, 6));
      case (pool_stride[k])
        0: pool_stride[k] = 0;
        1: pool_stride[k] = 8;
        2: pool_stride[k] = -8;
        3: pool_stride[k] = 16;
        4: pool_stride[k] = 64;
        5: pool_stride[k] = 4096;
        default: pool_stride[k] = 70000;
      endcase
    end

    model = new(banks);
    model.set_config(cfg);
    for (int g = 0; g < 300; g++) begin
      dte_group_t group;
      group     = dte_ops::idle_group();
      group.ctx = contexts[$urandom_range(0, 3)];
      for (int i = 0; i < 4; i++) begin
        if ($urandom_range(0, 99) < 80) begin
          int k;
          int choice;
          k      = $urandom_range(0, 9);
          choice = $urandom_range(0, 99);
          if (choice < 70)
            pool_addr[k] = pool_addr[k] + 48'(pool_stride[k]);
          else if (choice < 85)
            pool_addr[k] = pool_addr[k] + 48'(longint'($urandom_range(0, 1 << 21)) - (1 << 20));
          else if (choice < 95)
            pool_addr[k][47:40] = uppers[$urandom_range(0, 4)];
          else
            pool_addr[k] = {16'($urandom()), 32'($urandom())};
          group.slot[i]       = ($urandom_range(0, 1) != 0) ? dte_ops::load_op(pool_pc[k], pool_addr[k]) : dte_ops::store_op(pool_pc[k], pool_addr[k]);
          group.slot[i].size  = 3'($urandom_range(0, 7));
        end
      end
      groups.push_back(group);

      // Overflow: a burst of dropped groups, the packet, groups lost in flight, then a sync
      if (trial % 2 == 1 && g > 5 && g < 280 && $urandom_range(0, 99) < 4 && dte_traced_mask(cfg, group) != '0) begin
        int count;
        count = model.drop_group(group);
        for (int d = $urandom_range(0, 4); d > 0; d--) begin
          group     = groups[$urandom_range(0, groups.size() - 1)];
          groups.push_back(group);
          count += model.drop_group(group);
          g++;
        end
        stream = {stream, 8'h00, 8'h02, count[7:0], count[15:8], count[23:16], count[31:24]};
        for (int d = $urandom_range(0, 2); d > 0; d--) begin
          group = groups[$urandom_range(0, groups.size() - 1)];
          groups.push_back(group);
          void'(model.drop_group(group));
          g++;
        end
        model.force_sync();
      end else begin
        void'(model.encode_group(group, stream));
      end
    end

    check = model_decode(cfg, groups, stream, banks);
    foreach (check.error_text[k])
      fail($sformatf("round trip %0d: decoder at byte %0d: %s", trial, check.error_pos[k], check.error_text[k]));
    foreach (check.op_state[j])
      if (check.op_state[j] == DTE_OP_PENDING || check.op_state[j] == DTE_OP_WRONG)
        fail($sformatf("round trip %0d: operation %0d not rebuilt", trial, j));
    if (dte_zero_run_violations(stream, 0, stream.size(), 1'b1, worst, where) != 0)
      fail($sformatf("round trip %0d: %0d zero bytes in a row at byte %0d", trial, worst, where));
    ops += check.decoded_ops;

    // One spoilt byte must give a finding
    if (stream.size() > 20) begin
      byte unsigned spoilt[$];
      int           at;
      spoilt = stream;
      at     = $urandom_range(0, stream.size() - 1);
      spoilt[at] = spoilt[at] ^ 8'($urandom_range(1, 255));
      check = model_decode(cfg, groups, spoilt, banks);
      if (check.error_text.size() == 0) begin
        missed++;
        $display("round trip %0d: byte %0d spoilt from 0x%02x to 0x%02x went unseen", trial, at, stream[at], spoilt[at]);
      end
    end

    // A cut as a reset leaves it: the decoder finds the next sync alone
    if (stream.size() > 200) begin
      byte unsigned cut[$];
      int           at;
      int           resume;
      int           cut_list[$];
      dte_decoder   first;
      first  = model_decode(cfg, groups, stream, banks);
      at     = $urandom_range(20, stream.size() - 100);
      resume = first.sync_at_or_after(at + 1);
      if (resume < stream.size()) begin
        for (int k = 0; k < at; k++)
          cut.push_back(stream[k]);
        for (int k = resume; k < stream.size(); k++)
          cut.push_back(stream[k]);
        cut_list = '{at};
        check = model_decode(cfg, groups, cut, banks);
        if (excused_count(check, cut_list) > 0)
          fail($sformatf("round trip %0d: findings outside the cut at byte %0d", trial, at));
        foreach (check.op_state[j])
          if (check.op_state[j] == DTE_OP_PENDING)
            fail($sformatf("round trip %0d: operation %0d lost after the cut", trial, j));
      end
    end
  endfunction

  // GEOMETRY words against the decoder rules. Each accepted count also gets
  // a round trip through encoder and decoder at that count.
  function void model_geometry_cases(ref int ops, ref int missed);
    bit [31:0] words[9];
    int        banks[9];
    words = '{32'h0000_0000, 32'h0100_8007, 32'h0100_8006, 32'h0100_800C, 32'h0100_8005,
              32'h0100_800D, 32'h0200_8007, 32'h0101_0007, 32'h0000_8007};
    banks = '{7, 7, 6, 12, 0, 0, 0, 0, 0};
    foreach (words[k]) begin
      dte_geometry_t geometry;
      geometry = dte_geometry(words[k]);
      if (banks[k] == 0) begin
        if (geometry.accepted)
          fail($sformatf("geometry 0x%08x: accepted with %0d banks, must be refused", words[k], geometry.banks));
        else
          $display("model geometry 0x%08x: refused, %s", words[k], geometry.refusal);
      end else if (!geometry.accepted) begin
        fail($sformatf("geometry 0x%08x: refused (%s), must give %0d banks", words[k], geometry.refusal, banks[k]));
      end else if (geometry.banks != banks[k] || geometry.rows != DTE_ROWS || geometry.format != DTE_FORMAT) begin
        fail($sformatf("geometry 0x%08x: gives %0d banks, %0d rows, format %0d, must give %0d banks",
                       words[k], geometry.banks, geometry.rows, geometry.format, banks[k]));
      end else begin
        model_round_trip(60 + k, geometry.banks, ops, missed);
        $display("model geometry 0x%08x: %0d banks, round trip done", words[k], geometry.banks);
      end
    end
  endfunction

  task test_model();
    int ops;
    int missed;
    watchdog_us = 100.0;
    power_up();
    model_hand_cases();
    ops    = 0;
    missed = 0;
    for (int trial = 0; trial < 60; trial++)
      model_round_trip(trial, 6 + trial % 3, ops, missed);
    model_geometry_cases(ops, missed);
    if (missed > 0)
      fail($sformatf("%0d spoilt streams decoded without a finding", missed));
    $display("model round trips: %0d operations rebuilt", ops);
    finish_run();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Counts beats over 100 trace cycles from 40 core cycles into the burst.
  // Bytes encoded 40 core cycles before the window ends must still be
  // waiting then, so a short figure is the port's and not the workload's.
  task beat_window_process();
    int waiting;
    core_wait(40);
    window_beats  = 0;
    window_cycles = 0;
    beat_window   = 1'b1;
    repeat (100) @(posedge pins.clk_atb);
    beat_window = 1'b0;
    waiting = expected_history[int'((core_cycle - 40) % 128)];
    if (waiting - received.size() < 16)
      fail($sformatf("workload left the trace buffer empty in the beat window (%0d of %0d bytes out)",
                     received.size(), waiting));
  endtask

  task test_workload();
    loop_program steady;
    longint      window_first;
    longint      window_last;
    int          burst_first;
    int          bytes_before;
    int          measured;
    int          kept;
    bit [47:0]   burst_addr[4];

    watchdog_us = 400.0;
    power_up();
    exact = 1'b1;
    configure(trace_config(16'h0100));

    // Heap arrays, a stack frame and an odd-size stream, some misses
    steady = new();
    for (int k = 0; k < 40; k++)
      steady.add(48'h0000_0041_0000 + 48'(4 * k), 48'h0000_1000_0000 + 48'(k * 32'h0002_0000),
                 (k % 4 == 0) ? 16 : 8, 3'd3, k % 7 == 2);
    for (int k = 0; k < 6; k++)
      steady.add(48'h0000_0041_0200 + 48'(4 * k), 48'h7ffe_ffff_e000 - 48'(k * 64), -8, 3'd3, k % 2 == 1);
    for (int k = 0; k < 2; k++)
      steady.add(48'h0000_0041_0300 + 48'(4 * k), 48'h0000_3000_0000 + 48'(k * 4096), 12, 3'd2);
    steady.miss_per_mille = 15;

    phase("steady loops");
    for (int c = 0; c < 7000; c++) begin
      if (c == 500)
        window_first = core_cycle + 1;
      offer(steady.group());
      @(posedge pins.clk_core);
    end
    window_last = core_cycle;
    offers_done();
    drain();

    // Miss-heavy burst of 13-byte groups fills the buffer without overflow
    bytes_before = expected.size();
    for (int i = 0; i < 4; i++)
      burst_addr[i] = 48'h0000_5000_0000 + 48'(i * 48'h0100_0000);
    phase("miss-heavy burst");
    fork
      beat_window_process();
    join_none
    for (int c = 0; c < 90; c++) begin
      dte_op_t ops[$];
      ops = {};
      for (int i = 0; i < 4; i++) begin
        burst_addr[i] = burst_addr[i] + 48'($urandom_range(40000, 200000));
        ops.push_back(dte_ops::load_op(48'h0000_0042_0000 + 48'(4 * i), burst_addr[i], 3'd0));
      end
      offer(dte_ops::group_of(ops));
      @(posedge pins.clk_core);
    end
    offers_done();
    core_wait(400);
    $display("burst of %0d bytes", expected.size() - bytes_before);

    offer_tail();
    finish_run();

    measured = 0;
    kept     = 0;
    foreach (decoder.op_offer[j]) begin
      longint cycle;
      cycle = offer_cycle[decoder.op_offer[j]];
      if (cycle >= window_first && cycle <= window_last) begin
        measured++;
        if (decoder.op_state[j] == DTE_OP_DECODED)
          kept++;
      end
    end
    if (decoder.overflow_pos.size() != 0)
      fail("workload overflowed");
    $display("FIGURE ops_per_kcycle %0d", (longint'(kept) * 1000) / (window_last - window_first + 1));
    $display("FIGURE atb_beats_per_kcycle %0d", (window_beats * 1000) / (window_cycles > 0 ? window_cycles : 1));
    $display("workload window %0d cycles, %0d traced operations, %0d kept", window_last - window_first + 1, measured, kept);
  endtask

  // ==========================================================================
  // Test: sync
  // ==========================================================================

  task test_sync();
    int first;
    int count;
    int held_sync_bytes;

    watchdog_us = 300.0;
    power_up();
    exact = 1'b1;

    // Trained one-PC loops across syncs of every small interval. Groups come
    // in runs of four with a pause, since a sync in every group outruns the
    // buffer and this run must not overflow.
    for (int interval = 1; interval <= 4; interval++) begin
      restart_trace(trace_config(16'(interval)));
      phase($sformatf("one-PC loop, interval %0d", interval));
      for (int gap = 0; gap < 3; gap++) begin
        bit [47:0] addr;
        addr = 48'h0000_0800_0000 + 48'(gap * 48'h10_0000);
        for (int g = 0; g < 24; g++) begin
          offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0050_0040, addr + 48'(8 * g))}));
          repeat (gap) offer(dte_ops::idle_group());
          if (g % 4 == 3)
            repeat (40) offer(dte_ops::idle_group());
        end
      end
      phase($sformatf("one PC in four slots, interval %0d", interval));
      for (int g = 0; g < 16; g++) begin
        dte_op_t ops[$];
        ops = {};
        for (int i = 0; i < 4; i++)
          ops.push_back(dte_ops::load_op(48'h0000_0050_0040, 48'h0000_0900_0000 + 48'(32 * g + 8 * i)));
        offer(dte_ops::group_of(ops));
        if (g % 4 == 3)
          repeat (40) offer(dte_ops::idle_group());
      end
      phase($sformatf("four PCs, interval %0d", interval));
      for (int g = 0; g < 24; g++) begin
        dte_op_t ops[$];
        ops = {};
        for (int i = 0; i < 4; i++)
          ops.push_back(dte_ops::load_op(48'h0000_0050_0100 + 48'(4 * i), 48'h0000_0a00_0000 + 48'(i * 4096 + 16 * g)));
        offer(dte_ops::group_of(ops));
        if (g % 4 == 3)
          repeat (40) offer(dte_ops::idle_group());
      end
      offers_done();
      core_wait(100);
    end

    // Loops of 16 to 64 load PCs from ENABLE: predicted from the third pass on
    for (int size = 16; size <= 64; size *= 2) begin
      loop_program loop;
      drain();
      restart_trace(trace_config(16'd0));
      phase($sformatf("loop of %0d PCs from enable", size));
      loop = make_loop(size, 48'h0000_0060_0000, 48'h0000_0c00_0000, 8);
      for (int i = 0; i < size; i++)
        loop.store[i] = 1'b0;
      first = offers.size();
      for (int g = 0; g < 6 * size / 4; g++)
        offer(loop.group());
      offers_done();
      count = offers.size() - first;
      core_wait(200);
      train_first.push_back(first);
      train_count.push_back(count);
      train_size.push_back(size);
    end

    // The count of groups since the mark runs on with the interval off and
    // stops at 0xffff. An interval of 0xffff written after 65,540 groups
    // then marks the next group, where a count that wrapped would not.
    drain();
    restart_trace(trace_config(16'd0));
    phase("interval count held at its top");
    for (int g = 0; g < 65540; g++)
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0050_0200, 48'h0000_0b00_0000 + 48'(8 * g))}));
    offers_done();
    configure(trace_config(16'hffff));
    held_sync_bytes = expected.size();
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0050_0200, 48'h0000_0b00_0000 + 48'(8 * 65540))}));
    offers_done();

    offer_tail();
    finish_run();

    if (decoder.sync_at_or_after(held_sync_bytes) != held_sync_bytes)
      fail("no sync before the first group under an interval below the held count");

    foreach (train_first[k]) begin
      int missed;
      missed = unpredicted(train_first[k], train_first[k] + train_count[k], train_first[k] + 2 * train_size[k] / 4);
      if (missed > 0)
        fail($sformatf("loop of %0d PCs: %0d operations unpredicted after two passes", train_size[k], missed));
      else
        $display("loop of %0d PCs predicted from the third pass", train_size[k]);
    end
    if (decoder.overflow_pos.size() != 0)
      fail("sync test overflowed");
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  task status_reader();
    status_busy = 1'b1;
    while (status_reading) begin
      bit [31:0] lost;
      bit [31:0] overflows;
      ring_wait($urandom_range(1, 30));
      read_status(lost, overflows);
    end
    status_busy = 1'b0;
  endtask

  task test_overflow();
    loop_program loop;
    int          episode_first[$];
    int          episode_last[$];
    int          episode_bytes[$];

    watchdog_us = 400.0;
    power_up();
    restart_trace(trace_config(16'd0));
    loop = make_loop(32, 48'h0000_0070_0000, 48'h0000_0d00_0000, 8);
    for (int i = 0; i < 32; i++)
      loop.store[i] = 1'b0;

    // Trained loop, ATB stalled for 2000 cycles, status read meanwhile
    phase("stalled 32-PC loop");
    for (int g = 0; g < 160; g++)
      offer(loop.group());
    offers_done();
    episode_first.push_back(offers.size());
    episode_bytes.push_back(received.size());
    status_reading = 1'b1;
    fork
      status_reader();
    join_none
    ready_hold_low = 1'b1;
    for (int c = 0; c < 2000; c++) begin
      offer(loop.group());
      @(posedge pins.clk_core);
    end
    ready_hold_low = 1'b0;
    for (int c = 0; c < 1500; c++) begin
      offer(loop.group());
      @(posedge pins.clk_core);
    end
    offers_done();
    status_reading = 1'b0;
    while (status_busy)
      @(posedge pins.clk_ring);
    episode_last.push_back(offers.size());
    core_wait(300);

    // Cold bursts force overflow at shifting offsets against a one-PC loop
    for (int offset = 0; offset < 8; offset++) begin
      bit [47:0] addr;
      addr = 48'h0000_0e00_0000 + 48'(offset * 48'h10_0000);
      phase($sformatf("cold burst, offset %0d", offset));
      for (int g = 0; g < 20; g++) begin
        offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0071_0000, addr + 48'(8 * g)),
                         dte_ops::load_op(48'h0000_0071_0104, addr + 48'h8000 + 48'(16 * g))}));
      end
      for (int g = 0; g < 8 + offset; g++) begin
        dte_op_t ops[$];
        ops = {};
        for (int i = 0; i < 4; i++)
          if ($urandom_range(0, 3) != 0 || i == 0)
            ops.push_back(dte_ops::load_op(48'h0000_0072_0000 + 48'(4 * i), {16'($urandom()), 32'($urandom())}, 3'd0));
        offer(dte_ops::group_of(ops));
      end
      repeat (offset) offer(dte_ops::idle_group());
      for (int g = 20; g < 420; g++) begin
        offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0071_0000, addr + 48'(8 * g)),
                         dte_ops::load_op(48'h0000_0071_0104, addr + 48'h8000 + 48'(16 * g))}));
        if (g % (offset + 1) == 0)
          offer(dte_ops::idle_group());
      end
      offers_done();
      core_wait(400);
    end

    // The bursts have moved the counters on since the last snapshot, so a
    // write to an unused address that took a snapshot would show in them
    begin
      bit [31:0] lost;
      bit [31:0] overflows;
      bit [31:0] last_lost;
      bit [31:0] last_overflows;
      last_lost      = status_lost[status_lost.size() - 1];
      last_overflows = status_overflows[status_overflows.size() - 1];
      for (int address = 9; address < 128; address++)
        ring_write(7'(address), $urandom());
      ring_read(REG_LOST_OPS, lost);
      ring_read(REG_OVERFLOWS, overflows);
      if (lost != last_lost || overflows != last_overflows)
        fail($sformatf("writes to unused addresses changed LOST_OPS %0d to %0d, OVERFLOWS %0d to %0d",
                       last_lost, lost, last_overflows, overflows));
      check_configuration();
      read_status(lost, overflows);
      if (lost == last_lost)
        fail("counters did not move after the last snapshot, so the unused-address check proves nothing");
    end

    offer_tail();
    finish_run();

    // One overflow packet, then predictions back within three loop passes
    begin
      int packets;
      int marked;
      int missed;
      packets = 0;
      foreach (decoder.overflow_pos[k])
        if (decoder.overflow_pos[k] >= episode_bytes[0] &&
            decoder.overflow_first[k] < decoder.offer_first[episode_last[0] - 1])
          packets++;
      if (packets != 1)
        fail($sformatf("stalled loop gave %0d overflow packets", packets));
      marked = -1;
      foreach (decoder.sync_pos[k])
        if (decoder.sync_pos[k] > episode_bytes[0] && marked < 0) begin
          foreach (decoder.op_offer[j])
            if (decoder.op_state[j] == DTE_OP_DECODED && decoder.op_unit[j] > decoder.sync_pos[k]) begin
              marked = decoder.op_offer[j];
              break;
            end
        end
      if (marked < 0) begin
        fail("no sync after the stalled loop");
      end else begin
        missed = unpredicted(episode_first[0], episode_last[0], marked + 24);
        if (missed > 0)
          fail($sformatf("%0d loop operations unpredicted 24 groups after the resume sync", missed));
        else
          $display("stalled loop predicted again 24 groups after the resume sync");
      end
    end
  endtask

  // ==========================================================================
  // Test: table
  // ==========================================================================

  // One pass over the rows of the given parity (-1 for all) of every bank,
  // with the PC of tag 1 at each bank and row. Each group holds four rows
  // on four banks, and consecutive records are 64 bytes apart.
  task sweep_pass(int parity, bit [7:0] upper, int step, int gap);
    dte_op_t ops[$];
    ops = {};
    for (int index = 0; index < BANKS * 128; index++) begin
      int row;
      int m;
      row = index / BANKS;
      if (parity >= 0 && row % 2 != parity)
        continue;
      m = (128 + row) * BANKS + index % BANKS;
      ops.push_back(dte_ops::load_op(48'h0000_00d0_0000 + 48'(4 * m),
                                     {upper, 40'h00_2000_0000 + 40'(64 * index + 8 * step)}));
      if (ops.size() == 4) begin
        offer(dte_ops::group_of(ops));
        repeat (gap) offer(dte_ops::idle_group());
        ops = {};
      end
    end
    if (ops.size() > 0)
      offer(dte_ops::group_of(ops));
  endtask

  task test_table();
    int        first;
    int        row;
    int        check_first[$];
    int        check_last[$];
    string     check_name[$];
    bit [47:0] pairs[$];

    watchdog_us = 400.0;
    power_up();
    exact = 1'b1;
    restart_trace(trace_config(16'd0));

    // Stack and heap in every group reach one header byte per group
    phase("stack and heap");
    first = offers.size();
    for (int g = 0; g < 120; g++)
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0080_0000, 48'haaaa_c000_1000 + 48'(8 * g)),
                       dte_ops::store_op(48'h0000_0080_0004, 48'hffff_f000_0f10)}));
    offers_done();
    check_first.push_back(first + 3);
    check_last.push_back(offers.size());
    check_name.push_back("stack and heap");

    // Four regions in one group
    phase("four regions");
    first = offers.size();
    for (int g = 0; g < 60; g++)
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0080_0100, 48'haaaa_0000_0000 + 48'(8 * g)),
                       dte_ops::load_op(48'h0000_0080_0104, 48'hffff_0000_0000 - 48'(8 * g)),
                       dte_ops::store_op(48'h0000_0080_0108, 48'h0000_0100_0000 + 48'(64 * g)),
                       dte_ops::load_op(48'h0000_0080_010c, 48'h7f00_0000_0000 + 48'(4 * g), 3'd2)}));
    offers_done();
    check_first.push_back(first + 3);
    check_last.push_back(offers.size());
    check_name.push_back("four regions");

    // Five upper bytes in turn keep replacing registers
    phase("five upper bytes");
    for (int g = 0; g < 40; g++) begin
      int turn;
      turn = g % 5;
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0080_0200 + 48'(4 * turn), {8'(16 * (turn + 1)), 40'h00_0000_1000 + 40'(8 * g)})}));
    end
    offers_done();
    core_wait(50);

    // An upper byte held in R1 before a sync, after it in R0
    restart_trace(trace_config(16'd3));
    phase("upper byte in R1 across a sync");
    for (int g = 0; g < 30; g++)
      offer(dte_ops::group_of('{dte_ops::load_op((g % 2 == 0) ? 48'h0000_0081_0000 : 48'h0000_0081_0004,
                               (g % 2 == 0) ? 48'h1111_0000_0000 + 48'(8 * g) : 48'h2222_0000_0000 + 48'(8 * g))}));
    offers_done();

    // An upper byte that replaces the register its own entry names
    restart_trace(trace_config(16'd0));
    phase("register replaced under its entry");
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0000, 48'h1000_0000_0100)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h3300_0000_0200)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h3300_0000_0208)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h3300_0000_0210)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0000, 48'h1000_0000_0108)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0008, 48'h5500_0000_0300)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_000c, 48'h6600_0000_0400)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0010, 48'h7700_0000_0500)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h4400_0000_0218)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h4400_0000_0220)}));
    offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_0082_0004, 48'h3300_0000_0228),
                     dte_ops::load_op(48'h0000_0082_0000, 48'h4400_0000_0110)}));
    offers_done();

    // Bank and row shared with other tags, true aliases, and conflicts
    restart_trace(trace_config(16'd0));
    phase("shared rows, aliases, conflicts");
    // Word addresses BANKS * 128 apart share bank and row with the next tag.
    // Below 8 banks, BANKS * 8192 apart differ only in the quotient bit that
    // folds into the tag, and from 8 banks up BANKS * 4096 apart differ only
    // in the tag's top bit. PCs 2^18 apart alias exactly; 0x2000 and 0x2028
    // come from the review of the first index.
    pairs = '{48'(4 * 35), 48'(4 * (35 + BANKS * 128)),
              48'(4 * 70), 48'(4 * (70 + BANKS * ((BANKS < 8) ? 8192 : 4096))),
              48'h1000, 48'h41000,
              48'h2000, 48'h2028};
    for (int p = 0; p < pairs.size(); p += 2) begin
      first = offers.size();
      for (int g = 0; g < 16; g++) begin
        offer(dte_ops::group_of('{dte_ops::load_op(pairs[p], 48'h0000_0f00_0000 + 48'(16 * g))}));
        offer(dte_ops::group_of('{dte_ops::load_op(pairs[p + 1], 48'h0000_0f10_0000 + 48'(32 * g))}));
      end
      offers_done();
      if (p == 6) begin
        check_first.push_back(first + 8);
        check_last.push_back(offers.size());
        check_name.push_back("PCs 0x2000 and 0x2028");
      end
    end
    for (int g = 0; g < 16; g++) begin
      offer(dte_ops::group_of('{dte_ops::load_op(48'h1000, 48'h0000_0f20_0000 + 48'(8 * g)),
                       dte_ops::load_op(48'h1000 + 48'(4 * BANKS), 48'h0000_0f30_0000 + 48'(8 * g)),
                       dte_ops::load_op(48'h1000, 48'h0000_0f40_0000 + 48'(8 * g)),
                       dte_ops::load_op(48'h1004, 48'h0000_0f50_0000 + 48'(8 * g))}));
    end
    offers_done();

    // Above 8 banks, banks b and b + 8 differ only in the top bit of the bank
    // number and must not conflict. The pair takes every two slots of a group
    // in turn, beside two banks that have no such partner, on fresh rows.
    if (BANKS > 8)
      phase("banks apart in the top bit");
    row = 48;
    for (int bank = 0; bank + 8 < BANKS; bank++)
      for (int low_slot = 0; low_slot < 3; low_slot++)
        for (int high_slot = low_slot + 1; high_slot < 4; high_slot++) begin
          int slot_banks[4];
          int filler;
          filler = BANKS - 8;
          for (int i = 0; i < 4; i++)
            if (i == low_slot)
              slot_banks[i] = bank;
            else if (i == high_slot)
              slot_banks[i] = bank + 8;
            else
              slot_banks[i] = filler++;
          first = offers.size();
          for (int g = 0; g < 12; g++) begin
            dte_op_t ops[$];
            ops = {};
            for (int i = 0; i < 4; i++)
              ops.push_back(dte_ops::load_op(48'h0000_00d4_0000 + 48'(4 * (BANKS * row + slot_banks[i])),
                                             48'h0000_0f70_0000 + 48'(row * 65536 + i * 4096 + 8 * g)));
            offer(dte_ops::group_of(ops));
          end
          offers_done();
          row++;
          check_first.push_back(first + 2);
          check_last.push_back(offers.size());
          check_name.push_back($sformatf("banks %0d and %0d in slots %0d and %0d", bank, bank + 8,
                                         low_slot, high_slot));
        end

    // Consecutive PCs from any start never share a bank: all four predicted
    phase("consecutive PCs");
    for (int start = 0; start < 8; start++) begin
      first = offers.size();
      for (int g = 0; g < 12; g++) begin
        dte_op_t ops[$];
        ops = {};
        for (int i = 0; i < 4; i++)
          ops.push_back(dte_ops::load_op(48'h1018 + 48'(4 * start + 4 * i) + 48'h10_0000,
                                48'h0000_0f60_0000 + 48'(i * 4096 + start * 65536 + 8 * g)));
        offer(dte_ops::group_of(ops));
      end
      offers_done();
      check_first.push_back(first + 2);
      check_last.push_back(offers.size());
      check_name.push_back($sformatf("consecutive PCs from offset %0d", start));
    end

    // Every row of every bank: trained, left alone while its neighbouring
    // rows are written in other regions, and invalid after a sync while its
    // neighbours are written again
    restart_trace(trace_config(16'd0));
    phase("row sweep, training");
    sweep_pass(-1, 8'h31, 0, 2);
    sweep_pass(-1, 8'h31, 1, 1);
    offers_done();
    first = offers.size();
    sweep_pass(-1, 8'h31, 2, 0);
    offers_done();
    check_first.push_back(first);
    check_last.push_back(offers.size());
    check_name.push_back("row sweep, every row");
    phase("row sweep, regions");
    sweep_pass(0, 8'h32, 3, 6);
    offers_done();
    first = offers.size();
    sweep_pass(1, 8'h31, 3, 0);
    offers_done();
    check_first.push_back(first);
    check_last.push_back(offers.size());
    check_name.push_back("row sweep, odd rows after even rows changed region");
    sweep_pass(1, 8'h33, 4, 6);
    offers_done();
    first = offers.size();
    sweep_pass(0, 8'h32, 4, 0);
    offers_done();
    check_first.push_back(first);
    check_last.push_back(offers.size());
    check_name.push_back("row sweep, even rows after odd rows changed region");
    restart_trace(trace_config(16'd0));
    phase("row sweep, valid bits after a sync");
    sweep_pass(0, 8'h31, 5, 2);
    sweep_pass(1, 8'h31, 5, 2);
    offers_done();
    restart_trace(trace_config(16'd0));
    sweep_pass(1, 8'h31, 6, 2);
    sweep_pass(0, 8'h31, 6, 2);
    offers_done();

    // Random sizes, strides, regions and contexts under back-pressure
    ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      bit [47:0] pool_pc[12];
      bit [47:0] pool_addr[12];
      longint    pool_stride[12];
      restart_trace(trace_config((round == 1) ? 16'd5 : 16'd0));
      phase($sformatf("random mixture %0d", round));
      for (int k = 0; k < 12; k++) begin
        pool_pc[k]     = 48'h0000_0090_0000 + 48'(4 * $urandom_range(0, 30)) + 48'(48'h1000 * $urandom_range(0, 2));
        pool_addr[k]   = {8'($urandom_range(0, 3) * 8'h55), 40'h00_2000_0000 + 40'($urandom_range(0, 1 << 20))};
        pool_stride[k] = (k % 4 == 0) ? 70000 : (k % 4 == 1) ? -24 : (k % 4 == 2) ? 8 : 0;
      end
      for (int g = 0; g < 400; g++) begin
        dte_group_t group;
        group     = dte_ops::idle_group();
        group.ctx = 16'($urandom_range(0, 2) * 16'h0101);
        for (int i = 0; i < 4; i++)
          if ($urandom_range(0, 99) < 75) begin
            int k;
            int choice;
            k      = $urandom_range(0, 11);
            choice = $urandom_range(0, 99);
            if (choice < 75)
              pool_addr[k] = pool_addr[k] + 48'(pool_stride[k]);
            else if (choice < 90)
              pool_addr[k] = pool_addr[k] + 48'(longint'($urandom_range(0, 1 << 16)) - (1 << 15));
            else if (choice < 97)
              pool_addr[k][47:40] = 8'($urandom_range(0, 3) * 8'h55);
            else
              pool_addr[k] = {16'($urandom()), 32'($urandom())};
            group.slot[i]      = ($urandom_range(0, 1) != 0) ? dte_ops::load_op(pool_pc[k], pool_addr[k]) : dte_ops::store_op(pool_pc[k], pool_addr[k]);
            group.slot[i].size = 3'($urandom_range(0, 7));
          end
        offer(group);
        repeat (9) offer(dte_ops::idle_group());
      end
      offers_done();
    end
    ready_percent = 100;

    offer_tail();
    finish_run();

    foreach (check_first[k]) begin
      int missed;
      missed = unpredicted(check_first[k], check_last[k], check_first[k]);
      if (missed > 0)
        fail($sformatf("%s: %0d operations unpredicted after training", check_name[k], missed));
      else
        $display("%s: every operation predicted after training", check_name[k]);
    end
    if (decoder.overflow_pos.size() != 0)
      fail("table test overflowed");
  endtask

  // ==========================================================================
  // Test: config
  // ==========================================================================

  task ring_frame_check(bit [7:0] frame_bytes[$], bit want_own);
    ring_result_t result;
    ring_send(frame_bytes, result);
    if (result.length != frame_bytes.size())
      fail($sformatf("frame of %0d bytes came back with %0d", frame_bytes.size(), result.length));
    if (result.own != want_own)
      fail("frame ownership decided wrongly");
  endtask

  task test_config();
    bit [31:0]   value;
    loop_program loop;
    dte_config_t cfg;
    bit [15:0]   contexts[4];
    bit [6:0]    unused[$];
    int          percents[3];

    watchdog_us = 400.0;
    power_up();

    // Register sweep, every address once
    begin
      int differ;
      differ = 0;
      for (int address = 0; address < 128; address++) begin
        ring_read(7'(address), value);
        if (value !== register_value(7'(address))) begin
          differ++;
          fail($sformatf("register 0x%02x reads 0x%08x after reset, expected 0x%08x", address, value,
                         register_value(7'(address))));
        end
      end
      $display("register sweep: 128 addresses read, %0d differ", differ);
      if (differ > 0)
        fail($sformatf("register sweep: %0d of 128 addresses differ from the register map", differ));
    end

    // Masks, read-only and unused addresses
    unused = '{7'h0a, 7'h10, 7'h49, 7'h7f};
    foreach (unused[k]) begin
      ring_write(unused[k], 32'hffff_ffff);
      ring_check(unused[k]);
    end
    for (int address = 1; address <= 4; address++) begin
      ring_write(7'(address), 32'hffff_ffff);
      ring_check(7'(address));
      ring_write(7'(address), 32'h0);
      ring_check(7'(address));
    end
    ring_write(REG_CTRL, 32'hffff_fff8);
    ring_check(REG_CTRL);
    unused = '{REG_LOST_OPS, REG_OVERFLOWS, REG_IDENT, REG_GEOMETRY};
    foreach (unused[k]) begin
      ring_write(unused[k], 32'h1234_5678);
      ring_check(unused[k]);
    end
    registers_reset();
    ring_write(REG_CTRL, 32'h6);
    ring_write(REG_SYNC_INTERVAL, 32'h400);
    ring_write(REG_ATB_ID, 32'h10);
    ring_write(REG_CTX_MATCH, 32'h0);
    ring_write(REG_CTX_MASK, 32'h0);
    check_configuration();

    // Hop counts, done flag, cut and long frames
    ring_frame_check('{8'h03, 8'h80, 8'h07, 8'h00, 8'h00, 8'h00}, 1'b0);
    ring_frame_check('{8'h7f, 8'h00, 8'haa, 8'hbb, 8'hcc, 8'hdd}, 1'b0);
    ring_frame_check('{8'h85, 8'h80, 8'h07, 8'h00, 8'h00, 8'h00}, 1'b0);
    ring_frame_check('{8'h80, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44}, 1'b0);
    ring_frame_check('{8'h00, 8'h81, 8'hff, 8'hff, 8'hff}, 1'b1);
    ring_check(REG_CTX_MATCH);
    ring_frame_check('{8'h00, 8'h84, 8'h2a, 8'h00, 8'h00, 8'h00, 8'h5c, 8'h33}, 1'b1);
    ring_check(REG_ATB_ID);
    ring_write(REG_ATB_ID, 32'h10);
    ring_check(REG_CTRL);
    ring_write(REG_SNAPSHOT, 32'h1);
    ring_write(REG_SNAPSHOT, 32'h1);
    ring_wait(30);
    ring_read(REG_SNAPSHOT, value);
    if (value != 0)
      fail($sformatf("SNAPSHOT busy 30 ring cycles after a write (0x%08x)", value));

    // Enable on, off and on again
    exact   = 1'b1;
    loop = make_loop(12, 48'h0000_00a0_0000, 48'h0000_1100_0000, 16);
    configure(trace_config(16'd64));
    phase("enable on, off, on");
    for (int g = 0; g < 200; g++)
      offer(loop.group());
    offers_done();
    cfg        = register_config();
    cfg.enable = 1'b0;
    configure(cfg);
    for (int g = 0; g < 100; g++)
      offer(loop.group());
    offers_done();
    configure(trace_config(16'd64));
    for (int g = 0; g < 100; g++)
      offer(loop.group());
    offers_done();

    // ENABLE off and on again faster than it reaches the core: the epoch bit
    // must still restart numbering and the table
    phase("quick enable toggle");
    drain();
    ring_write(REG_CTRL, {29'd0, 3'b110});
    ring_write(REG_CTRL, {29'd0, 3'b111});
    ring_wait(CONFIG_SETTLE);
    epoch++;
    encoder.restart();
    for (int g = 0; g < 60; g++)
      offer(loop.group());
    offers_done();

    // Load and store enables
    phase("load and store enables");
    for (int mode = 1; mode < 4; mode++) begin
      cfg          = trace_config(16'd32);
      cfg.load_en  = mode[0];
      cfg.store_en = mode[1];
      restart_trace(cfg);
      for (int g = 0; g < 60; g++)
        offer(loop.group());
      offers_done();
    end
    cfg          = trace_config(16'd32);
    cfg.load_en  = 1'b0;
    cfg.store_en = 1'b0;
    restart_trace(cfg);
    for (int g = 0; g < 40; g++)
      offer(loop.group());
    offers_done();

    // Context filter and context packets
    contexts = '{16'h1234, 16'h1299, 16'h3400, 16'h12ff};
    phase("context filter");
    for (int mode = 0; mode < 3; mode++) begin
      cfg           = trace_config(16'd40);
      cfg.ctx_mask  = (mode == 0) ? 16'hff00 : (mode == 1) ? 16'hffff : 16'h0000;
      cfg.ctx_match = (mode == 1) ? 16'h1299 : 16'h1200;
      restart_trace(cfg);
      for (int g = 0; g < 120; g++)
        offer(loop.group(4, contexts[(g / 3) % 4]));
      offers_done();
    end

    // Trace ID on the port
    phase("trace ID");
    cfg        = trace_config(16'd40);
    cfg.atb_id = 7'h5a;
    restart_trace(cfg);
    for (int g = 0; g < 80; g++)
      offer(loop.group());
    offers_done();

    // Flushes of partial words of every length
    drain();
    phase("partial flushes");
    for (int length = 1; length <= 24; length++) begin
      int start;
      start  = received.size();
      offer(dte_ops::group_of('{dte_ops::load_op(48'h0000_00a1_0000, 48'h0000_1200_0000 + 48'(length * 48'h1_0000))}));
      offers_done();
      core_wait(120);
      flush();
      if (received.size() != expected.size())
        fail($sformatf("flush left %0d of %0d bytes", expected.size() - received.size(), expected.size() - start));
    end
    flush();

    // Back-pressure with flushes in traffic
    phase("back-pressure");
    percents = '{30, 60, 90};
    foreach (percents[k]) begin
      ready_percent = percents[k];
      for (int g = 0; g < 300; g++) begin
        offer(loop.group());
        if (g % 97 == 50 && !flush_active)
          fork
            flush();
          join_none
        @(posedge pins.clk_core);
      end
      offers_done();
      drain();
    end
    ready_percent = 100;

    offer_tail();
    finish_run();
  endtask

  // ==========================================================================
  // Test: reset_alone
  // ==========================================================================

  task resume_trace(dte_config_t cfg);
    settle_config();
    configure(cfg);
  endtask

  task test_reset_alone();
    dte_config_t cfg;
    bit [31:0]   value;
    bit [31:0]   lost_before;
    bit [31:0]   overflows_before;
    bit [31:0]   lost_after;
    bit [31:0]   overflows_after;
    realtime     written;
    bit          write_done;

    watchdog_us = 400.0;
    power_up();
    traffic_loop = make_loop(24, 48'h0000_00b0_0000, 48'h0000_1300_0000, 8);
    traffic_loop.miss_per_mille = 30;
    fork
      traffic_process();
    join_none
    cfg           = trace_config(16'd64);
    cfg.ctx_mask  = 16'h00ff;
    cfg.ctx_match = 16'h0000;
    cfg.atb_id    = 7'h33;
    configure(cfg);
    ready_percent = 60;
    phase("traffic before resets");
    traffic_on    = 1'b1;
    core_wait(600);

    // Core reset with a beat waiting on the port
    ready_hold_low = 1'b1;
    for (int k = 0; k < 200 && pins.atb_valid !== 1'b1; k++)
      @(posedge pins.clk_core);
    if (pins.atb_valid !== 1'b1)
      fail("no beat waiting before the core reset");
    fork
      flush();
    join_none
    core_wait(3);
    #(quarter_ps / 1000.0);
    core_reset_begin();
    core_wait(10);
    ready_hold_low = 1'b0;
    core_release(10);
    core_first_commit(48'h0000_00b1_0000, 48'h0000_1400_0000);
    ring_read(REG_CTRL, value);
    if (value != register_value(REG_CTRL))
      fail("CTRL changed by the core reset");
    core_restart();
    check_configuration();
    begin
      bit [31:0] lost;
      bit [31:0] overflows;
      read_status(lost, overflows);
      if (lost > 1 || overflows != 0)
        fail($sformatf("status after a core reset with at most one operation dropped: LOST_OPS %0d, OVERFLOWS %0d",
                       lost, overflows));
    end
    phase("after the core reset");
    traffic_on = 1'b1;
    core_wait(800);

    // Trace reset alone, a flush on its first cycle
    atb_phase(1, 300);
    phase("across the trace reset");
    atb_reset_begin();
    repeat (10) @(posedge pins.clk_atb);
    #(quarter_ps / 1000.0);
    pins.rst_atb_n = 1'b1;
    while (atb_since < 3)
      @(posedge pins.clk_atb);
    flush();
    settle_config();
    core_wait(800);

    // Ring reset alone with a frame on the ring, a read on its first cycle
    phase("across the ring reset");
    ring_queue = '{9'h100, 9'h100, 9'h105};
    ring_wait(2);
    #(3.3);
    ring_reset_begin();
    ring_queue = '{9'h100, 9'h101, 9'h1ff, 9'h1ff, 9'h100, 9'h100};
    ring_wait(6);
    #(1.3);
    pins.rst_ring_n = 1'b1;
    while (ring_since < 3)
      @(posedge pins.clk_ring);
    check_configuration();
    ring_reset_settle();
    configure(cfg);
    phase("after the ring reset");
    traffic_on = 1'b1;
    core_wait(800);

    // Snapshot under way across a core reset. The reset falls after the core
    // has loaded the hold register and before the ring copies it, about 13
    // and 40 ns after byte 5 of the write, so the read must give the counts
    // from before the reset, which clears the counters themselves.
    phase("snapshot across a core reset");
    ready_hold_low = 1'b1;
    core_wait(2000);
    ready_hold_low = 1'b0;
    traffic_stop();
    drain();
    read_status(lost_before, overflows_before);
    if (lost_before == 0 || overflows_before == 0)
      fail($sformatf("no drops before the snapshot across a core reset (LOST_OPS %0d, OVERFLOWS %0d)",
                     lost_before, overflows_before));
    written    = snapshot_written;
    write_done = 1'b0;
    fork
      begin
        ring_write(REG_SNAPSHOT, 32'd1);
        write_done = 1'b1;
      end
    join_none
    wait (snapshot_written != written);
    #(18.0);
    core_reset_begin();
    core_release(9);
    wait (write_done);
    value = 32'd1;
    for (int k = 0; k < 8 && value[0]; k++)
      ring_read(REG_SNAPSHOT, value);
    ring_read(REG_LOST_OPS, lost_after);
    ring_read(REG_OVERFLOWS, overflows_after);
    if (value[0] || lost_after != lost_before || overflows_after != overflows_before)
      fail($sformatf("snapshot across a core reset read LOST_OPS %0d and OVERFLOWS %0d, %0d and %0d before it",
                     lost_after, overflows_after, lost_before, overflows_before));
    core_first_commit(48'h0000_00b1_0100, 48'h0000_1400_1000);
    core_restart();

    traffic_stop();
    offer_tail();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================

  // Resets at their minimum length: core 8 core cycles, trace 4 trace cycles, ring 4 ring cycles
  task reset_episode(int kind, int cycle);
    int    per_mille;
    string kinds[4];
    per_mille = $urandom_range(100, 900);
    kinds = '{"core", "trace", "ring", "every"};
    phase($sformatf("%s reset at core cycle %0d", kinds[kind], cycle));
    atb_phase(cycle, per_mille);
    // The trace reset goes first, so a core reset with it holds no beat
    if (kind == 1 || kind == 3)
      atb_reset_begin();
    if (kind == 0 || kind == 3)
      core_reset_begin();
    if (kind == 2 || kind == 3) begin
      ring_reset_begin();
      ring_queue = '{9'h100, 9'h101, 9'h122, 9'h133};
    end
    // Releases at each minimum, then a transfer on each first cycle
    fork
      if (kind == 0 || kind == 3) begin
        core_release(8);
        core_first_commit(48'h0000_00c1_0000, 48'h0000_1500_0000);
      end
      if (kind == 1 || kind == 3) begin
        #(8 * core_ps / 1000.0);
        pins.rst_atb_n = 1'b1;
        while (atb_since < 3)
          @(posedge pins.clk_atb);
        flush();
      end
      if (kind == 2 || kind == 3) begin
        #(40.0);
        pins.rst_ring_n = 1'b1;
        while (ring_since < 3)
          @(posedge pins.clk_ring);
        ring_check(REG_CTRL);
      end
    join
    if (kind == 2 || kind == 3)
      ring_reset_settle();
    if (kind == 0)
      core_restart();
    else if (kind == 1)
      settle_config();
    check_configuration();
    if (kind == 2 || kind == 3)
      configure(episode_config);
    traffic_on = 1'b1;
    core_wait($urandom_range(150, 400));
  endtask

  // Waits for an instant at which all three functional clocks are low, so
  // that a change of test_mode makes no edge on them
  task clocks_low();
    do
      @(negedge pins.clk_core);
    while (pins.clk_atb || pins.clk_ring);
  endtask

  // Test mode with scan_clk still: every register is clocked by scan_clk,
  // so no output may move while the functional clocks and inputs run on
  task test_mode_window();
    logic [63:0] data;
    logic [2:0]  bytes;
    logic [6:0]  id;
    logic [7:0]  ring_data;
    logic [7:0]  scan_data;
    logic [2:0]  flags;
    int          moved;
    clocks_low();
    data      = pins.atb_data;
    bytes     = pins.atb_bytes;
    id        = pins.atb_id;
    ring_data = pins.ring_out_data;
    scan_data = pins.scan_out;
    flags     = {pins.atb_valid, pins.atb_afready, pins.ring_out_frame};
    moved     = 0;
    pins.test_mode = 1'b1;
    for (int k = 0; k < 60; k++) begin
      @(negedge pins.clk_core);
      if (pins.atb_data !== data || pins.atb_bytes !== bytes || pins.atb_id !== id ||
          pins.ring_out_data !== ring_data || pins.scan_out !== scan_data ||
          {pins.atb_valid, pins.atb_afready, pins.ring_out_frame} !== flags)
        moved++;
    end
    if (moved > 0)
      fail($sformatf("outputs moved on %0d of 60 cycles in test mode with scan_clk still", moved));
    clocks_low();
    pins.test_mode = 1'b0;
  endtask

  task test_reset_min();
    watchdog_us = 500.0;

    // Random start: clocks and inputs run before any reset is applied
    pins.rst_core_n = 1'b1;
    pins.rst_atb_n  = 1'b1;
    pins.rst_ring_n = 1'b1;
    registers_reset();
    cfg_core = dte_reset_config();
    for (int k = 0; k < 40; k++) begin
      offer(dte_ops::idle_group());
      ring_queue.push_back({1'($urandom()), 8'($urandom())});
    end
    for (int k = 0; k < 40; k++) begin
      dte_group_t group;
      group = dte_ops::idle_group();
      for (int i = 0; i < 4; i++)
        group.slot[i].valid = 1'($urandom());
      offer(group);
    end
    ready_percent = 50;
    ring_wait(6);
    test_mode_window();
    offers_done();
    core_wait(20);
    ring_queue.delete();

    // All three at their minimum length together
    atb_phase($urandom_range(0, 3), 250);
    checks_on  = 1'b1;
    pins.rst_core_n = 1'b0;
    pins.rst_atb_n  = 1'b0;
    pins.rst_ring_n = 1'b0;
    #(8 * core_ps / 1000.0);
    pins.rst_core_n = 1'b1;
    pins.rst_atb_n  = 1'b1;
    #(40.0 - 8 * core_ps / 1000.0);
    pins.rst_ring_n = 1'b1;
    while (ring_since < 3)
      @(posedge pins.clk_ring);
    ring_check(REG_CTRL);
    ring_check(REG_IDENT);
    read_geometry();
    ring_wait(CONFIG_SETTLE);

    traffic_loop = make_loop(20, 48'h0000_00c0_0000, 48'h0000_1600_0000, 8);
    traffic_loop.miss_per_mille = 40;
    traffic_mask    = 85;
    fork
      traffic_process();
    join_none
    episode_config               = trace_config(16'd48);
    episode_config.atb_id        = 7'h2b;
    episode_config.store_en      = 1'b0;
    configure(episode_config);
    ready_percent = (seed % 2 == 1) ? 70 : 100;
    traffic_on    = 1'b1;
    core_wait(300);

    // Each reset alone and all together, at each core cycle of a word transfer
    for (int kind = 0; kind < 4; kind++)
      for (int cycle = 0; cycle < 4; cycle++) begin
        if ($urandom_range(0, 1) == 1 && !flush_active)
          fork
            flush(3000);
          join_none
        reset_episode(kind, cycle);
      end

    traffic_stop();
    offer_tail();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Stream cost and replay
  // ==========================================================================

  // Stream bytes of the carried groups of offers [first, last), in all and
  // in group records alone. A sync, context or overflow packet counts with
  // the group that follows it.
  function void stream_cost(int first, int last, output int bytes, output int records, output int groups);
    int unit_offer[int];
    int pending;
    foreach (decoder.op_unit[j])
      if (decoder.op_unit[j] >= 0)
        unit_offer[decoder.op_unit[j]] = decoder.op_offer[j];
    bytes   = 0;
    records = 0;
    groups  = 0;
    pending = 0;
    foreach (decoder.unit_start[u]) begin
      int size;
      size = decoder.unit_end[u] - decoder.unit_start[u];
      if (!unit_offer.exists(decoder.unit_start[u])) begin
        pending += size;
        continue;
      end
      if (unit_offer[decoder.unit_start[u]] >= first && unit_offer[decoder.unit_start[u]] < last) begin
        bytes   += pending + size;
        records += size;
        groups++;
      end
      pending = 0;
    end
  endfunction

  // ==========================================================================
  // Phases of the conflict and rate runs
  // ==========================================================================

  // Every phase restarts the trace, so its stream begins with a sync. A
  // failed check is printed at once and raised with $error only after all
  // figures are out, since the first $error may end the run.
  string phase_tag[int];
  int    phase_body_end[int];
  real   phase_model_rate[int];
  string check_failures[$];

  function void phase_check(bit ok, string text);
    if (ok)
      return;
    errors++;
    check_failures.push_back(text);
    $display("ERROR %s", text);
  endfunction

  function void raise_failures();
    foreach (check_failures[k])
      $error("%s", check_failures[k]);
  endfunction

  // Names a phase, with the prefix of its FIGURE lines
  function void tagged_phase(string name, string tag);
    phase(name);
    phase_tag[phase_name.size() - 1] = tag;
  endfunction

  function void phase_bounds(int p, output int first, output int last);
    first = phase_offer[p];
    last  = (p + 1 < phase_name.size()) ? phase_offer[p + 1] : offers.size();
  endfunction

  // Start of a phase in the port's stream: the sync ahead of its first
  // carried group, or -1
  function int phase_port_start(int p);
    int first;
    int last;
    phase_bounds(p, first, last);
    foreach (decoder.op_unit[j])
      if (decoder.op_offer[j] >= first && decoder.op_offer[j] < last && decoder.op_unit[j] >= 0) begin
        int start;
        start = -1;
        foreach (decoder.sync_pos[k])
          if (decoder.sync_pos[k] <= decoder.op_unit[j])
            start = decoder.sync_pos[k];
        return start;
      end
    return -1;
  endfunction

  function int phase_port_end(int p);
    for (int q = p + 1; q < phase_name.size(); q++)
      if (phase_port_start(q) >= 0)
        return phase_port_start(q);
    return received.size();
  endfunction

  // First byte of the phase where the port differs from a model stream,
  // counted from the phase start, or -1 when both are equal
  function int phase_difference(int p, const ref byte unsigned model_stream[$], input int model_first,
                                input int model_last);
    int port_first;
    int port_last;
    port_first = phase_port_start(p);
    port_last  = phase_port_end(p);
    if (port_first < 0)
      return 0;
    for (int k = 0; k < port_last - port_first || k < model_last - model_first; k++)
      if (k >= port_last - port_first || k >= model_last - model_first ||
          received[port_first + k] != model_stream[model_first + k])
        return k;
    return -1;
  endfunction

  // Traced, dropped and wrongly decoded operations of a phase
  function void phase_operations(int p, output int traced, output int dropped, output int wrong,
                                 output int pending);
    int first;
    int last;
    phase_bounds(p, first, last);
    traced  = 0;
    dropped = 0;
    wrong   = 0;
    pending = 0;
    foreach (decoder.op_offer[j])
      if (decoder.op_offer[j] >= first && decoder.op_offer[j] < last) begin
        traced++;
        case (decoder.op_state[j])
          DTE_OP_OVERFLOW, DTE_OP_GAP: dropped++;
          DTE_OP_WRONG:                wrong++;
          DTE_OP_PENDING:              pending++;
          default:                     ;
        endcase
      end
  endfunction

  // Prints the figures of one phase, over its groups before the tail, and
  // checks the decode of the whole phase
  function void phase_report(int p, output real rate, output real lost_percent);
    int    first;
    int    last;
    int    bytes;
    int    records;
    int    groups;
    int    traced;
    int    dropped;
    int    wrong;
    int    pending;
    int    body_dropped;
    string model_text;
    phase_bounds(p, first, last);
    phase_operations(p, traced, dropped, wrong, pending);
    phase_check(wrong == 0 && pending == 0,
                $sformatf("%s: %0d operations decoded to a wrong address, %0d not accounted for",
                          phase_name[p], wrong, pending));

    last         = phase_body_end[p];
    traced       = 0;
    body_dropped = 0;
    foreach (decoder.op_offer[j])
      if (decoder.op_offer[j] >= first && decoder.op_offer[j] < last) begin
        traced++;
        if (decoder.op_state[j] inside {DTE_OP_OVERFLOW, DTE_OP_GAP})
          body_dropped++;
      end
    stream_cost(first, last, bytes, records, groups);
    rate         = (groups > 0) ? real'(bytes) / real'(groups) : 0.0;
    lost_percent = (traced > 0) ? 100.0 * real'(body_dropped) / real'(traced) : 0.0;
    model_text   = phase_model_rate.exists(p) ? $sformatf(" (model %0.3f)", phase_model_rate[p]) : "";
    $display("%s: %0d of %0d groups carried, %0.3f bytes per group%s, %0d of %0d operations dropped",
             phase_name[p], groups, last - first, rate, model_text, body_dropped, traced);
    $display("FIGURE %s_bytes_per_group %0.3f", phase_tag[p], rate);
  endfunction

  // Checks of a phase against the exact model: no overflow, the model's
  // bytes and, where limit is above 0, at most limit bytes per group
  function void exact_phase_checks(int p, real limit);
    real rate;
    real lost_percent;
    int  difference;
    int  model_last;
    int  traced;
    int  dropped;
    int  wrong;
    int  pending;
    phase_report(p, rate, lost_percent);
    phase_operations(p, traced, dropped, wrong, pending);
    model_last = (p + 1 < phase_expected.size()) ? phase_expected[p + 1] : expected.size();
    difference = phase_difference(p, expected, phase_expected[p], model_last);
    phase_check(dropped == 0, $sformatf("%s: %0d operations dropped by overflow", phase_name[p], dropped));
    phase_check(difference < 0, $sformatf("%s: stream differs from the model's at byte %0d of the phase",
                                          phase_name[p], difference));
    if (limit > 0.0)
      phase_check(rate <= limit, $sformatf("%s: %0.3f bytes per group, above the %0.1f the ATB port drains per cycle",
                                           phase_name[p], rate, limit));
  endfunction

  // Offers what the stream carried to a fresh model, with an overflow
  // packet and a sync at each resume and the packet counts the decoder
  // accepted, and notes where each phase starts in that replay
  function void replay_stream(ref byte unsigned replay[$], ref int starts[$]);
    dte_encoder model;
    bit         dropping;
    bit [31:0]  counted;
    int         next_phase;
    model      = new(BANKS);
    dropping   = 1'b0;
    counted    = '0;
    replay     = {};
    starts     = {};
    next_phase = 0;
    foreach (offers[g]) begin
      int first;
      int count;
      bit dropped;
      while (next_phase < phase_offer.size() && phase_offer[next_phase] <= g) begin
        starts.push_back(replay.size());
        next_phase++;
      end
      if (g == 0 || offers[g].epoch != offers[g - 1].epoch) begin
        model.cfg = offers[g].cfg;
        model.restart();
      end else begin
        model.set_config(offers[g].cfg);
      end
      first   = decoder.offer_first[g];
      count   = $countones(decoder.offer_mask[g]);
      dropped = count > 0 && decoder.op_state[first] inside {DTE_OP_OVERFLOW, DTE_OP_GAP};
      if (dropped) begin
        if (decoder.op_state[first] == DTE_OP_OVERFLOW)
          counted += 32'(model.drop_group(offers[g].group));
        else
          void'(model.drop_group(offers[g].group));
        dropping = 1'b1;
        continue;
      end
      if (dropping && count > 0) begin
        if (counted != 0)
          replay = {replay, 8'h00, 8'h02, counted[7:0], counted[15:8], counted[23:16], counted[31:24]};
        model.force_sync();
        dropping = 1'b0;
        counted  = '0;
      end
      void'(model.encode_group(offers[g].group, replay));
    end
    while (next_phase < phase_offer.size()) begin
      starts.push_back(replay.size());
      next_phase++;
    end
  endfunction

  // Bank conflicts, holder-form records and index aliases of each phase,
  // by the model's table over the phase's groups as offered, from the sync
  // that starts the phase. An index alias is a conflicted slot on its
  // holder's bank, row and tag under another PC.
  int phase_conflicts[int];
  int phase_holder_forms[int];
  int phase_aliases[int];
  bit phase_needs_conflicts[int];
  bit phase_needs_holder_forms[int];
  bit phase_needs_aliases[int];

  // The cases that the phase begun last exists to produce
  function void phase_needs(bit conflicts, bit holder_forms, bit aliases);
    int p;
    p                           = phase_name.size() - 1;
    phase_needs_conflicts[p]    = conflicts;
    phase_needs_holder_forms[p] = holder_forms;
    phase_needs_aliases[p]      = aliases;
  endfunction

  function void count_cases(int p, dte_group_t groups[$]);
    dte_tracker tracker;
    tracker                = new(BANKS);
    phase_conflicts[p]     = 0;
    phase_holder_forms[p]  = 0;
    phase_aliases[p]       = 0;
    foreach (groups[g]) begin
      bit [3:0]  mask;
      bit [47:0] holder_pc[16];
      mask = dte_traced_mask(cfg_core, groups[g]);
      tracker.start_group();
      for (int i = 0; i < 4; i++)
        if (mask[i]) begin
          dte_op_t      op;
          bit [47:0]    base;
          bit           has_holder;
          bit [47:0]    holder;
          bit [1:0]     code;
          byte unsigned record[$];
          op = groups[g].slot[i];
          tracker.look(op.pc, op.store);
          base       = tracker.base();
          has_holder = tracker.has_holder();
          holder     = tracker.holder_addr();
          if (tracker.conflicted)
            phase_conflicts[p]++;
          else
            holder_pc[tracker.bank] = op.pc;
          if (tracker.same_index && op.pc != holder_pc[tracker.bank])
            phase_aliases[p]++;
          if (!tracker.settle(op.addr)) begin
            record = {};
            code   = dte_encode_slot(op.addr, base, has_holder, holder, op.size, record);
            if (code == 2'b10 && record[0][2:0] >= 3'd6)
              phase_holder_forms[p]++;
          end
        end
    end
  endfunction

  // A phase that lost the case it exists for tests nothing of it
  function void case_report(int p);
    $display("CASES %s: %0d bank conflicts, %0d holder-form records, %0d index aliases", phase_name[p],
             phase_conflicts[p], phase_holder_forms[p], phase_aliases[p]);
    if (phase_needs_conflicts.exists(p) && phase_needs_conflicts[p])
      phase_check(phase_conflicts[p] > 0, $sformatf("%s: no bank conflict at %0d banks", phase_name[p], BANKS));
    if (phase_needs_holder_forms.exists(p) && phase_needs_holder_forms[p])
      phase_check(phase_holder_forms[p] > 0, $sformatf("%s: no holder-form record at %0d banks", phase_name[p], BANKS));
    if (phase_needs_aliases.exists(p) && phase_needs_aliases[p])
      phase_check(phase_aliases[p] > 0, $sformatf("%s: no index alias at %0d banks", phase_name[p], BANKS));
  endfunction

  // Offers one phase of groups, one every core cycle, then a tail, and
  // keeps the model's bytes per group over the phase's own groups
  task offer_phase(dte_group_t groups[$]);
    int bytes_before;
    int groups_before;
    int p;
    p             = phase_name.size() - 1;
    count_cases(p, groups);
    bytes_before  = expected.size();
    groups_before = encoder.traced_groups;
    foreach (groups[g]) begin
      offer(groups[g]);
      @(posedge pins.clk_core);
    end
    offers_done();
    phase_body_end[p] = offers.size();
    if (exact && encoder.traced_groups > groups_before)
      phase_model_rate[p] = real'(expected.size() - bytes_before) / real'(encoder.traced_groups - groups_before);
    offer_tail();
    drain();
  endtask

  // ==========================================================================
  // Test: conflict
  // ==========================================================================

  localparam int CONFLICT_GROUPS  = 3000;
  localparam int PAIR_GROUPS      = 3000;
  localparam int HISTOGRAM_GROUPS = 3000;
  localparam int ALIAS_GROUPS     = 2000;

  // PCs of the conflict and rate runs. PC 0x1000 + 4 * BANKS lies on the
  // bank of 0x1000 one row further on (0x101c at seven banks, 0x1030 at
  // twelve), and 0x1004 + 4 * BANKS likewise on the bank of 0x1004.
  localparam bit [47:0] FIRST_PC              = 48'h1000;
  localparam bit [47:0] NEIGHBOUR_PC          = 48'h1004;
  localparam bit [47:0] FIRST_NEXT_ROW_PC     = 48'h1000 + 48'(4 * BANKS);
  localparam bit [47:0] NEIGHBOUR_NEXT_ROW_PC = 48'h1004 + 48'(4 * BANKS);

  // Alias pairs. PC 0x41000 has the word index of 0x1000 at any count.
  // Below 8 banks the stack pair differs in the word index and meets only
  // through the tag fold (0x0e00 and 0x38000 at seven banks). From 8 banks
  // up the row and tag hold the whole quotient, so only PCs of one word
  // index alias, and the stack pair is 0x0e00 and 0x40e00.
  localparam bit [47:0] HEAP_ALIAS_PC         = 48'h41000;
  localparam bit [47:0] STACK_PC              = (BANKS < 8) ? 48'(4 * 128 * BANKS) : 48'h0e00;
  localparam bit [47:0] STACK_ALIAS_PC        = (BANKS < 8) ? 48'(4 * 8192 * BANKS) : 48'h40e00;

  // A heap load and a frame store on one bank but different rows, in both
  // slot orders. The conflicted slot takes its own kind's previous address,
  // the holder being far away.
  function void conflict_loop_groups(int order, ref dte_group_t groups[$]);
    groups = {};
    for (int g = 0; g < CONFLICT_GROUPS; g++) begin
      dte_op_t heap_load;
      dte_op_t frame_store;
      heap_load   = dte_ops::load_op((order == 0) ? FIRST_PC : FIRST_NEXT_ROW_PC, 48'h0000_1000_0000 + 48'(8 * g));
      frame_store = dte_ops::store_op((order == 0) ? FIRST_NEXT_ROW_PC : FIRST_PC, 48'h7ffe_ff00_0000 + 48'(8 * g));
      if (order == 0)
        groups.push_back(dte_ops::group_of('{heap_load, frame_store}));
      else
        groups.push_back(dte_ops::group_of('{frame_store, heap_load}));
    end
  endfunction

  // Loop over two arrays unrolled twice: a[i] and b[i] at PC 0x1000 and
  // 0x1004, a[i+1] and b[i+1] one row further on in the same two banks, b
  // 1 MB above a. The second pair conflicts with the first on other rows;
  // the holder form carries each as one byte from its holder.
  function void unrolled_pair_groups(ref dte_group_t groups[$]);
    bit [47:0] a;
    bit [47:0] b;
    groups = {};
    a      = 48'h0000_1000_0000;
    b      = a + 48'h10_0000;
    for (int g = 0; g < PAIR_GROUPS; g++)
      groups.push_back(dte_ops::group_of('{dte_ops::load_op(FIRST_PC, a + 48'(16 * g)),
                                           dte_ops::load_op(NEIGHBOUR_PC, b + 48'(16 * g)),
                                           dte_ops::load_op(FIRST_NEXT_ROW_PC, a + 48'(16 * g + 8)),
                                           dte_ops::load_op(NEIGHBOUR_NEXT_ROW_PC, b + 48'(16 * g + 8))}));
  endfunction

  // Histogram update h[key[i]]++: key load at PC 0x0ffc (stride 4), bin load
  // at 0x1000 and bin store one row further on, 256 bins of 4 bytes, random
  // keys. The store conflicts with the load and repeats its address.
  function void histogram_groups(ref dte_group_t groups[$]);
    bit [47:0] keys;
    bit [47:0] bin_base;
    groups   = {};
    keys     = 48'h0000_0800_0000;
    bin_base = 48'h0000_0900_0000;
    for (int g = 0; g < HISTOGRAM_GROUPS; g++) begin
      bit [47:0] bin;
      bin = bin_base + 48'(4 * $urandom_range(0, 255));
      groups.push_back(dte_ops::group_of('{dte_ops::load_op(48'h0ffc, keys + 48'(4 * g), 3'd2),
                                           dte_ops::load_op(FIRST_PC, bin, 3'd2),
                                           dte_ops::store_op(FIRST_NEXT_ROW_PC, bin, 3'd2)}));
    end
  endfunction

  // Two alias pairs, on the heap and on the stack. Each pair is one entry,
  // so the later slot of a pair takes the holder's address as its base and
  // never the holder form. Slot order and kinds change at random, and the
  // holder of each pair keeps to its stride, so the entry's prediction holds
  // whichever PC reads it.
  function void alias_group_groups(ref dte_group_t groups[$]);
    bit [47:0] heap;
    bit [47:0] stack;
    groups = {};
    heap   = 48'h0000_0400_0000;
    stack  = 48'h7ffd_0000_0000;
    for (int g = 0; g < ALIAS_GROUPS; g++) begin
      bit [47:0] a;
      bit [47:0] y;
      bit [47:0] a_near;
      bit [47:0] y_near;
      a      = heap + 48'(8 * g);
      y      = stack - 48'(16 * g);
      a_near = a + 48'(8 * ($urandom_range(0, 12) - 6));
      y_near = y + 48'(8 * (($urandom_range(0, 9) == 0) ? $urandom_range(0, 400) - 200 : $urandom_range(0, 12) - 6));
      case ($urandom_range(0, 3))
        0: groups.push_back(dte_ops::group_of('{dte_ops::load_op(FIRST_PC, a), dte_ops::store_op(HEAP_ALIAS_PC, a_near),
                                                dte_ops::load_op(STACK_PC, y), dte_ops::store_op(STACK_ALIAS_PC, y_near)}));
        1: groups.push_back(dte_ops::group_of('{dte_ops::store_op(HEAP_ALIAS_PC, a), dte_ops::load_op(FIRST_PC, a_near),
                                                dte_ops::store_op(STACK_ALIAS_PC, y), dte_ops::load_op(STACK_PC, y_near)}));
        2: groups.push_back(dte_ops::group_of('{dte_ops::load_op(STACK_PC, y), dte_ops::load_op(FIRST_PC, a),
                                                dte_ops::load_op(STACK_ALIAS_PC, y_near), dte_ops::store_op(HEAP_ALIAS_PC, a_near)}));
        default: groups.push_back(dte_ops::group_of('{dte_ops::load_op(STACK_ALIAS_PC, y), dte_ops::store_op(STACK_PC, y_near),
                                                      dte_ops::load_op(FIRST_PC, a)}));
      endcase
    end
  endfunction

  task test_conflict();
    dte_group_t groups[$];
    string      order_name[2];
    string      order_tag[2];
    real        rate;
    real        lost_percent;

    watchdog_us = 200.0;
    power_up();
    exact      = 1'b1;
    order_name = '{"load then store", "store then load"};
    order_tag  = '{"load_first", "store_first"};

    for (int order = 0; order < 2; order++) begin
      restart_trace(trace_config(16'd0));
      tagged_phase($sformatf("conflict loop, %s", order_name[order]), {"conflict_loop_", order_tag[order]});
      phase_needs(1'b1, 1'b0, 1'b0);
      conflict_loop_groups(order, groups);
      offer_phase(groups);
    end

    restart_trace(trace_config(16'd0));
    tagged_phase("unrolled pair", "unrolled_pair");
    phase_needs(1'b1, 1'b1, 1'b0);
    unrolled_pair_groups(groups);
    offer_phase(groups);

    restart_trace(trace_config(16'd0));
    tagged_phase("histogram", "histogram");
    phase_needs(1'b1, 1'b1, 1'b0);
    histogram_groups(groups);
    offer_phase(groups);

    restart_trace(trace_config(16'd0));
    tagged_phase("alias group", "alias_group");
    phase_needs(1'b1, 1'b0, 1'b1);
    alias_group_groups(groups);
    offer_phase(groups);

    finish_run();

    for (int p = 0; p < 4; p++)
      exact_phase_checks(p, 4.0);
    exact_phase_checks(4, 0.0);
    for (int p = 0; p < 5; p++)
      case_report(p);
    raise_failures();
  endtask

  // ==========================================================================
  // Test: rate
  // ==========================================================================

  localparam int ALTERNATE_PCS    = 256;
  localparam int ALTERNATE_GROUPS = 3000;
  localparam int RELOAD_GROUPS    = 3000;

  // A loop of 256 load PCs, heap and stack in turn. Its first pass after
  // every sync is cold, and each tag miss takes the previous load, in the
  // other region, as base, so the loop overflows again after every resume.
  function void region_alternate_groups(ref dte_group_t groups[$]);
    loop_program loop;
    loop   = new();
    groups = {};
    for (int k = 0; k < ALTERNATE_PCS; k++)
      if (k % 2 == 0)
        loop.add(48'h0000_00e0_0000 + 48'(4 * k), 48'h0000_2000_0000 + 48'(k * 48'h1_0000), 8);
      else
        loop.add(48'h0000_00e0_0000 + 48'(4 * k), 48'h7ffe_ffff_0000 - 48'(k * 48'h100), -8);
    for (int g = 0; g < ALTERNATE_GROUPS; g++)
      groups.push_back(loop.group());
  endfunction

  // A heap walk at PC 0x1000 and a reload of one stack slot on its bank one
  // row further on. The reload's base is the heap load and the holder is
  // far too, so every group sends a long record.
  function void stack_reload_groups(ref dte_group_t groups[$]);
    groups = {};
    for (int g = 0; g < RELOAD_GROUPS; g++)
      groups.push_back(dte_ops::group_of('{dte_ops::load_op(FIRST_PC, 48'h0000_1000_0000 + 48'(8 * g)),
                                           dte_ops::load_op(FIRST_NEXT_ROW_PC, 48'h7fff_ffff_e010)}));
  endfunction

  // Both phases overflow, so each is checked against a replay of what the
  // stream carried and the loss is only measured
  task test_rate();
    dte_group_t   groups[$];
    byte unsigned replay[$];
    int           starts[$];
    real          rate;
    real          lost_percent;

    watchdog_us = 200.0;
    power_up();

    restart_trace(trace_config(16'd0));
    tagged_phase("heap and stack loads in turn", "region_alternate");
    region_alternate_groups(groups);
    offer_phase(groups);

    restart_trace(trace_config(16'd0));
    tagged_phase("stack slot reload", "stack_reload");
    phase_needs(1'b1, 1'b0, 1'b0);
    stack_reload_groups(groups);
    offer_phase(groups);

    finish_run();
    replay_stream(replay, starts);

    for (int p = 0; p < 2; p++) begin
      int difference;
      phase_report(p, rate, lost_percent);
      $display("FIGURE %s_lost_percent %0.1f", phase_tag[p], lost_percent);
      difference = phase_difference(p, replay, starts[p], (p + 1 < starts.size()) ? starts[p + 1] : replay.size());
      phase_check(difference < 0, $sformatf("%s: stream differs from the model's replay at byte %0d of the phase",
                                            phase_name[p], difference));
    end
    $display("rate: LOST_OPS %0d, %0d overflows", status_lost[status_lost.size() - 1],
             status_overflows[status_overflows.size() - 1]);
    for (int p = 0; p < 2; p++)
      case_report(p);
    raise_failures();
  endtask

  // ==========================================================================
  // Tests: frames across the ring port enable
  // ==========================================================================

  // A plan drives one ring item a cycle from the edge after it starts, so
  // item i is sampled at edge i + 1. Its ring resets fall on those edges.
  bit [8:0]  plan[$];
  int        plan_low_at[$];
  real       plan_low_ns[$];
  real       plan_length_ns[$];
  int        plan_enable[$];
  bit        plan_others        = 1'b0;
  bit [31:0] plan_registers[5];
  int        plan_results_first = 0;
  int        plan_drops_first   = 0;
  int        plan_bytes_first   = 0;
  int        plan_cases         = 0;
  int        plan_answered      = 0;
  int        plan_dropped       = 0;
  int        plan_dropped_bytes = 0;
  int        plan_changes       = 0;

  function bit [31:0] register_reset_value(int address);
    case (address)
      0:       return 32'h0000_0006;
      3:       return 32'h0000_0400;
      4:       return 32'h0000_0010;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function bit [31:0] writable_mask(int address);
    case (address)
      0:       return 32'h0000_0007;
      4:       return 32'h0000_007f;
      default: return 32'h0000_ffff;
    endcase
  endfunction

  function void plan_registers_reset();
    for (int address = 0; address < 5; address++)
      plan_registers[address] = register_reset_value(address);
  endfunction

  function bit [31:0] plan_value(bit [6:0] address);
    if (address < 5)
      return plan_registers[address];
    if (address == REG_IDENT)
      return IDENT_VALUE;
    if (address == REG_GEOMETRY)
      return GEOMETRY_VALUE;
    return 32'h0;
  endfunction

  // Random delay in steps of 10 ps
  function real phase_ns(real low, real high);
    return low + real'($urandom_range(0, int'((high - low) * 100.0))) / 100.0;
  endfunction

  // The simulator pads the shorter string of a conditional to the longer
  function string choose(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function string edge_name(int offset);
    if (offset == 0)
      return "E1";
    return $sformatf("E1%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Values differ from the reset value, and CTRL keeps ENABLE at 0. The loop
  // is a plain while, since a do-while in a function was seen to return 0 in
  // the simulator.
  function bit [31:0] fresh_data(int address);
    bit [31:0] data;
    data = 32'($urandom()) & ~32'(address == 0);
    while ((data & writable_mask(address)) == register_reset_value(address))
      data = 32'($urandom()) & ~32'(address == 0);
    return data;
  endfunction

  function bit [6:0] any_read_address();
    case ($urandom_range(0, 3))
      0:       return 7'($urandom_range(0, 4));
      1:       return REG_IDENT;
      2:       return REG_GEOMETRY;
      default: return 7'($urandom_range(10, 127));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Plan building
  // --------------------------------------------------------------------------

  function void plan_begin(bit others);
    plan.delete();
    plan_low_at.delete();
    plan_low_ns.delete();
    plan_length_ns.delete();
    plan_enable.delete();
    plan_others = others;
    plan_cases++;
  endfunction

  // rst_ring_n low from low_ns after edge low_at to high_ns after edge
  // high_at. The first edge that sees it high is high_at + 1, so E1 is edge
  // high_at + 4, which samples item high_at + 3. The function returns that
  // index.
  function int plan_reset(int low_at, real low_ns, int high_at, real high_ns);
    plan_low_at.push_back(low_at);
    plan_low_ns.push_back(low_ns);
    plan_length_ns.push_back(real'(high_at - low_at) * 10.0 + high_ns - low_ns);
    plan_enable.push_back(high_at + 3);
    return high_at + 3;
  endfunction

  function void plan_idle(int count);
    repeat (count)
      plan.push_back({1'b0, 8'($urandom())});
  endfunction

  function void plan_idle_until(int index);
    while (plan.size() < index)
      plan_idle(1);
  endfunction

  // Own writes every six bytes from item anchor on
  function void plan_strobe(int count, int anchor);
    for (int k = 0; k < count; k++) begin
      int       position;
      bit [7:0] value;
      position = plan.size() - anchor;
      value    = 8'($urandom());
      if (position >= 0 && position % 6 == 0)
        value = 8'h00;
      else if (position >= 0 && position % 6 == 1)
        value = {1'b1, 7'($urandom_range(1, 3))};
      plan.push_back({1'b1, value});
    end
  endfunction

  // Own access, with an optional write inside
  function void plan_access(bit write, bit [6:0] address, bit [31:0] data, int inner_at = -1,
                            bit [6:0] inner_address = 7'h0, bit [31:0] inner_data = 32'h0);
    bit [7:0] frame_bytes[$];
    frame_bytes = '{8'h00, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    if (inner_at >= 0) begin
      while (frame_bytes.size() < inner_at + 6)
        frame_bytes.push_back(8'($urandom()));
      frame_bytes[inner_at]     = 8'h00;
      frame_bytes[inner_at + 1] = {1'b1, inner_address};
      for (int k = 0; k < 4; k++)
        frame_bytes[inner_at + 2 + k] = inner_data[8*k +: 8];
    end
    foreach (frame_bytes[k])
      plan.push_back({1'b1, frame_bytes[k]});
  endfunction

  // Write, read back, read IDENT
  function void plan_probes(int gap);
    bit [6:0]  address;
    bit [31:0] data;
    address = 7'($urandom_range(1, 4));
    data    = fresh_data(address);
    plan_idle(gap);
    plan_access(1'b1, address, data);
    plan_idle(1);
    plan_access(1'b0, address, 32'($urandom()));
    plan_idle(2);
    plan_access(1'b0, REG_IDENT, 32'($urandom()));
    plan_idle(3);
  endfunction

  // --------------------------------------------------------------------------
  // Plan running and checking
  // --------------------------------------------------------------------------

  function bit plan_disabled(int index);
    foreach (plan_low_at[k])
      if (index >= plan_low_at[k] && index < plan_enable[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Frames taken and dropped by section 2.1
  function void plan_expect(ref int starts[$], ref int lengths[$], output int drops, output int dropped_bytes);
    bit dropping;
    bit disabled_before;
    int open;
    dropping        = 1'b0;
    disabled_before = 1'b0;
    open            = -1;
    drops           = 0;
    dropped_bytes   = 0;
    for (int i = 0; i < plan.size(); i++) begin
      bit strobe;
      bit disabled;
      strobe   = plan[i][8];
      disabled = plan_disabled(i);
      if (disabled) begin
        open     = -1;
        dropping = strobe;
      end else begin
        if (disabled_before && dropping)
          drops++;
        if (dropping) begin
          dropping = strobe;
          if (strobe)
            dropped_bytes++;
        end else if (strobe && open < 0) begin
          open = i;
        end else if (!strobe && open >= 0) begin
          starts.push_back(open);
          lengths.push_back(i - open);
          open = -1;
        end
      end
      disabled_before = disabled;
    end
  endfunction

  task plan_drive();
    bit [8:0] saved[$];
    longint   start;
    plan_results_first = ring_results.size();
    plan_drops_first   = ring_drop_frames;
    plan_bytes_first   = ring_drop_bytes;
    @(posedge pins.clk_ring);
    start      = ring_samples;
    ring_queue = plan;
    foreach (plan_low_at[k]) begin
      while (ring_samples - start < plan_low_at[k])
        @(posedge pins.clk_ring);
      #(plan_low_ns[k]);
      saved = ring_queue;
      ring_reset_begin();
      ring_queue = saved;
      if (plan_others) begin
        pins.rst_core_n = 1'b0;
        pins.rst_atb_n  = 1'b0;
        #(8 * core_ps / 1000.0);
        pins.rst_core_n = 1'b1;
        pins.rst_atb_n  = 1'b1;
        #(plan_length_ns[k] - 8 * core_ps / 1000.0);
      end else begin
        #(plan_length_ns[k]);
      end
      pins.rst_ring_n = 1'b1;
      if (ring_samples - start + 3 != plan_enable[k])
        fail($sformatf("ring reset %0d released before edge %0d, planned before edge %0d", k,
                       ring_samples - start + 1, plan_enable[k] - 2));
    end
    while (ring_queue.size() > 0)
      @(posedge pins.clk_ring);
    ring_wait(4);
    if (plan_enable.size() > 0 && ring_enable_sample != start + plan_enable[plan_enable.size() - 1] + 1)
      fail("bench took its first byte after the last ring reset off the planned edge");
  endtask

  // Answers against the plan
  function void plan_check(string name);
    int           starts[$];
    int           lengths[$];
    int           found[$];
    int           drops;
    int           dropped_bytes;
    int           reset_next;
    ring_result_t result;
    plan_expect(starts, lengths, drops, dropped_bytes);
    for (int k = plan_results_first; k < ring_results.size(); k++)
      if (ring_results[k].length >= 0)
        found.push_back(k);
    if (found.size() != starts.size())
      fail($sformatf("%s: %0d frames came back, %0d expected", name, found.size(), starts.size()));
    if (ring_drop_frames - plan_drops_first != drops || ring_drop_bytes - plan_bytes_first != dropped_bytes)
      fail($sformatf("%s: bench dropped %0d frames of %0d bytes, planned %0d of %0d", name,
                     ring_drop_frames - plan_drops_first, ring_drop_bytes - plan_bytes_first, drops, dropped_bytes));
    reset_next = 0;
    foreach (starts[f]) begin
      bit        own;
      bit [7:0]  command;
      bit [31:0] data;
      while (reset_next < plan_low_at.size() && plan_low_at[reset_next] < starts[f]) begin
        plan_registers_reset();
        reset_next++;
      end
      own     = plan[starts[f]][7:0] == 8'h00 && lengths[f] >= 6;
      command = plan[starts[f] + 1][7:0];
      data    = {plan[starts[f] + 5][7:0], plan[starts[f] + 4][7:0], plan[starts[f] + 3][7:0], plan[starts[f] + 2][7:0]};
      // After a missing or extra frame the answers are not compared in order
      if (found.size() == starts.size()) begin
        result = ring_results[found[f]];
        if (result.length != lengths[f] || result.own != own)
          fail($sformatf("%s: frame at item %0d came back with %0d bytes, own %0d, sent %0d bytes", name,
                         starts[f], result.length, result.own, lengths[f]));
        else if (own && (result.write != command[7] || result.address != command[6:0]))
          fail($sformatf("%s: frame at item %0d taken as command 0x%02x, sent 0x%02x", name, starts[f],
                         {result.write, result.address}, command));
        else if (own && !command[7] && result.data_out !== plan_value(command[6:0]))
          fail($sformatf("%s: read of 0x%02x answered 0x%08x, expected 0x%08x", name, command[6:0],
                         result.data_out, plan_value(command[6:0])));
        else if (own && command[7] && result.data_out !== data)
          fail($sformatf("%s: write of 0x%02x left with data 0x%08x, sent 0x%08x", name, command[6:0],
                         result.data_out, data));
      end
      if (own && command[7] && command[6:0] < 5 && plan_registers[command[6:0]] != (data & writable_mask(command[6:0])))
        plan_changes++;
      if (own && command[7] && command[6:0] < 5)
        plan_registers[command[6:0]] = data & writable_mask(command[6:0]);
    end
    while (reset_next < plan_low_at.size()) begin
      plan_registers_reset();
      reset_next++;
    end
    plan_answered      += starts.size();
    plan_dropped       += drops;
    plan_dropped_bytes += dropped_bytes;
  endfunction

  // Writable registers over the ring
  task plan_readback(string name);
    bit [31:0] value;
    for (int address = 0; address < 5; address++) begin
      if (register_value(7'(address)) != plan_registers[address])
        fail($sformatf("%s: bench model holds 0x%08x at 0x%02x, plan 0x%08x", name,
                       register_value(7'(address)), address, plan_registers[address]));
      ring_read(7'(address), value);
      if (value !== plan_registers[address])
        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", name, address, value,
                       plan_registers[address]));
    end
  endtask

  task plan_finish(string name);
    plan_drive();
    plan_check(name);
    plan_readback(name);
  endtask

  // Counts restart, since a run may hold several frame tests
  task frame_start();
    watchdog_us        = test_start_us + 400.0;
    plan_cases         = 0;
    plan_answered      = 0;
    plan_dropped       = 0;
    plan_dropped_bytes = 0;
    plan_changes       = 0;
    power_up();
    ring_strict = 1'b1;
    plan_registers_reset();
  endtask

  // Runs that tested nothing fail
  task frame_summary(int least_drops);
    $display("FRAMES test=%s cases=%0d answered=%0d dropped=%0d dropped_bytes=%0d register_changes=%0d", running_test,
             plan_cases, plan_answered, plan_dropped, plan_dropped_bytes, plan_changes);
    if (plan_dropped < least_drops)
      fail($sformatf("%0d frames dropped at an enable, at least %0d planned", plan_dropped, least_drops));
    if (plan_changes < plan_cases / 2)
      fail($sformatf("writes changed a register %0d times in %0d cases", plan_changes, plan_cases));
  endtask

  // --------------------------------------------------------------------------
  // Test: frame_straddle
  // --------------------------------------------------------------------------

  // Byte 0 at E1 plus offset
  task straddle_case(int offset, bit write, bit inner);
    string     name;
    int        enable;
    bit [6:0]  address;
    bit [6:0]  inner_address;
    bit [31:0] data;
    name = $sformatf("%s with byte 0 at %s%s", choose(write, "write", "read"), edge_name(offset),
                     choose(inner, " and a write inside", ""));
    plan_begin(1'b0);
    enable = plan_reset(2, phase_ns(1.0, 8.0), 8, phase_ns(1.0, 8.5));
    plan_idle_until(enable + offset);
    address       = write ? 7'($urandom_range(0, 4)) : any_read_address();
    data          = write ? fresh_data(address) : 32'($urandom());
    inner_address = 7'($urandom_range(1, 3));
    if (inner_address == address)
      inner_address = 7'(address % 3 + 1);
    if (inner)
      plan_access(write, address, data, offset < 0 ? -offset : 6, inner_address, fresh_data(inner_address));
    else
      plan_access(write, address, data);
    plan_idle($urandom_range(1, 3));
    plan_access(1'b0, inner ? inner_address : (address < 5 ? address : REG_GEOMETRY), 32'($urandom()));
    plan_probes(2);
    plan_finish(name);
  endtask

  task test_frame_straddle();
    frame_start();
    for (int offset = -8; offset <= 4; offset++)
      for (int write = 0; write < 2; write++)
        for (int inner = 0; inner < 2; inner++)
          straddle_case(offset, 1'(write), 1'(inner));
    frame_summary(28);
  endtask

  // --------------------------------------------------------------------------
  // Test: frame_strobe
  // --------------------------------------------------------------------------

  // Strobe held across the enable
  task held_case(int held, int first, bit minimum);
    int  enable;
    real low_ns;
    plan_begin(1'b0);
    low_ns = phase_ns(1.0, 8.0);
    if (minimum)
      enable = plan_reset(4, low_ns, 8, low_ns);
    else
      enable = plan_reset(4, phase_ns(1.0, 8.0), 4 + $urandom_range(4, 9), phase_ns(1.0, 8.5));
    if (first < 0)
      first = $urandom_range(4, enable - 1);
    plan_idle_until(first);
    plan_strobe(enable - first, first);
    plan_strobe(held, enable);

    // A frame for a later node is dropped alike
    if (held % 2 == 0)
      plan[first] = {1'b1, 8'($urandom_range(1, 255))};
    plan_probes(1 + held % 3);
    plan_finish($sformatf("strobe from item %0d held to %s", first, edge_name(held)));
  endtask

  task test_frame_strobe();
    frame_start();

    // Held across the enable, released up to 14 cycles after E1
    for (int held = 0; held <= 14; held++)
      held_case(held, (held % 3 == 0) ? 1 : -1, held % 2 == 1);

    // Stuck high for hundreds of cycles
    held_case($urandom_range(300, 500), 1, 1'b1);
    held_case($urandom_range(300, 500), -1, 1'b0);
    held_case($urandom_range(300, 500), 6, 1'b1);
    frame_summary(18);
  endtask

  // --------------------------------------------------------------------------
  // Test: frame_reset
  // --------------------------------------------------------------------------

  // Minimum resets and a straddling frame
  task reset_case(int offset, bit write, bit others);
    string     name;
    int        enable;
    real       low_ns;
    bit        inner;
    bit [6:0]  address;
    bit [6:0]  inner_address;
    bit [31:0] data;
    inner = 1'($urandom());
    name  = $sformatf("%s with byte 0 at %s%s, minimum ring reset%s", choose(write, "write", "read"),
                      edge_name(offset), choose(inner, " and a write inside", ""),
                      choose(others, " with core and trace resets", ""));
    plan_begin(others);
    low_ns = phase_ns(1.0, 8.0);
    enable = plan_reset(5, low_ns, 9, low_ns);
    plan_idle_until(enable + offset);
    address       = write ? 7'($urandom_range(0, 4)) : any_read_address();
    data          = write ? fresh_data(address) : 32'($urandom());
    inner_address = 7'(address % 3 + 1);
    if (inner)
      plan_access(write, address, data, offset < 0 ? -offset : 6, inner_address, fresh_data(inner_address));
    else
      plan_access(write, address, data);
    plan_probes($urandom_range(1, 3));
    plan_finish(name);
  endtask

  // Second reset while dropping
  task second_case(int offset, bit others);
    int  enable;
    int  second_at;
    int  second_enable;
    int  first;
    real low_ns;
    plan_begin(others);
    low_ns        = phase_ns(1.0, 8.0);
    enable        = plan_reset(3, low_ns, 7, low_ns);
    second_at     = enable + $urandom_range(1, 5);
    low_ns        = phase_ns(1.0, 8.0);
    second_enable = plan_reset(second_at, low_ns, second_at + 4, low_ns);
    first         = enable - $urandom_range(1, 4);
    plan_idle_until(first);
    plan_strobe(second_at - first, enable);
    plan_strobe(second_enable + offset + 1 - second_at, second_enable);
    plan_probes($urandom_range(1, 2));
    plan_finish($sformatf("second reset at %s while dropping, frame to %s of the second%s",
                          edge_name(second_at - enable), edge_name(offset), choose(others, ", all resets", "")));
  endtask

  task test_frame_reset();
    frame_start();

    // Ring reset alone
    for (int offset = -10; offset <= 3; offset++)
      for (int write = 0; write < 2; write++)
        reset_case(offset, 1'(write), 1'b0);

    // With the core and trace resets
    for (int offset = -10; offset <= 3; offset++)
      for (int write = 0; write < 2; write++)
        reset_case(offset, 1'(write), 1'b1);

    // Second ring reset while a frame is being dropped
    for (int offset = -8; offset <= 3; offset++)
      second_case(offset, offset % 3 == 0);
    frame_summary(36);
  endtask

  // --------------------------------------------------------------------------
  // Test: frame_first
  // --------------------------------------------------------------------------

  // Access with byte 0 at E1
  task first_case(int length_kind, int prelude, bit write);
    string     names[4];
    int        enable;
    real       low_ns;
    bit [6:0]  address;
    bit [31:0] data;
    names = '{"idle", "a frame ending at E1-2", "strobe noise", "a frame cut by the reset"};
    plan_begin(length_kind == 2);
    low_ns = phase_ns(0.5, 9.0);
    if (length_kind == 1)
      enable = plan_reset(3, low_ns, 3 + $urandom_range(5, 12), phase_ns(0.5, 9.0));
    else
      enable = plan_reset(3, low_ns, 7, low_ns);
    case (prelude)
      1: begin
        plan_idle_until(enable - 7);
        plan_access(1'b0, any_read_address(), 32'($urandom()));
      end
      2: begin
        plan_idle_until(3);
        while (plan.size() < enable - 1)
          plan.push_back({1'($urandom()), 8'($urandom())});
      end
      3: begin
        plan_idle_until(1);
        plan_strobe(enable - 2, 1);
      end
      default: ;
    endcase
    plan_idle_until(enable);
    address = write ? 7'($urandom_range(0, 4)) : any_read_address();
    data    = write ? fresh_data(address) : 32'($urandom());
    plan_access(write, address, data);
    plan_probes($urandom_range(1, 2));
    plan_finish($sformatf("%s with byte 0 at E1 after %s", choose(write, "write", "read"), names[prelude]));
  endtask

  task test_frame_first();
    frame_start();
    for (int length_kind = 0; length_kind < 3; length_kind++)
      for (int prelude = 0; prelude < 4; prelude++)
        for (int write = 0; write < 2; write++)
          first_case(length_kind, prelude, 1'(write));
    frame_summary(0);
  endtask

  // ==========================================================================
  // Further tests in the same run
  // ==========================================================================

  // +then=NAME[,NAME] runs frame tests after the run's own test, each with
  // $urandom reseeded from +then_seed, and the verdict covers them all
  string further_names[$];

  function void split_names(string text, ref string names[$]);
    string name;
    name = "";
    for (int k = 0; k < text.len(); k++)
      if (text[k] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(text[k])};
      end
    names.push_back(name);
  endfunction

  function bit further_known(string name);
    case (name)
      "frame_straddle", "frame_strobe", "frame_reset", "frame_first": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // The earlier test has made all its checks when it returns, so checks go
  // off before its processes are stopped. The bench state it leaves is set
  // back to that of time 0, and the block is held in reset for six ring
  // cycles, longer than any minimum, before the next test's power-up.
  task further_clear();
    checks_on = 1'b0;
    disable fork;

    // Commit and ATB sides
    traffic_on      = 1'b0;
    status_reading  = 1'b0;
    status_busy     = 1'b0;
    core_queue.delete();
    exact           = 1'b0;
    optional_offers = 1'b0;
    ready_percent   = 100;
    ready_hold_low  = 1'b0;
    flush_active    = 1'b0;
    flush_first     = 1'b0;
    flush_need      = -1;
    hold_pending    = 1'b0;
    afready_before  = 1'b0;
    beat_window     = 1'b0;
    cut_watch       = -1;

    // Ring monitor
    ring_queue.delete();
    ring_pending_open   = 1'b0;
    ring_in_pos         = -1;
    ring_prev_frame     = 1'b0;
    ring_expect_frame   = 1'b0;
    ring_expect_check   = 1'b0;
    ring_expect_capture = -1;
    ring_expect_silent  = 1'b0;
    ring_out_before     = 1'b0;
    ring_strict         = 1'b0;
    ring_dropping       = 1'b0;
    ring_drop_out       = 1'b0;
    ring_quiet_out      = 1'b0;

    // Block in reset
    pins.rst_core_n = 1'b0;
    pins.rst_atb_n  = 1'b0;
    pins.rst_ring_n = 1'b0;
    ring_wait(6);
  endtask

  task run_further();
    string text;
    int    then_seed;
    bit    have_names;
    bit    have_seed;
    have_names = $value$plusargs("then=%s", text);
    have_seed  = $value$plusargs("then_seed=%d", then_seed);
    if (!have_names && !have_seed)
      return;
    if (!have_names || !have_seed) begin
      fail("+then and +then_seed must be given together");
      return;
    end
    split_names(text, further_names);
    foreach (further_names[k])
      if (!further_known(further_names[k])) begin
        fail($sformatf("+then names \"%s\", which is no frame test", further_names[k]));
        return;
      end

    foreach (further_names[k]) begin
      int errors_before;
      errors_before = errors;
      running_test  = further_names[k];
      test_start_us = $realtime / 1000.0;
      watchdog_us   = test_start_us + 400.0;
      further_clear();
      seed = then_seed;
      void'($urandom(then_seed));
      $display("FURTHER test=%s seed=%0d from %0.3f us", running_test, then_seed, test_start_us);
      case (running_test)
        "frame_straddle": test_frame_straddle();
        "frame_strobe":   test_frame_strobe();
        "frame_reset":    test_frame_reset();
        "frame_first":    test_frame_first();
      endcase
      $display("FURTHER test=%s seed=%0d errors=%0d", running_test, then_seed, errors - errors_before);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function new(virtual kaval_dte_tb_pins pins, string test_name, int seed, real period_ns);
    this.pins      = pins;
    this.test_name = test_name;
    this.seed      = seed;
    this.period_ns = period_ns;
    core_ps        = int'(period_ns * 1000.0 + 0.5);
    quarter_ps     = core_ps / 4;
    half_ps        = core_ps / 2;
    encoder        = new(BANKS);
    registers_reset();
    cfg_core       = dte_reset_config();
    allow_only(7'h10);
  endfunction

  task run();
    running_test = test_name;
    case (test_name)
      "model":            test_model();
      "workload":         test_workload();
      "sync":             test_sync();
      "overflow":         test_overflow();
      "table":            test_table();
      "config":           test_config();
      "reset_alone":      test_reset_alone();
      "reset_min":        test_reset_min();
      "conflict":         test_conflict();
      "rate":             test_rate();
      "frame_straddle":   test_frame_straddle();
      "frame_strobe":     test_frame_strobe();
      "frame_reset":      test_frame_reset();
      "frame_first":      test_frame_first();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    run_further();
    // The simulator's exit code follows $error, not the printed verdict
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("test %s failed with %0d errors", test_name, errors);
    end
  endtask

endclass

// ============================================================================
// Top
// ============================================================================

// The design file of each level gives the bench the count it builds the
// block with
`ifndef KAVAL_DTE_BANKS
`define KAVAL_DTE_BANKS 7
`endif

module kaval_dte_tb;

  // The block's NUM_BANKS as built (Kaval-DTE interface, section 4.2). The
  // bench may neither set nor read the design's parameter, because the
  // same bench runs on netlists. The encoder model, the stimulus and the
  // check of GEOMETRY take this one, and the decoder takes the count that
  // GEOMETRY reads.
  localparam int NUM_BANKS = `KAVAL_DTE_BANKS;

  kaval_dte_tb_pins                    pins ();
  kaval_dte_bench #(.BANKS(NUM_BANKS))  bench;

  // The design's inputs are copies of the pins. With line coverage on, the
  // simulator was seen never to re-evaluate design logic that reads a pin
  // the class writes through the virtual interface. The clock loops copy
  // the pins after each drive step, and the resets and test_mode, which
  // change between clock edges, pass through edge-triggered copies, whose
  // events are found by comparing values.
  logic [3:0]   cmt_valid     = '0;
  logic [191:0] cmt_pc        = '0;
  logic [191:0] cmt_addr      = '0;
  logic [11:0]  cmt_size      = '0;
  logic [3:0]   cmt_store     = '0;
  logic [15:0]  cmt_ctx       = '0;
  logic         atb_ready     = 1'b0;
  logic         atb_afvalid   = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_frame = 1'b0;
  logic         rst_core_pin  = 1'b0;
  logic         rst_atb_pin   = 1'b0;
  logic         rst_ring_pin  = 1'b0;
  logic         test_mode_pin = 1'b0;

  always @(posedge pins.test_mode or negedge pins.test_mode)
    test_mode_pin = pins.test_mode;

  always @(posedge pins.rst_core_n or negedge pins.rst_core_n)
    rst_core_pin = pins.rst_core_n;

  always @(posedge pins.rst_atb_n or negedge pins.rst_atb_n)
    rst_atb_pin = pins.rst_atb_n;

  always @(posedge pins.rst_ring_n or negedge pins.rst_ring_n)
    rst_ring_pin = pins.rst_ring_n;

  kaval_dte dut (
    .clk_core       (pins.clk_core),
    .rst_core_n     (rst_core_pin),
    .cmt_valid      (cmt_valid),
    .cmt_pc         (cmt_pc),
    .cmt_addr       (cmt_addr),
    .cmt_size       (cmt_size),
    .cmt_store      (cmt_store),
    .cmt_ctx        (cmt_ctx),
    .clk_atb        (pins.clk_atb),
    .rst_atb_n      (rst_atb_pin),
    .atb_data       (pins.atb_data),
    .atb_bytes      (pins.atb_bytes),
    .atb_id         (pins.atb_id),
    .atb_valid      (pins.atb_valid),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid),
    .atb_afready    (pins.atb_afready),
    .clk_ring       (pins.clk_ring),
    .rst_ring_n     (rst_ring_pin),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (pins.ring_out_data),
    .ring_out_frame (pins.ring_out_frame),
    .scan_clk       (pins.scan_clk),
    .test_mode      (test_mode_pin),
    .scan_en        (pins.scan_en),
    .scan_in        (pins.scan_in),
    .scan_out       (pins.scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_ready = 1'b0;

  // Both clocks change in one step at a common edge, so no race between them
  initial begin : core_and_trace_clocks
    bit atb_high;
    atb_high = 1'b0;
    wait (clocks_ready);
    forever begin
      atb_high = !atb_high;
      pins.clk_core = 1'b1;
      pins.clk_atb  = atb_high;
      #(bench.quarter_ps / 1000.0);
      bench.drive_core();
      cmt_valid = pins.cmt_valid;
      cmt_pc    = pins.cmt_pc;
      cmt_addr  = pins.cmt_addr;
      cmt_size  = pins.cmt_size;
      cmt_store = pins.cmt_store;
      cmt_ctx   = pins.cmt_ctx;
      if (atb_high) begin
        bench.drive_atb();
        atb_ready   = pins.atb_ready;
        atb_afvalid = pins.atb_afvalid;
      end
      #((bench.half_ps - bench.quarter_ps) / 1000.0);
      pins.clk_core = 1'b0;
      #((bench.core_ps - bench.half_ps - 50) / 1000.0);
      bench.sample_core();
      if (!atb_high)
        bench.sample_atb();
      #(50 / 1000.0);
    end
  end

  // The ring period wanders by up to 40 ps per cycle, so ring phases sweep
  initial begin : ring_clock
    wait (clocks_ready);
    #(3.217);
    forever begin
      int period_ps;
      period_ps = 10000 + int'($urandom_range(0, 80)) - 40;
      pins.clk_ring  = 1'b1;
      #(2.5);
      bench.drive_ring();
      ring_in_frame = pins.ring_in_frame;
      ring_in_data  = pins.ring_in_data;
      #((period_ps / 2 - 2500) / 1000.0);
      pins.clk_ring = 1'b0;
      #((period_ps - period_ps / 2 - 50) / 1000.0);
      bench.sample_ring();
      #(0.05);
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string test_name;
    int    seed;
    real   period_ns;
    test_name = "workload";
    seed      = 1;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    bench        = new(pins, test_name, seed, period_ns);
    clocks_ready = 1'b1;
    bench.run();
    $finish;
  end

  // Each test sets its own limit once it starts
  initial begin : watchdog
    #1;
    wait (clocks_ready);
    while ($realtime < bench.watchdog_us * 1000.0)
      #(1000.0);
    $display("watchdog expired in test %s", bench.test_name);
    if (bench.running_test != bench.test_name)
      $display("watchdog expired in further test %s", bench.running_test);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
