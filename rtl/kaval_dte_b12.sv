// ============================================================================
// kaval_dte_b12.sv
// Twelve-bank derivative under its own cell name
// ============================================================================

// The derivative's hand-off views carry the cell name kaval_dte_b12 so that
// a chip can hold it beside the seven-bank kaval_dte (block specification,
// section 14). This module is that cell in RTL: kaval_dte with twelve
// banks set by parameter, whatever KAVAL_DTE_BANKS says, with the same
// ports. It serves chip simulation with both cells in one compile and the
// equivalence check of the kaval_dte_b12 netlist; the layout flow
// synthesizes kaval_dte itself, with the bank count from the design file.

module kaval_dte_b12 (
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

  kaval_dte #(
    .NUM_BANKS (12)
  ) u_dte (
    .*
  );

endmodule
