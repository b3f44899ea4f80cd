// ============================================================================
// dte_ring_node.sv
// Register ring node with configuration and status
// ============================================================================

module dte_ring_node #(
  parameter int NUM_BANKS = 7
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  input  logic                  ring_port_enable,
  input  logic                  scan_en,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_frame,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_frame,
  input  logic                  core_config_request,
  output logic                  core_config_ack,
  output dte_pkg::core_config_t core_config_held,
  input  logic                  atb_config_request,
  output logic                  atb_config_ack,
  output logic [6:0]            atb_id_held,
  output logic                  status_request,
  input  logic                  status_ack,
  input  logic [31:0]           status_lost_ops,
  input  logic [31:0]           status_overflows
);

  import dte_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_CTRL          = 7'h00;
  localparam logic [6:0]  ADDR_CTX_MATCH     = 7'h01;
  localparam logic [6:0]  ADDR_CTX_MASK      = 7'h02;
  localparam logic [6:0]  ADDR_SYNC_INTERVAL = 7'h03;
  localparam logic [6:0]  ADDR_ATB_ID        = 7'h04;
  localparam logic [6:0]  ADDR_SNAPSHOT      = 7'h05;
  localparam logic [6:0]  ADDR_LOST_OPS      = 7'h06;
  localparam logic [6:0]  ADDR_OVERFLOWS     = 7'h07;
  localparam logic [6:0]  ADDR_IDENT         = 7'h08;
  localparam logic [6:0]  ADDR_GEOMETRY      = 7'h09;

  localparam logic [2:0]  CTRL_RESET          = 3'b110;
  localparam logic [15:0] SYNC_INTERVAL_RESET = CORE_CONFIG_RESET.sync_interval;
  localparam logic [31:0] IDENT_VALUE         = 32'h4B44_5445;
  localparam logic [31:0] GEOMETRY_VALUE      = {8'(FORMAT_REVISION), 16'(2 ** ROW_BITS), 8'(NUM_BANKS)};

  localparam logic [2:0]  LAST_BYTE           = 3'd5;
  localparam logic [2:0]  PAST_LAST_BYTE      = 3'd6;
  localparam logic [2:0]  DROP_FRAME          = 3'd7;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic        frame_in;
  logic [2:0]  byte_count;
  logic        own_frame;
  logic        write_frame;
  logic [6:0]  register_address;
  logic        command_enable;
  logic        command_clk;
  logic [31:0] data_shift;
  logic        data_shift_enable;
  logic        data_shift_clk;
  logic [31:0] read_value;
  logic [7:0]  hop_out;
  logic [7:0]  byte_out;
  logic        out_frame;

  logic        write_strobe;
  logic [15:0] write_data;
  logic        ctrl_write;
  logic        ctx_match_write;
  logic        ctx_mask_write;
  logic        sync_interval_write;
  logic        atb_id_write;
  logic        snapshot_write;

  logic        ctrl_clk;
  logic        ctx_match_clk;
  logic        ctx_mask_clk;
  logic        sync_interval_clk;
  logic        atb_id_clk;
  logic        status_clk;

  logic [2:0]  ctrl;
  logic        enable_epoch;
  logic [15:0] ctx_match;
  logic [15:0] ctx_mask;
  logic [15:0] sync_interval;
  logic [6:0]  atb_id;
  logic        snapshot_busy;
  logic [31:0] lost_ops;
  logic [31:0] overflows;

  logic        status_ack_sync;
  logic        status_copy;

  core_config_t core_config;

  // ==========================================================================
  // Frame position
  // ==========================================================================

  // Frames are taken only with the port enabled, so a frame running into a
  // reset ends there and is not executed.
  assign frame_in = ring_in_frame & ring_port_enable;

  // In reset the count follows the strobe: a strobe at 1 in the last cycle
  // of the reset loads DROP_FRAME, the one code that a frame never counts
  // to. The count then stays there until the strobe falls, so a frame that
  // is already open when the port enables is dropped whole: no byte of it
  // is executed or forwarded as a frame. A frame whose first byte arrives
  // in the first cycle with the port enabled found the strobe at 0 and is
  // taken as before. No register is added; the state is the counter's
  // unused code.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      byte_count <= ring_in_frame ? DROP_FRAME : 3'd0;
    end else if (!frame_in) begin
      byte_count <= '0;
    end else if (byte_count != PAST_LAST_BYTE && byte_count != DROP_FRAME) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // ==========================================================================
  // Hop and command bytes
  // ==========================================================================

  always_comb begin
    if (ring_in_data[7]) begin
      hop_out = ring_in_data;
    end else if (ring_in_data[6:0] != 7'd0) begin
      hop_out = ring_in_data - 8'd1;
    end else begin
      hop_out = 8'h80;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      own_frame <= 1'b0;
    end else if (byte_count == 3'd0) begin
      own_frame <= frame_in & (ring_in_data == 8'h00);
    end
  end

  assign command_enable = frame_in & own_frame & (byte_count == 3'd1);

  dte_clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_frame      <= ring_in_data[7];
    register_address <= ring_in_data[6:0];
  end

  // ==========================================================================
  // Read value
  // ==========================================================================

  // Taken from the command byte as it arrives, so byte 2 can leave on the
  // next edge and all four bytes come from one edge.
  always_comb begin
    case (ring_in_data[6:0])
      ADDR_CTRL:          read_value = {29'd0, ctrl};
      ADDR_CTX_MATCH:     read_value = {16'd0, ctx_match};
      ADDR_CTX_MASK:      read_value = {16'd0, ctx_mask};
      ADDR_SYNC_INTERVAL: read_value = {16'd0, sync_interval};
      ADDR_ATB_ID:        read_value = {25'd0, atb_id};
      ADDR_SNAPSHOT:      read_value = {31'd0, snapshot_busy};
      ADDR_LOST_OPS:      read_value = lost_ops;
      ADDR_OVERFLOWS:     read_value = overflows;
      ADDR_IDENT:         read_value = IDENT_VALUE;
      ADDR_GEOMETRY:      read_value = GEOMETRY_VALUE;
      default:            read_value = '0;
    endcase
  end

  // ==========================================================================
  // Data bytes
  // ==========================================================================

  // One shift register serves both directions. It loads the read value with
  // the command, then each data byte shifts in at the top while the read
  // byte leaves at the bottom.
  assign data_shift_enable = frame_in & own_frame & (byte_count >= 3'd1) & (byte_count <= 3'd4);

  dte_clock_gate u_data_shift_gate (
    .clk         (ring_clk),
    .enable      (data_shift_enable),
    .test_enable (scan_en),
    .gated_clk   (data_shift_clk)
  );

  always_ff @(posedge data_shift_clk) begin
    if (byte_count == 3'd1) begin
      data_shift <= read_value;
    end else begin
      data_shift <= {ring_in_data, data_shift[31:8]};
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  always_comb begin
    if (byte_count == 3'd0) begin
      byte_out = hop_out;
    end else if (own_frame && !write_frame && byte_count >= 3'd2 && byte_count <= LAST_BYTE) begin
      byte_out = data_shift[7:0];
    end else begin
      byte_out = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= byte_out;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_frame <= 1'b0;
    end else begin
      out_frame <= frame_in & (byte_count != DROP_FRAME);
    end
  end

  assign ring_out_frame = out_frame & ring_port_enable;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // No register holds more than 16 bits, so bytes 4 and 5 are never stored
  assign write_strobe = frame_in & own_frame & write_frame & (byte_count == LAST_BYTE);
  assign write_data   = data_shift[23:8];

  assign ctrl_write          = write_strobe & (register_address == ADDR_CTRL);
  assign ctx_match_write     = write_strobe & (register_address == ADDR_CTX_MATCH);
  assign ctx_mask_write      = write_strobe & (register_address == ADDR_CTX_MASK);
  assign sync_interval_write = write_strobe & (register_address == ADDR_SYNC_INTERVAL);
  assign atb_id_write        = write_strobe & (register_address == ADDR_ATB_ID);
  assign snapshot_write      = write_strobe & (register_address == ADDR_SNAPSHOT);

  // CTRL
  dte_clock_gate u_ctrl_gate (
    .clk         (ring_clk),
    .enable      (ctrl_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!ring_reset_n) begin
      ctrl <= CTRL_RESET;
    end else begin
      ctrl <= write_data[2:0];
    end
  end

  // Each enabling write flips the epoch, so clk_core sees a restart even
  // when ENABLE was low for less than one handshake round.
  always_ff @(posedge ctrl_clk) begin
    if (!ring_reset_n) begin
      enable_epoch <= 1'b0;
    end else if (write_data[0] & ~ctrl[0]) begin
      enable_epoch <= ~enable_epoch;
    end
  end

  // CTX_MATCH
  dte_clock_gate u_ctx_match_gate (
    .clk         (ring_clk),
    .enable      (ctx_match_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (ctx_match_clk)
  );

  always_ff @(posedge ctx_match_clk) begin
    if (!ring_reset_n) begin
      ctx_match <= '0;
    end else begin
      ctx_match <= write_data[15:0];
    end
  end

  // CTX_MASK
  dte_clock_gate u_ctx_mask_gate (
    .clk         (ring_clk),
    .enable      (ctx_mask_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (ctx_mask_clk)
  );

  always_ff @(posedge ctx_mask_clk) begin
    if (!ring_reset_n) begin
      ctx_mask <= '0;
    end else begin
      ctx_mask <= write_data[15:0];
    end
  end

  // SYNC_INTERVAL
  dte_clock_gate u_sync_interval_gate (
    .clk         (ring_clk),
    .enable      (sync_interval_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (sync_interval_clk)
  );

  always_ff @(posedge sync_interval_clk) begin
    if (!ring_reset_n) begin
      sync_interval <= SYNC_INTERVAL_RESET;
    end else begin
      sync_interval <= write_data[15:0];
    end
  end

  // ATB_ID
  dte_clock_gate u_atb_id_gate (
    .clk         (ring_clk),
    .enable      (atb_id_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (atb_id_clk)
  );

  always_ff @(posedge atb_id_clk) begin
    if (!ring_reset_n) begin
      atb_id <= ATB_ID_RESET;
    end else begin
      atb_id <= write_data[6:0];
    end
  end

  // ==========================================================================
  // Configuration handshakes
  // ==========================================================================

  assign core_config.enable        = ctrl[0];
  assign core_config.enable_epoch  = enable_epoch;
  assign core_config.load_enable   = ctrl[1];
  assign core_config.store_enable  = ctrl[2];
  assign core_config.ctx_match     = ctx_match;
  assign core_config.ctx_mask      = ctx_mask;
  assign core_config.sync_interval = sync_interval;

  dte_config_source #(
    .WIDTH ($bits(core_config_t))
  ) u_core_config_source (
    .clk          (ring_clk),
    .reset_n      (ring_reset_n),
    .port_enable  (ring_port_enable),
    .scan_en      (scan_en),
    .config_value (core_config),
    .request      (core_config_request),
    .ack          (core_config_ack),
    .held         (core_config_held)
  );

  dte_config_source #(
    .WIDTH (7)
  ) u_atb_config_source (
    .clk          (ring_clk),
    .reset_n      (ring_reset_n),
    .port_enable  (ring_port_enable),
    .scan_en      (scan_en),
    .config_value (atb_id),
    .request      (atb_config_request),
    .ack          (atb_config_ack),
    .held         (atb_id_held)
  );

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  dte_sync_2ff u_status_ack_sync (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // The request waits for ack to fall from the previous snapshot, so a high
  // ack always belongs to the request in flight.
  assign status_copy = status_request & status_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      snapshot_busy  <= 1'b0;
      status_request <= 1'b0;
    end else if (status_copy) begin
      snapshot_busy  <= 1'b0;
      status_request <= 1'b0;
    end else begin
      snapshot_busy  <= snapshot_busy | snapshot_write;
      status_request <= status_request | (snapshot_busy & ~status_ack_sync);
    end
  end

  // LOST_OPS and OVERFLOWS
  dte_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_copy | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!ring_reset_n) begin
      lost_ops  <= '0;
      overflows <= '0;
    end else begin
      lost_ops  <= status_lost_ops;
      overflows <= status_overflows;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  copy_only_when_busy : assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n) status_copy |-> snapshot_busy
  ) else $error("status copy without a pending snapshot");

  request_only_when_busy : assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n) status_request |-> snapshot_busy
  ) else $error("status request without a pending snapshot");

endmodule
