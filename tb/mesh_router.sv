// ============================================================================
// mesh_router.sv : mesh router port model with credits
// ============================================================================

`timescale 1ns/1ps

module mesh_router
  import bench_pkg::*;
(
  input  logic        clk_mesh,
  input  logic        rst_mesh_n,

  output logic        mesh_in_valid,
  output logic [1:0]  mesh_in_vc,
  output logic [1:0]  mesh_in_kind,
  output logic [63:0] mesh_in_flit,
  input  logic [3:0]  mesh_in_credit,
  input  logic        mesh_out_valid,
  input  logic [1:0]  mesh_out_vc,
  input  logic [1:0]  mesh_out_kind,
  input  logic [63:0] mesh_out_flit,
  output logic [3:0]  mesh_out_credit
);

  // Input buffer depth of the bridge (FLIT_DEPTH of this revision) and of the router
  localparam int ROUTER_CREDITS = 3;
  localparam int BRIDGE_CREDITS = 4;
  localparam int MAX_FLITS = 35;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int          credit_delay_min = 1;
  int          credit_delay_max = 3;
  int          credit_stall_percent = 0;
  int          gap_percent = 0;
  // Credits that each VC may still return, -1 for no limit
  int          credit_allow[4] = '{-1, -1, -1, -1};
  bit          log_vcs = 0;
  bit          judge = 0;
  int          errors = 0;
  bench_random random = new(64'h6D65_7368);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  mesh_packet  send_queue[4][$];
  mesh_packet  sending[4];
  int          send_index[4];
  int          credits[4];
  int          sent_flits[4];
  int          credit_pulses[4];
  mesh_packet  uncredited[4][$];
  int          last_vc = 3;

  mesh_packet  receiving[4];
  mesh_packet  arrived[$];
  int          bridge_credits[4];
  longint      credit_due[4][$];
  int          flits_received;
  int          arrival_vcs[$];

  longint      cycle = 0;
  logic [1:0]  own_reset;
  logic        ready;
  int          reset_count = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0t mesh: %s", $time, text);
  endfunction

  function automatic void send(input mesh_packet packet);
    send_queue[packet.vc].push_back(packet);
  endfunction

  function automatic bit idle();
    for (int v = 0; v < 4; v++)
      if (send_queue[v].size() != 0 || sending[v] != null || credits[v] != ROUTER_CREDITS)
        return 0;
    return 1;
  endfunction

  function automatic bit drained(input int vc);
    return send_queue[vc].size() == 0 && sending[vc] == null && credits[vc] == ROUTER_CREDITS;
  endfunction

  function automatic int queued();
    int count = 0;
    for (int v = 0; v < 4; v++)
      count += send_queue[v].size() + (sending[v] != null ? 1 : 0);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Own reset release
  // ---------------------------------------------------------------------------
  // The router port leaves reset through its own two-flop synchronizer, as the
  // bridge's mesh side does, and sends in its first cycle after that.
  always @(posedge clk_mesh or negedge rst_mesh_n) begin
    if (!rst_mesh_n)
      own_reset <= 2'b00;
    else
      own_reset <= {own_reset[0], 1'b1};
  end

  assign ready = own_reset[1];

  // Packets cut by the reset, or still in the crossing, may be lost
  function automatic void reset_state();
    for (int v = 0; v < 4; v++) begin
      if (sending[v] != null) begin
        sending[v].optional = 1;
        sending[v] = null;
      end
      foreach (uncredited[v][i])
        uncredited[v][i].optional = 1;
      uncredited[v].delete();
      receiving[v] = null;
      credit_due[v].delete();
      credits[v] = ROUTER_CREDITS;
      bridge_credits[v] = BRIDGE_CREDITS;
      sent_flits[v] = 0;
      credit_pulses[v] = 0;
    end
  endfunction

  always @(negedge rst_mesh_n) begin
    reset_count++;
    reset_state();
  end

  // ---------------------------------------------------------------------------
  // Flits and credits out
  // ---------------------------------------------------------------------------
  always @(negedge clk_mesh) begin
    automatic int chosen = -1;
    mesh_in_valid = 1'b0;
    mesh_in_vc = 2'd0;
    mesh_in_kind = 2'd0;
    mesh_in_flit = 64'h0;
    mesh_out_credit = 4'h0;

    if (rst_mesh_n && ready) begin
      for (int step = 1; step <= 4; step++) begin
        automatic int v = (last_vc + step) % 4;
        if (chosen < 0 && credits[v] > 0 && (sending[v] != null || send_queue[v].size() != 0))
          chosen = v;
      end
      if (chosen >= 0 && gap_percent > 0 && random.chance(gap_percent, 100))
        chosen = -1;
      if (chosen >= 0) begin
        automatic int v = chosen;
        if (sending[v] == null) begin
          sending[v] = send_queue[v].pop_front();
          send_index[v] = 0;
          sending[v].head_sent = 1;
        end
        mesh_in_valid = 1'b1;
        mesh_in_vc = 2'(v);
        mesh_in_kind = sending[v].kinds[send_index[v]];
        mesh_in_flit = sending[v].flits[send_index[v]];
        credits[v]--;
        sent_flits[v]++;
        send_index[v]++;
        last_vc = v;
        if (send_index[v] == sending[v].flits.size()) begin
          sending[v].tail_sent = 1;
          sending[v].tail_count = sent_flits[v];
          uncredited[v].push_back(sending[v]);
          sending[v] = null;
        end
      end

      for (int v = 0; v < 4; v++)
        if (credit_due[v].size() != 0 && credit_due[v][0] <= cycle && credit_allow[v] != 0
            && !(credit_stall_percent > 0 && random.chance(credit_stall_percent, 100))) begin
          void'(credit_due[v].pop_front());
          if (credit_allow[v] > 0)
            credit_allow[v]--;
          mesh_out_credit[v] = 1'b1;
          bridge_credits[v]++;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and flits in
  // ---------------------------------------------------------------------------
  always @(posedge clk_mesh) begin
    cycle++;
    if (!rst_mesh_n)
      reset_state();
    if (rst_mesh_n) begin
      for (int v = 0; v < 4; v++)
        if (mesh_in_credit[v]) begin
          credits[v]++;
          credit_pulses[v]++;
          if (judge && credits[v] > ROUTER_CREDITS)
            report($sformatf("credit pulse on VC %0d beyond %0d credits", v, ROUTER_CREDITS));
          while (uncredited[v].size() != 0 && uncredited[v][0].tail_count <= credit_pulses[v]) begin
            uncredited[v][0].released_at = $realtime;
            void'(uncredited[v].pop_front());
          end
        end

      if (mesh_out_valid && judge)
        take_flit(int'(mesh_out_vc), mesh_out_kind, mesh_out_flit);
    end
  end

  task automatic take_flit(input int v, input logic [1:0] kind, input logic [63:0] flit);
    flits_received++;
    if (log_vcs)
      arrival_vcs.push_back(v);
    if (bridge_credits[v] == 0)
      report($sformatf("flit on VC %0d without a credit", v));
    else
      bridge_credits[v]--;
    credit_due[v].push_back(cycle + longint'(random.range(credit_delay_min, credit_delay_max)));

    case (kind)
      KIND_HEAD: begin
        if (receiving[v] != null)
          report($sformatf("head flit on VC %0d inside a packet (%s)", v, receiving[v].describe()));
        receiving[v] = new();
        receiving[v].vc = v;
        receiving[v].flits.push_back(flit);
      end
      KIND_BODY, KIND_TAIL: begin
        if (receiving[v] == null) begin
          report($sformatf("%s flit on VC %0d outside a packet", kind == KIND_TAIL ? "tail" : "body", v));
        end else begin
          receiving[v].flits.push_back(flit);
          if (receiving[v].flits.size() > MAX_FLITS) begin
            report($sformatf("packet on VC %0d longer than %0d flits", v, MAX_FLITS));
            receiving[v] = null;
          end else if (kind == KIND_TAIL) begin
            receiving[v].set_kinds();
            arrived.push_back(receiving[v]);
            receiving[v] = null;
          end
        end
      end
      default: report($sformatf("reserved flit kind on VC %0d", v));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Ports held quiet during reset
  // ---------------------------------------------------------------------------
  // The first edge after assertion is left out, because the reset may fall
  // just before it.
  int edges_in_reset = 0;

  always @(posedge clk_mesh) begin
    if (rst_mesh_n) begin
      edges_in_reset = 0;
    end else begin
      edges_in_reset++;
      if (judge && edges_in_reset >= 2 && (mesh_in_credit != 4'h0 || mesh_out_valid))
        report($sformatf("mesh port active during rst_mesh_n (credit %b, valid %b)",
                         mesh_in_credit, mesh_out_valid));
    end
  end

endmodule
