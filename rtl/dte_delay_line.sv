// ============================================================================
// dte_delay_line.sv
// Slot and group information from E1 to E5
// ============================================================================

module dte_delay_line
  import dte_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  slot_info_t [SLOTS-1:0]      slot_info,
  input  holder_select_t [SLOTS-1:0]  holder_select,
  input  group_info_t                 group_info,
  output slot_info_t [SLOTS-1:0]      slot_info_e4,
  output holder_select_t [SLOTS-1:0]  holder_select_e4,
  output group_info_t                 group_info_e4,
  output slot_info_t [SLOTS-1:0]      slot_info_e5,
  output group_info_t                 group_info_e5
);

  localparam int STAGES = 4;

  slot_info_t [SLOTS-1:0]      slot_stage [STAGES+1];
  holder_select_t [SLOTS-1:0]  holder_stage [STAGES];
  group_info_t                 group_stage [STAGES+1];

  assign slot_stage[0]   = slot_info;
  assign holder_stage[0] = holder_select;
  assign group_stage[0]  = group_info;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage

    slot_info_t [SLOTS-1:0]  slot_q;
    group_info_t             group_q;
    logic [SLOTS-1:0]        slot_traced_q;
    logic                    group_traced_q;
    logic                    stage_clk;

    // Traced bits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_traced_q <= 1'b0;
        slot_traced_q  <= '0;
      end else begin
        group_traced_q <= group_stage[stage].traced;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_traced_q[slot] <= slot_stage[stage][slot].traced;
        end
      end
    end

    // Payload
    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_stage[stage].traced),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      slot_q  <= slot_stage[stage];
      group_q <= group_stage[stage];
    end

    // Traced bits come from the reset registers
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_stage[stage+1][slot]        = slot_q[slot];
        slot_stage[stage+1][slot].traced = slot_traced_q[slot];
      end
      group_stage[stage+1]        = group_q;
      group_stage[stage+1].traced = group_traced_q;
    end

    // Holder selects, used up to E4 and never in slot 0
    if (stage < STAGES - 1) begin : g_holder

      holder_select_t [SLOTS-1:1]  holder_q;

      always_ff @(posedge stage_clk) begin
        holder_q <= holder_stage[stage][SLOTS-1:1];
      end

      assign holder_stage[stage+1] = {holder_q, holder_select_t'('0)};

    end

  end

  assign slot_info_e4     = slot_stage[STAGES-1];
  assign holder_select_e4 = holder_stage[STAGES-1];
  assign group_info_e4    = group_stage[STAGES-1];
  assign slot_info_e5     = slot_stage[STAGES];
  assign group_info_e5    = group_stage[STAGES];

endmodule
