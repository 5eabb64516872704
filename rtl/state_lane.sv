// ======================================================================
// state_lane.sv: one lane's state update and token merge
// ======================================================================

module state_lane
  import vsd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic [15:0]        offset,
  input  logic               parity,
  input  logic [15:0]        floor_score,
  input  logic [31:0]        net_record,
  input  logic [31:0]        token_word,
  input  logic [31:0]        senone_word,
  input  logic               active_group4,
  input  logic               item_slot5,
  input  logic [1:0]         item_lane5,
  input  logic [15:0]        item_score5,
  input  logic               item_active5,
  input  logic               item_slot7,
  input  logic [15:0]        enter_score7,
  input  logic [HISTORY-1:0] history_match7,
  input  logic               next_active7,
  input  logic               same_item8,
  output logic               exit_valid,
  output logic [7:0]         exit_index,
  output logic [15:0]        exit_score,
  output logic [15:0]        forward_score7,
  output logic [15:0]        merged_score10,
  output logic [15:0]        old_score10
);

  // ======================================================================
  // Stage 5: record and token from the macros
  // ======================================================================

  logic [15:0] token_cur;
  logic [15:0] token_cur5;
  logic [15:0] token_next5;
  logic [7:0]  self_cost5;
  logic [7:0]  forward_cost5;
  logic        initial5;
  logic [1:0]  senone_byte5;

  assign token_cur = parity ? token_word[31:16] : token_word[15:0];

  always_ff @(posedge clk) begin
    token_cur5    <= token_cur;
    token_next5   <= parity ? token_word[15:0] : token_word[31:16];
    self_cost5    <= net_record[SELF_LSB +: 8];
    forward_cost5 <= net_record[FORWARD_LSB +: 8];
    initial5      <= net_record[INITIAL_BIT];
    senone_byte5  <= net_record[SENONE_LSB +: 2];
    exit_valid    <= active_group4 && net_record[FINAL_BIT] && token_cur != 16'd0;
  end

  // ======================================================================
  // Stage 6: current score and word exit
  // ======================================================================

  logic [15:0] rebased;
  logic        slot_target;
  logic [15:0] current;

  assign rebased     = rebase(token_cur5, offset);
  assign slot_target = item_slot5 && item_lane5 == 2'(LANE);

  // A slot enters its target lane as a current score that pays no cost
  // of its own.
  always_comb begin
    if (item_slot5) begin
      current = slot_target ? item_score5 : 16'd0;
    end else begin
      current = item_active5 ? rebased : 16'd0;
    end
  end

  // word exit
  assign exit_index = forward_cost5;
  assign exit_score = rebased;

  logic [15:0] current6;
  logic [7:0]  self_cost6;
  logic [7:0]  forward_cost6;
  logic        initial6;
  logic [15:0] token_next6;
  logic [1:0]  senone_byte6;

  always_ff @(posedge clk) begin
    current6      <= current;
    self_cost6    <= item_slot5 ? 8'd0 : self_cost5;
    forward_cost6 <= forward_cost5;
    initial6      <= initial5;
    token_next6   <= token_next5;
    senone_byte6  <= senone_byte5;
  end

  // ======================================================================
  // Stage 7: stay and forward scores
  // ======================================================================

  logic [15:0] stay7;
  logic        initial7;
  logic [15:0] token_next7;
  logic [1:0]  senone_byte7;

  always_ff @(posedge clk) begin
    stay7          <= cost_sub(current6, self_cost6);
    forward_score7 <= cost_sub(current6, forward_cost6);
    initial7       <= initial6;
    token_next7    <= token_next6;
    senone_byte7   <= senone_byte6;
  end

  // ======================================================================
  // Stage 8: best path into the state
  // ======================================================================

  logic [15:0]        enter;
  logic [15:0]        path8;
  logic [15:0]        token_next8;
  logic [7:0]         senone_cost8;
  logic [HISTORY-1:0] history_select8;
  logic               next_active8;

  assign enter = (item_slot7 || initial7) ? 16'd0 : enter_score7;

  always_ff @(posedge clk) begin
    path8           <= score_max(stay7, enter);
    token_next8     <= token_next7;
    senone_cost8    <= senone_word[8*senone_byte7 +: 8];
    history_select8 <= history_match7;
    next_active8    <= next_active7;
  end

  // ======================================================================
  // Stage 9: acoustic cost and previous next-frame score
  // ======================================================================

  logic [15:0] history_q [1:HISTORY];
  logic [15:0] candidate;
  logic [15:0] new9;
  logic [15:0] candidate9;
  logic        same_item9;

  // A pending write of the same group replaces the word read from the
  // macro, which missed it. Without one, a clear next-frame bit means the
  // word holds no token whatever the macro returned.
  always_comb begin
    candidate = next_active8 ? token_next8 : 16'd0;
    for (int k = 1; k <= HISTORY; k++) begin
      if (history_select8[k-1]) begin
        candidate = history_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    new9       <= cost_sub(path8, senone_cost8);
    candidate9 <= candidate;
    same_item9 <= same_item8;
  end

  // ======================================================================
  // Stage 10: merge by maximum
  // ======================================================================

  logic [15:0] old_score;
  logic        raises;

  // The item one cycle ahead on the same group comes straight from its
  // merge.
  assign old_score = same_item9 ? history_q[1] : candidate9;
  assign raises    = new9 >= floor_score && new9 > old_score;

  always_ff @(posedge clk) begin
    history_q[1] <= raises ? new9 : old_score;
    old_score10  <= old_score;
    for (int k = 2; k <= HISTORY; k++) begin
      history_q[k] <= history_q[k-1];
    end
  end

  assign merged_score10 = history_q[1];

endmodule
