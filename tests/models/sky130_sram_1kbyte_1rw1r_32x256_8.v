// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v   Simulation model of the SRAM macro
// ============================================================================

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  // As in the macro's own model, the read data is unknown from T_HOLD after
  // every rising edge until DELAY after the falling edge of a read. Nothing
  // holds it from one read to the next, and a write leaves it unknown.
  localparam real T_HOLD = 1.0;
  localparam real DELAY  = 3.0;

  // A two-state simulator turns the unknown into a constant, which a late
  // read of a zero word would not show, so a changing pattern is mixed in.
  // Four-state simulators still see all X.
  reg [31:0] noise0 = 32'h6a09e667;
  reg [31:0] noise1 = 32'hbb67ae85;

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  // Port 0
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    noise0   <= {noise0[30:0], noise0[31] ^ noise0[21] ^ noise0[1] ^ noise0[0]};
    dout0    <= #(T_HOLD) {32{1'bx}} ^ noise0;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #(DELAY) mem[addr0_q];
    end
  end

  // Port 1
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    noise1  <= {noise1[30:0], noise1[31] ^ noise1[21] ^ noise1[1] ^ noise1[0]};
    dout1   <= #(T_HOLD) {32{1'bx}} ^ noise1;
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(DELAY) mem[addr1_q];
    end
  end

endmodule
