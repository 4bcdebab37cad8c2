// Backdrop tables, one per accumulator buffer. Each holds the wrapping 16-bit
// cover that the parts of segments left of the tile add to every row, and an
// update adds one backdrop piece to all 32 rows of one table in one cycle.
// A clear only marks its table empty, and the next update writes every row
// from zero, so clearing costs no gate per bit.
module backdrop_table (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        update_valid,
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

  logic [1:0][ROWS-1:0][15:0] table_value;
  logic [1:0]                 table_empty;
  logic [1:0]                 table_write;
  logic [1:0]                 table_clear;

  // Parts of the piece
  // With ylo below yhi, a row gets nothing, the top part of the low row, a
  // full 256, the bottom part of the high row, or the whole piece when both
  // ends share a row. Each part is negated once here for a downward edge.
  logic [5:0]         low_row;
  logic [5:0]         high_row;
  logic               single_row;
  logic [8:0]         first_part;
  logic [8:0]         last_part;
  logic [8:0]         single_part;
  logic signed [9:0]  first_add;
  logic signed [9:0]  middle_add;
  logic signed [9:0]  last_add;
  logic signed [9:0]  single_add;

  assign low_row     = update_ylo[13:8];
  assign high_row    = update_yhi[13:8];
  assign single_row  = low_row == high_row;
  assign first_part  = 9'd256 - {1'b0, update_ylo[7:0]};
  assign last_part   = {1'b0, update_yhi[7:0]};
  assign single_part = {1'b0, update_yhi[7:0]} - {1'b0, update_ylo[7:0]};
  assign first_add   = update_negative ? -$signed({1'b0, first_part}) : $signed({1'b0, first_part});
  assign middle_add  = update_negative ? -10'sd256 : 10'sd256;
  assign last_add    = update_negative ? -$signed({1'b0, last_part}) : $signed({1'b0, last_part});
  assign single_add  = update_negative ? -$signed({1'b0, single_part}) : $signed({1'b0, single_part});

  // Row sums, shared by both tables
  logic [ROWS-1:0][15:0] row_sum;

  for (genvar r = 0; r < ROWS; r++) begin : row
    logic [9:0]  add;
    logic [15:0] old_value;

    logic        outside;

    if (r == 0) begin : bottom
      assign outside = low_row != 6'd0;
    end else begin : upper
      assign outside = (6'(r) < low_row) || (6'(r) > high_row);
    end

    always_comb begin
      if (outside) begin
        add = '0;
      end else if (6'(r) == low_row) begin
        add = single_row ? single_add : first_add;
      end else if (6'(r) == high_row) begin
        add = last_add;
      end else begin
        add = middle_add;
      end
    end

    assign old_value  = (table_value[0][r] & {16{!update_buffer && !table_empty[0]}})
                      | (table_value[1][r] & {16{update_buffer && !table_empty[1]}});
    assign row_sum[r] = old_value + {{6{add[9]}}, add};
  end

  // Tables, each on its own gated clock
  for (genvar b = 0; b < 2; b++) begin : buffer
    logic table_clk;

    assign table_write[b] = update_valid & (update_buffer == b);
    assign table_clear[b] = clear_valid & (clear_buffer == b);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (table_write[b]),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    logic [ROWS-1:0][15:0] rows;

    always_ff @(posedge table_clk) begin
      rows <= row_sum;
    end

    assign table_value[b] = rows;

    // A clear and an update of one table at the same edge leave it empty
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        table_empty[b] <= 1'b1;
      end else if (table_clear[b]) begin
        table_empty[b] <= 1'b1;
      end else if (table_write[b]) begin
        table_empty[b] <= 1'b0;
      end
    end
  end

  // Registered read
  logic [ROWS-1:0][15:0] read_rows;

  for (genvar r = 0; r < ROWS; r++) begin : read
    assign read_rows[r] = read_buffer ? table_value[1][r] : table_value[0][r];
  end

  always_ff @(posedge clk) begin
    if (table_empty[read_buffer]) begin
      read_value <= '0;
    end else begin
      read_value <= read_rows[read_row];
    end
  end

endmodule
