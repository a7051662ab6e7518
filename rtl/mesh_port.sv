// ============================================================================
// mesh_port.sv : mesh flit FIFOs, credits and output VC arbiter
// ============================================================================

module mesh_port
  import srio_pkg::*;
#(
  parameter int FLIT_DEPTH = 4
) (
  input  logic             clk_mesh,
  input  logic             clk_link,
  input  logic             mesh_rst_n,
  input  logic             link_mesh_rst_n,
  // Both are part of the common unit interface and have no use here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             link_keep_rst_n,
  input  logic             test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             link_active,
  input  logic             scan_en,

  // mesh router
  input  logic             mesh_in_valid,
  input  logic [1:0]       mesh_in_vc,
  input  logic [1:0]       mesh_in_kind,
  input  logic [63:0]      mesh_in_flit,
  output logic [3:0]       mesh_in_credit,
  output logic             mesh_out_valid,
  output logic [1:0]       mesh_out_vc,
  output logic [1:0]       mesh_out_kind,
  output logic [63:0]      mesh_out_flit,
  input  logic [3:0]       mesh_out_credit,

  // outbound converter
  output logic [3:0]       rx_valid,
  output logic [3:0][63:0] rx_flit,
  output logic [3:0][1:0]  rx_kind,
  input  logic [3:0]       rx_pop,

  // inbound converter
  input  logic             tx_push,
  input  logic [1:0]       tx_vc,
  input  logic [1:0]       tx_kind,
  input  logic [63:0]      tx_flit,
  output logic [3:0]       tx_space,
  output logic [3:0]       tx_open_ok
);

  localparam logic [2:0] ROUTER_CREDITS = 3'd4;

  // ---------------------------------------------------------------------------
  // Mesh input register
  // ---------------------------------------------------------------------------
  logic        in_valid;
  logic [1:0]  in_vc;
  logic [1:0]  in_kind;
  logic [63:0] in_flit;

  always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
    if (!mesh_rst_n) begin
      in_valid <= 1'b0;
      in_vc    <= '0;
      in_kind  <= '0;
    end else begin
      in_valid <= mesh_in_valid;
      in_vc    <= mesh_in_vc;
      in_kind  <= mesh_in_kind;
    end
  end

  always_ff @(posedge clk_mesh) begin
    in_flit <= mesh_in_flit;
  end

  // ---------------------------------------------------------------------------
  // Input FIFOs, mesh to link
  // ---------------------------------------------------------------------------
  for (genvar v = 0; v < 4; v++) begin : g_input
    logic                  write_enable;
    logic [FLIT_DEPTH-1:0] write_pointer;
    logic [FLIT_DEPTH-1:0] read_pointer_seen;
    logic [FLIT_DEPTH-1:0] credited_pointer;
    logic                  credit_pulse;
    logic                  fifo_valid;

    assign write_enable = in_valid & (in_vc == 2'(v));

    always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
      if (!mesh_rst_n) begin
        write_pointer <= '0;
      end else if (write_enable) begin
        write_pointer <= {write_pointer[FLIT_DEPTH-2:0], ~write_pointer[FLIT_DEPTH-1]};
      end
    end

    flit_fifo #(
      .FLIT_DEPTH (FLIT_DEPTH)
    ) u_fifo (
      .write_clk         (clk_mesh),
      .write_rst_n       (mesh_rst_n),
      .scan_en           (scan_en),
      .write_pointer     (write_pointer),
      .write_enable      (write_enable),
      .write_kind        (in_kind),
      .write_flit        (in_flit),
      .read_pointer_seen (read_pointer_seen),
      .read_clk          (clk_link),
      .read_rst_n        (link_mesh_rst_n),
      .read_enable       (rx_pop[v] & link_active),
      .read_valid        (fifo_valid),
      .read_kind         (rx_kind[v]),
      .read_flit         (rx_flit[v])
    );

    assign rx_valid[v] = fifo_valid & link_active;

    // Credit return, one pulse per freed entry
    always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
      if (!mesh_rst_n) begin
        credited_pointer <= '0;
        credit_pulse     <= 1'b0;
      end else begin
        credit_pulse <= credited_pointer != read_pointer_seen;
        if (credited_pointer != read_pointer_seen) begin
          credited_pointer <= {credited_pointer[FLIT_DEPTH-2:0], ~credited_pointer[FLIT_DEPTH-1]};
        end
      end
    end

    assign mesh_in_credit[v] = credit_pulse;
  end

  // ---------------------------------------------------------------------------
  // Running CRC stage
  // ---------------------------------------------------------------------------
  // A pushed head or body flit is registered and added to its VC's running
  // CRC one cycle later, which keeps the CRC tree off the inbound
  // converter's output paths. The stage is empty long before a closing tail
  // needs a running CRC, because link_active stays low for at least three
  // cycles.
  logic             crc_capture;
  logic             crc_pending;
  logic             crc_stage_clock;
  logic [1:0]       crc_stage_vc;
  logic             crc_stage_head;
  logic [63:0]      crc_stage_flit;
  logic [3:0][31:0] running_crc;
  logic [31:0]      crc_base;
  logic [31:0]      crc_next;

  // Each CRC bit is one XOR over its own inputs, taken from the matrix of
  // crc32_next64, so that synthesis builds balanced trees instead of the 64
  // chained steps of the loop.
  function automatic logic [32*96-1:0] crc32_matrix();
    logic [32*96-1:0] matrix;
    logic [31:0]      column;
    for (int i = 0; i < 96; i++) begin
      if (i < 64) begin
        column = crc32_next64(32'h0, 64'h1 << i);
      end else begin
        column = crc32_next64(32'h1 << (i - 64), 64'h0);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[96*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] CRC_MATRIX = crc32_matrix();

  assign crc_capture = tx_push & link_active & ((tx_kind == FLIT_HEAD) | (tx_kind == FLIT_BODY));

  always_ff @(posedge clk_link or negedge link_mesh_rst_n) begin
    if (!link_mesh_rst_n) begin
      crc_pending <= 1'b0;
    end else begin
      crc_pending <= crc_capture;
    end
  end

  clock_gate u_crc_stage_gate (
    .clk         (clk_link),
    .enable      (crc_capture),
    .test_enable (scan_en),
    .gated_clk   (crc_stage_clock)
  );

  always_ff @(posedge crc_stage_clock) begin
    crc_stage_vc   <= tx_vc;
    crc_stage_head <= tx_kind == FLIT_HEAD;
    crc_stage_flit <= tx_flit;
  end

  assign crc_base = crc_stage_head ? CRC32_SEED : running_crc[crc_stage_vc];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^(CRC_MATRIX[96*j +: 96] & {crc_base, crc_stage_flit});
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFOs, link to mesh
  // ---------------------------------------------------------------------------
  logic [3:0]       out_valid;
  logic [3:0][1:0]  out_kind;
  logic [3:0][63:0] out_flit;
  logic [3:0]       grant;
  logic [3:0]       credit_return;
  logic [3:0]       request;

  for (genvar v = 0; v < 4; v++) begin : g_output
    logic                  push_here;
    logic                  full;
    logic                  closing;
    logic                  write_enable;
    logic [1:0]            write_kind;
    logic [63:0]           write_flit;
    logic [FLIT_DEPTH-1:0] write_pointer;
    logic [FLIT_DEPTH-1:0] read_pointer_seen;
    logic                  packet_open;
    logic                  must_close;
    logic                  crc_clock;
    logic [31:0]           crc_value;
    logic [2:0]            credit_count;

    // Push, or the closing tail after a link reset
    assign push_here    = tx_push & link_active & (tx_vc == 2'(v));
    assign full         = write_pointer == ~read_pointer_seen;
    assign closing      = must_close & link_active & ~full;
    assign write_enable = push_here | closing;
    assign write_kind   = must_close ? FLIT_TAIL : tx_kind;
    assign write_flit   = must_close ? {32'h0, ~crc_value} : tx_flit;

    assign tx_space[v]   = link_active & ~must_close & ~full;
    assign tx_open_ok[v] = ~must_close;

    always_ff @(posedge clk_link or negedge link_mesh_rst_n) begin
      if (!link_mesh_rst_n) begin
        write_pointer <= '0;
      end else if (write_enable) begin
        write_pointer <= {write_pointer[FLIT_DEPTH-2:0], ~write_pointer[FLIT_DEPTH-1]};
      end
    end

    // Packet-open and must-close flags
    // must_close is set while link_active is low, when packet_open cannot
    // change, so a link reset never catches the pair mid-update.
    always_ff @(posedge clk_link or negedge link_mesh_rst_n) begin
      if (!link_mesh_rst_n) begin
        packet_open <= 1'b0;
        must_close  <= 1'b0;
      end else if (closing) begin
        packet_open <= 1'b0;
        must_close  <= 1'b0;
      end else begin
        if (push_here && tx_kind == FLIT_HEAD) begin
          packet_open <= 1'b1;
        end
        if (push_here && tx_kind == FLIT_TAIL) begin
          packet_open <= 1'b0;
        end
        if (!link_active && packet_open) begin
          must_close <= 1'b1;
        end
      end
    end

    // Running CRC of the open packet
    clock_gate u_crc_gate (
      .clk         (clk_link),
      .enable      (crc_pending & (crc_stage_vc == 2'(v))),
      .test_enable (scan_en),
      .gated_clk   (crc_clock)
    );

    always_ff @(posedge crc_clock or negedge link_mesh_rst_n) begin
      if (!link_mesh_rst_n) begin
        crc_value <= '0;
      end else begin
        crc_value <= crc_next;
      end
    end

    assign running_crc[v] = crc_value;

    flit_fifo #(
      .FLIT_DEPTH (FLIT_DEPTH)
    ) u_fifo (
      .write_clk         (clk_link),
      .write_rst_n       (link_mesh_rst_n),
      .scan_en           (scan_en),
      .write_pointer     (write_pointer),
      .write_enable      (write_enable),
      .write_kind        (write_kind),
      .write_flit        (write_flit),
      .read_pointer_seen (read_pointer_seen),
      .read_clk          (clk_mesh),
      .read_rst_n        (mesh_rst_n),
      .read_enable       (grant[v]),
      .read_valid        (out_valid[v]),
      .read_kind         (out_kind[v]),
      .read_flit         (out_flit[v])
    );

    // Router credits
    always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
      if (!mesh_rst_n) begin
        credit_count <= ROUTER_CREDITS;
      end else begin
        credit_count <= credit_count - {2'b00, grant[v]} + {2'b00, credit_return[v]};
      end
    end

    assign request[v] = out_valid[v] & (credit_count != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Output VC arbiter
  // ---------------------------------------------------------------------------
  logic [1:0]  last_vc;
  logic [1:0]  candidate;
  logic [1:0]  grant_vc;
  logic [1:0]  selected_kind;
  logic [63:0] selected_flit;

  always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
    if (!mesh_rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= mesh_out_credit;
    end
  end

  // Round robin, the VC served last comes last
  always_comb begin
    grant     = '0;
    candidate = last_vc;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_vc + 2'(offset);
      if (grant == '0 && request[candidate]) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_vc      = '0;
    selected_kind = '0;
    selected_flit = '0;
    for (int v = 0; v < 4; v++) begin
      if (grant[v]) begin
        grant_vc = 2'(v);
      end
      selected_kind = selected_kind | (out_kind[v] & {2{grant[v]}});
      selected_flit = selected_flit | (out_flit[v] & {64{grant[v]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Mesh output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_mesh or negedge mesh_rst_n) begin
    if (!mesh_rst_n) begin
      mesh_out_valid <= 1'b0;
      mesh_out_vc    <= '0;
      mesh_out_kind  <= '0;
      mesh_out_flit  <= '0;
      last_vc        <= 2'd3;
    end else begin
      mesh_out_valid <= |grant;
      mesh_out_vc    <= grant_vc;
      mesh_out_kind  <= selected_kind;
      mesh_out_flit  <= selected_flit;
      if (|grant) begin
        last_vc <= grant_vc;
      end
    end
  end

endmodule
