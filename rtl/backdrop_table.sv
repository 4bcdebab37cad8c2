// Backdrop tables, one per accumulator buffer, each holding the wrapping 16-bit
// difference D(r) of the backdrop for the 32 rows. A piece changes at most rows
// j, j + 1, k and k + 1, so it is taken into a step register and added one row
// a cycle through one shared read, add and write pipeline, with update_ready
// low until its last write is in the table. Each row has a valid bit, so a
// clear only drops the valid bits and a row is written from zero afterwards.
module backdrop_table (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        update_valid,
  output logic        update_ready,
  input  logic        update_buffer,
  input  logic [13:0] update_ylo,
  input  logic [13:0] update_yhi,
  input  logic        update_negative,

  input  logic        read_buffer,
  input  logic [4:0]  read_row,
  output logic [15:0] read_value,

  input  logic        clear_valid,
  input  logic        clear_buffer
);

  localparam int ROWS = 32;

  logic [1:0][ROWS-1:0][15:0] entry;
  logic [1:0][ROWS-1:0]       entry_valid;
  logic [1:0]                 table_clear;

  // Piece in progress
  logic        busy;
  logic [1:0]  step;
  logic        piece_buffer;
  logic [13:0] piece_ylo;
  logic [13:0] piece_yhi;
  logic        piece_negative;
  logic        piece_take;
  logic        piece_cleared;
  logic        piece_clk;
  logic        write_valid;

  assign table_clear[0] = clear_valid & !clear_buffer;
  assign table_clear[1] = clear_valid & clear_buffer;

  // A clear wins over the piece of its own table, whether in progress or
  // taken at the same edge, so that the table is exactly empty after it.
  assign update_ready  = !busy & !write_valid;
  assign piece_take    = update_valid & update_ready & !table_clear[update_buffer];
  assign piece_cleared = busy & table_clear[piece_buffer];

  clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (piece_take),
    .test_enable (scan_en),
    .gated_clk   (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece_buffer   <= update_buffer;
    piece_ylo      <= update_ylo;
    piece_yhi      <= update_yhi;
    piece_negative <= update_negative;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      step <= 2'd0;
    end else if (piece_take) begin
      busy <= 1'b1;
      step <= 2'd0;
    end else if (piece_cleared) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // Row and addend of each step
  // Steps 0 to 3 add to rows j, j + 1, k and k + 1. Where the rows meet
  // (k = j or k = j + 1) the later constants are folded into the earlier steps
  // and the later steps write nothing, so two steps in a row never touch the
  // same row and the pipeline needs no forward.
  logic [5:0]        low_row;
  logic [5:0]        high_row;
  logic [8:0]        low_part;
  logic [8:0]        high_part;
  logic              single_row;
  logic              adjacent_rows;
  logic [5:0]        step_row;
  logic              step_write;
  logic signed [9:0] step_add;

  assign low_row       = piece_ylo[13:8];
  assign high_row      = piece_yhi[13:8];
  assign low_part      = {1'b0, piece_ylo[7:0]};
  assign high_part     = {1'b0, piece_yhi[7:0]};
  assign single_row    = high_row == low_row;
  assign adjacent_rows = high_row == low_row + 6'd1;
  assign step_row      = (step[1] ? high_row : low_row) + {5'd0, step[0]};

  always_comb begin
    unique case (step)
      2'd0: begin
        step_write = 1'b1;
        step_add   = single_row ? 10'(high_part) - 10'(low_part) : 10'sd256 - 10'(low_part);
      end
      2'd1: begin
        step_write = 1'b1;
        if (single_row) begin
          step_add = 10'(low_part) - 10'(high_part);
        end else if (adjacent_rows) begin
          step_add = 10'(low_part) + 10'(high_part) - 10'sd256;
        end else begin
          step_add = 10'(low_part);
        end
      end
      2'd2: begin
        step_write = !single_row & !adjacent_rows;
        step_add   = 10'(high_part) - 10'sd256;
      end
      default: begin
        step_write = !single_row;
        step_add   = -10'(high_part);
      end
    endcase
  end

  // Row selection
  // Each table has one read mux. While a piece is added to a table, its mux
  // serves the piece's steps, so the read port is exact only for the other
  // table. Resolve reads a buffer's table only after its group is done.
  // The mux is an AND-OR over one-hot row selects, which maps to about 15%
  // fewer cells than a tree of 2:1 muxes.
  logic [1:0][4:0]  table_row;
  logic [1:0][15:0] table_entry;

  for (genvar b = 0; b < 2; b++) begin : select
    logic [ROWS-1:0] row_selected;

    assign table_row[b] = (busy && piece_buffer == 1'(b)) ? step_row[4:0] : read_row;

    for (genvar r = 0; r < ROWS; r++) begin : row
      assign row_selected[r] = entry_valid[b][r] & (table_row[b] == 5'(r));
    end

    always_comb begin
      table_entry[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        table_entry[b] = table_entry[b] | (entry[b][r] & {16{row_selected[r]}});
      end
    end
  end

  // Read stage
  logic [4:0]        write_row;
  logic signed [9:0] write_add;
  logic [15:0]       write_old;
  logic [15:0]       step_old;
  logic              stage_clk;

  assign step_old = table_entry[piece_buffer];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= busy & step_write & !step_row[5] & !piece_cleared;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_row <= step_row[4:0];
    write_add <= step_add;
    write_old <= step_old;
  end

  // Add stage
  // A downward piece subtracts, as the inverted addend plus a carry in.
  logic [15:0] write_operand;
  logic [15:0] write_sum;

  assign write_operand = {{6{write_add[9]}}, write_add} ^ {16{piece_negative}};

  prefix_adder #(
    .WIDTH (16)
  ) u_adder (
    .a        (write_old),
    .b        (write_operand),
    .carry_in (piece_negative),
    .sum      (write_sum)
  );

  // Rows, each on its own gated clock
  for (genvar b = 0; b < 2; b++) begin : buffer
    for (genvar r = 0; r < ROWS; r++) begin : row
      logic        row_write;
      logic        row_clk;
      logic [15:0] value;
      logic        value_valid;

      assign row_write = write_valid & (piece_buffer == 1'(b)) & (write_row == 5'(r));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= write_sum;
      end

      // A clear at the edge of a write leaves the row empty
      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          value_valid <= 1'b0;
        end else if (table_clear[b]) begin
          value_valid <= 1'b0;
        end else if (row_write) begin
          value_valid <= 1'b1;
        end
      end

      assign entry[b][r]       = value;
      assign entry_valid[b][r] = value_valid;
    end
  end

  // Registered read
  always_ff @(posedge clk) begin
    read_value <= table_entry[read_buffer];
  end

endmodule
