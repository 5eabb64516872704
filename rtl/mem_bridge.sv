// ======================================================================
// mem_bridge.sv: register and window bridge from aclk to clk
// ======================================================================

module mem_bridge (
  input  logic        aclk,
  input  logic        aclk_reset_n,
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        bridge_start,
  input  logic        bridge_write,
  input  logic [11:0] bridge_address,
  input  logic [31:0] bridge_wdata,
  input  logic [3:0]  bridge_wstrb,
  output logic        bridge_free,
  output logic        bridge_pending,
  output logic        bridge_done,
  input  logic        bridge_answered,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,
  output logic        running_fell,
  input  logic        frame_end,
  output logic        frame_ended,
  output logic [15:0] beam,
  output logic [8:0]  max_active,
  output logic [3:0]  bin_shift,
  output logic [7:0]  start_list,
  output logic        start_request,
  output logic        stop_request,
  input  logic        running,
  input  logic        stop_pending,
  input  logic [15:0] frames,
  input  logic [15:0] bp_count,
  output logic        window_valid,
  output logic        window_write,
  output logic [1:0]  window_select,
  output logic [9:0]  window_index,
  output logic [31:0] window_wdata,
  output logic [3:0]  window_wstrb,
  input  logic        window_done,
  input  logic [31:0] window_rdata
);

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------

  localparam logic [11:0] CONTROL_WORD    = 12'h001;
  localparam logic [11:0] STATUS_WORD     = 12'h002;
  localparam logic [11:0] BEAM_WORD       = 12'h003;
  localparam logic [11:0] PRUNE_WORD      = 12'h004;
  localparam logic [11:0] START_LIST_WORD = 12'h005;
  localparam logic [11:0] FRAMES_WORD     = 12'h006;
  localparam logic [11:0] BP_COUNT_WORD   = 12'h007;

  localparam logic [1:0]  REGISTERS       = 2'd0;
  localparam logic [1:0]  NETWORK         = 2'd1;
  localparam logic [1:0]  FANOUT          = 2'd2;
  localparam logic [1:0]  BACKPOINTER     = 2'd3;

  // ----------------------------------------------------------------------
  // Request, aclk side
  // ----------------------------------------------------------------------

  // Each flag that the other clock samples is one flop, reset
  // synchronously, and the registers that it qualifies have no reset. A
  // reset asserted close to an edge can then leave one flop to settle,
  // but never load part of a group.

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        running_seen;
  logic        clk_ready;
  logic        running_status;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  // The request rises at the access's handshake and falls once its
  // response is valid. The command is sampled in every cycle without a
  // request and held with it, so that the late AXI handshakes in
  // bridge_start reach only the request flop.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= bridge_start || (request && !bridge_answered);
    end
  end

  always_ff @(posedge aclk) begin
    if (!request) begin
      request_write   <= bridge_write;
      request_address <= bridge_address;
      request_wdata   <= bridge_wdata;
      request_wstrb   <= bridge_wstrb;
    end
  end

  // A request starts only after the clk side has let go of the previous
  // one, which after aclk_reset_n alone may still be in progress. An
  // answered request falls at the next aclk edge, before the clk side
  // can see the new one, so its acknowledge no longer counts.
  assign bridge_free    = clk_ready && (!acknowledge || bridge_answered) && !window_valid;
  assign bridge_pending = request;

  // rst_n undoes an access that it meets before the access's response,
  // so the acknowledge counts only while the clk domain is out of reset.
  // The response flag is the one flop that samples this, and the request
  // falls only after it.
  assign bridge_done    = request && acknowledge && !bridge_answered && clk_reset_n;
  assign bridge_error   = response_error;
  assign bridge_rdata   = response_rdata;

  // running fall, seen in aclk
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      running_seen <= 1'b0;
    end else begin
      running_seen <= running_status;
    end
  end

  assign running_fell = running_seen && !running_status;

  // The frame end crosses as a toggle. The copy has no reset, so that it
  // follows the toggle through an aclk reset and leaves no stale
  // difference behind.
  logic        frame_toggle;
  logic        frame_armed;
  logic        frame_seen;

  always_ff @(posedge aclk) begin
    frame_seen <= frame_toggle;
  end

  assign frame_ended = frame_armed && frame_seen != frame_toggle;

  // ----------------------------------------------------------------------
  // Decode, clk side
  // ----------------------------------------------------------------------

  logic [1:0]  region;
  logic        accept;
  logic        idle_window;
  logic        settings_word;
  logic        refused;
  logic        forward;
  logic        settings_write;
  logic        control_write;
  logic [31:0] register_rdata;

  // access decode
  assign region         = request_address[11:10];
  assign accept         = request && clk_ready && !acknowledge && !window_valid;
  assign idle_window    = region == NETWORK || region == FANOUT;
  assign settings_word  = request_address == BEAM_WORD || request_address == PRUNE_WORD || request_address == START_LIST_WORD;
  assign refused        = (running && (idle_window || (request_write && settings_word))) || (request_write && region == BACKPOINTER);
  assign forward        = region != REGISTERS && !refused;
  assign settings_write = accept && request_write && !running;
  assign control_write  = accept && request_write && request_address == CONTROL_WORD && request_wstrb[0];

  // register read data
  always_comb begin
    case (request_address)
      STATUS_WORD:     register_rdata = {30'd0, stop_pending, running};
      BEAM_WORD:       register_rdata = {16'd0, beam};
      PRUNE_WORD:      register_rdata = {12'd0, bin_shift, 7'd0, max_active};
      START_LIST_WORD: register_rdata = {24'd0, start_list};
      FRAMES_WORD:     register_rdata = {16'd0, frames};
      BP_COUNT_WORD:   register_rdata = {16'd0, bp_count};
      default:         register_rdata = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Acknowledge, clk side
  // ----------------------------------------------------------------------

  // A window access runs to window_done even when aclk_reset_n withdraws
  // its request, because the core holds the command until then.
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      clk_ready      <= 1'b0;
      running_status <= 1'b0;
      acknowledge    <= 1'b0;
      window_valid   <= 1'b0;
    end else begin
      clk_ready      <= 1'b1;
      running_status <= running;
      if (accept) begin
        acknowledge  <= !forward;
        window_valid <= forward;
      end else if (window_valid && window_done) begin
        acknowledge  <= 1'b1;
        window_valid <= 1'b0;
      end else if (!request) begin
        acknowledge  <= 1'b0;
      end
    end
  end

  // response, held under acknowledge
  always_ff @(posedge clk) begin
    if (accept) begin
      response_error <= refused;
      response_rdata <= register_rdata;
    end else if (window_valid && window_done) begin
      response_rdata <= window_rdata;
    end
  end

  // Frame end toggle
  // The toggle clears only once clk_ready is low, one cycle into a
  // reset, so that a frame end just before the reset still reaches aclk.
  // frame_armed masks the clear itself on the aclk side.
  always_ff @(posedge clk) begin
    if (!clk_ready) begin
      frame_toggle <= 1'b0;
    end else if (frame_end) begin
      frame_toggle <= !frame_toggle;
    end
  end

  always_ff @(posedge clk) begin
    frame_armed <= clk_ready;
  end

  // window command, held under window_valid
  always_ff @(posedge clk) begin
    if (accept) begin
      window_write  <= request_write;
      window_select <= region - 2'd1;
      window_index  <= request_address[9:0];
      window_wdata  <= request_wdata;
      window_wstrb  <= request_wstrb;
    end
  end

  // ----------------------------------------------------------------------
  // Settings and control
  // ----------------------------------------------------------------------

  // byte-strobed settings
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      beam       <= 16'h0400;
      max_active <= 9'd256;
      bin_shift  <= 4'd6;
      start_list <= 8'd0;
    end else if (settings_write) begin
      if (request_address == BEAM_WORD && request_wstrb[0]) begin
        beam[7:0] <= request_wdata[7:0];
      end
      if (request_address == BEAM_WORD && request_wstrb[1]) begin
        beam[15:8] <= request_wdata[15:8];
      end
      if (request_address == PRUNE_WORD && request_wstrb[0]) begin
        max_active[7:0] <= request_wdata[7:0];
      end
      if (request_address == PRUNE_WORD && request_wstrb[1]) begin
        max_active[8] <= request_wdata[8];
      end
      if (request_address == PRUNE_WORD && request_wstrb[2]) begin
        bin_shift <= request_wdata[19:16];
      end
      if (request_address == START_LIST_WORD && request_wstrb[0]) begin
        start_list <= request_wdata[7:0];
      end
    end
  end

  // START with STOP acts as STOP alone
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      start_request <= 1'b0;
      stop_request  <= 1'b0;
    end else begin
      start_request <= control_write && request_wdata[0] && !request_wdata[1] && !running;
      stop_request  <= control_write && request_wdata[1];
    end
  end

endmodule
