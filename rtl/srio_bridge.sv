// ============================================================================
// srio_bridge.sv : Serial RapidIO bridge, top level
// ============================================================================

module srio_bridge
  import srio_pkg::*;
#(
  parameter int FLIT_DEPTH = 3
) (
  // clocks and resets
  input  logic        clk_link,
  input  logic        clk_mesh,
  input  logic        clk_apb,
  input  logic        rst_link_n,
  input  logic        rst_mesh_n,
  input  logic        rst_apb_n,

  // mesh router, north
  input  logic        mesh_in_valid,
  input  logic [1:0]  mesh_in_vc,
  input  logic [1:0]  mesh_in_kind,
  input  logic [63:0] mesh_in_flit,
  output logic [3:0]  mesh_in_credit,
  output logic        mesh_out_valid,
  output logic [1:0]  mesh_out_vc,
  output logic [1:0]  mesh_out_kind,
  output logic [63:0] mesh_out_flit,
  input  logic [3:0]  mesh_out_credit,

  // PCS, east
  input  logic        pcs_link_up,
  input  logic        pcs_rx_valid,
  input  logic [3:0]  pcs_rx_kind,
  input  logic [63:0] pcs_rx_data,
  output logic        pcs_tx_valid,
  output logic [3:0]  pcs_tx_kind,
  output logic [63:0] pcs_tx_data,
  input  logic        pcs_tx_ready,

  // APB and interrupt, west
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // test, south
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic link_rst_n;
  logic link_keep_rst_n;
  logic link_mesh_rst_n;
  logic link_active;
  logic link_active_next;
  logic link_reset_event;
  logic mesh_side_rst_n;
  logic apb_side_rst_n;

  reset_control u_reset_control (
    .clk_link         (clk_link),
    .clk_mesh         (clk_mesh),
    .clk_apb          (clk_apb),
    .rst_link_n       (rst_link_n),
    .rst_mesh_n       (rst_mesh_n),
    .rst_apb_n        (rst_apb_n),
    .test_mode        (test_mode),
    .link_rst_n       (link_rst_n),
    .link_keep_rst_n  (link_keep_rst_n),
    .link_mesh_rst_n  (link_mesh_rst_n),
    .link_active      (link_active),
    .link_active_next (link_active_next),
    .link_reset_event (link_reset_event),
    .mesh_rst_n       (mesh_side_rst_n),
    .apb_rst_n        (apb_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration and events
  // ---------------------------------------------------------------------------
  logic [7:0]  cfg_device_id;
  logic [7:0]  cfg_node_id;
  logic        cfg_link_enable;
  logic [15:0] cfg_response_timeout;
  logic [15:0] cfg_ack_timeout;

  logic        event_mesh_crc;
  logic        event_mesh_dropped;
  logic        event_rx_not_accepted;
  logic        event_rx_dropped;
  logic        event_tx_retried;
  logic        event_tx_error;
  logic        event_response_timeout;
  logic        event_response_unexpected;
  logic        event_tx_packet;
  logic        event_rx_packet;
  logic [15:0] link_status;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  logic        ostore_wr_en;
  logic [8:0]  ostore_wr_addr;
  logic [63:0] ostore_wr_data;
  logic        ostore_rd_en;
  logic [8:0]  ostore_rd_addr;
  logic [63:0] ostore_rd_data;

  logic        istore_wr_en;
  logic [8:0]  istore_wr_addr;
  logic [63:0] istore_wr_data;
  logic        istore_rd_en;
  logic [8:0]  istore_rd_addr;
  logic [63:0] istore_rd_data;

  logic        retry_en;
  logic        retry_write;
  logic [8:0]  retry_addr;
  logic [63:0] retry_wdata;
  logic [63:0] retry_rdata;

  logic        table_wr_en;
  logic [7:0]  table_wr_addr;
  logic [31:0] table_wr_data;
  logic        table_rd_en;
  logic [7:0]  table_rd_addr;
  logic [31:0] table_rd_data;

  sram_512x64 u_out_store (
    .clk      (clk_link),
    .p0_en    (ostore_wr_en),
    .p0_write (1'b1),
    .p0_addr  (ostore_wr_addr),
    .p0_wdata (ostore_wr_data),
    .p0_rdata (),
    .p1_en    (ostore_rd_en),
    .p1_addr  (ostore_rd_addr),
    .p1_rdata (ostore_rd_data)
  );

  sram_512x64 u_in_store (
    .clk      (clk_link),
    .p0_en    (istore_wr_en),
    .p0_write (1'b1),
    .p0_addr  (istore_wr_addr),
    .p0_wdata (istore_wr_data),
    .p0_rdata (),
    .p1_en    (istore_rd_en),
    .p1_addr  (istore_rd_addr),
    .p1_rdata (istore_rd_data)
  );

  sram_512x64 u_retry_store (
    .clk      (clk_link),
    .p0_en    (retry_en),
    .p0_write (retry_write),
    .p0_addr  (retry_addr),
    .p0_wdata (retry_wdata),
    .p0_rdata (retry_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  sram_256x32 u_read_table (
    .clk      (clk_link),
    .p0_en    (table_wr_en),
    .p0_write (1'b1),
    .p0_addr  (table_wr_addr),
    .p0_wdata (table_wr_data),
    .p0_rdata (),
    .p1_en    (table_rd_en),
    .p1_addr  (table_rd_addr),
    .p1_rdata (table_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Mesh port: flit FIFOs and the clock crossing
  // ---------------------------------------------------------------------------
  logic [3:0]       mesh_rx_valid;
  logic [3:0][63:0] mesh_rx_flit;
  logic [3:0][1:0]  mesh_rx_kind;
  logic [3:0]       mesh_rx_pop;

  logic             mesh_tx_push;
  logic [1:0]       mesh_tx_vc;
  logic [1:0]       mesh_tx_kind;
  logic [63:0]      mesh_tx_flit;
  logic [3:0]       mesh_tx_space;
  logic [3:0]       mesh_tx_open_ok;

  mesh_port #(
    .FLIT_DEPTH (FLIT_DEPTH)
  ) u_mesh_port (
    .clk_mesh        (clk_mesh),
    .clk_link        (clk_link),
    .mesh_rst_n      (mesh_side_rst_n),
    .link_mesh_rst_n (link_mesh_rst_n),
    .link_keep_rst_n (link_keep_rst_n),
    .link_active     (link_active),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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
    .rx_valid        (mesh_rx_valid),
    .rx_flit         (mesh_rx_flit),
    .rx_kind         (mesh_rx_kind),
    .rx_pop          (mesh_rx_pop),
    .tx_push         (mesh_tx_push),
    .tx_vc           (mesh_tx_vc),
    .tx_kind         (mesh_tx_kind),
    .tx_flit         (mesh_tx_flit),
    .tx_space        (mesh_tx_space),
    .tx_open_ok      (mesh_tx_open_ok)
  );

  // ---------------------------------------------------------------------------
  // Tag pool
  // ---------------------------------------------------------------------------
  logic       tag_alloc_valid;
  logic [7:0] tag_alloc_tag;
  logic       tag_alloc_take;
  logic       tag_cancel;
  logic [7:0] tag_cancel_tag;
  logic       tag_acked;
  logic [7:0] tag_acked_tag;
  logic       tag_check;
  logic       tag_check_drop;
  logic       tag_withdraw;
  logic [7:0] tag_check_tag;
  logic       tag_verdict_valid;
  logic       tag_verdict_forward;
  logic [7:0] tag_lookup_tag;
  logic       tag_lookup_outstanding;
  logic       tag_lookup_free;
  logic       tag_answer;
  logic [7:0] tag_answer_tag;
  logic       tag_error_valid;
  logic [7:0] tag_error_tag;
  logic       tag_error_take;
  logic       rx_stopped;

  // Receiver retry-stopped or error-stopped
  assign rx_stopped = link_status[14] || link_status[13];

  tag_pool u_tag_pool (
    .clk                 (clk_link),
    .keep_rst_n          (link_keep_rst_n),
    .link_active         (link_active),
    .link_reset_event    (link_reset_event),
    .rx_stopped          (rx_stopped),
    .scan_en             (scan_en),
    .cfg_response_timeout(cfg_response_timeout),
    .alloc_valid         (tag_alloc_valid),
    .alloc_tag           (tag_alloc_tag),
    .alloc_take          (tag_alloc_take),
    .cancel              (tag_cancel),
    .cancel_tag          (tag_cancel_tag),
    .acked               (tag_acked),
    .acked_tag           (tag_acked_tag),
    .check               (tag_check),
    .check_drop          (tag_check_drop),
    .withdraw            (tag_withdraw),
    .check_tag           (tag_check_tag),
    .verdict_valid       (tag_verdict_valid),
    .verdict_forward     (tag_verdict_forward),
    .lookup_tag          (tag_lookup_tag),
    .lookup_outstanding  (tag_lookup_outstanding),
    .lookup_free         (tag_lookup_free),
    .answer              (tag_answer),
    .answer_tag          (tag_answer_tag),
    .error_valid         (tag_error_valid),
    .error_tag           (tag_error_tag),
    .error_take          (tag_error_take),
    .event_timeout       (event_response_timeout),
    .event_unexpected    (event_response_unexpected)
  );

  // ---------------------------------------------------------------------------
  // Outbound converter: mesh packets into the outbound store
  // ---------------------------------------------------------------------------
  logic       out_commit;
  logic [1:0] out_commit_prio;
  logic [8:0] out_commit_start;
  logic [6:0] out_commit_cols;
  logic       out_commit_nread;
  logic [7:0] out_commit_tag;
  logic       out_free;
  logic [1:0] out_free_prio;
  logic [5:0] out_free_words;

  out_convert u_out_convert (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .link_active     (link_active),
    .mesh_abort      (~link_mesh_rst_n),
    .scan_en         (scan_en),
    .cfg_device_id   (cfg_device_id),
    .rx_valid        (mesh_rx_valid),
    .rx_flit         (mesh_rx_flit),
    .rx_kind         (mesh_rx_kind),
    .rx_pop          (mesh_rx_pop),
    .store_wr_en     (ostore_wr_en),
    .store_wr_addr   (ostore_wr_addr),
    .store_wr_data   (ostore_wr_data),
    .tag_alloc_valid (tag_alloc_valid),
    .tag_alloc_tag   (tag_alloc_tag),
    .tag_alloc_take  (tag_alloc_take),
    .tag_cancel      (tag_cancel),
    .tag_cancel_tag  (tag_cancel_tag),
    .table_wr_en     (table_wr_en),
    .table_wr_addr   (table_wr_addr),
    .table_wr_data   (table_wr_data),
    .commit          (out_commit),
    .commit_prio     (out_commit_prio),
    .commit_start    (out_commit_start),
    .commit_cols     (out_commit_cols),
    .commit_nread    (out_commit_nread),
    .commit_tag      (out_commit_tag),
    .free            (out_free),
    .free_prio       (out_free_prio),
    .free_words      (out_free_words),
    .event_crc       (event_mesh_crc),
    .event_dropped   (event_mesh_dropped)
  );

  // ---------------------------------------------------------------------------
  // Link layer
  // ---------------------------------------------------------------------------
  logic [63:0] rx_col_data;
  logic [1:0]  rx_col_good;
  logic        ack_valid;
  logic [2:0]  ack_stype0;
  logic [4:0]  ack_param0;
  logic [4:0]  ack_param1;
  logic        ack_take;

  logic       in_commit;
  logic [1:0] in_commit_prio;
  logic [8:0] in_commit_start;
  logic [6:0] in_commit_cols;
  logic       in_free;
  logic [1:0] in_free_prio;
  logic [5:0] in_free_words;
  logic       in_drop;
  logic [7:0] in_drop_tag;
  logic       in_drop_check;
  logic       in_drop_ready;

  link_rx u_link_rx (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .keep_rst_n      (link_keep_rst_n),
    .link_active     (link_active),
    .cfg_device_id   (cfg_device_id),
    .pcs_link_up     (pcs_link_up),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_rx_kind     (pcs_rx_kind),
    .pcs_rx_data     (pcs_rx_data),
    .rx_col_data     (rx_col_data),
    .rx_col_good     (rx_col_good),
    .ack_valid       (ack_valid),
    .ack_stype0      (ack_stype0),
    .ack_param0      (ack_param0),
    .ack_param1      (ack_param1),
    .ack_take        (ack_take),
    .store_wr_en     (istore_wr_en),
    .store_wr_addr   (istore_wr_addr),
    .store_wr_data   (istore_wr_data),
    .commit          (in_commit),
    .commit_prio     (in_commit_prio),
    .commit_start    (in_commit_start),
    .commit_cols     (in_commit_cols),
    .free            (in_free),
    .free_prio       (in_free_prio),
    .free_words      (in_free_words),
    .tag_lookup_tag  (tag_lookup_tag),
    .tag_lookup_outstanding (tag_lookup_outstanding),
    .tag_lookup_free (tag_lookup_free),
    .tag_answer      (tag_answer),
    .tag_answer_tag  (tag_answer_tag),
    .drop            (in_drop),
    .drop_tag        (in_drop_tag),
    .drop_check      (in_drop_check),
    .drop_ready      (in_drop_ready),
    .status          (link_status[15:8]),
    .event_not_accepted (event_rx_not_accepted),
    .event_packet    (event_rx_packet)
  );

  link_tx u_link_tx (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .link_active     (link_active),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cfg_link_enable (cfg_link_enable),
    .cfg_ack_timeout (cfg_ack_timeout),
    .pcs_link_up     (pcs_link_up),
    .rx_col_data     (rx_col_data),
    .rx_col_good     (rx_col_good),
    .ack_valid       (ack_valid),
    .ack_stype0      (ack_stype0),
    .ack_param0      (ack_param0),
    .ack_param1      (ack_param1),
    .ack_take        (ack_take),
    .rx_expected_ackid (link_status[12:8]),
    .commit          (out_commit),
    .commit_prio     (out_commit_prio),
    .commit_start    (out_commit_start),
    .commit_cols     (out_commit_cols),
    .commit_nread    (out_commit_nread),
    .commit_tag      (out_commit_tag),
    .free            (out_free),
    .free_prio       (out_free_prio),
    .free_words      (out_free_words),
    .store_rd_en     (ostore_rd_en),
    .store_rd_addr   (ostore_rd_addr),
    .store_rd_data   (ostore_rd_data),
    .retry_en        (retry_en),
    .retry_write     (retry_write),
    .retry_addr      (retry_addr),
    .retry_wdata     (retry_wdata),
    .retry_rdata     (retry_rdata),
    .tag_acked       (tag_acked),
    .tag_acked_tag   (tag_acked_tag),
    .pcs_tx_valid    (pcs_tx_valid),
    .pcs_tx_kind     (pcs_tx_kind),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_ready    (pcs_tx_ready),
    .status          (link_status[7:0]),
    .event_retried   (event_tx_retried),
    .event_error     (event_tx_error),
    .event_packet    (event_tx_packet)
  );

  // ---------------------------------------------------------------------------
  // Inbound converter: inbound store into mesh packets
  // ---------------------------------------------------------------------------
  in_convert u_in_convert (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .keep_rst_n      (link_keep_rst_n),
    .link_active     (link_active),
    .link_active_next (link_active_next),
    .mesh_abort      (~link_mesh_rst_n),
    .scan_en         (scan_en),
    .cfg_device_id   (cfg_device_id),
    .cfg_node_id     (cfg_node_id),
    .commit          (in_commit),
    .commit_prio     (in_commit_prio),
    .commit_start    (in_commit_start),
    .commit_cols     (in_commit_cols),
    .free            (in_free),
    .free_prio       (in_free_prio),
    .free_words      (in_free_words),
    .store_rd_en     (istore_rd_en),
    .store_rd_addr   (istore_rd_addr),
    .store_rd_data   (istore_rd_data),
    .table_rd_en     (table_rd_en),
    .table_rd_addr   (table_rd_addr),
    .table_rd_data   (table_rd_data),
    .link_drop       (in_drop),
    .link_drop_tag   (in_drop_tag),
    .link_drop_check (in_drop_check),
    .link_drop_ready (in_drop_ready),
    .tag_check       (tag_check),
    .tag_check_drop  (tag_check_drop),
    .tag_withdraw    (tag_withdraw),
    .tag_check_tag   (tag_check_tag),
    .tag_verdict_valid   (tag_verdict_valid),
    .tag_verdict_forward (tag_verdict_forward),
    .tag_error_valid (tag_error_valid),
    .tag_error_tag   (tag_error_tag),
    .tag_error_take  (tag_error_take),
    .tx_push         (mesh_tx_push),
    .tx_vc           (mesh_tx_vc),
    .tx_kind         (mesh_tx_kind),
    .tx_flit         (mesh_tx_flit),
    .tx_space        (mesh_tx_space),
    .tx_open_ok      (mesh_tx_open_ok),
    .event_dropped   (event_rx_dropped)
  );

  // ---------------------------------------------------------------------------
  // Registers and APB
  // ---------------------------------------------------------------------------
  csr_apb u_csr_apb (
    .clk_apb            (clk_apb),
    .clk_link           (clk_link),
    .apb_rst_n          (apb_side_rst_n),
    .link_rst_n         (link_rst_n),
    .link_active        (link_active),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .cfg_device_id      (cfg_device_id),
    .cfg_node_id        (cfg_node_id),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_response_timeout (cfg_response_timeout),
    .cfg_ack_timeout    (cfg_ack_timeout),
    .link_status        (link_status),
    .event_mesh_crc     (event_mesh_crc),
    .event_mesh_dropped (event_mesh_dropped),
    .event_rx_not_accepted (event_rx_not_accepted),
    .event_rx_dropped   (event_rx_dropped),
    .event_tx_retried   (event_tx_retried),
    .event_tx_error     (event_tx_error),
    .event_response_timeout    (event_response_timeout),
    .event_response_unexpected (event_response_unexpected),
    .event_tx_packet    (event_tx_packet),
    .event_rx_packet    (event_rx_packet)
  );

endmodule
