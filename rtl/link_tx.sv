// ============================================================================
// link_tx.sv : start decision, window, retry store, transmit framing
// ============================================================================

module link_tx
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_active,
  // The transmitter has no test-only logic. Its clock gates take scan_en.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        cfg_link_enable,
  input  logic [15:0] cfg_ack_timeout,
  input  logic        pcs_link_up,

  // Bits 31:24 of each column carry nothing for the transmitter
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rx_col_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  rx_col_good,

  input  logic        ack_valid,
  input  logic [2:0]  ack_stype0,
  input  logic [4:0]  ack_param0,
  input  logic [4:0]  ack_param1,
  output logic        ack_take,
  input  logic [4:0]  rx_expected_ackid,

  input  logic        commit,
  input  logic [1:0]  commit_prio,
  // Packets of a region are contiguous and leave in order, so each start
  // word follows from the one before
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  commit_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]  commit_cols,
  input  logic        commit_nread,
  input  logic [7:0]  commit_tag,
  output logic        free,
  output logic [1:0]  free_prio,
  output logic [5:0]  free_words,

  output logic        store_rd_en,
  output logic [8:0]  store_rd_addr,
  input  logic [63:0] store_rd_data,

  output logic        retry_en,
  output logic        retry_write,
  output logic [8:0]  retry_addr,
  output logic [63:0] retry_wdata,
  input  logic [63:0] retry_rdata,

  output logic        tag_acked,
  output logic [7:0]  tag_acked_tag,

  output logic        pcs_tx_valid,
  output logic [3:0]  pcs_tx_kind,
  output logic [63:0] pcs_tx_data,
  input  logic        pcs_tx_ready,

  output logic [7:0]  status,
  output logic        event_retried,
  output logic        event_error,
  output logic        event_packet
);

  localparam int SLOTS         = 32;
  localparam int QUEUE_DEPTH   = 16;
  localparam int RESERVE_BASE  = 28;

  typedef enum logic [1:0] {
    LINK_WAIT,
    LINK_REQUEST,
    LINK_AWAIT,
    LINK_RUN
  } link_state_t;

  typedef enum logic [1:0] {
    CTL_SOP,
    CTL_RESTART_SOP,
    CTL_RESTART,
    CTL_LINK_REQUEST
  } control_t;

  // Packet held in the retry store, one per ackID slot
  typedef struct packed {
    logic [1:0] prio;
    logic [6:0] offset;
    logic [5:0] words;
    logic       odd;
    logic       nread;
    logic [7:0] tag;
  } slot_t;

  // Packet waiting in the outbound store
  typedef struct packed {
    logic [5:0] words;
    logic       odd;
    logic       nread;
    logic [7:0] tag;
  } entry_t;

  // Start of the chosen candidate, prepared before the late select
  typedef struct packed {
    logic       any;
    logic       replay;
    logic [1:0] prio;
    logic [3:0] new_onehot;
    logic [5:0] words;
    logic       odd;
    logic [8:0] read_addr;
    logic [8:0] write_addr;
    logic [8:0] next_addr;
  } choice_t;

  // Word in the output stage
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       odd;
    logic [4:0] ackid;
  } column_info_t;

  // Word on its way from a store to the output
  typedef struct packed {
    logic       valid;
    logic       from_retry;
    logic       first;
    logic       last;
    logic       odd;
    logic [4:0] ackid;
  } word_info_t;

  // Whether an ackID lies in the run from first to last around the ring.
  // Each test against a constant index is a few gates, where the distance
  // from first would be a subtraction per slot.
  function automatic logic in_run(input logic [4:0] index,
                                  input logic [4:0] first,
                                  input logic [4:0] last);
    logic from_first;
    logic to_last;
    from_first = index >= first;
    to_last    = index <= last;
    return (last >= first) ? (from_first & to_last) : (from_first | to_last);
  endfunction


  // ---------------------------------------------------------------------------
  // State shared by the sections below
  // ---------------------------------------------------------------------------
  link_state_t state;
  logic        link_up;
  logic        link_up_last;
  logic        link_lost;
  logic        sending;
  logic        initialized;
  logic        retry_stopped;

  slot_t       slot       [SLOTS];
  logic [SLOTS-1:0] in_window;
  logic [SLOTS-1:0] higher_later;
  logic [4:0]  window_base;
  logic [4:0]  next_ackid;
  logic [5:0]  sent_count;
  logic [5:0]  waiting_count;
  logic [5:0]  held_count;
  logic [4:0]  reclaim_pointer;
  logic [4:0]  held_run_end;
  logic [SLOTS-1:0] reclaim_select;
  logic        reclaim_step;
  logic [4:0]  newest_ackid;
  logic        in_order;

  logic        cut_valid;
  logic [8:0]  cut_start;
  logic [6:0]  cut_offset;
  logic [5:0]  cut_words;
  logic [8:0]  cut_next;

  entry_t      queue_entry [4][QUEUE_DEPTH];
  logic [3:0]  queue_head  [4];
  logic [3:0]  queue_tail  [4];
  logic [4:0]  queue_count [4];
  logic [6:0]  queue_start [4];
  logic [5:0]  head_words  [4];
  logic [6:0]  region_write [4];
  logic [7:0]  region_used  [4];
  logic [3:0]  room;
  logic [5:0]  words_if_popped   [4];
  logic [5:0]  words_if_returned [4];
  logic [5:0]  words_if_kept     [4];

  logic        freeze;
  logic        control_second_valid;
  logic        port_free;
  logic        rewind_last;
  logic        fast_allowed;

  assign reclaim_step  = window_base != reclaim_pointer;
  assign newest_ackid  = next_ackid - 5'd1;
  assign cut_next      = {cut_start[8:7], cut_start[6:0] + 7'd1};

  // ===========================================================================
  // Received control symbols
  // ===========================================================================
  // Everything that depends on a column's ackID alone is looked up per
  // column while its CRC-5 is still being checked. Counts after a symbol are
  // one subtraction of the ackID from a sum of registers, because the ackID
  // minus window_base never leaves the window when it is used.
  logic [3:0]       waiting_any;
  logic [3:0]       new_ready;
  logic [3:0]       waiting_above;
  logic [3:0]       blocked_above;
  logic [SLOTS-1:0] from_base_le [2];
  logic [4:0]       sent_end;
  logic [4:0]       sent_end_less;
  logic [4:0]       held_end [3];
  logic [4:0]       held_less;

  // Packets sent again in ackID order pass no one, so a packet-retry
  // restarts at once whatever waits above it
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      waiting_above[q] = 1'b0;
      for (int p = q + 1; p < 4; p++) begin
        waiting_above[q] = waiting_above[q] | waiting_any[p] | new_ready[p];
      end
      waiting_above[q] = waiting_above[q] & ~in_order;
    end
  end

  // The ECO drives the enable of each hook cell, so these cells must stay
  // whole through synthesis. Tied high, they leave the base unchanged.
  for (genvar q = 0; q < 4; q++) begin : g_blocked_above
    eco_hook_or u_blocked_hook (
      .a      (waiting_above[q]),
      .enable (1'b1),
      .y      (blocked_above[q])
    );
  end

  assign sent_end      = sent_count[4:0] + window_base;
  assign sent_end_less = sent_end - 5'd1;
  // held_end[0] is window_base + held_count, kept in its own register so
  // that the full test and the counts after a symbol need no adder
  assign held_end[0]   = held_run_end;
  assign held_end[1]   = held_end[0] - 5'd1;
  assign held_end[2]   = held_end[0] - 5'd2;
  assign held_less     = held_count[4:0] - 5'd1;

  logic [23:0] column_symbol   [2];
  logic        symbol_good     [2];
  logic [2:0]  symbol_stype0   [2];
  logic [4:0]  symbol_ackid    [2];
  logic        base_above      [2];
  logic [4:0]  symbol_after    [2];
  logic        symbol_listed   [2];
  slot_t       symbol_entry    [2];
  logic        symbol_fast     [2];
  logic        symbol_cut      [2];
  logic        symbol_withdraw [2];
  logic [8:0]  symbol_addr     [2];
  logic [8:0]  symbol_next     [2];
  logic [5:0]  retire_left     [2];
  logic [5:0]  retire_started  [2];
  logic [5:0]  rewind_left     [2];
  logic [5:0]  response_left   [2];
  logic [5:0]  accept_held     [2];
  logic [5:0]  rewind_held     [2];
  logic        response_fits   [2];

  assign column_symbol[0] = rx_col_data[55:32];
  assign column_symbol[1] = rx_col_data[23:0];

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [4:0]  offset;
    logic [5:0]  both_left;
    logic        one_less;
    logic        two_less;

    assign symbol_good[c]    = rx_col_good[c];
    assign symbol_stype0[c]  = column_symbol[c][23:21];
    assign symbol_ackid[c]   = column_symbol[c][20:16];
    assign base_above[c]     = window_base > symbol_ackid[c];
    assign symbol_after[c]   = symbol_ackid[c] + 5'd1;
    assign symbol_listed[c]  = in_window[symbol_ackid[c]];
    assign symbol_entry[c]   = slot[symbol_ackid[c]];

    // Restart at once: the retried packet goes first when nothing of a
    // higher priority waits, is queued, or was sent after it
    assign symbol_fast[c]     = fast_allowed & ~higher_later[symbol_ackid[c]]
                              & ~blocked_above[symbol_entry[c].prio];
    assign symbol_cut[c]      = symbol_fast[c] & cut_valid & (symbol_ackid[c] == newest_ackid);
    assign symbol_withdraw[c] = cut_valid & ~symbol_cut[c];
    assign symbol_addr[c]     = {symbol_entry[c].prio, symbol_entry[c].offset};
    assign symbol_next[c]     = symbol_cut[c] ? cut_next
                                              : {symbol_entry[c].prio, symbol_entry[c].offset + 7'd1};

    // Counts after this column's symbol, one per outcome
    assign offset            = symbol_ackid[c] - window_base;
    assign both_left         = {1'b0, held_end[2] - symbol_ackid[c]};
    assign one_less          = symbol_fast[c] ^ symbol_withdraw[c];
    assign two_less          = symbol_fast[c] & symbol_withdraw[c];
    assign retire_started[c] = {1'b0, sent_end - symbol_ackid[c]};
    assign retire_left[c]    = {1'b0, sent_end_less - symbol_ackid[c]};
    assign rewind_left[c]    = ({6{two_less}} & both_left) | ({6{one_less}} & accept_held[c])
                             | ({6{~one_less & ~two_less}} & response_left[c]);
    assign response_left[c]  = {1'b0, held_end[0] - symbol_ackid[c]};
    assign accept_held[c]    = {1'b0, held_end[1] - symbol_ackid[c]};
    assign rewind_held[c]    = ({6{symbol_withdraw[c]}} & accept_held[c]) | ({6{~symbol_withdraw[c]}} & response_left[c]);
    assign response_fits[c]  = {1'b0, offset} <= held_count;

    for (genvar j = 0; j < SLOTS; j++) begin : g_retire
      assign from_base_le[c][j] = in_run(5'(j), window_base, symbol_ackid[c]);
    end
  end

  // Column order: the second symbol counts only after the first. The
  // offsets from window_base are compared without forming them, from the
  // raw ackIDs and where window_base falls between them.
  logic accepting;
  logic retrying;
  logic second_above;
  logic first_above;
  logic second_after;
  logic accept_first;
  logic retry_first;
  logic order_second;
  logic accept_alone;
  logic accept_second;
  logic retry_second;
  logic accept_now;
  logic retry_now;
  logic [4:0] retry_ackid;
  logic [6:0] retry_offset;

  assign accepting     = (state != LINK_WAIT) & ~link_lost;
  assign retrying      = state == LINK_RUN;
  assign second_above  = symbol_ackid[1] > symbol_ackid[0];
  assign first_above   = symbol_ackid[0] > symbol_ackid[1];
  assign second_after  = second_above ? ~(base_above[0] & ~base_above[1])
                                      : (first_above & base_above[1] & ~base_above[0]);

  assign accept_first  = symbol_good[0] & (symbol_stype0[0] == STYPE0_ACCEPTED) & symbol_listed[0] & accepting;
  assign retry_first   = symbol_good[0] & (symbol_stype0[0] == STYPE0_RETRY) & symbol_listed[0] & retrying;
  assign order_second  = ~accept_first | second_after;
  assign accept_alone  = symbol_good[1] & (symbol_stype0[1] == STYPE0_ACCEPTED) & symbol_listed[1]
                         & ~retry_first & accepting;
  assign accept_second = accept_alone & order_second;
  assign retry_second  = symbol_good[1] & (symbol_stype0[1] == STYPE0_RETRY) & symbol_listed[1]
                         & order_second & ~retry_first & retrying;

  // An acceptance in column 1 that is not after column 0 retires nothing
  // more, so the order check stays off accept_now
  assign accept_now    = accept_first | accept_alone;
  assign retry_now     = retry_first | retry_second;
  assign retry_ackid   = retry_first ? symbol_ackid[0] : symbol_ackid[1];
  assign retry_offset  = retry_first ? symbol_entry[0].offset : symbol_entry[1].offset;

  // Errors act a cycle later, so they stay off the start path
  logic error_symbol;
  logic not_accepted_now;
  logic stray_first;
  logic stray_second;

  assign not_accepted_now = (symbol_good[0] & (symbol_stype0[0] == STYPE0_NOT_ACCEPTED))
                          | (symbol_good[1] & (symbol_stype0[1] == STYPE0_NOT_ACCEPTED));
  assign stray_first      = symbol_good[0] & ((symbol_stype0[0] == STYPE0_ACCEPTED) | (symbol_stype0[0] == STYPE0_RETRY))
                          & ~symbol_listed[0];
  assign stray_second     = symbol_good[1] & ((symbol_stype0[1] == STYPE0_ACCEPTED) | (symbol_stype0[1] == STYPE0_RETRY))
                          & ~retry_first & ~(symbol_listed[1] & order_second);
  assign error_symbol     = (state == LINK_RUN) & (not_accepted_now | stray_first | stray_second);

  // Link-response, column 0 first
  logic       response_symbol;
  logic       response_column;
  logic [4:0] response_ackid;
  logic       response_rebase;
  logic       response_now;
  logic       response_bad;
  logic       repeat_due;

  // A link-request that timed out is still answered until its repeat is
  // sent, so a link-response in the cycle of the repeat is taken
  assign response_column = ~(symbol_good[0] & (symbol_stype0[0] == STYPE0_LINK_RESP));
  assign response_symbol = ((state == LINK_AWAIT) | repeat_due)
                         & (~response_column | (symbol_good[1] & (symbol_stype0[1] == STYPE0_LINK_RESP)));
  assign response_ackid  = symbol_ackid[response_column];
  // A packet waiting to be sent again is still outstanding, so the
  // reported ackID may lie anywhere from window_base to the end of the held
  // run. An empty window takes any reported ackID, once reclaim has caught up.
  assign response_rebase = held_count == 6'd0;
  assign response_now    = response_symbol
                         & (response_rebase ? ~reclaim_step : response_fits[response_column]);
  assign response_bad    = response_symbol & ~response_now;

  // ===========================================================================
  // Candidates, computed from registers a cycle ahead
  // ===========================================================================
  // Stage 1: waiting slots and the priorities that have any
  logic [SLOTS-1:0] waiting_slot;
  logic [SLOTS-1:0] waiting_mask;

  logic       waiting_none;
  logic [4:0] waiting_last;
  logic [4:0] waiting_end;
  logic [4:0] withdraw_last;

  assign waiting_none  = waiting_count == 6'd0;
  assign waiting_end   = next_ackid + waiting_count[4:0];
  assign waiting_last  = waiting_end - 5'd1;
  assign withdraw_last = waiting_end - 5'd2;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      waiting_slot[j] = ~waiting_none & (in_order ? (5'(j) == next_ackid)
                                                  : in_run(5'(j), next_ackid, waiting_last));
    end
  end

  logic [3:0] waiting_prio;

  // One OR tree per priority. Indexing waiting_prio by the slot's priority
  // inside the loop gave a 32-deep mux chain after synthesis.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [SLOTS-1:0] of_prio;
      for (int j = 0; j < SLOTS; j++) begin
        of_prio[j] = waiting_slot[j] & (slot[j].prio == 2'(p));
      end
      waiting_prio[p] = |of_prio;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_mask <= '0;
      waiting_any  <= '0;
    end else begin
      waiting_mask <= waiting_slot;
      waiting_any  <= waiting_prio;
    end
  end

  // Stage 2: oldest waiting slot of the highest waiting priority
  logic [1:0]       replay_prio_next;
  logic             replay_valid_next;
  logic [SLOTS-1:0] replay_mask;
  logic [SLOTS-1:0] replay_mask_upper;
  logic [4:0]       replay_slot_next;
  logic [SLOTS-1:0] replay_onehot_next;

  always_comb begin
    replay_valid_next = |waiting_any;
    replay_prio_next  = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (waiting_any[p]) begin
        replay_prio_next = 2'(p);
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      replay_mask[j]       = waiting_mask[j] & (slot[j].prio == replay_prio_next);
      replay_mask_upper[j] = replay_mask[j] & (5'(j) >= next_ackid);
    end
    replay_slot_next = 5'd0;
    if (|replay_mask_upper) begin
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (replay_mask_upper[j]) begin
          replay_slot_next = 5'(j);
        end
      end
    end else begin
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (replay_mask[j]) begin
          replay_slot_next = 5'(j);
        end
      end
    end
    replay_onehot_next = SLOTS'(1) << replay_slot_next;
  end

  logic             replay_valid;
  logic [1:0]       replay_prio;
  logic [4:0]       replay_slot;
  logic [SLOTS-1:0] replay_onehot;
  slot_t            replay_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid  <= 1'b0;
      replay_prio   <= 2'd0;
      replay_slot   <= 5'd0;
      replay_onehot <= SLOTS'(1);
    end else begin
      replay_valid  <= replay_valid_next;
      replay_prio   <= replay_prio_next;
      replay_slot   <= replay_slot_next;
      replay_onehot <= replay_onehot_next;
    end
  end

  // The replay slot is read through a one-hot AND-OR, so each select bit
  // drives only its own slot and no decoder sits in the start path
  always_comb begin
    replay_entry = '0;
    for (int j = 0; j < SLOTS; j++) begin
      replay_entry = replay_entry | ({$bits(slot_t){replay_onehot[j]}} & slot[j]);
    end
  end

  // New packets: queue heads, space and the ackID reservation
  entry_t     head_entry      [4];
  logic [3:0] new_possible;
  logic [3:0] new_possible_acked;
  logic       capacity;
  logic       held_full;

  // A packet starts only after a cycle with a free slot, so retired and
  // held packets never take more than the 32 slots. The slots are then full
  // exactly when the held run ends on reclaim_pointer, which is compared
  // without a carry chain.
  assign held_full = held_count[4:0] != 5'd0
                   & held_run_end == reclaim_pointer;
  assign capacity  = ~held_count[5] & ~held_full;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_entry[p] = queue_entry[p][queue_head[p]];
      new_possible[p]       = (queue_count[p] != 5'd0) & ~waiting_any[p] & room[p] & capacity
                            & (held_count < 6'(RESERVE_BASE + p)) & ~(in_order & ~waiting_none);
      new_possible_acked[p] = (queue_count[p] != 5'd0) & ~waiting_any[p] & room[p] & capacity
                            & (held_count <= 6'(RESERVE_BASE + p)) & ~(in_order & ~waiting_none);
    end
  end

  assign new_ready = new_possible;

  // Each priority's candidate: its oldest replay, else its queue head
  logic [3:0] candidate_replay;
  choice_t    candidate   [4];
  slot_t      candidate_slot [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate_replay[p] = replay_valid & (replay_prio == 2'(p));

      candidate[p].any        = 1'b1;
      candidate[p].replay     = candidate_replay[p];
      candidate[p].prio       = 2'(p);
      candidate[p].new_onehot = candidate_replay[p] ? 4'd0 : 4'd1 << p;
      candidate[p].read_addr  = {2'(p), queue_start[p]};
      candidate[p].write_addr = {2'(p), region_write[p]};
      if (candidate_replay[p]) begin
        candidate[p].words     = replay_entry.words;
        candidate[p].odd       = replay_entry.odd;
        candidate[p].next_addr = {2'(p), replay_entry.offset + 7'd1};
        candidate_slot[p]      = replay_entry;
      end else begin
        candidate[p].words     = head_words[p];
        candidate[p].odd       = head_entry[p].odd;
        candidate[p].next_addr = {2'(p), queue_start[p] + 7'd1};
        candidate_slot[p]      = '{prio: 2'(p), offset: region_write[p], words: head_words[p],
                                   odd: head_entry[p].odd, nread: head_entry[p].nread,
                                   tag: head_entry[p].tag};
      end
    end
  end

  // ===========================================================================
  // Start decision
  // ===========================================================================
  // may_start: the candidate of each priority, registered.
  // not_blocked: the transmitter can take a packet of that priority, registered.
  logic [3:0] may_start;
  logic [3:0] may_start_acked;
  logic [3:0] not_blocked;
  logic [3:0] start_ok;
  logic [3:0] start_ok_acked;

  // ECO hook cells, enabled in the base
  for (genvar p = 0; p < 4; p++) begin : g_start_ok
    eco_hook_and u_start_hook (
      .a      (may_start[p]),
      .b      (not_blocked[p]),
      .enable (1'b1),
      .y      (start_ok[p])
    );

    eco_hook_and u_acked_hook (
      .a      (may_start_acked[p]),
      .b      (not_blocked[p]),
      .enable (1'b1),
      .y      (start_ok_acked[p])
    );
  end

  // Highest priority first, both with and without a retirement this cycle
  logic [3:0]       choice_plain_onehot;
  logic [3:0]       choice_acked_onehot;
  choice_t          choice_plain;
  choice_t          choice_acked;
  slot_t            slot_plain;
  slot_t            slot_acked;
  logic [SLOTS-1:0] passes_plain;
  logic [SLOTS-1:0] passes_acked;

  always_comb begin
    choice_plain_onehot = 4'd0;
    choice_acked_onehot = 4'd0;
    for (int p = 0; p < 4; p++) begin
      if (start_ok[p]) begin
        choice_plain_onehot = 4'd1 << p;
      end
      if (start_ok_acked[p]) begin
        choice_acked_onehot = 4'd1 << p;
      end
    end

    choice_plain = '0;
    choice_acked = '0;
    slot_plain   = '0;
    slot_acked   = '0;
    for (int p = 0; p < 4; p++) begin
      choice_plain = choice_plain | (choice_plain_onehot[p] ? candidate[p] : '0);
      choice_acked = choice_acked | (choice_acked_onehot[p] ? candidate[p] : '0);
      slot_plain   = slot_plain | (choice_plain_onehot[p] ? candidate_slot[p] : '0);
      slot_acked   = slot_acked | (choice_acked_onehot[p] ? candidate_slot[p] : '0);
    end

    for (int j = 0; j < SLOTS; j++) begin
      passes_plain[j] = choice_plain.prio > slot[j].prio;
      passes_acked[j] = choice_acked.prio > slot[j].prio;
    end
  end

  // Late select
  logic [1:0] chosen_prio;
  logic [5:0] chosen_words;
  logic       chosen_odd;
  logic [8:0] chosen_read;
  logic [8:0] chosen_write;
  logic [8:0] chosen_next;
  logic       normal_start;
  logic       start_replay;
  logic       start_new;
  logic [3:0] popped;
  logic       fast_start;
  logic       fast_cut;
  logic       fast_replay;
  logic       any_start;
  logic       rewind_now;
  logic       withdraw_now;
  logic       lost_withdraw;

  assign chosen_prio  = accept_now ? choice_acked.prio : choice_plain.prio;
  assign chosen_words = accept_now ? choice_acked.words : choice_plain.words;
  assign chosen_odd   = accept_now ? choice_acked.odd : choice_plain.odd;
  assign chosen_read  = accept_now ? choice_acked.read_addr : choice_plain.read_addr;
  assign chosen_write = accept_now ? choice_acked.write_addr : choice_plain.write_addr;
  assign chosen_next  = accept_now ? choice_acked.next_addr : choice_plain.next_addr;
  // Selects are written as AND-OR terms on prepared values. A plain mux
  // lets synthesis share the operators behind it and move the late select
  // in front of an adder or a table lookup.
  logic plain_new;
  logic plain_replay;
  logic acked_new;
  logic acked_replay;
  logic take_plain;
  logic take_acked;

  assign plain_new    = choice_plain.any & ~choice_plain.replay;
  assign plain_replay = choice_plain.any & choice_plain.replay;
  assign acked_new    = choice_acked.any & ~choice_acked.replay;
  assign acked_replay = choice_acked.any & choice_acked.replay;
  assign take_plain   = ~retry_now & ~accept_now;
  assign take_acked   = ~retry_now & accept_now;

  assign normal_start = (take_plain & choice_plain.any) | (take_acked & choice_acked.any);
  assign start_replay = (take_plain & plain_replay) | (take_acked & acked_replay);
  assign start_new    = (take_plain & plain_new) | (take_acked & acked_new);
  assign popped       = ({4{take_plain}} & choice_plain.new_onehot) | ({4{take_acked}} & choice_acked.new_onehot);

  assign fast_start   = retry_now & (retry_first ? symbol_fast[0] : symbol_fast[1]);
  assign fast_cut     = retry_now & (retry_first ? symbol_cut[0] : symbol_cut[1]);
  assign fast_replay  = fast_start & ~fast_cut;
  assign any_start    = normal_start | fast_start;

  assign rewind_now   = retry_now | response_now;
  assign lost_withdraw = link_lost & cut_valid;
  assign withdraw_now = (retry_now & (retry_first ? symbol_withdraw[0] : symbol_withdraw[1])) | lost_withdraw;

  // Started packet
  logic [5:0] start_words;
  logic       start_odd;
  logic [4:0] start_ackid;
  logic [8:0] start_next;

  always_comb begin
    if (fast_start) begin
      start_words = retry_first ? symbol_entry[0].words : symbol_entry[1].words;
      start_odd   = retry_first ? symbol_entry[0].odd : symbol_entry[1].odd;
      start_ackid = retry_ackid;
      start_next  = retry_first ? symbol_next[0] : symbol_next[1];
    end else begin
      start_words = chosen_words;
      start_odd   = chosen_odd;
      start_ackid = next_ackid;
      start_next  = chosen_next;
    end
  end

  // ===========================================================================
  // Read sequencer and store ports
  // ===========================================================================
  logic       sequence_active;
  logic       sequence_retry;
  logic [8:0] sequence_addr;
  logic [5:0] sequence_left;
  logic       sequence_odd;
  logic       sequence_issue;
  logic       write_pending;
  logic [8:0] write_addr;
  logic       write_last;
  logic [1:0] write_prio;
  logic [5:0] write_words;
  logic [8:0] replay_addr;

  assign sequence_issue = sequence_active & ~freeze & ~retry_now;
  assign replay_addr    = {replay_prio, replay_entry.offset};

  // The macros capture these at the end of the decision cycle
  logic       cut_column;
  logic       replay_column;
  logic [8:0] symbol_addr_column;
  logic [8:0] write_or_sequence;
  logic [8:0] read_plain;
  logic [8:0] read_acked;
  logic [8:0] retry_plain;
  logic [8:0] retry_acked;
  logic       sequence_ready;

  assign cut_column         = retry_first ? symbol_cut[0] : symbol_cut[1];
  assign replay_column      = retry_first ? (symbol_fast[0] & ~symbol_cut[0]) : (symbol_fast[1] & ~symbol_cut[1]);
  assign symbol_addr_column = retry_first ? symbol_addr[0] : symbol_addr[1];
  assign write_or_sequence  = write_pending ? write_addr : sequence_addr;
  assign read_plain         = plain_new ? choice_plain.read_addr : sequence_addr;
  assign read_acked         = acked_new ? choice_acked.read_addr : sequence_addr;
  assign retry_plain        = plain_replay ? replay_addr : write_or_sequence;
  assign retry_acked        = acked_replay ? replay_addr : write_or_sequence;
  assign sequence_ready     = sequence_active & ~freeze;

  assign store_rd_en   = (retry_now & cut_column) | start_new | (~retry_now & sequence_ready & ~sequence_retry);
  assign store_rd_addr = ({9{take_plain}} & read_plain)
                       | ({9{take_acked}} & read_acked)
                       | ({9{retry_now & cut_column}} & cut_start)
                       | ({9{retry_now & ~cut_column}} & sequence_addr);

  assign retry_en      = (retry_now & replay_column) | start_replay
                       | (~retry_now & ((sequence_ready & sequence_retry) | write_pending));
  assign retry_write   = write_pending & ~retry_now;
  assign retry_addr    = ({9{take_plain}} & retry_plain)
                       | ({9{take_acked}} & retry_acked)
                       | ({9{retry_now & replay_column}} & symbol_addr_column)
                       | ({9{retry_now & ~replay_column}} & write_or_sequence);

  // Word read at this edge
  word_info_t issue_info;

  always_comb begin
    issue_info = '0;
    if (any_start) begin
      issue_info.valid      = 1'b1;
      issue_info.from_retry = fast_replay | start_replay;
      issue_info.first      = 1'b1;
      issue_info.last       = start_words == 6'd1;
      issue_info.odd        = start_odd;
      issue_info.ackid      = start_ackid;
    end else if (sequence_issue) begin
      issue_info.valid      = 1'b1;
      issue_info.from_retry = sequence_retry;
      issue_info.last       = sequence_left == 6'd2;
      issue_info.odd        = sequence_odd;
    end
  end

  // sequence_left counts the word being read as well, so a start loads the
  // packet's word count without a subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_retry  <= 1'b0;
      sequence_addr   <= 9'd0;
      sequence_left   <= 6'd0;
      sequence_odd    <= 1'b0;
    end else if (any_start) begin
      sequence_active <= start_words != 6'd1;
      sequence_retry  <= fast_replay | start_replay;
      sequence_left   <= start_words;
      sequence_odd    <= start_odd;
      sequence_addr   <= start_next;
    end else if (retry_now || link_lost) begin
      sequence_active <= 1'b0;
    end else if (sequence_issue) begin
      sequence_active <= sequence_left != 6'd2;
      sequence_left   <= sequence_left - 6'd1;
      sequence_addr   <= {sequence_addr[8:7], sequence_addr[6:0] + 7'd1};
    end
  end

  // ---------------------------------------------------------------------------
  // Capture and skid
  // ---------------------------------------------------------------------------
  // Store data is valid only until just after the next edge, so each store
  // has its own capture register with nothing in front of it.
  word_info_t  issued;
  word_info_t  captured;
  column_info_t skid;
  column_info_t aligned;
  logic [63:0] outbound_word;
  logic [63:0] retry_word;
  logic [63:0] skid_word;
  logic [63:0] aligned_word;
  logic [63:0] captured_word;
  logic        outbound_clock;
  logic        retry_clock;
  logic        skid_clock;
  logic        aligned_clock;
  logic        skid_load;
  logic        aligned_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (link_lost) begin
      issued <= '0;
    end else begin
      issued <= issue_info;
    end
  end

  clock_gate u_outbound_gate (
    .clk         (clk),
    .enable      (issued.valid & ~issued.from_retry),
    .test_enable (scan_en),
    .gated_clk   (outbound_clock)
  );

  clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (issued.valid & issued.from_retry),
    .test_enable (scan_en),
    .gated_clk   (retry_clock)
  );

  always_ff @(posedge outbound_clock) begin
    outbound_word <= store_rd_data;
  end

  always_ff @(posedge retry_clock) begin
    retry_word <= retry_rdata;
  end

  assign captured_word = captured.from_retry ? retry_word : outbound_word;

  // Retry-store write of a new packet's word, one edge after its capture
  assign retry_wdata = outbound_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last    <= 1'b0;
    end else begin
      write_pending <= issued.valid & ~issued.from_retry & ~retry_now & sending;
      write_last    <= issued.last;
    end
  end

  // Skid takes the captured word when a new one lands on it unconsumed. A
  // control column pushed ahead of a waiting word holds that word, because a
  // freeze delays the control columns but not the words already read.
  assign aligned_load = ~freeze & ~(control_second_valid & aligned.valid);
  assign skid_load    = issued.valid & captured.valid & ~(aligned_load & ~skid.valid);

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= captured_word;
  end

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_load),
    .test_enable (scan_en),
    .gated_clk   (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_word <= skid.valid ? skid_word : captured_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      skid     <= '0;
      aligned  <= '0;
    end else if (retry_now || link_lost) begin
      captured <= '0;
      skid     <= '0;
      aligned  <= '0;
    end else begin
      if (issued.valid) begin
        captured <= issued;
      end else if (aligned_load & ~skid.valid) begin
        captured.valid <= 1'b0;
      end

      if (skid_load) begin
        skid <= '{valid: 1'b1, first: captured.first, last: captured.last, odd: captured.odd,
                  ackid: captured.ackid};
      end else if (aligned_load) begin
        skid.valid <= 1'b0;
      end

      if (aligned_load && skid.valid) begin
        aligned <= '{valid: 1'b1, first: skid.first, last: skid.last, odd: skid.odd, ackid: skid.ackid};
      end else if (aligned_load) begin
        aligned <= '{valid: captured.valid, first: captured.first, last: captured.last,
                     odd: captured.odd, ackid: captured.ackid};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retry-store writes and outbound free
  // ---------------------------------------------------------------------------
  logic last_write;

  assign last_write = write_pending & write_last & ~retry_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr  <= 9'd0;
      write_prio  <= 2'd0;
      write_words <= 6'd0;
      free        <= 1'b0;
      free_prio   <= 2'd0;
      free_words  <= 6'd0;
    end else begin
      free <= last_write;
      if (last_write) begin
        free_prio  <= write_prio;
        free_words <= write_words;
      end
      if (fast_cut) begin
        write_addr  <= {cut_start[8:7], retry_offset};
        write_prio  <= cut_start[8:7];
        write_words <= start_words;
      end else if (start_new) begin
        write_addr  <= chosen_write;
        write_prio  <= chosen_prio;
        write_words <= start_words;
      end else if (write_pending) begin
        write_addr  <= {write_addr[8:7], write_addr[6:0] + 7'd1};
      end
    end
  end

  // ===========================================================================
  // Window and slot table
  // ===========================================================================
  // Slot writes: the started packet at next_ackid, waiting packets shifted
  // up behind it, or shifted down over a withdrawn packet
  logic [SLOTS-1:0] next_slot;
  logic [SLOTS-1:0] newest_slot;
  logic [SLOTS-1:0] up_for_replay;
  logic [SLOTS-1:0] up_for_new;
  logic [SLOTS-1:0] down_for_withdraw;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] shift_up;
  logic [SLOTS-1:0] up_plain;
  logic [SLOTS-1:0] up_acked;
  logic [SLOTS-1:0] shift_down;
  logic [SLOTS-1:0] slot_enable;
  slot_t            slot_next [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      next_slot[j]         = 5'(j) == next_ackid;
      newest_slot[j]       = 5'(j) == newest_ackid;
      up_for_replay[j]     = ~next_slot[j] & in_run(5'(j), next_ackid, replay_slot);
      up_for_new[j]        = ~next_slot[j] & in_run(5'(j), next_ackid, waiting_end);
      down_for_withdraw[j] = ~waiting_none & in_run(5'(j), newest_ackid, withdraw_last);

      up_plain[j]    = choice_plain.any & (choice_plain.replay ? up_for_replay[j] : up_for_new[j]);
      up_acked[j]    = choice_acked.any & (choice_acked.replay ? up_for_replay[j] : up_for_new[j]);
      slot_write[j]  = normal_start & next_slot[j];
      shift_up[j]    = (take_plain & up_plain[j]) | (take_acked & up_acked[j]);
      shift_down[j]  = withdraw_now & down_for_withdraw[j];
      slot_enable[j] = slot_write[j] | shift_up[j] | shift_down[j];
      slot_next[j]   = ({$bits(slot_t){slot_write[j] & accept_now}} & slot_acked)
                     | ({$bits(slot_t){slot_write[j] & ~accept_now}} & slot_plain)
                     | ({$bits(slot_t){shift_up[j]}} & slot[(j + SLOTS - 1) % SLOTS])
                     | ({$bits(slot_t){~slot_write[j] & ~shift_up[j]}} & slot[(j + 1) % SLOTS]);
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic  slot_clock;
    slot_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= slot_next[j];
      end
    end

    assign slot[j] = stored;
  end

  // Window flags, one per ackID
  logic [SLOTS-1:0] retired_now;
  logic [SLOTS-1:0] passes_now;

  assign retired_now = accept_now ? (accept_second ? from_base_le[1] : from_base_le[0]) : '0;
  assign passes_now  = accept_now ? passes_acked : passes_plain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window    <= '0;
      higher_later <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (rewind_now) begin
          in_window[j]    <= fast_start & (5'(j) == retry_ackid);
          higher_later[j] <= 1'b0;
        end else begin
          if (retired_now[j]) begin
            in_window[j] <= 1'b0;
          end
          if (lost_withdraw && newest_slot[j]) begin
            in_window[j] <= 1'b0;
          end
          if (normal_start && next_slot[j]) begin
            in_window[j]    <= 1'b1;
            higher_later[j] <= 1'b0;
          end else if (normal_start && passes_now[j] && !in_order) begin
            higher_later[j] <= 1'b1;
          end
        end
      end
    end
  end

  // Counts and pointers. held_count is kept equal to sent_count +
  // waiting_count in its own register, so the sum stays off the start path.
  logic       plain_counts;
  logic       response_kept;
  logic       accept_started [2];
  logic       accept_left    [2];
  logic       accept_new     [2];
  logic       accept_old     [2];
  logic [5:0] sent_next;
  logic [5:0] waiting_next;
  logic [5:0] held_next;
  logic [5:0] sent_plus;
  logic [5:0] sent_minus;
  logic [5:0] waiting_minus;
  logic [5:0] held_plus;
  logic [5:0] response_held;

  assign plain_counts  = ~retry_now & ~response_now;
  assign response_kept = ~retry_now & response_now;
  assign sent_plus     = sent_count + 6'd1;
  assign sent_minus    = sent_count - 6'd1;
  assign waiting_minus = waiting_count - 6'd1;
  assign held_plus     = held_count + 6'd1;
  assign response_held = response_column ? response_left[1] : response_left[0];

  for (genvar c = 0; c < 2; c++) begin : g_accept
    logic this_column;
    assign this_column       = plain_counts & accept_now & ((c == 1) ? accept_second : ~accept_second);
    assign accept_started[c] = this_column & normal_start;
    assign accept_left[c]    = this_column & ~normal_start;
    assign accept_new[c]     = this_column & start_new;
    assign accept_old[c]     = this_column & ~start_new;
  end

  assign sent_next    = ({6{accept_started[1]}} & retire_started[1])
                      | ({6{accept_left[1]}} & retire_left[1])
                      | ({6{accept_started[0]}} & retire_started[0])
                      | ({6{accept_left[0]}} & retire_left[0])
                      | ({6{plain_counts & ~accept_now & normal_start}} & sent_plus)
                      | ({6{plain_counts & ~accept_now & ~normal_start & lost_withdraw}} & sent_minus)
                      | ({6{plain_counts & ~accept_now & ~normal_start & ~lost_withdraw}} & sent_count)
                      | {5'd0, fast_start};

  assign waiting_next = ({6{retry_first}} & rewind_left[0])
                      | ({6{retry_second}} & rewind_left[1])
                      | ({6{response_kept & response_rebase}} & held_count)
                      | ({6{response_kept & ~response_rebase}} & response_held)
                      | ({6{plain_counts & start_replay}} & waiting_minus)
                      | ({6{plain_counts & ~start_replay}} & waiting_count);

  assign held_next    = ({6{retry_first}} & rewind_held[0])
                      | ({6{retry_second}} & rewind_held[1])
                      | ({6{response_kept & response_rebase}} & held_count)
                      | ({6{response_kept & ~response_rebase}} & response_held)
                      | ({6{accept_new[1]}} & response_left[1])
                      | ({6{accept_old[1]}} & accept_held[1])
                      | ({6{accept_new[0]}} & response_left[0])
                      | ({6{accept_old[0]}} & accept_held[0])
                      | ({6{plain_counts & ~accept_now & start_new}} & held_plus)
                      | ({6{plain_counts & ~accept_now & ~start_new & lost_withdraw}} & {1'b0, held_less})
                      | ({6{plain_counts & ~accept_now & ~start_new & ~lost_withdraw}} & held_count);

  // End of the held run under each outcome. An acceptance moves
  // window_base and held_count by the same amount, a new packet and a
  // withdrawal move the end by one, and a retry keeps it but for the
  // withdrawn packet.
  logic       run_grows;
  logic       run_shrinks;
  logic       run_restarts;
  logic [4:0] run_end_next;

  assign run_grows    = plain_counts & start_new;
  assign run_shrinks  = (retry_first & symbol_withdraw[0]) | (retry_second & symbol_withdraw[1])
                      | (plain_counts & ~accept_now & ~start_new & lost_withdraw);
  assign run_restarts = response_kept & response_rebase;
  assign run_end_next = ({5{run_grows}} & (held_run_end + 5'd1))
                      | ({5{run_shrinks}} & held_end[1])
                      | ({5{run_restarts}} & response_ackid)
                      | ({5{~run_grows & ~run_shrinks & ~run_restarts}} & held_run_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_run_end <= 5'd0;
    end else begin
      held_run_end <= run_end_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base   <= 5'd0;
      next_ackid    <= 5'd0;
      sent_count    <= 6'd0;
      waiting_count <= 6'd0;
      held_count    <= 6'd0;
    end else begin
      sent_count    <= sent_next;
      waiting_count <= waiting_next;
      held_count    <= held_next;
      if (retry_now) begin
        window_base <= retry_ackid;
        next_ackid  <= fast_start ? (retry_first ? symbol_after[0] : symbol_after[1]) : retry_ackid;
      end else if (response_now) begin
        window_base <= response_ackid;
        next_ackid  <= response_ackid;
      end else begin
        if (accept_now) begin
          window_base <= accept_second ? symbol_after[1] : symbol_after[0];
        end
        if (normal_start) begin
          next_ackid <= next_ackid + 5'd1;
        end else if (lost_withdraw) begin
          next_ackid <= newest_ackid;
        end
      end
    end
  end

  // Newest new packet whose retry-store copy is not yet whole
  logic cut_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      if (start_new || fast_cut) begin
        cut_valid <= 1'b1;
      end else if (withdraw_now || last_write) begin
        cut_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (start_new),
    .test_enable (scan_en),
    .gated_clk   (cut_clock)
  );

  always_ff @(posedge cut_clock or negedge rst_n) begin
    if (!rst_n) begin
      cut_start  <= 9'd0;
      cut_offset <= 7'd0;
      cut_words  <= 6'd0;
    end else begin
      cut_start  <= chosen_read;
      cut_offset <= chosen_write[6:0];
      cut_words  <= chosen_words;
    end
  end

  // ---------------------------------------------------------------------------
  // Reclaim of retired packets, one per cycle
  // ---------------------------------------------------------------------------
  // reclaim_select is reclaim_pointer decoded, kept in its own register so
  // that the slot lookup is one AND-OR level
  logic [1:0] reclaim_prio;
  logic [5:0] reclaim_words;
  logic       reclaim_nread;
  logic [7:0] reclaim_tag;

  always_comb begin
    reclaim_prio  = 2'd0;
    reclaim_words = 6'd0;
    reclaim_nread = 1'b0;
    reclaim_tag   = 8'd0;
    for (int j = 0; j < SLOTS; j++) begin
      reclaim_prio  = reclaim_prio | ({2{reclaim_select[j]}} & slot[j].prio);
      reclaim_words = reclaim_words | ({6{reclaim_select[j]}} & slot[j].words);
      reclaim_nread = reclaim_nread | (reclaim_select[j] & slot[j].nread);
      reclaim_tag   = reclaim_tag | ({8{reclaim_select[j]}} & slot[j].tag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reclaim_pointer <= 5'd0;
      reclaim_select  <= SLOTS'(1);
      tag_acked       <= 1'b0;
      tag_acked_tag   <= 8'd0;
    end else begin
      tag_acked <= reclaim_step & reclaim_nread;
      if (response_now && response_rebase) begin
        reclaim_pointer <= response_ackid;
        reclaim_select  <= SLOTS'(1) << response_ackid;
      end else if (reclaim_step) begin
        reclaim_pointer <= reclaim_pointer + 5'd1;
        reclaim_select  <= {reclaim_select[SLOTS-2:0], reclaim_select[SLOTS-1]};
        tag_acked_tag   <= reclaim_tag;
      end
    end
  end

  // Region space, per priority. Every outcome is summed from registers and
  // the reclaim is taken off each in parallel. The outcome under each of the
  // four exclusive late selects is then prepared, so that take_plain,
  // take_acked, retry_first and retry_second come last.
  logic [3:0] returned;

  // room says whether the queue head fits its region. It is registered
  // from the next head size and space under each outcome, since the sum
  // and compare took 4.5 ns ahead of blocked_above. A pop always grows the
  // region and a return always shrinks it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        region_write[p] <= 7'd0;
        region_used[p]  <= 8'd0;
        room[p]         <= 1'b1;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic       reclaimed;
        logic       cut_here;
        logic [3:0] grow;
        logic [3:0] shrink;
        logic [3:0] keep;
        logic [3:0] late;
        logic [7:0] grown;
        logic [7:0] shrunk;
        logic [7:0] used_grown;
        logic [7:0] used_shrunk;
        logic [7:0] used_kept;
        logic [6:0] write_grown;
        logic [6:0] write_next;
        logic [7:0] used_next;
        logic [8:0] freed;
        logic       fits_grown;
        logic       fits_shrunk;
        logic       fits_kept;
        logic       room_next;

        reclaimed   = reclaim_step & (reclaim_prio == 2'(p));
        grown       = region_used[p] + {2'd0, head_words[p]};
        shrunk      = region_used[p] - {2'd0, cut_words};
        used_grown  = reclaimed ? grown - {2'd0, reclaim_words} : grown;
        used_shrunk = reclaimed ? shrunk - {2'd0, reclaim_words} : shrunk;
        used_kept   = reclaimed ? region_used[p] - {2'd0, reclaim_words} : region_used[p];
        write_grown = region_write[p] + {1'b0, head_words[p]};
        // Each test adds the words taken off the region to the limit, so
        // that the sums from registers run beside the reclaim lookup
        freed       = reclaimed ? {3'd0, reclaim_words} : 9'd0;
        fits_grown  = {3'd0, words_if_popped[p]} + {1'b0, grown} <= 9'd128 + freed;
        fits_shrunk = {3'd0, words_if_returned[p]} + {1'b0, region_used[p]}
                      <= 9'd128 + {3'd0, cut_words} + freed;
        fits_kept   = {3'd0, words_if_kept[p]} + {1'b0, region_used[p]} <= 9'd128 + freed;

        // Outcome under take_plain, take_acked, retry_first, retry_second
        cut_here  = cut_start[8:7] == 2'(p);
        late      = {retry_second, retry_first, take_acked, take_plain};
        grow      = {2'b00, choice_acked.new_onehot[p], choice_plain.new_onehot[p]};
        shrink[0] = ~grow[0] & lost_withdraw & cut_here;
        shrink[1] = ~grow[1] & lost_withdraw & cut_here;
        shrink[2] = (symbol_withdraw[0] | lost_withdraw) & cut_here;
        shrink[3] = (symbol_withdraw[1] | lost_withdraw) & cut_here;
        keep      = ~grow & ~shrink;

        write_next = 7'd0;
        used_next  = 8'd0;
        room_next  = 1'b0;
        for (int k = 0; k < 4; k++) begin
          room_next  = room_next
                     | (late[k] & ((grow[k] & fits_grown) | (shrink[k] & fits_shrunk) | (keep[k] & fits_kept)));
          write_next = write_next
                     | ({7{late[k]}} & (({7{grow[k]}} & write_grown)
                                      | ({7{shrink[k]}} & cut_offset)
                                      | ({7{keep[k]}} & region_write[p])));
          used_next  = used_next
                     | ({8{late[k]}} & (({8{grow[k]}} & used_grown)
                                      | ({8{shrink[k]}} & used_shrunk)
                                      | ({8{keep[k]}} & used_kept)));
        end
        region_write[p] <= write_next;
        region_used[p]  <= used_next;
        room[p]         <= room_next;
      end
    end
  end

  // ===========================================================================
  // Outbound queues
  // ===========================================================================
  entry_t commit_entry;

  assign commit_entry.words = 6'((8'(commit_cols) + 8'd1) >> 1);
  assign commit_entry.odd   = commit_cols[0];
  assign commit_entry.nread = commit_nread;
  assign commit_entry.tag   = commit_tag;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic       pushed;
    logic [4:0] count_pushed;

    assign pushed       = commit & (commit_prio == 2'(p));
    assign returned[p]  = withdraw_now & (cut_start[8:7] == 2'(p));
    assign count_pushed = queue_count[p] + {4'd0, pushed};

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic   entry_clock;
      entry_t stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (pushed & (queue_tail[p] == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= commit_entry;
        end
      end

      assign queue_entry[p][i] = stored;
    end

    // Word count of the queue head, kept in its own register to take the
    // entry lookup off the path to the start decision
    logic [3:0] head_after;
    logic [3:0] head_before;
    logic [5:0] words_after;
    logic [5:0] words_before;

    assign head_after   = queue_head[p] + 4'd1;
    assign head_before  = queue_head[p] - 4'd1;
    assign words_after  = queue_entry[p][head_after].words;
    assign words_before = queue_entry[p][head_before].words;

    logic [5:0] words_popped;
    logic       pushed_empty;
    logic       head_held;

    assign words_popped = (pushed && queue_tail[p] == head_after) ? commit_entry.words : words_after;
    assign pushed_empty = pushed & (queue_tail[p] == queue_head[p]);
    assign head_held    = ~popped[p] & ~returned[p];

    assign words_if_popped[p]   = words_popped;
    assign words_if_returned[p] = words_before;
    assign words_if_kept[p]     = pushed_empty ? commit_entry.words : head_words[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_words[p] <= 6'd0;
      end else begin
        head_words[p] <= ({6{popped[p]}} & words_popped)
                       | ({6{~popped[p] & returned[p]}} & words_before)
                       | ({6{head_held & pushed_empty}} & commit_entry.words)
                       | ({6{head_held & ~pushed_empty}} & head_words[p]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head[p]  <= 4'd0;
        queue_tail[p]  <= 4'd0;
        queue_count[p] <= 5'd0;
        queue_start[p] <= 7'd0;
      end else begin
        if (pushed) begin
          queue_tail[p] <= queue_tail[p] + 4'd1;
        end
        queue_head[p]  <= ({4{popped[p]}} & head_after)
                        | ({4{~popped[p] & returned[p]}} & head_before)
                        | ({4{head_held}} & queue_head[p]);
        queue_count[p] <= ({5{popped[p]}} & (count_pushed - 5'd1))
                        | ({5{~popped[p] & returned[p]}} & (count_pushed + 5'd1))
                        | ({5{head_held}} & count_pushed);
        queue_start[p] <= ({7{popped[p]}} & (queue_start[p] + {1'b0, head_words[p]}))
                        | ({7{~popped[p] & returned[p]}} & cut_start[6:0])
                        | ({7{head_held}} & queue_start[p]);
      end
    end
  end

  // ===========================================================================
  // Control columns toward the output
  // ===========================================================================
  logic       control_first_valid;
  control_t   control_first;
  control_t   control_second;
  logic       restart_pending;
  logic       request_issue;
  logic       packet_open;
  logic       early_restart;
  logic       early_first;
  logic       control_push_valid;
  control_t   control_push;

  assign request_issue = (state == LINK_REQUEST) & sending & port_free & ~freeze & ~restart_pending
                       & ~rewind_last & ~retry_now & ~response_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_first_valid  <= 1'b0;
      control_first        <= CTL_SOP;
      control_second_valid <= 1'b0;
      control_second       <= CTL_SOP;
      restart_pending      <= 1'b0;
    end else if (link_lost) begin
      control_first_valid  <= 1'b0;
      control_second_valid <= 1'b0;
      restart_pending      <= 1'b0;
    end else if (retry_now) begin
      control_second_valid <= 1'b0;
      control_first_valid  <= ~freeze;
      control_first        <= fast_start ? CTL_RESTART_SOP : CTL_RESTART;
      restart_pending      <= freeze;
    end else if (!freeze) begin
      control_second_valid <= control_first_valid & ~(early_first & (control_first == CTL_RESTART));
      control_second       <= early_first ? CTL_SOP : control_first;
      control_first_valid  <= (restart_pending & ~early_restart) | normal_start | request_issue;
      if (restart_pending) begin
        control_first <= CTL_RESTART;
      end else if (normal_start) begin
        control_first <= CTL_SOP;
      end else begin
        control_first <= CTL_LINK_REQUEST;
      end
      restart_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Output word
  // ===========================================================================
  // Acknowledgements ride in the stype0 of our own symbols, or in an SC
  // column of their own when there is room and no packet column.
  logic [2:0]  status_stype0;
  logic [4:0]  status_param0;
  logic [4:0]  status_param1;
  logic        open_end;
  logic        open_end_next;
  logic        packet_open_next;
  logic        push;
  logic        use_ack;
  logic [3:0]  push_kind;
  logic [63:0] push_data;

  assign status_stype0 = ack_valid ? ack_stype0 : STYPE0_STATUS;
  assign status_param0 = ack_valid ? ack_param0 : rx_expected_ackid;
  assign status_param1 = ack_valid ? ack_param1 : BUF_STATUS_RECEIVER;

  // A packet-retry stops the words of the packet being sent a word before
  // its restart-from-retry reaches the second control register. When that
  // packet is open on the output, the restart is sent from the first
  // control register or from restart_pending instead, so that no idle or
  // acknowledgement column falls inside the packet. A start-of-packet
  // that shared the restart's word follows in a word of its own.
  assign early_restart      = packet_open & ~control_second_valid & ~aligned.valid & ~open_end
                            & (restart_pending
                             | (control_first_valid & ((control_first == CTL_RESTART)
                                                     | (control_first == CTL_RESTART_SOP))));
  assign early_first        = early_restart & ~restart_pending;
  assign control_push_valid = control_second_valid | early_restart;
  assign control_push       = control_second_valid ? control_second : CTL_RESTART;

  always_comb begin
    push             = 1'b0;
    use_ack          = 1'b0;
    push_kind        = {COL_IDLE, COL_IDLE};
    push_data        = 64'd0;
    open_end_next    = open_end;
    packet_open_next = packet_open;

    if (control_push_valid) begin
      push    = 1'b1;
      use_ack = 1'b1;
      case (control_push)
        CTL_SOP: begin
          push_kind        = {COL_IDLE, COL_PD};
          push_data        = {32'd0, control_symbol(status_stype0, status_param0, status_param1,
                                                    STYPE1_SOP, 3'b000)};
          open_end_next    = 1'b0;
          packet_open_next = 1'b1;
        end
        CTL_RESTART_SOP: begin
          push_kind        = {COL_PD, COL_PD};
          push_data        = {control_symbol(status_stype0, status_param0, status_param1,
                                             STYPE1_RESTART, 3'b000),
                              control_symbol(STYPE0_STATUS, rx_expected_ackid, BUF_STATUS_RECEIVER,
                                             STYPE1_SOP, 3'b000)};
          open_end_next    = 1'b0;
          packet_open_next = 1'b1;
        end
        CTL_RESTART: begin
          push_kind        = {COL_PD, COL_IDLE};
          push_data        = {control_symbol(status_stype0, status_param0, status_param1,
                                             STYPE1_RESTART, 3'b000), 32'd0};
          open_end_next    = 1'b0;
          packet_open_next = 1'b0;
        end
        default: begin
          push_kind        = {COL_SC, COL_IDLE};
          push_data        = {control_symbol(status_stype0, status_param0, status_param1,
                                             STYPE1_LINK_REQUEST, CMD_INPUT_STATUS), 32'd0};
          open_end_next    = 1'b0;
          packet_open_next = 1'b0;
        end
      endcase
    end else if (aligned.valid) begin
      push      = 1'b1;
      push_kind = {COL_DATA, COL_DATA};
      push_data = aligned_word;
      if (aligned.first) begin
        push_data[63:59] = aligned.ackid;
      end
      if (aligned.last && aligned.odd) begin
        use_ack          = 1'b1;
        push_kind[1:0]   = COL_PD;
        push_data[31:0]  = control_symbol(status_stype0, status_param0, status_param1,
                                          STYPE1_EOP, 3'b000);
        open_end_next    = 1'b0;
        packet_open_next = 1'b0;
      end else if (aligned.last) begin
        open_end_next = 1'b1;
      end
    end else if (open_end) begin
      push             = 1'b1;
      use_ack          = 1'b1;
      push_kind        = {COL_PD, COL_IDLE};
      push_data        = {control_symbol(status_stype0, status_param0, status_param1,
                                         STYPE1_EOP, 3'b000), 32'd0};
      open_end_next    = 1'b0;
      packet_open_next = 1'b0;
    end else if (ack_valid) begin
      push      = 1'b1;
      use_ack   = 1'b1;
      push_kind = {COL_SC, COL_IDLE};
      push_data = {control_symbol(ack_stype0, ack_param0, ack_param1, STYPE1_NOP, 3'b000), 32'd0};
    end
  end

  // Queued acknowledgements are dropped while the link is down
  assign sending  = link_up & ~link_lost & link_active;
  assign ack_take = ack_valid & ((use_ack & push & ~freeze) | ~sending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_end    <= 1'b0;
      packet_open <= 1'b0;
    end else if (!freeze) begin
      open_end    <= open_end_next & sending;
      packet_open <= packet_open_next & sending;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------
  logic        out_valid;
  logic [3:0]  out_kind;
  logic        hold_valid;
  logic [3:0]  hold_kind;
  logic [63:0] hold_data;
  logic        out_pop;
  logic        out_load;
  logic        hold_load;
  logic        out_clock;
  logic        hold_clock;

  assign freeze    = hold_valid;
  assign out_pop   = out_valid & pcs_tx_ready;
  assign out_load  = sending & (out_pop | ~out_valid) & (hold_valid | push);
  assign hold_load = sending & out_valid & ~out_pop & ~hold_valid & push;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge out_clock) begin
    pcs_tx_data <= hold_valid ? hold_data : push_data;
  end

  always_ff @(posedge hold_clock) begin
    hold_data <= push_data;
    hold_kind <= push_kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_kind   <= 4'd0;
      hold_valid <= 1'b0;
    end else if (!sending) begin
      out_valid  <= 1'b0;
      out_kind   <= 4'd0;
      hold_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_kind  <= hold_valid ? hold_kind : push_kind;
      end else if (out_pop) begin
        out_valid <= 1'b0;
        out_kind  <= 4'd0;
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (out_pop) begin
        hold_valid <= 1'b0;
      end
    end
  end

  assign pcs_tx_valid = out_valid;
  assign pcs_tx_kind  = out_kind;

  // ===========================================================================
  // Link state and timers
  // ===========================================================================
  logic [3:0]  timer_prescale;
  logic [15:0] timer_count;
  logic        timer_reload;
  logic        timer_expired;
  logic        timeout_error;

  assign timer_expired = (timer_count == 16'd0) & (timer_prescale == 4'd15);
  assign timeout_error = (state == LINK_RUN) & (sent_count != 6'd0) & timer_expired;

  always_comb begin
    timer_reload = request_issue | rewind_now | accept_now;
    if (state == LINK_RUN && sent_count == 6'd0) begin
      timer_reload = 1'b1;
    end
    if (state == LINK_REQUEST) begin
      timer_reload = 1'b1;
    end
  end

  logic timer_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_primed <= 1'b0;
    end else begin
      timer_primed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_prescale <= 4'd0;
      timer_count    <= 16'd0;
    end else if (timer_reload || !timer_primed) begin
      timer_prescale <= 4'd0;
      timer_count    <= cfg_ack_timeout;
    end else if (!timer_expired) begin
      timer_prescale <= timer_prescale + 4'd1;
      if (timer_prescale == 4'd15) begin
        timer_count <= timer_count - 16'd1;
      end
    end
  end

  // Link-requests not yet answered. With more than one, a link-response may
  // answer an earlier request and report an ackID that the partner has
  // since passed, so the packets it leaves are sent again with the ackIDs
  // they hold, in that order, until all of them are retired. Renumbered,
  // they would meet the partner's later symbols for their first ackIDs.
  logic [1:0] requests_owed;
  logic [1:0] responses_seen;
  logic [2:0] owed_sum;
  logic       response_unsure;

  assign responses_seen  = 2'(symbol_good[0] & (symbol_stype0[0] == STYPE0_LINK_RESP))
                         + 2'(symbol_good[1] & (symbol_stype0[1] == STYPE0_LINK_RESP));
  assign owed_sum        = {1'b0, requests_owed} + {2'd0, request_issue};
  assign response_unsure = requests_owed > 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests_owed <= 2'd0;
    end else if (owed_sum <= {1'b0, responses_seen}) begin
      requests_owed <= 2'd0;
    end else if (owed_sum - {1'b0, responses_seen} > 3'd3) begin
      requests_owed <= 2'd3;
    end else begin
      requests_owed <= 2'(owed_sum - {1'b0, responses_seen});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_order <= 1'b0;
    end else if (response_kept) begin
      in_order <= response_unsure & ~response_rebase & (response_held != 6'd0);
    end else begin
      in_order <= in_order & (held_next != 6'd0);
    end
  end

  logic error_now;

  assign error_now = error_symbol | timeout_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= LINK_WAIT;
      link_up       <= 1'b0;
      link_up_last  <= 1'b0;
      link_lost     <= 1'b0;
      initialized   <= 1'b0;
      retry_stopped <= 1'b0;
      rewind_last   <= 1'b0;
      event_retried <= 1'b0;
      event_error   <= 1'b0;
      event_packet  <= 1'b0;
    end else begin
      link_up       <= pcs_link_up;
      link_up_last  <= link_up;
      // The flush after a loss of the link comes one cycle late, because a
      // start can still be decided in the first cycle with link_up low
      link_lost     <= link_up_last & ~link_up;
      rewind_last   <= rewind_now;
      event_retried <= (state == LINK_RUN)
                     & ((symbol_good[0] & (symbol_stype0[0] == STYPE0_RETRY))
                      | (symbol_good[1] & (symbol_stype0[1] == STYPE0_RETRY)));
      event_error   <= error_now;
      event_packet  <= accept_now;

      if (retry_now) begin
        retry_stopped <= 1'b1;
      end else if (link_lost) begin
        retry_stopped <= 1'b0;
      end else if (!freeze && control_push_valid
                   && (control_push == CTL_RESTART || control_push == CTL_RESTART_SOP)) begin
        retry_stopped <= 1'b0;
      end

      case (state)
        LINK_WAIT: begin
          if (timer_expired) begin
            state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (!link_up) begin
            initialized <= 1'b0;
          end else if (response_now) begin
            state       <= LINK_RUN;
            initialized <= 1'b1;
          end else if (request_issue) begin
            state <= LINK_AWAIT;
          end
        end
        LINK_AWAIT: begin
          if (!link_up) begin
            state       <= LINK_REQUEST;
            initialized <= 1'b0;
          end else if (response_now) begin
            state       <= LINK_RUN;
            initialized <= 1'b1;
          end else if (response_bad || timer_expired) begin
            state <= LINK_REQUEST;
          end
        end
        default: begin
          if (!link_up) begin
            state       <= LINK_REQUEST;
            initialized <= 1'b0;
          end else if (error_now) begin
            state <= LINK_REQUEST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_due <= 1'b0;
    end else if (state == LINK_AWAIT) begin
      repeat_due <= link_up & timer_expired & ~response_symbol;
    end else begin
      repeat_due <= repeat_due & (state == LINK_REQUEST) & link_up & ~response_symbol & ~request_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered start conditions
  // ---------------------------------------------------------------------------
  // Both are computed from the state after this edge where that state is
  // cheap to predict, and from this cycle's state otherwise. Every start or
  // rewind is followed by a cycle in which nothing can start, so a value one
  // cycle old is never used.
  logic port_free_next;
  logic skid_next;
  logic control_lag;
  logic words_drained;
  logic words_late;
  logic writes_pending_next;
  logic freeze_next;
  logic run_next;
  logic ack_backlog;
  logic ack_taken;
  logic start_last;
  logic restart_owed;
  logic backlog_hold;
  logic go_next;

  // A word left in the skid runs a cycle late, so the next start waits for
  // it, to keep its start-of-packet behind that word
  assign skid_next           = ~retry_now & (skid_load | (skid.valid & ~aligned_load));
  // A control column held by a freeze in the first control register while
  // its first word is already read makes the words run a cycle late, also
  // behind a restart-from-retry in the second one, so starts wait until
  // they have left
  assign control_lag         = freeze & control_first_valid;
  assign words_drained       = ~issued.valid & ~captured.valid & ~skid.valid & ~aligned.valid;
  assign port_free_next      = ~any_start & ~(sequence_active & ~retry_now) & ~skid_next & ~control_lag & ~words_late;
  assign writes_pending_next = (any_start & ~fast_replay & ~start_replay)
                             | (sequence_active & ~sequence_retry & ~retry_now)
                             | (issued.valid & ~issued.from_retry & ~retry_now);
  assign freeze_next         = sending & ((hold_valid & ~out_pop) | hold_load);
  assign run_next            = (state == LINK_RUN) & ~error_now & link_up;
  assign go_next             = run_next & cfg_link_enable & ~freeze_next & ~rewind_now & ~rewind_last
                             & ~(retry_now & freeze) & ~(restart_pending & freeze);

  // The first start after a restart-from-retry sent without its
  // start-of-packet is not held by the acknowledgement backlog, because
  // that start counts in the retry latency
  assign backlog_hold = ack_backlog & ~(restart_owed & ~start_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_taken    <= 1'b0;
      ack_backlog  <= 1'b0;
      start_last   <= 1'b0;
      words_late   <= 1'b0;
      restart_owed <= 1'b0;
    end else begin
      words_late   <= control_lag | (words_late & ~words_drained);
      start_last   <= any_start;
      ack_taken    <= ack_take;
      ack_backlog  <= ack_valid & (ack_backlog | ack_taken);
      restart_owed <= (control_first_valid & (control_first == CTL_RESTART)) | restart_pending
                    | (restart_owed & ~start_last & (state == LINK_RUN));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      may_start       <= '0;
      may_start_acked <= '0;
      not_blocked     <= '0;
      fast_allowed    <= 1'b0;
      port_free       <= 1'b1;
    end else begin
      port_free    <= port_free_next;
      fast_allowed <= go_next;
      // A replay waiting for the last retry-store write holds back its own
      // priority and every lower one, so no lower priority starts in its place
      for (int p = 0; p < 4; p++) begin
        logic replay_here;
        logic replay_over;
        replay_here = replay_valid_next & (replay_prio_next == 2'(p));
        replay_over = replay_valid_next & (replay_prio_next >= 2'(p));
        may_start[p]       <= replay_here | new_possible[p];
        may_start_acked[p] <= replay_here | new_possible_acked[p];
        not_blocked[p]     <= go_next & port_free_next & ~backlog_hold
                            & ~(replay_over & (writes_pending_next | start_last));
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  assign status = {initialized, retry_stopped,
                   (state == LINK_REQUEST) | (state == LINK_AWAIT), next_ackid};

endmodule
