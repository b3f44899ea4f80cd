// ============================================================================
// dte_atb_master.sv
// Packet-buffer read side, ATB beats and flush
// ============================================================================

module dte_atb_master
  import dte_pkg::*;
(
  input  logic                    clk_atb,
  input  logic                    reset_n,
  input  logic                    port_enable,
  input  logic                    scan_en,
  input  logic                    core_reset_n,
  input  logic [6:0]              atb_id_config,
  input  logic                    config_received,

  // Packet buffer read port
  output logic                    buffer_read_enable,
  output logic [5:0]              buffer_read_address,
  input  logic [WORD_BYTES*8-1:0] buffer_read_data,

  // Pointers and flush from the packer
  input  logic [WPTR_BITS-1:0]    write_pointer,
  output logic [WPTR_BITS-1:0]    read_pointer,
  output logic                    flush_request,
  input  logic                    flush_acknowledge,
  input  logic [WPTR_BITS-1:0]    flush_point,
  input  logic                    flush_partial,
  input  logic [3:0]              flush_bytes,

  // ATB port
  output logic [63:0]             atb_data,
  output logic [2:0]              atb_bytes,
  output logic [6:0]              atb_id,
  output logic                    atb_valid,
  input  logic                    atb_ready,
  input  logic                    atb_afvalid,
  output logic                    atb_afready
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic                 word_valid;
  logic                 word_high;
  logic                 word_partial;
  logic [3:0]           word_bytes;
  logic                 beat_valid;
  logic                 beat_last;
  logic                 beat_orphan;
  logic [WPTR_BITS-1:0] sent_pointer;
  logic                 flush_busy;
  logic                 afready;

  // ==========================================================================
  // Trace ID
  // ==========================================================================

  // A new ATB_ID is taken only with the buffer empty, so buffered bytes keep
  // the ID they were written under. After reset nothing is sent until the
  // first configuration has arrived, which is taken at once.
  logic       id_taken;
  logic [6:0] id_current;
  logic       buffer_empty;
  logic       id_update;

  assign buffer_empty = (read_pointer == write_pointer) && !word_valid && !beat_valid;
  assign id_update    = config_received && (!id_taken || buffer_empty);

  always_ff @(posedge clk_atb) begin
    if (!reset_n) begin
      id_taken   <= 1'b0;
      id_current <= ATB_ID_RESET;
    end else if (id_update) begin
      id_taken   <= 1'b1;
      id_current <= atb_id_config;
    end
  end

  // ==========================================================================
  // Beat and word read decisions
  // ==========================================================================

  // The core domain's registered reset, as a timed path. While it is low no
  // beat is loaded and the read side returns to word 0. A read issued then
  // is harmless, because the read pointer never passes the write pointer.
  logic core_run;
  logic beat_free;
  logic beat_load;
  logic word_short;
  logic load_last;
  logic word_done;
  logic read_issue;

  assign core_run   = core_reset_n;
  assign beat_free  = !beat_valid || atb_ready;
  assign beat_load  = core_run && id_taken && word_valid && beat_free;
  assign word_short = word_partial && (!word_bytes[3] || word_bytes[2:0] == 3'd0);
  assign load_last  = word_high || word_short;
  assign word_done  = !word_valid || (beat_free && load_last);
  assign read_issue = (read_pointer != write_pointer) && word_done;

  assign buffer_read_enable  = read_issue;
  assign buffer_read_address = read_pointer[5:0];

  // ==========================================================================
  // Flush decisions
  // ==========================================================================

  logic flush_start;
  logic flush_acked;
  logic flush_match;
  logic flush_done;

  assign flush_start = atb_afvalid && !flush_busy && !afready;
  assign flush_acked = flush_busy && (flush_acknowledge == flush_request);
  assign flush_match = flush_acked && flush_partial && (read_pointer == flush_point - 7'd1);

  // With the core domain in reset its bytes are discarded, so the flush is
  // answered once no beat is offered.
  assign flush_done  = flush_busy && (core_run ? (flush_acked && sent_pointer == flush_point && !(beat_valid && beat_orphan))
                                               : !beat_valid);

  // ==========================================================================
  // Pointers and word stage
  // ==========================================================================

  // The word stage is the macro's own read register, which holds the word
  // until the next read.
  always_ff @(posedge clk_atb) begin
    if (!reset_n || !core_run) begin
      read_pointer <= '0;
      word_valid   <= 1'b0;
      word_high    <= 1'b0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 7'd1;
      word_valid   <= 1'b1;
      word_high    <= 1'b0;
    end else if (beat_load) begin
      word_valid   <= !load_last;
      word_high    <= 1'b1;
    end
  end

  logic word_clk;

  dte_clock_gate u_word_gate (
    .clk         (clk_atb),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Partial-word tag of the word read
  always_ff @(posedge word_clk) begin
    if (read_issue) begin
      word_partial <= flush_match;
      word_bytes   <= flush_bytes;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // A beat offered when the core domain resets stays until accepted but is
  // marked orphan, so it no longer counts toward a flush point.
  always_ff @(posedge clk_atb) begin
    if (!reset_n) begin
      beat_valid   <= 1'b0;
      beat_orphan  <= 1'b0;
      sent_pointer <= '0;
    end else if (!core_run) begin
      beat_valid   <= beat_valid && !atb_ready;
      beat_orphan  <= 1'b1;
      sent_pointer <= '0;
    end else begin
      if (beat_load) begin
        beat_valid  <= 1'b1;
        beat_orphan <= 1'b0;
      end else if (atb_ready) begin
        beat_valid  <= 1'b0;
      end
      if (beat_valid && atb_ready && beat_last && !beat_orphan) begin
        sent_pointer <= sent_pointer + 7'd1;
      end
    end
  end

  logic beat_clk;

  dte_clock_gate u_beat_gate (
    .clk         (clk_atb),
    .enable      (beat_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Beat data, held until accepted. The byte count and ID are reset so that
  // no control output of the port is unknown before the first beat.
  always_ff @(posedge beat_clk) begin
    if (!reset_n) begin
      atb_bytes <= 3'd7;
      atb_id    <= ATB_ID_RESET;
    end else if (beat_load) begin
      atb_bytes <= (word_partial && load_last) ? 3'(word_bytes - 4'd1) : 3'd7;
      atb_id    <= id_current;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (beat_load) begin
      atb_data  <= word_high ? buffer_read_data[127:64] : buffer_read_data[63:0];
      beat_last <= load_last;
    end
  end

  // Port gates
  assign atb_valid = beat_valid && port_enable;

  // ==========================================================================
  // Flush handshake
  // ==========================================================================

  always_ff @(posedge clk_atb) begin
    if (!reset_n) begin
      flush_request <= 1'b0;
      flush_busy    <= 1'b0;
      afready       <= 1'b0;
    end else begin
      flush_request <= flush_request ^ flush_start;
      flush_busy    <= flush_start || (flush_busy && !flush_done);
      afready       <= flush_done;
    end
  end

  assign atb_afready = afready && port_enable;

endmodule
