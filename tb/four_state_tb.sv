// ======================================================================
// four_state_tb.sv: unknown values on control outputs around reset
// ======================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD   = 12.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_FROM   = 8;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  AXI_TIMEOUT  = 64;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [31:0] ID_VALUE = 32'h5653_4402;
  localparam logic [1:0]  OKAY     = 2'b00;

  // ======================================================================
  // Design
  // ======================================================================

  logic        clk         = 1'b0;
  logic        aclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        aresetn     = 1'b0;
  logic [13:0] axi_araddr  = 'x;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready  = 1'b0;
  wire         score_ready;
  wire         word_end_valid;
  wire  [31:0] word_end_data;
  wire         axi_awready;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  wire         irq;
  wire  [7:0]  scan_out;

  // Data inputs, scan_in included, are left unknown while their valid is
  // low, so that a path that leaks them into control shows up as X. Every
  // ready input is held low outside the ID read, so that a handshake flop
  // that is not reset holds its X instead of clearing itself.
  vsd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .score_valid    (1'b0),
    .score_ready    (score_ready),
    .score_data     (32'bx),
    .word_end_valid (word_end_valid),
    .word_end_ready (1'b0),
    .word_end_data  (word_end_data),
    .axi_awaddr     (14'bx),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_wdata      (32'bx),
    .axi_wstrb      (4'bx),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'bx),
    .scan_out       (scan_out)
  );

  // ======================================================================
  // Clocks
  // ======================================================================

  // aclk is clk divided by two, rising with it
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk  = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk  = 1'b0;
    end
  end

  // ======================================================================
  // Control output check
  // ======================================================================

  bit checking = 1'b0;
  int cycles   = 0;
  int unknowns = 0;

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("X at %0.1f ns: %s = %b", $realtime, name, value);
      end
    end
  endtask

  // Outputs are settled in the low phase of clk
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      check("score_ready",    score_ready);
      check("word_end_valid", word_end_valid);
      check("axi_awready",    axi_awready);
      check("axi_wready",     axi_wready);
      check("axi_bvalid",     axi_bvalid);
      check("axi_arready",    axi_arready);
      check("axi_rvalid",     axi_rvalid);
      check("irq",            irq);
      if (axi_bvalid === 1'b1) begin
        check("axi_bresp[1]", axi_bresp[1]);
        check("axi_bresp[0]", axi_bresp[0]);
      end
      if (axi_rvalid === 1'b1) begin
        check("axi_rresp[1]", axi_rresp[1]);
        check("axi_rresp[0]", axi_rresp[0]);
      end
    end
  end

  // ======================================================================
  // Sequence
  // ======================================================================

  logic [31:0] id_read;
  logic [1:0]  id_response;
  bit          id_done = 1'b0;
  int          waited;

  initial begin
    // Reset of both domains, released together between clock edges
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    #3;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // ID register read, to show that the netlist leaves reset alive
    @(negedge aclk);
    axi_araddr  = 14'h0000;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    waited      = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    id_done     = axi_rvalid === 1'b1;
    id_read     = axi_rdata;
    id_response = axi_rresp;
    @(negedge aclk);
    axi_rready  = 1'b0;
    repeat (IDLE_CYCLES / 4) @(negedge clk);
    checking = 1'b0;

    // Verdict
    $display("checked %0d clk cycles from cycle %0d of reset: %0d unknown values", cycles, CHECK_FROM, unknowns);
    if (id_done) begin
      $display("ID read %h, response %b", id_read, id_response);
    end else begin
      $display("ID read timed out after %0d aclk cycles", AXI_TIMEOUT);
    end
    if (unknowns == 0 && cycles > 0 && id_done && id_read === ID_VALUE && id_response === OKAY) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish(0);
  end

endmodule
