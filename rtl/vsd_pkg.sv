// ======================================================================
// vsd_pkg.sv: decoder sizes, record fields and score arithmetic
// ======================================================================

package vsd_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int GROUP_STATES  = 4;
  localparam int GROUPS        = 256;
  localparam int BLOCKS        = 16;
  localparam int BINS          = 32;
  localparam int HISTORY       = 9;
  localparam int DRAIN_STAGE   = 12;
  localparam int EXIT_DEPTH    = 8;
  localparam int EXIT_BITS     = 3;
  localparam int SLOT_DEPTH    = 8;
  localparam int SLOT_BITS     = 3;
  localparam int SLOT_PRESSURE = 4;
  localparam int PASS_WIDTH    = 8;
  localparam int PASS_BLOCKS   = GROUPS / PASS_WIDTH;

  localparam logic [15:0] TOP_SCORE  = 16'hFFFF;
  localparam logic [16:0] FLOOR_BASE = 17'd65025;

  // ----------------------------------------------------------------------
  // Network record
  // ----------------------------------------------------------------------

  localparam int SENONE_LSB  = 0;
  localparam int SELF_LSB    = 10;
  localparam int FORWARD_LSB = 18;
  localparam int INITIAL_BIT = 26;
  localparam int FINAL_BIT   = 27;

  // ----------------------------------------------------------------------
  // Fan-out entry
  // ----------------------------------------------------------------------

  localparam int TARGET_LSB  = 0;
  localparam int PENALTY_LSB = 10;
  localparam int WORD_LSB    = 18;
  localparam int LAST_BIT    = 25;
  localparam int RECORD_BIT  = 26;

  // ----------------------------------------------------------------------
  // Score arithmetic
  // ----------------------------------------------------------------------

  // The floor of 1 is decided from the operands, beside the subtraction.
  function automatic logic [15:0] cost_sub(input logic [15:0] score, input logic [7:0] cost);
    if (score == 16'd0) begin
      cost_sub = 16'd0;
    end else if (score <= {8'd0, cost}) begin
      cost_sub = 16'd1;
    end else begin
      cost_sub = score - {8'd0, cost};
    end
  endfunction

  // rebase on the previous best
  function automatic logic [15:0] rebase(input logic [15:0] score, input logic [15:0] offset);
    logic [16:0] sum;

    sum = {1'b0, score} + {1'b0, offset};
    if (score == 16'd0) begin
      rebase = 16'd0;
    end else if (sum[16]) begin
      rebase = TOP_SCORE;
    end else begin
      rebase = sum[15:0];
    end
  endfunction

  function automatic logic [15:0] score_max(input logic [15:0] a, input logic [15:0] b);
    score_max = (a >= b) ? a : b;
  endfunction

  function automatic logic [4:0] score_bin(input logic [15:0] score, input logic [3:0] shift);
    logic [15:0] distance;

    distance = ~score >> shift;
    score_bin = (distance > 16'd31) ? 5'd31 : distance[4:0];
  endfunction

  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    lowest_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_index = 4'(i);
      end
    end
  endfunction

endpackage
