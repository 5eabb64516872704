// ======================================================================
// scan_shift_tb.sv: random pattern shift through every scan chain
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD     = 40.0;

  // Tester clock, shared by clk and aclk
  logic              clock    = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent     [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] received [0:MAX_CYCLES-1];
  int                cycles;
  int                seed = 32'h5653_4401;

  vsd dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .aclk           (clock),
    .aresetn        (1'b1),
    .score_valid    (1'b0),
    .score_ready    (),
    .score_data     (32'd0),
    .word_end_valid (),
    .word_end_ready (1'b0),
    .word_end_data  (),
    .axi_awaddr     (14'd0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_bresp      (),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_araddr     (14'd0),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift
  // scan_out is sampled in the low phase before the bit that goes in at
  // the same time, so a chain of N flops returns bit t as bit t + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR +cycles=N is missing or outside 1 to %0d", MAX_CYCLES);
      $finish(0);
    end

    for (int t = 0; t < cycles; t++) begin
      received[t] = scan_out;
      sent[t]     = $random(seed);
      scan_in     = sent[t];
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // Bit strings
    for (int c = 0; c < CHAINS; c++) begin
      $write("chain %0d in ", c);
      for (int t = 0; t < cycles; t++) $write("%b", sent[t][c]);
      $write("\nchain %0d out ", c);
      for (int t = 0; t < cycles; t++) $write("%b", received[t][c]);
      $write("\n");
    end
    $display("END %0d cycles", cycles);
    $finish(0);
  end

endmodule
