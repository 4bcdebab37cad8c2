// Buffer states of the banks. After reset both buffers of every bank are
// cleared, then buffer 0 is opened for accumulation. A completed group closes
// its buffer and hands it to resolve, and the other buffer opens once resolve
// has finished with it. Buffers therefore alternate, and resolve finishes them
// in the order it started them.
module buffer_control (
  input  logic       clk,
  input  logic       rst_sync_n,

  output logic       init_valid,
  output logic [8:0] init_address,
  output logic       init_done,

  output logic       accum_open,
  output logic       accum_buffer,

  input  logic       group_done_valid,
  output logic       group_done_ready,
  input  logic       group_done_rule,
  input  logic       crossbar_idle,
  input  logic [3:0] bank_busy,

  output logic       start_valid,
  input  logic       start_ready,
  output logic       start_buffer,
  output logic       start_rule,
  input  logic       finished,

  output logic       clear_valid,
  output logic       clear_buffer
);

  logic [1:0] init_last;
  logic [1:0] free;
  logic       finishing_buffer;
  logic       open;
  logic       group_done;

  // Post-reset clear
  // The last clearing write is sampled three edges after its address is
  // presented, and init_done rises at that edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_valid   <= 1'b1;
      init_address <= 9'd0;
      init_last    <= 2'b00;
      init_done    <= 1'b0;
    end else begin
      if (init_valid) begin
        init_address <= init_address + 9'd1;
      end
      if (init_valid && init_address == 9'd511) begin
        init_valid <= 1'b0;
      end
      init_last <= {init_last[0], init_valid && init_address == 9'd511};
      if (init_last[1]) begin
        init_done <= 1'b1;
      end
    end
  end

  // Accumulating buffer
  assign group_done_ready = accum_open && crossbar_idle && !(|bank_busy) && !start_valid;
  assign group_done       = group_done_valid && group_done_ready;
  assign open             = init_done && !accum_open && free[!accum_buffer];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      accum_open   <= 1'b0;
      accum_buffer <= 1'b1;
    end else if (group_done) begin
      accum_open <= 1'b0;
    end else if (open) begin
      accum_open   <= 1'b1;
      accum_buffer <= !accum_buffer;
    end
  end

  // Free buffers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free             <= 2'b00;
      finishing_buffer <= 1'b0;
    end else begin
      if (init_last[1]) begin
        free <= 2'b11;
      end
      if (open) begin
        free[!accum_buffer] <= 1'b0;
      end
      if (finished) begin
        free[finishing_buffer] <= 1'b1;
        finishing_buffer       <= !finishing_buffer;
      end
    end
  end

  // Resolve start
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_valid <= 1'b0;
    end else if (group_done) begin
      start_valid <= 1'b1;
    end else if (start_ready) begin
      start_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      start_buffer <= accum_buffer;
      start_rule   <= group_done_rule;
    end
  end

  // Backdrop table clears
  // Both tables are cleared at the start of the post-reset clear, and a table
  // again when resolve has finished with its buffer.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_valid  <= 1'b0;
      clear_buffer <= 1'b0;
    end else if (init_valid && init_address[8:1] == 8'd0) begin
      clear_valid  <= 1'b1;
      clear_buffer <= init_address[0];
    end else begin
      clear_valid  <= finished;
      clear_buffer <= finishing_buffer;
    end
  end

endmodule
