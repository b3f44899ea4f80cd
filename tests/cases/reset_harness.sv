// ============================================================================
// reset_harness.sv
// Both cells on one ring for the reset benches
// ============================================================================

`timescale 1ns/1ps

import dte_model_pkg::*;

module reset_harness;

  localparam int        CELLS             = 2;
  localparam real       CORE_NS           = 1.0;
  localparam real       RING_HALF_NS      = 5.0;
  localparam bit [6:0]  REG_CTRL          = 7'h00;
  localparam bit [6:0]  REG_SYNC_INTERVAL = 7'h03;
  localparam bit [6:0]  REG_ATB_ID        = 7'h04;
  localparam bit [6:0]  REG_IDENT         = 7'h08;
  localparam bit [31:0] IDENT_VALUE       = 32'h4B445445;
  localparam bit [31:0] CTRL_TRACE        = 32'h7;
  localparam bit [31:0] CTRL_STOPPED      = 32'h6;
  localparam bit [6:0]  RESET_ATB_ID      = 7'h10;
  localparam bit [15:0] TRAFFIC_CTX       = 16'h0a05;
  localparam int        CONFIG_SETTLE     = 30;
  localparam int        RING_WAKE_EDGES   = 6;
  localparam int        BODY              = 12;
  localparam int        SHOWN_LIMIT       = 12;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_LIGHT,
    TRAFFIC_HEAVY
  } traffic_t;

  // A core reset still lets out the beat offered at the first clk_atb edge
  // that sees it (interface, section 3.1)
  typedef enum int {
    QUIET_OFF,
    QUIET_EDGE,
    QUIET_HELD,
    QUIET_SHUT
  } quiet_t;

  string    cell_name [CELLS] = '{"kaval_dte", "kaval_dte_b12"};
  bit [7:0] cell_hop  [CELLS] = '{8'h00, 8'h01};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_atb  = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_atb_n;
  logic         rst_ring_n;

  // One commit bus drives both cells
  logic [3:0]   cmt_valid = '0;
  logic [191:0] cmt_pc    = '0;
  logic [191:0] cmt_addr  = '0;
  logic [11:0]  cmt_size  = '0;
  logic [3:0]   cmt_store = '0;
  logic [15:0]  cmt_ctx   = '0;

  logic         atb_ready = 1'b1;
  logic         atb_afvalid [CELLS] = '{default: 1'b0};
  logic [63:0]  atb_data    [CELLS];
  logic [2:0]   atb_bytes   [CELLS];
  logic [6:0]   atb_id      [CELLS];
  logic         atb_valid   [CELLS];
  logic         atb_afready [CELLS];
  logic [7:0]   scan_out    [CELLS];

  logic [7:0]   ring_host_data  = '0;
  logic         ring_host_frame = 1'b0;
  logic [7:0]   ring_mid_data;
  logic         ring_mid_frame;
  logic [7:0]   ring_back_data;
  logic         ring_back_frame;

  // ==========================================================================
  // Cells
  // ==========================================================================

  // Ring order: host, kaval_dte at hop 0, kaval_dte_b12 at hop 1
  kaval_dte u_seven (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmt_valid      (cmt_valid),
    .cmt_pc         (cmt_pc),
    .cmt_addr       (cmt_addr),
    .cmt_size       (cmt_size),
    .cmt_store      (cmt_store),
    .cmt_ctx        (cmt_ctx),
    .clk_atb        (clk_atb),
    .rst_atb_n      (rst_atb_n),
    .atb_data       (atb_data[0]),
    .atb_bytes      (atb_bytes[0]),
    .atb_id         (atb_id[0]),
    .atb_valid      (atb_valid[0]),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid[0]),
    .atb_afready    (atb_afready[0]),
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
    .scan_out       (scan_out[0])
  );

  kaval_dte_b12 u_twelve (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmt_valid      (cmt_valid),
    .cmt_pc         (cmt_pc),
    .cmt_addr       (cmt_addr),
    .cmt_size       (cmt_size),
    .cmt_store      (cmt_store),
    .cmt_ctx        (cmt_ctx),
    .clk_atb        (clk_atb),
    .rst_atb_n      (rst_atb_n),
    .atb_data       (atb_data[1]),
    .atb_bytes      (atb_bytes[1]),
    .atb_id         (atb_id[1]),
    .atb_valid      (atb_valid[1]),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid[1]),
    .atb_afready    (atb_afready[1]),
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
    .scan_out       (scan_out[1])
  );

  // ==========================================================================
  // Findings
  // ==========================================================================

  string round_text = "power-up";
  int    errors      [CELLS] = '{default: 0};
  string first_error [CELLS] = '{default: ""};
  int    shown       [CELLS] = '{default: 0};

  function automatic void fail(int c, string text);
    string where;
    where = $sformatf("%s, %s, at %0.2f ns", text, round_text, $realtime);
    errors[c]++;
    if (first_error[c] == "")
      first_error[c] = where;
    if (shown[c] < SHOWN_LIMIT) begin
      shown[c]++;
      $display("[%0.2f ns] ERROR %s: %s", $realtime, cell_name[c], where);
    end
  endfunction

  // ==========================================================================
  // Commit traffic
  // ==========================================================================

  // Light: twelve strided loads in distinct banks; heavy: four random loads
  traffic_t  traffic   = TRAFFIC_OFF;
  bit [47:0] body_pc   [BODY];
  bit [47:0] body_addr [BODY];
  int        body_next = 0;
  int        light_gap = 0;

  initial
    for (int j = 0; j < BODY; j++) begin
      body_pc[j]   = 48'h0000_0040_0000 | (48'(32'h100 + j) << 2);
      body_addr[j] = 48'h0000_1000_0000 + 48'(j * 32'h1000);
    end

  function automatic void traffic_light();
    light_gap = 0;
    traffic   = TRAFFIC_LIGHT;
  endfunction

  function automatic void traffic_heavy();
    traffic = TRAFFIC_HEAVY;
  endfunction

  function automatic void traffic_off();
    traffic = TRAFFIC_OFF;
  endfunction

  function automatic bit [47:0] random48();
    return {16'($urandom()), 32'($urandom())};
  endfunction

  function automatic void drive_core();
    for (int i = 0; i < 4; i++) begin
      cmt_valid[i]         = 1'b0;
      cmt_store[i]         = 1'($urandom());
      cmt_size[3*i +: 3]   = 3'($urandom());
      cmt_pc[48*i +: 48]   = random48();
      cmt_addr[48*i +: 48] = random48();
    end
    cmt_ctx = TRAFFIC_CTX;

    case (traffic)
      TRAFFIC_LIGHT: begin
        if (light_gap > 0) begin
          light_gap--;
        end else begin
          int count;
          count = $urandom_range(1, 4);
          for (int i = 0; i < count; i++) begin
            cmt_valid[i]         = 1'b1;
            cmt_store[i]         = 1'b0;
            cmt_size[3*i +: 3]   = 3'd3;
            cmt_pc[48*i +: 48]   = body_pc[body_next];
            cmt_addr[48*i +: 48] = body_addr[body_next];
            body_addr[body_next] = body_addr[body_next] + 48'd8;
            body_next            = (body_next + 1) % BODY;
          end
          light_gap = $urandom_range(0, 2);
        end
      end
      TRAFFIC_HEAVY: begin
        for (int i = 0; i < 4; i++) begin
          cmt_valid[i]       = 1'b1;
          cmt_store[i]       = 1'b0;
          cmt_size[3*i +: 3] = 3'd3;
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // ATB ports
  // ==========================================================================

  byte unsigned stream         [CELLS][$];
  int           beats          [CELLS] = '{default: 0};
  bit [6:0]     expected_id    [CELLS] = '{default: RESET_ATB_ID};
  bit           id_checked     [CELLS] = '{default: 1'b0};
  quiet_t       quiet          [CELLS] = '{default: QUIET_OFF};
  string        quiet_reason   [CELLS] = '{default: ""};
  int           held_beats     [CELLS] = '{default: 0};
  int           quiet_beats    [CELLS] = '{default: 0};
  int           window_beats   [CELLS] = '{default: 0};
  bit           hold_pending   [CELLS] = '{default: 1'b0};
  logic [63:0]  hold_data      [CELLS];
  logic [2:0]   hold_bytes     [CELLS];
  logic [6:0]   hold_id        [CELLS];
  bit           flush_active   [CELLS] = '{default: 1'b0};
  int           flushes_done   [CELLS] = '{default: 0};
  bit           afready_before [CELLS] = '{default: 1'b0};
  bit           atb_reset_seen = 1'b0;

  // A beat held across an ATB reset is gone
  always @(negedge rst_atb_n)
    atb_reset_seen = 1'b1;

  // atb_ready follows ready_wanted a quarter period after a clk_atb edge.
  // Changed on the edge itself, it would race the cell's flops.
  bit ready_wanted = 1'b1;

  function automatic void drive_atb();
    atb_ready = ready_wanted;
    foreach (atb_afvalid[c])
      atb_afvalid[c] = flush_active[c];
  endfunction

  // Quiet window
  function automatic void start_quiet(int c, string reason);
    quiet[c]        = QUIET_EDGE;
    quiet_reason[c] = reason;
    window_beats[c] = 0;
  endfunction

  function automatic void end_quiet(int c);
    if (window_beats[c] > 1)
      $display("[%0.2f ns] %s: %0d beats in the window, %s", $realtime, cell_name[c], window_beats[c], round_text);
    quiet[c] = QUIET_OFF;
  endfunction

  function automatic void sample_atb(int c);
    logic valid;
    valid = atb_valid[c];

    // Reset and hold rules
    if (atb_reset_seen || rst_atb_n !== 1'b1)
      hold_pending[c] = 1'b0;
    if (rst_atb_n === 1'b0 && valid !== 1'b0)
      fail(c, "atb_valid not 0 while rst_atb_n is low");
    if (hold_pending[c]) begin
      if (valid !== 1'b1)
        fail(c, "atb_valid dropped before atb_ready");
      else if (atb_data[c] !== hold_data[c] || atb_bytes[c] !== hold_bytes[c] || atb_id[c] !== hold_id[c])
        fail(c, "ATB beat changed before atb_ready");
    end

    // Flush answer
    if (atb_afready[c] === 1'b1) begin
      if (afready_before[c])
        fail(c, "atb_afready high for more than one cycle");
      if (!flush_active[c])
        fail(c, "atb_afready without a flush request");
    end else if (atb_afready[c] !== 1'b0 && rst_atb_n === 1'b1) begin
      fail(c, "atb_afready unknown");
    end
    afready_before[c] = (atb_afready[c] === 1'b1);

    // Quiet window
    case (quiet[c])
      QUIET_EDGE:
        quiet[c] = QUIET_HELD;
      QUIET_HELD:
        if (valid === 1'b1) begin
          if (atb_ready === 1'b1) begin
            held_beats[c]++;
            quiet[c] = QUIET_SHUT;
          end
        end else begin
          quiet[c] = QUIET_SHUT;
        end
      QUIET_SHUT:
        if (valid !== 1'b0) begin
          quiet_beats[c]++;
          window_beats[c]++;
          if (window_beats[c] == 1)
            fail(c, $sformatf("beat %s (atb_id 0x%02x, data 0x%016x)", quiet_reason[c], atb_id[c], atb_data[c]));
        end
      default: ;
    endcase

    // Beat
    if (valid === 1'b1 && atb_ready === 1'b1) begin
      if ($isunknown({atb_data[c], atb_bytes[c], atb_id[c]}))
        fail(c, "ATB beat with unknown bits");
      if (atb_bytes[c] != 3'd7 && !flush_active[c])
        fail(c, $sformatf("partial ATB beat of %0d bytes with no flush", int'(atb_bytes[c]) + 1));
      if (id_checked[c] && quiet[c] != QUIET_SHUT && atb_id[c] != expected_id[c])
        fail(c, $sformatf("beat with atb_id 0x%02x where ATB_ID holds 0x%02x", atb_id[c], expected_id[c]));
      for (int k = 0; k <= int'(atb_bytes[c]); k++)
        stream[c].push_back(atb_data[c][8*k +: 8]);
      beats[c]++;
    end else if (valid !== 1'b0 && valid !== 1'b1) begin
      fail(c, "atb_valid unknown");
    end
    hold_pending[c] = (valid === 1'b1) && (atb_ready !== 1'b1);
    hold_data[c]    = atb_data[c];
    hold_bytes[c]   = atb_bytes[c];
    hold_id[c]      = atb_id[c];

    if (atb_afready[c] === 1'b1 && flush_active[c]) begin
      flush_active[c] = 1'b0;
      flushes_done[c]++;
    end
  endfunction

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
      drive_core();
      if (atb_high)
        drive_atb();
      #(CORE_NS / 4);
      clk_core = 1'b0;
      #(CORE_NS / 2 - 0.05);
      if (!atb_high) begin
        for (int c = 0; c < CELLS; c++)
          sample_atb(c);
        atb_reset_seen = 1'b0;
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

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Quarter period after a clk_core edge
  task automatic core_quarter();
    @(posedge clk_core);
    #(CORE_NS / 4);
  endtask

  // Whole nanoseconds after the core quarter 0.95 ns past a clk_ring edge
  task automatic ring_phase(int whole_ns);
    @(posedge clk_ring);
    core_quarter();
    #(whole_ns * CORE_NS);
  endtask

  // clk_ring edges since rst_ring_n last rose. Both configuration
  // handshakes start afresh at the ring's reset and repeat every six
  // clk_ring edges at these clocks, so this count fixes their step.
  int ring_count = 0;

  always @(posedge clk_ring)
    ring_count++;

  always @(posedge rst_ring_n)
    ring_count = 0;

  // offset_ns after clk_ring edge number target since the ring's reset. A
  // round that arrives after that edge has lost its handshake step, so it
  // fails both cells rather than run at another step.
  task automatic ring_edge_offset(int target, realtime offset_ns);
    if (ring_count >= target) begin
      for (int c = 0; c < CELLS; c++)
        fail(c, $sformatf("round began at clk_ring edge %0d after the ring reset, past edge %0d", ring_count,
                          target));
      @(posedge clk_ring);
    end else begin
      wait (ring_count == target);
    end
    #(offset_ns);
  endtask

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  // Bytes that come back to the host are taken at the falling clk_ring edge.
  // An unknown frame bit counts as a byte, so it cannot hide a short frame.
  logic [7:0] returned[$];

  always @(negedge clk_ring)
    if (ring_back_frame !== 1'b0)
      returned.push_back(ring_back_data);

  task automatic ring_access(int c, bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value);
    logic [7:0] frame_bytes[6];
    frame_bytes = '{cell_hop[c], {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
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
      fail(c, $sformatf("ring access to 0x%02x returned %0d bytes", address, returned.size()));
    else if (returned[0] !== 8'h80 || returned[1] !== {write, address})
      fail(c, $sformatf("ring access to 0x%02x returned hop 0x%02x and command 0x%02x", address, returned[0],
                        returned[1]));
    else
      value = {returned[5], returned[4], returned[3], returned[2]};
    if (write && value !== data)
      fail(c, $sformatf("ring write to 0x%02x came back with data 0x%08x", address, value));
  endtask

  task automatic ring_write(int c, bit [6:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(c, 1'b1, address, data, value);
  endtask

  task automatic ring_expect(int c, bit [6:0] address, bit [31:0] expected);
    bit [31:0] value;
    ring_access(c, 1'b0, address, 32'h0, value);
    if (value !== expected)
      fail(c, $sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  task automatic write_both(bit [6:0] address, bit [31:0] data);
    for (int c = 0; c < CELLS; c++)
      ring_write(c, address, data);
  endtask

  task automatic enable_trace();
    write_both(REG_CTRL, CTRL_TRACE);
  endtask

  task automatic write_atb_id(bit [6:0] id);
    write_both(REG_ATB_ID, {25'd0, id});
  endtask

  task automatic write_sync_interval(bit [15:0] interval);
    write_both(REG_SYNC_INTERVAL, {16'd0, interval});
  endtask

  // The host sends byte 0 no earlier than the fourth clk_ring edge after
  // rst_ring_n rises; two more edges cover a release close to an edge.
  task automatic ring_wake();
    repeat (RING_WAKE_EDGES)
      @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Flush and stream
  // ==========================================================================

  task automatic flush(int c);
    int done;
    done            = flushes_done[c];
    flush_active[c] = 1'b1;
    for (int k = 0; k < 4000 && flushes_done[c] == done; k++)
      @(posedge clk_atb);
    if (flushes_done[c] == done) begin
      fail(c, "flush not answered in 4000 clk_atb cycles");
      flush_active[c] = 1'b0;
    end
  endtask

  task automatic flush_both();
    fork
      flush(0);
      flush(1);
    join
  endtask

  // Stop, flush, set ATB_ID, trace again
  task automatic trace_with(bit [6:0] id);
    write_both(REG_CTRL, CTRL_STOPPED);
    ring_cycles(CONFIG_SETTLE);
    flush_both();
    write_both(REG_ATB_ID, {25'd0, id});
    ring_cycles(CONFIG_SETTLE);
    foreach (expected_id[c]) begin
      expected_id[c] = id;
      id_checked[c]  = 1'b1;
    end
    write_both(REG_CTRL, CTRL_TRACE);
    ring_cycles(CONFIG_SETTLE);
  endtask

  // Packets and group records from byte first on
  function automatic string walk_stream(int c, int first, output int syncs, output int overflows,
                                        output int groups, output int first_sync, output int second_sync);
    int i;
    int size;
    syncs       = 0;
    overflows   = 0;
    groups      = 0;
    first_sync  = -1;
    second_sync = -1;
    size        = stream[c].size();
    i           = first;
    while (i < size) begin
      if (stream[c][i] == 8'h00) begin
        if (i + 1 >= size)
          return $sformatf("packet cut at stream byte %0d", i);
        if (stream[c][i + 1] == 8'h00) begin
          if (i + 15 > size)
            return $sformatf("sync packet cut at stream byte %0d", i);
          for (int k = 0; k < 8; k++)
            if (stream[c][i + k] != 8'h00)
              return $sformatf("broken sync opening at stream byte %0d", i);
          if (stream[c][i + 8] != 8'h80)
            return $sformatf("sync opening without 0x80 at stream byte %0d", i);
          if (first_sync < 0)
            first_sync = i - first;
          else if (second_sync < 0)
            second_sync = groups;
          syncs++;
          i += 15;
        end else if (stream[c][i + 1] == 8'h01) begin
          i += 4;
        end else if (stream[c][i + 1] == 8'h02) begin
          overflows++;
          i += 6;
        end else begin
          return $sformatf("packet type 0x%02x at stream byte %0d", stream[c][i + 1], i);
        end
      end else begin
        bit [7:0] header;
        header = stream[c][i];
        i++;
        for (int slot = 0; slot < 4; slot++) begin
          case (header[2*slot +: 2])
            2'b10: begin
              bit [2:0] length;
              if (i >= size)
                return $sformatf("group cut at stream byte %0d", i);
              length = stream[c][i][2:0];
              if (length == 3'd0)
                return $sformatf("delta record with length code 0 at stream byte %0d", i);
              i += (length == 3'd6) ? 1 : (length == 3'd7) ? 2 : int'(length);
            end
            2'b11:   i += 6;
            default: ;
          endcase
        end
        if (i > size)
          return $sformatf("group cut at the end of the stream, byte %0d", size);
        groups++;
      end
    end
    return "";
  endfunction

  // Zero-run bound
  function automatic void check_zero_runs(int c, int first);
    int worst;
    int where;
    if (dte_zero_run_violations(stream[c], first, stream[c].size(), 1'b1, worst, where) > 0)
      fail(c, $sformatf("%0d bytes of 0x00 outside a sync packet at stream byte %0d", worst, where));
  endfunction

  // Beats after a restart, opening with a sync
  task automatic expect_restart(int mark[CELLS], int limit_cycles, string what);
    for (int k = 0; k < limit_cycles; k++) begin
      bit waiting;
      waiting = 1'b0;
      foreach (mark[c])
        waiting |= stream[c].size() < mark[c] + 16;
      if (!waiting)
        break;
      @(posedge clk_core);
    end
    foreach (mark[c]) begin
      if (stream[c].size() < mark[c] + 16) begin
        fail(c, $sformatf("%0d bytes in %0d clk_core cycles after %s", stream[c].size() - mark[c], limit_cycles,
                          what));
      end else begin
        bit opened;
        opened = stream[c][mark[c] + 8] == 8'h80;
        for (int k = 0; k < 8; k++)
          opened &= stream[c][mark[c] + k] == 8'h00;
        if (!opened)
          fail(c, $sformatf("stream after %s starts %02x %02x %02x %02x, not a sync packet", what,
                            stream[c][mark[c]], stream[c][mark[c] + 1], stream[c][mark[c] + 2],
                            stream[c][mark[c] + 3]));
      end
    end
  endtask

  // ==========================================================================
  // Start and verdict
  // ==========================================================================

  // Resets fall from unknown, so that every reset flop sees them
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_atb_n  = 1'b0;
    rst_ring_n = 1'b0;
    #2;
    clocks_ready = 1'b1;
    repeat (12) @(posedge clk_core);
    #(CORE_NS / 4);
    rst_core_n = 1'b1;
    rst_atb_n  = 1'b1;
    rst_ring_n = 1'b1;
    ring_wake();
    for (int c = 0; c < CELLS; c++)
      ring_expect(c, REG_IDENT, IDENT_VALUE);
  endtask

  task automatic verdict(string check, string summary, string figures[CELLS]);
    string passed;
    string failed;
    passed = "";
    failed = "";
    for (int c = 0; c < CELLS; c++) begin
      $display("CELL %s: %s, %0d errors", cell_name[c], figures[c], errors[c]);
      if (errors[c] == 0)
        passed = {passed, $sformatf("; %s: pass, %s", cell_name[c], figures[c])};
      else
        failed = {failed, (failed == "") ? "" : "; ",
                  $sformatf("%s: %s (%0d errors)", cell_name[c], first_error[c], errors[c])};
    end
    if (failed == "") begin
      $display("CHECK %s PASS %s%s", check, summary, passed);
    end else begin
      $display("CHECK %s FAIL %s%s", check, failed, passed);
      $error("%s bench failed", check);
    end
    $finish;
  endtask

endmodule
