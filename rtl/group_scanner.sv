// ======================================================================
// group_scanner.sv: item issue, group find-next and item pipeline
// ======================================================================

module group_scanner
  import vsd_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [GROUPS-1:0]  active_cur,
  input  logic               prime,
  output logic               primed,
  input  logic               update_enable,
  input  logic               group_allowed,
  input  logic               slot_valid,
  input  logic               slot_pressure,
  input  logic [9:0]         slot_target,
  input  logic [15:0]        slot_score,
  output logic               slot_take,
  output logic               group_take,
  output logic               groups_done,
  output logic               pipeline_busy,
  output logic               issue_valid,
  output logic               issue_slot,
  output logic [7:0]         issue_group,
  output logic [1:0]         issue_lane,
  output logic               active_group4,
  output logic               item_valid5,
  output logic               item_slot5,
  output logic [1:0]         item_lane5,
  output logic [15:0]        item_score5,
  output logic               item_active5,
  output logic               group_valid7,
  output logic               item_slot7,
  output logic               item_follows7,
  output logic [7:0]         item_group6,
  output logic [HISTORY-1:0] history_match7,
  output logic               same_item8,
  output logic               item_valid10,
  output logic [7:0]         item_group10,
  output logic               superseded10
);

  localparam int LAST_STAGE = 8 + HISTORY;

  // ======================================================================
  // Find-next
  // ======================================================================

  logic [GROUPS-1:0] requested;
  logic [BLOCKS-1:0] block_any;
  logic [BLOCKS-1:0] summary_q;
  logic [3:0]        block_q;
  logic [15:0]       remaining_q;
  logic [3:0]        next_block_q;
  logic              next_valid_q;
  logic [15:0]       next_remaining_q;
  logic [1:0]        prime_q;
  logic              group_ready;
  logic [15:0]       lowest_bit;
  logic [15:0]       remaining_after;
  logic              promote;
  logic              search_load;
  logic [15:0]       search_mask;
  logic [15:0]       search;
  logic [3:0]        search_block;

  // requested groups
  assign requested = active_cur | {active_cur[GROUPS-2:0], 1'b0};

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_any[b] = |requested[16*b +: 16];
    end
  end

  // Slots go first only when their queue fills or no group can issue, so
  // that the exits of the last groups are found while earlier slots still
  // wait and the frame ends without an idle tail.
  assign group_ready     = update_enable && group_allowed && remaining_q != 16'd0;
  assign slot_take       = slot_valid && (slot_pressure || !group_ready);
  assign group_take      = group_ready && !slot_take;
  assign lowest_bit      = remaining_q & (~remaining_q + 16'd1);
  assign remaining_after = remaining_q & ~lowest_bit;

  // The next non-empty block is found one block ahead, so that the
  // current block's last group and the next block's first group issue
  // in consecutive cycles.
  assign promote      = next_valid_q && (remaining_q == 16'd0 || (group_take && remaining_after == 16'd0));
  assign search_load  = prime_q[0] || promote;
  assign search_mask  = prime_q[0] ? 16'hFFFF : (16'hFFFE << next_block_q);
  assign search       = summary_q & search_mask;
  assign search_block = lowest_index(search);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prime_q      <= 2'b00;
      primed       <= 1'b0;
      remaining_q  <= 16'd0;
      next_valid_q <= 1'b0;
    end else begin
      prime_q <= {prime_q[0], prime};
      primed  <= prime_q[1];
      if (prime_q[0]) begin
        remaining_q <= 16'd0;
      end else if (promote) begin
        remaining_q <= next_remaining_q;
      end else if (group_take) begin
        remaining_q <= remaining_after;
      end
      if (search_load) begin
        next_valid_q <= search != 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      summary_q <= block_any;
    end
    if (promote) begin
      block_q <= next_block_q;
    end
    if (search_load) begin
      next_block_q     <= search_block;
      next_remaining_q <= requested[{search_block, 4'd0} +: 16];
    end
  end

  assign groups_done = remaining_q == 16'd0 && !next_valid_q && prime_q == 2'b00;

  // ======================================================================
  // Item pipeline
  // ======================================================================

  // Stage n holds the item issued n cycles ago. Group numbers run to the
  // last stage that the token bypass compares against.
  logic        valid_q   [1:LAST_STAGE];
  logic [7:0]  group_q   [1:LAST_STAGE];
  logic        slot_q    [1:7];
  logic [1:0]  lane_q    [1:5];
  logic [15:0] score_q   [1:5];
  logic        active_q  [2:5];
  logic        follows_q [2:7];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 1; n <= LAST_STAGE; n++) begin
        valid_q[n] <= 1'b0;
      end
    end else begin
      valid_q[1] <= slot_take || group_take;
      for (int n = 2; n <= LAST_STAGE; n++) begin
        valid_q[n] <= valid_q[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    // issue register
    group_q[1] <= slot_take ? slot_target[9:2] : {block_q, lowest_index(remaining_q)};
    slot_q[1]  <= slot_take;
    lane_q[1]  <= slot_target[1:0];
    score_q[1] <= slot_score;

    // active lookups
    active_q[2]  <= active_cur[group_q[1]];
    follows_q[2] <= group_q[1] != 8'd0 && active_cur[group_q[1] - 8'd1];

    // stage shift
    for (int n = 2; n <= LAST_STAGE; n++) begin
      group_q[n] <= group_q[n-1];
    end
    for (int n = 2; n <= 7; n++) begin
      slot_q[n] <= slot_q[n-1];
    end
    for (int n = 2; n <= 5; n++) begin
      lane_q[n]  <= lane_q[n-1];
      score_q[n] <= score_q[n-1];
    end
    for (int n = 3; n <= 5; n++) begin
      active_q[n] <= active_q[n-1];
    end
    for (int n = 3; n <= 7; n++) begin
      follows_q[n] <= follows_q[n-1];
    end
  end

  // ======================================================================
  // Token bypass selection
  // ======================================================================

  // The item in stage 7 is compared with the items that will sit in
  // history places 1 to HISTORY one cycle later. The newest match wins,
  // and the item right ahead of it is compared separately for the merge.
  // Every lane registers its own copy of both results, so that no single
  // flop drives the selects of all four lanes.
  always_comb begin
    history_match7 = '0;
    for (int k = HISTORY; k >= 1; k--) begin
      if (valid_q[8+k] && group_q[8+k] == group_q[7]) begin
        history_match7 = HISTORY'(1) << (k - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    same_item8 <= valid_q[8] && group_q[8] == group_q[7];
  end

  // ======================================================================
  // Token write
  // ======================================================================

  // The token read of a new item on its group's word would meet, on one
  // edge, the write of the item nine places ahead, and the macro leaves
  // such a read undefined. That write is dropped, because the new item
  // takes its value from the bypass and writes a score at least as high.
  assign superseded10 = valid_q[1] && group_q[1] == group_q[10];

  // ======================================================================
  // Outputs
  // ======================================================================

  always_comb begin
    pipeline_busy = 1'b0;
    for (int n = 1; n <= DRAIN_STAGE; n++) begin
      pipeline_busy = pipeline_busy || valid_q[n];
    end
  end

  assign issue_valid   = valid_q[1];
  assign issue_slot    = slot_q[1];
  assign issue_group   = group_q[1];
  assign issue_lane    = lane_q[1];
  assign active_group4 = valid_q[4] && !slot_q[4] && active_q[4];
  assign item_valid5   = valid_q[5];
  assign item_slot5    = slot_q[5];
  assign item_lane5    = lane_q[5];
  assign item_score5   = score_q[5];
  assign item_active5  = active_q[5];
  assign group_valid7  = valid_q[7] && !slot_q[7];
  assign item_slot7    = slot_q[7];
  assign item_follows7 = follows_q[7];
  assign item_group6   = group_q[6];
  assign item_valid10  = valid_q[10];
  assign item_group10  = group_q[10];

endmodule
