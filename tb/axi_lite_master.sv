`timescale 1ns/1ps
// AXI4-Lite master with blocking register accesses
module axi_lite_master (
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import rasterizer_tb_pkg::*;

  localparam int TIMEOUT = 200;

  // One access at a time on each channel, served in the order asked
  int write_ticket = 0;
  int write_serving = 0;
  int read_ticket = 0;
  int read_serving = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // Response ready: held high, or high for single cycles at random
  always @(posedge aclk) begin
    #(drive_delay);
    if (axi_ready_mode == 0) begin
      bready = 1'b1;
      rready = 1'b1;
    end
    else begin
      bready = !bready && $urandom_range(0, 2) == 0;
      rready = !rready && $urandom_range(0, 2) == 0;
    end
  end

  // A write whose address leads its data by lead cycles (negative: data first).
  // Returns 0 when aresetn cut it short.
  task automatic write_lead(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int lead, output bit done);
    int ticket;
    ticket = write_ticket++;
    wait (write_serving == ticket);
    write_body(address, data, strobe, lead, done);
    write_serving++;
  endtask

  task automatic write_body(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int lead, output bit done);
    int count;
    bit address_open;
    bit data_open;
    done = 0;
    address_open = 1;
    data_open = 1;
    count = 0;
    @(posedge aclk);
    #(drive_delay);
    while (address_open || data_open) begin
      if (!aresetn) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (address_open && count >= lead) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (data_open && count >= -lead) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      @(posedge aclk);
      if (!aresetn) begin
        #(drive_delay);
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (awvalid && awready) begin
        address_open = 0;
        axi_write_edge = acycle;
      end
      if (wvalid && wready)
        data_open = 0;
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("write to %02h not taken", address));
        return;
      end
      #(drive_delay);
      if (!address_open) begin
        awvalid = 1'b0;
        awaddr = 8'($urandom());
      end
      if (!data_open) begin
        wvalid = 1'b0;
        wdata = $urandom();
      end
    end

    count = 0;
    do begin
      @(posedge aclk);
      if (!aresetn)
        return;
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("no write response for %02h", address));
        return;
      end
    end while (!(bvalid && bready));
    if (bresp != 2'b00)
      fail($sformatf("write response %0d for %02h", bresp, address));
    done = 1;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    bit done;
    write_lead(address, data, strobe, 0, done);
  endtask

  // Two writes, the second offered as soon as the first is taken, then both responses
  task automatic write_pair(input logic [7:0] first_address, input logic [31:0] first_data,
                            input logic [7:0] second_address, input logic [31:0] second_data);
    int ticket;
    int responses;
    int count;
    ticket = write_ticket++;
    wait (write_serving == ticket);
    responses = 0;
    count = 0;
    @(posedge aclk);
    #(drive_delay);
    fork
      begin
        for (int i = 0; i < 2; i++) begin
          awvalid = 1'b1;
          awaddr = i == 0 ? first_address : second_address;
          wvalid = 1'b1;
          wdata = i == 0 ? first_data : second_data;
          wstrb = 4'hF;
          do
            @(posedge aclk);
          while (!(awready && wready) && aresetn);
          #(drive_delay);
          awvalid = 1'b0;
          wvalid = 1'b0;
        end
      end
      while (responses < 2 && count < TIMEOUT && aresetn) begin
        @(posedge aclk);
        count++;
        if (bvalid && bready)
          responses++;
      end
    join
    if (responses != 2)
      fail($sformatf("%0d responses to two writes", responses));
    write_serving++;
  endtask

  // Two reads, the second offered as soon as the first is taken
  task automatic read_pair(input logic [7:0] first_address, input logic [7:0] second_address,
                           output logic [31:0] first_data, output logic [31:0] second_data);
    int ticket;
    int responses;
    int count;
    ticket = read_ticket++;
    wait (read_serving == ticket);
    responses = 0;
    count = 0;
    first_data = '0;
    second_data = '0;
    @(posedge aclk);
    #(drive_delay);
    fork
      begin
        for (int i = 0; i < 2; i++) begin
          arvalid = 1'b1;
          araddr = i == 0 ? first_address : second_address;
          do
            @(posedge aclk);
          while (!arready && aresetn);
          #(drive_delay);
          arvalid = 1'b0;
        end
      end
      while (responses < 2 && count < TIMEOUT && aresetn) begin
        @(posedge aclk);
        count++;
        if (rvalid && rready) begin
          if (responses == 0)
            first_data = rdata;
          else
            second_data = rdata;
          responses++;
        end
      end
    join
    if (responses != 2)
      fail($sformatf("%0d responses to two reads", responses));
    read_serving++;
  endtask

  task automatic read_done(input logic [7:0] address, output logic [31:0] data, output bit done);
    int ticket;
    ticket = read_ticket++;
    wait (read_serving == ticket);
    read_body(address, data, done);
    read_serving++;
  endtask

  task automatic read_body(input logic [7:0] address, output logic [31:0] data, output bit done);
    int count;
    done = 0;
    data = '0;
    count = 0;
    @(posedge aclk);
    #(drive_delay);
    if (!aresetn)
      return;
    arvalid = 1'b1;
    araddr = address;
    do begin
      @(posedge aclk);
      if (!aresetn) begin
        #(drive_delay);
        arvalid = 1'b0;
        return;
      end
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("read of %02h not taken", address));
        return;
      end
    end while (!arready);
    axi_read_edge = acycle;
    #(drive_delay);
    arvalid = 1'b0;
    araddr = 8'($urandom());

    count = 0;
    do begin
      @(posedge aclk);
      if (!aresetn)
        return;
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("no read response for %02h", address));
        return;
      end
    end while (!(rvalid && rready));
    if (rresp != 2'b00)
      fail($sformatf("read response %0d for %02h", rresp, address));
    data = rdata;
    done = 1;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    read_done(address, data, done);
  endtask

endmodule
