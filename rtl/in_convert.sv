// ============================================================================
// in_convert.sv : inbound store packets into mesh packets
// ============================================================================

module in_convert
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,
  input  logic        link_active,
  input  logic        link_active_next,
  input  logic        mesh_abort,
  input  logic        scan_en,
  input  logic [7:0]  cfg_device_id,
  input  logic [7:0]  cfg_node_id,

  input  logic        commit,
  input  logic [1:0]  commit_prio,
  input  logic [8:0]  commit_start,
  input  logic [6:0]  commit_cols,
  output logic        free,
  output logic [1:0]  free_prio,
  output logic [5:0]  free_words,

  output logic        store_rd_en,
  output logic [8:0]  store_rd_addr,
  input  logic [63:0] store_rd_data,

  output logic        table_rd_en,
  output logic [7:0]  table_rd_addr,
  input  logic [31:0] table_rd_data,

  input  logic        link_drop,
  input  logic [7:0]  link_drop_tag,
  input  logic        link_drop_check,
  output logic        link_drop_ready,

  output logic        tag_check,
  output logic        tag_check_drop,
  output logic        tag_withdraw,
  output logic [7:0]  tag_check_tag,
  input  logic        tag_verdict_valid,
  input  logic        tag_verdict_forward,
  input  logic        tag_error_valid,
  input  logic [7:0]  tag_error_tag,
  output logic        tag_error_take,

  output logic        tx_push,
  output logic [1:0]  tx_vc,
  output logic [1:0]  tx_kind,
  output logic [63:0] tx_flit,
  input  logic [3:0]  tx_space,
  input  logic [3:0]  tx_open_ok,

  output logic        event_dropped
);

  // Flit buffer entries per region, with two-bit pointers
  localparam logic [2:0] BUFFER_DEPTH = 3'd4;

  // Word position within a packet, as seen by the byte shifter
  localparam logic [1:0] STEP_ONE   = 2'd0;
  localparam logic [1:0] STEP_EARLY = 2'd1;
  localparam logic [1:0] STEP_TEN   = 2'd2;
  localparam logic [1:0] STEP_LATE  = 2'd3;

  typedef enum logic [2:0] {
    ERROR_IDLE,
    ERROR_READ,
    ERROR_COPY,
    ERROR_READY,
    ERROR_CLAIMED
  } error_state_t;

  // CRC-32 step matrices, built from the package function. Each CRC bit is
  // then one balanced XOR tree, where the 64-step recursion maps to a chain
  // too long for the cycle. Row r sits at bits 32r (state) or 64r (data).
  function automatic logic [1023:0] crc_state_masks();
    logic [1023:0] masks;
    logic [31:0]   image;
    for (int column = 0; column < 32; column++) begin
      image = crc32_next64(32'd1 << column, 64'd0);
      for (int row = 0; row < 32; row++) begin
        masks[32 * row + column] = image[row];
      end
    end
    return masks;
  endfunction

  function automatic logic [2047:0] crc_data_masks();
    logic [2047:0] masks;
    logic [31:0]   image;
    for (int column = 0; column < 64; column++) begin
      image = crc32_next64(32'd0, 64'd1 << column);
      for (int row = 0; row < 32; row++) begin
        masks[64 * row + column] = image[row];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] CRC_STATE_MASK = crc_state_masks();
  localparam logic [2047:0] CRC_DATA_MASK  = crc_data_masks();

  // ---------------------------------------------------------------------------
  // Signals used across stages
  // ---------------------------------------------------------------------------
  logic [3:0]       queue_ready;
  logic [3:0]       queue_pop;
  logic [3:0][6:0]  queue_head_start;
  logic [3:0][6:0]  queue_head_cols;

  logic [3:0]       busy;
  logic [3:0]       first_due;
  logic [3:0]       tail_due;
  logic [3:0]       error_packet;
  logic [3:0][6:0]  next_addr;
  logic [3:0][5:0]  word_index;
  logic [3:0][6:0]  packet_cols;
  logic [3:0]       request;
  logic [3:0]       grant;
  logic [3:0]       load_error;
  logic             abort_held;

  logic [3:0]       region_response;
  logic [3:0]       crc_noflit;
  logic [3:0][2:0]  buffer_count;
  logic [3:0][1:0]  buffer_head_kind;
  logic [3:0][63:0] buffer_head_flit;
  logic [3:0]       pop;

  error_state_t     error_state;
  logic [31:0]      error_entry;
  logic             error_ready;
  logic [1:0]       error_vc;
  logic             error_recorded;
  logic             error_from_record;
  logic [3:0]       record_due;

  // ---------------------------------------------------------------------------
  // Descriptor queues
  // ---------------------------------------------------------------------------
  for (genvar region = 0; region < 4; region++) begin : g_queue
    logic [15:0][6:0] start_entry;
    logic [15:0][6:0] cols_entry;
    logic [4:0]       write_ptr;
    logic [4:0]       read_ptr;
    logic             push;

    assign push = commit && commit_prio == 2'(region);

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic       entry_clock;
      logic [6:0] start;
      logic [6:0] cols;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_ptr[3:0] == 4'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        start <= commit_start[6:0];
        cols  <= commit_cols;
      end

      assign start_entry[entry] = start;
      assign cols_entry[entry]  = cols;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 5'd1;
        end
        if (queue_pop[region]) begin
          read_ptr <= read_ptr + 5'd1;
        end
      end
    end

    assign queue_ready[region]      = write_ptr != read_ptr;
    assign queue_head_start[region] = start_entry[read_ptr[3:0]];
    assign queue_head_cols[region]  = cols_entry[read_ptr[3:0]];
  end

  // ---------------------------------------------------------------------------
  // Packet sequencers and read credits
  // ---------------------------------------------------------------------------
  // New packets wait while the mesh side is in reset. The registered copy of
  // the abort keeps it off the store address path; outputs use the live one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end else begin
      abort_held <= mesh_abort;
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_sequencer
    logic [5:0] head_words;
    logic [6:0] cols;
    logic [5:0] stop_index;
    logic [5:0] skip_index;
    logic       odd_long;
    logic       last_word;
    logic [2:0] credit;
    logic [2:0] credit_gain;
    logic [2:0] credit_base;
    logic       head_clock;

    assign head_words = 6'((queue_head_cols[region] + 7'd1) >> 1);

    // Error responses go ahead of stored packets when the region is idle
    assign load_error[region] = !busy[region] && error_ready && error_vc == 2'(region);
    assign queue_pop[region]  = !busy[region] && !load_error[region] && queue_ready[region] && !record_due[region];

    // A long RESPONSE ends in a word holding only its CRC and pad, so that
    // word is not read and the tail takes its slot.
    assign last_word = word_index[region] == stop_index
                    || (odd_long && region_response[region] && word_index[region] == skip_index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[region]         <= 1'b0;
        first_due[region]    <= 1'b0;
        tail_due[region]     <= 1'b0;
        error_packet[region] <= 1'b0;
        next_addr[region]    <= '0;
        word_index[region]   <= '0;
      end else if (grant[region]) begin
        if (tail_due[region]) begin
          busy[region]     <= 1'b0;
          tail_due[region] <= 1'b0;
        end else if (error_packet[region]) begin
          first_due[region] <= 1'b0;
          tail_due[region]  <= 1'b1;
        end else begin
          first_due[region] <= 1'b0;
          if (last_word) begin
            tail_due[region] <= 1'b1;
          end else begin
            word_index[region] <= word_index[region] + 6'd1;
            next_addr[region]  <= next_addr[region] + 7'd1;
          end
        end
      end else if (load_error[region]) begin
        busy[region]         <= 1'b1;
        first_due[region]    <= 1'b1;
        error_packet[region] <= 1'b1;
      end else if (queue_pop[region]) begin
        busy[region]         <= 1'b1;
        first_due[region]    <= 1'b1;
        error_packet[region] <= 1'b0;
        next_addr[region]    <= queue_head_start[region];
        word_index[region]   <= '0;
      end
    end

    // Fields from the queue head
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (queue_pop[region] && !grant[region]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        cols       <= '0;
        stop_index <= '0;
        skip_index <= '0;
        odd_long   <= 1'b0;
      end else begin
        cols       <= queue_head_cols[region];
        stop_index <= head_words - 6'd1;
        skip_index <= head_words - 6'd2;
        odd_long   <= queue_head_cols[region][0] && queue_head_cols[region] >= 7'd23;
      end
    end

    assign packet_cols[region] = cols;

    // Credits count free flit buffer entries less tokens in flight
    assign credit_gain = (mesh_abort ? buffer_count[region] : {2'd0, pop[region]})
                       + {2'd0, crc_noflit[region]};

    assign credit_base = credit + credit_gain;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit <= BUFFER_DEPTH;
      end else if (grant[region]) begin
        credit <= credit_base - 3'd1;
      end else begin
        credit <= credit_base;
      end
    end

    // A packet start needs two credits because its second token is locked
    // to the next slot.
    assign request[region] = busy[region]
                          && (first_due[region] ? (credit >= 3'd2 && !abort_held)
                                                : credit != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Store read arbiter
  // ---------------------------------------------------------------------------
  logic       grant_valid;
  logic [1:0] grant_region;
  logic       grant_fetch;
  logic [3:0] grant_after;
  logic [3:0] pick;
  logic [3:0] pick_later;
  logic [3:0] pick_any;
  logic       lock_valid;
  logic [3:0] lock_grant;

  // Round robin: regions after the last one served come first
  assign pick_later = request & grant_after;
  assign pick_any   = pick_later != 4'b0000 ? pick_later : request;

  assign pick = {pick_any[3] && pick_any[2:0] == 3'b000,
                 pick_any[2] && pick_any[1:0] == 2'b00,
                 pick_any[1] && !pick_any[0],
                 pick_any[0]};

  // The word after a packet's first word is read in the next slot, so the
  // request checks can use wdptr from that word.
  assign grant        = lock_valid ? lock_grant : pick;
  assign grant_valid  = grant != 4'b0000;
  assign grant_region = {grant[3] || grant[2], grant[3] || grant[1]};
  assign grant_fetch  = !tail_due[grant_region] && !error_packet[grant_region];

  assign store_rd_en   = grant_valid && grant_fetch;
  assign store_rd_addr = {grant_region, next_addr[grant_region]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_after <= 4'b1110;
      lock_valid  <= 1'b0;
      lock_grant  <= '0;
    end else begin
      if (grant_valid) begin
        grant_after <= {grant[2] || grant[1] || grant[0],
                        grant[1] || grant[0],
                        grant[0],
                        1'b0};
      end
      lock_valid <= grant_valid && first_due[grant_region] && !error_packet[grant_region];
      lock_grant <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Access stage: store read in flight
  // ---------------------------------------------------------------------------
  logic       access_valid;
  logic [1:0] access_region;
  logic       access_fetch;
  logic       access_first;
  logic       access_error;
  logic       access_tail;
  logic       access_release;
  logic [5:0] access_index;
  logic [6:0] access_cols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_region  <= '0;
      access_fetch   <= 1'b0;
      access_first   <= 1'b0;
      access_error   <= 1'b0;
      access_tail    <= 1'b0;
      access_release <= 1'b0;
      access_index   <= '0;
      access_cols    <= '0;
    end else begin
      access_valid   <= grant_valid;
      access_region  <= grant_region;
      access_fetch   <= grant_fetch;
      access_first   <= first_due[grant_region];
      access_error   <= error_packet[grant_region] && first_due[grant_region];
      access_tail    <= tail_due[grant_region];
      access_release <= tail_due[grant_region] && !error_packet[grant_region];
      access_index   <= word_index[grant_region];
      access_cols    <= packet_cols[grant_region];
    end
  end

  // Free after the tail slot, when every read of the packet has been made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free       <= 1'b0;
      free_prio  <= '0;
      free_words <= '0;
    end else begin
      free       <= access_valid && access_release;
      free_prio  <= access_region;
      free_words <= 6'((access_cols + 7'd1) >> 1);
    end
  end

  // Packet forms by column count
  logic       access_odd;
  logic [5:0] access_half;
  logic       write_form;
  logic       read_form;
  logic       response_data_form;
  logic       response_empty_form;
  logic [1:0] access_step;

  assign access_odd  = access_cols[0];
  assign access_half = access_cols[6:1];

  assign write_form = access_odd ? (access_cols >= 7'd5 && access_cols <= 7'd19)
                                 : (access_cols >= 7'd22 && access_cols <= 7'd68);
  assign read_form  = access_cols == 7'd3;

  assign response_data_form  = access_odd ? (access_cols >= 7'd23 && access_cols <= 7'd67)
                                          : (access_cols >= 7'd4 && access_cols <= 7'd20);
  assign response_empty_form = access_cols == 7'd2;

  always_comb begin
    if (access_index == 6'd1) begin
      access_step = STEP_ONE;
    end else if (access_index < 6'd10) begin
      access_step = STEP_EARLY;
    end else if (access_index == 6'd10) begin
      access_step = STEP_TEN;
    end else begin
      access_step = STEP_LATE;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture stage: decode, byte shift, tag lookup
  // ---------------------------------------------------------------------------
  logic        capture_valid;
  logic [1:0]  capture_region;
  logic        capture_fetch;
  logic        capture_first;
  logic        capture_error;
  logic        capture_tail;
  logic [1:0]  capture_step;
  logic        capture_write_form;
  logic        capture_read_form;
  logic        capture_response_data_form;
  logic        capture_response_empty_form;
  logic [5:0]  capture_write_length;
  logic [5:0]  capture_response_length;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid               <= 1'b0;
      capture_region              <= '0;
      capture_fetch               <= 1'b0;
      capture_first               <= 1'b0;
      capture_error               <= 1'b0;
      capture_tail                <= 1'b0;
      capture_step                <= '0;
      capture_write_form          <= 1'b0;
      capture_read_form           <= 1'b0;
      capture_response_data_form  <= 1'b0;
      capture_response_empty_form <= 1'b0;
      capture_write_length        <= '0;
      capture_response_length     <= '0;
    end else begin
      capture_valid               <= access_valid;
      capture_region              <= access_region;
      capture_fetch               <= access_fetch;
      capture_first               <= access_first;
      capture_error               <= access_error;
      capture_tail                <= access_tail;
      capture_step                <= access_step;
      capture_write_form          <= write_form;
      capture_read_form           <= read_form;
      capture_response_data_form  <= response_data_form;
      capture_response_empty_form <= response_empty_form;
      capture_write_length        <= access_half - (access_odd ? 6'd2 : 6'd3);
      capture_response_length     <= access_half - 6'd2;
    end
  end

  // Store word, taken straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= store_rd_data;
    end
  end

  // Header fields of a first word
  logic [1:0]  packet_tt;
  logic [3:0]  packet_ftype;
  logic [7:0]  packet_dest;
  logic [7:0]  packet_source;
  logic [3:0]  packet_ttype;
  logic [3:0]  packet_size;
  logic [7:0]  packet_tid;

  assign packet_tt     = capture_data[53:52];
  assign packet_ftype  = capture_data[51:48];
  assign packet_dest   = capture_data[47:40];
  assign packet_source = capture_data[39:32];
  assign packet_ttype  = capture_data[31:28];
  assign packet_size   = capture_data[27:24];
  assign packet_tid    = capture_data[23:16];

  // Header checks
  logic       header_ok;
  logic       is_nread;
  logic       is_nwrite;
  logic       is_response;
  logic       request_ok;
  logic       response_with_data;
  logic       response_with_error;
  logic       response_ok;
  logic       write_fits_low;
  logic       write_fits_high;
  logic [5:0] read_length_low;
  logic [5:0] read_length_high;

  assign header_ok   = packet_dest == cfg_device_id && packet_tt == 2'b00;
  assign is_nread    = packet_ftype == FTYPE_NREAD;
  assign is_nwrite   = packet_ftype == FTYPE_NWRITE;
  assign is_response = packet_ftype == FTYPE_RESPONSE;

  assign request_ok = header_ok
                   && capture_region != 2'd3
                   && ((is_nread && packet_ttype == TTYPE_NREAD
                        && capture_read_form && packet_size >= 4'b1011)
                    || (is_nwrite && packet_ttype == TTYPE_NWRITE && capture_write_form));

  assign response_with_data  = packet_ttype == TTYPE_RESPONSE_DATA
                            && packet_size == RIO_STATUS_DONE
                            && capture_response_data_form;
  assign response_with_error = (packet_ttype == TTYPE_RESPONSE_NODATA || packet_ttype == TTYPE_RESPONSE_DATA)
                            && packet_size == RIO_STATUS_ERROR
                            && (capture_response_empty_form || capture_response_data_form);
  assign response_ok = header_ok && is_response && (response_with_data || response_with_error);

  // Size codes for wdptr 0 and 1; wdptr itself is in the next word
  always_comb begin
    write_fits_low   = 1'b0;
    write_fits_high  = 1'b0;
    read_length_low  = 6'd0;
    read_length_high = 6'd0;
    case (packet_size)
      4'b1011: begin
        write_fits_low   = capture_write_length == 6'd0;
        write_fits_high  = capture_write_length[5:1] == 5'd0;
        read_length_low  = 6'd0;
        read_length_high = 6'd1;
      end
      4'b1100: begin
        write_fits_low   = capture_write_length[5:2] == 4'd0;
        write_fits_high  = capture_write_length[5:3] == 3'd0;
        read_length_low  = 6'd3;
        read_length_high = 6'd7;
      end
      4'b1101: begin
        write_fits_high  = capture_write_length[5:4] == 2'd0;
        read_length_low  = 6'd11;
        read_length_high = 6'd15;
      end
      4'b1110: begin
        read_length_low  = 6'd19;
        read_length_high = 6'd23;
      end
      4'b1111: begin
        write_fits_high  = 1'b1;
        read_length_low  = 6'd27;
        read_length_high = 6'd31;
      end
      default: begin
      end
    endcase
  end

  // Tag lookup and error-entry read share the table port
  logic capture_lookup;
  logic error_lookup;
  logic response_check;

  // A check also needs the link active in the next cycle, so that the record
  // of the response it frees is written before a link reset
  assign capture_lookup = capture_valid && capture_fetch && capture_first;
  assign response_check = capture_lookup && response_ok && link_active && link_active_next && !mesh_abort;

  logic record_lookup;

  assign error_lookup    = error_state == ERROR_IDLE
                       && tag_error_valid
                       && !capture_lookup
                       && link_active
                       && !mesh_abort
                       && record_due == 4'b0000;
  assign record_lookup   = error_state == ERROR_IDLE
                       && link_active
                       && !mesh_abort
                       && record_due != 4'b0000;
  assign tag_error_take = error_lookup;

  assign table_rd_en   = capture_lookup || error_lookup;
  assign table_rd_addr = capture_lookup ? packet_tid : tag_error_tag;

  // A RESPONSE that link_rx dropped is checked in a cycle without a lookup,
  // which comes at most every other cycle. It is counted two cycles later,
  // when the finish stage holds no head.
  logic       drop_pending;
  logic [7:0] drop_tag;
  logic       drop_check;
  logic       drop_go;
  logic [1:0] drop_count;

  assign drop_go         = drop_pending && !capture_lookup && link_active && !mesh_abort;
  assign link_drop_ready = !drop_pending && !link_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_tag     <= 8'd0;
      drop_check   <= 1'b0;
      drop_count   <= 2'b00;
    end else begin
      if (link_drop) begin
        drop_pending <= 1'b1;
        drop_tag     <= link_drop_tag;
        drop_check   <= link_drop_check;
      end else if (drop_go) begin
        drop_pending <= 1'b0;
      end
      drop_count <= {drop_count[0], drop_go};
    end
  end

  // A stored RESPONSE whose tag link_rx holds either passes the check,
  // which ends the hold, or gives the hold back unchecked
  assign tag_check      = response_check;
  assign tag_check_drop = drop_go && drop_check;
  assign tag_withdraw   = capture_lookup && capture_data[63] && !response_check;
  assign tag_check_tag  = capture_lookup ? packet_tid : drop_tag;

  // Per-region byte shifter state
  logic [3:0][47:0] previous_word;
  logic [47:0]      previous;
  logic             shift_response;
  logic [63:0]      data_flit;
  logic [63:0]      address_flit;
  logic [63:0]      request_head;
  logic [63:0]      response_head;
  logic [63:0]      error_head;
  logic [63:0]      capture_flit;

  for (genvar region = 0; region < 4; region++) begin : g_previous
    logic        previous_clock;
    logic [47:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_fetch && capture_region == 2'(region)),
      .test_enable (scan_en),
      .gated_clk   (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
      word <= capture_data[47:0];
    end

    assign previous_word[region] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_response <= '0;
    end else if (capture_lookup) begin
      region_response[capture_region] <= is_response;
    end
  end

  assign previous       = previous_word[capture_region];
  assign shift_response = region_response[capture_region];

  // Payload starts at byte 10 of a request and byte 6 of a response, and
  // moves two bytes on past the intermediate CRC-16 in word 10.
  always_comb begin
    case ({shift_response, capture_step})
      {1'b0, STEP_ONE},
      {1'b0, STEP_EARLY}: data_flit = {previous[47:0], capture_data[63:48]};
      {1'b0, STEP_TEN}:   data_flit = {previous[47:0], capture_data[47:32]};
      {1'b0, STEP_LATE}:  data_flit = {previous[31:0], capture_data[63:32]};
      {1'b1, STEP_ONE},
      {1'b1, STEP_EARLY}: data_flit = {previous[15:0], capture_data[63:16]};
      {1'b1, STEP_TEN}:   data_flit = {previous[15:0], capture_data[47:0]};
      default:            data_flit = capture_data;
    endcase
  end

  assign address_flit = {32'd0, previous[15:0], capture_data[63:51], 3'b000};

  // Head flits; fields that arrive later are left zero here
  assign request_head = {is_nread ? MESH_READ : MESH_WRITE,
                         MESH_STATUS_DONE,
                         is_nread ? 6'd0 : capture_write_length,
                         6'd0,
                         4'd0,
                         capture_data[15:12],
                         cfg_node_id,
                         packet_source,
                         packet_tid,
                         16'd0};

  assign response_head = {MESH_RESPONSE,
                          response_with_error ? MESH_STATUS_ERROR : MESH_STATUS_DONE,
                          response_with_error ? 6'd0 : capture_response_length,
                          6'd0,
                          8'd0,
                          cfg_node_id,
                          packet_source,
                          8'd0,
                          16'd0};

  assign error_head = {MESH_RESPONSE,
                       MESH_STATUS_ERROR,
                       error_entry[15:10],
                       6'd0,
                       error_entry[31:24],
                       cfg_node_id,
                       error_entry[7:0],
                       error_entry[23:16],
                       16'd0};

  always_comb begin
    if (capture_error) begin
      capture_flit = error_head;
    end else if (capture_first) begin
      capture_flit = is_response ? response_head : request_head;
    end else if (!shift_response && capture_step == STEP_ONE) begin
      capture_flit = address_flit;
    end else begin
      capture_flit = data_flit;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup stage: CRC of the known flit bits, table and verdict capture
  // ---------------------------------------------------------------------------
  logic        lookup_valid;
  logic [1:0]  lookup_region;
  logic        lookup_first;
  logic        lookup_error;
  logic        lookup_tail;
  logic        lookup_nread;
  logic        lookup_response;
  logic        lookup_response_error;
  logic        lookup_request_ok;
  logic        lookup_response_ok;
  logic        lookup_write_fits_low;
  logic        lookup_write_fits_high;
  logic [5:0]  lookup_read_length_low;
  logic [5:0]  lookup_read_length_high;
  logic [63:0] lookup_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid            <= 1'b0;
      lookup_region           <= '0;
      lookup_first            <= 1'b0;
      lookup_error            <= 1'b0;
      lookup_tail             <= 1'b0;
      lookup_nread            <= 1'b0;
      lookup_response         <= 1'b0;
      lookup_response_error   <= 1'b0;
      lookup_request_ok       <= 1'b0;
      lookup_response_ok      <= 1'b0;
      lookup_write_fits_low   <= 1'b0;
      lookup_write_fits_high  <= 1'b0;
      lookup_read_length_low  <= '0;
      lookup_read_length_high <= '0;
    end else begin
      lookup_valid            <= capture_valid;
      lookup_region           <= capture_region;
      lookup_first            <= capture_first;
      lookup_error            <= capture_error;
      lookup_tail             <= capture_tail;
      lookup_nread            <= capture_lookup && is_nread;
      lookup_response         <= capture_lookup && is_response;
      lookup_response_error   <= capture_lookup && is_response && response_with_error;
      lookup_request_ok       <= capture_lookup && request_ok;
      lookup_response_ok      <= capture_lookup && response_ok;
      lookup_write_fits_low   <= write_fits_low;
      lookup_write_fits_high  <= write_fits_high;
      lookup_read_length_low  <= read_length_low;
      lookup_read_length_high <= read_length_high;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flit <= capture_flit;
  end

  // Table data and verdict, taken straight from their sources
  logic [31:0] table_data;
  logic        finish_forward;
  logic        finish_wdptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data     <= '0;
      finish_forward <= 1'b0;
      finish_wdptr   <= 1'b0;
    end else begin
      table_data     <= table_rd_data;
      finish_forward <= tag_verdict_valid && tag_verdict_forward;
      finish_wdptr   <= capture_data[50];
    end
  end

  // ---------------------------------------------------------------------------
  // Finish stage: head completion and drop decision
  // ---------------------------------------------------------------------------
  logic        finish_valid;
  logic [1:0]  finish_region;
  logic        finish_first;
  logic        finish_error;
  logic        finish_tail;
  logic        finish_nread;
  logic        finish_response;
  logic        finish_response_error;
  logic        finish_request_ok;
  logic        finish_response_ok;
  logic        finish_write_fits_low;
  logic        finish_write_fits_high;
  logic [5:0]  finish_read_length_low;
  logic [5:0]  finish_read_length_high;
  logic [63:0] finish_flit;
  logic [31:0] finish_crc_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid            <= 1'b0;
      finish_region           <= '0;
      finish_first            <= 1'b0;
      finish_error            <= 1'b0;
      finish_tail             <= 1'b0;
      finish_nread            <= 1'b0;
      finish_response         <= 1'b0;
      finish_response_error   <= 1'b0;
      finish_request_ok       <= 1'b0;
      finish_response_ok      <= 1'b0;
      finish_write_fits_low   <= 1'b0;
      finish_write_fits_high  <= 1'b0;
      finish_read_length_low  <= '0;
      finish_read_length_high <= '0;
    end else begin
      finish_valid            <= lookup_valid;
      finish_region           <= lookup_region;
      finish_first            <= lookup_first;
      finish_error            <= lookup_error;
      finish_tail             <= lookup_tail;
      finish_nread            <= lookup_nread;
      finish_response         <= lookup_response;
      finish_response_error   <= lookup_response_error;
      finish_request_ok       <= lookup_request_ok;
      finish_response_ok      <= lookup_response_ok;
      finish_write_fits_low   <= lookup_write_fits_low;
      finish_write_fits_high  <= lookup_write_fits_high;
      finish_read_length_low  <= lookup_read_length_low;
      finish_read_length_high <= lookup_read_length_high;
    end
  end

  // CRC-32 is linear, so the data term of the flit is computed here and the
  // head fields filled in later are added as a separate term.
  logic [31:0] lookup_crc_data;

  for (genvar row = 0; row < 32; row++) begin : g_crc_data
    assign lookup_crc_data[row] = ^(lookup_flit & CRC_DATA_MASK[64 * row +: 64]);
  end

  always_ff @(posedge clk) begin
    finish_flit     <= lookup_flit;
    finish_crc_data <= lookup_crc_data;
  end

  logic       head_ok;
  logic       finish_emit;
  logic [3:0] drop;
  logic [3:0] body_drop;
  logic [5:0] late_length;
  logic [7:0] late_dest;
  logic [7:0] late_tid;

  assign head_ok = finish_error
                || (finish_request_ok
                    && (finish_nread || (finish_wdptr ? finish_write_fits_high
                                                      : finish_write_fits_low)))
                || (finish_response_ok && finish_forward);

  assign finish_emit = !mesh_abort && (finish_first ? head_ok
                                                    : !drop[finish_region] && (finish_tail || !body_drop[finish_region]));

  // Drop the rest of a refused or aborted packet, and the payload behind an
  // error head, because an error response is a head and a tail only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop      <= '0;
      body_drop <= '0;
    end else if (mesh_abort) begin
      drop      <= 4'b1111;
      body_drop <= 4'b1111;
    end else if (finish_valid && finish_first) begin
      drop[finish_region]      <= !head_ok;
      body_drop[finish_region] <= finish_response_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
    end else begin
      event_dropped <= (finish_valid && finish_first && !finish_error && !head_ok && !mesh_abort) || drop_count[1];
    end
  end

  always_comb begin
    if (finish_nread) begin
      late_length = finish_wdptr ? finish_read_length_high : finish_read_length_low;
    end else if (finish_response_error) begin
      late_length = table_data[15:10];
    end else begin
      late_length = 6'd0;
    end
  end

  assign late_dest = finish_response ? table_data[31:24] : 8'd0;
  assign late_tid  = finish_response ? table_data[23:16] : 8'd0;

  // ---------------------------------------------------------------------------
  // CRC stage: running CRC-32, tail flit, buffer write
  // ---------------------------------------------------------------------------
  logic        crc_valid;
  logic [1:0]  crc_region;
  logic [3:0]  crc_loop_select;
  logic        crc_emit;
  logic        crc_head;
  logic        crc_tail;
  logic [5:0]  crc_late_length;
  logic [7:0]  crc_late_dest;
  logic [7:0]  crc_late_tid;
  logic [63:0] crc_flit;
  logic [31:0] crc_data_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid       <= 1'b0;
      crc_region      <= '0;
      crc_loop_select <= 4'd1;
      crc_emit        <= 1'b0;
      crc_head        <= 1'b0;
      crc_tail        <= 1'b0;
      crc_late_length <= '0;
      crc_late_dest   <= '0;
      crc_late_tid    <= '0;
    end else begin
      crc_valid       <= finish_valid;
      crc_region      <= finish_region;
      crc_loop_select <= 4'd1 << finish_region;
      crc_emit        <= finish_emit;
      crc_head        <= finish_first;
      crc_tail        <= finish_tail;
      crc_late_length <= late_length;
      crc_late_dest   <= late_dest;
      crc_late_tid    <= late_tid;
    end
  end

  always_ff @(posedge clk) begin
    crc_flit       <= finish_flit | {4'd0, late_length, 6'd0, late_dest, 16'd0, late_tid, 16'd0};
    crc_data_early <= finish_crc_data;
  end

  logic [3:0][31:0] packet_crc;
  logic [31:0]      crc_kept;
  logic [31:0]      crc_state;
  logic [63:0]      crc_late_fields;
  logic [31:0]      crc_next;
  logic             buffer_write;
  logic [1:0]       buffer_kind;
  logic [63:0]      buffer_flit;

  // The loop reads its region through a one-hot copy of crc_region. A shared
  // select also fed the tail flit, and the placer pulled it toward the flit
  // buffers, which put 2.8 ns of wire into the loop.
  always_comb begin
    crc_kept = '0;
    for (int region = 0; region < 4; region++) begin
      crc_kept = crc_kept | ({32{crc_loop_select[region]}} & packet_crc[region]);
    end
  end

  assign crc_state       = crc_head ? CRC32_SEED : crc_kept;
  assign crc_late_fields = {4'd0, crc_late_length, 6'd0, crc_late_dest, 16'd0, crc_late_tid, 16'd0};

  for (genvar row = 0; row < 32; row++) begin : g_crc_next
    assign crc_next[row] = ^(crc_state & CRC_STATE_MASK[32 * row +: 32])
                         ^ ^(crc_late_fields & CRC_DATA_MASK[64 * row +: 64])
                         ^ crc_data_early[row];
  end

  assign buffer_write = crc_valid && crc_emit && !mesh_abort;
  assign buffer_kind  = crc_head ? FLIT_HEAD : (crc_tail ? FLIT_TAIL : FLIT_BODY);
  assign buffer_flit  = crc_tail ? {32'd0, packet_crc[crc_region]} : crc_flit;

  for (genvar region = 0; region < 4; region++) begin : g_packet_crc
    logic        crc_clock;
    logic [31:0] crc;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write && !crc_tail && crc_region == 2'(region)),
      .test_enable (scan_en),
      .gated_clk   (crc_clock)
    );

    always_ff @(posedge crc_clock) begin
      crc <= crc_next;
    end

    assign packet_crc[region] = crc;
  end

  for (genvar region = 0; region < 4; region++) begin : g_noflit
    assign crc_noflit[region] = crc_valid && crc_region == 2'(region) && !buffer_write;
  end

  // ---------------------------------------------------------------------------
  // Flit buffers, one per region and VC
  // ---------------------------------------------------------------------------
  for (genvar region = 0; region < 4; region++) begin : g_buffer
    logic [3:0][1:0]  kind_entry;
    logic [3:0][63:0] flit_entry;
    logic [1:0]       write_ptr;
    logic [1:0]       read_ptr;
    logic [2:0]       count;
    logic             write;

    assign write = buffer_write && crc_region == 2'(region);

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic        entry_clock;
      logic [1:0]  kind;
      logic [63:0] flit;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_ptr == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        kind <= buffer_kind;
        flit <= buffer_flit;
      end

      assign kind_entry[entry] = kind;
      assign flit_entry[entry] = flit;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else if (mesh_abort) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        write_ptr <= write_ptr + {1'b0, write};
        read_ptr  <= read_ptr + {1'b0, pop[region]};
        count     <= count + {2'd0, write} - {2'd0, pop[region]};
      end
    end

    assign buffer_count[region]     = count;
    assign buffer_head_kind[region] = kind_entry[read_ptr];
    assign buffer_head_flit[region] = flit_entry[read_ptr];
  end

  // ---------------------------------------------------------------------------
  // Push arbiter
  // ---------------------------------------------------------------------------
  logic [3:0] eligible;
  logic [3:0] eligible_later;
  logic [3:0] eligible_any;
  logic       push_valid;
  logic [1:0] push_region;
  logic [3:0] push_after;
  logic       push_pending;

  // tx_space only says one entry is free, so a VC is skipped in the cycle
  // after it was pushed. A flit popped during an abort is lost with the
  // buffer flush and never reaches tx_push.
  for (genvar region = 0; region < 4; region++) begin : g_eligible
    assign eligible[region] = buffer_count[region] != 3'd0
                           && tx_space[region]
                           && !(push_pending && tx_vc == 2'(region))
                           && (buffer_head_kind[region] != FLIT_HEAD || tx_open_ok[region]);
  end

  assign eligible_later = eligible & push_after;
  assign eligible_any   = eligible_later != 4'b0000 ? eligible_later : eligible;

  assign pop = {eligible_any[3] && eligible_any[2:0] == 3'b000,
                eligible_any[2] && eligible_any[1:0] == 2'b00,
                eligible_any[1] && !eligible_any[0],
                eligible_any[0]};

  assign push_valid  = pop != 4'b0000;
  assign push_region = {pop[3] || pop[2], pop[3] || pop[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push_valid && !mesh_abort;
    end
  end

  logic push_clock;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock or negedge rst_n) begin
    if (!rst_n) begin
      push_after <= 4'b1110;
      tx_vc      <= '0;
      tx_kind    <= '0;
      tx_flit    <= '0;
    end else begin
      push_after <= {pop[2] || pop[1] || pop[0],
                     pop[1] || pop[0],
                     pop[0],
                     1'b0};
      tx_vc      <= push_region;
      tx_kind    <= buffer_head_kind[push_region];
      tx_flit    <= buffer_head_flit[push_region];
    end
  end

  assign tx_push = push_pending && link_active && !mesh_abort;

  // ---------------------------------------------------------------------------
  // Error responses for timed-out tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_state <= ERROR_IDLE;
    end else begin
      case (error_state)
        ERROR_IDLE: begin
          if (error_lookup || record_lookup) begin
            error_state <= ERROR_READ;
          end
        end
        ERROR_READ: begin
          error_state <= ERROR_COPY;
        end
        ERROR_COPY: begin
          if (error_from_record && record_due == 4'b0000) begin
            error_state <= ERROR_IDLE;
          end else begin
            error_state <= ERROR_READY;
          end
        end
        ERROR_READY: begin
          if (load_error != 4'b0000) begin
            error_state <= ERROR_CLAIMED;
          end
        end
        ERROR_CLAIMED: begin
          if (capture_valid && capture_error) begin
            error_state <= ERROR_IDLE;
          end
        end
        default: begin
          error_state <= ERROR_IDLE;
        end
      endcase
    end
  end

  // The record path takes the same states, so error_entry and
  // error_recorded hold until the error head has passed the finish stage
  logic [31:0] record_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_from_record <= 1'b0;
    end else if (error_state == ERROR_IDLE) begin
      error_from_record <= record_lookup;
    end
  end

  logic error_clock;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_state == ERROR_COPY),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_entry    <= error_from_record ? record_entry : table_data;
    error_recorded <= error_from_record;
  end

  assign error_ready = error_state == ERROR_READY;
  assign error_vc    = error_entry[9:8] + 2'd1;

  // ---------------------------------------------------------------------------
  // Read responses in flight, kept through a link reset
  // ---------------------------------------------------------------------------
  // A read response's tag is free once it has passed the check, so each
  // response head keeps its table entry here until its tail is in mesh_port,
  // two at most per region. A link reset makes every record due, and a due
  // record is sent again as an error response before its region takes a new
  // packet. Records are written in the cycle after link_active falls as
  // well, because their check ran two stages before, with the link active.
  logic        link_late;
  logic        record_write_ok;
  logic        record_stop;
  logic [3:0]  response_open;
  logic [3:0]  record_push;
  logic [3:0]  record_pop;
  logic [3:0]  record_clear;
  logic [3:0]  record_pick;
  logic        record_head;
  logic [31:0] record_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_late <= 1'b0;
    end else begin
      link_late <= link_active;
    end
  end

  assign record_write_ok = link_active || link_late;
  assign record_stop     = link_late && !link_active;

  // A record holds its own region in the priority field, because a RESPONSE
  // of unexpected priority is not on its read's VC, and the error response
  // must follow the record
  assign record_head = finish_valid && finish_first && finish_emit
                    && ((finish_error && !error_recorded) || (finish_response_ok && finish_forward));
  assign record_new  = finish_error ? error_entry
                                    : {table_data[31:10], finish_region - 2'd1, table_data[7:0]};

  // Response tails in flight to mesh_port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_open <= '0;
    end else if (tx_push && tx_kind == FLIT_HEAD) begin
      response_open[tx_vc] <= tx_flit[63:62] == MESH_RESPONSE;
    end
  end

  // The first region with a record due, as the error path takes them
  assign record_pick = {record_due[3] && record_due[2:0] == 3'b000,
                        record_due[2] && record_due[1:0] == 2'b00,
                        record_due[1] && !record_due[0],
                        record_due[0]};

  logic [3:0][31:0] region_entry;

  always_comb begin
    record_entry = '0;
    for (int region = 0; region < 4; region++) begin
      record_entry = record_entry | ({32{record_pick[region]}} & region_entry[region]);
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_record
    logic [1:0]       valid;
    logic [1:0]       due;
    logic             write_slot;
    logic             read_slot;
    logic [1:0][31:0] entry;
    logic             due_slot;

    assign record_push[region]  = record_write_ok && record_head && finish_region == 2'(region) && !valid[write_slot];
    assign record_pop[region]   = tx_push && tx_kind == FLIT_TAIL && tx_vc == 2'(region) && response_open[region]
                                  && valid[read_slot];
    assign record_clear[region] = link_active && load_error[region] && error_recorded;

    // Oldest due record first
    assign due_slot              = due[read_slot] ? read_slot : !read_slot;
    assign record_due[region]    = due != 2'b00;
    assign region_entry[region]  = entry[due_slot];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        entry_clock;
      logic [31:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (record_push[region] && write_slot == 1'(slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= record_new;
      end

      assign entry[slot] = stored;
    end

    always_ff @(posedge clk or negedge keep_rst_n) begin
      if (!keep_rst_n) begin
        valid      <= '0;
        due        <= '0;
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
      end else if (mesh_abort) begin
        valid      <= '0;
        due        <= '0;
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (record_push[region] && write_slot == 1'(slot)) begin
            valid[slot] <= 1'b1;
          end else if (record_pop[region] && read_slot == 1'(slot)) begin
            valid[slot] <= 1'b0;
          end

          if (record_stop) begin
            due[slot] <= valid[slot] || (record_push[region] && write_slot == 1'(slot));
          end else if (record_clear[region] && due_slot == 1'(slot)) begin
            due[slot] <= 1'b0;
          end
        end
        if (record_push[region]) begin
          write_slot <= !write_slot;
        end
        if (record_pop[region]) begin
          read_slot <= !read_slot;
        end
      end
    end
  end

endmodule
