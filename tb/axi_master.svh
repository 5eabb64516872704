// ======================================================================
// axi_master.svh: AXI4-Lite master of the testbench
// ======================================================================

  // ====================================================================
  // Requests
  // ====================================================================

  typedef enum int {
    BUS_WRITE,
    BUS_WRITE_ADDRESS,
    BUS_WRITE_RESPONSE,
    BUS_READ,
    BUS_READ_ADDRESS,
    BUS_READ_DATA,
    BUS_WRITE_AND_READ
  } bus_kind_t;

  bus_kind_t   bus_kind;
  logic [13:0] bus_address;
  logic [13:0] bus_read_address;
  logic [31:0] bus_data;
  logic [3:0]  bus_strobe;
  logic [31:0] bus_read_data;
  logic [1:0]  bus_write_response;
  logic [1:0]  bus_read_response;
  bit          bus_check         = 1'b0;
  bit          bus_check_data    = 1'b0;
  logic [31:0] bus_expected_data;
  logic [1:0]  bus_expected_response;
  int          bus_requests      = 0;
  int          bus_completions   = 0;
  int          axi_ready_percent = 100;
  realtime     write_accept_time;
  realtime     write_response_time;
  realtime     read_accept_time;

  // Every access goes through one engine process that also checks the answer. Verilator inlines each call
  // into the test process, and a full handshake at every call makes the bench take many minutes to compile.
  task automatic bus_request(input bus_kind_t   kind,
                             input logic [13:0] address,
                             input logic [31:0] data,
                             input logic [3:0]  strobe);
    bus_kind    = kind;
    bus_address = address;
    bus_data    = data;
    bus_strobe  = strobe;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  // ====================================================================
  // Engine
  // ====================================================================

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  function automatic logic pick_response_ready();
    return (axi_ready_percent >= 100) || (int'($urandom % 100) < axi_ready_percent);
  endfunction

  task automatic engine_write_address();
    int waited;

    axi_awaddr  = bus_address;
    axi_wdata   = bus_data;
    axi_wstrb   = bus_strobe;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    waited      = 0;
    forever begin
      @(posedge aclk);
      if (axi_awready && axi_wready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write 0x%04h not accepted after %0d aclk cycles", bus_address, AXI_TIMEOUT));
    end
    write_accept_time = $realtime;
    #(skew_ns);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic engine_write_response();
    int waited;

    waited = 0;
    forever begin
      axi_bready = pick_response_ready();
      @(posedge aclk);
      if (axi_bvalid && axi_bready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write response not given after %0d aclk cycles", AXI_TIMEOUT));
      #(skew_ns);
    end
    bus_write_response  = axi_bresp;
    write_response_time = $realtime;
    #(skew_ns);
    axi_bready = 1'b0;
  endtask

  task automatic engine_read_address(input logic [13:0] address);
    int waited;

    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited      = 0;
    forever begin
      @(posedge aclk);
      if (axi_arready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read 0x%04h not accepted after %0d aclk cycles", address, AXI_TIMEOUT));
    end
    read_accept_time = $realtime;
    #(skew_ns);
    axi_arvalid = 1'b0;
  endtask

  task automatic engine_read_data();
    int waited;

    waited = 0;
    forever begin
      axi_rready = pick_response_ready();
      @(posedge aclk);
      if (axi_rvalid && axi_rready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read data not given after %0d aclk cycles", AXI_TIMEOUT));
      #(skew_ns);
    end
    bus_read_data     = axi_rdata;
    bus_read_response = axi_rresp;
    #(skew_ns);
    axi_rready = 1'b0;
  endtask

  initial begin
    forever begin
      wait (bus_completions != bus_requests);
      case (bus_kind)
        BUS_WRITE: begin
          engine_write_address();
          engine_write_response();
        end
        BUS_WRITE_ADDRESS:  engine_write_address();
        BUS_WRITE_RESPONSE: engine_write_response();
        BUS_READ: begin
          engine_read_address(bus_address);
          engine_read_data();
        end
        BUS_READ_ADDRESS:   engine_read_address(bus_address);
        BUS_READ_DATA:      engine_read_data();
        BUS_WRITE_AND_READ:
          fork
            begin
              engine_write_address();
              engine_write_response();
            end
            begin
              engine_read_address(bus_read_address);
              engine_read_data();
            end
          join
        default: ;
      endcase

      // answer
      if (bus_check && bus_kind == BUS_WRITE && bus_write_response !== bus_expected_response)
        report_error($sformatf("write 0x%04h = 0x%08h strobe %b: response %s, expected %s", bus_address, bus_data,
                               bus_strobe, response_name(bus_write_response), response_name(bus_expected_response)));
      if (bus_check && bus_kind == BUS_READ &&
          (bus_read_response !== bus_expected_response || (bus_check_data && bus_read_data !== bus_expected_data)))
        report_error($sformatf("read 0x%04h: 0x%08h %s, expected %s %s", bus_address, bus_read_data,
                               response_name(bus_read_response),
                               bus_check_data ? $sformatf("0x%08h", bus_expected_data) : "any",
                               response_name(bus_expected_response)));
      bus_check = 1'b0;
      bus_completions++;
    end
  end

  // ====================================================================
  // Accesses
  // ====================================================================

  task automatic axi_write(input  logic [13:0] address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           output logic [1:0]  response);
    bus_request(BUS_WRITE, address, data, strobe);
    response = bus_write_response;
  endtask

  task automatic bus_write_and_read(input logic [13:0] write_address,
                                    input logic [31:0] data,
                                    input logic [13:0] read_address);
    bus_read_address = read_address;
    bus_request(BUS_WRITE_AND_READ, write_address, data, 4'hF);
  endtask

  task automatic axi_read(input  logic [13:0] address,
                          output logic [31:0] data,
                          output logic [1:0]  response);
    bus_request(BUS_READ, address, '0, '0);
    data     = bus_read_data;
    response = bus_read_response;
  endtask

  task automatic write_expect(input logic [13:0] address,
                              input logic [31:0] data,
                              input logic [3:0]  strobe,
                              input logic [1:0]  expected);
    bus_check             = 1'b1;
    bus_expected_response = expected;
    bus_request(BUS_WRITE, address, data, strobe);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    write_expect(address, data, 4'b1111, OKAY);
  endtask

  task automatic read_expect(input logic [13:0] address,
                             input logic [31:0] expected_data,
                             input logic [1:0]  expected);
    bus_check             = 1'b1;
    bus_check_data        = 1'b1;
    bus_expected_data     = expected_data;
    bus_expected_response = expected;
    bus_request(BUS_READ, address, '0, '0);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    bus_check             = 1'b1;
    bus_check_data        = 1'b0;
    bus_expected_response = OKAY;
    bus_request(BUS_READ, address, '0, '0);
    data = bus_read_data;
  endtask
