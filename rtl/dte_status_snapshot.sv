// ============================================================================
// dte_status_snapshot.sv
// Core side of the status snapshot handshake
// ============================================================================

module dte_status_snapshot (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [31:0] lost_ops,
  input  logic [31:0] overflows,
  input  logic        status_request,
  output logic        status_ack,
  output logic [31:0] status_lost_ops,
  output logic [31:0] status_overflows
);

  import dte_pkg::*;

  logic request_sync;
  logic load;
  logic hold_clk;

  // ==========================================================================
  // Request from the ring
  // ==========================================================================

  dte_sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (status_request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  // Ack follows the synchronised request and takes no core reset. Dropping
  // ack in a core reset could let the hold register reload while the ring,
  // which acts two of its cycles after sampling ack, still copies it. The
  // ring reset clears the request, and with it ack.
  assign load = request_sync & ~status_ack;

  always_ff @(posedge core_clk) begin
    status_ack <= request_sync;
  end

  // ==========================================================================
  // Hold register
  // ==========================================================================

  dte_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_lost_ops  <= lost_ops;
    status_overflows <= overflows;
  end

endmodule
