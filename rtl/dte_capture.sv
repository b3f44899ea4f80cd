// ============================================================================
// dte_capture.sv
// Commit port capture register
// ============================================================================

module dte_capture
  import dte_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        port_enable,
  input  logic                        scan_en,
  input  logic [SLOTS-1:0]            cmt_valid,
  input  logic [SLOTS*PC_BITS-1:0]    cmt_pc,
  input  logic [SLOTS*ADDR_BITS-1:0]  cmt_addr,
  input  logic [SLOTS*3-1:0]          cmt_size,
  input  logic [SLOTS-1:0]            cmt_store,
  input  logic [CTX_BITS-1:0]         cmt_ctx,
  output commit_slot_t [SLOTS-1:0]    capture_slots,
  output logic [CTX_BITS-1:0]         capture_ctx
);

  logic [SLOTS-1:0]            valid_q;
  logic [SLOTS*PC_BITS-1:0]    pc_q;
  logic [SLOTS*ADDR_BITS-1:0]  addr_q;
  logic [SLOTS*3-1:0]          size_q;
  logic [SLOTS-1:0]            store_q;
  logic [CTX_BITS-1:0]         ctx_q;
  logic                        any_valid;
  logic                        data_clk;

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= cmt_valid & {SLOTS{port_enable}};
    end
  end

  // ==========================================================================
  // Slot data
  // ==========================================================================

  assign any_valid = |cmt_valid;

  dte_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pc_q    <= cmt_pc;
    addr_q  <= cmt_addr;
    size_q  <= cmt_size;
    store_q <= cmt_store;
    ctx_q   <= cmt_ctx;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      capture_slots[slot].valid = valid_q[slot];
      capture_slots[slot].pc    = pc_q[slot*PC_BITS +: PC_BITS];
      capture_slots[slot].addr  = addr_q[slot*ADDR_BITS +: ADDR_BITS];
      capture_slots[slot].size  = size_q[slot*3 +: 3];
      capture_slots[slot].store = store_q[slot];
    end
  end

  assign capture_ctx = ctx_q;

endmodule
