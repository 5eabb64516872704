// ======================================================================
// frame_control.sv: utterance and frame sequencing
// ======================================================================

module frame_control
  import vsd_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start_request,
  input  logic        stop_request,
  input  logic [15:0] beam,
  input  logic [8:0]  max_active,
  output logic        running,
  output logic        stop_pending,
  output logic [15:0] frames,
  output logic [15:0] offset,
  output logic [15:0] floor_score,
  output logic [8:0]  limit,
  output logic        clear,
  output logic        prime,
  input  logic        merge_done,
  input  logic        primed,
  output logic        load_start,
  input  logic        load_done,
  input  logic        load_cancelled,
  output logic        update_enable,
  output logic        start_exit,
  input  logic        item_issued,
  input  logic        groups_done,
  input  logic        fanout_busy,
  input  logic        pipeline_busy,
  input  logic        word_end_valid,
  input  logic        word_end_pending,
  output logic        frame_end,
  input  logic [15:0] frame_best
);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_LOAD,
    FRAME_UPDATE,
    FRAME_TAIL,
    FRAME_STOP
  } frame_state_t;

  frame_state_t state_q;
  logic         clear_q;
  logic         ready_q;
  logic         first_frame_q;
  logic         drain_q;
  logic [1:0]   quiet_q;
  logic         update_go;
  logic         issue_complete;
  logic         tail_done;
  logic         word_end_room;
  logic         next_load;
  logic         stop_done;
  logic [16:0]  floor_difference;

  // ======================================================================
  // Settings of the utterance
  // ======================================================================

  assign floor_difference = FLOOR_BASE - {1'b0, beam};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      floor_score <= 16'd1;
      limit       <= 9'd1;
    end else if (clear) begin
      floor_score <= (floor_difference[16] || floor_difference[15:0] == 16'd0) ? 16'd1 : floor_difference[15:0];
      if (max_active == 9'd0) begin
        limit <= 9'd1;
      end else if (max_active > 9'd256) begin
        limit <= 9'd256;
      end else begin
        limit <= max_active;
      end
    end
  end

  // ======================================================================
  // Frame sequence
  // ======================================================================

  // A group may issue in the cycle after the last beat is accepted, since
  // its senone read comes six edges later, after the beat is written.
  assign update_go      = state_q == FRAME_LOAD && load_done && ready_q;
  assign update_enable  = state_q == FRAME_UPDATE || update_go;
  assign start_exit     = update_go && first_frame_q;
  assign issue_complete = state_q == FRAME_UPDATE && groups_done && !fanout_busy;

  // The next load opens in the fourth cycle after the last item, so that
  // its first beat is written one edge after the last senone read of the
  // frame. It also waits until the word end of the frame before this one
  // has been taken: before this frame ends, the output and the waiting
  // place must both be empty, and after it they must not both be full.
  assign tail_done     = state_q == FRAME_TAIL && quiet_q == 2'd3;
  assign word_end_room = drain_q ? !word_end_valid && !word_end_pending : !(word_end_valid && word_end_pending);
  assign next_load     = tail_done && !stop_pending && word_end_room;
  assign stop_done     = state_q == FRAME_STOP && !drain_q && ready_q && !word_end_pending;
  assign clear         = state_q == FRAME_IDLE && start_request;
  assign load_start    = clear || next_load;
  assign prime         = clear_q || merge_done;
  assign frame_end     = drain_q && !pipeline_busy && !fanout_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= FRAME_IDLE;
    end else begin
      case (state_q)
        FRAME_IDLE: begin
          if (start_request) begin
            state_q <= FRAME_LOAD;
          end
        end
        FRAME_LOAD: begin
          if (load_cancelled) begin
            state_q <= FRAME_STOP;
          end else if (update_go) begin
            state_q <= FRAME_UPDATE;
          end
        end
        FRAME_UPDATE: begin
          if (issue_complete) begin
            state_q <= FRAME_TAIL;
          end
        end
        FRAME_TAIL: begin
          if (tail_done && stop_pending) begin
            state_q <= FRAME_STOP;
          end else if (next_load) begin
            state_q <= FRAME_LOAD;
          end
        end
        FRAME_STOP: begin
          if (stop_done) begin
            state_q <= FRAME_IDLE;
          end
        end
        default: begin
          state_q <= FRAME_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running       <= 1'b0;
      stop_pending  <= 1'b0;
      clear_q       <= 1'b0;
      ready_q       <= 1'b0;
      first_frame_q <= 1'b0;
      drain_q       <= 1'b0;
      quiet_q       <= 2'd0;
      frames        <= 16'd0;
      offset        <= 16'd0;
    end else begin
      clear_q <= clear;
      quiet_q <= item_issued ? 2'd0 : (quiet_q == 2'd3 ? 2'd3 : quiet_q + 2'd1);

      if (clear) begin
        running <= 1'b1;
      end else if (stop_done) begin
        running <= 1'b0;
      end

      if (stop_done) begin
        stop_pending <= 1'b0;
      end else if (stop_request && running) begin
        stop_pending <= 1'b1;
      end

      if (clear || update_go) begin
        ready_q <= 1'b0;
      end else if (primed) begin
        ready_q <= 1'b1;
      end

      if (clear) begin
        first_frame_q <= 1'b1;
      end else if (start_exit) begin
        first_frame_q <= 1'b0;
      end

      if (issue_complete) begin
        drain_q <= 1'b1;
      end else if (frame_end) begin
        drain_q <= 1'b0;
      end

      // frame counters and offset
      if (clear) begin
        frames <= 16'd0;
        offset <= 16'd0;
      end else if (frame_end) begin
        frames <= frames + 16'd1;
        offset <= (frame_best == 16'd0) ? 16'd0 : ~frame_best;
      end
    end
  end

endmodule
