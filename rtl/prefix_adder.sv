// Sklansky parallel-prefix adder, modulo 2^WIDTH. The generate levels are kept
// so that area-driven mapping cannot fold them back into a ripple chain.
module prefix_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  (* keep *) logic [WIDTH-1:0] generate_level [LEVELS + 1];
  logic [WIDTH-1:0]            propagate_level [LEVELS + 1];

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // The carry input joins the generate of bit 0
  assign half_sum           = a ^ b;
  assign generate_level[0]  = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_level[0] = half_sum;

  // Each bit in the upper half of a block takes the carry of the block's lower half
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    localparam int SPAN = 1 << (l - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : bits
      localparam int BASE = (i / (2 * SPAN)) * (2 * SPAN) + SPAN - 1;

      if ((i % (2 * SPAN)) >= SPAN) begin : combine
        assign generate_level[l][i]  = generate_level[l - 1][i] | (propagate_level[l - 1][i] & generate_level[l - 1][BASE]);
        assign propagate_level[l][i] = propagate_level[l - 1][i] & propagate_level[l - 1][BASE];
      end else begin : pass
        assign generate_level[l][i]  = generate_level[l - 1][i];
        assign propagate_level[l][i] = propagate_level[l - 1][i];
      end
    end
  end

  assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign sum   = half_sum ^ carry;

endmodule
