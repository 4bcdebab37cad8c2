// Formal harness: one accumulator buffer against an ideal memory. We follow one
// word, at an address chosen by the solver, through an abstract SRAM that has
// the kit model's write timing, and require that it always holds the sum of
// every request to it since its last zero write. Requests, zero writes and
// resolve reads come in any order, one of each kind at most per cycle and
// never a request with a zero write or a read. Reads of other words return
// arbitrary data.
module accumulator_buffer_check
  import rasterizer_pkg::*;
(
  input logic          global_clock,
  input logic          next_reset_n,
  input logic          next_valid,
  input bank_request_t next_request,
  input logic          next_clear,
  input logic [8:0]    next_clear_address,
  input logic          next_read,
  input logic [8:0]    next_read_address
);

  // The script turns this flop into one that toggles at every solver step
  logic clk;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Inputs change only at the rising edge, as flop outputs do
  logic          rst_sync_n;
  logic          request_valid;
  bank_request_t request;
  logic          clear_valid;
  logic [8:0]    clear_address;
  logic          read_valid;
  logic [8:0]    read_address;

  always_ff @(posedge clk) begin
    rst_sync_n    <= next_reset_n;
    request_valid <= next_valid;
    request       <= next_request;
    clear_valid   <= next_clear;
    clear_address <= next_clear_address;
    read_valid    <= next_read;
    read_address  <= next_read_address;
  end

  always_comb begin
    assume (!(next_valid && (next_clear || next_read)));
  end

  accumulator_buffer u_buffer (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (1'b0),
    .request_valid (request_valid),
    .request       (request),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .busy          ()
  );

  // Reset sampled at edges 2 to 4, then never again
  logic [1:0] reset_edges = 2'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (!next_reset_n);
    end else begin
      assume (next_reset_n);
    end
  end

  assign checking = reset_edges == 2'd3 && rst_sync_n;

  // Ideal memory of the followed word, and its value one and two edges ago
  logic [8:0]  tracked;
  logic [31:0] tracked_word;
  logic [31:0] ideal;
  logic [31:0] ideal_previous;
  logic [31:0] ideal_before;

  assign tracked      = u_buffer.u_sram.u_macro.tracked;
  assign tracked_word = u_buffer.u_sram.u_macro.tracked_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ideal          <= tracked_word;
      ideal_previous <= tracked_word;
      ideal_before   <= tracked_word;
    end else begin
      if (request_valid && request.address == tracked) begin
        ideal <= {ideal[31:14] + request.area, ideal[13:0] + request.cover_value};
      end else if (clear_valid && clear_address == tracked) begin
        ideal <= 32'd0;
      end
      ideal_previous <= ideal;
      ideal_before   <= ideal_previous;
    end
  end

  // A write sampled at edge t carries the sum of the access taken at t-2
  logic write_tracked;

  assign write_tracked = !u_buffer.u_sram.u_macro.csb0 && u_buffer.u_sram.u_macro.addr0 == tracked;

  always_comb begin
    if (checking) begin
      assert (tracked_word == ideal_before);
      if (write_tracked) begin
        assert (u_buffer.u_sram.u_macro.din0 == ideal_previous);
      end
    end
  end

  // Back-to-back hits at distance 1, 2 and 3
  logic [2:0] hit_history;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hit_history <= 3'b000;
    end else begin
      hit_history <= {hit_history[1:0], request_valid && request.address == tracked};
    end
  end

  always_comb begin
    if (checking) begin
      cover (clear_valid && clear_address == tracked && hit_history[0]);
      cover (hit_history == 3'b011);
      cover (hit_history == 3'b101);
      cover (hit_history == 3'b111);
      cover (hit_history[2] && !hit_history[1] && !hit_history[0] && request_valid && request.address == tracked);
    end
  end

endmodule

// Abstract SRAM with the kit model's timing for one word. A write sampled at
// edge t is seen by reads sampled from t+1, and a read of the written word
// sampled at t itself returns an arbitrary value.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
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

  // The followed address starts arbitrary and never changes. The other
  // words are left undriven, so the solver picks them anew at every step.
  (* keep *) logic [8:0] tracked;

  logic [31:0] other_word;
  logic [31:0] port0_word;
  logic [31:0] tracked_word;
  logic        write;

  always_ff @(posedge clk0) begin
    tracked <= tracked;
  end

  assign write = !csb0 && !web0;
  assign dout0 = port0_word;

  always_comb begin
    if (write) begin
      assert (wmask0 == 4'hf);
    end
  end

  always_ff @(posedge clk0) begin
    if (write && addr0 == tracked) begin
      tracked_word <= din0;
    end
  end

  always_ff @(posedge clk1) begin
    if (!csb1 && addr1 == tracked && !(write && addr0 == tracked)) begin
      dout1 <= tracked_word;
    end else begin
      dout1 <= other_word;
    end
  end

endmodule

// Scan clock gate cell: enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
