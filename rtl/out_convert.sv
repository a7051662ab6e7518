// ============================================================================
// out_convert.sv : mesh packets into RapidIO packets in the outbound store
// ============================================================================

module out_convert
  import srio_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_active,
  input  logic             mesh_abort,
  input  logic             scan_en,
  input  logic [7:0]       cfg_device_id,

  input  logic [3:0]       rx_valid,
  input  logic [3:0][63:0] rx_flit,
  input  logic [3:0][1:0]  rx_kind,
  output logic [3:0]       rx_pop,

  output logic             store_wr_en,
  output logic [8:0]       store_wr_addr,
  output logic [63:0]      store_wr_data,

  input  logic             tag_alloc_valid,
  input  logic [7:0]       tag_alloc_tag,
  output logic             tag_alloc_take,
  output logic             tag_cancel,
  output logic [7:0]       tag_cancel_tag,

  output logic             table_wr_en,
  output logic [7:0]       table_wr_addr,
  output logic [31:0]      table_wr_data,

  output logic             commit,
  output logic [1:0]       commit_prio,
  output logic [8:0]       commit_start,
  output logic [6:0]       commit_cols,
  output logic             commit_nread,
  output logic [7:0]       commit_tag,
  input  logic             free,
  input  logic [1:0]       free_prio,
  input  logic [5:0]       free_words,

  output logic             event_crc,
  output logic             event_dropped
);

  typedef enum logic [1:0] {
    VC_SKIP,
    VC_IDLE,
    VC_BUSY,
    VC_DROP
  } vc_state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_HEAD,
    OP_BODY,
    OP_TAIL,
    OP_ABORT,
    OP_COUNT
  } op_t;

  // ---------------------------------------------------------------------------
  // CRC parity trees
  // ---------------------------------------------------------------------------
  // The package functions are serial loops, which synthesis maps to XOR
  // chains about 13 deep. Each result bit is taken instead as the parity of
  // the inputs it depends on, found by feeding the package functions one
  // input bit at a time, so every bit becomes one balanced XOR tree.
  function automatic logic [31:0][31:0] crc32_state_masks();
    for (int k = 0; k < 32; k++) begin
      logic [31:0] column;
      column = crc32_next64(32'd1 << k, 64'h0);
      for (int b = 0; b < 32; b++) begin
        crc32_state_masks[b][k] = column[b];
      end
    end
  endfunction

  function automatic logic [31:0][63:0] crc32_data_masks();
    for (int j = 0; j < 64; j++) begin
      logic [31:0] column;
      column = crc32_next64(32'h0, 64'd1 << j);
      for (int b = 0; b < 32; b++) begin
        crc32_data_masks[b][j] = column[b];
      end
    end
  endfunction

  function automatic logic [15:0][15:0] crc16_state_masks(input int bytes);
    for (int k = 0; k < 16; k++) begin
      logic [15:0] column;
      column = crc16_next(16'd1 << k, 64'h0, bytes);
      for (int b = 0; b < 16; b++) begin
        crc16_state_masks[b][k] = column[b];
      end
    end
  endfunction

  function automatic logic [15:0][63:0] crc16_data_masks(input int bytes);
    for (int j = 0; j < 64; j++) begin
      logic [15:0] column;
      column = crc16_next(16'h0, 64'd1 << j, bytes);
      for (int b = 0; b < 16; b++) begin
        crc16_data_masks[b][j] = column[b];
      end
    end
  endfunction

  localparam logic [31:0][31:0] CRC32_STATE = crc32_state_masks();
  localparam logic [31:0][63:0] CRC32_DATA  = crc32_data_masks();
  localparam logic [15:0][15:0] CRC16_STATE_2 = crc16_state_masks(2);
  localparam logic [15:0][63:0] CRC16_DATA_2  = crc16_data_masks(2);
  localparam logic [15:0][15:0] CRC16_STATE_4 = crc16_state_masks(4);
  localparam logic [15:0][63:0] CRC16_DATA_4  = crc16_data_masks(4);
  localparam logic [15:0][15:0] CRC16_STATE_6 = crc16_state_masks(6);
  localparam logic [15:0][63:0] CRC16_DATA_6  = crc16_data_masks(6);
  localparam logic [15:0][15:0] CRC16_STATE_8 = crc16_state_masks(8);
  localparam logic [15:0][63:0] CRC16_DATA_8  = crc16_data_masks(8);

  function automatic logic [31:0] crc32_tree(input logic [31:0] crc, input logic [63:0] data);
    for (int b = 0; b < 32; b++) begin
      crc32_tree[b] = ^{crc & CRC32_STATE[b], data & CRC32_DATA[b]};
    end
  endfunction

  function automatic logic [15:0] crc16_tree(input logic [15:0]       crc,
                                             input logic [63:0]       data,
                                             input logic [15:0][15:0] state_masks,
                                             input logic [15:0][63:0] data_masks);
    for (int b = 0; b < 16; b++) begin
      crc16_tree[b] = ^{crc & state_masks[b], data & data_masks[b]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pop stage
  // ---------------------------------------------------------------------------
  vc_state_t   vc_state       [4];
  logic [5:0]  remaining      [4];
  logic        double_enable  [4];
  logic [4:0]  double_mark    [4];
  logic [3:0]  end_pending;
  logic [3:0]  head_ready;
  logic        bubble;
  logic [1:0]  last_grant;

  logic [3:0]  tag_held;
  logic [7:0]  region_free    [4];
  logic [4:0]  region_packets [4];

  logic        write_end;
  logic        write_good;
  logic        write_bad_crc;
  logic        write_dropped;
  logic [1:0]  write_vc;
  logic [6:0]  write_cols;
  logic [5:0]  write_words;

  logic [3:0]  request;
  logic [3:0]  takes_flit;
  logic [3:0]  to_idle;
  logic [3:0]  makes_double;
  op_t         action         [4];
  vc_state_t   granted_state  [4];
  logic [5:0]  head_need      [4];
  logic [5:0]  head_remaining [4];
  logic [3:0]  head_fits;
  logic [3:0]  ahead          [4];
  logic [3:0]  grant;
  logic        granted;
  logic [1:0]  grant_vc;
  op_t         grant_action;
  logic        grant_acts;
  logic        grant_double;
  logic [63:0] grant_flit;

  // Head decode and flit checks, one VC each
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [1:0] kind;
      logic [1:0] head_type;
      logic [1:0] head_status;
      logic [5:0] head_length;
      logic       is_response;
      logic       is_error;
      logic       head_bad;
      logic       head_go;
      logic       head_waits;
      logic       body_expected;

      kind        = rx_kind[v];
      head_type   = rx_flit[v][63:62];
      head_status = rx_flit[v][61:60];
      head_length = rx_flit[v][59:54];
      is_response = head_type == MESH_RESPONSE;
      is_error    = is_response && head_status == MESH_STATUS_ERROR;

      head_bad = head_type == 2'd3;
      head_bad = head_bad || (!is_response && v == 3);
      head_bad = head_bad || (is_response && head_status[1]);
      head_bad = head_bad || (head_length[5] && !is_error);

      // words in the store and body flits still to come
      if (is_error) begin
        head_need[v]      = 6'd1;
        head_remaining[v] = 6'd0;
      end else if (is_response) begin
        head_need[v]      = head_length + ((head_length >= 6'd9) ? 6'd3 : 6'd2);
        head_remaining[v] = head_length + 6'd1;
      end else if (head_type == MESH_READ) begin
        head_need[v]      = 6'd2;
        head_remaining[v] = 6'd1;
      end else begin
        head_need[v]      = head_length + 6'd3;
        head_remaining[v] = head_length + 6'd2;
      end
      head_fits[v] = {2'b00, head_need[v]} <= region_free[v];
      head_fits[v] = head_fits[v] && !region_packets[v][4];

      head_go = head_ready[v] && !tag_held[v];
      if (head_type == MESH_READ) begin
        head_go = head_go && tag_alloc_valid && !tag_alloc_take;
      end

      body_expected = remaining[v] != 6'd0;

      takes_flit[v]    = 1'b1;
      to_idle[v]       = 1'b0;
      action[v]        = OP_NONE;
      granted_state[v] = vc_state[v];

      case (vc_state[v])
        VC_IDLE: begin
          if (kind == FLIT_HEAD && !head_bad) begin
            action[v]        = OP_HEAD;
            granted_state[v] = VC_BUSY;
          end else if (kind == FLIT_TAIL) begin
            action[v]        = OP_COUNT;
          end else begin
            action[v]        = OP_COUNT;
            granted_state[v] = VC_DROP;
          end
        end
        VC_BUSY: begin
          if (kind == FLIT_HEAD) begin
            takes_flit[v]    = 1'b0;
            action[v]        = OP_ABORT;
            granted_state[v] = VC_IDLE;
          end else if (kind == FLIT_BODY && body_expected) begin
            action[v]        = OP_BODY;
          end else if (kind == FLIT_TAIL && !body_expected) begin
            action[v]        = OP_TAIL;
            granted_state[v] = VC_IDLE;
          end else if (kind == FLIT_TAIL) begin
            action[v]        = OP_ABORT;
            granted_state[v] = VC_IDLE;
          end else begin
            action[v]        = OP_ABORT;
            granted_state[v] = VC_DROP;
          end
        end
        default: begin
          if (kind == FLIT_HEAD) begin
            to_idle[v]       = 1'b1;
          end else if (kind == FLIT_TAIL && vc_state[v] == VC_DROP) begin
            granted_state[v] = VC_IDLE;
          end
        end
      endcase

      // Request as one flat term, because the head fields arrive late from
      // the FIFO entry select
      head_waits = vc_state[v] == VC_IDLE && !head_bad && !head_go;
      head_waits = head_waits || vc_state[v] == VC_SKIP || vc_state[v] == VC_DROP;
      request[v] = !(kind == FLIT_HEAD && head_waits);
      request[v] = request[v] && rx_valid[v] && link_active && !mesh_abort && !bubble;
      to_idle[v] = to_idle[v] && rx_valid[v];

      // A long read response needs one flit to write two words
      makes_double[v] = double_enable[v] && remaining[v] == {1'b0, double_mark[v]};
      makes_double[v] = makes_double[v] && (action[v] == OP_BODY || action[v] == OP_TAIL);
    end
  end

  // Round-robin order, the last VC served goes last
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [1:0] place;

      place = 2'(v) - last_grant - 2'd1;
      for (int u = 0; u < 4; u++) begin
        logic [1:0] other;

        other       = 2'(u) - last_grant - 2'd1;
        ahead[v][u] = other < place;
      end
    end
  end

  // The granted VC's values are taken through one-hot AND-OR selects. The
  // head flit arrives late, and this keeps one select level between it and
  // the form registers.
  always_comb begin
    grant_vc     = 2'd0;
    grant_action = OP_NONE;
    grant_acts   = 1'b0;
    grant_double = 1'b0;
    grant_flit   = 64'h0;
    for (int v = 0; v < 4; v++) begin
      grant[v]     = request[v] && (request & ahead[v]) == 4'b0000;
      grant_vc     = grant_vc | (2'(v) & {2{grant[v]}});
      grant_action = op_t'(grant_action | (action[v] & {3{grant[v]}}));
      grant_acts   = grant_acts || (grant[v] && action[v] != OP_NONE);
      grant_double = grant_double || (grant[v] && makes_double[v]);
      grant_flit   = grant_flit | (rx_flit[v] & {64{grant[v]}});
    end
  end

  assign granted = |request;
  assign rx_pop  = grant & takes_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      bubble     <= 1'b0;
    end else begin
      if (granted) begin
        last_grant <= grant_vc;
      end
      bubble <= grant_double && !mesh_abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Form stage: CRC-32 check, header and byte alignment
  // ---------------------------------------------------------------------------
  logic        form_valid;
  logic        form_second;
  op_t         form_op;
  logic [1:0]  form_vc;
  logic        form_double;
  logic [63:0] form_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid  <= 1'b0;
      form_second <= 1'b0;
      form_op     <= OP_NONE;
      form_vc     <= 2'd0;
      form_double <= 1'b0;
    end else begin
      form_valid  <= grant_acts && !mesh_abort;
      form_second <= form_valid && form_double && !mesh_abort;
      if (granted) begin
        form_op     <= grant_action;
        form_vc     <= grant_vc;
        form_double <= grant_double;
      end
    end
  end

  logic form_clock;

  clock_gate u_form_gate (
    .clk         (clk),
    .enable      (|rx_pop),
    .test_enable (scan_en),
    .gated_clk   (form_clock)
  );

  always_ff @(posedge form_clock) begin
    form_flit <= grant_flit;
  end

  // Per-VC state of the pop stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 4; v++) begin
        vc_state[v]      <= VC_SKIP;
        remaining[v]     <= 6'd0;
        double_enable[v] <= 1'b0;
        double_mark[v]   <= 5'd0;
      end
      end_pending <= '0;
      head_ready  <= '0;
    end else if (mesh_abort) begin
      for (int v = 0; v < 4; v++) begin
        vc_state[v] <= VC_SKIP;
      end
      end_pending <= '0;
      head_ready  <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        head_ready[v] <= rx_valid[v] && !rx_pop[v] && !end_pending[v] && head_fits[v];

        if (grant[v]) begin
          vc_state[v] <= granted_state[v];
        end else if (to_idle[v]) begin
          vc_state[v] <= VC_IDLE;
        end

        if (grant[v] && action[v] == OP_HEAD) begin
          remaining[v]     <= head_remaining[v];
          double_enable[v] <= rx_flit[v][63:60] == {MESH_RESPONSE, MESH_STATUS_DONE} && rx_flit[v][58:54] >= 5'd9;
          double_mark[v]   <= rx_flit[v][58:54] - 5'd9;
        end else if (grant[v] && action[v] == OP_BODY) begin
          remaining[v] <= remaining[v] - 6'd1;
        end

        if (grant[v] && (action[v] == OP_TAIL || action[v] == OP_ABORT)) begin
          end_pending[v] <= 1'b1;
        end else if (write_end && write_vc == 2'(v)) begin
          end_pending[v] <= 1'b0;
        end
      end
    end
  end

  // Per-VC packet context
  logic [1:0]  context_type   [4];
  logic        context_error  [4];
  logic [4:0]  context_length [4];
  logic [7:0]  context_rio_id [4];
  logic [7:0]  context_txn_id [4];
  logic [7:0]  context_tag    [4];
  logic [5:0]  context_count  [4];
  logic [47:0] carry          [4];
  logic [31:0] mesh_crc       [4];

  logic [1:0]  current_type;
  logic        current_error;
  logic [4:0]  current_length;
  logic [5:0]  current_count;
  logic [47:0] current_carry;
  logic [31:0] mesh_crc_in;
  logic [31:0] mesh_crc_next;
  logic        mesh_crc_good;
  logic        form_read_head;

  assign current_type   = context_type[form_vc];
  assign current_error  = context_error[form_vc];
  assign current_length = context_length[form_vc];
  assign current_count  = context_count[form_vc];
  assign current_carry  = carry[form_vc];

  assign mesh_crc_in   = (form_op == OP_HEAD) ? CRC32_SEED : mesh_crc[form_vc];
  assign mesh_crc_next = crc32_tree(mesh_crc_in, form_flit);
  assign mesh_crc_good = mesh_crc[form_vc] == form_flit[31:0];

  // Tag and pending-read entry at the head of a read
  logic [4:0]  response_length;

  assign form_read_head = form_valid && form_op == OP_HEAD && form_flit[63:62] == MESH_READ;
  assign response_length = (form_flit[58:54] >= 5'd2) ? (form_flit[58:54] | 5'd3) : form_flit[58:54];

  assign tag_alloc_take = form_read_head;
  assign table_wr_en    = form_read_head;
  assign table_wr_addr  = tag_alloc_tag;
  assign table_wr_data  = {form_flit[39:32], form_flit[23:16], 1'b0, response_length, form_vc, form_flit[31:24]};

  // RapidIO size codes
  logic [3:0]  size_code;
  logic        wdptr;

  always_comb begin
    if (current_type == MESH_READ && current_length >= 5'd2) begin
      size_code = {2'b11, current_length[4:3]};
      wdptr     = current_length[2];
    end else if (current_length < 5'd2) begin
      size_code = 4'b1011;
      wdptr     = current_length[0];
    end else if (current_length < 5'd4) begin
      size_code = 4'b1100;
      wdptr     = 1'b0;
    end else if (current_length < 5'd8) begin
      size_code = 4'b1100;
      wdptr     = 1'b1;
    end else if (current_length < 5'd16) begin
      size_code = 4'b1101;
      wdptr     = 1'b1;
    end else begin
      size_code = 4'b1111;
      wdptr     = 1'b1;
    end
  end

  // Header bytes 0 to 5
  logic [47:0] header;
  logic [31:0] address_field;

  always_comb begin
    logic [3:0] ftype;
    logic [7:0] type_byte;
    logic [7:0] tid_byte;

    if (current_type == MESH_WRITE) begin
      ftype     = FTYPE_NWRITE;
      type_byte = {TTYPE_NWRITE, size_code};
      tid_byte  = 8'h00;
    end else if (current_type == MESH_READ) begin
      ftype     = FTYPE_NREAD;
      type_byte = {TTYPE_NREAD, size_code};
      tid_byte  = context_tag[form_vc];
    end else if (current_error) begin
      ftype     = FTYPE_RESPONSE;
      type_byte = {TTYPE_RESPONSE_NODATA, RIO_STATUS_ERROR};
      tid_byte  = context_txn_id[form_vc];
    end else begin
      ftype     = FTYPE_RESPONSE;
      type_byte = {TTYPE_RESPONSE_DATA, RIO_STATUS_DONE};
      tid_byte  = context_txn_id[form_vc];
    end
    header = {8'h00, form_vc, 2'b00, ftype, context_rio_id[form_vc], cfg_device_id, type_byte, tid_byte};
  end

  assign address_field = {form_flit[31:3], wdptr, 2'b00};

  // Word of each flit. The CRC-16 fields are left zero here and filled in
  // by the CRC stage, which is told where they are.
  logic        word_valid;
  logic [63:0] word;
  logic        word_icrc;
  logic        word_final;
  logic [1:0]  word_final_at;
  logic        packet_end;
  logic        packet_good;
  logic        packet_bad_crc;
  logic        packet_dropped;
  logic [47:0] carry_next;

  always_comb begin
    logic is_request;

    is_request     = current_type != MESH_RESPONSE;
    word_valid     = 1'b0;
    word           = form_flit;
    word_icrc      = 1'b0;
    word_final     = 1'b0;
    word_final_at  = 2'd0;
    packet_end     = 1'b0;
    packet_good    = 1'b0;
    packet_bad_crc = 1'b0;
    packet_dropped = 1'b0;
    carry_next     = form_flit[47:0];

    if (form_second) begin
      // second word of a long read response
      word_valid = 1'b1;
      if (form_op == OP_TAIL) begin
        word           = 64'h0;
        word_final     = 1'b1;
        packet_end     = 1'b1;
        packet_good    = mesh_crc_good;
        packet_bad_crc = !mesh_crc_good;
      end
    end else if (form_valid && form_op == OP_BODY) begin
      word_valid = 1'b1;
      if (is_request && current_count == 6'd0) begin
        word       = {header, address_field[31:16]};
        carry_next = {form_flit[47:16], address_field[15:0]};
      end else if (is_request && current_count <= 6'd9) begin
        word = {current_carry[15:0], form_flit[63:16]};
      end else if (is_request && current_count == 6'd10) begin
        word      = {16'h0, current_carry[15:0], form_flit[63:32]};
        word_icrc = 1'b1;
      end else if (is_request) begin
        word = {current_carry[31:0], form_flit[63:32]};
      end else if (current_count == 6'd0) begin
        word = {header, form_flit[63:48]};
      end else if (current_count <= 6'd9) begin
        word = {current_carry[47:0], form_flit[63:48]};
      end else if (current_count == 6'd10) begin
        word      = {16'h0, current_carry[47:0]};
        word_icrc = 1'b1;
      end
    end else if (form_valid && form_op == OP_TAIL) begin
      word_valid     = 1'b1;
      packet_end     = !form_double;
      packet_good    = mesh_crc_good;
      packet_bad_crc = !mesh_crc_good && !form_double;
      word_final     = !form_double;
      if (is_request && (current_type == MESH_READ || current_length <= 5'd7)) begin
        word          = {current_carry[15:0], 48'h0};
        word_final_at = 2'd1;
      end else if (is_request && current_length == 5'd8) begin
        word          = {16'h0, current_carry[15:0], 32'h0};
        word_icrc     = 1'b1;
        word_final_at = 2'd2;
      end else if (is_request) begin
        word          = {current_carry[31:0], 32'h0};
        word_final_at = 2'd2;
      end else if (current_error) begin
        word          = {header, 16'h0};
        word_final_at = 2'd3;
      end else if (current_length <= 5'd8) begin
        word          = {current_carry[47:0], 16'h0};
        word_final_at = 2'd3;
      end else if (current_length == 5'd9) begin
        word          = {16'h0, current_carry[47:0]};
        word_icrc     = 1'b1;
      end else begin
        word          = 64'h0;
      end
    end else if (form_valid && form_op == OP_ABORT) begin
      packet_end     = 1'b1;
      packet_dropped = 1'b1;
    end else if (form_valid && form_op == OP_COUNT) begin
      packet_dropped = 1'b1;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_context
    logic        form_head;
    logic        form_body;
    logic        head_clock;
    logic        body_clock;
    logic        crc_clock;
    logic [1:0]  packet_type;
    logic        packet_error;
    logic [4:0]  packet_length;
    logic [7:0]  rio_id;
    logic [7:0]  txn_id;
    logic [7:0]  tag;
    logic [5:0]  count;
    logic [47:0] held_bytes;
    logic [31:0] crc;

    assign form_head = form_valid && form_vc == 2'(v) && form_op == OP_HEAD;
    assign form_body = form_valid && form_vc == 2'(v) && form_op == OP_BODY;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (form_head),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        packet_type   <= MESH_WRITE;
        packet_error  <= 1'b0;
        packet_length <= 5'd0;
        rio_id        <= 8'h00;
        txn_id        <= 8'h00;
      end else begin
        packet_type   <= form_flit[63:62];
        packet_error  <= form_flit[61:60] == MESH_STATUS_ERROR;
        packet_length <= form_flit[58:54];
        rio_id        <= form_flit[31:24];
        txn_id        <= form_flit[23:16];
      end
    end

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (form_body),
      .test_enable (scan_en),
      .gated_clk   (body_clock)
    );

    always_ff @(posedge body_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_bytes <= 48'h0;
      end else begin
        held_bytes <= carry_next;
      end
    end

    clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (form_head || form_body),
      .test_enable (scan_en),
      .gated_clk   (crc_clock)
    );

    always_ff @(posedge crc_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= 6'd0;
        crc   <= CRC32_SEED;
      end else begin
        count <= form_body ? count + 6'd1 : 6'd0;
        crc   <= mesh_crc_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= 8'h00;
      end else if (form_read_head && form_vc == 2'(v)) begin
        tag <= tag_alloc_tag;
      end
    end

    assign context_type[v]   = packet_type;
    assign context_error[v]  = packet_error;
    assign context_length[v] = packet_length;
    assign context_rio_id[v] = rio_id;
    assign context_txn_id[v] = txn_id;
    assign context_tag[v]    = tag;
    assign context_count[v]  = count;
    assign carry[v]          = held_bytes;
    assign mesh_crc[v]       = crc;
  end

  // ---------------------------------------------------------------------------
  // CRC stage: CRC-16 fields and store address
  // ---------------------------------------------------------------------------
  logic        crc_valid;
  logic        crc_start;
  logic [1:0]  crc_vc;
  logic [63:0] crc_word;
  logic        crc_icrc;
  logic        crc_final;
  logic [1:0]  crc_final_at;
  logic        crc_end;
  logic        crc_good;
  logic        crc_bad_crc;
  logic        crc_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid   <= 1'b0;
      crc_start   <= 1'b0;
      crc_end     <= 1'b0;
      crc_bad_crc <= 1'b0;
      crc_dropped <= 1'b0;
    end else begin
      crc_valid   <= word_valid && !mesh_abort;
      crc_start   <= form_valid && form_op == OP_HEAD && !mesh_abort;
      crc_end     <= packet_end && !mesh_abort;
      crc_bad_crc <= packet_bad_crc && !mesh_abort;
      crc_dropped <= packet_dropped && !mesh_abort;
    end
  end

  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (form_valid || form_second),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      crc_vc       <= 2'd0;
      crc_word     <= 64'h0;
      crc_icrc     <= 1'b0;
      crc_final    <= 1'b0;
      crc_final_at <= 2'd0;
      crc_good     <= 1'b0;
    end else begin
      crc_vc       <= form_vc;
      crc_word     <= word;
      crc_icrc     <= word_icrc;
      crc_final    <= word_final;
      crc_final_at <= word_final_at;
      crc_good     <= packet_good;
    end
  end

  logic [15:0] link_crc [4];
  logic [15:0] link_crc_in;
  logic [15:0] crc_full;
  logic [15:0] crc_after_icrc;
  logic [15:0] crc_final_value;
  logic [63:0] crc_word_out;

  // After the intermediate CRC-16 the running value is zero, so the rest
  // of that word starts from zero instead of waiting for the insert.
  assign link_crc_in    = link_crc[crc_vc];
  assign crc_full       = crc16_tree(link_crc_in, crc_word, CRC16_STATE_8, CRC16_DATA_8);
  assign crc_after_icrc = crc16_tree(16'h0, {crc_word[47:0], 16'h0}, CRC16_STATE_6, CRC16_DATA_6);

  always_comb begin
    case (crc_final_at)
      2'd0:    crc_final_value = link_crc_in;
      2'd1:    crc_final_value = crc16_tree(link_crc_in, crc_word, CRC16_STATE_2, CRC16_DATA_2);
      2'd2:    crc_final_value = crc_icrc ? crc16_tree(16'h0, {crc_word[47:0], 16'h0}, CRC16_STATE_2, CRC16_DATA_2) : crc16_tree(link_crc_in, crc_word, CRC16_STATE_4, CRC16_DATA_4);
      default: crc_final_value = crc16_tree(link_crc_in, crc_word, CRC16_STATE_6, CRC16_DATA_6);
    endcase
  end

  always_comb begin
    crc_word_out = crc_word;
    if (crc_icrc) begin
      crc_word_out[63:48] = link_crc_in;
    end
    if (crc_final) begin
      case (crc_final_at)
        2'd0:    crc_word_out[63:48] = crc_final_value;
        2'd1:    crc_word_out[47:32] = crc_final_value;
        2'd2:    crc_word_out[31:16] = crc_final_value;
        default: crc_word_out[15:0]  = crc_final_value;
      endcase
    end
  end

  // Column and word counts of the packet ending here
  logic [6:0]  crc_cols;
  logic [5:0]  crc_words;

  always_comb begin
    logic [1:0] end_type;
    logic [4:0] end_length;

    end_type   = context_type[crc_vc];
    end_length = context_length[crc_vc];
    if (end_type == MESH_READ) begin
      crc_cols  = 7'd3;
      crc_words = 6'd2;
    end else if (end_type == MESH_WRITE) begin
      crc_cols  = {1'b0, end_length, 1'b0} + ((end_length <= 5'd7) ? 7'd5 : 7'd6);
      crc_words = {1'b0, end_length} + 6'd3;
    end else if (context_error[crc_vc]) begin
      crc_cols  = 7'd2;
      crc_words = 6'd1;
    end else if (end_length <= 5'd8) begin
      crc_cols  = {1'b0, end_length, 1'b0} + 7'd4;
      crc_words = {1'b0, end_length} + 6'd2;
    end else begin
      crc_cols  = {1'b0, end_length, 1'b0} + 7'd5;
      crc_words = {1'b0, end_length} + 6'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage: store write, commit or drop
  // ---------------------------------------------------------------------------
  logic [6:0]  write_pointer [4];
  logic [6:0]  packet_base   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_en   <= 1'b0;
      write_end     <= 1'b0;
      write_bad_crc <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      store_wr_en   <= crc_valid && !mesh_abort;
      write_end     <= crc_end && !mesh_abort;
      write_bad_crc <= crc_bad_crc && !mesh_abort;
      write_dropped <= crc_dropped && !mesh_abort;
    end
  end

  logic store_clock;
  logic end_clock;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (crc_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_addr <= 9'd0;
      store_wr_data <= 64'h0;
    end else begin
      store_wr_addr <= {crc_vc, write_pointer[crc_vc]};
      store_wr_data <= crc_word_out;
    end
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (crc_end),
    .test_enable (scan_en),
    .gated_clk   (end_clock)
  );

  always_ff @(posedge end_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_good  <= 1'b0;
      write_vc    <= 2'd0;
      write_cols  <= 7'd0;
      write_words <= 6'd0;
    end else begin
      write_good  <= crc_good;
      write_vc    <= crc_vc;
      write_cols  <= crc_cols;
      write_words <= crc_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 4; v++) begin
        write_pointer[v] <= 7'd0;
        packet_base[v]   <= 7'd0;
      end
    end else if (mesh_abort) begin
      for (int v = 0; v < 4; v++) begin
        write_pointer[v] <= packet_base[v];
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (write_end && write_vc == 2'(v) && write_good) begin
          packet_base[v] <= write_pointer[v];
        end

        if (write_end && write_vc == 2'(v) && !write_good) begin
          write_pointer[v] <= packet_base[v];
        end else if (crc_valid && crc_vc == 2'(v)) begin
          write_pointer[v] <= write_pointer[v] + 7'd1;
        end
      end
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_link_crc
    logic        link_crc_clock;
    logic        link_crc_start;
    logic [15:0] crc;

    assign link_crc_start = crc_start && crc_vc == 2'(v);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!mesh_abort && (link_crc_start || (crc_valid && crc_vc == 2'(v) && !crc_final))),
      .test_enable (scan_en),
      .gated_clk   (link_crc_clock)
    );

    always_ff @(posedge link_crc_clock or negedge rst_n) begin
      if (!rst_n) begin
        crc <= CRC16_SEED;
      end else if (link_crc_start) begin
        crc <= CRC16_SEED;
      end else begin
        crc <= crc_icrc ? crc_after_icrc : crc_full;
      end
    end

    assign link_crc[v] = crc;
  end

  // ---------------------------------------------------------------------------
  // Commit, region space and tag release
  // ---------------------------------------------------------------------------
  logic packet_commit;

  assign packet_commit = write_end && write_good && !mesh_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit        <= 1'b0;
      event_crc     <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      commit        <= packet_commit;
      event_crc     <= write_bad_crc;
      event_dropped <= write_dropped;
    end
  end

  logic commit_clock;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (packet_commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      commit_prio  <= 2'd0;
      commit_start <= 9'd0;
      commit_cols  <= 7'd0;
      commit_nread <= 1'b0;
      commit_tag   <= 8'h00;
    end else begin
      commit_prio  <= write_vc;
      commit_start <= {write_vc, packet_base[write_vc]};
      commit_cols  <= write_cols;
      commit_nread <= context_type[write_vc] == MESH_READ;
      commit_tag   <= context_tag[write_vc];
    end
  end

  logic [3:0] region_commit;
  logic [3:0] region_release;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      region_commit[p]  = packet_commit && write_vc == 2'(p);
      region_release[p] = free && free_prio == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        region_free[p]    <= 8'(REGION_WORDS);
        region_packets[p] <= 5'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        region_free[p]    <= region_free[p] - (region_commit[p] ? {2'b00, write_words} : 8'd0) + (region_release[p] ? {2'b00, free_words} : 8'd0);
        region_packets[p] <= region_packets[p] + {4'd0, region_commit[p]} - {4'd0, region_release[p]};
      end
    end
  end

  // A read's tag is held from its head until it is committed. Once the
  // packet is gone without a commit the tag goes back, one VC a cycle.
  logic [3:0] cancel_ready;
  logic [1:0] cancel_vc;

  always_comb begin
    cancel_vc = 2'd0;
    for (int v = 3; v >= 0; v--) begin
      cancel_ready[v] = tag_held[v] && vc_state[v] != VC_BUSY && !end_pending[v] && link_active;
      if (cancel_ready[v]) begin
        cancel_vc = 2'(v);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_held       <= '0;
      tag_cancel     <= 1'b0;
      tag_cancel_tag <= 8'h00;
    end else begin
      tag_cancel <= |cancel_ready;
      if (|cancel_ready) begin
        tag_cancel_tag <= context_tag[cancel_vc];
      end
      for (int v = 0; v < 4; v++) begin
        if (form_read_head && form_vc == 2'(v)) begin
          tag_held[v] <= 1'b1;
        end else if (packet_commit && write_vc == 2'(v)) begin
          tag_held[v] <= 1'b0;
        end else if (|cancel_ready && cancel_vc == 2'(v)) begin
          tag_held[v] <= 1'b0;
        end
      end
    end
  end

endmodule
