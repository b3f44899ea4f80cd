// ============================================================================
// dte_config_sink.sv
// Destination side of the configuration handshake
// ============================================================================

module dte_config_sink #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  output logic             request,
  input  logic             ack,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] config_value,
  output logic             received
);

  import dte_pkg::*;

  logic ack_sync;
  logic capture;
  logic config_enable;
  logic config_clk;

  // ==========================================================================
  // Acknowledge from the ring
  // ==========================================================================

  dte_sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Request loop
  // ==========================================================================

  // Request leaves reset low, so the first capture follows an ack raised for
  // a request of this reset's own. An ack still high from before the reset
  // may carry a word that the ring loaded before its own reset began.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= ~ack_sync;
    end
  end

  assign capture = request & ack_sync;

  // ==========================================================================
  // Configuration in this domain
  // ==========================================================================

  assign config_enable = capture | ~reset_n;

  dte_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      config_value <= RESET_VALUE;
    end else begin
      config_value <= held;
    end
  end

  // First capture since this domain's reset
  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      received <= 1'b0;
    end else begin
      received <= 1'b1;
    end
  end

endmodule
