// Pipelined restoring divider for one slope, floor(dividend * 2^16 / divisor)
//
// The quotient is produced from its top bit down. The first stage takes
// FIRST_BITS radix-2 steps while it forms three times the divisor, and every
// later stage takes two radix-4 digits, each chosen by comparing against one,
// two and three times the divisor in parallel. The caller guarantees that the
// quotient fits in QUOTIENT_BITS, or else asserts saturate, which forces the
// quotient to all ones.
module slope_divider #(
  parameter int QUOTIENT_BITS = 30,
  parameter int FIRST_BITS    = 2,
  parameter int STAGES        = 8
) (
  input  logic [STAGES-1:0]                    stage_clk,
  input  logic [23:0]                          dividend,
  input  logic [23:0]                          divisor,
  input  logic                                 saturate,
  output logic [STAGES-1:0][QUOTIENT_BITS-1:0] quotient,
  output logic                                 remainder_nonzero
);

  if (QUOTIENT_BITS - FIRST_BITS != 4 * (STAGES - 1) || QUOTIENT_BITS < 17) begin : schedule_check
    $error("slope_divider needs four quotient bits in every stage after the first");
  end

  // Each stage has its own gated clock
  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [23:0]              remainder;
    logic                     saturated;
    logic [QUOTIENT_BITS-1:0] raw_quotient;

    logic [23:0]              next_remainder;
    logic [QUOTIENT_BITS-1:0] next_quotient;

    // Divisor, its triple and the dividend for the stages that follow
    if (s < STAGES - 1) begin : operands
      logic [23:0] divisor_copy;
      logic [25:0] triple;
      logic [23:0] dividend_copy;
    end

    if (s == 0) begin : radix_2
      always_comb begin
        logic [24:0] trial;
        next_remainder = 24'(dividend >> (QUOTIENT_BITS - 16));
        next_quotient  = '0;
        for (int i = 0; i < FIRST_BITS; i++) begin
          trial = {next_remainder, dividend[QUOTIENT_BITS - 17 - i]};
          if (trial >= {1'b0, divisor}) begin
            next_remainder = 24'(trial - {1'b0, divisor});
            next_quotient[QUOTIENT_BITS - 1 - i] = 1'b1;
          end else begin
            next_remainder = trial[23:0];
          end
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        remainder    <= next_remainder;
        saturated    <= saturate;
        raw_quotient <= next_quotient;
      end

      always_ff @(posedge stage_clk[s]) begin
        operands.divisor_copy  <= divisor;
        operands.triple        <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
        operands.dividend_copy <= dividend;
      end
    end else begin : radix_4
      localparam int TOP = QUOTIENT_BITS - FIRST_BITS - 4 * (s - 1) - 1;

      logic [23:0] divisor_in;
      logic [25:0] triple_in;

      assign divisor_in = stage[s-1].operands.divisor_copy;
      assign triple_in  = stage[s-1].operands.triple;

      always_comb begin
        logic [25:0] trial;
        logic [1:0]  pair;
        next_remainder = stage[s-1].remainder;
        next_quotient  = stage[s-1].raw_quotient;
        for (int d = 0; d < 2; d++) begin
          // Dividend bits below position 16 are zero
          if (TOP - 2 * d >= 16) begin
            pair = stage[s-1].operands.dividend_copy[TOP - 2 * d - 16 -: 2];
          end else begin
            pair = 2'b00;
          end
          trial = {next_remainder, pair};
          if (trial >= triple_in) begin
            next_remainder = 24'(trial - triple_in);
            next_quotient[TOP - 2 * d -: 2] = 2'd3;
          end else if (trial >= {1'b0, divisor_in, 1'b0}) begin
            next_remainder = 24'(trial - {1'b0, divisor_in, 1'b0});
            next_quotient[TOP - 2 * d -: 2] = 2'd2;
          end else if (trial >= {2'b0, divisor_in}) begin
            next_remainder = 24'(trial - {2'b0, divisor_in});
            next_quotient[TOP - 2 * d -: 2] = 2'd1;
          end else begin
            next_remainder = trial[23:0];
          end
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        remainder    <= next_remainder;
        saturated    <= stage[s-1].saturated;
        raw_quotient <= next_quotient;
      end

      if (s < STAGES - 1) begin : pass_operands
        always_ff @(posedge stage_clk[s]) begin
          operands.divisor_copy  <= divisor_in;
          operands.triple        <= triple_in;
          operands.dividend_copy <= stage[s-1].operands.dividend_copy;
        end
      end
    end

    assign quotient[s] = raw_quotient | {QUOTIENT_BITS{saturated}};
  end

  assign remainder_nonzero = |stage[STAGES-1].remainder;

endmodule
