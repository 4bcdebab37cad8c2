// Running intersection at a walker's start, position * 2^16 + 2^15 +- distance * slope
//
// The first stage reduces the nine partial products of the distance and the
// slope magnitude with the position as a carry-save pair. The second stage
// adds the pair, combinationally, for the output register. A negative slope
// inverts the position before the sum and the result after it.
module start_product #(
  parameter int WIDTH = 42
) (
  input  logic              stage_clk,
  input  logic [8:0]        distance,
  input  logic [29:0]       magnitude,
  input  logic [14:0]       position,
  input  logic              negative,
  output logic signed [45:0] value
);

  logic [WIDTH-1:0]      position_row;
  logic [9:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]      sum;
  logic [WIDTH-1:0]      carry;

  assign position_row = WIDTH'({position, 1'b1, 15'b0}) ^ {WIDTH{negative}};

  for (genvar i = 0; i < 9; i++) begin : partial
    assign rows[i] = distance[i] ? (WIDTH'(magnitude) << i) : '0;
  end

  assign rows[9] = position_row;

  carry_save_tree #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic             negative_q;
  logic [WIDTH-1:0] total;

  always_ff @(posedge stage_clk) begin
    sum_q      <= sum;
    carry_q    <= carry;
    negative_q <= negative;
  end

  assign total = (sum_q + carry_q) ^ {WIDTH{negative_q}};
  assign value = 46'($signed(total));

endmodule
