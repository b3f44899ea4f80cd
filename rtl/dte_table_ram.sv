// ============================================================================
// dte_table_ram.sv
// Stride-table register file wrapper
// ============================================================================

module dte_table_ram
  import dte_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [63:0]         read_data,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [63:0]         write_data
);

  logic read_clk;
  logic write_clk;

  // ==========================================================================
  // Port clock gates
  // ==========================================================================

  // Each port is clocked only at the edges where its enable is high. A read
  // port that is not clocked holds its data, as one whose enable is low.
  dte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  dte_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
