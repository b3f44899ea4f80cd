// ============================================================================
// dte_config_source.sv
// Ring side of the configuration handshake
// ============================================================================

module dte_config_source #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] config_value,
  input  logic             request,
  output logic             ack,
  output logic [WIDTH-1:0] held
);

  import dte_pkg::*;

  logic request_sync;
  logic load;
  logic held_clk;

  // ==========================================================================
  // Request from the destination
  // ==========================================================================

  dte_sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  // The held word loads only at the edge that raises ack, after ack has been
  // low for a whole ring cycle. A destination that saw ack high captures
  // within two of its own cycles, so it never meets a load.
  //
  // The logic reset reaches ack one edge after the reset pin, so the port
  // gate, which falls with the pin, holds off both the load and ack. A
  // destination leaving its own reset then never takes the word of a ring
  // whose reset has begun.
  assign load = request_sync & ~ack & port_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync & port_enable;
    end
  end

  // ==========================================================================
  // Held configuration
  // ==========================================================================

  dte_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= config_value;
  end

endmodule
