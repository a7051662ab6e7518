// ============================================================================
// sky130_fd_sc_hd__and3_2.v : behavioural model of the AND3 cell
// ============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__and3_2 (
  X,
  A,
  B,
  C
);

  output X;
  input  A;
  input  B;
  input  C;

  assign X = A & B & C;

endmodule
