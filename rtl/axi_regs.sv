// ======================================================================
// axi_regs.sv: AXI4-Lite slave and interrupt registers
// ======================================================================

module axi_regs (
  input  logic        aclk,
  input  logic        aclk_reset_n,
  input  logic [13:2] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [13:2] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_wdata,
  output logic [3:0]  bridge_wstrb,
  input  logic        bridge_free,
  input  logic        bridge_pending,
  input  logic        bridge_done,
  output logic        bridge_answered,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        running_fell,
  input  logic        frame_ended
);

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------

  localparam logic [11:0] ID_WORD         = 12'h000;
  localparam logic [11:0] IRQ_STATUS_WORD = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_WORD = 12'h009;
  localparam logic [31:0] ID_VALUE        = 32'h5653_4402;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;
  localparam logic [1:0]  DECERR          = 2'b11;

  // clk registers and windows
  function automatic logic in_clk_domain(input logic [11:0] word);
    case (word[11:10])
      2'b00:   in_clk_domain = word[9:3] == 7'd0 && word[2:0] != 3'd0;
      2'b01:   in_clk_domain = 1'b1;
      2'b10:   in_clk_domain = word[9:8] == 2'd0;
      default: in_clk_domain = !word[9];
    endcase
  endfunction

  // ID and interrupt registers
  function automatic logic in_aclk_domain(input logic [11:0] word);
    in_aclk_domain = word == ID_WORD || word == IRQ_STATUS_WORD || word == IRQ_ENABLE_WORD;
  endfunction

  // ----------------------------------------------------------------------
  // Access selection
  // ----------------------------------------------------------------------

  logic        write_ready;
  logic        read_ready;
  logic        access_write;
  logic        access_clk;
  logic        write_handshake;
  logic        read_handshake;
  logic        bridge_waiting;
  logic [1:0]  response;
  logic        idle;
  logic        write_to_clk;
  logic        read_to_clk;
  logic        write_select;
  logic        write_accept;
  logic        read_accept;
  logic        write_unmapped;
  logic        read_unmapped;
  logic        complete;
  logic [31:0] local_rdata;
  logic        irq_done;
  logic        irq_enable;
  logic        irq_frame;
  logic        irq_frame_enable;
  logic        done_clear;
  logic        frame_clear;
  logic        enable_write;

  assign bridge_answered = axi_bvalid || axi_rvalid;
  assign bridge_waiting  = bridge_pending && !bridge_answered;

  assign idle           = !(write_ready || read_ready || bridge_waiting || (axi_bvalid && !axi_bready) || (axi_rvalid && !axi_rready));
  assign write_to_clk   = in_clk_domain(axi_awaddr);
  assign read_to_clk    = in_clk_domain(axi_araddr);
  assign write_unmapped = !write_to_clk && !in_aclk_domain(axi_awaddr);
  assign read_unmapped  = !read_to_clk && !in_aclk_domain(axi_araddr);

  // A read whose target is free goes ahead of a write that waits for the
  // bridge, to keep the aclk registers readable while clk is in reset.
  assign write_select   = axi_awvalid && axi_wvalid && (bridge_free || !write_to_clk);
  assign write_accept   = idle && write_select;
  assign read_accept    = idle && axi_arvalid && (bridge_free || !read_to_clk) && !write_select;

  // An access acts at its handshake, never at the choice one cycle
  // earlier, since a reset can still withdraw it in between.
  assign write_handshake = write_ready && axi_awvalid && axi_wvalid;
  assign read_handshake  = read_ready && axi_arvalid;

  assign bridge_start   = (write_handshake || read_handshake) && access_clk;
  assign bridge_write   = access_write;
  assign bridge_address = access_write ? axi_awaddr : axi_araddr;
  assign bridge_wdata   = axi_wdata;
  assign bridge_wstrb   = axi_wstrb;

  // ----------------------------------------------------------------------
  // Handshakes and responses
  // ----------------------------------------------------------------------

  // local accesses end at handshake
  assign complete = ((write_handshake || read_handshake) && !access_clk) || bridge_done;

  // ready and valid flags
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      write_ready <= write_accept;
      read_ready  <= read_accept;
      axi_bvalid  <= (axi_bvalid && !axi_bready) || (complete && access_write);
      axi_rvalid  <= (axi_rvalid && !axi_rready) || (complete && !access_write);
    end
  end

  // A bridge access's response code and read data follow the clk side
  // until the response is valid, so that only the valid flag takes the
  // late decision in bridge_done.
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      access_write <= 1'b0;
      access_clk   <= 1'b0;
      response     <= OKAY;
      axi_rdata    <= 32'd0;
    end else begin
      if (write_accept) begin
        access_write <= 1'b1;
        access_clk   <= write_to_clk;
        response     <= write_unmapped ? DECERR : OKAY;
      end else if (read_accept) begin
        access_write <= 1'b0;
        access_clk   <= read_to_clk;
        response     <= read_unmapped ? DECERR : OKAY;
      end else if (bridge_waiting) begin
        response     <= bridge_error ? SLVERR : OKAY;
      end

      if (read_accept) begin
        axi_rdata <= local_rdata;
      end else if (bridge_waiting) begin
        axi_rdata <= bridge_rdata;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;
  assign axi_bresp   = response;
  assign axi_rresp   = response;

  // ----------------------------------------------------------------------
  // Local registers
  // ----------------------------------------------------------------------

  // local read data
  always_comb begin
    case (axi_araddr)
      ID_WORD:         local_rdata = ID_VALUE;
      IRQ_STATUS_WORD: local_rdata = {30'd0, irq_frame, irq_done};
      IRQ_ENABLE_WORD: local_rdata = {30'd0, irq_frame_enable, irq_enable};
      default:         local_rdata = 32'd0;
    endcase
  end

  // local writes at handshake
  assign done_clear   = write_handshake && axi_awaddr == IRQ_STATUS_WORD && axi_wstrb[0] && axi_wdata[0];
  assign frame_clear  = write_handshake && axi_awaddr == IRQ_STATUS_WORD && axi_wstrb[0] && axi_wdata[1];
  assign enable_write = write_handshake && axi_awaddr == IRQ_ENABLE_WORD && axi_wstrb[0];

  // interrupt status, enable and output
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      irq_done         <= 1'b0;
      irq_enable       <= 1'b0;
      irq_frame        <= 1'b0;
      irq_frame_enable <= 1'b0;
      irq              <= 1'b0;
    end else begin
      irq_done  <= running_fell || (irq_done && !done_clear);
      irq_frame <= frame_ended || (irq_frame && !frame_clear);
      if (enable_write) begin
        irq_enable       <= axi_wdata[0];
        irq_frame_enable <= axi_wdata[1];
      end
      irq <= (irq_done && irq_enable) || (irq_frame && irq_frame_enable);
    end
  end

endmodule
