// Digit-serial product of a multiplicand and a quotient that arrives from its top bits down
//
// Each stage adds the multiplicand, shifted into place, for every quotient bit
// that the divider produced in the stage before, and keeps the running product
// as a sum and carry pair. Stage 0 takes quotient bits 29 and 28 of the long
// division, and stage j the four bits from 31 - 4j down. The multiplicand comes
// aligned so that bit p of the long quotient weighs 2^(p - 12), which lets the
// short quotient, twelve places lower, use the same rows. The product starts
// from an offset given as a sum and carry pair.
module intersection_multiplier #(
  parameter int STAGES = 7,
  parameter int WIDTH  = 42
) (
  input  logic [STAGES-1:0]      stage_clk,
  input  logic [35:0]            multiplicand,
  input  logic [WIDTH-1:0]       offset_sum,
  input  logic [WIDTH-1:0]       offset_carry,
  input  logic [STAGES-1:0][3:0] digits,
  output logic [35:0]            multiplicand_out,
  output logic [WIDTH-1:0]       product_sum,
  output logic [WIDTH-1:0]       product_carry
);

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [35:0]           source;
    logic [WIDTH-1:0]      previous_sum;
    logic [WIDTH-1:0]      previous_carry;
    logic [5:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      next_sum;
    logic [WIDTH-1:0]      next_carry;

    logic [35:0]           multiplicand_q;
    logic [WIDTH-1:0]      sum_q;
    logic [WIDTH-1:0]      carry_q;

    if (s == 0) begin : first
      assign source         = multiplicand;
      assign previous_sum   = offset_sum;
      assign previous_carry = offset_carry;
    end else begin : later
      assign source         = stage[s-1].multiplicand_q;
      assign previous_sum   = stage[s-1].sum_q;
      assign previous_carry = stage[s-1].carry_q;
    end

    // One row per quotient bit, bit p of the long quotient at 2^(p - 12)
    for (genvar i = 0; i < 4; i++) begin : bit_rows
      localparam int POSITION = (s == 0) ? 28 + i : 28 - 4 * s + i;
      if (s == 0 && i >= 2) begin : unused_slot
        assign rows[i] = '0;
      end else begin : used_slot
        assign rows[i] = digits[s][i] ? WIDTH'(({{(WIDTH - 18){1'b0}}, source, 12'b0} << POSITION) >> 24) : '0;
      end
    end

    assign rows[4] = previous_sum;
    assign rows[5] = previous_carry;

    carry_save_tree #(
      .ROWS  (6),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (next_sum),
      .carry (next_carry)
    );

    always_ff @(posedge stage_clk[s]) begin
      multiplicand_q <= source;
      sum_q          <= next_sum;
      carry_q        <= next_carry;
    end
  end

  assign multiplicand_out = stage[STAGES-1].multiplicand_q;
  assign product_sum      = stage[STAGES-1].sum_q;
  assign product_carry    = stage[STAGES-1].carry_q;

endmodule
