// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v : behavioural model of the clock gate cell
// ============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input  SCE;
  input  GATE;
  input  CLK;

  reg    enable_latch;

  // Latch transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
