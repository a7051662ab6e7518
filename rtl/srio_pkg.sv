// ============================================================================
// srio_pkg.sv : shared constants and CRC functions
// ============================================================================

package srio_pkg;

  // ---------------------------------------------------------------------------
  // Mesh flits
  // ---------------------------------------------------------------------------
  localparam logic [1:0] FLIT_BODY = 2'd0;
  localparam logic [1:0] FLIT_HEAD = 2'd1;
  localparam logic [1:0] FLIT_TAIL = 2'd2;

  localparam logic [1:0] MESH_WRITE    = 2'd0;
  localparam logic [1:0] MESH_READ     = 2'd1;
  localparam logic [1:0] MESH_RESPONSE = 2'd2;

  localparam logic [1:0] MESH_STATUS_DONE  = 2'd0;
  localparam logic [1:0] MESH_STATUS_ERROR = 2'd1;

  // ---------------------------------------------------------------------------
  // PCS columns
  // ---------------------------------------------------------------------------
  localparam logic [1:0] COL_IDLE = 2'd0;
  localparam logic [1:0] COL_DATA = 2'd1;
  localparam logic [1:0] COL_SC   = 2'd2;
  localparam logic [1:0] COL_PD   = 2'd3;

  // ---------------------------------------------------------------------------
  // Control symbol fields
  // ---------------------------------------------------------------------------
  localparam logic [2:0] STYPE0_ACCEPTED     = 3'b000;
  localparam logic [2:0] STYPE0_RETRY        = 3'b001;
  localparam logic [2:0] STYPE0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] STYPE0_STATUS       = 3'b100;
  localparam logic [2:0] STYPE0_LINK_RESP    = 3'b110;

  localparam logic [2:0] STYPE1_SOP          = 3'b000;
  localparam logic [2:0] STYPE1_STOMP        = 3'b001;
  localparam logic [2:0] STYPE1_EOP          = 3'b010;
  localparam logic [2:0] STYPE1_RESTART      = 3'b011;
  localparam logic [2:0] STYPE1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] STYPE1_NOP          = 3'b111;

  localparam logic [2:0] CMD_INPUT_STATUS    = 3'b100;

  localparam logic [4:0] BUF_STATUS_RECEIVER = 5'b11111;

  // packet-not-accepted causes
  localparam logic [4:0] CAUSE_UNEXPECTED_ACKID = 5'd1;
  localparam logic [4:0] CAUSE_BAD_CRC          = 5'd4;
  localparam logic [4:0] CAUSE_GENERAL          = 5'd31;

  // port_status of a link-response
  localparam logic [4:0] PORT_OK            = 5'b10000;
  localparam logic [4:0] PORT_ERROR_STOPPED = 5'b00101;
  localparam logic [4:0] PORT_RETRY_STOPPED = 5'b00100;

  // ---------------------------------------------------------------------------
  // RapidIO logical layer
  // ---------------------------------------------------------------------------
  localparam logic [3:0] FTYPE_NREAD    = 4'd2;
  localparam logic [3:0] FTYPE_NWRITE   = 4'd5;
  localparam logic [3:0] FTYPE_RESPONSE = 4'd13;

  localparam logic [3:0] TTYPE_NREAD          = 4'd4;
  localparam logic [3:0] TTYPE_NWRITE         = 4'd4;
  localparam logic [3:0] TTYPE_RESPONSE_NODATA = 4'd0;
  localparam logic [3:0] TTYPE_RESPONSE_DATA  = 4'd8;

  localparam logic [3:0] RIO_STATUS_DONE  = 4'd0;
  localparam logic [3:0] RIO_STATUS_ERROR = 4'd7;

  // ---------------------------------------------------------------------------
  // Store layout
  // ---------------------------------------------------------------------------
  localparam int STORE_WORDS  = 512;
  localparam int REGION_WORDS = 128;
  localparam int MAX_PACKET_WORDS = 35;
  localparam int WINDOW_SIZE  = 31;

  // ---------------------------------------------------------------------------
  // CRC-32 of mesh packets: poly 04C11DB7, MSB first, seed all ones
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CRC32_SEED = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_next64(input logic [31:0] crc,
                                               input logic [63:0] data);
    logic [31:0] c;
    logic        feedback;
    c = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = c[31] ^ data[i];
      c = {c[30:0], 1'b0};
      if (feedback) c = c ^ 32'h04C1_1DB7;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-16 of RapidIO packets: poly 1021, MSB first, seed all ones.
  // Processes the top BYTES bytes of data; call with a constant count.
  // ---------------------------------------------------------------------------
  localparam logic [15:0] CRC16_SEED = 16'hFFFF;

  function automatic logic [15:0] crc16_next(input logic [15:0] crc,
                                             input logic [63:0] data,
                                             input int          bytes);
    logic [15:0] c;
    logic        feedback;
    c = crc;
    for (int i = 63; i >= 64 - 8 * bytes; i--) begin
      feedback = c[15] ^ data[i];
      c = {c[14:0], 1'b0};
      if (feedback) c = c ^ 16'h1021;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-5 of control symbols: poly x^5+x^4+x^2+1, MSB first, seed all ones,
  // over stype0, parameter0, parameter1, stype1 and cmd (19 bits)
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] crc5(input logic [18:0] bits);
    logic [4:0] c;
    logic       feedback;
    c = 5'b11111;
    for (int i = 18; i >= 0; i--) begin
      feedback = c[4] ^ bits[i];
      c = {c[3:0], 1'b0};
      if (feedback) c = c ^ 5'b10101;
    end
    return c;
  endfunction

  // Control symbol in a 32-bit column: bits 23..0
  function automatic logic [31:0] control_symbol(input logic [2:0] stype0,
                                                 input logic [4:0] param0,
                                                 input logic [4:0] param1,
                                                 input logic [2:0] stype1,
                                                 input logic [2:0] cmd);
    logic [18:0] bits;
    bits = {stype0, param0, param1, stype1, cmd};
    return {8'h00, bits, crc5(bits)};
  endfunction

endpackage
