// ============================================================================
// apb_master.sv : APB4 requester for register accesses
// ============================================================================

`timescale 1ns/1ps

module apb_master (
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 64;

  int  errors = 0;
  int  accesses = 0;
  bit  busy = 0;

  // CTRL link enable as last written. A write cut by rst_apb_n leaves it
  // unknown until the next write completes.
  bit  link_enable = 1;
  bit  link_enable_writing = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
  end

  // ---------------------------------------------------------------------------
  // One access
  // ---------------------------------------------------------------------------
  // Status: 0 done, 1 ended with pslverr, 2 cut by rst_apb_n
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobes, output logic [31:0] rdata, output int status);
    int waited = 0;
    bit control = write && address[11:2] == bench_pkg::REG_CTRL[11:2];
    busy = 1;
    accesses++;
    if (control)
      link_enable_writing = 1;
    rdata = 32'h0;
    status = 2;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobes : 4'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (!rst_apb_n)
        break;
      if (apb_pready) begin
        rdata = apb_prdata;
        status = apb_pslverr ? 1 : 0;
        if (apb_pslverr && apb_prdata != 32'h0) begin
          errors++;
          $display("ERROR %0t apb: pslverr with prdata %08h at %03h", $time, apb_prdata, address);
        end
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        errors++;
        $display("ERROR %0t apb: no pready within %0d cycles at %03h", $time, WAIT_LIMIT, address);
        break;
      end
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (control && status != 2) begin
      if (status == 0 && strobes[0])
        link_enable = wdata[0];
      link_enable_writing = 0;
    end
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Checked accesses
  // ---------------------------------------------------------------------------
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          status;
    access(1'b1, address, data, 4'hF, ignored, status);
    if (status != 0) begin
      errors++;
      $display("ERROR %0t apb: write of %08h to %03h ended with status %0d", $time, data, address, status);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int status;
    access(1'b0, address, 32'h0, 4'h0, data, status);
    if (status != 0) begin
      errors++;
      $display("ERROR %0t apb: read of %03h ended with status %0d", $time, address, status);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      errors++;
      $display("ERROR %0t apb: %s reads %08h, expected %08h (mask %08h)", $time, name, data,
               expected, mask);
    end
  endtask

endmodule
