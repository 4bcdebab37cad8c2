// Read-modify-write of one accumulator SRAM. A request is read at edge t, its
// sum S is loaded at t+1 and written from S at t+2. When a request is read, the
// write in S and the write sampled at the read's own edge (kept in W) are not
// yet in the array, so we forward from them. The address compares are made a
// cycle ahead, which leaves only a mux and the adds behind the late SRAM word.
// A zero write takes the same path with a zero operand and increment, so the
// forward covers it and the loop needs no clear.
module accumulator_buffer
  import rasterizer_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          request_valid,
  input  bank_request_t request,

  input  logic          read_valid,
  input  logic [8:0]    read_address,
  output logic [31:0]   read_data,

  input  logic          clear_valid,
  input  logic [8:0]    clear_address,

  output logic          busy
);

  logic               gated_clk;
  logic               clock_enable;

  logic               sram_read_enable;
  logic [8:0]         sram_read_address;
  logic [31:0]        memory_word;

  logic               stage_valid;
  logic [8:0]         stage_address;
  logic signed [17:0] stage_area;
  logic signed [13:0] stage_cover;
  logic               forward;
  logic               forward_sum;
  logic               stage_zero;

  logic               sum_valid;
  logic [8:0]         sum_address;
  logic [31:0]        sum;
  logic [31:0]        written;

  logic               hit_stage;
  logic               hit_sum;
  logic [31:0]        forward_word;
  logic [31:0]        operand;
  logic [17:0]        area_total;
  logic [13:0]        cover_total;

  // Clock gate
  assign clock_enable = !rst_sync_n || request_valid || read_valid || clear_valid || stage_valid || sum_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SRAM
  assign sram_read_enable  = request_valid || read_valid;
  assign sram_read_address = request_valid ? request.address : read_address;

  sram_512x32 u_sram (
    .clk           (gated_clk),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (memory_word),
    .write_enable  (sum_valid),
    .write_address (sum_address),
    .write_data    (sum)
  );

  assign read_data = memory_word;

  // Compares for the next read
  assign hit_stage = stage_valid && (stage_address == request.address);
  assign hit_sum   = sum_valid && (sum_address == request.address);

  // Read stage
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_valid || clear_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_valid) begin
      stage_address <= request.address;
      stage_area    <= request.area;
      stage_cover   <= request.cover_value;
    end else begin
      stage_address <= clear_address;
      stage_area    <= 18'd0;
      stage_cover   <= 14'd0;
    end
    stage_zero  <= !request_valid;
    forward     <= hit_stage || hit_sum || !request_valid;
    forward_sum <= hit_stage;
  end

  // Forward mux and adds
  assign forward_word = stage_zero ? 32'd0 : (forward_sum ? sum : written);
  assign operand      = forward ? forward_word : memory_word;

  prefix_adder #(
    .WIDTH (18)
  ) u_area_adder (
    .a        (operand[31:14]),
    .b        (stage_area),
    .carry_in (1'b0),
    .sum      (area_total)
  );

  prefix_adder #(
    .WIDTH (14)
  ) u_cover_adder (
    .a        (operand[13:0]),
    .b        (stage_cover),
    .carry_in (1'b0),
    .sum      (cover_total)
  );

  // Sum and write stage
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum         <= {area_total, cover_total};
    sum_address <= stage_address;
    written     <= sum;
  end

  assign busy = stage_valid || sum_valid;

endmodule
