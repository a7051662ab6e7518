// ============================================================================
// srio_bridge_tb.sv : self-checking testbench of srio_bridge
// ============================================================================

`timescale 1ns/1ps

module srio_bridge_tb;
  import bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real   link_period_ns = 12.0;
  string test_name = "workload";

  logic clk_link = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_apb  = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_mesh_n = 1'b1;
  logic rst_apb_n  = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", link_period_ns));
    if ($test$plusargs("verbose"))
      u_partner.verbose = 1;
    if ($test$plusargs("never_stall"))
      u_partner.never_stall = 1;
    if ($test$plusargs("eco") || test_name.substr(0, 3) == "eco_")
      u_partner.counting = 1;
    void'($value$plusargs("buffers=%d", u_partner.buffers));
    void'($value$plusargs("drain=%d", u_partner.drain_delay));
  end

  initial begin
    #1.3;
    forever #(link_period_ns / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #4.7;
    forever #6.25 clk_mesh = ~clk_mesh;
  end

  initial begin
    #9.1;
    forever #20.0 clk_apb = ~clk_apb;
  end

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------
  logic        mesh_in_valid;
  logic [1:0]  mesh_in_vc;
  logic [1:0]  mesh_in_kind;
  logic [63:0] mesh_in_flit;
  logic [3:0]  mesh_in_credit;
  logic        mesh_out_valid;
  logic [1:0]  mesh_out_vc;
  logic [1:0]  mesh_out_kind;
  logic [63:0] mesh_out_flit;
  logic [3:0]  mesh_out_credit;

  logic        pcs_link_up;
  logic        pcs_rx_valid;
  logic [3:0]  pcs_rx_kind;
  logic [63:0] pcs_rx_data;
  logic        pcs_tx_valid;
  logic [3:0]  pcs_tx_kind;
  logic [63:0] pcs_tx_data;
  logic        pcs_tx_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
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
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_vc      (mesh_in_vc),
    .mesh_in_kind    (mesh_in_kind),
    .mesh_in_flit    (mesh_in_flit),
    .mesh_in_credit  (mesh_in_credit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_vc     (mesh_out_vc),
    .mesh_out_kind   (mesh_out_kind),
    .mesh_out_flit   (mesh_out_flit),
    .mesh_out_credit (mesh_out_credit),
    .pcs_link_up     (pcs_link_up),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_rx_kind     (pcs_rx_kind),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_tx_valid    (pcs_tx_valid),
    .pcs_tx_kind     (pcs_tx_kind),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_ready    (pcs_tx_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  mesh_router u_router (
    .clk_mesh        (clk_mesh),
    .rst_mesh_n      (rst_mesh_n),
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_vc      (mesh_in_vc),
    .mesh_in_kind    (mesh_in_kind),
    .mesh_in_flit    (mesh_in_flit),
    .mesh_in_credit  (mesh_in_credit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_vc     (mesh_out_vc),
    .mesh_out_kind   (mesh_out_kind),
    .mesh_out_flit   (mesh_out_flit),
    .mesh_out_credit (mesh_out_credit)
  );

  link_partner u_partner (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .pcs_link_up  (pcs_link_up),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_kind  (pcs_rx_kind),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_kind  (pcs_tx_kind),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ready (pcs_tx_ready)
  );

  apb_master u_apb (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  scoreboard u_board ();

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0t bench: %s", $time, text);
  endfunction

  function automatic int total_errors();
    return errors + u_board.errors + u_router.errors + u_partner.errors + u_apb.errors;
  endfunction

  always @(posedge clk_link)
    if (total_errors() > 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Signature of the output ports
  // ---------------------------------------------------------------------------
  // Data ports are folded only while their valid is high, because their idle
  // value comes from flops without reset and differs from start to start.
  // scan_out is left out: it is tied off in RTL and a chain output in the netlist.
  bit          signing = 0;
  logic [31:0] signature_link = 32'hFFFF_FFFF;
  logic [31:0] signature_mesh = 32'hFFFF_FFFF;
  logic [31:0] signature_apb  = 32'hFFFF_FFFF;

  always @(posedge clk_link)
    if (signing) begin
      signature_link = crc32_word(signature_link, {63'h0, pcs_tx_valid});
      if (pcs_tx_valid) begin
        signature_link = crc32_word(signature_link, {60'h0, pcs_tx_kind});
        signature_link = crc32_word(signature_link, pcs_tx_data);
      end
    end

  always @(posedge clk_mesh)
    if (signing) begin
      signature_mesh = crc32_word(signature_mesh, {59'h0, mesh_in_credit, mesh_out_valid});
      if (mesh_out_valid) begin
        signature_mesh = crc32_word(signature_mesh, {60'h0, mesh_out_vc, mesh_out_kind});
        signature_mesh = crc32_word(signature_mesh, mesh_out_flit);
      end
    end

  always @(posedge clk_apb)
    if (signing) begin
      signature_apb = crc32_word(signature_apb, {61'h0, apb_pready, apb_pslverr, irq});
      if (apb_pready)
        signature_apb = crc32_word(signature_apb, {32'h0, apb_prdata});
    end

  // A phase added to a recorded run gets a signature of its own, so the
  // recorded part keeps its value
  string signature_part = "";
  string signature_lines[$];

  function automatic void close_signature(input string next_part);
    signature_lines.push_back($sformatf("SIGNATURE %s %08h%08h%08h", signature_part == "" ? test_name
                                        : signature_part, signature_link, signature_mesh, signature_apb));
    signature_part = next_part;
    signature_link = 32'hFFFF_FFFF;
    signature_mesh = 32'hFFFF_FFFF;
    signature_apb = 32'hFFFF_FFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Link enable and resets seen by the partner's start checks
  // ---------------------------------------------------------------------------
  always @(posedge clk_link)
    u_partner.link_enabled = u_apb.link_enable && !u_apb.link_enable_writing;

  // Packets in the crossing may be lost to rst_mesh_n alone
  always @(negedge rst_mesh_n)
    if (u_partner.judge)
      u_partner.order_off = 1;

  // ---------------------------------------------------------------------------
  // Response timeout in force
  // ---------------------------------------------------------------------------
  // Writes are followed on the APB port. A write takes effect at the next
  // timer step, so a shorter sweep is given to the scoreboard only once the
  // step that runs at the write has ended.
  logic [15:0] response_timeout = RESPONSE_TIMEOUT_RESET;
  real         shorter_sweep_ns = 0.0;
  realtime     shorter_sweep_at = 0.0;

  function automatic real sweep_of(input logic [15:0] value);
    return 256.0 * (real'(value) + 1.0) * link_period_ns;
  endfunction

  always @(posedge clk_apb)
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr
        && apb_paddr == REG_RESPONSE_TIMEOUT) begin
      automatic logic [15:0] value = response_timeout;
      if (apb_pstrb[0])
        value[7:0] = apb_pwdata[7:0];
      if (apb_pstrb[1])
        value[15:8] = apb_pwdata[15:8];
      if (value >= response_timeout) begin
        u_board.set_sweep(sweep_of(value));
        shorter_sweep_ns = 0.0;
      end else begin
        shorter_sweep_ns = sweep_of(value);
        shorter_sweep_at = $realtime + sweep_of(response_timeout) / 256.0;
      end
      response_timeout = value;
    end

  always @(posedge clk_link)
    if (shorter_sweep_ns != 0.0 && $realtime >= shorter_sweep_at) begin
      u_board.set_sweep(shorter_sweep_ns);
      shorter_sweep_ns = 0.0;
    end

  always @(negedge rst_link_n) begin
    response_timeout = RESPONSE_TIMEOUT_RESET;
    shorter_sweep_ns = 0.0;
  end

  // First column of every RESPONSE that the partner sends
  rio_packet partner_sending = null;

  always @(posedge clk_link)
    if (u_partner.current != null && u_partner.current != partner_sending) begin
      partner_sending = u_partner.current;
      if (partner_sending.ftype() == FTYPE_RESPONSE)
        u_board.response_started(int'(partner_sending.tid()));
    end

  // ---------------------------------------------------------------------------
  // Responses and scoreboard feeds
  // ---------------------------------------------------------------------------
  localparam logic [7:0] MESH_SALT = 8'h3C;

  bit          partner_responds = 1;
  bit          router_responds = 1;
  bit          even_tags_late = 0;
  bit          even_tags_overdue = 0;
  rio_packet   held_reads[$];
  rio_packet   late_reads[$];
  rio_packet   overdue_reads[$];
  int          awaited_tid = -1;
  int          nread_tags[$];
  realtime     nread_time[256];
  int          freed_tags[$];

  function automatic rio_packet response_for(input rio_packet nread);
    int doublewords = code_doublewords({nread.bytes[4][3:0], nread.bytes[9][2]});
    return rio_response(nread.prio + 1, nread.bytes[3], nread.bytes[2], nread.tid(), 8, 0,
                        {nread.address()[31:3], 3'b000}, doublewords, u_board.partner_salt);
  endfunction

  // Every response sent here frees its tag, in the order sent
  function automatic void respond_to(input rio_packet nread);
    freed_tags.push_back(int'(nread.tid()));
    u_partner.send(response_for(nread));
  endfunction

  always @(posedge clk_link) begin
    while (u_partner.accepted.size() != 0) begin
      automatic rio_packet packet = u_partner.accepted.pop_front();
      u_board.out_delivered(packet);
      if (packet.ftype() == FTYPE_NREAD) begin
        nread_tags.push_back(int'(packet.tid()));
        nread_time[int'(packet.tid())] = $realtime;
        if (even_tags_late && !packet.tid()[0]) begin
          late_reads.push_back(packet);
        end else if (even_tags_overdue && !packet.tid()[0]) begin
          overdue_reads.push_back(packet);
        end else if (partner_responds) begin
          respond_to(packet);
        end else begin
          held_reads.push_back(packet);
        end
      end
      if (packet.ftype() == FTYPE_RESPONSE && int'(packet.tid()) == awaited_tid) begin
        awaited_tid = -1;
        u_partner.retry_priorities = 4'b0000;
      end
    end
  end

  // An overdue response follows its NREAD by one cycle more than four sweeps
  always @(posedge clk_link)
    while (overdue_reads.size() != 0
           && $realtime - nread_time[int'(overdue_reads[0].tid())] > 4.0 * sweep_of(response_timeout) + link_period_ns)
      respond_to(overdue_reads.pop_front());

  // A late response follows the read's error response, and frees its stale tag
  function automatic void answer_late(input int tag);
    foreach (late_reads[i])
      if (int'(late_reads[i].tid()) == tag) begin
        respond_to(late_reads[i]);
        late_reads.delete(i);
        return;
      end
  endfunction

  always @(posedge clk_mesh) begin
    while (u_router.arrived.size() != 0) begin
      automatic mesh_packet packet = u_router.arrived.pop_front();
      u_board.mesh_delivered(packet);
      if (even_tags_late && packet.crc_ok() && packet.kind_of() == MESH_RESPONSE
          && packet.flits[0][61:60] == 2'd1 && u_board.last_answered >= 0)
        answer_late(u_board.reads[u_board.last_answered].tag);
      if (router_responds && packet.crc_ok() && packet.kind_of() == MESH_READ)
        respond_on_mesh(packet);
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  bench_random random = new(64'h7472_6166);
  logic [31:0] next_address = 32'h1000_0000;
  int          read_count = 0;
  int          write_count = 0;

  function automatic logic [31:0] take_address();
    next_address = next_address + 32'h0000_1000 + {21'h0, 8'(random.range(0, 255)), 3'b000};
    return next_address;
  endfunction

  function automatic void send_mesh(input mesh_packet packet);
    u_board.expect_out(packet);
    u_partner.expect_new(u_board.outbound[packet.vc][$]);
    u_router.send(packet);
  endfunction

  function automatic void respond_on_mesh(input mesh_packet read);
    logic [63:0] head = read.flits[0];
    int          doublewords = int'(head[59:54]) + 1;
    send_mesh(mesh_response(read.vc + 1, mesh_head(MESH_RESPONSE, 0, doublewords - 1, head[39:32],
                                                   head[47:40], head[31:24], head[23:16]),
                            read.flits[1][31:0], doublewords, MESH_SALT));
  endfunction

  function automatic mesh_packet make_mesh_write(input int vc, input int doublewords);
    write_count++;
    return mesh_write(vc, mesh_head(MESH_WRITE, 0, doublewords - 1, u_board.node_id,
                                    8'(8'h20 + vc), PARTNER_ID, 8'(write_count)),
                      take_address(), doublewords, MESH_SALT);
  endfunction

  // Each read has its own requester node and transaction ID
  function automatic mesh_packet make_mesh_read(input int vc, input int doublewords);
    logic [13:0] number = 14'(read_count);
    read_count++;
    return mesh_read(vc, mesh_head(MESH_READ, 0, doublewords - 1, u_board.node_id,
                                   {2'b01, number[5:0]}, PARTNER_ID, number[13:6]),
                     take_address());
  endfunction

  function automatic void mesh_write_on(input int vc, input int doublewords);
    send_mesh(make_mesh_write(vc, doublewords));
  endfunction

  function automatic void mesh_read_on(input int vc, input int doublewords);
    send_mesh(make_mesh_read(vc, doublewords));
  endfunction

  function automatic void send_partner(input rio_packet packet);
    u_board.expect_in(packet);
    u_partner.send(packet);
  endfunction

  function automatic void partner_write(input int prio, input int doublewords);
    send_partner(rio_nwrite(prio, u_board.device_id, 8'(random.range(0, 255)), take_address(),
                            doublewords, 8'h51, write_code(doublewords)));
  endfunction

  function automatic void partner_read(input int prio, input int doublewords);
    send_partner(rio_nread(prio, u_board.device_id, 8'(random.range(0, 255)), take_address(),
                           read_code(doublewords)));
  endfunction

  task automatic mesh_traffic(input int count, input int largest);
    for (int i = 0; i < count; i++) begin
      int vc = random.range(0, 2);
      int doublewords = random.range(1, largest);
      while (u_router.queued() > 6)
        @(posedge clk_mesh);
      if (random.chance(60, 100))
        mesh_write_on(vc, doublewords);
      else
        mesh_read_on(vc, doublewords);
    end
  endtask

  task automatic partner_traffic(input int count, input int largest);
    for (int i = 0; i < count; i++) begin
      int prio = random.range(0, 2);
      int doublewords = random.range(1, largest);
      while (u_partner.queued() > 8)
        @(posedge clk_link);
      if (random.chance(60, 100))
        partner_write(prio, doublewords);
      else
        partner_read(prio, doublewords);
    end
  endtask

  task automatic both_ways(input int count, input int largest);
    fork
      mesh_traffic(count, largest);
      partner_traffic(count, largest);
    join
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  function automatic bit settled();
    return u_board.open_out() == 0 && u_board.open_in() == 0 && u_board.open_reads() == 0
           && u_router.queued() == 0 && u_partner.queued() == 0;
  endfunction

  task automatic drain(input int limit, input string step);
    int waited = 0;
    while (!settled()) begin
      @(posedge clk_link);
      waited++;
      if (waited > limit) begin
        report($sformatf("%s: traffic not drained after %0d cycles (out %0d, in %0d, reads %0d, mesh queue %0d, link queue %0d)",
                         step, limit, u_board.open_out(), u_board.open_in(), u_board.open_reads(),
                         u_router.queued(), u_partner.queued()));
        return;
      end
    end
    link_cycles(200);
  endtask

  task automatic mesh_sent(input int limit);
    int waited = 0;
    while (!u_router.idle() && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      report("mesh packets not taken by the bridge");
  endtask

  task automatic link_ready(input int limit);
    int waited = 0;
    while (u_partner.output_state != u_partner.OUTPUT_RUN && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      report("link not initialized");
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    u_apb.expect_read(address, 32'hFFFF_FFFF, value, name);
  endtask

  task automatic expect_counters(input int mesh_crc, input int mesh_drop, input int rx_error,
                                 input int rx_drop, input int timeout, input int unexpected);
    expect_register(REG_CNT_MESH_CRC, 32'(mesh_crc), "CNT_MESH_CRC");
    expect_register(REG_CNT_MESH_DROP, 32'(mesh_drop), "CNT_MESH_DROP");
    expect_register(REG_CNT_RX_ERROR, 32'(rx_error), "CNT_RX_ERROR");
    expect_register(REG_CNT_RX_DROP, 32'(rx_drop), "CNT_RX_DROP");
    expect_register(REG_CNT_TIMEOUT, 32'(timeout), "CNT_TIMEOUT");
    expect_register(REG_CNT_UNEXPECTED, 32'(unexpected), "CNT_UNEXPECTED");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    u_apb.read(address, value);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------
  // The resets are pulsed twice. A flop with an asynchronous reset on a gated
  // clock is reset only by a falling reset edge in simulation, and the
  // synchronized resets inside the bridge start low, so they fall only on the
  // second assertion.
  task automatic power_up();
    u_board.link_period_ns = link_period_ns;
    u_board.reset_sweep_ns = sweep_of(RESPONSE_TIMEOUT_RESET);
    u_board.set_sweep(sweep_of(RESPONSE_TIMEOUT_RESET));
    u_partner.link_up = 0;
    #0.5;
    rst_link_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_apb_n = 1'b0;
    link_cycles(20);
    rst_link_n = 1'b1;
    rst_mesh_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_apb);
    rst_link_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_apb_n = 1'b0;
    link_cycles(20);
    #3.1 rst_mesh_n = 1'b1;
    #2.2 rst_link_n = 1'b1;
    #5.3 rst_apb_n = 1'b1;
    signing = 1;
    u_router.judge = 1;
    u_partner.judge = 1;
    link_cycles(8);
    u_partner.link_up = 1;
    u_partner.link_start();
    link_ready(2000);
    bridge_link_ready(6000);
  endtask

  // The bridge's own link-request and the partner's link-response
  task automatic bridge_link_ready(input int limit);
    int waited = 0;
    while ((u_partner.awaiting_link_request || u_partner.awaiting_link_response) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    $display("INFO bridge link-request answered %0d cycles after the partner's", waited);
    if (waited >= limit)
      report("bridge sent no link-request after reset and link-up");
  endtask

  task automatic finish_run();
    u_board.final_check();
    close_signature("");
    if (total_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end else begin
      foreach (signature_lines[i])
        $display("%s", signature_lines[i]);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Block rate from the outbound store
  // ---------------------------------------------------------------------------
  // Nine 256-byte NWRITEs are stored with the link disabled, three per
  // priority region, and then sent back to back.
  task automatic stored_nwrites(output int largest, output real mean);
    int first;
    int waited = 0;
    u_apb.write(REG_CTRL, 32'h0);
    for (int vc = 0; vc < 3; vc++)
      for (int i = 0; i < 3; i++)
        mesh_write_on(vc, 32);
    mesh_sent(4000);
    link_cycles(100);
    first = u_partner.sop_cycles.size();
    u_apb.write(REG_CTRL, 32'h1);
    while (u_partner.sop_cycles.size() < first + 9 && waited < 4000) begin
      @(posedge clk_link);
      waited++;
    end
    largest = 0;
    mean = 0.0;
    if (u_partner.sop_cycles.size() < first + 9) begin
      report("stored NWRITEs not sent");
      return;
    end
    for (int i = first; i < first + 8; i++) begin
      int spacing = u_partner.sop_cycles[i + 1] - u_partner.sop_cycles[i];
      if (spacing > largest)
        largest = spacing;
    end
    mean = real'(u_partner.sop_cycles[first + 8] - u_partner.sop_cycles[first]) / 8.0;
    drain(4000, "stored NWRITEs");
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    int  largest;
    real mean;
    int  first;
    real mesh_mean;
    logic [31:0] value;

    stored_nwrites(largest, mean);
    $display("FIGURE nwrite_cycles %0d", largest);
    $display("INFO nwrite_cycles_mean %0.2f", mean);
    if (largest > 36)
      report($sformatf("256-byte NWRITE takes %0d cycles, limit 36", largest));

    u_partner.ready_period = 16;
    stored_nwrites(largest, mean);
    $display("INFO nwrite_cycles_paced %0.2f", mean);
    u_partner.ready_period = 0;

    // Fed from the mesh on two VCs
    first = u_partner.sop_cycles.size();
    for (int i = 0; i < 12; i++)
      mesh_write_on(i % 2, 32);
    drain(8000, "mesh-fed NWRITEs");
    if (u_partner.sop_cycles.size() >= first + 12) begin
      mesh_mean = real'(u_partner.sop_cycles[first + 11] - u_partner.sop_cycles[first + 3]) / 8.0;
      $display("INFO nwrite_cycles_mesh %0.2f", mesh_mean);
    end else begin
      report($sformatf("mesh-fed NWRITEs: %0d start-of-packets, nwrite_cycles_mesh needs 12",
                       u_partner.sop_cycles.size() - first));
    end

    // Sustained traffic both ways
    u_partner.ready_period = 16;
    u_partner.ack_delay = 6;
    u_partner.idle_percent = 3;
    u_router.credit_delay_max = 5;
    u_router.gap_percent = 5;
    both_ways(110, 32);
    drain(20000, "workload");

    expect_counters(0, 0, 0, 0, 0, 0);
    read_register(REG_CNT_RX_PACKETS, value);
    if (int'(value) != u_partner.count_accepted_by_bridge)
      report($sformatf("CNT_RX_PACKETS %0d, partner saw %0d accepted", value, u_partner.count_accepted_by_bridge));
    read_register(REG_CNT_TX_PACKETS, value);
    if (value == 0 || int'(value) > u_board.count_out)
      report($sformatf("CNT_TX_PACKETS %0d for %0d packets", value, u_board.count_out));
    $display("INFO workload packets out %0d in %0d responses %0d", u_board.count_out,
             u_board.count_in, u_board.count_responses);
  endtask

  // ---------------------------------------------------------------------------
  logic [63:0] vectors[0:8191];

  task automatic run_mapping();
    int index = 0;
    int records = 0;
    partner_responds = 0;
    router_responds = 0;
    u_board.responses_expected = 0;

    vectors[0] = 64'h0;
    $readmemh("tests/cases/mapping_in.hex", vectors);
    if (vectors[0][63:48] != 16'h5A5A)
      report("tests/cases/mapping_in.hex missing or malformed");
    while (vectors[index][63:48] == 16'h5A5A) begin
      int         prio = int'(vectors[index][47:40]);
      int         columns = int'(vectors[index][39:32]);
      int         flits = int'(vectors[index][31:24]);
      int         words = (columns + 1) / 2;
      rio_packet  rio = new();
      mesh_packet mesh = new();
      rio.prio = prio;
      for (int i = 0; i < 4 * columns; i++)
        rio.bytes.push_back(vectors[index + 1 + i / 8][63 - 8 * (i % 8) -: 8]);
      mesh.vc = prio;
      for (int i = 0; i < flits; i++)
        mesh.flits.push_back(vectors[index + 1 + words + i]);
      mesh.set_kinds();
      u_board.expect_in_exact(mesh, rio);
      u_partner.send(rio);
      index += 1 + words + flits;
      records++;
    end
    if (vectors[index] != 64'h0)
      report($sformatf("mapping_in.hex: word %0d is not a header", index));
    $display("INFO mapping_in records %0d", records);

    // Reads take tags in file order, so each record waits for the one before it
    index = 0;
    records = 0;
    vectors[0] = 64'h0;
    $readmemh("tests/cases/mapping_out.hex", vectors);
    if (vectors[0][63:48] != 16'hA5A5)
      report("tests/cases/mapping_out.hex missing or malformed");
    while (vectors[index][63:48] == 16'hA5A5) begin
      int         vc = int'(vectors[index][47:40]);
      int         flits = int'(vectors[index][39:32]);
      int         columns = int'(vectors[index][31:24]);
      int         words = (columns + 1) / 2;
      rio_packet  rio = new();
      mesh_packet mesh = new();
      mesh.vc = vc;
      for (int i = 0; i < flits; i++)
        mesh.flits.push_back(vectors[index + 1 + i]);
      mesh.set_kinds();
      rio.prio = vc;
      for (int i = 0; i < 4 * columns; i++)
        rio.bytes.push_back(vectors[index + 1 + flits + i / 8][63 - 8 * (i % 8) -: 8]);
      u_board.expect_out_exact(rio, mesh);
      u_partner.expect_new(rio);
      u_router.send(mesh);
      mesh_sent(2000);
      link_cycles(4);
      index += 1 + flits + words;
      records++;
    end
    if (vectors[index] != 64'h0)
      report($sformatf("mapping_out.hex: word %0d is not a header", index));
    $display("INFO mapping_out records %0d", records);
    if (records == 0)
      report("no mapping records read");

    drain(20000, "mapping");
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  task automatic retry_case(input string name, input int previous_at, input int current_at);
    int baseline = u_partner.retry_figures.size();
    u_apb.write(REG_CTRL, 32'h0);
    for (int i = 0; i < 3; i++)
      mesh_write_on(0, 32);
    mesh_sent(4000);
    link_cycles(60);
    u_partner.retry_previous_at = previous_at;
    u_partner.retry_current_at = current_at;
    u_apb.write(REG_CTRL, 32'h1);
    drain(8000, name);
    u_partner.retry_previous_at = -1;
    u_partner.retry_current_at = -1;
    if (u_partner.retry_figures.size() != baseline + 1)
      report($sformatf("%s: %0d retry measurements", name, u_partner.retry_figures.size() - baseline));
    else
      $display("INFO %s %0d cycles, pcs_tx_ready low during it %0d, in the middle of a packet %0d",
               name, u_partner.retry_figures[baseline], !u_partner.retry_figure_ready_high[baseline],
               u_partner.retry_figure_mid_packet[baseline]);
  endtask

  // pcs_link_up falls in the middle of a new priority 2 packet. With
  // retried set, that packet has passed priority 0 replays that wait behind
  // it. Every packet must still arrive once and in order.
  task automatic lost_link_case(input string name, input bit retried);
    int retries = u_partner.count_retry_sent;
    int waited = 0;
    u_apb.write(REG_CTRL, 32'h0);
    for (int i = 0; i < 3; i++)
      mesh_write_on(0, 32);
    mesh_sent(4000);
    link_cycles(60);
    if (retried)
      u_partner.retry_previous_at = 34;
    u_apb.write(REG_CTRL, 32'h1);
    if (retried)
      while (u_partner.count_retry_sent == retries && waited < 2000) begin
        @(posedge clk_link);
        waited++;
      end
    mesh_write_on(2, 32);
    mesh_write_on(2, 32);
    waited = 0;
    while (!(u_partner.framing && u_partner.frame_bytes.size() >= 48
             && u_partner.frame_bytes[1][7:6] == 2'd2) && waited < 4000) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= 4000)
      report($sformatf("%s: no priority 2 packet under way", name));
    @(negedge clk_link);
    u_partner.link_up = 0;
    link_cycles(30);
    u_partner.link_up = 1;
    u_partner.link_start();
    link_ready(2000);
    bridge_link_ready(200);
    drain(8000, name);
    u_partner.retry_previous_at = -1;
  endtask

  // A priority 2 packet and eight priority 0 packets are all held and then
  // retried from the oldest with the link disabled. Once it is enabled, the
  // priority 2 replay goes first and a new priority 1 packet passes the
  // eight priority 0 replays. A packet-retry for the priority 2 replay cuts
  // the new packet off before its copy is whole, so it is withdrawn while
  // the eight replays wait. The case starts at the ackID given, so that the
  // withdrawn packet takes the next one and the replays fill the eight
  // after it, across the wrap for the last start.
  task automatic withdraw_case(input int first_ackid);
    string      name = $sformatf("withdraw at ackID %0d", first_ackid + 1);
    int         waited = 0;
    int         retries;
    logic [4:0] pads = 5'(first_ackid) - u_partner.arrival_ackid;
    repeat (pads)
      mesh_write_on(0, 1);
    drain(4000, name);
    if (u_partner.arrival_ackid != 5'(first_ackid))
      report($sformatf("%s: next ackID %0d", name, u_partner.arrival_ackid));
    u_apb.write(REG_CTRL, 32'h0);
    mesh_write_on(2, 2);
    for (int i = 0; i < 8; i++)
      mesh_write_on(0, 2);
    mesh_sent(4000);
    link_cycles(60);
    u_partner.hold_decisions = 1;
    u_apb.write(REG_CTRL, 32'h1);
    while (u_partner.pending.size() < 9 && waited < 2000) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= 2000)
      report($sformatf("%s: held packets not sent", name));
    u_apb.write(REG_CTRL, 32'h0);
    retries = u_partner.count_retry_sent;
    u_partner.retry_oldest();
    u_partner.hold_decisions = 0;
    mesh_write_on(1, 8);
    mesh_sent(4000);
    link_cycles(60);
    u_partner.retry_previous_prio = 1;
    u_partner.retry_previous_at = 6;
    u_apb.write(REG_CTRL, 32'h1);
    drain(8000, name);
    if (u_partner.count_retry_sent != retries + 2)
      report($sformatf("%s: %0d packet-retry sent, expected 2", name, u_partner.count_retry_sent - retries));
    u_partner.retry_previous_at = -1;
    u_partner.retry_previous_prio = -1;
  endtask

  task automatic wait_pending(input int count, input string name);
    int waited = 0;
    while (u_partner.pending.size() < count && waited < 3000) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= 3000)
      report($sformatf("%s: %0d held packets, expected %0d", name, u_partner.pending.size(), count));
  endtask

  // Two 256-byte priority 1 packets are held unacknowledged when a new
  // priority 1 packet is cut off by a packet-retry for the first of them,
  // so the new packet is withdrawn in front of their replays. Region 1 of
  // the retry store is then filled to exactly 128 words (34 + 34 + 10 + 34
  // + 16) with all five packets held, a sixth packet must wait for room,
  // and every copy is sent again. A write offset or a word count left wrong
  // by a withdrawal makes later copies overwrite the first ones.
  task automatic withdraw_held_case(input string name);
    int retries = u_partner.count_retry_sent;
    int waited = 0;
    u_partner.hold_decisions = 1;
    mesh_write_on(1, 32);
    mesh_write_on(1, 32);
    wait_pending(2, name);
    u_partner.retry_previous_prio = 1;
    u_partner.retry_previous_at = 6;
    mesh_write_on(1, 8);
    while (u_partner.count_retry_sent == retries && waited < 3000) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= 3000)
      report($sformatf("%s: new packet not cut off", name));
    wait_pending(3, name);
    mesh_write_on(1, 32);
    mesh_write_on(1, 14);
    mesh_write_on(1, 1);
    wait_pending(5, name);
    link_cycles(200);
    if (u_partner.pending.size() != 5)
      report($sformatf("%s: %0d packets held with region 1 full, expected 5", name, u_partner.pending.size()));
    u_partner.retry_oldest();
    u_partner.hold_decisions = 0;
    drain(8000, name);
    if (u_partner.count_retry_sent != retries + 2)
      report($sformatf("%s: %0d packet-retry sent, expected 2", name, u_partner.count_retry_sent - retries));
    u_partner.retry_previous_at = -1;
    u_partner.retry_previous_prio = -1;
  endtask

  task automatic run_retry();
    int          worst = -1;
    int          judged = 0;
    logic [31:0] count;
    u_partner.merge_percent = 0;
    u_partner.ack_delay = 80;

    retry_case("retry_earlier", 34, -1);
    retry_case("retry_current", -1, 30);

    u_partner.ready_low_percent = 30;
    retry_case("retry_ready_low", 20, -1);
    retry_case("retry_current_ready_low", -1, 12);
    u_partner.ready_low_percent = 0;

    // Replay right after a whole new packet, then again from the retry store
    for (int delay = 0; delay < 4; delay++) begin
      u_partner.retry_end_count = 2;
      u_partner.retry_end_delay = delay;
      mesh_write_on(1, 10 + delay);
      drain(4000, "retry at packet end");
    end
    for (int offset = 0; offset < 4; offset++) begin
      u_apb.write(REG_CTRL, 32'h0);
      mesh_write_on(2, 9);
      mesh_write_on(2, 9);
      mesh_sent(2000);
      link_cycles(40);
      u_partner.retry_previous_at = 22 - offset;
      u_apb.write(REG_CTRL, 32'h1);
      drain(4000, "retry near packet end");
      u_partner.retry_previous_at = -1;
    end

    lost_link_case("lost_after_retry", 1);
    lost_link_case("lost_new_packet", 0);
    for (int start = 0; start < 32; start += 8)
      withdraw_case(start);

    // The 32-word write between the two moves the withdrawn packet's write
    // offset by a quarter of the region
    withdraw_held_case("withdraw before held replays");
    mesh_write_on(1, 30);
    drain(4000, "withdraw offset step");
    withdraw_held_case("withdraw before held replays, offset moved");

    // Random retries under load
    u_partner.merge_percent = 50;
    u_partner.ack_delay = 4;
    u_partner.retry_percent = 10;
    u_partner.ready_period = 16;
    both_ways(40, 32);
    drain(20000, "random retries");
    u_partner.retry_percent = 0;

    read_register(REG_CNT_TX_RETRY, count);
    if (int'(count) != u_partner.count_retry_sent)
      report($sformatf("CNT_TX_RETRY %0d, partner sent %0d packet-retry", count, u_partner.count_retry_sent));
    expect_counters(0, 0, 0, 0, 0, 0);

    close_signature("retry_owed");
    retries_with_acks_owed();
    close_signature("retry_stalls");
    retries_under_stalls();

    // Every retry judged by the partner's latency rule
    foreach (u_partner.retry_figures[i])
      if (u_partner.retry_figure_judged[i]) begin
        judged++;
        if (u_partner.retry_figures[i] > worst)
          worst = u_partner.retry_figures[i];
      end
    $display("INFO retries measured %0d, judged %0d", u_partner.retry_figures.size(), judged);
    if (judged == 0)
      report("no retry judged for its latency");
    $display("FIGURE retry_cycles %0d", worst);
  endtask

  // The partner sends one-doubleword NREADs without pause, so the bridge
  // always owes packet-accepted symbols, and retries 40% of the bridge's
  // packets at acknowledgement delays of 1 to 44 cycles. Every 50 cycles it
  // also retries a packet at its end and again on its replay, 0 to 3 cycles
  // after its last column, where the replay waits for its retry-store copy.
  // pcs_tx_ready stays high, so every retry is judged for its latency.
  task automatic retries_with_acks_owed();
    int buffers = u_partner.buffers;
    // A counting partner gets enough buffers that its count holds no replay back
    u_partner.buffers = 30;
    u_partner.ready_period = 0;
    u_partner.ready_low_percent = 0;
    u_partner.merge_percent = 50;
    u_partner.retry_percent = 40;
    for (int delay = 1; delay <= 44; delay++) begin
      u_partner.ack_delay = delay;
      for (int cycle = 0; cycle < 150; cycle++) begin
        if (cycle % 50 == 0 && u_partner.retry_end_count == 0) begin
          u_partner.retry_end_count = 2;
          u_partner.retry_end_delay = (delay + cycle / 50) % 4;
        end
        if (u_partner.queued() < 3)
          partner_read(random.range(0, 2), 1);
        if (u_router.queued() < 3)
          mesh_write_on(random.range(0, 2), random.range(1, 16));
        @(posedge clk_link);
      end
    end
    u_partner.retry_percent = 0;
    u_partner.retry_end_count = 0;
    drain(20000, "retries with acknowledgements owed");
    u_partner.buffers = buffers;
  endtask

  // Traffic that keeps the partner sending one-doubleword priority 2 NREADs,
  // whose two-word responses are priority 3, 10 to 12 priority 0 writes
  // waiting at the router and short writes on VCs 1 and 2
  task automatic stall_traffic();
    if (u_partner.queued() < 3)
      partner_read(2, 1);
    if (u_router.send_queue[0].size() < 10)
      mesh_write_on(0, random.range(1, 32));
    if (u_router.queued() < 14)
      mesh_write_on(random.range(1, 2), random.range(1, 8));
  endtask

  // Each packet-retry cuts a packet after two to nine columns. pcs_tx_ready
  // is low in the retry's own cycle, the next and the fourth after, high in
  // the second after, and low in each of the 16 patterns of cycles 3, 5, 6
  // and 7, so that a hold meets the restart and the starts behind it. The
  // sweep runs at acknowledgement delays of 20 and 30 cycles, so that the
  // partner holds packets that it can retry.
  task automatic retries_under_stalls();
    int buffers = u_partner.buffers;
    int missed = 0;
    u_partner.buffers = 30;
    for (int step = 0; step < 256; step++) begin
      int shape = step % 16;
      int column = 2 + (step / 16) % 8;
      int retries = u_partner.count_retry_sent;
      int waited = 0;
      u_partner.ack_delay = step < 128 ? 20 : 30;
      u_partner.retry_stall_pattern = {shape[3:1], 1'b1, shape[0], 3'b011};
      u_partner.retry_previous_at = column;
      while (u_partner.count_retry_sent == retries && waited < 500) begin
        stall_traffic();
        @(posedge clk_link);
        waited++;
      end
      if (u_partner.count_retry_sent == retries)
        missed++;
      repeat (20) begin
        stall_traffic();
        @(posedge clk_link);
      end
    end
    u_partner.retry_previous_at = -1;
    u_partner.retry_stall_pattern = 0;
    $display("INFO stall patterns without a packet-retry %0d of 256", missed);
    if (missed > 32)
      report($sformatf("%0d of 256 stall patterns met no packet-retry", missed));
    drain(20000, "retries under stalls");
    u_partner.buffers = buffers;
  endtask

  // Six priority 0 packets from the ackID given are held and the oldest is
  // retried. The partner accepts the short first replay while the 256-byte
  // second one is on the link, so the acknowledgement arrives with no start
  // and four replays waiting. Each must still be sent with its own contents.
  task automatic accepted_behind_replay(input int first_ackid);
    string      name = $sformatf("acknowledgement behind a replay from ackID %0d", first_ackid);
    logic [4:0] pads = 5'(first_ackid) - u_partner.arrival_ackid;
    int         retries = u_partner.count_retry_sent;

    repeat (pads)
      mesh_write_on(0, 1);
    drain(4000, name);
    u_partner.hold_decisions = 1;
    mesh_write_on(0, 1);
    mesh_write_on(0, 32);
    for (int i = 0; i < 4; i++)
      mesh_write_on(0, 1);
    wait_pending(6, name);
    u_partner.retry_oldest();
    u_partner.hold_decisions = 0;
    drain(8000, name);
    if (u_partner.count_retry_sent != retries + 1)
      report($sformatf("%s: %0d packet-retry sent, expected 1", name, u_partner.count_retry_sent - retries));
  endtask

  // Each case leaves the ackID six places on, so the acknowledgements of the
  // four cases fall with three replays waiting behind the next ackID at 10
  // to 12, 16 to 18, 22 to 24 and across the wrap at 30, 31 and 0
  task automatic run_replays();
    int replies;
    accepted_behind_replay(7);
    accepted_behind_replay(13);
    accepted_behind_replay(19);
    accepted_behind_replay(27);
    expect_counters(0, 0, 0, 0, 0, 0);
    expect_register(REG_CNT_TX_RETRY, 32'(u_partner.count_retry_sent), "CNT_TX_RETRY");

    // Refusal in a restart-from-retry beside a start-of-packet
    close_signature("replays_refused");
    replies = u_partner.count_restart_start_replies;
    u_partner.allow_not_accepted = 1;
    for (int delay = 1; delay <= 5; delay++)
      refused_beside_restart(delay);
    u_partner.allow_not_accepted = 0;
    $display("INFO restart-from-retry beside a start-of-packet with a reply %0d times",
             u_partner.count_restart_start_replies - replies);
    if (u_partner.count_restart_start_replies == replies)
      report("no packet-not-accepted rode in a restart-from-retry beside a start-of-packet");
  endtask

  // A packet of the partner with a bad CRC-16 ends, and a packet-retry for a
  // held packet of the bridge follows after the delay given. The replay
  // starts at once, in the word of its restart-from-retry, so the
  // packet-not-accepted rides in that symbol when both fall in one cycle,
  // which a delay of 3 gives.
  task automatic refused_beside_restart(input int delay);
    string     name = $sformatf("packet-retry %0d cycles after a bad packet", delay);
    int        refusals = u_partner.count_not_accepted_received;
    int        retries = u_partner.count_retry_sent;
    rio_packet rio;

    u_partner.hold_decisions = 1;
    mesh_write_on(0, 1);
    wait_pending(1, name);
    rio = rio_nwrite(1, u_board.device_id, 8'(8'h60 + delay), take_address(), 1, 8'h51, write_code(1));
    rio.corrupt_once = 1;
    send_partner(rio);
    while (u_partner.current == null)
      @(posedge clk_link);
    while (u_partner.current != null)
      @(posedge clk_link);
    link_cycles(delay);
    u_partner.retry_oldest();
    u_partner.hold_decisions = 0;
    drain(4000, name);
    if (u_partner.count_not_accepted_received != refusals + 1)
      report($sformatf("%s: %0d packet-not-accepted for one bad packet", name,
                       u_partner.count_not_accepted_received - refusals));
    if (u_partner.count_retry_sent != retries + 1)
      report($sformatf("%s: %0d packet-retry sent, expected 1", name, u_partner.count_retry_sent - retries));
  endtask

  // ---------------------------------------------------------------------------
  task automatic run_errors();
    mesh_packet packet;
    rio_packet  rio;
    logic [31:0] value;
    int         requests;

    // Mesh packets with a bad CRC-32
    for (int vc = 0; vc < 3; vc++) begin
      packet = vc == 0 ? make_mesh_write(0, 4) : (vc == 1 ? make_mesh_read(1, 2)
                                                          : make_mesh_write(2, 1));
      packet.flits[$] = packet.flits[$] ^ 64'h0000_0000_0001_0000;
      u_router.send(packet);
      mesh_write_on(vc, 2);
    end

    // Dropped for other reasons: request on VC 3 (also with a bad CRC),
    // flit count against length, reserved status, reserved type, reserved kind
    packet = make_mesh_write(0, 2);
    packet.vc = 3;
    packet.flits[$] = packet.flits[$] ^ 64'h1;
    u_router.send(packet);
    packet = make_mesh_write(1, 3);
    packet.flits.delete(3);
    packet.flits.delete(packet.flits.size() - 1);
    packet.append_tail();
    u_router.send(packet);
    packet = mesh_response(2, mesh_head(MESH_RESPONSE, 2, 0, u_board.node_id, 8'h31, PARTNER_ID, 8'h09),
                           32'h0, 1, MESH_SALT);
    u_router.send(packet);
    packet = mesh_read(1, mesh_head(3, 0, 0, u_board.node_id, 8'h32, PARTNER_ID, 8'h0A), 32'h0);
    u_router.send(packet);
    packet = make_mesh_write(0, 3);
    packet.kinds[3] = KIND_RESERVED;
    u_router.send(packet);
    for (int vc = 0; vc < 4; vc++)
      if (vc < 3)
        mesh_write_on(vc, 3);
    mesh_sent(4000);

    // Inbound packets with a bad CRC-16 and a wrong ackID, while the bridge
    // sends a stream so that its packet-not-accepted and link-response ride
    // in delimiters
    u_partner.allow_not_accepted = 1;
    for (int i = 0; i < 10; i++)
      mesh_write_on(i % 3, 16 + i);
    rio = rio_nwrite(0, u_board.device_id, 8'h11, take_address(), 4, 8'h51, write_code(4));
    rio.corrupt_once = 1;
    send_partner(rio);
    partner_write(1, 2);
    drain(6000, "bad CRC-16");
    rio = rio_nwrite(1, u_board.device_id, 8'h12, take_address(), 12, 8'h51, write_code(12));
    rio.wrong_ackid_once = 1;
    send_partner(rio);
    partner_read(0, 2);
    drain(6000, "wrong ackID");
    if (u_partner.count_not_accepted_received != 2)
      report($sformatf("%0d packet-not-accepted for two bad packets", u_partner.count_not_accepted_received));

    // A stomped packet is sent again with the same ackID
    rio = rio_nwrite(2, u_board.device_id, 8'h13, take_address(), 6, 8'h51, write_code(6));
    rio.stomp_once = 1;
    send_partner(rio);
    drain(4000, "stomp");

    // Inbound packets that are dropped and counted
    rio = rio_nwrite(0, 8'h33, 8'h14, take_address(), 1, 8'h51, write_code(1));
    rio.expect_drop = 1;
    send_partner(rio);
    rio = rio_nread(1, u_board.device_id, 8'h15, take_address(), 5'b00000);
    rio.expect_drop = 1;
    send_partner(rio);
    rio = rio_nwrite(0, u_board.device_id, 8'h16, take_address(), 3, 8'h51, write_code(2));
    rio.expect_drop = 1;
    send_partner(rio);
    rio = rio_nwrite(3, u_board.device_id, 8'h17, take_address(), 1, 8'h51, write_code(1));
    rio.expect_drop = 1;
    send_partner(rio);
    rio = rio_response(2, u_board.device_id, PARTNER_ID, 8'h18, 0, 0, 32'h0, 0, 8'h0);
    rio.expect_drop = 1;
    send_partner(rio);
    begin
      logic [7:0] body[$];
      push_header(body, 1, 6, u_board.device_id, PARTNER_ID);
      for (int i = 0; i < 10; i++)
        body.push_back(8'(i));
      rio = frame(1, body);
      rio.expect_drop = 1;
      send_partner(rio);
      body.delete();
      push_header(body, 0, FTYPE_NWRITE, u_board.device_id, PARTNER_ID);
      body[1][5:4] = 2'b01;
      for (int i = 0; i < 14; i++)
        body.push_back(8'(i));
      rio = frame(0, body);
      rio.expect_drop = 1;
      send_partner(rio);
    end
    partner_write(2, 3);
    drain(6000, "inbound drops");

    // Acknowledgement outside the window starts link-request recovery
    requests = u_partner.count_link_requests_seen;
    u_partner.queue_status(S0_ACCEPTED, u_partner.ack_base + 5'd12, 5'b11111, 0);
    link_cycles(300);
    if (u_partner.count_link_requests_seen != requests + 1)
      report($sformatf("%0d link-requests after an acknowledgement outside the window",
                       u_partner.count_link_requests_seen - requests));
    mesh_write_on(0, 2);
    drain(4000, "after recovery");
    reversed_acks_case(4);
    reversed_acks_case(30);

    expect_counters(3, 5, 2, 7, 0, 0);
    expect_register(REG_CNT_TX_ERROR, 32'h3, "CNT_TX_ERROR");
    clear_counters_in_turn();
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0000_002F, 32'h0000_002F, "IRQ_STATUS");
    if (irq !== 1'b0)
      report("irq high with IRQ_ENABLE clear");

    // A packet-retry symbol with a bad CRC-5 must have no effect
    u_partner.ack_delay = 300;
    mesh_write_on(1, 4);
    while (u_partner.pending.size() == 0)
      @(posedge clk_link);
    u_partner.queue_corrupt_retry(5'(u_partner.pending[0].ackid));
    link_cycles(100);
    u_partner.ack_delay = 2;
    drain(4000, "bad CRC-5");
    read_register(REG_CNT_TX_RETRY, value);
    if (value != 0)
      report($sformatf("CNT_TX_RETRY %0d after a packet-retry with a bad CRC-5", value));
    read_register(REG_CNT_RX_ERROR, value);
    $display("INFO CNT_RX_ERROR %0d after a bad CRC-5", value);

    // A packet-accepted and then a packet-not-accepted wait behind the words
    // of a 256-byte packet when a packet-retry for that packet arrives. The
    // first goes out alone in the cycle after the retry, and the second
    // rides in the restart-from-retry symbol.
    u_apb.write(REG_CNT_RX_ERROR, 32'h0);
    u_apb.write(REG_CNT_TX_RETRY, 32'h0);
    requests = u_partner.count_not_accepted_received;
    mesh_write_on(0, 32);
    while (!(u_partner.framing && u_partner.frame_bytes.size() >= 32))
      @(posedge clk_link);
    partner_write(1, 1);
    rio = rio_nwrite(1, u_board.device_id, 8'h19, take_address(), 1, 8'h51, write_code(1));
    rio.corrupt_once = 1;
    send_partner(rio);
    u_partner.retry_current_at = 50;
    drain(6000, "packet-retry beside packet-not-accepted");
    u_partner.retry_current_at = -1;
    if (u_partner.count_not_accepted_received != requests + 1)
      report($sformatf("%0d packet-not-accepted for one bad packet",
                       u_partner.count_not_accepted_received - requests));
    expect_register(REG_CNT_RX_ERROR, 32'h1, "CNT_RX_ERROR");
    expect_register(REG_CNT_TX_RETRY, 32'h1, "CNT_TX_RETRY");

    close_signature("errors_free_tags");
    free_tag_responses();
  endtask

  // RESPONSEs for tags that no read has taken, one at a time, so that each
  // is dropped as it is taken in. Only the two whose length is listed for
  // their ttype and status count as unexpected. The others are dropped for
  // their size alone.
  task automatic free_tag_responses();
    logic [7:0] body[$];
    rio_packet  cases[$];
    int         statuses[2] = '{0, 7};

    // Listed forms
    cases.push_back(rio_response(1, u_board.device_id, PARTNER_ID, 8'hF0, 8, 0, 32'h0, 1, 8'h0));
    cases.push_back(rio_response(2, u_board.device_id, PARTNER_ID, 8'hF1, 0, 7, 32'h0, 0, 8'h0));

    // ttype 8 and DONE without payload, 2 columns
    cases.push_back(rio_response(1, u_board.device_id, PARTNER_ID, 8'hF2, 8, 0, 32'h0, 0, 8'h0));

    // Half a doubleword of payload, 3 columns, with DONE and with ERROR
    foreach (statuses[i]) begin
      body.delete();
      push_header(body, 2, FTYPE_RESPONSE, u_board.device_id, PARTNER_ID);
      body.push_back({4'd8, 4'(statuses[i])});
      body.push_back(8'hF3 + 8'(i));
      for (int j = 0; j < 4; j++)
        body.push_back(8'hA0 + 8'(j));
      cases.push_back(frame(2, body));
    end

    clear_response_counters();
    foreach (cases[i]) begin
      cases[i].expect_drop = 1;
      send_partner(cases[i]);
      drain(2000, "RESPONSE for a free tag");
    end
    expect_response_counters("RESPONSEs for free tags", cases.size(), 0, 2);
  endtask

  // Three packets from the ackID given are held, and the partner then sends
  // packet-accepted for the newest in column 0 and for the oldest in column
  // 1 of one word. Column 0 retires all three, so column 1 is outside the
  // window and must start link-request recovery at once. The start at 30
  // puts the window across the wrap of the ackID.
  task automatic reversed_acks_case(input int first_ackid);
    string      name = $sformatf("reversed acknowledgements from ackID %0d", first_ackid);
    logic [4:0] pads = 5'(first_ackid) - u_partner.arrival_ackid;
    int         requests;
    int         waited = 0;
    repeat (pads)
      mesh_write_on(0, 1);
    drain(4000, name);
    u_partner.hold_decisions = 1;
    for (int i = 0; i < 3; i++)
      mesh_write_on(0, 1);
    wait_pending(3, name);
    requests = u_partner.count_link_requests_seen;
    u_partner.accept_newest_then_oldest();
    u_partner.hold_decisions = 0;
    while (u_partner.count_link_requests_seen == requests && waited < 300) begin
      @(posedge clk_link);
      waited++;
    end
    if (u_partner.count_link_requests_seen == requests)
      report($sformatf("%s: no link-request within 300 cycles", name));
    drain(4000, name);
  endtask

  // Each write clears its own counter and leaves the others
  task automatic clear_counters_in_turn();
    logic [31:0] held[10];
    logic [31:0] value;
    for (int i = 0; i < 10; i++)
      read_register(12'(REG_CNT_MESH_CRC + 4 * i), held[i]);
    for (int i = 0; i < 10; i++) begin
      u_apb.write(12'(REG_CNT_MESH_CRC + 4 * i), 32'hFFFF_FFFF);
      held[i] = 32'h0;
      for (int k = 0; k < 10; k++) begin
        read_register(12'(REG_CNT_MESH_CRC + 4 * k), value);
        if (value != held[k])
          report($sformatf("counter %03h reads %0d after a write to %03h, expected %0d",
                           REG_CNT_MESH_CRC + 4 * k, value, REG_CNT_MESH_CRC + 4 * i, held[k]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  task automatic run_recovery();
    logic [31:0] value;
    u_apb.write(REG_ACK_TIMEOUT, 32'h4);
    u_partner.not_accept_percent = 6;
    u_partner.lose_ack_percent = 15;
    u_partner.ack_delay = 3;
    u_partner.ready_period = 16;
    both_ways(70, 32);
    drain(30000, "recovery");
    u_partner.not_accept_percent = 0;
    u_partner.lose_ack_percent = 0;

    // A lost acknowledgement with nothing after it ends on the ack timeout
    u_partner.lose_ack_percent = 100;
    mesh_write_on(0, 2);
    link_cycles(40);
    u_partner.lose_ack_percent = 0;
    drain(4000, "ack timeout");

    read_register(REG_CNT_TX_ERROR, value);
    $display("INFO recoveries %0d, packet-not-accepted sent %0d, acknowledgements lost %0d",
             value, u_partner.count_not_accepted_sent, u_partner.count_lost_acks);
    if (int'(value) < u_partner.count_not_accepted_sent + 1)
      report($sformatf("CNT_TX_ERROR %0d below %0d packet-not-accepted plus one timeout", value,
                       u_partner.count_not_accepted_sent));
    expect_counters(0, 0, 0, 0, 0, 0);

    // With ACK_TIMEOUT 6 the link-request is repeated after 96 cycles and a
    // few more, so some answer of the sweep meets the cycle of a repeat
    close_signature("recovery_repeat");
    u_apb.write(REG_ACK_TIMEOUT, 32'h6);
    for (int delay = 100; delay <= 116; delay++)
      answer_after(delay);

    // Replies in delimiters
    close_signature("recovery_replies");
    u_apb.write(REG_CNT_RX_ERROR, 32'hFFFF_FFFF);
    refused_under_count();

    // Answers to earlier link-requests
    close_signature("recovery_stale");
    run_stale_response();
  endtask

  // One packet is refused, and each link-request is answered after the delay
  // given. The link must recover and the packet must arrive.
  task automatic answer_after(input int delay);
    string name = $sformatf("link-response after %0d cycles", delay);
    int    refused = u_partner.count_not_accepted_sent;
    int    requests = u_partner.count_link_requests_seen;
    int    waited = 0;
    u_partner.response_delay = delay;
    u_partner.not_accept_percent = 100;
    mesh_write_on(0, 2);
    while (u_partner.count_not_accepted_sent == refused && waited < 1000) begin
      @(posedge clk_link);
      waited++;
    end
    u_partner.not_accept_percent = 0;
    if (u_partner.count_not_accepted_sent == refused)
      report($sformatf("%s: no packet refused", name));
    waited = 0;
    while (!settled() && waited < 1500) begin
      @(posedge clk_link);
      waited++;
    end
    $display("INFO %s: %0d link-requests", name, u_partner.count_link_requests_seen - requests);
    if (!settled())
      report($sformatf("%s: packet not delivered within 1500 cycles, %0d link-requests", name,
                       u_partner.count_link_requests_seen - requests));
    u_partner.response_delay = 0;
    drain(4000, name);
  endtask

  // ---------------------------------------------------------------------------
  // Stale link-responses
  // ---------------------------------------------------------------------------
  // The partner holds its acknowledgements and link-responses back and answers
  // each link-request late, in order, with the next expected ackID as it stood
  // when the request arrived. The bridge takes a response that comes while it
  // waits as the answer to its latest link-request, so the answer to an earlier
  // one reaches it with a value behind the partner's real next expected ackID.
  localparam int STALE_ACK_TIMEOUT = 48;
  localparam int TIMER_CYCLES      = STALE_ACK_TIMEOUT * 16 + 15;
  localparam int STORM_CYCLES      = 1500;
  localparam int STORM_REQUESTS    = 4;

  task automatic run_stale_response();
    u_apb.write(REG_ACK_TIMEOUT, 32'(STALE_ACK_TIMEOUT));
    stale_phase("answer to the second link-request after new packets", 0);
    close_signature("recovery_stale_resent");
    stale_phase("answer to the second link-request before packets sent again", 1);
    close_signature("recovery_stale_renumbered");
    stale_phase("answer to the second link-request before a held packet-retry", 2);
    close_signature("recovery_single");
    single_phase("answer to the only link-request");
  endtask

  // A priority 0 write refused and a priority 2 write behind it discarded.
  // The link-response answers the only link-request, so the two are sent
  // again in priority order.
  task automatic single_phase(input string name);
    int first_errors = total_errors();
    int requests = u_partner.count_link_requests_seen;
    int starts = u_partner.count_bridge_packets;
    int refusals = u_partner.count_not_accepted_sent;
    int low = u_partner.delivered_by_prio[0];
    int high = u_partner.delivered_by_prio[2];
    int first_prio = -1;
    int waited = 0;
    bit seen;

    u_partner.hold_decisions = 1;
    mesh_write_on(0, 1);
    wait_bridge_starts(starts + 1, 2000, seen);
    if (seen) begin
      mesh_write_on(2, 1);
      wait_bridge_starts(starts + 2, 2000, seen);
    end
    link_cycles(20);
    u_partner.not_accept_percent = 100;
    u_partner.hold_decisions = 0;
    while (u_partner.count_not_accepted_sent == refusals && waited < 200) begin
      @(posedge clk_link);
      waited++;
    end
    u_partner.not_accept_percent = 0;
    if (!seen || u_partner.count_not_accepted_sent == refusals)
      report($sformatf("%s: not set up, %0d packets started", name, u_partner.count_bridge_packets - starts));

    waited = 0;
    while ((u_partner.delivered_by_prio[0] == low || u_partner.delivered_by_prio[2] == high)
           && waited < STORM_CYCLES) begin
      @(posedge clk_link);
      waited++;
      if (first_prio < 0 && u_partner.delivered_by_prio[2] != high)
        first_prio = 2;
      if (first_prio < 0 && u_partner.delivered_by_prio[0] != low)
        first_prio = 0;
    end
    if (u_partner.count_link_requests_seen - requests != 1)
      report($sformatf("%s: %0d link-requests, expected one", name,
                       u_partner.count_link_requests_seen - requests));
    if (u_partner.delivered_by_prio[0] == low || u_partner.delivered_by_prio[2] == high)
      report($sformatf("%s: both writes not accepted within %0d cycles", name, STORM_CYCLES));
    else if (first_prio != 2)
      report($sformatf("%s: the priority 0 write accepted first, expected the priority 2 write", name));
    drain(4000, name);
    if (total_errors() != first_errors)
      reset_link_alone(name);
  endtask

  task automatic wait_link_requests(input int count, input int limit, output bit seen);
    int waited = 0;
    while (u_partner.count_link_requests_seen < count && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    seen = u_partner.count_link_requests_seen >= count;
  endtask

  task automatic wait_bridge_starts(input int count, input int limit, output bit seen);
    int waited = 0;
    while (u_partner.count_bridge_packets < count && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    seen = u_partner.count_bridge_packets >= count;
  endtask

  task automatic stale_phase(input string name, input int form);
    int    first_errors = total_errors();
    int    requests = u_partner.count_link_requests_seen;
    int    starts;
    int    refusals;
    int    retries;
    bit    seen;
    string reached = "";

    // One write held, its ack timer expired twice, and the first answer
    // released as the answer to the repeat
    u_partner.hold_status = 1;
    u_partner.hold_decisions = 1;
    u_partner.stale_ackids_allowed = 1;
    mesh_write_on(0, 1);
    wait_link_requests(requests + 2, 3 * TIMER_CYCLES, seen);
    if (seen) begin
      reached = "repeat";
      void'(u_partner.release_kind(S0_LINK_RESP));
      if (form != 1)
        u_partner.hold_decisions = 0;
      starts = u_partner.count_bridge_packets;

      case (form)
        // Two writes accepted, the first acknowledgement lost, the second
        // held behind the stale answer
        0: begin
          u_partner.corrupt_accepts = 1;
          mesh_write_on(0, 1);
          mesh_write_on(0, 1);
          wait_bridge_starts(starts + 2, TIMER_CYCLES, seen);
          if (seen)
            wait_link_requests(requests + 3, 2 * TIMER_CYCLES, seen);
          if (seen) begin
            reached = "third link-request";
            u_partner.release_status(u_partner.held_status.size());
          end
        end

        // Three 256-byte writes at priorities 0, 2 and 1 accepted without an
        // acknowledgement. The stale answer sends them again, and the first
        // one sent again is refused for its ackID.
        1: begin
          mesh_write_on(0, 32);
          wait_bridge_starts(starts + 1, TIMER_CYCLES / 2, seen);
          if (seen)
            mesh_write_on(2, 32);
          if (seen)
            wait_bridge_starts(starts + 2, TIMER_CYCLES / 2, seen);
          if (seen)
            mesh_write_on(1, 32);
          if (seen)
            wait_bridge_starts(starts + 3, TIMER_CYCLES / 2, seen);
          if (seen)
            wait_link_requests(requests + 3, 2 * TIMER_CYCLES, seen);
          if (seen) begin
            reached = "third link-request";
            refusals = u_partner.count_not_accepted_sent;
            void'(u_partner.release_kind(S0_LINK_RESP));
            while (u_partner.count_not_accepted_sent == refusals && u_partner.count_link_requests_seen == requests + 3)
              @(posedge clk_link);
            if (u_partner.count_not_accepted_sent != refusals) begin
              reached = "packet-not-accepted";
              void'(u_partner.release_kind(S0_NOT_ACCEPTED));
              wait_link_requests(requests + 4, 2 * TIMER_CYCLES, seen);
            end
          end
        end

        // A priority 0 write accepted with its acknowledgement lost, then a
        // priority 2 write retried with the packet-retry held. The stale
        // answer sends the second write again first, with the first one's
        // ackID, and the held packet-retry follows it.
        default: begin
          u_partner.corrupt_accepts = 1;
          mesh_write_on(0, 1);
          while (u_partner.held_of(S0_ACCEPTED) == 0 && u_partner.count_link_requests_seen == requests + 2)
            @(posedge clk_link);
          void'(u_partner.release_kind(S0_ACCEPTED));
          retries = u_partner.count_retry_sent;
          u_partner.retry_priorities = 4'b0100;
          mesh_write_on(2, 1);
          while (u_partner.count_retry_sent == retries && u_partner.count_link_requests_seen == requests + 2)
            @(posedge clk_link);
          u_partner.retry_priorities = 4'b0000;
          if (u_partner.count_retry_sent != retries)
            wait_link_requests(requests + 3, 2 * TIMER_CYCLES, seen);
          if (seen && u_partner.count_retry_sent != retries) begin
            reached = "third link-request";
            starts = u_partner.count_bridge_packets;
            void'(u_partner.release_kind(S0_LINK_RESP));
            wait_bridge_starts(starts + 1, 100, seen);
            if (seen) begin
              reached = "packet sent again";
              void'(u_partner.release_kind(S0_RETRY));
              link_cycles(2);
            end
          end
        end
      endcase
    end
    $display("INFO %s: set up to the %s, %0d link-requests, %0d packets refused for their ackID", name,
             reached, u_partner.count_link_requests_seen - requests, u_partner.count_stale_ackids);
    if (reached != ((form == 0) ? "third link-request" : (form == 1) ? "packet-not-accepted"
                                                                      : "packet sent again"))
      report($sformatf("%s: not set up, reached only the %s", name, reached == "" ? "start" : reached));

    // Every held symbol out, and answers at once from here on
    u_partner.release_status(u_partner.held_status.size());
    u_partner.hold_status = 0;
    u_partner.hold_decisions = 0;
    recovery_watch(name);
    u_partner.stale_ackids_allowed = 0;
    if (total_errors() != first_errors)
      reset_link_alone(name);
  endtask

  // Packets must keep flowing. A run of link-requests with no start-of-packet
  // for STORM_CYCLES is a link that does not recover.
  task automatic recovery_watch(input string name);
    int starts = u_partner.count_bridge_packets;
    int requests = u_partner.count_link_requests_seen;
    int first_requests = requests;
    int quiet = 0;
    int calm = 0;
    int waited = 0;
    while ((calm < STORM_CYCLES || waited < 2 * STORM_CYCLES) && waited < 4 * STORM_CYCLES) begin
      @(posedge clk_link);
      waited++;
      quiet++;
      calm = settled() ? calm + 1 : 0;
      if (u_partner.count_bridge_packets != starts) begin
        starts = u_partner.count_bridge_packets;
        requests = u_partner.count_link_requests_seen;
        quiet = 0;
      end
      if (quiet >= STORM_CYCLES && u_partner.count_link_requests_seen - requests >= STORM_REQUESTS) begin
        report($sformatf("%s: %0d link-requests and no start-of-packet in %0d cycles", name,
                         u_partner.count_link_requests_seen - requests, quiet));
        return;
      end
    end
    if (!settled())
      report($sformatf("%s: %0d packets not delivered within %0d cycles, %0d link-requests", name,
                       u_board.open_out(), waited, u_partner.count_link_requests_seen - first_requests));
  endtask

  // Only a link reset ends a link that did not recover, so that the next
  // phase starts clean. The packets outstanding then may be lost.
  task automatic reset_link_alone(input string name);
    int requests = u_partner.count_link_requests_seen;
    int waited = 0;
    $display("INFO %s: rst_link_n to end the phase", name);
    u_partner.corrupt_accepts = 0;
    u_partner.retry_priorities = 4'b0000;
    rst_link_n = 1'b0;
    u_board.link_reset();
    u_partner.start_link_check();
    link_cycles(16);
    rst_link_n = 1'b1;
    link_cycles(20);
    u_apb.write(REG_ACK_TIMEOUT, 32'(STALE_ACK_TIMEOUT));
    bridge_link_ready(6000);

    // The next phase holds link-responses, so the bridge's first
    // link-request after the reset must have been answered before it
    while (u_partner.count_link_requests_seen == requests && waited < 6000) begin
      @(posedge clk_link);
      waited++;
    end
    if (u_partner.count_link_requests_seen == requests)
      report($sformatf("%s: no link-request within 6000 cycles of rst_link_n", name));
    link_cycles(200);
    drain(4000, name);
  endtask

  // ---------------------------------------------------------------------------
  task automatic run_full();
    int baseline;
    int stalled;
    int delivered;

    u_apb.write(REG_ACK_TIMEOUT, 32'hFFFF);

    // 31 outstanding: priority 0 first, each higher priority later
    u_partner.hold_decisions = 1;
    for (int i = 0; i < 32; i++)
      mesh_write_on(0, 1);
    link_cycles(400);
    for (int i = 0; i < 3; i++)
      mesh_write_on(1, 1);
    link_cycles(200);
    for (int i = 0; i < 3; i++)
      mesh_write_on(2, 1);
    link_cycles(200);
    for (int i = 0; i < 3; i++)
      send_mesh(mesh_response(3, mesh_head(MESH_RESPONSE, 0, 0, u_board.node_id, 8'h33, PARTNER_ID,
                                           8'(i)), take_address(), 1, MESH_SALT));
    link_cycles(300);
    $display("INFO outstanding packets %0d", u_partner.max_outstanding);
    if (u_partner.max_outstanding != 31)
      report($sformatf("%0d packets outstanding at most, expected 31", u_partner.max_outstanding));

    // The stores fill and the mesh backs up
    for (int i = 0; i < 10; i++)
      mesh_write_on(1, 32);
    link_cycles(1500);
    stalled = u_router.drained(1) ? 0 : 1;
    if (!stalled)
      report("mesh VC 1 not held back with full stores");
    u_partner.hold_decisions = 0;
    drain(20000, "full stores");

    // Outbound region 0 left with 8 free words while the link is disabled:
    // twelve writes of 10 words, then one of 9 words that must wait for
    // space instead of overwriting the first
    u_apb.write(REG_CTRL, 32'h0);
    for (int i = 0; i < 12; i++)
      mesh_write_on(0, 8);
    mesh_write_on(0, 7);
    link_cycles(800);
    u_apb.write(REG_CTRL, 32'h1);
    drain(8000, "outbound region full");

    // Long packets on every output VC against a router slow to return
    // credits: 256-byte responses on VC 3 and 256-byte writes on VCs 0 to 2
    u_router.credit_delay_min = 12;
    u_router.credit_delay_max = 40;
    for (int i = 0; i < 6; i++) begin
      mesh_read_on(2, 32);
      partner_write(i % 3, 32);
    end
    drain(20000, "slow credits");
    u_router.credit_delay_min = 1;
    u_router.credit_delay_max = 3;
    round_robin_after_stall();

    // All 256 tags in use
    partner_responds = 0;
    baseline = nread_tags.size();
    for (int i = 0; i < 256; i++)
      mesh_read_on(i % 3, 1);
    stalled = 0;
    while (nread_tags.size() < baseline + 256 && stalled < 8000) begin
      @(posedge clk_link);
      stalled++;
    end
    link_cycles(300);
    if (nread_tags.size() != baseline + 256)
      report($sformatf("%0d NREADs for 256 reads", nread_tags.size() - baseline));
    baseline = nread_tags.size();
    delivered = u_board.count_out;
    mesh_read_on(0, 2);
    mesh_write_on(1, 2);
    link_cycles(1500);
    if (nread_tags.size() != baseline)
      report("read sent with every tag in use");
    if (u_board.count_out != delivered + 1)
      report("write on VC 1 held while a read waits for a tag");
    if (held_reads.size() != 0) begin
      rio_packet first = held_reads.pop_front();
      u_partner.send(response_for(first));
      link_cycles(600);
      if (nread_tags.size() != baseline + 1)
        report("waiting read not sent after a tag was freed");
      else if (nread_tags[baseline] != int'(first.tid()))
        report($sformatf("waiting read took tag %0d, freed tag was %0d", nread_tags[baseline], first.tid()));
    end
    partner_responds = 1;
    while (held_reads.size() != 0)
      u_partner.send(response_for(held_reads.pop_front()));
    drain(20000, "tags in use");

    // Priority 0 retried until the partner has its priority 1 response
    u_partner.retry_priorities = 4'b0001;
    for (int i = 0; i < 8; i++)
      mesh_write_on(0, 32);
    link_cycles(300);
    begin
      rio_packet nread = rio_nread(0, u_board.device_id, 8'hD5, take_address(), read_code(4));
      awaited_tid = 8'hD5;
      send_partner(nread);
    end
    baseline = 0;
    while (awaited_tid >= 0 && baseline < 6000) begin
      @(posedge clk_link);
      baseline++;
    end
    if (awaited_tid >= 0) begin
      report("priority 1 response not sent while priority 0 is retried");
      u_partner.retry_priorities = 4'b0000;
    end
    drain(20000, "priority 0 retried");
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // VCs 1 and 2 stall without credits, then VC 1 alone gets four credits
  // back and is served last. When both get credits in the same cycle, VC 1
  // has the lowest precedence, so the next flit is on VC 2.
  task automatic round_robin_after_stall();
    int waited = 0;
    int first;
    u_router.credit_allow = '{-1, 0, 0, -1};
    u_router.log_vcs = 1;
    partner_write(1, 32);
    partner_write(2, 32);
    while (!(u_router.bridge_credits[1] == 0 && u_router.bridge_credits[2] == 0) && waited < 4000) begin
      @(posedge clk_mesh);
      waited++;
    end
    repeat (20) @(posedge clk_mesh);
    first = u_router.arrival_vcs.size();
    u_router.credit_allow[1] = 4;
    repeat (40) @(posedge clk_mesh);
    if (u_router.arrival_vcs.size() != first + 4 || u_router.arrival_vcs[$] != 1
        || u_router.bridge_credits[1] != 0 || u_router.bridge_credits[2] != 0)
      report($sformatf("round robin: %0d flits after four VC 1 credits, not VC 1 alone",
                       u_router.arrival_vcs.size() - first));
    first = u_router.arrival_vcs.size();
    @(negedge clk_mesh);
    u_router.credit_allow = '{-1, -1, -1, -1};
    waited = 0;
    while (u_router.arrival_vcs.size() == first && waited < 100) begin
      @(posedge clk_mesh);
      waited++;
    end
    if (u_router.arrival_vcs.size() == first)
      report("round robin: no flit after the credits returned");
    else if (u_router.arrival_vcs[first] != 2)
      report($sformatf("round robin: VC %0d served first after the stall, VC 1 was served last",
                       u_router.arrival_vcs[first]));
    u_router.log_vcs = 0;
    u_router.arrival_vcs.delete();
    drain(8000, "round robin after a stall");
  endtask

  // ---------------------------------------------------------------------------
  task automatic run_tags();
    int          expected[$];
    int          index;
    logic [31:0] value;
    longint      issued;
    mesh_packet  read;

    // Order of reuse: freed tags join the back of the FIFO
    partner_responds = 0;
    for (int i = 0; i < 4; i++)
      mesh_read_on(0, 1);
    mesh_sent(2000);
    while (held_reads.size() < 4)
      @(posedge clk_link);
    for (int i = 0; i < 4; i++)
      expected.push_back(i);
    for (int k = 0; k < 4; k++) begin
      int order[4] = '{2, 0, 3, 1};
      foreach (held_reads[j])
        if (int'(held_reads[j].tid()) == order[k]) begin
          respond_to(held_reads[j]);
          held_reads.delete(j);
          break;
        end
      link_cycles(40);
    end
    drain(4000, "first four tags");
    partner_responds = 1;
    for (int i = 4; i < 256; i++)
      expected.push_back(i);
    expected.push_back(2);
    expected.push_back(0);
    expected.push_back(3);
    expected.push_back(1);
    for (int i = 4; i < 260; i++) begin
      while (u_router.queued() > 4)
        @(posedge clk_mesh);
      mesh_read_on(0, 1);
    end
    drain(30000, "tag order");
    if (nread_tags.size() != expected.size()) begin
      report($sformatf("%0d NREADs for %0d reads", nread_tags.size(), expected.size()));
    end else begin
      foreach (expected[i])
        if (nread_tags[i] != expected[i]) begin
          report($sformatf("read %0d took tag %0d, expected %0d", i, nread_tags[i], expected[i]));
          break;
        end
    end

    // Response timeout: a sweep is 256 cycles with RESPONSE_TIMEOUT 0, once
    // the timer step that is running has ended
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0);
    link_cycles(1100);
    u_board.error_responses_allowed = 1;
    partner_responds = 0;
    index = u_board.reads.size();
    read = make_mesh_read(1, 2);
    send_mesh(read);
    issued = u_partner.cycle;
    while (!u_board.reads[index].answered && u_partner.cycle - issued < 3000)
      @(posedge clk_link);
    $display("INFO timeout after %0d cycles", u_partner.cycle - issued);
    if (!u_board.reads[index].answered)
      report("no error response after the response timeout");
    else if (u_partner.cycle - issued < 700 || u_partner.cycle - issued > 1300)
      report($sformatf("response timeout after %0d cycles, expected 3 to 4 sweeps of 256",
                       u_partner.cycle - issued));
    expect_register(REG_CNT_TIMEOUT, 32'h1, "CNT_TIMEOUT");

    // Late response for the stale tag, then a response for a free tag
    while (held_reads.size() == 0)
      @(posedge clk_link);
    respond_to(held_reads.pop_front());
    link_cycles(200);
    u_partner.send(rio_response(2, u_board.device_id, PARTNER_ID, 8'd100, 8, 0, 32'h0, 1, 8'h0));
    u_partner.send(rio_response(2, u_board.device_id, PARTNER_ID, 8'd85, 8, 0, 32'h0, 1, 8'h0));
    u_partner.send(rio_response(2, u_board.device_id, PARTNER_ID, 8'd170, 8, 0, 32'h0, 1, 8'h0));
    link_cycles(200);
    expect_counters(0, 0, 0, 4, 1, 3);
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0000_00C8, 32'h0000_00C8, "IRQ_STATUS");

    // A timed-out NREAD still being retried keeps its tag out of the pool,
    // while more reads than the pool holds pass after the tag would return
    partner_responds = 1;
    u_partner.retry_priorities = 4'b0001;
    index = u_board.reads.size();
    mesh_read_on(0, 1);
    issued = u_partner.cycle;
    while (!u_board.reads[index].answered && u_partner.cycle - issued < 3000)
      @(posedge clk_link);
    if (!u_board.reads[index].answered)
      report("retried read got no error response");
    link_cycles(1300);
    for (int i = 0; i < 300; i++) begin
      while (u_router.queued() > 4)
        @(posedge clk_mesh);
      mesh_read_on(1, 1);
    end
    mesh_sent(8000);
    link_cycles(200);
    u_partner.retry_priorities = 4'b0000;
    drain(20000, "stale tag");
    read_register(REG_CNT_TIMEOUT, value);
    $display("INFO CNT_TIMEOUT %0d", value);

    // Every tag times out once, the stale ones returned by the sweep included.
    // Their error responses queue and hold the sweep, so no late RESPONSE is
    // judged until the pool is back.
    u_board.judge_late_responses(0);
    link_cycles(1500);
    partner_responds = 0;
    index = u_board.reads.size();
    // Reads ten cycles apart
    for (int i = 0; i < 256; i++) begin
      mesh_read_on(i % 3, 1);
      link_cycles(10);
    end
    mesh_sent(8000);
    issued = u_partner.cycle;
    while (u_board.open_reads() != 0 && u_partner.cycle - issued < 6000)
      @(posedge clk_link);
    timeout_windows(index);
    check_tag_order();
    held_reads.delete();
    drain(20000, "all tags timed out");
    expect_register(REG_CNT_TIMEOUT, 32'(258), "CNT_TIMEOUT");

    // Those NREADs were all acknowledged, so every stale tag is back in the
    // pool four sweeps after its timeout and 256 reads are sent at once
    link_cycles(1400);
    index = nread_tags.size();
    for (int i = 0; i < 256; i++)
      mesh_read_on(i % 3, 1);
    issued = u_partner.cycle;
    while (nread_tags.size() < index + 256 && u_partner.cycle - issued < 8000)
      @(posedge clk_link);
    if (nread_tags.size() != index + 256)
      report($sformatf("%0d NREADs for 256 reads after the stale tags were due back",
                       nread_tags.size() - index));
    partner_responds = 1;
    while (held_reads.size() != 0)
      respond_to(held_reads.pop_front());
    drain(20000, "stale tags returned");
    u_board.judge_late_responses(1);

    // A read every six cycles for 12000 cycles, so that allocations fall in
    // many phases of the sweep. A read that takes an odd tag is answered at
    // once. One that takes an even tag is answered only after its error
    // response, which must come within four sweeps, and the late response
    // frees its stale tag.
    even_tags_late = 1;
    index = u_board.reads.size();
    issued = u_partner.cycle;
    for (int i = 0; u_partner.cycle - issued < 12000; i++) begin
      while (u_router.queued() > 4)
        @(posedge clk_mesh);
      mesh_read_on(i % 3, 1);
      link_cycles(6);
    end
    mesh_sent(8000);
    issued = u_partner.cycle;
    while (late_reads.size() != 0 && u_partner.cycle - issued < 6000)
      @(posedge clk_link);
    even_tags_late = 0;
    drain(20000, "reads beside timeouts");
    late_windows(index);

    // Responses that wait in the bridge or at its receiver, and status ERROR
    clear_response_counters();
    late_response_case("late response stored", 1);
    late_response_case("late response refused", 3);
    timely_response_case("response held past its timeout");
    error_status_case(1, 0, 0);
    error_status_case(0, 8, 0);
    error_status_case(2, 8, 1);
    link_cycles(1500);
    drain(20000, "status ERROR");
    expect_response_counters("status ERROR", 0, 0, 0);

    close_signature("tags_held");
    held_tag_case("response held for tag 230", 8'd230);

    close_signature("tags_overdue");
    overdue_responses();
  endtask

  // From first on, a read with an even tag gets its error response three to
  // four sweeps of 256 cycles after its NREAD, and one with an odd tag gets
  // its data
  task automatic late_windows(input int first);
    real longest = 0.0;
    int  late = 0;
    for (int i = first; i < u_board.reads.size(); i++) begin
      int  tag = u_board.reads[i].tag;
      real cycles;
      if (!u_board.reads[i].answered || tag < 0) begin
        report($sformatf("read %0d got no response", i));
        continue;
      end
      if (tag % 2 == 1) begin
        if (u_board.reads[i].error_status)
          report($sformatf("read %0d with tag %0d answered at once got an error response", i, tag));
        continue;
      end
      late++;
      cycles = (u_board.reads[i].answered_at - u_board.reads[i].seen_at) / link_period_ns;
      if (!u_board.reads[i].error_status)
        report($sformatf("read %0d with tag %0d got data %0.0f cycles after its NREAD, not a timeout",
                         i, tag, cycles));
      else if (cycles < 700.0 || cycles > 1300.0)
        report($sformatf("tag %0d timed out %0.0f cycles after its NREAD, expected 3 to 4 sweeps of 256",
                         tag, cycles));
      if (cycles > longest)
        longest = cycles;
    end
    $display("INFO %0d reads of %0d timed out, the latest %0.0f cycles after its NREAD", late,
             u_board.reads.size() - first, longest);
  endtask

  // Each read from first on has timed out, and not before three sweeps of
  // 256 cycles. There is no upper bound, because timeouts of consecutive
  // tags come one cycle apart and their error responses queue.
  task automatic timeout_windows(input int first);
    real shortest = 1.0e9;
    real longest = 0.0;
    int  tags_seen[256];
    for (int i = first; i < u_board.reads.size(); i++) begin
      int  tag = u_board.reads[i].tag;
      real cycles;
      if (!u_board.reads[i].answered || tag < 0) begin
        report($sformatf("read %0d got no error response after its timeout", i));
        continue;
      end
      tags_seen[tag]++;
      cycles = (u_board.reads[i].answered_at - nread_time[tag]) / link_period_ns;
      if (cycles < shortest)
        shortest = cycles;
      if (cycles > longest)
        longest = cycles;
      if (cycles < 700.0)
        report($sformatf("tag %0d timed out %0.0f cycles after its NREAD, before its third sweep", tag, cycles));
    end
    foreach (tags_seen[t])
      if (tags_seen[t] != 1)
        report($sformatf("tag %0d taken by %0d of 256 reads", t, tags_seen[t]));
    $display("INFO timeouts between %0.0f and %0.0f cycles after the NREAD", shortest, longest);
  endtask

  // Tags leave the pool in the order 0 to 255 and then in the order freed.
  // A retried NREAD reaches the partner late, so a tag may match any of the
  // first four of the model.
  task automatic check_tag_order();
    int order[$];
    for (int t = 0; t < 256; t++)
      order.push_back(t);
    foreach (freed_tags[i])
      order.push_back(freed_tags[i]);
    foreach (nread_tags[i]) begin
      int place = -1;
      for (int k = 0; k < 4 && k < order.size(); k++)
        if (order[k] == nread_tags[i]) begin
          place = k;
          break;
        end
      if (place < 0) begin
        report($sformatf("NREAD %0d took tag %0d, the pool offers %0d next", i, nread_tags[i],
                         order.size() != 0 ? order[0] : -1));
        return;
      end
      order.delete(place);
    end
    $display("INFO tag order checked over %0d NREADs", nread_tags.size());
  endtask

  // ---------------------------------------------------------------------------
  // Responses after four sweeps
  // ---------------------------------------------------------------------------
  // The pool is first refilled with the even tags 0 to 126 at its head,
  // then the odd tags 1 to 127. With a sweep of 1024 cycles those even tags
  // are taken one every eight cycles, in step with the sweep, so that they
  // come due in one pass, one every eight cycles. From the first error
  // response on, the odd tags are taken one every seven cycles, so that
  // these reads catch up with the sweep and some of them take the neighbour
  // of a tag that the sweep is about to time out. The partner answers each
  // even tag one cycle after four sweeps from its NREAD.
  task automatic overdue_responses();
    string     name = "overdue responses";
    rio_packet by_tag[256];
    int        order[$];
    int        first;
    int        errors_before;
    int        waited = 0;

    // Every tag taken once, and freed in the order wanted. A tag freed now
    // joins the back, behind the tags not yet taken.
    for (int tag = 0; tag < 128; tag += 2)
      order.push_back(tag);
    for (int tag = 1; tag < 128; tag += 2)
      order.push_back(tag);
    for (int tag = 128; tag < 256; tag++)
      order.push_back(tag);
    clear_response_counters();
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_003F);
    partner_responds = 0;
    fork
      for (int i = 0; i < 256; i++) begin
        while (u_router.queued() > 4)
          @(posedge clk_mesh);
        mesh_read_on(0, 1);
      end
      while (order.size() != 0 && waited < 8000) begin
        while (held_reads.size() != 0) begin
          rio_packet held = held_reads.pop_front();
          by_tag[int'(held.tid())] = held;
        end
        while (order.size() != 0 && by_tag[order[0]] != null)
          respond_to(by_tag[order.pop_front()]);
        @(posedge clk_link);
        waited++;
      end
    join
    partner_responds = 1;
    if (order.size() != 0)
      report($sformatf("%s: %0d of 256 tags not issued", name, order.size()));
    drain(20000, name);

    // Even tags in step with the sweep, once the step of 64 cycles has ended
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_0003);
    link_cycles(80);
    first = u_board.reads.size();
    errors_before = u_board.count_error_responses;
    even_tags_overdue = 1;
    for (int i = 0; i < 64; i++) begin
      mesh_read_on(i % 3, 1);
      link_cycles(8);
    end

    // Odd tags from the first timeout on
    waited = 0;
    while (u_board.count_error_responses == errors_before && waited < 6000) begin
      @(posedge clk_link);
      waited++;
    end
    if (u_board.count_error_responses == errors_before)
      report($sformatf("%s: no timeout within 6000 cycles of the even tags", name));
    for (int i = 0; i < 64; i++) begin
      mesh_read_on(i % 3, 1);
      link_cycles(7);
    end
    mesh_sent(8000);
    waited = 0;
    while (overdue_reads.size() != 0 && waited < 6000) begin
      @(posedge clk_link);
      waited++;
    end
    even_tags_overdue = 0;
    drain(20000, name);

    for (int i = first; i < u_board.reads.size(); i++)
      if (u_board.reads[i].tag % 2 == 0 && !u_board.reads[i].error_status)
        report($sformatf("%s: read with tag %0d got no error response", name, u_board.reads[i].tag));
    expect_response_counters(name, 64, 64, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Responses held back
  // ---------------------------------------------------------------------------
  task automatic clear_response_counters();
    u_apb.write(REG_CNT_RX_DROP, 32'h0);
    u_apb.write(REG_CNT_TIMEOUT, 32'h0);
    u_apb.write(REG_CNT_UNEXPECTED, 32'h0);
  endtask

  task automatic expect_response_counters(input string name, input int rx_drop, input int timeout,
                                          input int unexpected);
    logic [31:0] drops;
    logic [31:0] timeouts;
    logic [31:0] unexpected_count;
    read_register(REG_CNT_RX_DROP, drops);
    read_register(REG_CNT_TIMEOUT, timeouts);
    read_register(REG_CNT_UNEXPECTED, unexpected_count);
    if (int'(drops) != rx_drop || int'(timeouts) != timeout || int'(unexpected_count) != unexpected)
      report($sformatf("%s: CNT_RX_DROP %0d, CNT_TIMEOUT %0d, CNT_UNEXPECTED %0d, expected %0d, %0d, %0d",
                       name, drops, timeouts, unexpected_count, rx_drop, timeout, unexpected));
    clear_response_counters();
  endtask

  task automatic next_held_read(input string name, output rio_packet nread);
    int waited = 0;
    while (held_reads.size() == 0 && waited < 2000) begin
      @(posedge clk_link);
      waited++;
    end
    nread = held_reads.size() != 0 ? held_reads.pop_front() : null;
    if (nread == null)
      report($sformatf("%s: no NREAD", name));
  endtask

  // The router holds the credits of VC 1 while the partner sends the given
  // number of 256-byte priority 1 NWRITEs and then a RESPONSE, which waits
  // behind them in inbound region 1. Each write must be accepted before the
  // next packet is sent, so that a full region refuses the RESPONSE and
  // never a write.
  task automatic response_behind_writes(input string name, input int writes, input rio_packet response);
    int waited = 0;
    int retries = u_partner.count_retry_received;
    u_router.credit_allow[1] = 0;
    for (int i = 0; i < writes; i++) begin
      partner_write(1, 32);
      while (u_partner.queued() != 0 && waited < 2000) begin
        @(posedge clk_link);
        waited++;
      end
    end
    if (u_partner.count_retry_received != retries || u_partner.queued() != 0)
      report($sformatf("%s: region 1 full before the response", name));
    u_partner.send(response);
  endtask

  // Every held NREAD is answered but the first one with the given tag
  function automatic void answer_held_reads(input logic [7:0] tag, inout rio_packet reuse);
    while (held_reads.size() != 0) begin
      rio_packet held = held_reads.pop_front();
      if (held.tid() == tag && reuse == null)
        reuse = held;
      else
        respond_to(held);
    end
  endfunction

  // Read A times out and its tag turns stale. Its late RESPONSE then waits
  // behind stalled writes on VC 1: after one write in inbound region 1, or
  // after three, which leave the region too full to store another packet.
  // Eight sweeps later reads on VC 2 cycle through the pool until one, read
  // B, takes the stale tag again, and B is answered only after VC 1 has
  // moved. B must get its own data, and the late RESPONSE must be dropped
  // and counted as one for a stale tag.
  task automatic late_response_case(input string name, input int writes);
    rio_packet  nread;
    rio_packet  reuse = null;
    int         first = u_board.reads.size();
    int         retries;
    int         sent = 0;
    int         waited = 0;
    logic [7:0] tag;

    partner_responds = 0;
    mesh_read_on(0, 2);
    next_held_read(name, nread);
    if (nread == null)
      return;
    tag = nread.tid();
    while (!u_board.reads[first].answered && waited < 3000) begin
      @(posedge clk_link);
      waited++;
    end
    if (!u_board.reads[first].error_status)
      report($sformatf("%s: no error response for tag %0d after its timeout", name, tag));
    link_cycles(20);

    retries = u_partner.count_retry_received;
    response_behind_writes(name, writes, response_for(nread));
    link_cycles(2048);
    $display("INFO %s: packet-retry %0d times while VC 1 was held", name,
             u_partner.count_retry_received - retries);

    // Reads until the stale tag is issued again, four at a time. Once VC 1
    // moves, B is answered as soon as the writes have reached the mesh, well
    // before its own timeout.
    waited = 0;
    while (reuse == null && (sent < 300 || u_board.open_reads() != 0) && waited < 20000) begin
      answer_held_reads(tag, reuse);
      if (reuse == null && sent < 300 && u_board.open_reads() < 4) begin
        mesh_read_on(2, 1);
        sent++;
      end
      @(posedge clk_link);
      waited++;
    end
    if (reuse == null)
      $display("INFO %s: tag %0d not issued again in %0d reads", name, tag, sent);
    else
      $display("INFO %s: tag %0d issued again to read %0d", name, tag, sent);

    u_router.credit_allow[1] = -1;
    waited = 0;
    while (u_board.open_in() != 0 && waited < 600) begin
      answer_held_reads(tag, reuse);
      @(posedge clk_link);
      waited++;
    end
    repeat (100) begin
      answer_held_reads(tag, reuse);
      @(posedge clk_link);
    end
    partner_responds = 1;
    answer_held_reads(tag, reuse);
    if (reuse != null)
      respond_to(reuse);
    drain(20000, name);
    for (int i = first + 1; i < u_board.reads.size(); i++)
      if (u_board.reads[i].tag == int'(tag) && u_board.reads[i].error_status)
        report($sformatf("%s: read B with tag %0d got an error response", name, tag));
    expect_response_counters(name, 1, 1, 0);
  endtask

  // A RESPONSE accepted long before its tag's timeout waits behind a stalled
  // write in inbound region 1 for more than four sweeps. Its read must get
  // the data and not an error response.
  task automatic timely_response_case(input string name);
    rio_packet nread;
    int        index = u_board.reads.size();
    longint    issued;
    int        waited = 0;

    partner_responds = 0;
    mesh_read_on(0, 2);
    next_held_read(name, nread);
    if (nread == null)
      return;
    issued = u_partner.cycle;
    response_behind_writes(name, 1, response_for(nread));
    while (u_partner.queued() != 0 && waited < 2000) begin
      @(posedge clk_link);
      waited++;
    end
    $display("INFO %s: RESPONSE accepted %0d cycles after its NREAD", name, u_partner.cycle - issued);
    if (u_partner.queued() != 0 || u_partner.cycle - issued > 600)
      report($sformatf("%s: RESPONSE not accepted within 600 cycles of its NREAD", name));
    link_cycles(2500);
    u_router.credit_allow[1] = -1;
    partner_responds = 1;
    drain(20000, name);
    if (u_board.reads[index].error_status)
      report($sformatf("%s: read with tag %0d got an error response after its RESPONSE was accepted",
                       name, nread.tid()));
    expect_response_counters(name, 0, 0, 0);
  endtask

  // Reads on VC 0 are answered at once until one takes the given tag. That
  // read's RESPONSE is accepted and then waits behind a stalled write for
  // more than five sweeps of 256 cycles. Its read must get the data, and no
  // counter may move.
  task automatic held_tag_case(input string name, input logic [7:0] tag);
    rio_packet nread = null;
    int        first = u_board.reads.size();
    int        index = -1;
    int        sent = 0;
    int        waited = 0;
    longint    issued;

    partner_responds = 0;
    while (nread == null && sent < 300 && waited < 20000) begin
      answer_held_reads(tag, nread);
      if (nread == null && u_board.open_reads() < 4) begin
        mesh_read_on(0, 1);
        sent++;
      end
      @(posedge clk_link);
      waited++;
    end
    if (nread == null) begin
      report($sformatf("%s: tag %0d not issued in %0d reads", name, tag, sent));
      partner_responds = 1;
      drain(20000, name);
      return;
    end
    issued = u_partner.cycle;
    $display("INFO %s: tag %0d issued to read %0d", name, tag, sent);

    // Other reads answered before VC 1 stalls
    waited = 0;
    while (u_board.open_reads() > 1 && waited < 2000) begin
      answer_held_reads(tag, nread);
      @(posedge clk_link);
      waited++;
    end
    for (int i = first; i < u_board.reads.size(); i++)
      if (u_board.reads[i].tag == int'(tag) && !u_board.reads[i].answered)
        index = i;

    response_behind_writes(name, 1, response_for(nread));
    waited = 0;
    while (u_partner.queued() != 0 && waited < 2000) begin
      @(posedge clk_link);
      waited++;
    end
    if (u_partner.queued() != 0 || u_partner.cycle - issued > 600)
      report($sformatf("%s: RESPONSE not accepted within 600 cycles of its NREAD", name));
    link_cycles(1400);
    u_router.credit_allow[1] = -1;
    partner_responds = 1;
    drain(20000, name);
    if (index < 0)
      report($sformatf("%s: no read seen with tag %0d", name, tag));
    else if (!u_board.reads[index].answered || u_board.reads[index].error_status)
      report($sformatf("%s: read with tag %0d got no data after its RESPONSE was accepted", name, tag));
    expect_response_counters(name, 0, 0, 0);
  endtask

  // A RESPONSE with status ERROR and the given ttype and payload answers a
  // four-doubleword read on VC vc. The error response must follow at once.
  task automatic error_status_case(input int vc, input int ttype, input int doublewords);
    string     name = $sformatf("status ERROR, ttype %0d, %0d doublewords", ttype, doublewords);
    rio_packet nread;
    int        index = u_board.reads.size();
    longint    sent_at;

    partner_responds = 0;
    mesh_read_on(vc, 4);
    next_held_read(name, nread);
    if (nread == null)
      return;
    u_partner.send(rio_response(vc + 1, nread.bytes[3], nread.bytes[2], nread.tid(), ttype, 7,
                                {nread.address()[31:3], 3'b000}, doublewords, u_board.partner_salt));
    sent_at = u_partner.cycle;
    while (!u_board.reads[index].answered && u_partner.cycle - sent_at < 600)
      @(posedge clk_link);
    if (!u_board.reads[index].answered)
      report($sformatf("%s: no error response within 600 cycles", name));
    else if (!u_board.reads[index].error_status)
      report($sformatf("%s: read response with data", name));
    else
      $display("INFO %s: error response %0d cycles after the RESPONSE was sent", name,
               u_partner.cycle - sent_at);
    partner_responds = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic for the reset runs
  // ---------------------------------------------------------------------------
  bit background = 0;

  task automatic background_traffic();
    while (background) begin
      if (u_router.queued() < 3)
        mesh_traffic(1, 32);
      if (u_partner.queued() < 3)
        partner_traffic(1, 32);
      @(posedge clk_link);
    end
  endtask

  // An APB write, a mesh packet and a partner packet right after a reset.
  // The write either takes effect or ends with pslverr and none.
  task automatic first_cycle_access(input string name, input logic [31:0] old_value,
                                    input logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    fork
      u_apb.access(1'b1, REG_RESPONSE_TIMEOUT, new_value, 4'hF, data, status);
      mesh_write_on(0, 2);
      partner_write(0, 2);
    join
    read_register(REG_RESPONSE_TIMEOUT, value);
    if (status == 0 && value != new_value)
      report($sformatf("%s: write in the first cycle done but reads %08h", name, value));
    if (status == 1 && value != old_value)
      report($sformatf("%s: write in the first cycle refused but reads %08h", name, value));
    if (status == 2)
      report($sformatf("%s: write in the first cycle cut off", name));
    $display("INFO %s first-cycle write status %0d", name, status);
    if (status != 0)
      u_apb.write(REG_RESPONSE_TIMEOUT, new_value);
  endtask

  task automatic run_reset_link();
    logic [31:0] data;
    int          status;
    int          link_requests;
    longint      released;
    // Tags marked at a link reset get their error responses within a sweep,
    // which RESPONSE_TIMEOUT 3 keeps to 1024 cycles
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_0003);
    u_partner.ack_timeout = 300;
    u_partner.allow_not_accepted = 1;
    background = 1;
    fork
      background_traffic();
    join_none

    for (int phase = 0; phase < 3; phase++) begin
      int waited = 0;
      link_cycles(300);
      // The last phase cuts a 256-byte response on VC 3, slowed by late
      // credits. Background traffic stops first, so the packet open on VC 3
      // at the reset is this response and not a short write.
      if (phase == 2) begin
        background = 0;
        mesh_sent(20000);
        drain(20000, "rst_link_n phase 2");
        u_router.credit_delay_min = 12;
        u_router.credit_delay_max = 40;
        mesh_read_on(2, 32);
      end
      while (waited < 3000 && !(phase == 2 ? u_router.receiving[3] != null
                                           : (u_router.receiving[1] != null || u_router.receiving[2] != null
                                              || u_router.receiving[3] != null))) begin
        @(posedge clk_link);
        waited++;
      end
      @(posedge clk_link);
      #(0.7 + 3.9 * phase);
      if (phase == 2 && u_router.receiving[3] == null)
        report("no response under way on VC 3 at rst_link_n");
      rst_link_n = 1'b0;
      u_board.link_reset();
      u_router.credit_delay_min = 1;
      u_router.credit_delay_max = 3;
      u_partner.start_link_check();
      link_requests = u_partner.count_link_requests_seen;
      fork
        u_apb.access(1'b0, REG_ID, 32'h0, 4'h0, data, status);
        link_cycles(16);
      join
      if (status != 1)
        report($sformatf("APB read during rst_link_n ended with status %0d", status));
      #(1.1 + 2.7 * phase);
      rst_link_n = 1'b1;
      released = u_partner.cycle;
      first_cycle_access($sformatf("rst_link_n phase %0d", phase), 32'h0000_03FF, 32'h0000_0003);
      // The first link-request follows the release by ACK_TIMEOUT x 16 cycles
      while (u_partner.count_link_requests_seen == link_requests && u_partner.cycle - released < 4300)
        @(posedge clk_link);
      $display("INFO link-request %0d cycles after the release of rst_link_n", u_partner.cycle - released);
      if (u_partner.count_link_requests_seen == link_requests)
        report("no link-request within 4300 cycles of the release of rst_link_n");
      else if (u_partner.cycle - released < 4076)
        report($sformatf("link-request %0d cycles after the release of rst_link_n, before ACK_TIMEOUT x 16",
                         u_partner.cycle - released));
    end
    drain(30000, "rst_link_n");
    if (u_board.closure_allowed[3])
      report("VC 3 left open after rst_link_n");
    foreach (u_board.reads[i])
      if (u_board.reads[i].cut && !u_board.reads[i].answered)
        report($sformatf("read on VC %0d with tag %0d got no error response after rst_link_n cut its data",
                         u_board.reads[i].vc, u_board.reads[i].tag));
    $display("INFO closed VCs %0d, responses cut %0d, packets lost %0d, error responses %0d",
             u_board.count_closures, u_board.count_cut_responses, u_board.count_lost,
             u_board.count_error_responses);
    if (u_board.count_closures == 0)
      report("no output VC was closed after rst_link_n");
  endtask

  task automatic run_reset_mesh();
    background = 1;
    fork
      background_traffic();
    join_none
    for (int phase = 0; phase < 3; phase++) begin
      int waited = 0;
      link_cycles(300);
      while (waited < 3000 && !((u_router.sending[0] != null || u_router.sending[1] != null)
                                 && (u_router.receiving[0] != null || u_router.receiving[1] != null
                                     || u_router.receiving[2] != null))) begin
        @(posedge clk_mesh);
        waited++;
      end
      #(1.3 + 4.1 * phase);
      rst_mesh_n = 1'b0;
      u_board.mesh_reset();
      repeat (5) @(posedge clk_mesh);
      #(2.1 + 3.3 * phase);
      mesh_write_on(2, 3);
      rst_mesh_n = 1'b1;
      first_cycle_access($sformatf("rst_mesh_n phase %0d", phase), 32'h0000_03FF, 32'h0000_03FF - 32'(phase + 1));
      u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_03FF);
    end
    background = 0;
    drain(30000, "rst_mesh_n");
    $display("INFO packets lost %0d", u_board.count_lost);

    // Both resets together
    close_signature("reset_both");
    reset_both();
  endtask

  // rst_link_n and rst_mesh_n asserted together reset the tag pool, as at
  // power-up (interface.rst sections 5.1 and 8), so the reads that follow
  // must take tags 0 to BOTH_READS - 1 in that order, whatever tag the pool
  // would have offered next. Reads before the reset move the pool's head off
  // tag 0. The bridge and the partner are quiet at the reset.
  localparam int BOTH_READS = 4;

  task automatic reset_both();
    string name = "rst_link_n with rst_mesh_n";
    int    first;
    string taken = "";
    for (int i = 0; i < BOTH_READS; i++)
      mesh_read_on(0, 1);
    drain(4000, $sformatf("%s: reads before the reset", name));
    if (nread_tags.size() == 0) begin
      report($sformatf("%s: no NREAD before the reset", name));
      return;
    end
    $display("INFO %s: tag %0d taken by the last NREAD before the reset", name,
             nread_tags[nread_tags.size() - 1]);

    @(posedge clk_link);
    #1.7;
    rst_link_n = 1'b0;
    rst_mesh_n = 1'b0;
    u_board.set_sweep(sweep_of(RESPONSE_TIMEOUT_RESET));
    u_partner.start_link_check();
    link_cycles(20);
    #3.1 rst_mesh_n = 1'b1;
    #2.2 rst_link_n = 1'b1;
    // Receive columns count from the seventh clk_link edge after the release
    link_cycles(8);
    u_partner.restart_link();
    link_ready(2000);
    bridge_link_ready(6000);

    first = nread_tags.size();
    for (int i = 0; i < BOTH_READS; i++)
      mesh_read_on(0, 1);
    drain(4000, $sformatf("%s: reads after the reset", name));
    if (nread_tags.size() != first + BOTH_READS) begin
      report($sformatf("%s: %0d NREADs for %0d reads after the reset", name, nread_tags.size() - first,
                       BOTH_READS));
      return;
    end
    for (int i = 0; i < BOTH_READS; i++) begin
      taken = {taken, $sformatf(" %0d", nread_tags[first + i])};
      if (nread_tags[first + i] != i)
        report($sformatf("%s: read %0d after the reset took tag %0d, expected %0d", name, i,
                         nread_tags[first + i], i));
    end
    $display("INFO %s: tags after the reset%s", name, taken);
  endtask

  // The interrupt register leaves reset at the second clk_apb edge after
  // rst_apb_n rises, through its two-flop synchronizer, and loads no sooner
  // than the edge after. irq must therefore be low at the first three edges,
  // although an enabled event is set all along.
  task automatic irq_low_after_release(input int phase);
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk_apb);
      if (irq !== 1'b0)
        report($sformatf("irq high at clk_apb edge %0d after rst_apb_n rose (phase %0d)", count, phase));
    end
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    int          status;
    mesh_packet  packet;
    background = 1;
    fork
      background_traffic();
    join_none

    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_2222);
    u_apb.write(REG_IRQ_ENABLE, 32'h0000_0001);
    packet = make_mesh_write(0, 1);
    packet.flits[$] = packet.flits[$] ^ 64'h4;
    u_router.send(packet);
    repeat (40) @(posedge clk_apb);
    if (irq !== 1'b1)
      report("irq low with an enabled event set");

    for (int phase = 0; phase < 2; phase++) begin
      fork
        u_apb.access(1'b1, REG_IRQ_ENABLE, 32'h0000_0003, 4'hF, data, status);
        begin
          wait (apb_psel);
          @(posedge clk_apb);
          #(3.0 + 9.0 * phase);
          rst_apb_n = 1'b0;
        end
      join
      repeat (3) @(posedge clk_apb);
      if (irq !== 1'b0)
        report("irq high during rst_apb_n");
      repeat (2) @(posedge clk_apb);
      #(7.0 + 5.0 * phase);
      rst_apb_n = 1'b1;
      fork
        irq_low_after_release(phase);
      join_none
      u_apb.access(1'b0, REG_RESPONSE_TIMEOUT, 32'h0, 4'h0, data, status);
      if (status == 0 && data != 32'h0000_2222)
        report($sformatf("RESPONSE_TIMEOUT reads %08h after rst_apb_n", data));
      if (status == 2)
        report("read in the first cycle after rst_apb_n cut off");
      $display("INFO rst_apb_n phase %0d first-cycle read status %0d", phase, status);
      u_apb.read(REG_IRQ_ENABLE, data);
      if (data != 32'h1 && data != 32'h3)
        report($sformatf("IRQ_ENABLE reads %08h after a write cut by rst_apb_n", data));
      repeat (20) @(posedge clk_apb);
      if (irq !== 1'b1)
        report("irq not restored after rst_apb_n");
      u_apb.write(REG_IRQ_ENABLE, 32'h0000_0001);
    end
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_3333);
    expect_register(REG_RESPONSE_TIMEOUT, 32'h0000_3333, "RESPONSE_TIMEOUT");
    background = 0;
    drain(20000, "rst_apb_n");
    expect_register(REG_CNT_MESH_CRC, 32'h1, "CNT_MESH_CRC");
  endtask

  // ---------------------------------------------------------------------------
  task automatic run_csr();
    logic [31:0] value;
    logic [31:0] previous;
    bit          kept_seen;
    int          baseline;
    mesh_packet  packet;

    // Reset values
    expect_register(REG_ID, 32'h5210_0100, "ID");
    expect_register(REG_CTRL, 32'h0000_0001, "CTRL");
    expect_register(REG_DEVICE_ID, 32'h0000_1001, "DEVICE_ID");
    expect_register(REG_RESPONSE_TIMEOUT, 32'h0000_03FF, "RESPONSE_TIMEOUT");
    expect_register(REG_ACK_TIMEOUT, 32'h0000_0100, "ACK_TIMEOUT");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (logic [11:0] address = REG_CNT_MESH_CRC; address <= REG_CNT_RX_PACKETS; address += 12'h4)
      expect_register(address, 32'h0, $sformatf("counter %03h", address));
    u_apb.expect_read(REG_STATUS, 32'h0000_FFFF, 32'h0000_8080, "STATUS");

    // Unlisted addresses and read-only registers
    for (int i = 0; i < 4; i++) begin
      logic [11:0] unlisted[4] = '{12'h048, 12'h0FC, 12'h800, 12'hFFC};
      u_apb.write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted %03h", unlisted[i]));
    end
    u_apb.write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h5210_0100, "ID after a write");
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_STATUS, 32'h0000_FFFF, 32'h0000_8080, "STATUS after a write");

    // Read-write registers and byte strobes
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'hFFFF_5A5A);
    u_apb.expect_read(REG_RESPONSE_TIMEOUT, 32'h0000_FFFF, 32'h0000_5A5A, "RESPONSE_TIMEOUT");
    u_apb.write(REG_ACK_TIMEOUT, 32'h0000_A5A5);
    u_apb.expect_read(REG_ACK_TIMEOUT, 32'h0000_FFFF, 32'h0000_A5A5, "ACK_TIMEOUT");
    u_apb.write(REG_IRQ_ENABLE, 32'h0000_00FF);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0000_00FF, 32'h0000_00FF, "IRQ_ENABLE");
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    begin
      int status;
      u_apb.access(1'b1, REG_DEVICE_ID, 32'h0000_AA33, 4'b0001, value, status);
      u_apb.expect_read(REG_DEVICE_ID, 32'h0000_FFFF, 32'h0000_1033, "DEVICE_ID after a byte write");
      u_apb.access(1'b1, REG_DEVICE_ID, 32'h0000_23EE, 4'b0010, value, status);
      u_apb.expect_read(REG_DEVICE_ID, 32'h0000_FFFF, 32'h0000_2333, "DEVICE_ID after a byte write");
    end
    u_apb.write(REG_RESPONSE_TIMEOUT, 32'h0000_03FF);
    u_apb.write(REG_ACK_TIMEOUT, 32'h0000_0100);

    // DEVICE_ID and the node take effect in both directions
    u_board.device_id = 8'h33;
    u_board.node_id = 8'h23;
    mesh_write_on(0, 2);
    mesh_read_on(1, 2);
    partner_write(1, 3);
    partner_read(2, 1);
    begin
      rio_packet rio = rio_nwrite(0, DEVICE_ID_RESET, 8'h44, take_address(), 1, 8'h51, write_code(1));
      rio.expect_drop = 1;
      send_partner(rio);
    end
    drain(6000, "DEVICE_ID");
    u_apb.write(REG_DEVICE_ID, 32'h0000_1001);
    u_board.device_id = DEVICE_ID_RESET;
    u_board.node_id = NODE_ID_RESET;
    u_apb.expect_read(REG_IRQ_STATUS, 32'hFF, 32'h08, "IRQ_STATUS after an inbound drop");
    u_apb.write(REG_IRQ_STATUS, 32'hFF);
    expect_register(REG_CNT_RX_DROP, 32'h1, "CNT_RX_DROP");
    u_apb.write(REG_CNT_RX_DROP, 32'h0);
    expect_register(REG_CNT_RX_DROP, 32'h0, "CNT_RX_DROP after a write");

    // Counters clear on any write, IRQ_STATUS clears by writing 1
    for (int i = 0; i < 2; i++) begin
      packet = make_mesh_write(i, 1);
      packet.flits[$] = packet.flits[$] ^ 64'h2;
      u_router.send(packet);
    end
    mesh_sent(2000);
    link_cycles(40);
    expect_register(REG_CNT_MESH_CRC, 32'h2, "CNT_MESH_CRC");
    u_apb.write(REG_CNT_MESH_CRC, 32'h1234_5678);
    expect_register(REG_CNT_MESH_CRC, 32'h0, "CNT_MESH_CRC after a write");
    u_apb.expect_read(REG_IRQ_STATUS, 32'hFF, 32'h01, "IRQ_STATUS");
    u_apb.write(REG_IRQ_STATUS, 32'h0000_00FE);
    u_apb.expect_read(REG_IRQ_STATUS, 32'hFF, 32'h01, "IRQ_STATUS after writing 0 to bit 0");
    if (irq !== 1'b0)
      report("irq high with IRQ_ENABLE clear");
    u_apb.write(REG_IRQ_ENABLE, 32'h0000_0001);
    repeat (6) @(posedge clk_apb);
    if (irq !== 1'b1)
      report("irq low with an enabled event set");
    u_apb.write(REG_IRQ_STATUS, 32'h0000_0001);
    u_apb.expect_read(REG_IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS after writing 1");
    repeat (6) @(posedge clk_apb);
    if (irq !== 1'b0)
      report("irq high after its event was cleared");

    // Clear and event close together. Each trial starts at the same phase of
    // all three clocks (they share a 600 ns period), and the event moves one
    // mesh cycle later per trial. The counter, holding one event, never reads
    // 2, and once an event comes after the clear it stays so.
    previous = 0;
    kept_seen = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int status;
      packet = make_mesh_write(0, 1);
      packet.flits[$] = packet.flits[$] ^ 64'h2;
      u_router.send(packet);
      mesh_sent(2000);
      link_cycles(30);
      packet = make_mesh_write(0, 1);
      packet.flits[$] = packet.flits[$] ^ 64'h2;
      #(600.0 - ($realtime - 600.0 * $floor($realtime / 600.0)));
      fork
        begin
          #200.0;
          u_apb.access(1'b1, REG_CNT_MESH_CRC, 32'h0, 4'hF, value, status);
        end
        begin
          #(12.5 * offset);
          u_router.send(packet);
        end
      join
      u_apb.write(REG_IRQ_STATUS, 32'h0000_0001);
      mesh_sent(2000);
      link_cycles(30);
      read_register(REG_CNT_MESH_CRC, value);
      if (value > 1)
        report($sformatf("CNT_MESH_CRC reads %0d after a clear beside an event (offset %0d)", value, offset));
      if (value == 0 && kept_seen)
        report($sformatf("clear at offset %0d lost an event that came after it", offset));
      if (value == 1)
        kept_seen = 1;
      previous = previous + value;
      u_apb.write(REG_CNT_MESH_CRC, 32'h0);
    end
    $display("INFO clears that kept the event %0d of 24", previous);
    u_apb.write(REG_IRQ_STATUS, 32'hFF);
    u_apb.write(REG_IRQ_ENABLE, 32'h0);

    // Link enable and pcs_link_up
    u_apb.write(REG_CTRL, 32'h0);
    baseline = u_partner.count_bridge_packets;
    mesh_write_on(2, 4);
    link_cycles(400);
    if (u_partner.count_bridge_packets != baseline)
      report("packet started with link enable 0");
    u_apb.expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL");
    u_apb.write(REG_CTRL, 32'h1);
    drain(4000, "link enable");
    u_partner.link_up = 0;
    link_cycles(20);
    u_apb.expect_read(REG_STATUS, 32'h0000_8000, 32'h0, "STATUS with the link down");
    mesh_write_on(1, 3);
    link_cycles(100);
    u_partner.link_up = 1;
    u_partner.link_start();
    link_ready(2000);
    bridge_link_ready(200);
    drain(4000, "link up");
    u_apb.expect_read(REG_STATUS, 32'h0000_8080, 32'h0000_8080, "STATUS after link-up");
  endtask

  // ---------------------------------------------------------------------------
  // Buffer counts
  // ---------------------------------------------------------------------------
  // Priority 3 packets are mesh responses to partner reads of priority 2
  task automatic every_priority(input int each, input int largest);
    for (int i = 0; i < each; i++) begin
      for (int vc = 0; vc < 3; vc++)
        mesh_write_on(vc, random.range(1, largest));
      partner_read(2, random.range(1, largest));
    end
  endtask

  function automatic int low_starts();
    return u_partner.starts_by_prio[0] + u_partner.starts_by_prio[1] + u_partner.starts_by_prio[2];
  endfunction

  task automatic run_eco_counts();
    int counts[5] = '{0, 1, 2, 3, 8};
    foreach (counts[k]) begin
      int low;
      int top;
      u_partner.fixed_count = counts[k];
      link_cycles(100);
      low = low_starts();
      top = u_partner.starts_by_prio[3];
      every_priority(3, 8);
      link_cycles(1500);
      low = low_starts() - low;
      top = u_partner.starts_by_prio[3] - top;
      $display("INFO count %0d: %0d packets of priorities 0 to 2 and %0d of priority 3 started",
               counts[k], low, top);
      if (counts[k] < 3 && low != 0)
        report($sformatf("count %0d: %0d packets of priorities 0 to 2 started", counts[k], low));
      if (counts[k] == 0 && top != 0)
        report($sformatf("count 0: %0d packets of priority 3 started", top));
      if (counts[k] >= 1 && top < 3)
        report($sformatf("count %0d: %0d of 3 priority 3 packets started", counts[k], top));
      if (counts[k] >= 3 && low < 9)
        report($sformatf("count %0d: %0d of 9 packets of priorities 0 to 2 started", counts[k], low));
      u_partner.fixed_count = 8;
      drain(8000, $sformatf("count %0d", counts[k]));
    end
    refused_under_count();
    accepted_behind_replay(7);
    accepted_behind_replay(8);
    for (int prio = 0; prio < 4; prio++)
      retry_below_count(prio);
  endtask

  function automatic int all_starts();
    return low_starts() + u_partner.starts_by_prio[3];
  endfunction

  // A packet started at a count of 8 is retried once the count is one below
  // what its priority needs. Nothing of a higher priority waits, so only the
  // count in the blocked_above term of that priority keeps the replay from
  // starting in the retry's own cycle.
  task automatic retry_below_count(input int prio);
    int    needed = prio == 3 ? 1 : 3;
    string name = $sformatf("priority %0d retried at a count of %0d", prio, needed - 1);
    int    started;

    u_partner.fixed_count = 8;
    u_partner.hold_decisions = 1;
    if (prio == 3)
      partner_read(2, 4);
    else
      mesh_write_on(prio, 4);
    wait_pending(1, name);
    u_partner.fixed_count = needed - 1;
    link_cycles(100);

    started = all_starts();
    u_partner.retry_oldest();
    u_partner.hold_decisions = 0;
    link_cycles(500);
    if (all_starts() != started)
      report($sformatf("%s: %0d replays started", name, all_starts() - started));

    u_partner.fixed_count = needed;
    drain(4000, name);
    if (all_starts() != started + 1)
      report($sformatf("%s: %0d replays started at a count of %0d, expected 1", name,
                       all_starts() - started, needed));
  endtask

  // The partner's bad packet is refused while the bridge sends a stream, so
  // the packet-not-accepted and the link-response that follow ride in
  // delimiters, with stype0 bit 1 inside their CRC-5. The error counter must
  // then survive a write to another register and clear on its own write.
  task automatic refused_under_count();
    rio_packet rio;
    int        refusals = u_partner.count_not_accepted_received;
    int        replies = u_partner.count_delimited_replies;

    u_partner.allow_not_accepted = 1;
    for (int i = 0; i < 10; i++)
      mesh_write_on(i % 3, 16 + i);
    while (!(u_partner.framing && u_partner.frame_bytes.size() >= 16))
      @(posedge clk_link);
    rio = rio_nwrite(0, u_board.device_id, 8'h21, take_address(), 4, 8'h51, write_code(4));
    rio.corrupt_once = 1;
    send_partner(rio);
    partner_write(1, 2);
    drain(6000, "bad CRC-16 under a count");

    // Packet-not-accepted in the restart-from-retry symbol
    mesh_write_on(0, 32);
    while (!(u_partner.framing && u_partner.frame_bytes.size() >= 32))
      @(posedge clk_link);
    partner_write(1, 1);
    rio = rio_nwrite(1, u_board.device_id, 8'h22, take_address(), 1, 8'h51, write_code(1));
    rio.corrupt_once = 1;
    send_partner(rio);
    u_partner.retry_current_at = 50;
    drain(6000, "packet-not-accepted beside a packet-retry under a count");
    u_partner.retry_current_at = -1;
    u_partner.allow_not_accepted = 0;
    $display("INFO packet-not-accepted and link-response in delimiters %0d",
             u_partner.count_delimited_replies - replies);
    if (u_partner.count_not_accepted_received != refusals + 2)
      report($sformatf("%0d packet-not-accepted for two bad packets under a count",
                       u_partner.count_not_accepted_received - refusals));
    if (u_partner.count_delimited_replies == replies)
      report("no packet-not-accepted or link-response rode in a delimiter");

    // Counter clear by its own word only
    expect_register(REG_CNT_RX_ERROR, 32'h2, "CNT_RX_ERROR after two bad packets");
    u_apb.write(REG_IRQ_STATUS, 32'h0000_00FF);
    u_apb.write(REG_CNT_RX_DROP, 32'hFFFF_FFFF);
    u_apb.write(REG_CNT_TX_RETRY, 32'hFFFF_FFFF);
    expect_register(REG_CNT_RX_ERROR, 32'h2, "CNT_RX_ERROR after writes to other registers");
    u_apb.write(REG_CNT_RX_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_CNT_RX_ERROR, 32'h0, "CNT_RX_ERROR after its own write");
  endtask

  // The first priority 3 packet takes the only buffer, which the partner
  // keeps, so the count falls to zero with the second waiting. With no
  // periodic status the count is never lifted, so that wait is checked too.
  task automatic run_eco_zero();
    int first;
    u_partner.buffers = 1;
    link_cycles(100);
    u_partner.hold_buffers = 1;
    first = u_partner.starts_by_prio[3];
    partner_read(2, 4);
    partner_read(2, 4);
    u_partner.status_period = 1_000_000;
    link_cycles(1500);
    if (u_partner.starts_by_prio[3] - first != 1)
      report($sformatf("%0d priority 3 packets started with one partner buffer held",
                       u_partner.starts_by_prio[3] - first));
    u_partner.hold_buffers = 0;
    link_cycles(1000);
    if (u_partner.starts_by_prio[3] - first != 1)
      report($sformatf("%0d priority 3 packets started before a symbol lifted the count",
                       u_partner.starts_by_prio[3] - first));
    u_partner.status_period = 16;
    drain(4000, "count at zero");
    if (u_partner.starts_by_prio[3] - first != 2)
      report($sformatf("%0d priority 3 packets started after the count was lifted",
                       u_partner.starts_by_prio[3] - first));
  endtask

  // A status symbol sent while a packet is on its way still counts that
  // buffer as free, so the next short packet can reach a partner that has
  // none and is retried
  task automatic run_eco_stale();
    u_partner.buffers = 1;
    u_partner.drain_delay = 30;
    u_partner.status_period = 1;
    link_cycles(100);
    for (int i = 0; i < 8; i++)
      partner_read(2, 1);
    drain(8000, "stale count");
    $display("INFO overruns %0d, packet-retry sent %0d", u_partner.count_overruns, u_partner.count_retry_sent);
    if (u_partner.count_overruns == 0)
      report("no packet reached the partner without a free buffer");
  endtask

  // The partner turns its count on and off under traffic both ways, with
  // random retries
  task automatic run_eco_switch();
    u_partner.buffers = 6;
    u_partner.drain_delay = 4;
    u_partner.retry_percent = 4;
    u_partner.counting = 0;
    fork
      both_ways(90, 16);
      begin
        for (int i = 0; i < 6; i++) begin
          link_cycles(500);
          u_partner.counting = !u_partner.counting;
          if (u_partner.counting)
            $display("INFO partner counts from cycle %0d", u_partner.cycle);
          else
            $display("INFO partner sends the code from cycle %0d", u_partner.cycle);
        end
      end
    join
    u_partner.counting = 1;
    drain(30000, "code and count");
    u_partner.retry_percent = 0;
    $display("INFO overruns %0d, packet-retry sent %0d", u_partner.count_overruns, u_partner.count_retry_sent);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    longint limit_ns = 500_000;
    #0;
    if (test_name == "full" || test_name == "workload")
      limit_ns = 800_000;
    if (test_name == "reset_link" || test_name == "retry" || test_name == "recovery")
      limit_ns = 1_000_000;
    if (test_name == "tags")
      limit_ns = 1_200_000;
    fork
      begin
        #(real'(limit_ns));
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $time);
        $finish;
      end
    join_none

    power_up();
    if (u_partner.counting)
      u_partner.enable_count_check();
    case (test_name)
      "workload":   run_workload();
      "mapping":    run_mapping();
      "retry":      run_retry();
      "replays":    run_replays();
      "errors":     run_errors();
      "recovery":   run_recovery();
      "full":       run_full();
      "tags":       run_tags();
      "reset_link": run_reset_link();
      "reset_mesh": run_reset_mesh();
      "reset_apb":  run_reset_apb();
      "csr":        run_csr();
      "eco_counts": run_eco_counts();
      "eco_zero":   run_eco_zero();
      "eco_stale":  run_eco_stale();
      "eco_switch": run_eco_switch();
      default:      report($sformatf("unknown run %s", test_name));
    endcase
    if (u_partner.count_check)
      $display("INFO starts checked against the count %0d", u_partner.count_checked_starts);
    $display("INFO starts checked for order %0d, restarts checked %0d, retry latencies judged %0d",
             u_partner.count_order_checked, u_partner.count_restarts_checked, u_partner.count_latency_judged);
    finish_run();
  end

endmodule
