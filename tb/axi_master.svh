// ======================================================================
// axi_master.svh: AXI4-Lite master tasks of the testbench
// ======================================================================

  // ====================================================================
  // Handshake helpers
  // ====================================================================

  int      axi_ready_percent = 100;
  realtime write_accept_time;
  realtime write_response_time;
  realtime read_accept_time;

  function automatic logic pick_response_ready();
    return (axi_ready_percent >= 100) || (int'($urandom % 100) < axi_ready_percent);
  endfunction

  task automatic count_axi_wait(inout int waited, input string what);
    waited++;
    if (waited > AXI_TIMEOUT)
      fatal($sformatf("AXI %s not completed after %0d aclk cycles", what, AXI_TIMEOUT));
  endtask

  // ====================================================================
  // Single accesses
  // ====================================================================

  task automatic axi_write_address(input logic [13:0] address,
                                   input logic [31:0] data,
                                   input logic [3:0]  strobe);
    int waited;

    // address and data together
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = pick_response_ready();
    waited      = 0;
    forever begin
      @(posedge aclk);
      if (axi_awready && axi_wready)
        break;
      count_axi_wait(waited, $sformatf("write address 0x%04h", address));
    end
    write_accept_time = $realtime;
    #(skew_ns);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int waited;

    waited = 0;
    forever begin
      axi_bready = pick_response_ready();
      @(posedge aclk);
      if (axi_bvalid && axi_bready)
        break;
      count_axi_wait(waited, "write response");
      #(skew_ns);
    end
    response            = axi_bresp;
    write_response_time = $realtime;
    #(skew_ns);
    axi_bready = 1'b0;
  endtask

  task automatic axi_write(input  logic [13:0] address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           output logic [1:0]  response);
    axi_write_address(address, data, strobe);
    axi_write_response(response);
  endtask

  task automatic axi_read_address(input logic [13:0] address);
    int waited;

    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited      = 0;
    forever begin
      @(posedge aclk);
      if (axi_arready)
        break;
      count_axi_wait(waited, $sformatf("read address 0x%04h", address));
    end
    read_accept_time = $realtime;
    #(skew_ns);
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_data(output logic [31:0] data,
                               output logic [1:0]  response);
    int waited;

    waited = 0;
    forever begin
      axi_rready = pick_response_ready();
      @(posedge aclk);
      if (axi_rvalid && axi_rready)
        break;
      count_axi_wait(waited, "read data");
      #(skew_ns);
    end
    data     = axi_rdata;
    response = axi_rresp;
    #(skew_ns);
    axi_rready = 1'b0;
  endtask

  task automatic axi_read(input  logic [13:0] address,
                          output logic [31:0] data,
                          output logic [1:0]  response);
    axi_read_address(address);
    axi_read_data(data, response);
  endtask

  // ====================================================================
  // Checked accesses
  // ====================================================================

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic write_expect(input logic [13:0] address,
                              input logic [31:0] data,
                              input logic [3:0]  strobe,
                              input logic [1:0]  expected);
    logic [1:0] response;

    axi_write(address, data, strobe, response);
    if (response !== expected)
      report_error($sformatf("write 0x%04h = 0x%08h strobe %b: response %s, expected %s",
                             address, data, strobe, response_name(response), response_name(expected)));
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    write_expect(address, data, 4'b1111, OKAY);
  endtask

  task automatic read_expect(input logic [13:0] address,
                             input logic [31:0] expected_data,
                             input logic [1:0]  expected);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    if (response !== expected || data !== expected_data)
      report_error($sformatf("read 0x%04h: 0x%08h %s, expected 0x%08h %s", address, data,
                             response_name(response), expected_data, response_name(expected)));
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== OKAY)
      report_error($sformatf("read 0x%04h: response %s, expected OKAY", address, response_name(response)));
  endtask
