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

  // Request stays low until the acknowledge has been sampled at or after the
  // edge that leaves reset. An ack raised before then may hold a word loaded
  // before this reset ended, or before a ring reset took effect, so the first
  // capture waits for ack to fall and rise again.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle  <= '0;
      request <= 1'b0;
    end else begin
      settle  <= {settle[0], 1'b1};
      request <= settle[1] & ~ack_sync;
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
