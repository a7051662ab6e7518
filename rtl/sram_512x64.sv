// ============================================================================
// sram_512x64.sv : 512 x 64 store from two 32x512 macros
// ============================================================================

module sram_512x64 (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [63:0] p0_wdata,
  output logic [63:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [63:0] p1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_hi (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata[63:32]),
    .dout0  (p0_rdata[63:32]),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata[63:32])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_lo (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata[31:0]),
    .dout0  (p0_rdata[31:0]),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata[31:0])
  );

endmodule
