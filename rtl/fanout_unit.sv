// ======================================================================
// fanout_unit.sv: word exits, fan-out list reads and slot queue
// ======================================================================

module fanout_unit
  import vsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          table_write,
  input  logic [7:0]                    table_index,
  input  logic                          table_last,
  input  logic                          item_group5,
  input  logic [GROUP_STATES-1:0]       exit_valid,
  input  logic [GROUP_STATES-1:0][7:0]  exit_index,
  input  logic [GROUP_STATES-1:0][15:0] exit_score,
  input  logic                          start_exit,
  input  logic [7:0]                    start_list,
  input  logic                          group_take,
  output logic                          group_allowed,
  input  logic                          slot_take,
  output logic                          slot_valid,
  output logic                          slot_pressure,
  output logic [9:0]                    slot_target,
  output logic [15:0]                   slot_score,
  output logic                          fanout_csb1,
  output logic [7:0]                    fanout_addr1,
  input  logic [31:0]                   fanout_dout1,
  output logic                          record_valid,
  output logic [6:0]                    record_word,
  output logic [15:0]                   record_score,
  output logic                          busy
);

  // ======================================================================
  // Last-entry bits
  // ======================================================================

  // A copy of every entry's last bit, kept as the table is loaded, tells
  // the reader where a list ends without waiting for the macro. Like the
  // table itself, the copy is not reset.
  logic [255:0] table_last_q;

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_last_q[table_index] <= table_last;
    end
  end

  // ======================================================================
  // Exit queue
  // ======================================================================

  // One entry holds the exits of one group. Every group in flight between
  // issue and exit detection holds a place, so the queue cannot overflow.
  logic [EXIT_BITS:0]   reserved_q;
  logic [EXIT_BITS:0]   exit_count_q;
  logic [EXIT_BITS-1:0] exit_write_q;
  logic [EXIT_BITS-1:0] exit_read_q;
  logic                 exit_push;
  logic                 exit_pop;
  logic                 group_release;

  logic [GROUP_STATES-1:0]       push_mask;
  logic [GROUP_STATES-1:0][7:0]  push_index;
  logic [GROUP_STATES-1:0][15:0] push_score;

  logic [GROUP_STATES-1:0]       entry_mask  [EXIT_DEPTH];
  logic [GROUP_STATES-1:0][7:0]  entry_index [EXIT_DEPTH];
  logic [GROUP_STATES-1:0][15:0] entry_score [EXIT_DEPTH];

  assign exit_push     = (item_group5 && exit_valid != '0) || start_exit;
  assign group_release = item_group5 && exit_valid == '0;
  assign group_allowed = reserved_q < (EXIT_BITS+1)'(EXIT_DEPTH);

  // start exit
  always_comb begin
    if (start_exit) begin
      push_mask     = GROUP_STATES'(1);
      push_index    = '0;
      push_score    = '0;
      push_index[0] = start_list;
      push_score[0] = TOP_SCORE;
    end else begin
      push_mask  = exit_valid;
      push_index = exit_index;
      push_score = exit_score;
    end
  end

  for (genvar e = 0; e < EXIT_DEPTH; e++) begin : g_exit
    logic                          entry_clk;
    logic [GROUP_STATES-1:0]       mask_q;
    logic [GROUP_STATES-1:0][7:0]  index_q;
    logic [GROUP_STATES-1:0][15:0] score_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (exit_push && exit_write_q == EXIT_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask_q  <= push_mask;
      index_q <= push_index;
      score_q <= push_score;
    end

    assign entry_mask[e]  = mask_q;
    assign entry_index[e] = index_q;
    assign entry_score[e] = score_q;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved_q   <= '0;
      exit_count_q <= '0;
      exit_write_q <= '0;
      exit_read_q  <= '0;
    end else begin
      reserved_q   <= reserved_q + (EXIT_BITS+1)'(group_take) + (EXIT_BITS+1)'(start_exit)
                      - (EXIT_BITS+1)'(group_release) - (EXIT_BITS+1)'(exit_pop);
      exit_count_q <= exit_count_q + (EXIT_BITS+1)'(exit_push) - (EXIT_BITS+1)'(exit_pop);
      if (exit_push) begin
        exit_write_q <= exit_write_q + EXIT_BITS'(1);
      end
      if (exit_pop) begin
        exit_read_q <= exit_read_q + EXIT_BITS'(1);
      end
    end
  end

  // ======================================================================
  // List reader
  // ======================================================================

  // Lists are read one entry per cycle, the lanes of a queue entry in
  // ascending order, and the next list starts in the cycle after the last
  // entry of the previous one. The last bits are looked up from the
  // index register, each entry's as it is read and the next entry's one
  // cycle ahead. A list of one entry is therefore known to end one cycle
  // after its read, and the next list starts a cycle later.
  logic                    list_valid_q;
  logic [7:0]              list_index_q;
  logic [7:0]              next_index_q;
  logic                    list_last_q;
  logic                    first_end_q;
  logic [15:0]             list_score_q;
  logic                    list_first_q;
  logic [GROUP_STATES-1:0] taken_q;
  logic [GROUP_STATES-1:0] head_remaining;
  logic [1:0]              head_lane;
  logic                    head_final;
  logic [7:0]              head_index;
  logic                    credit;
  logic                    read_go;
  logic                    list_end;
  logic                    list_over;
  logic                    list_load;

  logic                    read1_q;
  logic                    first1_q;
  logic [15:0]             score1_q;
  logic                    read2_q;
  logic                    first2_q;
  logic [15:0]             score2_q;
  logic                    read3_q;
  logic                    first3_q;
  logic [15:0]             score3_q;
  logic [31:0]             entry3_q;
  logic                    read4_q;
  logic                    first4_q;
  logic [15:0]             score4_q;
  logic [31:0]             entry4_q;
  logic [2:0]              in_flight;

  logic [SLOT_BITS:0]      slot_count_q;

  assign head_remaining = entry_mask[exit_read_q] & ~taken_q;
  assign head_lane      = 2'(lowest_index(16'(head_remaining)));
  assign head_final     = (head_remaining & ~(GROUP_STATES'(1) << head_lane)) == '0;
  assign head_index     = entry_index[exit_read_q][head_lane];

  // A read is made only when its slot is sure of a place in the slot
  // queue.
  assign in_flight = 3'(read1_q) + 3'(read2_q) + 3'(read3_q) + 3'(read4_q);
  assign credit    = 32'(slot_count_q) + 32'(in_flight) < SLOT_DEPTH;
  assign list_over = list_valid_q && first_end_q;
  assign read_go   = list_valid_q && !first_end_q && credit;
  assign list_end  = read_go && !list_first_q && list_last_q;
  assign list_load = exit_count_q != '0 && (!list_valid_q || list_end || list_over);
  assign exit_pop  = list_load && head_final;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      list_valid_q <= 1'b0;
      taken_q      <= '0;
    end else begin
      if (list_load) begin
        list_valid_q <= 1'b1;
        taken_q      <= head_final ? '0 : (taken_q | (GROUP_STATES'(1) << head_lane));
      end else if (list_end || list_over) begin
        list_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_load) begin
      list_index_q <= head_index;
      next_index_q <= head_index + 8'd1;
      list_score_q <= entry_score[exit_read_q][head_lane];
      list_first_q <= 1'b1;
      first_end_q  <= 1'b0;
    end else if (read_go) begin
      list_index_q <= next_index_q;
      next_index_q <= next_index_q + 8'd1;
      list_last_q  <= table_last_q[next_index_q];
      list_first_q <= 1'b0;
      first_end_q  <= list_first_q && table_last_q[list_index_q];
    end
  end

  // ----------------------------------------------------------------------
  // Macro port and read pipeline
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fanout_csb1 <= 1'b1;
      read1_q     <= 1'b0;
      read2_q     <= 1'b0;
      read3_q     <= 1'b0;
      read4_q     <= 1'b0;
    end else begin
      fanout_csb1 <= !read_go;
      read1_q     <= read_go;
      read2_q     <= read1_q;
      read3_q     <= read2_q;
      read4_q     <= read3_q;
    end
  end

  always_ff @(posedge clk) begin
    fanout_addr1 <= list_index_q;
    first1_q     <= list_first_q;
    score1_q     <= list_score_q;
    first2_q     <= first1_q;
    score2_q     <= score1_q;
    first3_q     <= first2_q;
    score3_q     <= score2_q;
    entry3_q     <= fanout_dout1;
    first4_q     <= first3_q;
    score4_q     <= score3_q;
    entry4_q     <= entry3_q;
  end

  // ======================================================================
  // Records and slots
  // ======================================================================

  logic                 slot_push;
  logic [15:0]          entry_score4;
  logic [SLOT_BITS-1:0] slot_write_q;
  logic [SLOT_BITS-1:0] slot_read_q;

  logic [9:0]  slot_target_q [SLOT_DEPTH];
  logic [15:0] slot_score_q  [SLOT_DEPTH];

  assign slot_push    = read4_q && !entry4_q[RECORD_BIT];
  assign entry_score4 = cost_sub(score4_q, entry4_q[PENALTY_LSB +: 8]);

  // The first entry of a list carries the word id of the exit's record.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= read4_q && first4_q;
    end
  end

  always_ff @(posedge clk) begin
    record_word  <= entry4_q[WORD_LSB +: 7];
    record_score <= score4_q;
  end

  for (genvar s = 0; s < SLOT_DEPTH; s++) begin : g_slot
    logic        entry_clk;
    logic [9:0]  target_q;
    logic [15:0] score_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_push && slot_write_q == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      target_q <= entry4_q[TARGET_LSB +: 10];
      score_q  <= entry_score4;
    end

    assign slot_target_q[s] = target_q;
    assign slot_score_q[s]  = score_q;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_count_q <= '0;
      slot_write_q <= '0;
      slot_read_q  <= '0;
    end else begin
      slot_count_q <= slot_count_q + (SLOT_BITS+1)'(slot_push) - (SLOT_BITS+1)'(slot_take);
      if (slot_push) begin
        slot_write_q <= slot_write_q + SLOT_BITS'(1);
      end
      if (slot_take) begin
        slot_read_q <= slot_read_q + SLOT_BITS'(1);
      end
    end
  end

  assign slot_valid    = slot_count_q != '0;
  assign slot_pressure = 32'(slot_count_q) >= SLOT_PRESSURE;
  assign slot_target   = slot_target_q[slot_read_q];
  assign slot_score    = slot_score_q[slot_read_q];

  assign busy = reserved_q != '0 || list_valid_q || in_flight != 3'd0 || slot_count_q != '0 || record_valid;

endmodule
