// Wallace reduction of ROWS addends to a sum and carry pair, modulo 2^WIDTH
module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [COUNT-1:0][WIDTH-1:0] value;

    if (l == 0) begin : inputs
      assign value = rows;
    end else begin : reduce
      localparam int ABOVE  = rows_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      // Full adders on each group of three rows
      for (genvar g = 0; g < GROUPS; g++) begin : groups
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a        = level[l-1].value[3*g];
        assign b        = level[l-1].value[3*g+1];
        assign c        = level[l-1].value[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign value[2*g]   = a ^ b ^ c;
        assign value[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : passed
        assign value[r - GROUPS] = level[l-1].value[r];
      end
    end
  end

  assign sum = level[LEVELS].value[0];

  if (ROWS > 1) begin : two_rows
    assign carry = level[LEVELS].value[1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
