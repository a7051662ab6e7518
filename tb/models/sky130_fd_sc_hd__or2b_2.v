// ============================================================================
// sky130_fd_sc_hd__or2b_2.v : behavioural model of the OR2B cell
// ============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__or2b_2 (
  X,
  A,
  B_N
);

  output X;
  input  A;
  input  B_N;

  assign X = A | ~B_N;

endmodule
