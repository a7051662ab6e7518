// ============================================================================
// link_rx.sv : link receiver, packet checks and inbound store writes
// ============================================================================

module link_rx
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,
  input  logic        link_active,
  input  logic [7:0]  cfg_device_id,

  input  logic        pcs_link_up,
  input  logic        pcs_rx_valid,
  input  logic [3:0]  pcs_rx_kind,
  input  logic [63:0] pcs_rx_data,
  output logic [63:0] rx_col_data,
  output logic [1:0]  rx_col_good,

  output logic        ack_valid,
  output logic [2:0]  ack_stype0,
  output logic [4:0]  ack_param0,
  output logic [4:0]  ack_param1,
  input  logic        ack_take,

  output logic        store_wr_en,
  output logic [8:0]  store_wr_addr,
  output logic [63:0] store_wr_data,

  output logic        commit,
  output logic [1:0]  commit_prio,
  output logic [8:0]  commit_start,
  output logic [6:0]  commit_cols,
  input  logic        free,
  input  logic [1:0]  free_prio,
  input  logic [5:0]  free_words,

  output logic [7:0]  tag_lookup_tag,
  input  logic        tag_lookup_outstanding,
  input  logic        tag_lookup_free,
  output logic        tag_answer,
  output logic [7:0]  tag_answer_tag,
  output logic        drop,
  output logic [7:0]  drop_tag,
  output logic        drop_check,
  input  logic        drop_ready,

  output logic [7:0]  status,
  output logic        event_not_accepted,
  output logic        event_packet
);

  // Column events in the order they were received
  typedef enum logic [2:0] {
    EVENT_NONE,
    EVENT_END,
    EVENT_CUT,
    EVENT_OUTSIDE,
    EVENT_REQUEST,
    EVENT_RESTART
  } event_t;

  localparam int         ACK_DEPTH      = 8;
  localparam logic [5:0] INDEX_OVERLONG = 6'(MAX_PACKET_WORDS);
  localparam logic [5:0] INDEX_ICRC     = 6'd10;

  // CRC steps as XOR masks, one per result bit, so that each bit becomes a
  // balanced XOR tree over just the inputs it depends on. The masks are flat
  // vectors with one slice per result bit, because Icarus takes no
  // packed-array parameters.
  function automatic logic [255:0] state_masks(input int bytes);
    for (int i = 0; i < 16; i++) begin
      logic [15:0] column;
      column = (bytes == 8) ? crc16_next(16'(1) << i, 64'h0, 8) : crc16_next(16'(1) << i, 64'h0, 2);
      for (int j = 0; j < 16; j++) begin
        state_masks[16 * j + i] = column[j];
      end
    end
  endfunction

  function automatic logic [1023:0] data_masks(input int bytes);
    for (int i = 0; i < 64; i++) begin
      logic [15:0] column;
      column = (bytes == 8) ? crc16_next(16'h0, 64'(1) << i, 8) : crc16_next(16'h0, 64'(1) << i, 2);
      for (int j = 0; j < 16; j++) begin
        data_masks[64 * j + i] = column[j];
      end
    end
  endfunction

  function automatic logic [94:0] symbol_masks();
    for (int i = 0; i < 19; i++) begin
      logic [4:0] column;
      column = crc5(19'(1) << i) ^ crc5(19'h0);
      for (int j = 0; j < 5; j++) begin
        symbol_masks[19 * j + i] = column[j];
      end
    end
  endfunction

  localparam logic [255:0]  STATE_WORD   = state_masks(8);
  localparam logic [255:0]  STATE_MIDDLE = state_masks(2);
  localparam logic [1023:0] DATA_WORD    = data_masks(8);
  localparam logic [1023:0] DATA_MIDDLE  = data_masks(2);
  localparam logic [15:0]   SEED_WORD    = crc16_next(CRC16_SEED, 64'h0, 8);
  localparam logic [94:0]   SYMBOL_MASK  = symbol_masks();
  localparam logic [4:0]    SYMBOL_SEED  = crc5(19'h0);

  // ---------------------------------------------------------------------------
  // Receive register
  // ---------------------------------------------------------------------------
  // The CRC-5 of each control column is checked ahead of the register,
  // where the PCS input path has time to spare. The start decision in
  // link_tx then begins from a registered verdict.
  logic [3:0] rx_col_kind;
  logic       link_up;
  logic [3:0] port_kind;
  logic [1:0] port_good;

  assign port_kind = (pcs_rx_valid && link_active) ? pcs_rx_kind : {COL_IDLE, COL_IDLE};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [31:0] data;
      logic [4:0]  check;

      data = c == 0 ? pcs_rx_data[63:32] : pcs_rx_data[31:0];
      for (int j = 0; j < 5; j++) begin
        check[j] = ^(data[23:5] & SYMBOL_MASK[19 * j +: 19]) ^ SYMBOL_SEED[j] ^ data[j];
      end
      port_good[c] = port_kind[3 - 2 * c] && check == 5'b00000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_col_kind <= {COL_IDLE, COL_IDLE};
      rx_col_data <= 64'h0;
      rx_col_good <= 2'b00;
      link_up     <= 1'b0;
    end else begin
      rx_col_kind <= port_kind;
      rx_col_data <= pcs_rx_data;
      rx_col_good <= port_good;
      link_up     <= pcs_link_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode stage: column kinds, CRC-5 and stype1
  // ---------------------------------------------------------------------------
  logic [1:0]  column_kind [2];
  logic [31:0] column_data [2];

  assign column_kind[0] = rx_col_kind[3:2];
  assign column_kind[1] = rx_col_kind[1:0];
  assign column_data[0] = rx_col_data[63:32];
  assign column_data[1] = rx_col_data[31:0];

  logic [1:0]  is_data;
  logic [1:0]  is_start;
  logic [1:0]  is_end;
  logic [1:0]  is_cut;
  logic [1:0]  is_restart;
  logic [1:0]  is_request;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic       symbol_good;
      logic [2:0] stype1;

      symbol_good = rx_col_good[c];
      stype1      = column_data[c][10:8];

      is_data[c]    = column_kind[c] == COL_DATA;
      is_start[c]   = symbol_good && stype1 == STYPE1_SOP;
      is_end[c]     = symbol_good && stype1 == STYPE1_EOP;
      is_restart[c] = symbol_good && stype1 == STYPE1_RESTART;
      is_cut[c]     = symbol_good && (stype1 == STYPE1_STOMP || stype1 == STYPE1_RESTART || stype1 == STYPE1_LINK_REQUEST);
      is_request[c] = symbol_good && stype1 == STYPE1_LINK_REQUEST && column_data[c][7:5] == CMD_INPUT_STATUS;
    end
  end

  logic [1:0]  decode_data;
  logic [1:0]  decode_start;
  logic [1:0]  decode_end;
  logic [1:0]  decode_cut;
  logic [1:0]  decode_restart;
  logic [1:0]  decode_request;
  logic [31:0] decode_column [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_data    <= '0;
      decode_start   <= '0;
      decode_end     <= '0;
      decode_cut     <= '0;
      decode_restart <= '0;
      decode_request <= '0;
    end else begin
      decode_data    <= is_data;
      decode_start   <= is_start;
      decode_end     <= is_end;
      decode_cut     <= is_cut;
      decode_restart <= is_restart;
      decode_request <= is_request;
    end
  end

  always_ff @(posedge clk) begin
    decode_column[0] <= column_data[0];
    decode_column[1] <= column_data[1];
  end

  // ---------------------------------------------------------------------------
  // Frame stage: packet boundaries and word assembly
  // ---------------------------------------------------------------------------
  // A packet may start in either column, and idle columns may fall inside
  // it, so the upper half of a word waits here until its lower half comes.
  logic        frame_open;
  logic        frame_held;
  logic [31:0] frame_upper;
  logic [5:0]  frame_count;

  logic        next_open;
  logic        next_held;
  logic [31:0] next_upper;
  logic [5:0]  next_count;
  logic        emit;
  logic [63:0] emit_data;
  logic        emit_half;
  logic [5:0]  emit_index;
  event_t      emit_event [2];

  always_comb begin
    next_open  = frame_open;
    next_held  = frame_held;
    next_upper = frame_upper;
    next_count = frame_count;
    emit       = 1'b0;
    emit_data  = {frame_upper, decode_column[0]};
    emit_half  = 1'b0;
    emit_index = frame_count;

    for (int c = 0; c < 2; c++) begin
      emit_event[c] = EVENT_NONE;

      if (decode_data[c]) begin
        if (!next_open) begin
          emit_event[c] = EVENT_OUTSIDE;
        end else if (next_held) begin
          emit       = 1'b1;
          emit_data  = {next_upper, decode_column[c]};
          emit_half  = 1'b0;
          emit_index = next_count;
          next_held  = 1'b0;
          next_count = (next_count == INDEX_OVERLONG) ? next_count : next_count + 6'd1;
        end else begin
          next_upper = decode_column[c];
          next_held  = 1'b1;
        end
      end else if (decode_start[c] || decode_end[c]) begin
        // An odd column count leaves the last word half full
        if (next_open && next_held) begin
          emit       = 1'b1;
          emit_data  = {next_upper, 32'h0};
          emit_half  = 1'b1;
          emit_index = next_count;
        end
        if (next_open && (next_held || next_count != 6'd0)) begin
          emit_event[c] = EVENT_END;
        end else if (next_open || decode_end[c]) begin
          emit_event[c] = EVENT_OUTSIDE;
        end
        next_open  = decode_start[c];
        next_held  = 1'b0;
        next_count = 6'd0;
      end else if (decode_cut[c]) begin
        if (decode_request[c]) begin
          emit_event[c] = EVENT_REQUEST;
        end else if (decode_restart[c]) begin
          emit_event[c] = EVENT_RESTART;
        end else if (next_open) begin
          emit_event[c] = EVENT_CUT;
        end
        next_open  = 1'b0;
        next_held  = 1'b0;
        next_count = 6'd0;
      end
    end
  end

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_half;
  logic        word_first;
  logic [5:0]  word_index;
  event_t      word_event [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_held    <= 1'b0;
      frame_count   <= 6'd0;
      word_valid    <= 1'b0;
      word_half     <= 1'b0;
      word_first    <= 1'b0;
      word_index    <= 6'd0;
      word_event[0] <= EVENT_NONE;
      word_event[1] <= EVENT_NONE;
    end else begin
      frame_open    <= next_open;
      frame_held    <= next_held;
      frame_count   <= next_count;
      word_valid    <= emit;
      word_half     <= emit_half;
      word_first    <= emit_index == 6'd0;
      word_index    <= emit_index;
      word_event[0] <= emit_event[0];
      word_event[1] <= emit_event[1];
    end
  end

  always_ff @(posedge clk) begin
    frame_upper <= next_upper;
    word_data   <= emit_data;
  end

  // ---------------------------------------------------------------------------
  // CRC data stage: share of each word in the CRC-16
  // ---------------------------------------------------------------------------
  // The CRC is split into a share of the data, formed here, and a share of
  // the running value, added in the next stage, so that no stage holds the
  // whole XOR tree of 64 data bits and 16 state bits. A half word runs
  // through all eight bytes with its lower half zero. Zero bytes never
  // take a nonzero value to zero, so the check at the end still holds.
  logic [63:0] share_input;

  assign share_input = word_first ? {6'b000000, word_data[57:0]} : word_data;

  logic        share_valid;
  logic [63:0] share_data;
  logic        share_half;
  logic        share_first;
  logic [5:0]  share_index;
  event_t      share_event [2];
  logic [15:0] share_word;
  logic [15:0] share_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_valid    <= 1'b0;
      share_half     <= 1'b0;
      share_first    <= 1'b0;
      share_index    <= 6'd0;
      share_event[0] <= EVENT_NONE;
      share_event[1] <= EVENT_NONE;
    end else begin
      share_valid    <= word_valid;
      share_half     <= word_half;
      share_first    <= word_first;
      share_index    <= word_index;
      share_event[0] <= word_event[0];
      share_event[1] <= word_event[1];
    end
  end

  always_ff @(posedge clk) begin
    share_data <= word_data;
    for (int j = 0; j < 16; j++) begin
      share_word[j]   <= ^(share_input & DATA_WORD[64 * j +: 64]);
      share_middle[j] <= ^(share_input & DATA_MIDDLE[64 * j +: 64]);
    end
  end

  // RESPONSE header of a first word, as in_convert maps it. Its targetTID
  // is looked up in the tag pool from the word stage, and the state reaches
  // the verdict stage with the word.
  logic       share_response;
  logic       share_response_error;
  logic [3:0] share_ttype;
  logic [3:0] share_status;

  assign share_ttype  = share_data[31:28];
  assign share_status = share_data[27:24];

  assign share_response_error = share_status == RIO_STATUS_ERROR
                             && (share_ttype == TTYPE_RESPONSE_NODATA || share_ttype == TTYPE_RESPONSE_DATA);
  assign share_response       = share_data[47:40] == cfg_device_id
                             && share_data[53:52] == 2'b00
                             && share_data[51:48] == FTYPE_RESPONSE
                             && (share_response_error
                                 || (share_ttype == TTYPE_RESPONSE_DATA && share_status == RIO_STATUS_DONE));

  assign tag_lookup_tag = word_data[23:16];

  // ---------------------------------------------------------------------------
  // CRC state stage: running CRC-16 and packet length
  // ---------------------------------------------------------------------------
  // The check runs over the whole packet with both CRC fields and the pad,
  // so a good packet leaves the running value at zero. The intermediate
  // CRC is checked once the length shows that the packet carries one.
  logic [15:0] crc_value;
  logic        crc_middle_bad;
  logic        crc_long;
  logic        crc_length_bad;
  logic [6:0]  crc_cols;
  logic [5:0]  crc_words;

  logic [15:0] state_word;
  logic [15:0] crc_next;
  logic [15:0] crc_middle;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      state_word[j] = share_first ? SEED_WORD[j] : ^(crc_value & STATE_WORD[16 * j +: 16]);
      crc_middle[j] = ^(crc_value & STATE_MIDDLE[16 * j +: 16]) ^ share_middle[j];
    end
  end

  assign crc_next = state_word ^ share_word;

  logic        check_valid;
  logic [63:0] check_data;
  logic        check_first;
  logic [5:0]  check_index;
  event_t      check_event [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_value      <= CRC16_SEED;
      crc_middle_bad <= 1'b0;
      crc_long       <= 1'b0;
      crc_length_bad <= 1'b0;
      crc_cols       <= 7'd0;
      crc_words      <= 6'd0;
      check_valid    <= 1'b0;
      check_first    <= 1'b0;
      check_index    <= 6'd0;
      check_event[0] <= EVENT_NONE;
      check_event[1] <= EVENT_NONE;
    end else begin
      if (share_valid) begin
        crc_value      <= crc_next;
        crc_long       <= share_index > INDEX_ICRC || (share_index == INDEX_ICRC && !share_half);
        crc_length_bad <= share_index == INDEX_OVERLONG || (share_first && share_half);
        crc_cols       <= {share_index, 1'b0} + (share_half ? 7'd1 : 7'd2);
        crc_words      <= share_index + 6'd1;
        if (share_first) begin
          crc_middle_bad <= 1'b0;
        end else if (share_index == INDEX_ICRC) begin
          crc_middle_bad <= crc_middle != 16'h0;
        end
      end
      check_valid    <= share_valid;
      check_first    <= share_first;
      check_index    <= share_index;
      check_event[0] <= share_event[0];
      check_event[1] <= share_event[1];
    end
  end

  always_ff @(posedge clk) begin
    check_data <= share_data;
  end

  logic check_response;
  logic check_response_error;
  logic check_tag_outstanding;
  logic check_tag_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_response        <= 1'b0;
      check_response_error  <= 1'b0;
      check_tag_outstanding <= 1'b0;
      check_tag_free        <= 1'b0;
    end else begin
      check_response        <= share_response;
      check_response_error  <= share_response_error;
      check_tag_outstanding <= tag_lookup_outstanding;
      check_tag_free        <= tag_lookup_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict stage: checks, store writes, commit and responses
  // ---------------------------------------------------------------------------
  logic        error_stopped;
  logic        retry_stopped;
  logic [4:0]  expected_ackid;

  logic        packet_active;
  logic        packet_ackid_bad;
  logic        packet_no_room;
  logic        packet_response;
  logic        packet_error;
  logic        packet_drop;
  logic [7:0]  packet_tag;
  logic [1:0]  packet_prio;
  logic [6:0]  packet_start;
  logic [6:0]  write_pointer;

  logic [6:0]  region_base    [4];
  logic [7:0]  region_free    [4];
  logic [4:0]  region_packets [4];

  logic        end_crc_good;
  logic        end_error;
  logic        end_data_form;
  logic        end_form_ok;

  assign end_crc_good = crc_value == 16'h0 && !(crc_long && crc_middle_bad);

  // RESPONSE lengths that in_convert forwards, by column count
  assign end_error     = (check_valid && check_first) ? check_response_error : packet_error;
  assign end_data_form = crc_cols[0] ? (crc_cols >= 7'd23 && crc_cols <= 7'd67)
                                     : (crc_cols >= 7'd4 && crc_cols <= 7'd20);
  assign end_form_ok   = end_data_form || (end_error && crc_cols == 7'd2);

  logic        verdict_error;
  logic        verdict_retry;
  logic [4:0]  verdict_ackid;
  logic        verdict_active;
  logic        verdict_ackid_bad;
  logic        verdict_no_room;
  logic        verdict_full;
  logic        verdict_response;
  logic        verdict_drop;
  logic [7:0]  verdict_tag;
  logic [1:0]  verdict_prio;
  logic [6:0]  verdict_start;
  logic [6:0]  verdict_pointer;
  logic        verdict_write;
  logic [8:0]  verdict_address;
  logic [63:0] verdict_data;
  logic        verdict_accept;
  logic        verdict_respond;
  logic [2:0]  verdict_stype0;
  logic [4:0]  verdict_param0;
  logic [4:0]  verdict_param1;

  always_comb begin
    verdict_error     = error_stopped;
    verdict_retry     = retry_stopped;
    verdict_ackid     = expected_ackid;
    verdict_active    = packet_active;
    verdict_ackid_bad = packet_ackid_bad;
    verdict_no_room   = packet_no_room;
    verdict_full      = 1'b0;
    verdict_response  = packet_response;
    verdict_drop      = packet_drop;
    verdict_tag       = packet_tag;
    verdict_prio      = packet_prio;
    verdict_start     = packet_start;
    verdict_pointer   = write_pointer;
    verdict_write     = 1'b0;
    verdict_address   = {packet_prio, write_pointer};
    verdict_data      = check_data;
    verdict_accept    = 1'b0;
    verdict_respond   = 1'b0;
    verdict_stype0    = STYPE0_ACCEPTED;
    verdict_param0    = expected_ackid;
    verdict_param1    = BUF_STATUS_RECEIVER;

    // Word into the store. The ackID and the room are checked at the
    // first word, and a packet with more than 35 words writes no further.
    // A RESPONSE whose tag is free, or stale with its region full, is taken
    // without a store write and dropped. Bit 63 of a stored RESPONSE's first
    // word, an ackID bit, tells in_convert that its tag is held.
    if (check_valid && check_first) begin
      verdict_prio      = check_data[55:54];
      verdict_active    = !error_stopped && !retry_stopped;
      verdict_ackid_bad = check_data[63:59] != expected_ackid;
      verdict_full      = region_free[verdict_prio] < 8'(MAX_PACKET_WORDS) || region_packets[verdict_prio][4];
      verdict_response  = check_response;
      verdict_drop      = check_response && drop_ready && (check_tag_free || (verdict_full && !check_tag_outstanding));
      verdict_tag       = check_data[23:16];
      verdict_no_room   = verdict_full && !verdict_drop;
      verdict_start     = region_base[verdict_prio];
      verdict_address   = {verdict_prio, verdict_start};
      verdict_pointer   = verdict_start + 7'd1;
      verdict_data      = {check_response, 4'b0000, check_data[58:0]};
      verdict_write     = verdict_active && !verdict_ackid_bad && !verdict_no_room && !verdict_drop;
    end else if (check_valid) begin
      verdict_pointer   = write_pointer + 7'd1;
      verdict_write     = packet_active && !packet_ackid_bad && !packet_no_room && !packet_drop
                          && check_index != INDEX_OVERLONG;
    end

    // Events in column order. When two responses fall in one cycle the
    // later one is queued, because it also covers the earlier one.
    for (int e = 0; e < 2; e++) begin
      case (check_event[e])
        EVENT_END: begin
          if (verdict_active) begin
            verdict_respond = 1'b1;
            verdict_param0  = verdict_ackid;
            if (verdict_ackid_bad) begin
              verdict_stype0 = STYPE0_NOT_ACCEPTED;
              verdict_param1 = CAUSE_UNEXPECTED_ACKID;
              verdict_error  = 1'b1;
            end else if (crc_length_bad) begin
              verdict_stype0 = STYPE0_NOT_ACCEPTED;
              verdict_param1 = CAUSE_GENERAL;
              verdict_error  = 1'b1;
            end else if (!end_crc_good) begin
              verdict_stype0 = STYPE0_NOT_ACCEPTED;
              verdict_param1 = CAUSE_BAD_CRC;
              verdict_error  = 1'b1;
            end else if (verdict_no_room) begin
              verdict_stype0 = STYPE0_RETRY;
              verdict_param1 = BUF_STATUS_RECEIVER;
              verdict_retry  = 1'b1;
            end else begin
              verdict_stype0 = STYPE0_ACCEPTED;
              verdict_param1 = BUF_STATUS_RECEIVER;
              verdict_accept = 1'b1;
              verdict_ackid  = verdict_ackid + 5'd1;
            end
          end
          verdict_active = 1'b0;
        end
        EVENT_CUT: begin
          verdict_active = 1'b0;
        end
        EVENT_OUTSIDE: begin
          if (!verdict_error && !verdict_retry) begin
            verdict_respond = 1'b1;
            verdict_stype0  = STYPE0_NOT_ACCEPTED;
            verdict_param0  = verdict_ackid;
            verdict_param1  = CAUSE_GENERAL;
            verdict_error   = 1'b1;
          end
        end
        EVENT_REQUEST: begin
          verdict_respond = 1'b1;
          verdict_stype0  = STYPE0_LINK_RESP;
          verdict_param0  = verdict_ackid;
          if (verdict_error) begin
            verdict_param1 = PORT_ERROR_STOPPED;
          end else if (verdict_retry) begin
            verdict_param1 = PORT_RETRY_STOPPED;
          end else begin
            verdict_param1 = PORT_OK;
          end
          verdict_error  = 1'b0;
          verdict_retry  = 1'b0;
          verdict_active = 1'b0;
        end
        EVENT_RESTART: begin
          verdict_retry  = 1'b0;
          verdict_active = 1'b0;
        end
        default: ;
      endcase
    end
  end

  // Input state and packet context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_stopped    <= 1'b0;
      retry_stopped    <= 1'b0;
      packet_active    <= 1'b0;
      packet_ackid_bad <= 1'b0;
      packet_no_room   <= 1'b0;
      packet_prio      <= 2'd0;
      packet_start     <= 7'd0;
      write_pointer    <= 7'd0;
    end else begin
      error_stopped    <= verdict_error;
      retry_stopped    <= verdict_retry;
      packet_active    <= verdict_active;
      packet_ackid_bad <= verdict_ackid_bad;
      packet_no_room   <= verdict_no_room;
      packet_prio      <= verdict_prio;
      packet_start     <= verdict_start;
      write_pointer    <= verdict_pointer;
    end
  end

  // RESPONSE context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_response <= 1'b0;
      packet_error    <= 1'b0;
      packet_drop     <= 1'b0;
      packet_tag      <= 8'd0;
    end else begin
      packet_response <= verdict_response;
      packet_error    <= end_error;
      packet_drop     <= verdict_drop;
      packet_tag      <= verdict_tag;
    end
  end

  // The expected ackID survives a link reset alone
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      expected_ackid <= 5'd0;
    end else if (link_active) begin
      expected_ackid <= verdict_ackid;
    end
  end

  // Store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_en   <= 1'b0;
      store_wr_addr <= 9'd0;
    end else begin
      store_wr_en   <= verdict_write;
      store_wr_addr <= verdict_address;
    end
  end

  always_ff @(posedge clk) begin
    store_wr_data <= verdict_data;
  end

  // Commit and region space. A dropped RESPONSE is accepted without a
  // commit, and the drop is known before the late accept.
  logic verdict_commit;

  assign verdict_commit = verdict_accept && !verdict_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit       <= 1'b0;
      commit_prio  <= 2'd0;
      commit_start <= 9'd0;
      commit_cols  <= 7'd0;
      event_packet <= 1'b0;
    end else begin
      commit       <= verdict_commit;
      event_packet <= verdict_accept;
      if (verdict_accept) begin
        commit_prio  <= verdict_prio;
        commit_start <= {verdict_prio, verdict_start};
        commit_cols  <= crc_cols;
      end
    end
  end

  // Tag of a RESPONSE taken in, held while it is stored or dropped here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_answer     <= 1'b0;
      tag_answer_tag <= 8'd0;
      drop           <= 1'b0;
      drop_tag       <= 8'd0;
      drop_check     <= 1'b0;
    end else begin
      tag_answer     <= verdict_commit && verdict_response;
      tag_answer_tag <= verdict_tag;
      drop           <= verdict_accept && verdict_drop;
      drop_tag       <= verdict_tag;
      drop_check     <= end_form_ok;
    end
  end

  // Both results are formed ahead of the late accept, which only selects
  logic [7:0]  free_kept    [4];
  logic [4:0]  packets_kept [4];
  logic [3:0]  region_commit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic freed;

      freed            = free && free_prio == 2'(p);
      free_kept[p]     = region_free[p] + (freed ? {2'b00, free_words} : 8'd0);
      packets_kept[p]  = region_packets[p] - {4'd0, freed};
      region_commit[p] = verdict_commit && verdict_prio == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        region_base[p]    <= 7'd0;
        region_free[p]    <= 8'(REGION_WORDS);
        region_packets[p] <= 5'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (region_commit[p]) begin
          region_base[p]    <= verdict_pointer;
          region_free[p]    <= free_kept[p] - {2'b00, crc_words};
          region_packets[p] <= packets_kept[p] + 5'd1;
        end else begin
          region_free[p]    <= free_kept[p];
          region_packets[p] <= packets_kept[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response queue toward link_tx
  // ---------------------------------------------------------------------------
  logic        response_valid;
  logic [12:0] response_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_entry <= 13'd0;
    end else begin
      response_valid <= verdict_respond;
      if (verdict_respond) begin
        response_entry <= {verdict_stype0, verdict_param0, verdict_param1};
      end
    end
  end

  // A full queue takes a new response in place of its last entry. Every
  // response covers the ones queued before it: packet-accepted and
  // packet-retry retire all older packets at the partner, and
  // packet-not-accepted and link-response lead to a link-response.
  logic [12:0] ack_entry [ACK_DEPTH];
  logic [2:0]  ack_read;
  logic [2:0]  ack_write;
  logic [3:0]  ack_count;
  logic        ack_full;
  logic        ack_pop;

  assign ack_full = ack_count == 4'(ACK_DEPTH);
  assign ack_pop  = ack_take && ack_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ACK_DEPTH; i++) begin
        ack_entry[i] <= 13'd0;
      end
      ack_read  <= 3'd0;
      ack_write <= 3'd0;
      ack_count <= 4'd0;
    end else begin
      if (response_valid && ack_full) begin
        ack_entry[ack_write - 3'd1] <= response_entry;
      end else if (response_valid) begin
        ack_entry[ack_write] <= response_entry;
        ack_write            <= ack_write + 3'd1;
      end
      if (ack_pop) begin
        ack_read <= ack_read + 3'd1;
      end
      ack_count <= ack_count + {3'd0, response_valid && !ack_full} - {3'd0, ack_pop};
    end
  end

  assign ack_valid  = ack_count != 4'd0;
  assign ack_stype0 = ack_entry[ack_read][12:10];
  assign ack_param0 = ack_entry[ack_read][9:5];
  assign ack_param1 = ack_entry[ack_read][4:0];

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_not_accepted <= 1'b0;
    end else begin
      event_not_accepted <= ack_pop && ack_stype0 == STYPE0_NOT_ACCEPTED;
    end
  end

  assign status = {link_up, retry_stopped, error_stopped, expected_ackid};

endmodule
