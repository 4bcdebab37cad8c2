// Two tile-edge crossings of one slope, rounded to the nearest unit and saturated
//
// The first stage sums the product of a distance and the slope's 18-bit
// operand with the crossing's base, pre-shifted left by r = 16 - s, as a
// carry-save pair. The second stage resolves the far crossing and, one operand
// step nearer, the near crossing, and shifts both right by r. A negative slope
// subtracts the product by inverting the base before the sum and the result
// after it, which needs no separate negation.
module crossing_product #(
  parameter int STEP              = 13,
  parameter int LOW               = -1,
  parameter int HIGH              = 16385,
  parameter int WIDTH             = 44
) (
  input  logic [1:0]         stage_clk,
  input  logic [23:0]        distance,
  input  logic [17:0]        operand,
  input  logic [3:0]         shift,
  input  logic signed [23:0] base,
  input  logic               negative,
  output logic signed [15:0] far,
  output logic signed [15:0] near
);

  // Base in the product's scale, (base * 2^16 + 2^15) >>> s
  logic signed [WIDTH-1:0] scaled_base;
  logic        [WIDTH-1:0] base_row;

  assign scaled_base = $signed({{(WIDTH - 40){base[23]}}, base, 1'b1, 15'b0}) >>> shift;
  assign base_row    = negative ? ~scaled_base : scaled_base;

  // Partial products
  logic [18:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]       sum;
  logic [WIDTH-1:0]       carry;

  for (genvar i = 0; i < 18; i++) begin : partial
    assign rows[i] = operand[i] ? (WIDTH'(distance) << i) : '0;
  end

  assign rows[18] = base_row;

  carry_save_tree #(
    .ROWS  (19),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] step_q;
  logic [4:0]       right_q;
  logic             negative_q;

  always_ff @(posedge stage_clk[0]) begin
    sum_q      <= sum;
    carry_q    <= carry;
    step_q     <= WIDTH'(operand) << STEP;
    right_q    <= 5'd16 - 5'(shift);
    negative_q <= negative;
  end

  // Far and near crossings
  logic [WIDTH-1:0]        far_total;
  logic [WIDTH-1:0]        near_total;
  logic signed [WIDTH-1:0] far_shifted;
  logic signed [WIDTH-1:0] near_shifted;

  assign far_total    = sum_q + carry_q;
  assign near_total   = sum_q + carry_q - step_q;
  assign far_shifted  = $signed(negative_q ? ~far_total : far_total) >>> right_q;
  assign near_shifted = $signed(negative_q ? ~near_total : near_total) >>> right_q;

  function automatic logic signed [15:0] saturate(logic signed [WIDTH-1:0] value);
    if (value < WIDTH'(LOW)) begin
      return 16'(LOW);
    end else if (value > WIDTH'(HIGH)) begin
      return 16'(HIGH);
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge stage_clk[1]) begin
    far  <= saturate(far_shifted);
    near <= saturate(near_shifted);
  end

endmodule
