// ======================================================================
// prune_merge.sv: active bitmaps, bin histogram and pruning merge
// ======================================================================

module prune_merge
  import vsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic [15:0]                   beam,
  input  logic [3:0]                    bin_shift,
  input  logic [8:0]                    limit,
  input  logic                          item_valid10,
  input  logic [7:0]                    item_group10,
  input  logic [GROUP_STATES-1:0][15:0] merged_scores10,
  input  logic [GROUP_STATES-1:0][15:0] old_scores10,
  input  logic [7:0]                    lookup_group6,
  output logic                          lookup_active7,
  input  logic                          merge_start,
  output logic                          merge_done,
  output logic [15:0]                   frame_best,
  output logic [GROUPS-1:0]             active_cur
);

  // largest score of a group
  function automatic logic [15:0] group_best(input logic [GROUP_STATES-1:0][15:0] scores);
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;

    ge01 = scores[0] >= scores[1];
    ge02 = scores[0] >= scores[2];
    ge03 = scores[0] >= scores[3];
    ge12 = scores[1] >= scores[2];
    ge13 = scores[1] >= scores[3];
    ge23 = scores[2] >= scores[3];
    if (ge01 && ge02 && ge03) begin
      group_best = scores[0];
    end else if (!ge01 && ge12 && ge13) begin
      group_best = scores[1];
    end else if (!ge02 && !ge12 && ge23) begin
      group_best = scores[2];
    end else begin
      group_best = scores[3];
    end
  endfunction

  // ======================================================================
  // Next-frame bitmap
  // ======================================================================

  logic [GROUPS-1:0] active_next;
  logic              next_set;
  logic              keep_write;
  logic [4:0]        keep_block;
  logic              valid11;
  logic [7:0]        group11;
  logic [15:0]       best_new11;

  // The bit is set a stage after the merge and read two stages before the
  // lane uses it. Every item whose set is not yet seen then still sits in
  // the token bypass, which overrides the bit.
  assign next_set = valid11 && best_new11 != 16'd0;

  always_ff @(posedge clk) begin
    lookup_active7 <= active_next[lookup_group6];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active_next <= '0;
    end else if (clear) begin
      active_next <= '0;
    end else begin
      if (next_set) begin
        active_next[group11] <= 1'b1;
      end
      if (keep_write) begin
        active_next[PASS_WIDTH*keep_block +: PASS_WIDTH] <= '0;
      end
    end
  end

  // ======================================================================
  // Group best and bins
  // ======================================================================

  logic [15:0] best_old11;
  logic        valid12;
  logic [7:0]  group12;
  logic [4:0]  bin_new12;
  logic [4:0]  bin_old12;
  logic        counted_new12;
  logic        counted_old12;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid11 <= 1'b0;
      valid12 <= 1'b0;
    end else begin
      valid11 <= item_valid10;
      valid12 <= valid11;
    end
  end

  always_ff @(posedge clk) begin
    group11       <= item_group10;
    best_new11    <= group_best(merged_scores10);
    best_old11    <= group_best(old_scores10);
    group12       <= group11;
    bin_new12     <= score_bin(best_new11, bin_shift);
    bin_old12     <= score_bin(best_old11, bin_shift);
    counted_new12 <= best_new11 != 16'd0;
    counted_old12 <= best_old11 != 16'd0;
  end

  // ----------------------------------------------------------------------
  // Best group of the frame
  // ----------------------------------------------------------------------

  logic [15:0] best_q;
  logic [7:0]  best_group_q;
  logic        best_raise;

  // lowest index on ties
  assign best_raise = valid11 && best_new11 != 16'd0
                      && (best_new11 > best_q || (best_new11 == best_q && group11 < best_group_q));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      best_q       <= 16'd0;
      best_group_q <= 8'd0;
    end else if (clear || merge_start) begin
      best_q       <= 16'd0;
      best_group_q <= 8'd0;
    end else if (best_raise) begin
      best_q       <= best_new11;
      best_group_q <= group11;
    end
  end

  assign frame_best = best_q;

  // ======================================================================
  // Bin histogram
  // ======================================================================

  // A group is counted once, in the bin of its best score, and moves when
  // an item raises that score into another bin.
  logic                  histogram_clear;
  logic                  move;
  logic [BINS-1:0][8:0]  bin_counts;

  assign move = valid12 && counted_new12 && !(counted_old12 && bin_old12 == bin_new12);

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic       increment;
    logic       decrement;
    logic       bin_clk;
    logic [8:0] count_q;

    assign increment = move && bin_new12 == 5'(b);
    assign decrement = move && counted_old12 && bin_old12 == 5'(b);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (histogram_clear || increment || decrement),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge reset_n) begin
      if (!reset_n) begin
        count_q <= 9'd0;
      end else if (histogram_clear) begin
        count_q <= 9'd0;
      end else begin
        count_q <= count_q + 9'(increment) - 9'(decrement);
      end
    end

    assign bin_counts[b] = count_q;
  end

  // ======================================================================
  // Best-bin array
  // ======================================================================

  logic                    bin_write;
  logic [GROUPS-1:0][4:0]  group_bins;

  assign bin_write = valid12 && counted_new12;

  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    logic       row_clk;
    logic [4:0] bin_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_write && group12 == 8'(g)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      bin_q <= bin_new12;
    end

    assign group_bins[g] = bin_q;
  end

  // ======================================================================
  // Merge
  // ======================================================================

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_EDGE,
    MERGE_WALK,
    MERGE_QUOTA,
    MERGE_PASS
  } merge_state_t;

  merge_state_t state_q;
  logic [4:0]   best_bin_q;
  logic [7:0]   merge_group_q;
  logic [4:0]   edge_bin_q;
  logic [4:0]   walk_bin_q;
  logic [8:0]   walk_count_q;
  logic [8:0]   cumulative_q;
  logic         found_q;
  logic [4:0]   cut_bin_q;
  logic [8:0]   before_q;
  logic [8:0]   remaining_q;
  logic [4:0]   pass_block_q;
  logic [15:0]  beam_steps;
  logic [4:0]   beam_bins;
  logic [5:0]   edge_sum;
  logic [9:0]   walk_sum;
  logic [8:0]   quota;
  logic [4:0]   cut_bin;

  logic                       pass3_valid;
  logic [4:0]                 pass3_block;
  logic [PASS_WIDTH-1:0]      keep_base3;
  logic [PASS_WIDTH-1:0]      admit_candidates3;
  logic [PASS_WIDTH-1:0][2:0] admit_rank3;
  logic [3:0]                 admit_total3;

  assign beam_steps = beam >> bin_shift;
  assign beam_bins  = (beam_steps > 16'd31) ? 5'd31 : beam_steps[4:0];
  assign edge_sum   = {1'b0, best_bin_q} + {1'b0, beam_bins};
  assign walk_sum   = {1'b0, cumulative_q} + {1'b0, walk_count_q};

  // When no bin runs over the limit, every bin up to the edge is kept.
  assign cut_bin = found_q ? cut_bin_q : edge_bin_q;
  assign quota   = found_q ? limit - before_q : 9'd256;

  assign histogram_clear = clear || state_q == MERGE_QUOTA;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= MERGE_IDLE;
    end else if (clear) begin
      state_q <= MERGE_IDLE;
    end else begin
      case (state_q)
        MERGE_IDLE: begin
          if (merge_start) begin
            state_q <= MERGE_EDGE;
          end
        end
        MERGE_EDGE: begin
          state_q <= MERGE_WALK;
        end
        MERGE_WALK: begin
          if (walk_bin_q == 5'd31) begin
            state_q <= MERGE_QUOTA;
          end
        end
        MERGE_QUOTA: begin
          state_q <= MERGE_PASS;
        end
        MERGE_PASS: begin
          if (pass_block_q == 5'd31) begin
            state_q <= MERGE_IDLE;
          end
        end
        default: begin
          state_q <= MERGE_IDLE;
        end
      endcase
    end
  end

  // Each bin count is read a cycle ahead of its step in the walk.
  always_ff @(posedge clk) begin
    case (state_q)
      MERGE_IDLE: begin
        best_bin_q    <= score_bin(best_q, bin_shift);
        merge_group_q <= best_group_q;
      end
      MERGE_EDGE: begin
        edge_bin_q   <= (edge_sum > 6'd31) ? 5'd31 : edge_sum[4:0];
        walk_bin_q   <= 5'd0;
        walk_count_q <= bin_counts[0];
        cumulative_q <= 9'd0;
        found_q      <= 1'b0;
      end
      MERGE_WALK: begin
        if (!found_q && walk_bin_q <= edge_bin_q && walk_sum > {1'b0, limit}) begin
          found_q   <= 1'b1;
          cut_bin_q <= walk_bin_q;
          before_q  <= cumulative_q;
        end
        cumulative_q <= walk_sum[8:0];
        walk_bin_q   <= walk_bin_q + 5'd1;
        walk_count_q <= bin_counts[walk_bin_q + 5'd1];
      end
      MERGE_QUOTA: begin
        cut_bin_q    <= cut_bin;
        remaining_q  <= quota - 9'(cut_bin == best_bin_q);
        pass_block_q <= 5'd0;
      end
      MERGE_PASS: begin
        pass_block_q <= pass_block_q + 5'd1;
      end
      default: begin
      end
    endcase
    if (keep_write) begin
      remaining_q <= (remaining_q > 9'(admit_total3)) ? remaining_q - 9'(admit_total3) : 9'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Pass, first stage: block select
  // ----------------------------------------------------------------------

  logic                       pass2_valid;
  logic [4:0]                 pass2_block;
  logic [PASS_WIDTH-1:0]      block_next2;
  logic [PASS_WIDTH-1:0][4:0] pass_bins2;

  always_ff @(posedge clk) begin
    pass2_block <= pass_block_q;
    block_next2 <= active_next[PASS_WIDTH*pass_block_q +: PASS_WIDTH];
    for (int i = 0; i < PASS_WIDTH; i++) begin
      pass_bins2[i] <= group_bins[{pass_block_q, 3'(i)}];
    end
  end

  // ----------------------------------------------------------------------
  // Pass, second stage: bins of eight groups
  // ----------------------------------------------------------------------

  // The best group is always kept. The rest of the cut bin is admitted in
  // ascending group order while the limit allows.
  logic [PASS_WIDTH-1:0]      best_place;
  logic [PASS_WIDTH-1:0]      keep_base;
  logic [PASS_WIDTH-1:0]      admit_candidates;
  logic [PASS_WIDTH-1:0][2:0] admit_rank;
  logic [3:0]                 admit_total;

  always_comb begin
    admit_total = 4'd0;
    for (int i = 0; i < PASS_WIDTH; i++) begin
      best_place[i]       = {pass2_block, 3'(i)} == merge_group_q;
      keep_base[i]        = block_next2[i] && (pass_bins2[i] < cut_bin_q || best_place[i]);
      admit_candidates[i] = block_next2[i] && pass_bins2[i] == cut_bin_q && !best_place[i];
      admit_rank[i]       = admit_total[2:0];
      admit_total         = admit_total + 4'(admit_candidates[i]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass2_valid <= 1'b0;
      pass3_valid <= 1'b0;
      merge_done  <= 1'b0;
    end else begin
      pass2_valid <= state_q == MERGE_PASS && !clear;
      pass3_valid <= pass2_valid && !clear;
      merge_done  <= pass3_valid && pass3_block == 5'd31 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    pass3_block       <= pass2_block;
    keep_base3        <= keep_base;
    admit_candidates3 <= admit_candidates;
    admit_rank3       <= admit_rank;
    admit_total3      <= admit_total;
  end

  // ----------------------------------------------------------------------
  // Pass, third stage: admission and current bitmap
  // ----------------------------------------------------------------------

  logic [PASS_WIDTH-1:0] keep;

  always_comb begin
    for (int i = 0; i < PASS_WIDTH; i++) begin
      keep[i] = keep_base3[i] || (admit_candidates3[i] && 9'(admit_rank3[i]) < remaining_q);
    end
  end

  assign keep_write = pass3_valid;
  assign keep_block = pass3_block;

  for (genvar b = 0; b < PASS_BLOCKS; b++) begin : g_cur
    logic                  block_clk;
    logic [PASS_WIDTH-1:0] block_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (keep_write && keep_block == 5'(b))),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk or negedge reset_n) begin
      if (!reset_n) begin
        block_q <= '0;
      end else if (clear) begin
        block_q <= '0;
      end else begin
        block_q <= keep;
      end
    end

    assign active_cur[PASS_WIDTH*b +: PASS_WIDTH] = block_q;
  end

endmodule
