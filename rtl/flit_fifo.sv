// ============================================================================
// flit_fifo.sv : one VC flit buffer across two clocks
// ============================================================================

module flit_fifo #(
  parameter int FLIT_DEPTH = 4
) (
  // write side
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  scan_en,
  input  logic [FLIT_DEPTH-1:0] write_pointer,
  input  logic                  write_enable,
  input  logic [1:0]            write_kind,
  input  logic [63:0]           write_flit,
  output logic [FLIT_DEPTH-1:0] read_pointer_seen,

  // read side
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_enable,
  output logic                  read_valid,
  output logic [1:0]            read_kind,
  output logic [63:0]           read_flit
);

  // Both pointers are Johnson counts of FLIT_DEPTH bits. Exactly one bit
  // changes per step at any depth, which a binary Gray code cannot give
  // for depths 3, 5 and 6. A pointer and its inverse are FLIT_DEPTH entries
  // apart, and a pointer XOR its next value selects its entry one-hot.

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [FLIT_DEPTH-1:0]       write_select;
  logic [FLIT_DEPTH-1:0]       entry_clock;
  logic [FLIT_DEPTH-1:0][1:0]  entry_kind;
  logic [FLIT_DEPTH-1:0][63:0] entry_flit;

  assign write_select = write_pointer ^ {write_pointer[FLIT_DEPTH-2:0], ~write_pointer[FLIT_DEPTH-1]};

  for (genvar i = 0; i < FLIT_DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [1:0]  kind;
    logic [63:0] flit;

    // No reset, because an entry is read only after it has been written
    always_ff @(posedge entry_clock[i]) begin
      kind <= write_kind;
      flit <= write_flit;
    end

    assign entry_kind[i] = kind;
    assign entry_flit[i] = flit;
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic [FLIT_DEPTH-1:0] read_pointer;
  logic [FLIT_DEPTH-1:0] read_select;
  logic [FLIT_DEPTH-1:0] write_pointer_seen;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
    end else if (read_enable) begin
      read_pointer <= {read_pointer[FLIT_DEPTH-2:0], ~read_pointer[FLIT_DEPTH-1]};
    end
  end

  assign read_select = read_pointer ^ {read_pointer[FLIT_DEPTH-2:0], ~read_pointer[FLIT_DEPTH-1]};

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < FLIT_DEPTH; i++) begin : g_sync
    sync_2ff u_write_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_pointer[i]),
      .q     (write_pointer_seen[i])
    );

    sync_2ff u_read_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_pointer[i]),
      .q     (read_pointer_seen[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data, qualified by the synchronized write pointer
  // ---------------------------------------------------------------------------
  assign read_valid = read_pointer != write_pointer_seen;

  always_comb begin
    read_kind = '0;
    read_flit = '0;
    for (int i = 0; i < FLIT_DEPTH; i++) begin
      read_kind = read_kind | (entry_kind[i] & {2{read_select[i]}});
      read_flit = read_flit | (entry_flit[i] & {64{read_select[i]}});
    end
  end

endmodule
