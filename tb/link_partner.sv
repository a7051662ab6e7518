// ============================================================================
// link_partner.sv : RapidIO link partner model at the PCS port
// ============================================================================

`timescale 1ns/1ps

module link_partner
  import bench_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,

  output logic        pcs_link_up,
  output logic        pcs_rx_valid,
  output logic [3:0]  pcs_rx_kind,
  output logic [63:0] pcs_rx_data,
  input  logic        pcs_tx_valid,
  input  logic [3:0]  pcs_tx_kind,
  input  logic [63:0] pcs_tx_data,
  output logic        pcs_tx_ready
);

  localparam int MAX_COLUMNS = 69;
  localparam int WINDOW      = 31;

  // rst_link_n stops the link in two steps after its synchronizer, so the
  // transmitter is judged idle from this edge of the reset on
  localparam int RESET_EDGES = 8;

  typedef enum int {INPUT_NORMAL, INPUT_RETRY_STOPPED, INPUT_ERROR_STOPPED} input_state_t;
  typedef enum int {OUTPUT_INIT, OUTPUT_RUN, OUTPUT_RECOVERY} output_state_t;

  typedef struct {
    logic [2:0]  stype0;
    logic [4:0]  param0;
    logic [4:0]  param1;
    longint      due;
    bit          corrupt;
  } status_symbol_t;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  bit          link_up = 0;
  bit          judge = 0;
  int          ready_period = 0;
  int          ready_low_percent = 0;
  int          ack_delay = 2;
  bit          hold_decisions = 0;
  int          retry_percent = 0;
  int          not_accept_percent = 0;
  int          lose_ack_percent = 0;
  logic [3:0]  retry_priorities = 4'b0000;
  bit          strict_tags = 0;
  bit          allow_not_accepted = 0;
  int          ack_timeout = 400;
  int          idle_percent = 0;
  int          back_to_back_percent = 50;
  int          merge_percent = 50;
  int          response_delay = 0;
  // pcs_tx_ready low in the cycles whose bits are set, bit 0 at the packet-retry
  int          retry_stall_pattern = 0;
  int          stall_shift = 0;

  // Acknowledgements and link-responses held back until the run releases
  // them, and packet-accepted symbols sent with a bad CRC-5
  bit          hold_status = 0;
  int          corrupt_accepts = 0;

  // A packet sent again after a stale link-response may carry an ackID
  // behind the expected one. It is refused as usual, without an error.
  bit          stale_ackids_allowed = 0;
  int          count_stale_ackids = 0;

  // Buffer counts in buf_status, for the ECO revision. With a fixed count the
  // partner reports that value and never runs out of buffers.
  bit          counting = 0;
  int          buffers = 30;
  int          fixed_count = -1;
  int          drain_delay = 2;
  bit          hold_buffers = 0;
  int          status_period = 16;
  bit          count_check = 0;

  // The reference count follows the bridge's count register. A symbol driven
  // in cycle c is in that register after edge c + 2, and a start decided
  // after edge d shows its start-of-packet here at cycle d + 4. Where
  // pcs_tx_ready was low, any decision cycle that the freeze allows is taken.
  localparam int HISTORY      = 64;
  localparam int LOAD_EDGES   = 2;
  localparam int START_EDGES  = 4;
  localparam int FREEZE_SLACK = 8;

  bit          current_holds = 0;
  bit          overrun_ackid[32];
  longint      release_due[$];
  longint      last_status_cycle = 0;
  bit          load_seen  [HISTORY];
  logic [4:0]  load_value [HISTORY];
  bit          load_reset [HISTORY];
  bit          start_seen [HISTORY];
  bit          model_mode [HISTORY];
  int          model_free [HISTORY];
  longint      model_edge = 0;
  longint      model_first = 0;
  longint      sop_decision = -1;
  longint      last_ready_low = -100;
  int          reset_age = 0;

  // One-shot retries at a column of the packet that the bridge is sending
  int          retry_previous_at = -1;
  int          retry_previous_prio = -1;
  int          retry_current_at = -1;
  int          retry_end_count = 0;
  int          retry_end_delay = 0;

  bit          verbose = 0;
  bit          never_stall = 0;
  int          errors = 0;
  bench_random random = new(64'h7063_7370);

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  rio_packet   accepted[$];
  int          retry_figures[$];
  bit          retry_figure_ready_high[$];
  bit          retry_figure_mid_packet[$];
  bit          retry_figure_judged[$];
  int          sop_cycles[$];
  int          sop_columns[$];
  int          max_outstanding = 0;
  int          count_retry_sent = 0;
  int          count_not_accepted_sent = 0;
  int          count_lost_acks = 0;
  int          count_link_requests_seen = 0;
  int          count_retry_received = 0;
  int          count_not_accepted_received = 0;
  int          count_delimited_replies = 0;
  int          count_restart_start_replies = 0;
  longint      restart_reply_cycle = -1;
  int          count_accepted_by_bridge = 0;
  int          count_bridge_packets = 0;
  int          count_recoveries = 0;
  int          count_overruns = 0;
  int          count_checked_starts = 0;
  int          count_latency_judged = 0;
  int          starts_by_prio[4] = '{0, 0, 0, 0};
  longint      cycle = 0;

  function automatic void report(input string text);
    errors++;
    $display("ERROR %0t link: %s", $time, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Start order and restart checks
  // ---------------------------------------------------------------------------
  // The allowances below only narrow what is judged. A new packet counts as
  // waiting 32 cycles after the credit of its tail flit has come back, by
  // which time the converter has long committed it. Retired space and slots
  // count as taken for 64 cycles, twice the walk of the reclaim pointer.
  localparam int COMMIT_ALLOWANCE  = 32;
  localparam int RECLAIM_ALLOWANCE = 64;
  localparam int REGION_WORDS      = 128;
  localparam int SLOTS             = 32;
  localparam int RESERVE_BASE      = 28;
  localparam int RESTART_CYCLES    = 4;
  localparam logic [63:0] ACKID_MASK = 64'h07FF_FFFF_FFFF_FFFF;

  typedef enum int {WINDOW_ACCEPT, WINDOW_RETRY, WINDOW_LOST} window_kind_t;

  typedef struct {
    longint       decision;
    window_kind_t kind;
    logic [4:0]   ackid;
  } window_event_t;

  typedef struct {
    longint decision;
    int     prio;
    int     words;
  } release_t;

  class held_packet;
    int          prio;
    int          columns;
    logic [63:0] head;
    logic [4:0]  ackid;
    bit          first_send;
    bit          ended;

    function int words();
      return (columns + 1) / 2;
    endfunction
  endclass

  bit            order_off = 0;
  bit            order_synced = 0;
  longint        order_synced_at = 0;
  rio_packet     new_expected[4][$];
  int            new_started[4] = '{0, 0, 0, 0};
  int            delivered_by_prio[4] = '{0, 0, 0, 0};
  held_packet    sent_list[$];
  held_packet    waiting[4][$];
  held_packet    sending_entry;
  window_event_t window_events[$];
  release_t      releases[$];
  longint        last_accept_decision = -1;
  longint        start_decision = 0;
  realtime       start_time = 0;
  bit            start_clean = 0;
  realtime       last_edge_time = 0;
  realtime       link_period = 12.0;
  int            count_order_checked = 0;

  bit          link_enabled = 1;
  int          link_enabled_cycles = 0;
  bit          ever_counted = 0;
  logic [63:0] received_head[32];
  bit          received_known[32];
  bit          restart_watch = 0;
  bit          restart_sent = 0;
  longint      restart_retry_cycle = 0;
  longint      restart_first_cycle = 0;
  logic [63:0] restart_head = 64'h0;
  longint      last_rewind_cycle = -100;
  int          count_restarts_checked = 0;

  // Gap inside a packet, judged by the column that follows it
  bit          packet_gap = 0;
  string       packet_gap_what = "";
  longint      packet_gap_cycle = 0;

  // Link-responses to the bridge's link-requests since its last packet. A
  // link-request seen within CROSSING_EDGES of a link-response was decided
  // before that response reached the bridge.
  localparam int CROSSING_EDGES = 5;
  int          answers_unused = 0;
  longint      first_answer_cycle = 0;
  longint      last_answer_cycle = -100;
  bit          repeat_reported = 0;

  // Retry latency of the measurement that waits for its packet's head
  localparam int RETRY_LIMIT = 7;
  bit          latency_pending = 0;
  bit          heads_sent[logic [63:0]];

  initial
    for (int i = 0; i < 32; i++)
      received_known[i] = 0;

  // ---------------------------------------------------------------------------
  // Receiver of the bridge's columns
  // ---------------------------------------------------------------------------
  input_state_t input_state = INPUT_NORMAL;
  logic [4:0]   arrival_ackid = 5'd0;
  logic [4:0]   ack_base = 5'd0;
  bit           framing = 0;
  bit           collecting = 0;
  logic [7:0]   packet_bytes[$];
  int           packet_columns = 0;
  bit           awaiting_link_request = 0;
  bit           awaiting_link_response = 0;
  logic [7:0]   frame_bytes[$];
  logic [4:0]   sop_base = 5'd0;
  int           unretired[string];

  rio_packet    pending[$];
  longint       pending_due[$];

  bit           measuring = 0;
  longint       retry_edge = 0;
  bit           restart_seen = 0;
  bit           sop_after_restart = 0;
  bit           ready_low_in_measure = 0;
  bit           retry_mid_packet = 0;

  logic [7:0]   nread_seen[256];
  logic [31:0]  nread_address[256];
  bit           tag_busy[256];

  status_symbol_t status_queue[$];
  status_symbol_t held_status[$];

  // A packet-retry released after a link-request ended the retry-stopped
  // state may still bring a restart-from-retry
  int           stray_retries = 0;

  initial
    for (int i = 0; i < 256; i++) begin
      nread_seen[i] = 8'h00;
      nread_address[i] = 32'h0;
      tag_busy[i] = 0;
    end

  function automatic void queue_status(input logic [2:0] stype0, input logic [4:0] param0,
                                       input logic [4:0] param1, input int delay);
    status_symbol_t entry;
    entry.stype0 = stype0;
    entry.param0 = param0;
    entry.param1 = param1;
    entry.due = cycle + longint'(delay);
    entry.corrupt = stype0 == S0_ACCEPTED && corrupt_accepts > 0;
    if (entry.corrupt)
      corrupt_accepts--;
    if (hold_status)
      held_status.push_back(entry);
    else
      status_queue.push_back(entry);
  endfunction

  // Held symbols go out in the order in which they were queued
  function automatic void release_status(input int count);
    for (int i = 0; i < count && held_status.size() != 0; i++) begin
      status_symbol_t entry = held_status.pop_front();
      entry.due = cycle;
      if (entry.stype0 == S0_RETRY && input_state != INPUT_RETRY_STOPPED)
        stray_retries++;
      status_queue.push_back(entry);
    end
  endfunction

  // The oldest held symbol of one kind, ahead of any held before it
  function automatic bit release_kind(input logic [2:0] stype0);
    foreach (held_status[i])
      if (held_status[i].stype0 == stype0) begin
        status_symbol_t entry = held_status[i];
        held_status.delete(i);
        entry.due = cycle;
        if (stype0 == S0_RETRY && input_state != INPUT_RETRY_STOPPED)
          stray_retries++;
        status_queue.push_back(entry);
        return 1;
      end
    return 0;
  endfunction

  function automatic int held_of(input logic [2:0] stype0);
    int count = 0;
    foreach (held_status[i])
      if (held_status[i].stype0 == stype0)
        count++;
    return count;
  endfunction

  // A status symbol with a bad CRC-5 that would read as packet-retry
  function automatic void queue_corrupt_retry(input logic [4:0] ackid);
    status_symbol_t entry;
    entry.stype0 = S0_RETRY;
    entry.param0 = ackid;
    entry.param1 = 5'b11111;
    entry.due = cycle;
    entry.corrupt = 1;
    status_queue.push_back(entry);
  endfunction

  function automatic void start_link_check();
    awaiting_link_request = 1;
    collecting = 0;
    framing = 0;
  endfunction

  task automatic take_column(input logic [1:0] kind, input logic [31:0] column);
    case (kind)
      COL_IDLE:
        if (framing)
          note_gap("an idle column");
      COL_DATA: begin
        if (framing) begin
          if (packet_gap) begin
            report($sformatf("%s in cycle %0d inside a packet, before its column %0d", packet_gap_what,
                             packet_gap_cycle, packet_columns + 1));
            packet_gap = 0;
          end
          packet_columns++;
          frame_bytes.push_back(column[31:24]);
          frame_bytes.push_back(column[23:16]);
          frame_bytes.push_back(column[15:8]);
          frame_bytes.push_back(column[7:0]);
          if (frame_bytes.size() == 4 && column[26:24] != 3'b000)
            report($sformatf("byte 0 bits 2:0 of a packet are %b", column[26:24]));
          if (frame_bytes.size() == 4)
            check_start(int'(column[23:22]));
          if (frame_bytes.size() == 4 && restart_watch && restart_sent)
            restart_first_cycle = cycle;
          if (frame_bytes.size() == 8) begin
            logic [63:0] head = {frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3],
                                 frame_bytes[4], frame_bytes[5], frame_bytes[6], frame_bytes[7]};
            order_start(int'(frame_bytes[1][7:6]), head);
            if (restart_watch && restart_sent)
              check_restart(head);
            if (latency_pending)
              judge_latency(head);
            heads_sent[head & ACKID_MASK] = 1;
          end
          if (sending_entry != null && frame_bytes.size() == 4 * sending_entry.columns)
            sending_entry.ended = 1;
        end
        if (collecting) begin
          packet_bytes.push_back(column[31:24]);
          packet_bytes.push_back(column[23:16]);
          packet_bytes.push_back(column[15:8]);
          packet_bytes.push_back(column[7:0]);
          if (packet_bytes.size() == 8) begin
            received_head[packet_bytes[0][7:3]] = {packet_bytes[0], packet_bytes[1], packet_bytes[2],
                                                   packet_bytes[3], packet_bytes[4], packet_bytes[5],
                                                   packet_bytes[6], packet_bytes[7]};
            received_known[packet_bytes[0][7:3]] = 1;
          end
          if (packet_bytes.size() > 4 * MAX_COLUMNS) begin
            report($sformatf("packet longer than %0d columns", MAX_COLUMNS));
            collecting = 0;
          end
          check_triggers();
        end else if (input_state == INPUT_NORMAL && !framing) begin
          report($sformatf("data column %08h outside a packet", column));
        end
        if (measuring && sop_after_restart) begin
          retry_figures.push_back(int'(cycle - 1 - retry_edge));
          retry_figure_ready_high.push_back(!ready_low_in_measure);
          retry_figure_mid_packet.push_back(retry_mid_packet);
          retry_figure_judged.push_back(0);
          latency_pending = !ready_low_in_measure && link_enabled_cycles >= int'(cycle - retry_edge) + 8
                            && !count_held(int'(column[23:22]));
          measuring = 0;
        end
      end
      default: take_symbol(kind, column);
    endcase
  endtask

  task automatic take_symbol(input logic [1:0] kind, input logic [31:0] column);
    logic [2:0] stype0 = stype0_of(column);
    logic [2:0] stype1 = stype1_of(column);
    bit         delimiter = stype1 == S1_SOP || stype1 == S1_EOP || stype1 == S1_STOMP
                            || stype1 == S1_RESTART;
    if (column[31:24] != 8'h00)
      report($sformatf("control column %08h has bits 31:24 set", column));
    if (!symbol_ok(column)) begin
      report($sformatf("control symbol %08h with a bad CRC-5", column));
      return;
    end
    if (verbose)
      $display("%0t link: bridge symbol s0 %b p0 %0d p1 %0d s1 %b cmd %b", $time, stype0,
               param0_of(column), param1_of(column), stype1, cmd_of(column));
    if (delimiter && kind != COL_PD)
      report($sformatf("symbol %08h with stype1 %b sent as SC", column, stype1));
    if (!delimiter && kind != COL_SC)
      report($sformatf("symbol %08h with stype1 %b sent as PD", column, stype1));
    if (delimiter && (stype0 == S0_NOT_ACCEPTED || stype0 == S0_LINK_RESP))
      count_delimited_replies++;
    if (stype1 == S1_RESTART && (stype0 == S0_NOT_ACCEPTED || stype0 == S0_LINK_RESP))
      restart_reply_cycle = cycle;

    // A packet cut off must be cut right after its last column sent
    if (framing && stype1 == S1_NOP)
      note_gap($sformatf("a control column (stype0 %b)", stype0));
    else if (framing && packet_gap && !rio_crc_ok(frame_bytes)
             && (stype1 == S1_STOMP || stype1 == S1_RESTART || stype1 == S1_LINK_REQUEST))
      report($sformatf("%s in cycle %0d inside a packet, before the symbol (stype1 %b) that cut it after %0d columns",
                       packet_gap_what, packet_gap_cycle, stype1, packet_columns));
    if (stype1 != S1_NOP) begin
      packet_gap = 0;
      latency_pending = 0;
    end

    case (stype0)
      S0_ACCEPTED:     bridge_accepted(param0_of(column));
      S0_RETRY:        bridge_retry(param0_of(column));
      S0_NOT_ACCEPTED: bridge_not_accepted(param1_of(column));
      S0_STATUS:       ;
      S0_LINK_RESP:    bridge_link_response(param0_of(column));
      default:         report($sformatf("symbol %08h with reserved stype0", column));
    endcase

    case (stype1)
      S1_SOP: begin
        if (framing)
          framed_end();
        if (collecting)
          end_packet();
        if (awaiting_link_request)
          report("start-of-packet before the link-request that follows a reset or link-up");
        if (awaiting_link_response)
          report("start-of-packet while the bridge waits for a link-response");
        if (!link_up)
          report("start-of-packet while pcs_link_up is low");
        framing = 1;
        packet_columns = 0;
        answers_unused = 0;
        count_bridge_packets++;
        if (restart_reply_cycle == cycle)
          count_restart_start_replies++;
        start_decision = cycle - longint'(START_EDGES);
        start_time = $realtime;
        start_clean = last_ready_low < start_decision - longint'(FREEZE_SLACK);
        sop_cycles.push_back(int'(cycle));
        if (measuring && restart_seen)
          sop_after_restart = 1;
        if (counting)
          current_holds = fixed_count >= 0 || free_buffers() > 0;
        collecting = input_state == INPUT_NORMAL;
        packet_bytes.delete();
        frame_bytes.delete();
        sop_base = ack_base;
        if (count_check) begin
          sop_decision = cycle - longint'(START_EDGES);
          start_seen[int'(sop_decision % HISTORY)] = 1;
        end
      end
      S1_EOP: begin
        if (framing)
          framed_end();
        if (collecting)
          end_packet();
        else if (!framing && input_state == INPUT_NORMAL)
          report("end-of-packet outside a packet");
        framing = 0;
      end
      S1_STOMP: begin
        collecting = 0;
        framing = 0;
      end
      S1_RESTART: begin
        collecting = 0;
        framing = 0;
        if (measuring)
          restart_seen = 1;
        if (restart_watch)
          restart_sent = 1;
        if (input_state == INPUT_RETRY_STOPPED)
          input_state = INPUT_NORMAL;
        else if (stray_retries > 0)
          stray_retries--;
        else
          report("restart-from-retry without a packet-retry");
      end
      S1_LINK_REQUEST: begin
        collecting = 0;
        framing = 0;
        measuring = 0;
        count_link_requests_seen++;
        if (answers_unused >= 2 && !repeat_reported) begin
          report($sformatf("link-request after %0d link-responses and no packet, the first in cycle %0d",
                           answers_unused, first_answer_cycle));
          repeat_reported = 1;
        end
        lose_order();
        restart_watch = 0;
        if (cmd_of(column) != CMD_INPUT_STATUS)
          report($sformatf("link-request with cmd %b", cmd_of(column)));
        awaiting_link_request = 0;
        awaiting_link_response = cycle - last_answer_cycle > longint'(CROSSING_EDGES);
        while (pending.size() != 0) begin
          void'(pending_due.pop_front());
          deliver(pending.pop_front());
        end
        input_state = INPUT_NORMAL;
        queue_status(S0_LINK_RESP, arrival_ackid, 5'b10000, response_delay);
      end
      S1_NOP: ;
      default: report($sformatf("symbol %08h with reserved stype1", column));
    endcase
  endtask

  // The bridge holds at least the packets counted from ack_base. The limit
  // applies to new packets only, and a replay is known by its contents, which
  // the ackID does not change.
  function automatic string fingerprint(input logic [7:0] bytes[$]);
    string text = $sformatf("%0d", bytes.size());
    for (int i = 1; i < bytes.size() && i < 10; i++)
      text = {text, $sformatf("%02h", bytes[i])};
    for (int i = bytes.size() - 4; i < bytes.size(); i++)
      text = {text, $sformatf("%02h", bytes[i])};
    return text;
  endfunction

  function automatic void framed_end();
    logic [4:0] ackid;
    int         prio;
    int         offset;
    string      key;
    if (frame_bytes.size() < 8 || !rio_crc_ok(frame_bytes)) begin
      report($sformatf("start-of-packet in cycle %0d followed by %0d bytes and an end, not a whole packet",
                       sop_cycles[$], frame_bytes.size()));
      return;
    end
    ackid = frame_bytes[0][7:3];
    prio = int'(frame_bytes[1][7:6]);
    offset = int'(5'(ackid - sop_base));
    key = fingerprint(frame_bytes);
    if (offset + 1 > max_outstanding)
      max_outstanding = offset + 1;
    if (!unretired.exists(key) && offset >= 28 + prio)
      report($sformatf("new priority %0d packet started with %0d packets outstanding (ackID %0d, base %0d)",
                       prio, offset, ackid, sop_base));
    unretired[key] = 1;
  endfunction

  task automatic end_packet();
    rio_packet packet = new();
    collecting = 0;
    framing = 0;
    foreach (packet_bytes[i])
      packet.bytes.push_back(packet_bytes[i]);
    packet.prio = int'(packet.bytes.size() >= 2 ? packet.bytes[1][7:6] : 2'd0);
    packet.ackid = int'(packet.bytes.size() >= 1 ? packet.bytes[0][7:3] : 5'd0);
    if (packet.bytes.size() < 8 || !rio_crc_ok(packet.bytes)) begin
      report($sformatf("packet with a bad CRC-16 or length: %s", packet.describe()));
      decide_all_but_last();
      decide_last();
      refuse(5'd4);
      return;
    end
    if (5'(packet.ackid) != arrival_ackid) begin
      if (stale_ackids_allowed)
        count_stale_ackids++;
      else
        report($sformatf("packet with ackID %0d, expected %0d", packet.ackid, arrival_ackid));
      decide_all_but_last();
      decide_last();
      refuse(5'd1);
      return;
    end
    if (packet.ftype() == FTYPE_NREAD)
      check_tag(packet);
    arrival_ackid++;
    overrun_ackid[packet.ackid] = counting && !current_holds;
    pending.push_back(packet);
    pending_due.push_back(cycle + longint'(ack_delay));
    if (retry_end_count > 0) begin
      retry_end_count--;
      decide_all_but_last();
      void'(pending_due.pop_back());
      retry(pending.pop_back(), retry_end_delay);
    end
  endtask

  function automatic void check_tag(input rio_packet packet);
    int tag = int'(packet.tid());
    logic [7:0] size = packet.bytes[4];
    if (nread_seen[tag] != 8'h00 && (nread_address[tag] != packet.address() || nread_seen[tag] != size))
      report($sformatf("tag %0d reused while its NREAD can still be sent", tag));
    if (strict_tags && tag_busy[tag])
      report($sformatf("tag %0d reused before its response", tag));
    nread_seen[tag] = size;
    nread_address[tag] = packet.address();
  endfunction

  function automatic void refuse(input logic [4:0] cause);
    collecting = 0;
    pending.delete();
    pending_due.delete();
    input_state = INPUT_ERROR_STOPPED;
    count_not_accepted_sent++;
    queue_status(S0_NOT_ACCEPTED, 5'd0, cause, 0);
  endfunction

  function automatic void retry(input rio_packet packet, input int delay);
    pending.delete();
    pending_due.delete();
    arrival_ackid = 5'(packet.ackid);
    collecting = 0;
    input_state = INPUT_RETRY_STOPPED;
    count_retry_sent++;
    queue_status(S0_RETRY, 5'(packet.ackid), 5'b11111, delay);
  endfunction

  function automatic void deliver(input rio_packet packet);
    if (verbose)
      $display("%0t link: accepted ftype %0d prio %0d tid %02h ackID %0d", $time, packet.ftype(),
               packet.prio, packet.tid(), packet.ackid);
    unretired.delete(fingerprint(packet.bytes));
    delivered_by_prio[packet.prio]++;
    if (packet.ftype() == FTYPE_NREAD) begin
      nread_seen[int'(packet.tid())] = 8'h00;
      tag_busy[int'(packet.tid())] = 1;
    end
    accepted.push_back(packet);
  endfunction

  function automatic void accept(input rio_packet packet);
    deliver(packet);
    if (counting && fixed_count < 0 && !overrun_ackid[packet.ackid])
      release_due.push_back(cycle + longint'(drain_delay));
    if (lose_ack_percent > 0 && random.chance(lose_ack_percent, 100))
      count_lost_acks++;
    else
      queue_status(S0_ACCEPTED, 5'(packet.ackid), 5'b11111, 0);
  endfunction

  function automatic void decide_all_but_last();
    while (pending.size() > 1) begin
      void'(pending_due.pop_front());
      accept(pending.pop_front());
    end
  endfunction

  function automatic void decide_last();
    if (pending.size() != 0) begin
      void'(pending_due.pop_front());
      accept(pending.pop_front());
    end
  endfunction

  // Decisions are made in arrival order once each packet's delay has passed
  function automatic void decide();
    while (!hold_decisions && pending.size() != 0 && pending_due[0] <= cycle) begin
      rio_packet packet = pending.pop_front();
      void'(pending_due.pop_front());
      if (counting && overrun_ackid[packet.ackid]) begin
        count_overruns++;
        retry(packet, 0);
        return;
      end
      if (retry_priorities[packet.prio]
          || (retry_percent > 0 && random.chance(retry_percent, 100))) begin
        retry(packet, 0);
        return;
      end
      if (not_accept_percent > 0 && random.chance(not_accept_percent, 100)) begin
        arrival_ackid = 5'(packet.ackid);
        refuse(5'd31);
        return;
      end
      accept(packet);
    end
  endfunction

  // Every held packet accepted, with packet-accepted for the newest and then
  // for the oldest, so both go out in one word
  function automatic void accept_newest_then_oldest();
    logic [4:0] oldest;
    logic [4:0] newest;
    if (pending.size() < 2)
      return;
    oldest = 5'(pending[0].ackid);
    newest = 5'(pending[pending.size() - 1].ackid);
    while (pending.size() != 0) begin
      void'(pending_due.pop_front());
      deliver(pending.pop_front());
    end
    queue_status(S0_ACCEPTED, newest, 5'b11111, 0);
    queue_status(S0_ACCEPTED, oldest, 5'b11111, 0);
  endfunction

  // packet-retry for the oldest packet not yet decided
  function automatic void retry_oldest();
    if (pending.size() != 0) begin
      void'(pending_due.pop_front());
      retry(pending.pop_front(), 0);
    end
  endfunction

  function automatic void check_triggers();
    int columns = packet_bytes.size() / 4;
    if (retry_previous_at >= 0 && columns == retry_previous_at && pending.size() != 0
        && (retry_previous_prio < 0 || int'(packet_bytes[1][7:6]) == retry_previous_prio)) begin
      retry_previous_at = -1;
      retry_previous_prio = -1;
      void'(pending_due.pop_front());
      retry(pending.pop_front(), 0);
      collecting = 0;
    end else if (retry_current_at >= 0 && columns == retry_current_at) begin
      rio_packet packet = new();
      retry_current_at = -1;
      while (pending.size() != 0) begin
        void'(pending_due.pop_front());
        accept(pending.pop_front());
      end
      packet.ackid = int'(packet_bytes[0][7:3]);
      retry(packet, 0);
      collecting = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transmitter toward the bridge
  // ---------------------------------------------------------------------------
  output_state_t output_state = OUTPUT_INIT;
  rio_packet     send_queue[4][$];
  rio_packet     window[$];
  logic [4:0]    next_ackid = 5'd0;
  longint        last_progress = 0;
  longint        link_request_cycle = 0;
  bit            restart_needed = 0;
  bit            link_request_needed = 0;
  int            link_requests_open = 0;

  rio_packet     current;
  int            current_column = 0;
  logic [4:0]    current_ackid;
  bit            current_corrupt;
  bit            current_stomp;

  function automatic void send(input rio_packet packet);
    send_queue[packet.prio].push_back(packet);
  endfunction

  function automatic int queued();
    int count = window.size();
    for (int p = 0; p < 4; p++)
      count += send_queue[p].size();
    return count;
  endfunction

  function automatic bit idle();
    return queued() == 0 && current == null && output_state == OUTPUT_RUN;
  endfunction

  function automatic int window_index(input logic [4:0] ackid);
    foreach (window[i])
      if (5'(window[i].ackid) == ackid)
        return i;
    return -1;
  endfunction

  function automatic void retire(input int count);
    for (int i = 0; i < count; i++) begin
      rio_packet packet = window.pop_front();
      count_accepted_by_bridge++;
      if (packet.ftype() == FTYPE_RESPONSE)
        tag_busy[int'(packet.tid())] = 0;
    end
    last_progress = cycle;
  endfunction

  // Every unretired packet goes back to the head of its priority
  function automatic void rewind(input logic [4:0] ackid);
    while (window.size() != 0) begin
      rio_packet packet = window.pop_back();
      send_queue[packet.prio].push_front(packet);
    end
    current = null;
    next_ackid = ackid;
    last_progress = cycle;
  endfunction

  function automatic void recover();
    if (output_state == OUTPUT_RECOVERY)
      return;
    output_state = OUTPUT_RECOVERY;
    link_request_needed = 1;
    link_request_cycle = cycle;
    count_recoveries++;
  endfunction

  function automatic void bridge_accepted(input logic [4:0] ackid);
    int index = window_index(ackid);
    if (index < 0) begin
      report($sformatf("packet-accepted for ackID %0d outside the window", ackid));
      recover();
      return;
    end
    retire(index + 1);
  endfunction

  function automatic void bridge_retry(input logic [4:0] ackid);
    int index = window_index(ackid);
    count_retry_received++;
    if (index < 0) begin
      report($sformatf("packet-retry for ackID %0d outside the window", ackid));
      recover();
      return;
    end
    retire(index);
    rewind(ackid);
    restart_needed = 1;
  endfunction

  function automatic void bridge_not_accepted(input logic [4:0] cause);
    count_not_accepted_received++;
    if (!allow_not_accepted)
      report($sformatf("packet-not-accepted (cause %0d) from the bridge", cause));
    recover();
  endfunction

  function automatic void bridge_link_response(input logic [4:0] ackid);
    int index = window_index(ackid);
    // A repeated link-request may bring a second link-response
    if (output_state != OUTPUT_RECOVERY && output_state != OUTPUT_INIT) begin
      if (link_requests_open == 0)
        report($sformatf("link-response (ackID %0d) without a link-request", ackid));
      else
        link_requests_open--;
      return;
    end
    if (link_requests_open > 0)
      link_requests_open--;
    if (index < 0 && ackid != next_ackid) begin
      report($sformatf("link-response ackID %0d outside the window (next %0d)", ackid, next_ackid));
      index = window.size();
    end
    if (index < 0)
      index = window.size();
    retire(index);
    rewind(ackid);
    output_state = OUTPUT_RUN;
  endfunction

  function automatic bit may_start();
    if (output_state != OUTPUT_RUN || window.size() >= WINDOW)
      return 0;
    for (int p = 0; p < 4; p++)
      if (send_queue[p].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic rio_packet take_next();
    for (int p = 3; p >= 0; p--)
      if (send_queue[p].size() != 0)
        return send_queue[p].pop_front();
    return null;
  endfunction

  // stype0 of the next symbol: a due status entry or a plain status
  function automatic void next_stype0(output logic [2:0] stype0, output logic [4:0] param0,
                                      output logic [4:0] param1, output bit corrupt,
                                      input bit may_merge);
    stype0 = S0_STATUS;
    param0 = arrival_ackid;
    param1 = buf_status();
    corrupt = 0;
    if (may_merge && status_queue.size() != 0 && status_queue[0].due <= cycle) begin
      status_symbol_t entry = status_queue.pop_front();
      stype0 = entry.stype0;
      param0 = entry.param0;
      param1 = entry.param1;
      if (counting && (stype0 == S0_ACCEPTED || stype0 == S0_RETRY))
        param1 = buf_status();
      corrupt = entry.corrupt;
      on_wire(entry);
    end
    if (counting)
      last_status_cycle = cycle;
  endfunction

  function automatic void on_wire(input status_symbol_t entry);
    if (entry.corrupt)
      return;
    if (entry.stype0 == S0_ACCEPTED || entry.stype0 == S0_RETRY || entry.stype0 == S0_NOT_ACCEPTED) begin
      answers_unused = 0;
      repeat_reported = 0;
    end
    case (entry.stype0)
      S0_ACCEPTED: begin
        ack_base = entry.param0 + 5'd1;
        window_symbol(WINDOW_ACCEPT, entry.param0);
      end
      S0_RETRY: begin
        ack_base = entry.param0;
        window_symbol(WINDOW_RETRY, entry.param0);
        watch_restart(entry.param0);
        stall_shift = retry_stall_pattern;
        if (!measuring) begin
          measuring = 1;
          retry_edge = cycle + 1;
          restart_seen = 0;
          sop_after_restart = 0;
          ready_low_in_measure = 0;
          retry_mid_packet = framing;
        end
      end
      S0_LINK_RESP: begin
        if (answers_unused == 0)
          first_answer_cycle = cycle;
        answers_unused++;
        last_answer_cycle = cycle;
        ack_base = entry.param0;
        awaiting_link_response = 0;
        window_symbol(WINDOW_LOST, entry.param0);
        restart_watch = 0;
        last_rewind_cycle = cycle;
      end
      S0_NOT_ACCEPTED: begin
        window_symbol(WINDOW_LOST, entry.param0);
        restart_watch = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [33:0] make_symbol(input logic [2:0] stype1, input logic [2:0] cmd,
                                              input bit may_merge);
    logic [2:0] stype0;
    logic [4:0] param0;
    logic [4:0] param1;
    bit         corrupt;
    logic [31:0] value;
    next_stype0(stype0, param0, param1, corrupt, may_merge);
    value = symbol(stype0, param0, param1, stype1, cmd);
    if (verbose && (stype0 != S0_STATUS || stype1 != S1_NOP))
      $display("%0t link: partner symbol s0 %b p0 %0d p1 %0d s1 %b", $time, stype0, param0, param1, stype1);
    if (corrupt)
      value[0] = ~value[0];
    return {(stype1 == S1_NOP || stype1 == S1_LINK_REQUEST) ? COL_SC : COL_PD, value};
  endfunction

  function automatic logic [33:0] start_packet();
    current = take_next();
    current.ackid = int'(next_ackid);
    current.started = 1;
    current_ackid = current.wrong_ackid_once ? next_ackid + 5'd1 : next_ackid;
    current_corrupt = current.corrupt_once;
    current_stomp = current.stomp_once;
    current.wrong_ackid_once = 0;
    current.corrupt_once = 0;
    current.stomp_once = 0;
    current_column = 0;
    next_ackid++;
    if (window.size() == 0)
      last_progress = cycle;
    window.push_back(current);
    return make_symbol(S1_SOP, 3'b000, random.chance(merge_percent, 100));
  endfunction

  // One column toward the bridge, as {kind, data}
  function automatic logic [33:0] next_column();
    bit merge = random.chance(merge_percent, 100);

    // Restart and link-request cut any packet in progress
    if (restart_needed) begin
      restart_needed = 0;
      current = null;
      return make_symbol(S1_RESTART, 3'b000, merge);
    end
    if (link_request_needed) begin
      link_request_needed = 0;
      link_requests_open++;
      if (current != null) begin
        current = null;
      end
      return make_symbol(S1_LINK_REQUEST, CMD_INPUT_STATUS, merge);
    end

    // Acknowledgements go out between packet columns as they fall due
    if (status_queue.size() != 0 && status_queue[0].due <= cycle && !merge)
      return make_symbol(S1_NOP, 3'b000, 1);

    if (current != null) begin
      if (current_stomp && current_column == 2) begin
        rio_packet packet = window.pop_back();
        send_queue[packet.prio].push_front(packet);
        next_ackid--;
        current = null;
        return make_symbol(S1_STOMP, 3'b000, merge);
      end
      if (current_column < current.columns()) begin
        logic [31:0] value;
        if (idle_percent > 0 && random.chance(idle_percent, 100))
          return {COL_IDLE, 32'h0};
        value = current.column(current_column);
        if (current_column == 0)
          value[31:27] = current_ackid;
        if (current_corrupt && current_column == current.columns() - 2)
          value[8] = ~value[8];
        current_column++;
        return {COL_DATA, value};
      end
      if (may_start() && random.chance(back_to_back_percent, 100))
        return start_packet();
      current = null;
      return make_symbol(S1_EOP, 3'b000, merge);
    end

    if (may_start())
      return start_packet();
    if (status_queue.size() != 0 && status_queue[0].due <= cycle)
      return make_symbol(S1_NOP, 3'b000, 1);
    if (counting && cycle - last_status_cycle >= longint'(status_period))
      return make_symbol(S1_NOP, 3'b000, 1);
    return {COL_IDLE, 32'h0};
  endfunction

  // ---------------------------------------------------------------------------
  // Buffers and the reference count
  // ---------------------------------------------------------------------------
  function automatic int free_buffers();
    int held = release_due.size() + (collecting && current_holds ? 1 : 0);
    foreach (pending[i])
      if (!overrun_ackid[pending[i].ackid])
        held++;
    return buffers - held;
  endfunction

  function automatic logic [4:0] buf_status();
    int free;
    if (!counting)
      return 5'b11111;
    if (fixed_count >= 0)
      return 5'(fixed_count);
    free = free_buffers();
    return 5'(free < 0 ? 0 : (free > 30 ? 30 : free));
  endfunction

  function automatic void release_buffers();
    while (!hold_buffers && release_due.size() != 0 && release_due[0] <= cycle)
      void'(release_due.pop_front());
  endfunction

  function automatic void enable_count_check();
    count_check = 1;
    model_edge = cycle - longint'(START_EDGES);
    model_first = model_edge;
    for (int i = 0; i < HISTORY; i++) begin
      load_seen[i] = 0;
      load_value[i] = 5'd0;
      load_reset[i] = 1;
      start_seen[i] = 0;
      model_mode[i] = 0;
      model_free[i] = 0;
    end
  endfunction

  // Columns driven in this cycle that carry buf_status, the later one kept
  function automatic void record_loads(input logic [33:0] first, input logic [33:0] second);
    int slot = int'(cycle % HISTORY);
    load_seen[slot] = 0;
    load_reset[slot] = reset_age < 6;
    for (int c = 0; c < 2; c++) begin
      logic [33:0] column = c == 0 ? first : second;
      logic [2:0]  stype0 = stype0_of(column[31:0]);
      if (column[33] && symbol_ok(column[31:0])
          && (stype0 == S0_ACCEPTED || stype0 == S0_RETRY || stype0 == S0_STATUS)) begin
        load_seen[slot] = 1;
        load_value[slot] = param1_of(column[31:0]);
      end
    end
  endfunction

  function automatic void advance_model(input longint target);
    while (model_edge < target) begin
      longint edge_index = model_edge + 1;
      int     previous = int'(model_edge % HISTORY);
      int     here = int'(edge_index % HISTORY);
      int     drive = int'((edge_index - longint'(LOAD_EDGES)) % HISTORY);
      int     decision = int'((edge_index - 1) % HISTORY);
      bit     mode = model_mode[previous];
      int     free = model_free[previous];
      if (load_reset[drive]) begin
        mode = 0;
        free = 0;
      end else if (load_seen[drive]) begin
        mode = load_value[drive] != 5'b11111;
        free = int'(load_value[drive]);
      end
      if (start_seen[decision] && free > 0)
        free--;
      start_seen[decision] = 0;
      model_mode[here] = mode;
      model_free[here] = free;
      model_edge = edge_index;
    end
  endfunction

  function automatic bit count_allows(input longint decision, input int prio);
    int slot = int'(decision % HISTORY);
    if (!model_mode[slot])
      return 1;
    return prio == 3 ? model_free[slot] >= 1 : model_free[slot] > 2;
  endfunction

  function automatic void check_start(input int prio);
    longint first;
    bit     allowed = 0;
    if (sop_decision < 0)
      return;
    starts_by_prio[prio]++;
    if (count_check) begin
      first = sop_decision;
      if (last_ready_low >= sop_decision - longint'(FREEZE_SLACK))
        first = sop_decision - longint'(FREEZE_SLACK);
      if (first < model_first)
        first = model_first;
      for (longint d = first; d <= sop_decision; d++)
        if (count_allows(d, prio))
          allowed = 1;
      count_checked_starts++;
      if (!allowed)
        report($sformatf("priority %0d packet started with a count of %0d", prio,
                         model_free[int'(sop_decision % HISTORY)]));
    end
    sop_decision = -1;
  endfunction


  // ---------------------------------------------------------------------------
  // Start order
  // ---------------------------------------------------------------------------
  // The bridge's own window is followed in its decision cycles. A symbol
  // driven in cycle c acts in the decision of cycle c + 1, and the start of
  // decision d is seen here in cycle d + 4. Each start is judged against the
  // packets of higher priority that could start in its decision.
  function automatic void expect_new(input rio_packet packet);
    new_expected[packet.prio].push_back(packet);
  endfunction

  function automatic void lose_order();
    order_synced = 0;
  endfunction

  function automatic int held_count();
    int count = sent_list.size();
    for (int p = 0; p < 4; p++)
      count += waiting[p].size();
    return count;
  endfunction

  function automatic int find_sent(input logic [4:0] ackid);
    foreach (sent_list[i])
      if (sent_list[i].ackid == ackid)
        return i;
    return -1;
  endfunction

  function automatic void release_entry(input held_packet entry, input longint decision);
    release_t item;
    item.decision = decision;
    item.prio = entry.prio;
    item.words = entry.words();
    releases.push_back(item);
  endfunction

  function automatic void retire_to(input logic [4:0] ackid, input longint decision);
    int index = find_sent(ackid);
    if (index < 0) begin
      lose_order();
      return;
    end
    for (int i = 0; i <= index; i++)
      release_entry(sent_list.pop_front(), decision);
    last_accept_decision = decision;
  endfunction

  // Every unretired packet goes back to the head of its priority. A first
  // send cut off before its last column is withdrawn to the outbound store.
  function automatic void rewind_to(input logic [4:0] ackid, input longint decision);
    int index = find_sent(ackid);
    if (index < 0) begin
      lose_order();
      return;
    end
    for (int i = 0; i < index; i++)
      release_entry(sent_list.pop_front(), decision);
    if (sent_list.size() != 0 && sent_list[$] == sending_entry && !sending_entry.ended
        && sending_entry.first_send) begin
      release_entry(sent_list.pop_back(), decision);
      new_started[sending_entry.prio]--;
    end
    while (sent_list.size() != 0) begin
      held_packet entry = sent_list.pop_back();
      waiting[entry.prio].push_front(entry);
    end
  endfunction

  function automatic void apply_window(input longint through);
    while (window_events.size() != 0 && window_events[0].decision <= through) begin
      window_event_t item = window_events.pop_front();
      case (item.kind)
        WINDOW_ACCEPT: retire_to(item.ackid, item.decision);
        WINDOW_RETRY:  rewind_to(item.ackid, item.decision);
        default:       lose_order();
      endcase
    end
    while (releases.size() != 0 && releases[0].decision < through - longint'(RECLAIM_ALLOWANCE))
      void'(releases.pop_front());
  endfunction

  function automatic void window_symbol(input window_kind_t kind, input logic [4:0] ackid);
    window_event_t item;
    item.decision = cycle + 1;
    item.kind = kind;
    item.ackid = ackid;
    window_events.push_back(item);
  endfunction

  // A new packet of priority p may start when it has been committed, fewer
  // than 28 + p packets are held, and a slot and room in its retry-store
  // region are free. Retirements of the two decisions before are not yet in
  // the registered start conditions, and one acknowledgement of this cycle is.
  function automatic bit new_may_start(input int prio);
    rio_packet next;
    int        held = held_count();
    int        counted = held;
    int        recent = 0;
    int        region = 0;
    if (new_started[prio] >= new_expected[prio].size())
      return 0;
    next = new_expected[prio][new_started[prio]];
    if (next.source == null || next.source.released_at < 0.0)
      return 0;
    if (start_time - 4.0 * link_period < next.source.released_at + real'(COMMIT_ALLOWANCE) * link_period)
      return 0;
    foreach (releases[i]) begin
      if (releases[i].decision >= start_decision - 1)
        counted++;
      recent++;
      if (releases[i].prio == prio)
        region += releases[i].words;
    end
    if (last_accept_decision == start_decision)
      counted--;
    if (counted >= RESERVE_BASE + prio || held + recent + 1 >= SLOTS)
      return 0;
    foreach (sent_list[i])
      if (sent_list[i].prio == prio)
        region += sent_list[i].words();
    foreach (waiting[prio][i])
      region += waiting[prio][i].words();
    return region + (next.columns() + 1) / 2 <= REGION_WORDS;
  endfunction

  // A waiting replay holds back every packet of a lower priority, also while
  // it waits for the retry-store copy of the last new packet
  function automatic void judge_order(input int prio);
    count_order_checked++;
    for (int p = prio + 1; p < 4; p++) begin
      if (waiting[p].size() != 0) begin
        report($sformatf("priority %0d packet started in cycle %0d while a priority %0d packet waited to be sent again",
                         prio, start_decision, p));
        return;
      end else if (new_may_start(p)) begin
        report($sformatf("priority %0d packet started in cycle %0d while a new priority %0d packet could start",
                         prio, start_decision, p));
        return;
      end
    end
  endfunction

  function automatic void order_start(input int prio, input logic [63:0] head);
    held_packet entry;
    apply_window(start_decision);
    if (order_off)
      return;
    if (order_synced && start_clean && start_decision >= order_synced_at + longint'(RECLAIM_ALLOWANCE))
      judge_order(prio);

    if (waiting[prio].size() != 0) begin
      // A replay cut off keeps its retry-store copy, so it is never withdrawn
      entry = waiting[prio].pop_front();
      entry.first_send = 0;
      // After a stall the decision cycle is known only within the freeze
      // slack, so a packet-retry may have been placed before this start
      if ((entry.head & ACKID_MASK) != (head & ACKID_MASK)) begin
        if (order_synced && start_clean)
          report($sformatf("priority %0d packet started ahead of the oldest of its priority waiting to be sent again",
                           prio));
        lose_order();
      end
    end else begin
      entry = new();
      entry.prio = prio;
      entry.head = head;
      entry.first_send = 1;
      entry.columns = 0;
      if (new_started[prio] < new_expected[prio].size())
        entry.columns = new_expected[prio][new_started[prio]].columns();
      else
        lose_order();
      new_started[prio]++;
    end
    entry.ackid = head[63:59];
    entry.ended = 0;
    sent_list.push_back(entry);
    sending_entry = entry;
  endfunction

  // Once nothing is held on either side, the bridge holds nothing either
  function automatic void sync_order();
    if (order_off || order_synced || !link_up || awaiting_link_request || awaiting_link_response
        || input_state != INPUT_NORMAL || pending.size() != 0 || unretired.num() != 0
        || status_queue.size() != 0 || held_status.size() != 0 || framing || collecting)
      return;
    sent_list.delete();
    for (int p = 0; p < 4; p++) begin
      waiting[p].delete();
      new_started[p] = delivered_by_prio[p];
    end
    sending_entry = null;
    window_events.delete();
    releases.delete();
    order_synced = 1;
    order_synced_at = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Restart in the retry's own cycle
  // ---------------------------------------------------------------------------
  // When nothing of higher priority waits, the retried packet is sent again
  // first and its first column is on pcs_tx_data four cycles after the
  // packet-retry reached the receive register. Judged with pcs_tx_ready high
  // and the link enabled, and with no other rewind in the two cycles before.
  function automatic void watch_restart(input logic [4:0] ackid);
    bit clear = !ever_counted && !order_off && link_enabled_cycles > 8 && cycle - last_rewind_cycle > 3
                && last_ready_low < cycle - 2 && received_known[ackid]
                && !awaiting_link_request && !awaiting_link_response;
    restart_watch = clear && !restart_watch;
    restart_sent = 0;
    restart_retry_cycle = cycle;
    restart_head = received_head[ackid];
    last_rewind_cycle = cycle;
  endfunction

  function automatic void check_restart(input logic [63:0] head);
    int latency = int'(restart_first_cycle - restart_retry_cycle - 2);
    restart_watch = 0;
    if (head != restart_head || last_ready_low >= restart_retry_cycle - 2 || link_enabled_cycles <= 8
        || link_enabled_cycles < int'(cycle - restart_retry_cycle) + 8)
      return;
    count_restarts_checked++;
    if (latency != RESTART_CYCLES)
      report($sformatf("packet-retry for ackID %0d answered in %0d cycles, expected %0d", head[63:59], latency,
                       RESTART_CYCLES));
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit stream rules
  // ---------------------------------------------------------------------------
  function automatic void note_gap(input string what);
    if (packet_gap)
      return;
    packet_gap = 1;
    packet_gap_what = what;
    packet_gap_cycle = cycle;
  endfunction

  // The reference count kept the priority from starting in a decision since
  // the packet-retry
  function automatic bit count_held(input int prio);
    longint decision = longint'(sop_cycles[$]) - longint'(START_EDGES);
    if (!count_check)
      return 0;
    if (decision - retry_edge >= longint'(HISTORY - FREEZE_SLACK))
      return 1;
    for (longint d = retry_edge; d <= decision; d++)
      if (d >= model_first && !count_allows(d, prio))
        return 1;
    return 0;
  endfunction

  // Judged only when the first packet after restart-from-retry is a packet
  // sent before, and not a new packet of a higher priority
  function automatic void judge_latency(input logic [63:0] head);
    latency_pending = 0;
    if (!heads_sent.exists(head & ACKID_MASK))
      return;
    retry_figure_judged[$] = 1;
    count_latency_judged++;
    if (retry_figures[$] > RETRY_LIMIT)
      report($sformatf("packet-retry answered in %0d cycles by the replay at ackID %0d, limit %0d",
                       retry_figures[$], head[63:59], RETRY_LIMIT));
  endfunction

  // ---------------------------------------------------------------------------
  // Timers
  // ---------------------------------------------------------------------------
  function automatic void timers();
    if (output_state == OUTPUT_RUN && window.size() != 0 && cycle - last_progress > longint'(ack_timeout))
      recover();
    if ((output_state == OUTPUT_RECOVERY || output_state == OUTPUT_INIT)
        && !link_request_needed && cycle - link_request_cycle > longint'(ack_timeout)) begin
      link_request_needed = 1;
      link_request_cycle = cycle;
    end
  endfunction

  // Link initialization after pcs_link_up rises
  function automatic void link_start();
    output_state = OUTPUT_INIT;
    link_request_needed = 1;
    link_request_cycle = cycle;
    start_link_check();
  endfunction

  // Both resets together clear the bridge's expected ackID, as at power-up.
  // The partner, quiet at that reset, starts again from ackID 0.
  function automatic void restart_link();
    if (window.size() != 0 || queued() != 0)
      report($sformatf("%0d packets unacknowledged and %0d queued at a reset of both domains",
                       window.size(), queued()));
    window.delete();
    next_ackid = 5'd0;
    link_start();
  endfunction

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  always @(negedge clk_link) begin
    logic [33:0] first;
    logic [33:0] second;
    pcs_link_up = link_up;
    pcs_tx_ready = 1'b1;
    if (ready_period > 0 && cycle % longint'(ready_period) == longint'(ready_period - 1))
      pcs_tx_ready = 1'b0;
    if (ready_low_percent > 0 && random.chance(ready_low_percent, 100))
      pcs_tx_ready = 1'b0;
    if (never_stall)
      pcs_tx_ready = 1'b1;

    if (!link_up) begin
      pcs_rx_valid = 1'b0;
      pcs_rx_kind = 4'h0;
      pcs_rx_data = 64'h0;
    end else begin
      timers();
      first = next_column();
      second = next_column();
      pcs_rx_valid = first[33:32] != COL_IDLE || second[33:32] != COL_IDLE;
      pcs_rx_kind = {first[33:32], second[33:32]};
      pcs_rx_data = {first[31:0], second[31:0]};
    end
    if (stall_shift[0] && !never_stall)
      pcs_tx_ready = 1'b0;
    stall_shift = stall_shift >> 1;
    if (!rst_link_n)
      reset_age = 0;
    else if (reset_age < 100)
      reset_age++;
    if (count_check)
      record_loads(link_up ? first : 34'h0, link_up ? second : 34'h0);
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b1;
  logic [3:0]  last_kind = 4'h0;
  logic [63:0] last_data = 64'h0;
  int          edges_in_reset = 0;
  int          edges_link_down = 0;

  always @(posedge clk_link) begin
    cycle++;
    if (last_edge_time > 0.0)
      link_period = $realtime - last_edge_time;
    last_edge_time = $realtime;
    link_enabled_cycles = link_enabled ? link_enabled_cycles + 1 : 0;
    ever_counted = ever_counted || counting;
    if (judge && !rst_link_n) begin
      order_off = 1;
      restart_watch = 0;
    end
    if (judge && !link_up) begin
      lose_order();
      restart_watch = 0;
    end
    if (!rst_link_n || !link_up) begin
      packet_gap = 0;
      answers_unused = 0;
      measuring = 0;
    end
    if (!rst_link_n)
      edges_in_reset++;
    else
      edges_in_reset = 0;
    if (!link_up)
      edges_link_down++;
    else
      edges_link_down = 0;

    if (judge) begin
      if (last_valid && !last_ready && rst_link_n
          && (!pcs_tx_valid || pcs_tx_kind != last_kind || pcs_tx_data != last_data))
        report("transmit word changed while pcs_tx_ready was low");
      if (edges_in_reset >= RESET_EDGES && pcs_tx_valid)
        report("pcs_tx_valid high during rst_link_n");
      if (edges_link_down >= 3 && pcs_tx_valid)
        report("pcs_tx_valid high from the second edge after pcs_link_up fell");
      if (measuring && !pcs_tx_ready)
        ready_low_in_measure = 1;
      if (!pcs_tx_ready)
        last_ready_low = cycle;
      if (counting)
        release_buffers();
      if (count_check)
        advance_model(cycle - longint'(START_EDGES));

      if (verbose && pcs_tx_valid)
        $display("%0t link: tx ready %b kind %b data %016h", $time, pcs_tx_ready, pcs_tx_kind, pcs_tx_data);
      if (framing && !pcs_tx_valid && pcs_tx_ready && rst_link_n && edges_link_down == 0)
        note_gap("a cycle with pcs_tx_valid low");
      if (pcs_tx_valid && pcs_tx_ready && rst_link_n && edges_link_down == 0) begin
        take_column(pcs_tx_kind[3:2], pcs_tx_data[63:32]);
        take_column(pcs_tx_kind[1:0], pcs_tx_data[31:0]);
      end
      decide();
      sync_order();
    end

    last_valid = pcs_tx_valid;
    last_ready = pcs_tx_ready;
    last_kind = pcs_tx_kind;
    last_data = pcs_tx_data;
  end

endmodule
