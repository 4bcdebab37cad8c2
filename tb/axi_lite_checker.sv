`timescale 1ns/1ps
// AXI4-Lite protocol checker: exactly one response per request, responses held until taken
module axi_lite_checker (
  input logic        aclk,
  input logic        aresetn,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        irq
);
  import rasterizer_tb_pkg::*;

  bit armed = 0;
  bit write_held = 0;
  bit read_held = 0;
  logic [1:0] held_bresp = '0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;
  longint unsigned addresses = 0;
  longint unsigned data = 0;
  longint unsigned responses = 0;
  longint unsigned reads = 0;
  longint unsigned read_responses = 0;

  always @(posedge aclk) begin
    if (!aresetn) begin
      if (armed && (awready || wready || bvalid || arready || rvalid))
        fail("AXI ready or valid output high while aresetn is low");
      armed = 1;
      write_held = 0;
      read_held = 0;
      addresses = 0;
      data = 0;
      responses = 0;
      reads = 0;
      read_responses = 0;
      axi_writes_open = 0;
      axi_reads_open = 0;
    end
    else if (armed) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid, irq}))
        fail("AXI handshake output or irq unknown");
      if (awready != wready)
        fail("s_axi_awready and s_axi_wready differ");

      // Responses stay until taken
      if (write_held && !(bvalid && bresp == held_bresp))
        fail("write response withdrawn or changed before s_axi_bready");
      if (read_held && !(rvalid && rdata === held_rdata && rresp == held_rresp))
        fail("read response withdrawn or changed before s_axi_rready");

      // One response per request
      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        data++;
      if (bvalid && bready) begin
        if (responses >= addresses || responses >= data)
          fail("write response without a write");
        responses++;
        axi_responses++;
      end
      if (bresp != 2'b00)
        fail("s_axi_bresp is not OKAY");
      if (arvalid && arready)
        reads++;
      if (rvalid && rready) begin
        if (read_responses >= reads)
          fail("read response without a read");
        read_responses++;
        axi_responses++;
      end
      if (rresp != 2'b00)
        fail("s_axi_rresp is not OKAY");
      if (rvalid && $isunknown(rdata))
        fail("read data unknown");

      write_held = bvalid && !bready;
      held_bresp = bresp;
      read_held = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
      axi_writes_open = int'(addresses - responses);
      axi_reads_open = int'(reads - read_responses);
    end
  end

endmodule
