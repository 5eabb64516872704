// ======================================================================
// reset_split_tb.sv: one-domain reset meeting a bridge access
// ======================================================================

`timescale 1ns / 1ps

module reset_split_tb;

  localparam real CLK_PERIOD    = 12.0;
  localparam real FORCE_LEAD    = 0.5;
  localparam real RESET_LEAD    = 0.3;
  localparam real RELEASE_LAG   = 0.1;
  localparam real DRIVE_SKEW    = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 20;
  localparam int  HOLD_CYCLES   = 4;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  STATUS_POLLS  = 8;
  localparam int  POLL_SPACING  = 20;
  localparam int  AXI_TIMEOUT   = 200;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [13:0] ADDR_ID         = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL    = 14'h0004;
  localparam logic [13:0] ADDR_STATUS     = 14'h0008;
  localparam logic [13:0] ADDR_BEAM       = 14'h000C;
  localparam logic [13:0] ADDR_FRAMES     = 14'h0018;
  localparam logic [13:0] ADDR_STATE1     = 14'h1004;
  localparam logic [13:0] ADDR_FANOUT0    = 14'h2000;

  localparam logic [31:0] ID_VALUE        = 32'h5653_4402;
  localparam logic [31:0] BEAM_RESET      = 32'h0000_0400;
  localparam logic [31:0] BEAM_VALUE      = 32'h0000_0321;
  localparam logic [31:0] STATE1_VALUE    = 32'h0A5A_3C96;
  localparam logic [31:0] STATE1_LATER    = 32'h0123_4567;
  localparam logic [31:0] FANOUT0_VALUE   = 32'h0200_0000;
  localparam logic [31:0] CASE_DATA       = 32'h0000_0001;
  localparam logic [31:0] CONTROL_START   = 32'h0000_0001;
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_0000;
  localparam logic [31:0] STATUS_RUNNING  = 32'h0000_0001;

  localparam logic [1:0]  OKAY            = 2'b00;

  // ======================================================================
  // Design
  // ======================================================================

  logic        clk         = 1'b0;
  logic        aclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        aresetn     = 1'b0;
  logic [13:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_bready  = 1'b0;
  logic [13:0] axi_araddr  = '0;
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

  vsd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .score_valid    (1'b0),
    .score_ready    (score_ready),
    .score_data     (32'd0),
    .word_end_valid (word_end_valid),
    .word_end_ready (1'b1),
    .word_end_data  (word_end_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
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
    .scan_in        (8'd0),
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
  // Checks
  // ======================================================================

  string phase    = "setup";
  int    checks   = 0;
  int    failures = 0;
  int    total    = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%s: %s", phase, message);
    end
  endtask

  task automatic start_phase(input string name);
    phase    = name;
    checks   = 0;
    failures = 0;
  endtask

  task automatic end_phase();
    $display("%s: %0d checks, %0d failed", phase, checks, failures);
    total += failures;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // score_ready watch
  bit      watching   = 1'b0;
  int      score_high = 0;
  realtime score_time;

  always @(negedge clk) begin
    if (watching && score_ready !== 1'b0) begin
      if (score_high == 0) begin
        score_time = $realtime;
      end
      score_high++;
    end
  end

  // ======================================================================
  // AXI master
  // ======================================================================

  // Handshakes are sampled in the low phase of aclk, where the slave's
  // flags are settled for the next rising edge.
  task automatic axi_write(input  string       name,
                           input  logic [13:0] address,
                           input  logic [31:0] data,
                           output logic [1:0]  response,
                           output bit          done);
    int waited = 0;

    @(negedge aclk);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    if (waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      #(DRIVE_SKEW);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;

    while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    done     = waited < AXI_TIMEOUT;
    response = axi_bresp;
    if (done) begin
      @(posedge aclk);
      #(DRIVE_SKEW);
    end
    axi_bready = 1'b0;
    if (!done) begin
      fail($sformatf("%s write timed out after %0d aclk cycles", name, AXI_TIMEOUT));
    end
  endtask

  task automatic axi_read_address(input  logic [13:0] address,
                                  inout  int          waited);
    @(negedge aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    if (waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      #(DRIVE_SKEW);
    end
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_data(input  string       name,
                               output logic [31:0] data,
                               output logic [1:0]  response,
                               output bit          done,
                               inout  int          waited);
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge aclk);
      waited++;
    end
    done     = waited < AXI_TIMEOUT;
    data     = axi_rdata;
    response = axi_rresp;
    if (done) begin
      @(posedge aclk);
      #(DRIVE_SKEW);
    end
    axi_rready = 1'b0;
    if (!done) begin
      fail($sformatf("%s read timed out after %0d aclk cycles", name, AXI_TIMEOUT));
    end
  endtask

  task automatic write_expect(input string       name,
                              input logic [13:0] address,
                              input logic [31:0] data);
    logic [1:0] response;
    bit         done;

    checks++;
    axi_write(name, address, data, response, done);
    if (done && response !== OKAY) begin
      fail($sformatf("%s write %s, expected OKAY", name, response_name(response)));
    end
  endtask

  task automatic read_expect(input string       name,
                             input logic [13:0] address,
                             input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          waited = 0;

    checks++;
    axi_read_address(address, waited);
    axi_read_data(name, data, response, done, waited);
    if (done && (data !== expected || response !== OKAY)) begin
      fail($sformatf("%s read %h %s, expected %h OKAY", name, data, response_name(response), expected));
    end
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================

  realtime     answer_time;
  realtime     ready_time;
  logic [31:0] answer_data;
  logic [1:0]  answer_response;
  bit          answered;
  bit          taken;
  int          waited;
  int          steps;

  initial begin
    // Both resets, released between clock edges
    repeat (RESET_CYCLES) @(negedge clk);
    #3;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // ====================================================================
    // Idle decoder with known contents
    // ====================================================================

    start_phase("setup");
    read_expect("ID", ADDR_ID, ID_VALUE);
    write_expect("fan-out entry 0", ADDR_FANOUT0, FANOUT0_VALUE);
    write_expect("network state 1", ADDR_STATE1, STATE1_VALUE);
    write_expect("BEAM", ADDR_BEAM, BEAM_VALUE);
    read_expect("network state 1", ADDR_STATE1, STATE1_VALUE);
    read_expect("BEAM", ADDR_BEAM, BEAM_VALUE);
    read_expect("STATUS", ADDR_STATUS, STATUS_IDLE);
    end_phase();

    // ====================================================================
    // aresetn at the choice of a window write
    // ====================================================================

    start_phase("aresetn case");
    watching = 1'b1;

    // write offered half a cycle ahead of the edge that would choose it
    @(negedge aclk);
    axi_awaddr  = ADDR_STATE1;
    axi_wdata   = CASE_DATA;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;

    // aresetn falls just ahead of the edge but reaches the bridge only
    // after it, apart from one address flop of the held command. In this
    // simulator the bridge's reset input is one net with the slave's, so
    // the slave also takes the edge out of reset and chooses the write.
    #(CLK_PERIOD - FORCE_LEAD);
    force dut.u_mem_bridge.aclk_reset_n        = 1'b1;
    force dut.u_mem_bridge.request_address[10] = 1'b0;
    #(FORCE_LEAD - RESET_LEAD);
    aresetn = 1'b0;
    @(posedge aclk);

    // master reset just after the edge
    #(RELEASE_LAG);
    release dut.u_mem_bridge.aclk_reset_n;
    release dut.u_mem_bridge.request_address[10];
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;

    repeat (HOLD_CYCLES) @(negedge aclk);
    #3;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge aclk);

    // nothing of the unfinished write may remain
    read_expect("ID", ADDR_ID, ID_VALUE);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_expect("STATUS", ADDR_STATUS, STATUS_IDLE);
      repeat (POLL_SPACING) @(negedge clk);
    end
    read_expect("network state 1", ADDR_STATE1, STATE1_VALUE);
    read_expect("fan-out entry 0", ADDR_FANOUT0, FANOUT0_VALUE);
    read_expect("BEAM", ADDR_BEAM, BEAM_VALUE);
    read_expect("FRAMES", ADDR_FRAMES, 32'd0);
    write_expect("network state 1", ADDR_STATE1, STATE1_LATER);
    read_expect("network state 1", ADDR_STATE1, STATE1_LATER);
    read_expect("STATUS", ADDR_STATUS, STATUS_IDLE);
    watching = 1'b0;
    checks++;
    if (score_high > 0) begin
      fail($sformatf("score_ready high at %0.1f ns", score_time));
    end
    end_phase();

    // ====================================================================
    // rst_n at the clk half's take of a STATUS read
    // ====================================================================

    start_phase("rst_n case");
    write_expect("CONTROL", ADDR_CONTROL, CONTROL_START);
    read_expect("STATUS", ADDR_STATUS, STATUS_RUNNING);

    // The clk half takes the request at the first clk edge after the aclk
    // edge that raises it. As on the aclk side, the forced input holds the
    // whole clk domain out of reset across that edge, so running is still
    // high there, and the forced data bit is the one flop the reset reached.
    waited     = 0;
    steps      = 0;
    ready_time = 0;
    fork
      begin
        axi_read_address(ADDR_STATUS, waited);
        axi_read_data("STATUS", answer_data, answer_response, answered, waited);
        answer_time = $realtime - DRIVE_SKEW;
      end
      begin
        do begin
          @(posedge aclk);
          #(RELEASE_LAG);
          steps++;
        end while (dut.u_mem_bridge.request !== 1'b1 && steps < AXI_TIMEOUT);
        taken = dut.u_mem_bridge.request === 1'b1;
        if (taken) begin
          @(negedge clk);
          #(CLK_PERIOD / 2 - FORCE_LEAD);
          force dut.u_mem_bridge.clk_reset_n       = 1'b1;
          force dut.u_mem_bridge.response_rdata[0] = 1'b0;
          #(FORCE_LEAD - RESET_LEAD);
          rst_n = 1'b0;
          @(posedge clk);
          #(RELEASE_LAG);
          release dut.u_mem_bridge.clk_reset_n;
          release dut.u_mem_bridge.response_rdata[0];
          repeat (2 * HOLD_CYCLES) @(negedge clk);
          #3;
          rst_n = 1'b1;
          @(posedge dut.u_mem_bridge.clk_reset_n);
          ready_time = $realtime;
        end
      end
    join

    // answer only after the clk domain is out of reset, with its state
    checks++;
    if (!taken) begin
      fail($sformatf("bridge request not seen after %0d aclk cycles", AXI_TIMEOUT));
    end
    checks++;
    if (answered && answer_time < ready_time) begin
      fail($sformatf("STATUS read answered at %0.1f ns, before the clk domain left reset at %0.1f ns",
                     answer_time, ready_time));
    end
    checks++;
    if (answered && (answer_data !== STATUS_IDLE || answer_response !== OKAY)) begin
      fail($sformatf("STATUS read %h %s, expected %h OKAY", answer_data, response_name(answer_response),
                     STATUS_IDLE));
    end

    read_expect("STATUS", ADDR_STATUS, STATUS_IDLE);
    read_expect("BEAM", ADDR_BEAM, BEAM_RESET);
    checks++;
    if (score_ready !== 1'b0) begin
      fail("score_ready high after the reset");
    end
    end_phase();

    // Verdict
    if (total == 0) begin
      $display("RESET SPLIT PASS");
    end else begin
      $display("RESET SPLIT FAIL");
    end
    $finish(0);
  end

endmodule
