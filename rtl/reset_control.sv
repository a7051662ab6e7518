// ============================================================================
// reset_control.sv : reset synchronizers and the staged link reset
// ============================================================================

module reset_control (
  input  logic clk_link,
  input  logic clk_mesh,
  input  logic clk_apb,
  input  logic rst_link_n,
  // Sampled in clk_link as well as used as a reset, on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_mesh_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic rst_apb_n,
  input  logic test_mode,

  output logic link_rst_n,
  output logic link_keep_rst_n,
  output logic link_mesh_rst_n,
  output logic link_active,
  output logic link_active_next,
  output logic link_reset_event,
  output logic mesh_rst_n,
  output logic apb_rst_n
);

  // ---------------------------------------------------------------------------
  // Mesh and APB domains
  // ---------------------------------------------------------------------------
  reset_sync u_mesh_sync (
    .clk       (clk_mesh),
    .rst_in_n  (rst_mesh_n),
    .test_mode (test_mode),
    .rst_out_n (mesh_rst_n)
  );

  reset_sync u_apb_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Kept link state, cleared only by both resets together
  // ---------------------------------------------------------------------------
  reset_sync u_keep_sync (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n | rst_mesh_n),
    .test_mode (test_mode),
    .rst_out_n (link_keep_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Port resets seen in clk_link
  // ---------------------------------------------------------------------------
  logic link_seen;
  logic mesh_seen;

  sync_2ff u_link_seen (
    .clk   (clk_link),
    .rst_n (link_keep_rst_n),
    .d     (rst_link_n),
    .q     (link_seen)
  );

  // link_mesh_rst_n comes straight from the second stage. An extra register
  // here would let the link side see a mesh-reset write pointer one cycle
  // before its own read pointer is reset.
  sync_2ff u_mesh_seen (
    .clk   (clk_link),
    .rst_n (link_keep_rst_n),
    .d     (rst_mesh_n),
    .q     (mesh_seen)
  );

  assign link_mesh_rst_n = test_mode ? rst_mesh_n : mesh_seen;

  // ---------------------------------------------------------------------------
  // Staged link reset
  // ---------------------------------------------------------------------------
  // States as (link_active, link_released, link_stopping):
  //   run      1 1 0
  //   stop     0 1 1   kept state frozen, link logic still out of reset
  //   reset    0 0 0
  //   release  0 1 0   link logic out of reset, kept state still frozen
  // stop always passes through reset, so a short pulse on rst_link_n still
  // resets the link logic once link_active has fallen.
  logic link_released;
  logic link_stopping;
  logic link_rising;
  logic power_up;

  assign link_rising      = link_seen & link_released & ~link_stopping & ~link_active;
  assign link_active_next = link_seen & link_released & ~link_stopping;

  always_ff @(posedge clk_link or negedge link_keep_rst_n) begin
    if (!link_keep_rst_n) begin
      link_active      <= 1'b0;
      link_released    <= 1'b0;
      link_stopping    <= 1'b0;
      link_reset_event <= 1'b0;
      power_up         <= 1'b1;
    end else begin
      link_active      <= link_active_next;
      link_released    <= link_active | (link_seen & ~link_stopping);
      link_stopping    <= link_active & ~link_seen;
      link_reset_event <= link_rising & ~power_up;
      if (link_rising) begin
        power_up <= 1'b0;
      end
    end
  end

  assign link_rst_n = test_mode ? rst_link_n : link_released;

endmodule
