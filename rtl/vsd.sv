// ======================================================================
// vsd.sv: static-graph Viterbi search decoder, top level
// ======================================================================

module vsd
  import vsd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        score_valid,
  output logic        score_ready,
  input  logic [31:0] score_data,
  output logic        word_end_valid,
  input  logic        word_end_ready,
  output logic [31:0] word_end_data,
  input  logic [13:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [13:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan inserted after synthesis
  assign scan_out = 8'd0;

  // ======================================================================
  // Resets
  // ======================================================================

  logic clk_reset_n;
  logic aclk_reset_n;

  reset_sync u_reset_clk (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (clk_reset_n)
  );

  reset_sync u_reset_aclk (
    .clk          (aclk),
    .reset_n      (aresetn),
    .test_mode    (test_mode),
    .sync_reset_n (aclk_reset_n)
  );

  // ======================================================================
  // Register bridge
  // ======================================================================

  logic        bridge_start;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic [3:0]  bridge_wstrb;
  logic        bridge_free;
  logic        bridge_pending;
  logic        bridge_done;
  logic        bridge_answered;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        running_fell;
  logic        frame_ended;
  logic        frame_end;
  logic [15:0] beam;
  logic [8:0]  max_active;
  logic [3:0]  bin_shift;
  logic [7:0]  start_list;
  logic        start_request;
  logic        stop_request;
  logic        running;
  logic        stop_pending;
  logic [15:0] frames;
  logic [15:0] record_count;
  logic        window_valid;
  logic        window_write;
  logic [1:0]  window_select;
  logic [9:0]  window_index;
  logic [31:0] window_wdata;
  logic [3:0]  window_wstrb;
  logic        window_done;
  logic [31:0] window_rdata;

  axi_regs u_axi_regs (
    .aclk            (aclk),
    .aclk_reset_n    (aclk_reset_n),
    .axi_awaddr      (axi_awaddr[13:2]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr[13:2]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .irq             (irq),
    .bridge_start    (bridge_start),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_wdata    (bridge_wdata),
    .bridge_wstrb    (bridge_wstrb),
    .bridge_free     (bridge_free),
    .bridge_pending  (bridge_pending),
    .bridge_done     (bridge_done),
    .bridge_answered (bridge_answered),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata),
    .running_fell    (running_fell),
    .frame_ended     (frame_ended)
  );

  mem_bridge u_mem_bridge (
    .aclk            (aclk),
    .aclk_reset_n    (aclk_reset_n),
    .clk             (clk),
    .clk_reset_n     (clk_reset_n),
    .bridge_start    (bridge_start),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_wdata    (bridge_wdata),
    .bridge_wstrb    (bridge_wstrb),
    .bridge_free     (bridge_free),
    .bridge_pending  (bridge_pending),
    .bridge_done     (bridge_done),
    .bridge_answered (bridge_answered),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata),
    .running_fell    (running_fell),
    .frame_end       (frame_end),
    .frame_ended     (frame_ended),
    .beam            (beam),
    .max_active      (max_active),
    .bin_shift       (bin_shift),
    .start_list      (start_list),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .running         (running),
    .stop_pending    (stop_pending),
    .frames          (frames),
    .bp_count        (record_count),
    .window_valid    (window_valid),
    .window_write    (window_write),
    .window_select   (window_select),
    .window_index    (window_index),
    .window_wdata    (window_wdata),
    .window_wstrb    (window_wstrb),
    .window_done     (window_done),
    .window_rdata    (window_rdata)
  );

  // ======================================================================
  // Frame control
  // ======================================================================

  logic [15:0] offset;
  logic [15:0] floor_score;
  logic [8:0]  limit;
  logic        clear;
  logic        prime;
  logic        merge_done;
  logic        primed;
  logic        load_start;
  logic        load_done;
  logic        load_cancelled;
  logic        update_enable;
  logic        start_exit;
  logic        slot_take;
  logic        group_take;
  logic        groups_done;
  logic        fanout_busy;
  logic        pipeline_busy;
  logic        word_end_pending;
  logic [15:0] frame_best;

  frame_control u_frame_control (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .start_request    (start_request),
    .stop_request     (stop_request),
    .beam             (beam),
    .max_active       (max_active),
    .running          (running),
    .stop_pending     (stop_pending),
    .frames           (frames),
    .offset           (offset),
    .floor_score      (floor_score),
    .limit            (limit),
    .clear            (clear),
    .prime            (prime),
    .merge_done       (merge_done),
    .primed           (primed),
    .load_start       (load_start),
    .load_done        (load_done),
    .load_cancelled   (load_cancelled),
    .update_enable    (update_enable),
    .start_exit       (start_exit),
    .item_issued      (slot_take || group_take),
    .groups_done      (groups_done),
    .fanout_busy      (fanout_busy),
    .pipeline_busy    (pipeline_busy),
    .word_end_valid   (word_end_valid),
    .word_end_pending (word_end_pending),
    .frame_end        (frame_end),
    .frame_best       (frame_best)
  );

  // ======================================================================
  // Item issue
  // ======================================================================

  logic [GROUPS-1:0]  active_cur;
  logic               group_allowed;
  logic               slot_valid;
  logic               slot_pressure;
  logic [9:0]         slot_target;
  logic [15:0]        slot_score;
  logic               issue_valid;
  logic               issue_slot;
  logic [7:0]         issue_group;
  logic [1:0]         issue_lane;
  logic               active_group4;
  logic               item_valid5;
  logic               item_slot5;
  logic [1:0]         item_lane5;
  logic [15:0]        item_score5;
  logic               item_active5;
  logic               group_valid7;
  logic               item_slot7;
  logic               item_follows7;
  logic [7:0]         item_group6;
  logic [HISTORY-1:0] history_match7;
  logic               same_item8;
  logic               item_valid10;
  logic [7:0]         item_group10;
  logic               superseded10;

  group_scanner u_group_scanner (
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .active_cur      (active_cur),
    .prime           (prime),
    .primed          (primed),
    .update_enable   (update_enable),
    .group_allowed   (group_allowed),
    .slot_valid      (slot_valid),
    .slot_pressure   (slot_pressure),
    .slot_target     (slot_target),
    .slot_score      (slot_score),
    .slot_take       (slot_take),
    .group_take      (group_take),
    .groups_done     (groups_done),
    .pipeline_busy   (pipeline_busy),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_group     (issue_group),
    .issue_lane      (issue_lane),
    .active_group4   (active_group4),
    .item_valid5     (item_valid5),
    .item_slot5      (item_slot5),
    .item_lane5      (item_lane5),
    .item_score5     (item_score5),
    .item_active5    (item_active5),
    .group_valid7    (group_valid7),
    .item_slot7      (item_slot7),
    .item_follows7   (item_follows7),
    .item_group6     (item_group6),
    .history_match7  (history_match7),
    .same_item8      (same_item8),
    .item_valid10    (item_valid10),
    .item_group10    (item_group10),
    .superseded10    (superseded10)
  );

  // ======================================================================
  // Lanes
  // ======================================================================

  logic [LANES-1:0][31:0] net_record4;
  logic [LANES-1:0][31:0] token_word4;
  logic [LANES-1:0][31:0] senone_word7;
  logic [LANES-1:0][15:0] enter_score7;
  logic [LANES-1:0][15:0] forward_score7;
  logic [LANES-1:0]       exit_valid;
  logic [LANES-1:0][7:0]  exit_index;
  logic [LANES-1:0][15:0] exit_score;
  logic [LANES-1:0][15:0] merged_score10;
  logic [LANES-1:0][15:0] old_score10;
  logic                   next_active7;
  logic [15:0]            carry_q;

  // Lane 0 enters from lane 3 of the group below, which is the group item
  // issued just before it whenever that group is active.
  always_ff @(posedge clk) begin
    if (group_valid7) begin
      carry_q <= forward_score7[LANES-1];
    end
  end

  always_comb begin
    enter_score7[0] = item_follows7 ? carry_q : 16'd0;
    for (int l = 1; l < LANES; l++) begin
      enter_score7[l] = forward_score7[l-1];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    state_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (clk),
      .offset          (offset),
      .parity          (frames[0]),
      .floor_score     (floor_score),
      .net_record      (net_record4[l]),
      .token_word      (token_word4[l]),
      .senone_word     (senone_word7[l]),
      .active_group4   (active_group4),
      .item_slot5      (item_slot5),
      .item_lane5      (item_lane5),
      .item_score5     (item_score5),
      .item_active5    (item_active5),
      .item_slot7      (item_slot7),
      .enter_score7    (enter_score7[l]),
      .history_match7  (history_match7),
      .next_active7    (next_active7),
      .same_item8      (same_item8),
      .exit_valid      (exit_valid[l]),
      .exit_index      (exit_index[l]),
      .exit_score      (exit_score[l]),
      .forward_score7  (forward_score7[l]),
      .merged_score10  (merged_score10[l]),
      .old_score10     (old_score10[l])
    );
  end

  // ======================================================================
  // Pruning
  // ======================================================================

  prune_merge u_prune_merge (
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .beam            (beam),
    .bin_shift       (bin_shift),
    .limit           (limit),
    .item_valid10    (item_valid10),
    .item_group10    (item_group10),
    .merged_scores10 (merged_score10),
    .old_scores10    (old_score10),
    .lookup_group6   (item_group6),
    .lookup_active7  (next_active7),
    .merge_start     (frame_end),
    .merge_done      (merge_done),
    .frame_best      (frame_best),
    .active_cur      (active_cur)
  );

  // ======================================================================
  // Fan-out and records
  // ======================================================================

  logic        window_accept;
  logic        table_write;
  logic        fanout_csb1;
  logic [7:0]  fanout_addr1;
  logic [31:0] fanout_dout1;
  logic        record_valid;
  logic [6:0]  record_word;
  logic [15:0] record_score;
  logic [8:0]  write_address;
  logic        backptr_csb0;
  logic [8:0]  backptr_addr0;
  logic [31:0] backptr_din0;

  assign table_write = window_accept && window_select == 2'd1 && window_write && window_wstrb[3];

  fanout_unit u_fanout_unit (
    .clk           (clk),
    .reset_n       (clk_reset_n),
    .scan_en       (scan_en),
    .table_write   (table_write),
    .table_index   (window_index[7:0]),
    .table_last    (window_wdata[LAST_BIT]),
    .item_group5   (item_valid5 && !item_slot5),
    .exit_valid    (exit_valid),
    .exit_index    (exit_index),
    .exit_score    (exit_score),
    .start_exit    (start_exit),
    .start_list    (start_list),
    .group_take    (group_take),
    .group_allowed (group_allowed),
    .slot_take     (slot_take),
    .slot_valid    (slot_valid),
    .slot_pressure (slot_pressure),
    .slot_target   (slot_target),
    .slot_score    (slot_score),
    .fanout_csb1   (fanout_csb1),
    .fanout_addr1  (fanout_addr1),
    .fanout_dout1  (fanout_dout1),
    .record_valid  (record_valid),
    .record_word   (record_word),
    .record_score  (record_score),
    .busy          (fanout_busy)
  );

  word_end_recorder u_word_end_recorder (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .clear            (clear),
    .frame_number     (frames[8:0]),
    .record_valid     (record_valid),
    .record_word      (record_word),
    .record_score     (record_score),
    .frame_end        (frame_end),
    .word_end_ready   (word_end_ready),
    .word_end_valid   (word_end_valid),
    .word_end_data    (word_end_data),
    .word_end_pending (word_end_pending),
    .record_count     (record_count),
    .write_address    (write_address),
    .backptr_csb0     (backptr_csb0),
    .backptr_addr0    (backptr_addr0),
    .backptr_din0     (backptr_din0)
  );

  // ======================================================================
  // Scores
  // ======================================================================

  logic [LANES-1:0]       senone_read;
  logic [LANES-1:0][7:0]  senone_read_word;
  logic [1:0]             senone_csb0;
  logic [1:0]             senone_web0;
  logic [1:0][7:0]        senone_addr0;
  logic [1:0][31:0]       senone_din0;
  logic [1:0]             senone_csb1;
  logic [1:0][7:0]        senone_addr1;
  logic [1:0][31:0]       senone_dout0;
  logic [1:0][31:0]       senone_dout1;

  score_input u_score_input (
    .clk            (clk),
    .reset_n        (clk_reset_n),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .load_start     (load_start),
    .stop_pending   (stop_pending),
    .load_done      (load_done),
    .load_cancelled (load_cancelled),
    .read_valid     (senone_read),
    .read_word      (senone_read_word),
    .senone_csb0    (senone_csb0),
    .senone_web0    (senone_web0),
    .senone_addr0   (senone_addr0),
    .senone_din0    (senone_din0),
    .senone_csb1    (senone_csb1),
    .senone_addr1   (senone_addr1),
    .senone_dout0   (senone_dout0),
    .senone_dout1   (senone_dout1),
    .senone_word    (senone_word7)
  );

  // ======================================================================
  // Network and token ports
  // ======================================================================

  // Every macro input comes from a flip-flop beside the macro, and every
  // macro output goes straight into one. Lanes 0 and 2 read the network
  // on port 0, which the register window uses while the decoder is idle.
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] net_read2;
  logic [LANES-1:0] net_read3;
  logic [LANES-1:0] net_read4;
  logic [1:0]       window_network;

  logic [1:0]       net_csb0;
  logic [1:0]       net_web0;
  logic [1:0][3:0]  net_wmask0;
  logic [1:0][8:0]  net_addr0;
  logic [1:0][31:0] net_din0;
  logic [1:0][31:0] net_dout0;
  logic [1:0]       net_csb1;
  logic [1:0][8:0]  net_addr1;
  logic [1:0][31:0] net_dout1;

  logic [LANES-1:0]       token_csb0;
  logic [LANES-1:0][3:0]  token_wmask0;
  logic [LANES-1:0][7:0]  token_addr0;
  logic [LANES-1:0][31:0] token_din0;
  logic [LANES-1:0]       token_csb1;
  logic [LANES-1:0][7:0]  token_addr1;
  logic [LANES-1:0][31:0] token_dout1;
  logic [LANES-1:0][31:0] token_dout0_unused;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read[l] = issue_valid && (!issue_slot || issue_lane == 2'(l));
    end
    for (int m = 0; m < 2; m++) begin
      window_network[m] = window_accept && window_select == 2'd0 && window_index[1] == 1'(m);
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      net_csb0   <= 2'b11;
      net_web0   <= 2'b11;
      net_csb1   <= 2'b11;
      token_csb0 <= '1;
      token_csb1 <= '1;
      net_read2  <= '0;
      net_read3  <= '0;
      net_read4  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        net_csb0[m] <= !(lane_read[2*m] || window_network[m]);
        net_web0[m] <= !(window_network[m] && window_write);
        net_csb1[m] <= !lane_read[2*m+1];
      end
      for (int l = 0; l < LANES; l++) begin
        token_csb0[l] <= !(item_valid10 && !superseded10);
        token_csb1[l] <= !issue_valid;
      end
      net_read2 <= lane_read;
      net_read3 <= net_read2;
      net_read4 <= net_read3;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      net_wmask0[m]        <= window_wstrb;
      net_addr0[m]         <= window_network[m] ? {window_index[9:2], window_index[0]} : {issue_group, 1'b0};
      net_din0[m]          <= window_wdata;
      net_addr1[m]         <= {issue_group, 1'b1};
      net_record4[2*m]     <= net_dout0[m];
      net_record4[2*m+1]   <= net_dout1[m];
    end
    for (int l = 0; l < LANES; l++) begin
      token_addr1[l]  <= issue_group;
      token_word4[l]  <= token_dout1[l];
      token_addr0[l]  <= item_group10;
      token_din0[l]   <= {merged_score10[l], merged_score10[l]};
      token_wmask0[l] <= frames[0] ? 4'b0011 : 4'b1100;
    end
  end

  // senone reads
  assign senone_read = net_read4;

  for (genvar l = 0; l < LANES; l++) begin : g_senone_read
    assign senone_read_word[l] = net_record4[l][SENONE_LSB+2 +: 8];
  end

  // ======================================================================
  // Register window
  // ======================================================================

  // A window read of the backpointer word that the recorder writes on the
  // same edge waits a cycle, because the macro's read of it would be
  // undefined, and then returns the new record.
  logic [2:0]  window_stage_q;
  logic        window_collision;
  logic        fanout_csb0;
  logic        fanout_web0;
  logic [3:0]  fanout_wmask0;
  logic [7:0]  fanout_addr0;
  logic [31:0] fanout_din0;
  logic [31:0] fanout_dout0;
  logic [31:0] fanout_data3;
  logic        backptr_csb1;
  logic [8:0]  backptr_addr1;
  logic [31:0] backptr_dout1;
  logic [31:0] backptr_dout0_unused;
  logic [31:0] backptr_data3;

  assign window_collision = window_select == 2'd2 && record_valid && write_address == window_index[8:0];
  assign window_accept    = window_valid && window_stage_q == 3'd0 && !window_done && !window_collision;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      window_stage_q <= 3'd0;
      window_done    <= 1'b0;
      window_rdata   <= 32'd0;
      fanout_csb0    <= 1'b1;
      fanout_web0    <= 1'b1;
      backptr_csb1   <= 1'b1;
    end else begin
      window_stage_q <= {window_stage_q[1:0], window_accept};
      window_done    <= window_stage_q[2];
      if (window_stage_q[2]) begin
        case (window_select)
          2'd0:    window_rdata <= net_record4[{window_index[1], 1'b0}];
          2'd1:    window_rdata <= fanout_data3;
          default: window_rdata <= backptr_data3;
        endcase
      end
      fanout_csb0  <= !(window_accept && window_select == 2'd1);
      fanout_web0  <= !(window_accept && window_write);
      backptr_csb1 <= !(window_accept && window_select == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    fanout_wmask0 <= window_wstrb;
    fanout_addr0  <= window_index[7:0];
    fanout_din0   <= window_wdata;
    backptr_addr1 <= window_index[8:0];
    fanout_data3  <= fanout_dout0;
    backptr_data3 <= backptr_dout1;
  end

  // ======================================================================
  // Macros
  // ======================================================================

  sram_512x32 u_net0 (
    .clk    (clk),
    .csb0   (net_csb0[0]),
    .web0   (net_web0[0]),
    .wmask0 (net_wmask0[0]),
    .addr0  (net_addr0[0]),
    .din0   (net_din0[0]),
    .dout0  (net_dout0[0]),
    .csb1   (net_csb1[0]),
    .addr1  (net_addr1[0]),
    .dout1  (net_dout1[0])
  );

  sram_512x32 u_net1 (
    .clk    (clk),
    .csb0   (net_csb0[1]),
    .web0   (net_web0[1]),
    .wmask0 (net_wmask0[1]),
    .addr0  (net_addr0[1]),
    .din0   (net_din0[1]),
    .dout0  (net_dout0[1]),
    .csb1   (net_csb1[1]),
    .addr1  (net_addr1[1]),
    .dout1  (net_dout1[1])
  );

  sram_256x32 u_token0 (
    .clk    (clk),
    .csb0   (token_csb0[0]),
    .web0   (1'b0),
    .wmask0 (token_wmask0[0]),
    .addr0  (token_addr0[0]),
    .din0   (token_din0[0]),
    .dout0  (token_dout0_unused[0]),
    .csb1   (token_csb1[0]),
    .addr1  (token_addr1[0]),
    .dout1  (token_dout1[0])
  );

  sram_256x32 u_token1 (
    .clk    (clk),
    .csb0   (token_csb0[1]),
    .web0   (1'b0),
    .wmask0 (token_wmask0[1]),
    .addr0  (token_addr0[1]),
    .din0   (token_din0[1]),
    .dout0  (token_dout0_unused[1]),
    .csb1   (token_csb1[1]),
    .addr1  (token_addr1[1]),
    .dout1  (token_dout1[1])
  );

  sram_256x32 u_token2 (
    .clk    (clk),
    .csb0   (token_csb0[2]),
    .web0   (1'b0),
    .wmask0 (token_wmask0[2]),
    .addr0  (token_addr0[2]),
    .din0   (token_din0[2]),
    .dout0  (token_dout0_unused[2]),
    .csb1   (token_csb1[2]),
    .addr1  (token_addr1[2]),
    .dout1  (token_dout1[2])
  );

  sram_256x32 u_token3 (
    .clk    (clk),
    .csb0   (token_csb0[3]),
    .web0   (1'b0),
    .wmask0 (token_wmask0[3]),
    .addr0  (token_addr0[3]),
    .din0   (token_din0[3]),
    .dout0  (token_dout0_unused[3]),
    .csb1   (token_csb1[3]),
    .addr1  (token_addr1[3]),
    .dout1  (token_dout1[3])
  );

  sram_256x32 u_senone0 (
    .clk    (clk),
    .csb0   (senone_csb0[0]),
    .web0   (senone_web0[0]),
    .wmask0 (4'hF),
    .addr0  (senone_addr0[0]),
    .din0   (senone_din0[0]),
    .dout0  (senone_dout0[0]),
    .csb1   (senone_csb1[0]),
    .addr1  (senone_addr1[0]),
    .dout1  (senone_dout1[0])
  );

  sram_256x32 u_senone1 (
    .clk    (clk),
    .csb0   (senone_csb0[1]),
    .web0   (senone_web0[1]),
    .wmask0 (4'hF),
    .addr0  (senone_addr0[1]),
    .din0   (senone_din0[1]),
    .dout0  (senone_dout0[1]),
    .csb1   (senone_csb1[1]),
    .addr1  (senone_addr1[1]),
    .dout1  (senone_dout1[1])
  );

  sram_256x32 u_fanout (
    .clk    (clk),
    .csb0   (fanout_csb0),
    .web0   (fanout_web0),
    .wmask0 (fanout_wmask0),
    .addr0  (fanout_addr0),
    .din0   (fanout_din0),
    .dout0  (fanout_dout0),
    .csb1   (fanout_csb1),
    .addr1  (fanout_addr1),
    .dout1  (fanout_dout1)
  );

  sram_512x32 u_backptr (
    .clk    (clk),
    .csb0   (backptr_csb0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (backptr_addr0),
    .din0   (backptr_din0),
    .dout0  (backptr_dout0_unused),
    .csb1   (backptr_csb1),
    .addr1  (backptr_addr1),
    .dout1  (backptr_dout1)
  );

endmodule
