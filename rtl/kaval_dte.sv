// ============================================================================
// kaval_dte.sv
// Data-address trace encoder top level
// ============================================================================

// The bank count is 7 unless the design file defines KAVAL_DTE_BANKS, as
// the twelve-bank derivative's does (block specification, section 14).
`ifndef KAVAL_DTE_BANKS
`define KAVAL_DTE_BANKS 7
`endif

module kaval_dte
  import dte_pkg::*;
#(
  parameter int NUM_BANKS = `KAVAL_DTE_BANKS
) (
  // Commit port, west
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   cmt_valid,
  input  logic [191:0] cmt_pc,
  input  logic [191:0] cmt_addr,
  input  logic [11:0]  cmt_size,
  input  logic [3:0]   cmt_store,
  input  logic [15:0]  cmt_ctx,

  // ATB master, east
  input  logic         clk_atb,
  input  logic         rst_atb_n,
  output logic [63:0]  atb_data,
  output logic [2:0]   atb_bytes,
  output logic [6:0]   atb_id,
  output logic         atb_valid,
  input  logic         atb_ready,
  input  logic         atb_afvalid,
  output logic         atb_afready,

  // Register ring, north
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Test, north
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core_int;
  logic clk_atb_int;
  logic clk_ring_int;

  dte_clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core_int)
  );

  dte_clock_mux u_clk_atb_mux (
    .clk_func  (clk_atb),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_atb_int)
  );

  dte_clock_mux u_clk_ring_mux (
    .clk_func  (clk_ring),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring_int)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_port_enable;
  logic core_reset_n;
  logic atb_port_enable;
  logic atb_reset_n;
  logic ring_port_enable;
  logic ring_reset_n;

  dte_reset_sync u_core_reset (
    .clk         (clk_core_int),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .port_enable (core_port_enable),
    .reset_n     (core_reset_n)
  );

  dte_reset_sync u_atb_reset (
    .clk         (clk_atb_int),
    .rst_pin_n   (rst_atb_n),
    .test_mode   (test_mode),
    .port_enable (atb_port_enable),
    .reset_n     (atb_reset_n)
  );

  dte_reset_sync u_ring_reset (
    .clk         (clk_ring_int),
    .rst_pin_n   (rst_ring_n),
    .test_mode   (test_mode),
    .port_enable (ring_port_enable),
    .reset_n     (ring_reset_n)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  core_config_t core_config;
  logic         core_config_request;
  logic         core_config_ack;
  core_config_t core_config_held;
  logic         atb_config_request;
  logic         atb_config_ack;
  logic [6:0]   atb_id_held;
  logic [6:0]   atb_id_config;
  logic         atb_config_received;
  logic         status_request;
  logic         status_ack;
  logic [31:0]  status_lost_ops;
  logic [31:0]  status_overflows;
  logic [31:0]  lost_ops;
  logic [31:0]  overflows;

  dte_ring_node #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ring_node (
    .ring_clk            (clk_ring_int),
    .ring_reset_n        (ring_reset_n),
    .ring_port_enable    (ring_port_enable),
    .scan_en             (scan_en),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .core_config_request (core_config_request),
    .core_config_ack     (core_config_ack),
    .core_config_held    (core_config_held),
    .atb_config_request  (atb_config_request),
    .atb_config_ack      (atb_config_ack),
    .atb_id_held         (atb_id_held),
    .status_request      (status_request),
    .status_ack          (status_ack),
    .status_lost_ops     (status_lost_ops),
    .status_overflows    (status_overflows)
  );

  dte_config_sink #(
    .WIDTH       ($bits(core_config_t)),
    .RESET_VALUE (CORE_CONFIG_RESET)
  ) u_core_config (
    .clk          (clk_core_int),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .request      (core_config_request),
    .ack          (core_config_ack),
    .held         (core_config_held),
    .config_value (core_config),
    .received     ()
  );

  dte_config_sink #(
    .WIDTH       (7),
    .RESET_VALUE (ATB_ID_RESET)
  ) u_atb_config (
    .clk          (clk_atb_int),
    .reset_n      (atb_reset_n),
    .scan_en      (scan_en),
    .request      (atb_config_request),
    .ack          (atb_config_ack),
    .held         (atb_id_held),
    .config_value (atb_id_config),
    .received     (atb_config_received)
  );

  dte_status_snapshot u_status_snapshot (
    .core_clk         (clk_core_int),
    .scan_en          (scan_en),
    .lost_ops         (lost_ops),
    .overflows        (overflows),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_lost_ops  (status_lost_ops),
    .status_overflows (status_overflows)
  );

  // ==========================================================================
  // C0 capture and C1 filter and index
  // ==========================================================================

  commit_slot_t [SLOTS-1:0]   capture_slots;
  logic [CTX_BITS-1:0]        capture_ctx;
  logic                       resume_request;
  slot_info_t [SLOTS-1:0]     slot_info_e1;
  holder_select_t [SLOTS-1:0] holder_select_e1;
  group_info_t                group_info_e1;

  dte_capture u_capture (
    .clk           (clk_core_int),
    .reset_n       (core_reset_n),
    .port_enable   (core_port_enable),
    .scan_en       (scan_en),
    .cmt_valid     (cmt_valid),
    .cmt_pc        (cmt_pc),
    .cmt_addr      (cmt_addr),
    .cmt_size      (cmt_size),
    .cmt_store     (cmt_store),
    .cmt_ctx       (cmt_ctx),
    .capture_slots (capture_slots),
    .capture_ctx   (capture_ctx)
  );

  dte_filter_index #(
    .NUM_BANKS (NUM_BANKS)
  ) u_filter_index (
    .clk            (clk_core_int),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_config    (core_config),
    .resume_request (resume_request),
    .capture_slots  (capture_slots),
    .capture_ctx    (capture_ctx),
    .slot_info      (slot_info_e1),
    .holder_select  (holder_select_e1),
    .group_info     (group_info_e1)
  );

  // ==========================================================================
  // C2 request and C3 bank engines
  // ==========================================================================

  bank_request_t [NUM_BANKS-1:0] bank_request;
  bank_result_t  [NUM_BANKS-1:0] bank_result;
  logic                          bank_sync;

  dte_request_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_request_xbar (
    .clk          (clk_core_int),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .slot_info    (slot_info_e1),
    .group_info   (group_info_e1),
    .bank_request (bank_request),
    .sync         (bank_sync),
    .group_valid  ()
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    dte_bank_engine u_engine (
      .clk     (clk_core_int),
      .reset_n (core_reset_n),
      .scan_en (scan_en),
      .request (bank_request[bank]),
      .sync    (bank_sync),
      .result  (bank_result[bank])
    );
  end

  // ==========================================================================
  // Delay line, C4 return and holder delta, C5 encode, C6 group
  // ==========================================================================

  slot_info_t [SLOTS-1:0]     slot_info_e4;
  holder_select_t [SLOTS-1:0] holder_select_e4;
  group_info_t                group_info_e4;
  slot_info_t [SLOTS-1:0]     slot_info_e5;
  group_info_t                group_info_e5;
  logic [SLOTS-1:0][BANK_SEL_BITS-1:0] slot_bank_e4;
  logic [SLOTS-1:0]           slot_traced_e4;
  logic [SLOTS-1:0]           slot_conflicted_e4;
  slot_result_t [SLOTS-1:0]   slot_result_e5;
  holder_record_t [SLOTS-1:0] holder_record_e5;
  slot_record_t [SLOTS-1:0]   slot_record_e6;
  chunk_t                     chunk_e7;

  dte_delay_line u_delay_line (
    .clk              (clk_core_int),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .slot_info        (slot_info_e1),
    .holder_select    (holder_select_e1),
    .group_info       (group_info_e1),
    .slot_info_e4     (slot_info_e4),
    .holder_select_e4 (holder_select_e4),
    .group_info_e4    (group_info_e4),
    .slot_info_e5     (slot_info_e5),
    .group_info_e5    (group_info_e5)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_e4
    assign slot_bank_e4[slot]       = slot_info_e4[slot].bank;
    assign slot_traced_e4[slot]     = slot_info_e4[slot].traced;
    assign slot_conflicted_e4[slot] = slot_info_e4[slot].conflicted;
  end

  dte_return_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_return_xbar (
    .clk             (clk_core_int),
    .scan_en         (scan_en),
    .group_traced    (group_info_e4.traced),
    .slot_bank       (slot_bank_e4),
    .slot_traced     (slot_traced_e4),
    .slot_conflicted (slot_conflicted_e4),
    .bank_results    (bank_result),
    .slot_results    (slot_result_e5)
  );

  dte_holder_delta u_holder_delta (
    .clk           (clk_core_int),
    .scan_en       (scan_en),
    .group_traced  (group_info_e4.traced),
    .slot_info     (slot_info_e4),
    .holder_select (holder_select_e4),
    .holder_record (holder_record_e5)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_encoder
    dte_delta_encoder u_encoder (
      .clk           (clk_core_int),
      .scan_en       (scan_en),
      .group_traced  (group_info_e5.traced),
      .slot_info     (slot_info_e5[slot]),
      .slot_result   (slot_result_e5[slot]),
      .holder_record (holder_record_e5[slot]),
      .slot_record   (slot_record_e6[slot])
    );
  end

  dte_group_assembly u_group_assembly (
    .clk     (clk_core_int),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .group   (group_info_e5),
    .records (slot_record_e6),
    .chunk   (chunk_e7)
  );

  // ==========================================================================
  // C7 packer, packet buffer and ATB master
  // ==========================================================================

  logic                     buffer_write_enable;
  logic [5:0]               buffer_write_address;
  logic [WORD_BYTES*8-1:0]  buffer_write_data;
  logic                     buffer_read_enable;
  logic [5:0]               buffer_read_address;
  logic [WORD_BYTES*8-1:0]  buffer_read_data;
  logic [WPTR_BITS-1:0]     write_pointer;
  logic [WPTR_BITS-1:0]     read_pointer;
  logic                     flush_request;
  logic                     flush_acknowledge;
  logic [WPTR_BITS-1:0]     flush_point;
  logic                     flush_partial;
  logic [3:0]               flush_bytes;

  dte_packer u_packer (
    .clk_core             (clk_core_int),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .atb_reset_n          (atb_reset_n),
    .chunk                (chunk_e7),
    .resume_request       (resume_request),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer        (write_pointer),
    .read_pointer         (read_pointer),
    .flush_request        (flush_request),
    .flush_acknowledge    (flush_acknowledge),
    .flush_point          (flush_point),
    .flush_partial        (flush_partial),
    .flush_bytes          (flush_bytes),
    .lost_ops             (lost_ops),
    .overflows            (overflows)
  );

  dte_buffer_ram u_buffer_ram (
    .scan_en       (scan_en),
    .clk_core      (clk_core_int),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .clk_atb       (clk_atb_int),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  dte_atb_master u_atb_master (
    .clk_atb             (clk_atb_int),
    .reset_n             (atb_reset_n),
    .port_enable         (atb_port_enable),
    .scan_en             (scan_en),
    .core_reset_n        (core_reset_n),
    .atb_id_config       (atb_id_config),
    .config_received     (atb_config_received),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .flush_request       (flush_request),
    .flush_acknowledge   (flush_acknowledge),
    .flush_point         (flush_point),
    .flush_partial       (flush_partial),
    .flush_bytes         (flush_bytes),
    .atb_data            (atb_data),
    .atb_bytes           (atb_bytes),
    .atb_id              (atb_id),
    .atb_valid           (atb_valid),
    .atb_ready           (atb_ready),
    .atb_afvalid         (atb_afvalid),
    .atb_afready         (atb_afready)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
