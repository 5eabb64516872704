// ======================================================================
// sram_stub.sv: behavioural SRAM macros for netlist simulation
// ======================================================================

// Addresses, data and controls are captured on the rising clock edge and
// read data changes on the falling edge, as in the macros' Liberty. The
// array is never initialised, so every read of an unwritten word, and
// every read after an unknown control, returns X.

`timescale 1ns / 1ps

module sram_1rw1r_stub #(
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [3:0]              wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);

  reg [31:0] memory [0:(1 << ADDRESS_BITS) - 1];
  reg [31:0] read0;
  reg [31:0] read1;

  // Port 0, read and write
  always @(posedge clk0) begin
    if (csb0 === 1'b0 && web0 === 1'b0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane] === 1'b1) begin
          memory[addr0][lane*8 +: 8] <= din0[lane*8 +: 8];
        end
      end
    end
    if (csb0 === 1'b0 && web0 === 1'b1) begin
      read0 <= memory[addr0];
    end else if (csb0 !== 1'b1) begin
      read0 <= 32'bx;
    end
  end

  always @(negedge clk0) begin
    dout0 <= read0;
  end

  // Port 1, read only
  always @(posedge clk1) begin
    if (csb1 === 1'b0) begin
      read1 <= memory[addr1];
    end else if (csb1 !== 1'b1) begin
      read1 <= 32'bx;
    end
  end

  always @(negedge clk1) begin
    dout1 <= read1;
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  sram_1rw1r_stub #(.ADDRESS_BITS(8)) u_array (.*);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  sram_1rw1r_stub #(.ADDRESS_BITS(9)) u_array (.*);

endmodule
