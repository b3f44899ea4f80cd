// ============================================================================
// dte_reset_sync.sv
// Reset synchroniser with port gate
// ============================================================================

module dte_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_enable,
  output logic reset_n
);

  logic async_n;
  logic stage1_qn;
  logic stage2_qn;
  logic released;

  // In test mode the pin must not reach the asynchronous inputs
  assign async_n = rst_pin_n | test_mode;

  // Stage 1 clears and stage 2 sets on the pin, so QN of stage 2 is the
  // synchronised reset without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_n),
    .QN     (stage2_qn)
  );

  assign released = stage2_qn | test_mode;

  // Registered copy, so both edges of the logic reset leave a clock edge
  always_ff @(posedge clk) begin
    reset_n <= released;
  end

  assign port_enable = released & reset_n;

endmodule
