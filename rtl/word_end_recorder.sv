// ======================================================================
// word_end_recorder.sv: backpointer ring writes and word-end output
// ======================================================================

module word_end_recorder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [8:0]  frame_number,
  input  logic        record_valid,
  input  logic [6:0]  record_word,
  input  logic [15:0] record_score,
  input  logic        frame_end,
  input  logic        word_end_ready,
  output logic        word_end_valid,
  output logic [31:0] word_end_data,
  output logic        word_end_pending,
  output logic [15:0] record_count,
  output logic [8:0]  write_address,
  output logic        backptr_csb0,
  output logic [8:0]  backptr_addr0,
  output logic [31:0] backptr_din0
);

  // ======================================================================
  // Ring
  // ======================================================================

  logic [8:0] ring_q;

  assign write_address = ring_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_q       <= 9'd0;
      record_count <= 16'd0;
      backptr_csb0 <= 1'b1;
    end else begin
      backptr_csb0 <= !record_valid;
      if (clear) begin
        ring_q       <= 9'd0;
        record_count <= 16'd0;
      end else if (record_valid) begin
        ring_q <= ring_q + 9'd1;
        if (record_count != 16'hFFFF) begin
          record_count <= record_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    backptr_addr0 <= ring_q;
    backptr_din0  <= {frame_number, record_word, record_score};
  end

  // ======================================================================
  // Word end
  // ======================================================================

  // Exits are recorded in ascending state order, so on equal scores the
  // first record of the frame is kept.
  logic        seen_q;
  logic [6:0]  best_word_q;
  logic [15:0] best_score_q;
  logic [31:0] pending_data_q;
  logic        offer;

  assign offer = word_end_pending && (!word_end_valid || word_end_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen_q           <= 1'b0;
      word_end_pending <= 1'b0;
      word_end_valid   <= 1'b0;
      word_end_data    <= 32'd0;
    end else begin
      if (clear || frame_end) begin
        seen_q <= 1'b0;
      end else if (record_valid) begin
        seen_q <= 1'b1;
      end
      if (clear) begin
        word_end_pending <= 1'b0;
      end else if (frame_end) begin
        word_end_pending <= 1'b1;
      end else if (offer) begin
        word_end_pending <= 1'b0;
      end
      if (offer) begin
        word_end_valid <= 1'b1;
        word_end_data  <= pending_data_q;
      end else if (word_end_ready) begin
        word_end_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid && (!seen_q || record_score > best_score_q)) begin
      best_word_q  <= record_word;
      best_score_q <= record_score;
    end
    if (frame_end) begin
      pending_data_q <= {frame_number, seen_q ? best_word_q : 7'd0, seen_q ? best_score_q : 16'd0};
    end
  end

endmodule
