// ======================================================================
// score_input.sv: score beats and senone macro ports
// ======================================================================

module score_input
  import vsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          score_valid,
  output logic                          score_ready,
  input  logic [31:0]                   score_data,
  input  logic                          load_start,
  input  logic                          stop_pending,
  output logic                          load_done,
  output logic                          load_cancelled,
  input  logic [GROUP_STATES-1:0]       read_valid,
  input  logic [GROUP_STATES-1:0][7:0]  read_word,
  output logic [1:0]                    senone_csb0,
  output logic [1:0]                    senone_web0,
  output logic [1:0][7:0]               senone_addr0,
  output logic [1:0][31:0]              senone_din0,
  output logic [1:0]                    senone_csb1,
  output logic [1:0][7:0]               senone_addr1,
  input  logic [1:0][31:0]              senone_dout0,
  input  logic [1:0][31:0]              senone_dout1,
  output logic [GROUP_STATES-1:0][31:0] senone_word
);

  // ======================================================================
  // Beats
  // ======================================================================

  logic       accept;
  logic       last_beat;
  logic       cancel;
  logic [7:0] beat_q;

  assign accept    = score_valid && score_ready;
  assign last_beat = accept && beat_q == 8'd255;

  // STOP before the first beat of a frame ends the load unstarted.
  assign cancel = score_ready && stop_pending && beat_q == 8'd0 && !accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      score_ready    <= 1'b0;
      load_done      <= 1'b0;
      load_cancelled <= 1'b0;
      beat_q         <= 8'd0;
    end else begin
      load_cancelled <= cancel;
      if (load_start) begin
        score_ready <= 1'b1;
        load_done   <= 1'b0;
        beat_q      <= 8'd0;
      end else begin
        if (last_beat || cancel) begin
          score_ready <= 1'b0;
        end
        if (last_beat) begin
          load_done <= 1'b1;
        end
        if (accept) begin
          beat_q <= beat_q + 8'd1;
        end
      end
    end
  end

  // ======================================================================
  // Senone macros
  // ======================================================================

  // Beat w goes to word w of both copies through port 0, which the lane
  // reads share. A beat is never accepted in a cycle that issues a lane
  // read on port 0, because the next load waits for the last senone read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      senone_csb0 <= 2'b11;
      senone_web0 <= 2'b11;
      senone_csb1 <= 2'b11;
    end else begin
      for (int c = 0; c < 2; c++) begin
        senone_csb0[c] <= !(accept || read_valid[2*c]);
        senone_web0[c] <= !accept;
        senone_csb1[c] <= !read_valid[2*c+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      senone_addr0[c]    <= accept ? beat_q : read_word[2*c];
      senone_din0[c]     <= score_data;
      senone_addr1[c]    <= read_word[2*c+1];
      senone_word[2*c]   <= senone_dout0[c];
      senone_word[2*c+1] <= senone_dout1[c];
    end
  end

endmodule
