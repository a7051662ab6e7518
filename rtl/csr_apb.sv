// ============================================================================
// csr_apb.sv : APB completer, handshake into clk_link, registers
// ============================================================================

module csr_apb (
  input  logic        clk_apb,
  input  logic        clk_link,
  input  logic        apb_rst_n,
  input  logic        link_rst_n,
  input  logic        link_active,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 are ignored, and no register has bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // configuration
  output logic [7:0]  cfg_device_id,
  output logic [7:0]  cfg_node_id,
  output logic        cfg_link_enable,
  output logic [15:0] cfg_response_timeout,
  output logic [15:0] cfg_ack_timeout,

  // status and events
  input  logic [15:0] link_status,
  input  logic        event_mesh_crc,
  input  logic        event_mesh_dropped,
  input  logic        event_rx_not_accepted,
  input  logic        event_rx_dropped,
  input  logic        event_tx_retried,
  input  logic        event_tx_error,
  input  logic        event_response_timeout,
  input  logic        event_response_unexpected,
  input  logic        event_tx_packet,
  input  logic        event_rx_packet
);

  localparam logic [31:0] BLOCK_ID = 32'h5210_0100;

  localparam logic [9:0] WORD_ID               = 10'h000;
  localparam logic [9:0] WORD_CTRL             = 10'h001;
  localparam logic [9:0] WORD_DEVICE_ID        = 10'h002;
  localparam logic [9:0] WORD_RESPONSE_TIMEOUT = 10'h003;
  localparam logic [9:0] WORD_ACK_TIMEOUT      = 10'h004;
  localparam logic [9:0] WORD_STATUS           = 10'h005;
  localparam logic [9:0] WORD_IRQ_STATUS       = 10'h006;
  localparam logic [9:0] WORD_IRQ_ENABLE       = 10'h007;
  localparam logic [9:0] WORD_COUNTERS         = 10'h008;
  localparam int         COUNTERS              = 10;

  // The handshake synchronizers have no reset, so each side sees the true
  // level of the other in its first cycle after its own reset. Command and
  // response words have none either, so a reset of one side never changes
  // a word that the other side may be sampling.

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        active_seen;
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        overtaken;

  logic [9:0]  held_word;
  logic        held_write;
  logic [1:0]  held_strobe;
  logic [15:0] held_wdata;

  logic [31:0] response_data;
  logic        response_error;

  sync_2ff u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_active_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (link_active),
    .q     (active_seen)
  );

  assign access    = apb_psel & apb_penable & ~apb_pready;
  assign start     = access & ~request & ~acknowledge_seen & active_seen;
  assign refuse    = access & ~request & ~acknowledge_seen & ~active_seen;
  assign finish    = request & acknowledge_seen;
  assign overtaken = request & ~acknowledge_seen & ~active_seen;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= finish | refuse | overtaken;
      if (start) begin
        request <= 1'b1;
      end
      if (finish || overtaken) begin
        request <= 1'b0;
      end
      if (finish) begin
        apb_pslverr <= response_error;
        apb_prdata  <= response_data;
      end
      if (refuse || overtaken) begin
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end
  end

  // Held while the request is high
  always_ff @(posedge clk_apb) begin
    if (start) begin
      held_word   <= apb_paddr[11:2];
      held_write  <= apb_pwrite;
      held_strobe <= apb_pstrb[1:0];
      held_wdata  <= apb_pwdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Link side of the handshake
  // ---------------------------------------------------------------------------
  logic        request_seen;
  logic        seen_low;
  logic        take;
  logic        perform;
  logic [9:0]  command_word;
  logic        command_write;
  logic [1:0]  command_strobe;
  logic [15:0] command_wdata;
  logic [31:0] read_value;

  sync_2ff u_request_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // A request still high from before a link reset gets an error response
  // instead of being performed, and the APB side does not hang on it.
  assign take = request_seen & ~acknowledge & ~perform & link_active;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      seen_low    <= 1'b0;
      perform     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      seen_low <= seen_low | ~request_seen;
      perform  <= take & seen_low;
      if (perform || (take && !seen_low)) begin
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (take && seen_low) begin
      command_word   <= held_word;
      command_write  <= held_write;
      command_strobe <= held_strobe;
      command_wdata  <= held_wdata;
    end
  end

  always_ff @(posedge clk_link) begin
    if (perform) begin
      response_data  <= command_write ? 32'h0 : read_value;
      response_error <= 1'b0;
    end
    if (take && !seen_low) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                       write_access;
  logic [COUNTERS-1:0]        event_bits;
  logic [COUNTERS-1:0][15:0]  counter;
  logic [7:0]                 irq_status;
  logic [7:0]                 irq_enable;
  logic [7:0]                 irq_clear;
  logic                       irq_level;

  assign write_access = perform & command_write;

  assign event_bits = {event_rx_packet,
                       event_tx_packet,
                       event_response_unexpected,
                       event_response_timeout,
                       event_tx_error,
                       event_tx_retried,
                       event_rx_dropped,
                       event_rx_not_accepted,
                       event_mesh_dropped,
                       event_mesh_crc};

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_link_enable      <= 1'b1;
      cfg_device_id        <= 8'h01;
      cfg_node_id          <= 8'h10;
      cfg_response_timeout <= 16'h03FF;
      cfg_ack_timeout      <= 16'h0100;
      irq_enable           <= '0;
    end else if (write_access) begin
      if (command_word == WORD_CTRL && command_strobe[0]) begin
        cfg_link_enable <= command_wdata[0];
      end
      if (command_word == WORD_DEVICE_ID && command_strobe[0]) begin
        cfg_device_id <= command_wdata[7:0];
      end
      if (command_word == WORD_DEVICE_ID && command_strobe[1]) begin
        cfg_node_id <= command_wdata[15:8];
      end
      if (command_word == WORD_RESPONSE_TIMEOUT && command_strobe[0]) begin
        cfg_response_timeout[7:0] <= command_wdata[7:0];
      end
      if (command_word == WORD_RESPONSE_TIMEOUT && command_strobe[1]) begin
        cfg_response_timeout[15:8] <= command_wdata[15:8];
      end
      if (command_word == WORD_ACK_TIMEOUT && command_strobe[0]) begin
        cfg_ack_timeout[7:0] <= command_wdata[7:0];
      end
      if (command_word == WORD_ACK_TIMEOUT && command_strobe[1]) begin
        cfg_ack_timeout[15:8] <= command_wdata[15:8];
      end
      if (command_word == WORD_IRQ_ENABLE && command_strobe[0]) begin
        irq_enable <= command_wdata[7:0];
      end
    end
  end

  // Event bits, a new event wins over a clear in the same cycle
  assign irq_clear = (write_access && command_word == WORD_IRQ_STATUS && command_strobe[0]) ? command_wdata[7:0] : 8'h00;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      irq_status <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_bits[7:0];
      irq_level  <= (irq_status & irq_enable) != 8'h00;
    end
  end

  // Counters, cleared by any write and saturating at 0xFFFF
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic [15:0] count;

    assign clear = write_access & (command_word == WORD_COUNTERS + 10'(k));

    always_ff @(posedge clk_link or negedge link_rst_n) begin
      if (!link_rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= {15'h0000, event_bits[k]};
      end else if (event_bits[k] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counter[k] = count;
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (command_word)
      WORD_ID:               read_value = BLOCK_ID;
      WORD_CTRL:             read_value = {31'h0, cfg_link_enable};
      WORD_DEVICE_ID:        read_value = {16'h0, cfg_node_id, cfg_device_id};
      WORD_RESPONSE_TIMEOUT: read_value = {16'h0, cfg_response_timeout};
      WORD_ACK_TIMEOUT:      read_value = {16'h0, cfg_ack_timeout};
      WORD_STATUS:           read_value = {16'h0, link_status};
      WORD_IRQ_STATUS:       read_value = {24'h0, irq_status};
      WORD_IRQ_ENABLE:       read_value = {24'h0, irq_enable};
      default:               read_value = '0;
    endcase
    for (int k = 0; k < COUNTERS; k++) begin
      if (command_word == WORD_COUNTERS + 10'(k)) begin
        read_value = {16'h0, counter[k]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  sync_2ff u_irq_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (irq_level),
    .q     (irq)
  );

endmodule
