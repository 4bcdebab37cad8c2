`timescale 1ns/1ps
// Behavioural model of the kit's 512x32 1rw1r SRAM macro, with the kit model's timing
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  import rasterizer_tb_pkg::*;

  localparam realtime HOLD = 1.0;
  localparam realtime DELAY = 3.0;

  logic [31:0] memory [0:511];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  realtime     sample0_time;

  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  realtime     sample1_time;

  initial begin
    register_macro();
    sample0_time = -1.0;
    sample1_time = -2.0;
  end

  // A two-state simulator gets a random word in place of X.
  function automatic logic [31:0] unknown_word();
`ifdef VERILATOR
    return $urandom();
`else
    return 32'bx;
`endif
  endfunction

  // Port 0 input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    sample0_time <= $realtime;
    if (!csb0 && !web0)
      record_write(din0);
    dout0 <= #(HOLD) unknown_word();
  end

  // Port 1 input registers
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    sample1_time <= $realtime;
    dout1 <= #(HOLD) unknown_word();
  end

  // Write into the array
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        memory[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        memory[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        memory[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        memory[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  // Port 0 read
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) memory[addr0_reg];
  end

  // Port 1 read, undefined when a write of the same address was sampled at the same edge
  always @(negedge clk1) begin
    logic [31:0] value;
    if (!csb1_reg) begin
      value = memory[addr1_reg];
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg && sample0_time == sample1_time) begin
        same_address_collisions++;
        value = unknown_word();
      end
      dout1 <= #(DELAY) value;
    end
  end

endmodule
