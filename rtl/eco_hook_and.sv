// ============================================================================
// eco_hook_and.sv : three-input AND kept for the ECO
// ============================================================================

module eco_hook_and (
  input  logic a,
  input  logic b,
  input  logic enable,
  output logic y
);

  sky130_fd_sc_hd__and3_2 u_cell (
    .A (a),
    .B (b),
    .C (enable),
    .X (y)
  );

endmodule
