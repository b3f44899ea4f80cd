// ============================================================================
// dte_buffer_ram.sv
// Packet buffer, two 64x64 macros as 64 x 128 bits
// ============================================================================

module dte_buffer_ram (
  input  logic         scan_en,
  input  logic         clk_core,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         clk_atb,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  logic low_write_clk;
  logic low_read_clk;
  logic high_write_clk;
  logic high_read_clk;

  // ==========================================================================
  // Port clock gates
  // ==========================================================================

  // One gate for each port of each macro, beside its macro. A port is
  // clocked only at the edges where its enable is high, and a read port
  // that is not clocked holds its data, as one whose enable is low.
  dte_clock_gate u_low_write_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (low_write_clk)
  );

  dte_clock_gate u_low_read_gate (
    .clk         (clk_atb),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (low_read_clk)
  );

  dte_clock_gate u_high_write_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (high_write_clk)
  );

  dte_clock_gate u_high_read_gate (
    .clk         (clk_atb),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (high_read_clk)
  );

  // ==========================================================================
  // Low half, bytes 0 to 7 of each word
  // ==========================================================================

  fakeregfile_64x64 u_low (
    .rclk      (low_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (low_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // High half, bytes 8 to 15 of each word
  // ==========================================================================

  fakeregfile_64x64 u_high (
    .rclk      (high_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (high_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // Read against write of one word
  // ==========================================================================

  // Every clk_atb edge is also a clk_core edge, so checking on clk_atb sees
  // both ports at each edge where a read can happen. The write port signals
  // are sampled before the clk_core registers update at that edge. Enables
  // still unknown before the first reset edge are not counted.
  read_write_apart : assert property (
    @(posedge clk_atb) !(read_enable === 1'b1 && write_enable === 1'b1 && read_address == write_address)
  ) else $error("packet buffer word %0d read at the edge of its write", read_address);

endmodule
