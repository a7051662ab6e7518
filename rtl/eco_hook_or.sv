// ============================================================================
// eco_hook_or.sv : OR with an inverted enable, kept for the ECO
// ============================================================================

module eco_hook_or (
  input  logic a,
  input  logic enable,
  output logic y
);

  sky130_fd_sc_hd__or2b_2 u_cell (
    .A   (a),
    .B_N (enable),
    .X   (y)
  );

endmodule
