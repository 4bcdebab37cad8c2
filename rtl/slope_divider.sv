// Pipelined radix-4 divider of two normalized mantissas, floor(dividend * 2^17 / divisor)
//
// Both operands have their leading one at bit 15, so the quotient has 18 bits.
// The first stage takes the top digit, comparing twice the dividend with one,
// two and three times the divisor, and forms the divisor's triple for the later
// stages. Every later stage takes two digits from a remainder shifted in with
// zeros. Each stage has its own gated clock.
module slope_divider #(
  parameter int STAGES = 5
) (
  input  logic [STAGES-1:0]       stage_clk,
  input  logic [15:0] dividend,
  input  logic [15:0] divisor,
  output logic        leading,    // bit 17, after the first stage
  output logic [13:0] upper,      // bits 17 to 4, after the last stage but one
  output logic [3:0]  lower       // bits 3 to 0, after the last stage
);

  if (2 + 4 * (STAGES - 1) != 18) begin : schedule_check
    $error("slope_divider needs one digit in the first stage and two in every later one");
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [15:0] next_remainder;
    // The last stage keeps only its own four bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] next_partial;
    /* verilator lint_on UNUSEDSIGNAL */

    // Quotient so far, remainder, divisor and its triple for the stages that follow
    if (s < STAGES - 1) begin : operands
      logic [17:0] partial;
      logic [15:0] remainder;
      logic [15:0] divisor_copy;
      logic [17:0] triple;
    end

    if (s == 0) begin : top_digit
      logic [17:0] trial;
      // The differences that are kept are below the divisor, so bits 17 and 16 go unused
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] less_one;
      logic [18:0] less_two;
      logic [18:0] less_three;
      /* verilator lint_on UNUSEDSIGNAL */

      // The triple is folded into one three-input subtraction so that it does
      // not wait for a separate adder after the normalizing shift
      assign trial      = {1'b0, dividend, 1'b0};
      assign less_one   = {1'b0, trial} - {3'b0, divisor};
      assign less_two   = {1'b0, trial} - {2'b0, divisor, 1'b0};
      assign less_three = {1'b0, trial} - {3'b0, divisor} - {2'b0, divisor, 1'b0};

      always_comb begin
        next_partial = '0;
        if (!less_three[18]) begin
          next_remainder     = less_three[15:0];
          next_partial[17:16] = 2'd3;
        end else if (!less_two[18]) begin
          next_remainder     = less_two[15:0];
          next_partial[17:16] = 2'd2;
        end else if (!less_one[18]) begin
          next_remainder     = less_one[15:0];
          next_partial[17:16] = 2'd1;
        end else begin
          next_remainder     = trial[15:0];
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        operands.remainder     <= next_remainder;
        operands.partial       <= next_partial;
        operands.divisor_copy  <= divisor;
        operands.triple        <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
      end
    end else begin : two_digits
      localparam int TOP = 15 - 4 * (s - 1);

      logic [15:0] divisor_in;
      logic [17:0] triple_in;

      assign divisor_in = stage[s-1].operands.divisor_copy;
      assign triple_in  = stage[s-1].operands.triple;

      always_comb begin
        logic [17:0] trial;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [18:0] less_one;
        logic [18:0] less_two;
        logic [18:0] less_three;
        /* verilator lint_on UNUSEDSIGNAL */
        next_remainder = stage[s-1].operands.remainder;
        next_partial   = stage[s-1].operands.partial;
        for (int d = 0; d < 2; d++) begin
          trial      = {next_remainder, 2'b00};
          less_one   = {1'b0, trial} - {3'b0, divisor_in};
          less_two   = {1'b0, trial} - {2'b0, divisor_in, 1'b0};
          less_three = {1'b0, trial} - {1'b0, triple_in};
          if (!less_three[18]) begin
            next_remainder = less_three[15:0];
            next_partial[TOP - 2 * d -: 2] = 2'd3;
          end else if (!less_two[18]) begin
            next_remainder = less_two[15:0];
            next_partial[TOP - 2 * d -: 2] = 2'd2;
          end else if (!less_one[18]) begin
            next_remainder = less_one[15:0];
            next_partial[TOP - 2 * d -: 2] = 2'd1;
          end else begin
            next_remainder = trial[15:0];
          end
        end
      end

      // The last stage keeps only its own quotient bits
      if (s < STAGES - 1) begin : pass_operands
        always_ff @(posedge stage_clk[s]) begin
          operands.partial      <= next_partial;
          operands.remainder    <= next_remainder;
          operands.divisor_copy <= divisor_in;
          operands.triple       <= triple_in;
        end
      end else begin : last_bits
        logic [3:0] bits;

        always_ff @(posedge stage_clk[s]) begin
          bits <= next_partial[3:0];
        end
      end
    end
  end

  assign leading = stage[0].operands.partial[17];
  assign upper   = stage[STAGES-2].operands.partial[17:4];
  assign lower   = stage[STAGES-1].two_digits.last_bits.bits;

endmodule
