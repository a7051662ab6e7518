// ============================================================================
// reset_x_tb.sv : unknown outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int HOLD_NS    = 400;
  localparam int SETTLE_NS  = 400;
  localparam int OBSERVE_NS = 1200;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_link = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_apb  = 1'b0;

  always #6.0  clk_link = ~clk_link;
  always #6.25 clk_mesh = ~clk_mesh;
  always #20.0 clk_apb  = ~clk_apb;

  // ---------------------------------------------------------------------------
  // Quiet inputs
  // ---------------------------------------------------------------------------
  logic        rst_link_n = 1'b0;
  logic        rst_mesh_n = 1'b0;
  logic        rst_apb_n  = 1'b0;

  logic [3:0]  mesh_in_credit;
  logic        mesh_out_valid;
  logic [1:0]  mesh_out_vc;
  logic [1:0]  mesh_out_kind;
  logic [63:0] mesh_out_flit;
  logic        pcs_tx_valid;
  logic [3:0]  pcs_tx_kind;
  logic [63:0] pcs_tx_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  srio_bridge dut (
    .clk_link        (clk_link),
    .clk_mesh        (clk_mesh),
    .clk_apb         (clk_apb),
    .rst_link_n      (rst_link_n),
    .rst_mesh_n      (rst_mesh_n),
    .rst_apb_n       (rst_apb_n),
    .mesh_in_valid   (1'b0),
    .mesh_in_vc      (2'b00),
    .mesh_in_kind    (2'b00),
    .mesh_in_flit    (64'h0),
    .mesh_in_credit  (mesh_in_credit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_vc     (mesh_out_vc),
    .mesh_out_kind   (mesh_out_kind),
    .mesh_out_flit   (mesh_out_flit),
    .mesh_out_credit (4'h0),
    .pcs_link_up     (1'b0),
    .pcs_rx_valid    (1'b0),
    .pcs_rx_kind     (4'h0),
    .pcs_rx_data     (64'h0),
    .pcs_tx_valid    (pcs_tx_valid),
    .pcs_tx_kind     (pcs_tx_kind),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_ready    (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h0),
    .apb_pwdata      (32'h0),
    .apb_pstrb       (4'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Observed outputs
  // ---------------------------------------------------------------------------
  localparam int PORTS = 13;

  string port_name [PORTS] = '{
    "mesh_in_credit", "mesh_out_valid", "mesh_out_vc", "mesh_out_kind",
    "pcs_tx_valid", "pcs_tx_kind", "apb_pready", "apb_pslverr", "irq", "scan_out",
    "mesh_out_flit", "pcs_tx_data", "apb_prdata"
  };

  logic [63:0] value   [PORTS];
  logic [63:0] unknown [PORTS];
  int          samples;
  int          bad_samples [PORTS];

  always_comb begin
    value[0]  = 64'(mesh_in_credit);
    value[1]  = 64'(mesh_out_valid);
    value[2]  = 64'(mesh_out_vc);
    value[3]  = 64'(mesh_out_kind);
    value[4]  = 64'(pcs_tx_valid);
    value[5]  = 64'(pcs_tx_kind);
    value[6]  = 64'(apb_pready);
    value[7]  = 64'(apb_pslverr);
    value[8]  = 64'(irq);
    value[9]  = 64'(scan_out);
    value[10] = mesh_out_flit;
    value[11] = pcs_tx_data;
    value[12] = 64'(apb_prdata);
  end

  // Every bit of a value that is X or Z
  function automatic logic [63:0] unknown_bits(input logic [63:0] bits);
    logic [63:0] result;
    for (int i = 0; i < 64; i++)
      result[i] = (bits[i] !== 1'b0) && (bits[i] !== 1'b1);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  task automatic observe(input string phase);
    samples = 0;
    for (int p = 0; p < PORTS; p++) begin
      bad_samples[p] = 0;
      unknown[p]     = '0;
    end

    #(SETTLE_NS);
    repeat (OBSERVE_NS / 12) begin
      @(posedge clk_link);
      #1;
      samples++;
      for (int p = 0; p < PORTS; p++) begin
        logic [63:0] bits = unknown_bits(value[p]);
        if (bits != '0)
          bad_samples[p]++;
        unknown[p] |= bits;
      end
    end

    for (int p = 0; p < PORTS; p++)
      $display("XCHECK %s %s samples %0d unknown %0d bits %h", phase, port_name[p],
               samples, bad_samples[p], unknown[p]);
  endtask

  initial begin
    #(HOLD_NS);
    rst_link_n = 1'b1;
    rst_mesh_n = 1'b1;
    rst_apb_n  = 1'b1;
    observe("all");

    rst_link_n = 1'b0;
    #(HOLD_NS);
    rst_link_n = 1'b1;
    observe("link");

    rst_mesh_n = 1'b0;
    #(HOLD_NS);
    rst_mesh_n = 1'b1;
    observe("mesh");

    rst_apb_n = 1'b0;
    #(HOLD_NS);
    rst_apb_n = 1'b1;
    observe("apb");

    $display("XCHECK done");
    $finish;
  end

endmodule
