// One bank: two accumulator buffers, one accumulating while resolve drains the other
module accumulator_bank
  import rasterizer_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          accum_buffer,
  input  logic          request_valid,
  input  bank_request_t request,
  output logic          busy,

  input  logic          init_valid,
  input  logic [8:0]    init_address,

  input  logic          resolve_valid,
  input  logic          resolve_buffer,
  input  logic [8:0]    resolve_address,
  output logic [31:0]   resolve_data
);

  logic        buffer_request_valid [2];
  logic        buffer_read_valid [2];
  logic        buffer_clear_valid [2];
  logic [31:0] buffer_read_data [2];
  logic        buffer_busy [2];
  logic [8:0]  clear_address;

  logic        resolve_gated_clk;
  logic        resolve_enable;
  logic        read_valid;
  logic        read_buffer;
  logic [8:0]  read_address;
  logic        capture_pending;
  logic        capture_buffer;

  // Request and resolve routing
  // A resolve access enters the buffer as a zero write at once and as a read
  // one cycle later, so the zero write is sampled one edge after the read.
  assign clear_address = init_valid ? init_address : resolve_address;

  assign buffer_request_valid[0] = request_valid && !accum_buffer;
  assign buffer_request_valid[1] = request_valid && accum_buffer;
  assign buffer_read_valid[0]    = read_valid && !read_buffer;
  assign buffer_read_valid[1]    = read_valid && read_buffer;
  assign buffer_clear_valid[0]   = init_valid || (resolve_valid && !resolve_buffer);
  assign buffer_clear_valid[1]   = init_valid || (resolve_valid && resolve_buffer);

  accumulator_buffer u_buffer0 (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .request_valid (buffer_request_valid[0]),
    .request       (request),
    .read_valid    (buffer_read_valid[0]),
    .read_address  (read_address),
    .read_data     (buffer_read_data[0]),
    .clear_valid   (buffer_clear_valid[0]),
    .clear_address (clear_address),
    .busy          (buffer_busy[0])
  );

  accumulator_buffer u_buffer1 (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .request_valid (buffer_request_valid[1]),
    .request       (request),
    .read_valid    (buffer_read_valid[1]),
    .read_address  (read_address),
    .read_data     (buffer_read_data[1]),
    .clear_valid   (buffer_clear_valid[1]),
    .clear_address (clear_address),
    .busy          (buffer_busy[1])
  );

  assign busy = accum_buffer ? buffer_busy[1] : buffer_busy[0];

  // Resolve read and data capture
  // The word arrives after the falling edge, so we register it here in the
  // channel and let the long run to resolve start from a flop.
  assign resolve_enable = !rst_sync_n || resolve_valid || read_valid || capture_pending;

  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_enable),
    .test_enable (scan_en),
    .gated_clk   (resolve_gated_clk)
  );

  always_ff @(posedge resolve_gated_clk) begin
    if (!rst_sync_n) begin
      read_valid      <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read_valid      <= resolve_valid;
      capture_pending <= read_valid;
    end
  end

  always_ff @(posedge resolve_gated_clk) begin
    read_buffer    <= resolve_buffer;
    read_address   <= resolve_address;
    capture_buffer <= read_buffer;
    if (capture_pending) begin
      resolve_data <= capture_buffer ? buffer_read_data[1] : buffer_read_data[0];
    end
  end

endmodule
