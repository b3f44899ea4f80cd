// ============================================================================
// dte_packer.sv
// Staging, overflow, resume and packet-buffer writes
// ============================================================================

module dte_packer
  import dte_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    atb_reset_n,

  // Group assembly and filter
  input  chunk_t                  chunk,
  output logic                    resume_request,

  // Packet buffer write port
  output logic                    buffer_write_enable,
  output logic [5:0]              buffer_write_address,
  output logic [WORD_BYTES*8-1:0] buffer_write_data,

  // Pointers and flush to the ATB side
  output logic [WPTR_BITS-1:0]    write_pointer,
  input  logic [WPTR_BITS-1:0]    read_pointer,
  input  logic                    flush_request,
  output logic                    flush_acknowledge,
  output logic [WPTR_BITS-1:0]    flush_point,
  output logic                    flush_partial,
  output logic [3:0]              flush_bytes,

  // Status counters
  output logic [31:0]             lost_ops,
  output logic [31:0]             overflows
);

  localparam int STAGE_WORDS = STAGING_BYTES / WORD_BYTES;
  localparam int STAGE_BITS  = STAGING_BYTES * 8;

  typedef enum logic [1:0] {
    PACK_APPEND = 2'd0,
    PACK_DROP   = 2'd1,
    PACK_RESUME = 2'd2
  } pack_state_t;

  // Saturating add
  function automatic logic [31:0] add_saturating(logic [31:0] value, logic [2:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {30'd0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [WORD_BYTES*8-1:0] stage_word [STAGE_WORDS];
  logic [1:0]              stage_head;
  logic [6:0]              stage_count;
  logic [5:0]              stage_tail;
  pack_state_t             state;
  logic [31:0]             drop_count;
  logic                    drop_pending;
  logic [WPTR_BITS-1:0]    issue_pointer;
  logic                    flush_seen;
  logic                    flush_active;
  logic                    resume_outstanding;

  // ==========================================================================
  // Buffer space and word write
  // ==========================================================================

  // The ATB domain's registered reset and read pointer are timed paths into
  // local registers. While the reset is low the buffer is held empty and
  // every chunk is dropped.
  logic                 run;
  logic                 buffer_full;
  logic                 resume_room;
  logic                 word_write;
  logic [WPTR_BITS-1:0] next_issue;
  logic [WPTR_BITS-1:0] next_used;

  assign word_write = run && (stage_count[6:4] != 3'd0) && !buffer_full;
  assign next_issue = issue_pointer + {6'd0, word_write};
  assign next_used  = next_issue - read_pointer;

  // Timed sample of the ATB reset
  always_ff @(posedge clk_core) begin
    run <= atb_reset_n;
  end

  // Buffer fill for the next edge. The read pointer used is one edge old,
  // so the fill can only be overstated, never understated. Resuming waits
  // for 4 words or fewer, so the warm-up after the sync has the buffer.
  always_ff @(posedge clk_core) begin
    if (!reset_n || !run) begin
      buffer_full <= 1'b0;
      resume_room  <= 1'b1;
    end else begin
      buffer_full <= next_used[6];
      resume_room  <= (next_used <= 7'd4);
    end
  end

  // ==========================================================================
  // Flush padding
  // ==========================================================================

  // A flush rounds staging up to whole words, so the partial word leaves as
  // an ordinary word write and later bytes start on the next word.
  logic       flush_pad;
  logic [2:0] staged_words;
  logic [6:0] padded_count;
  logic [6:0] base_count;
  logic [6:0] free_bytes;
  logic [5:0] aligned_tail;
  logic [5:0] tail;

  assign flush_pad    = run && (flush_seen != flush_acknowledge) && !flush_active;
  assign staged_words = 3'((stage_count + 7'd15) >> 4);
  assign padded_count = flush_pad ? {staged_words, 4'd0} : stage_count;
  assign base_count   = padded_count - {2'd0, word_write, 4'd0};
  assign free_bytes   = 7'd64 - base_count;
  assign aligned_tail = (stage_tail[3:0] != 4'd0) ? {stage_tail[5:4] + 2'd1, 4'd0} : stage_tail;
  assign tail         = flush_pad ? aligned_tail : stage_tail;

  // ==========================================================================
  // Append, drop and overflow decision
  // ==========================================================================

  logic resume_due;
  logic packet_due;
  logic chunk_allowed;
  logic chunk_fits;
  logic chunk_append;
  logic chunk_dropped;
  logic overflow_event;
  logic append;

  // Resume, packet and fit
  assign resume_due     = run && (state == PACK_DROP) && (stage_count[6:4] == 3'd0) && resume_room;
  assign packet_due     = resume_due && drop_pending;
  assign chunk_allowed  = run && chunk.valid && ((state == PACK_APPEND) || (state == PACK_RESUME && chunk.resume));
  assign chunk_fits     = {1'b0, chunk.length} <= free_bytes;
  assign chunk_append   = chunk_allowed && chunk_fits;
  assign chunk_dropped  = chunk.valid && !chunk_append;
  assign overflow_event = chunk_allowed && !chunk_fits;
  assign append         = chunk_append || packet_due;

  // ==========================================================================
  // Append data, rotated to the staging tail
  // ==========================================================================

  logic [CHUNK_BYTES*8-1:0] append_bytes;
  logic [5:0]               append_length;
  logic [STAGE_BITS-1:0]    rotate_data [7];
  logic [STAGING_BYTES-1:0] byte_enable;

  // Overflow packet: 0x00, 0x02, dropped count
  assign append_bytes  = packet_due ? {{(CHUNK_BYTES-6){8'h00}}, drop_count, 8'h02, 8'h00} : chunk.bytes;
  assign append_length = packet_due ? 6'd6 : chunk.length;

  assign rotate_data[0] = {{(STAGING_BYTES-CHUNK_BYTES){8'h00}}, append_bytes};

  // Byte rotation in six steps
  for (genvar step = 0; step < 6; step++) begin : g_rotate
    localparam int BYTES = 1 << step;
    assign rotate_data[step+1] = tail[step] ? {rotate_data[step][STAGE_BITS-1-8*BYTES:0], rotate_data[step][STAGE_BITS-1 -: 8*BYTES]}
                                            : rotate_data[step];
  end

  // Each byte's distance from the tail comes from registers, so the chunk
  // length, which arrives late, passes only one compare to the enables.
  for (genvar position = 0; position < STAGING_BYTES; position++) begin : g_enable
    logic [5:0] distance;

    assign distance              = 6'(position) - tail;
    assign byte_enable[position] = append && (distance < append_length);
  end

  // A word is touched when the tail lies in it or its first byte is within
  // the length, which gives the clock gates the same single compare.
  logic [STAGE_WORDS-1:0] word_enable;

  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_word_enable
    logic [5:0] distance;

    assign distance          = 6'(WORD_BYTES * word) - tail;
    assign word_enable[word] = append && (append_length != 6'd0) && (tail[5:4] == 2'(word) || distance < append_length);
  end

  // ==========================================================================
  // Staging words
  // ==========================================================================

  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
    logic                    word_clk;
    logic [WORD_BYTES*8-1:0] word_data;

    dte_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int index = 0; index < WORD_BYTES; index++) begin
        if (byte_enable[WORD_BYTES*word+index]) begin
          word_data[8*index +: 8] <= rotate_data[6][8*(WORD_BYTES*word+index) +: 8];
        end
      end
    end

    assign stage_word[word] = word_data;
  end

  // ==========================================================================
  // Staging pointers and state
  // ==========================================================================

  logic [6:0] next_count;

  assign next_count = base_count + (append ? {1'b0, append_length} : 7'd0);

  always_ff @(posedge clk_core) begin
    if (!reset_n || !run) begin
      stage_head     <= '0;
      stage_count    <= '0;
      stage_tail     <= '0;
      issue_pointer  <= '0;
      write_pointer  <= '0;
      state          <= PACK_DROP;
    end else begin
      stage_head     <= stage_head + {1'b0, word_write};
      stage_count    <= next_count;
      stage_tail     <= tail + (append ? append_length : 6'd0);
      issue_pointer  <= next_issue;
      write_pointer  <= issue_pointer;
      case (state)
        PACK_APPEND: begin
          if (overflow_event) begin
            state <= PACK_DROP;
          end
        end
        PACK_DROP: begin
          if (resume_due) begin
            state <= PACK_RESUME;
          end
        end
        default: begin
          if (overflow_event) begin
            state <= PACK_DROP;
          end else if (chunk_append) begin
            state <= PACK_APPEND;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Resume request
  // ==========================================================================

  // One request is outstanding until its marked chunk arrives, across resets
  // of clk_atb, because the filter keeps the mark pending through them. A
  // marked chunk that arrives while the packer still drops (in an ATB reset or
  // at the resume edge) is lost, so the request is made again.
  logic marked_arrival;

  assign marked_arrival = chunk.valid && chunk.resume;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      resume_outstanding <= 1'b0;
      resume_request     <= 1'b0;
    end else begin
      resume_outstanding <= resume_due || (resume_outstanding && !marked_arrival);
      resume_request     <= resume_due && (!resume_outstanding || marked_arrival);
    end
  end

  // The tail register repeats head and count, kept apart for timing
  tail_matches_count : assert property (
    @(posedge clk_core) disable iff (!reset_n) stage_tail == {stage_head, 4'd0} + stage_count[5:0]
  ) else $error("staging tail %0d does not match head %0d and count %0d", stage_tail, stage_head, stage_count);

  // ==========================================================================
  // Buffer write register
  // ==========================================================================

  logic write_clk;

  dte_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (word_write) begin
      buffer_write_address <= issue_pointer[5:0];
      buffer_write_data    <= stage_word[stage_head];
    end
  end

  // The macro samples the word one edge later, and write_pointer moves at
  // that same edge, so the ATB side never sees a word before it is written.
  always_ff @(posedge clk_core) begin
    if (!reset_n || !run) begin
      buffer_write_enable <= 1'b0;
    end else begin
      buffer_write_enable <= word_write;
    end
  end

  // ==========================================================================
  // Flush handshake
  // ==========================================================================

  // Sampling copy of the ATB side's request toggle, kept out of reset so
  // that an acknowledge taken in reset matches the live request.
  always_ff @(posedge clk_core) begin
    flush_seen <= flush_request;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n || !run) begin
      flush_acknowledge <= flush_seen;
      flush_active      <= 1'b0;
    end else if (flush_active && issue_pointer == flush_point) begin
      flush_acknowledge <= flush_seen;
      flush_active      <= 1'b0;
    end else if (flush_pad) begin
      flush_active      <= 1'b1;
    end
  end

  logic record_enable;
  logic record_clk;

  assign record_enable = !reset_n || !run || flush_pad;

  dte_clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // Flush point and partial-word record
  always_ff @(posedge record_clk) begin
    if (!reset_n || !run) begin
      flush_point   <= '0;
      flush_partial <= 1'b0;
      flush_bytes   <= '0;
    end else if (flush_pad) begin
      flush_point   <= issue_pointer + {4'd0, staged_words};
      flush_partial <= stage_count[3:0] != 4'd0;
      flush_bytes   <= stage_count[3:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic lost_clk;
  logic overflow_clk;
  logic drop_clk;

  dte_clock_gate u_lost_gate (
    .clk         (clk_core),
    .enable      (!reset_n || chunk_dropped),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  dte_clock_gate u_overflow_gate (
    .clk         (clk_core),
    .enable      (!reset_n || overflow_event),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  dte_clock_gate u_drop_gate (
    .clk         (clk_core),
    .enable      (!reset_n || !run || chunk_dropped || packet_due),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // Status counters
  always_ff @(posedge lost_clk) begin
    if (!reset_n) begin
      lost_ops <= '0;
    end else if (chunk_dropped) begin
      lost_ops <= add_saturating(lost_ops, chunk.traced_count);
    end
  end

  always_ff @(posedge overflow_clk) begin
    if (!reset_n) begin
      overflows <= '0;
    end else if (overflow_event) begin
      overflows <= add_saturating(overflows, 3'd1);
    end
  end

  // The packet carries only the registered count, so groups dropped at the
  // resume edge, and those dropped after it until the marked group, are in
  // no overflow packet (LOST_OPS still counts them). A flag beside the count
  // keeps its zero test off the append path.
  logic        drop_counted;
  logic [31:0] base_drop_count;
  logic [31:0] next_drop_count;

  assign drop_counted    = chunk_dropped && !resume_due && !((state == PACK_RESUME) && !chunk.resume);
  assign base_drop_count = packet_due ? 32'd0 : drop_count;
  assign next_drop_count = drop_counted ? add_saturating(base_drop_count, chunk.traced_count) : base_drop_count;

  always_ff @(posedge drop_clk) begin
    if (!reset_n || !run) begin
      drop_count   <= '0;
      drop_pending <= 1'b0;
    end else if (chunk_dropped || packet_due) begin
      drop_count   <= next_drop_count;
      drop_pending <= (drop_counted && chunk.traced_count != 3'd0) || (drop_pending && !packet_due);
    end
  end

endmodule
