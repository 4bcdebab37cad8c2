// Edge setup: orientation, slopes, clipping and walker start values, one segment a cycle
//
// A segment runs through twelve stages that advance together and hold while
// the output is stalled. The long slope (the one of magnitude at least 2^16)
// goes through a 30-bit radix-4 divider and the other through a 17-bit one,
// while the products for the tile-edge intersections are accumulated from the
// quotient bits as they come out. Stage 10 finishes the intersections, stage 11
// clips the segment into its backdrop and walker pieces, and stage 12 forms the
// walker's running intersections. A tag change without a last segment puts an
// end-of-group marker into the pipeline ahead of the segment.
module edge_setup
  import rasterizer_pkg::*;
(
  input  logic     clk,
  input  logic     rst_sync_n,
  input  logic     scan_en,

  input  logic     in_valid,
  output logic     in_ready,
  input  segment_t in_segment,

  output logic     out_valid,
  input  logic     out_ready,
  output setup_t   out_setup,

  output logic     tag_error
);

  localparam int STAGES = 12;
  localparam int WIDTH  = 42;

  typedef struct packed {
    logic sign;         // the segment runs downward
    logic dx_negative;
    logic dx_zero;
    logic m_long;       // m is the long quotient, so |dx| >= dy
    logic flat;         // Y0 = Y1
    logic outside;      // wholly above or below the tile, or flat
    logic saturated;    // the long quotient is clamped
    logic marker;       // end-of-group record for a tag change
    logic last;
    logic rule;
  } flags_t;

  // Ends of the segment as far as clipping needs them. The x values are
  // saturated to [-1, 16385], which keeps every comparison that clipping makes.
  typedef struct packed {
    logic signed [15:0] px;
    logic signed [15:0] qx;
    logic        [13:0] ay;           // max(Py, 0)
    logic        [13:0] by;           // min(Qy, 8192)
    logic               start_below;  // Py < 0
    logic               end_above;    // Qy > 8192
  } ends_t;

  // Pipeline control
  logic [STAGES:1] valid;
  logic [STAGES:1] load;
  logic [STAGES:1] stage_clk;
  logic            advance;
  logic            inject;
  logic            present;
  logic            present_q;

  logic            group_open;
  logic [15:0]     group_tag;
  logic            group_rule;

  assign advance  = !valid[STAGES] || out_ready;
  assign inject   = in_valid && group_open && (in_segment.tag != group_tag);
  assign in_ready = advance && !inject && rst_sync_n;

  always_comb begin
    load[1] = advance && in_valid && rst_sync_n;
    for (int k = 2; k < STAGES; k++) begin
      load[k] = advance && valid[k-1];
    end
    load[STAGES] = advance && valid[STAGES-1] && present_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1] && present_q, valid[STAGES-2:1], in_valid};
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Group tracking
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_open <= 1'b0;
      group_tag  <= '0;
      group_rule <= 1'b0;
    end else if (load[1]) begin
      if (inject) begin
        group_open <= 1'b0;
      end else begin
        group_open <= !in_segment.last;
        group_tag  <= in_segment.tag;
        group_rule <= in_segment.rule;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= load[1] && inject;
    end
  end

  // Carried through the stages, each stage on its own gated clock
  flags_t flags      [1:STAGES-1];
  flags_t flags_next [1:STAGES-1];
  ends_t  ends       [2:10];
  ends_t  ends_next  [2:10];

  for (genvar k = 1; k < STAGES; k++) begin : entry
    flags_t flags_q;

    always_ff @(posedge stage_clk[k]) begin
      flags_q <= flags_next[k];
    end

    assign flags[k] = flags_q;

    if (k > 2) begin : pass_flags
      assign flags_next[k] = flags[k-1];
    end

    if (k >= 2 && k <= 10) begin : clip_ends
      ends_t ends_q;

      always_ff @(posedge stage_clk[k]) begin
        ends_q <= ends_next[k];
      end

      assign ends[k] = ends_q;

      if (k > 2) begin : pass_ends
        assign ends_next[k] = ends[k-1];
      end
    end
  end

  // Stage 1: orientation and the slope magnitudes
  logic        y_less;
  logic        x_less;
  logic [23:0] abs_dx;
  logic [23:0] abs_dy;
  logic        m_long;
  flags_t      first_flags;

  assign y_less = in_segment.y0 < in_segment.y1;
  assign x_less = in_segment.x0 < in_segment.x1;
  assign abs_dy = y_less ? 24'(in_segment.y1 - in_segment.y0) : 24'(in_segment.y0 - in_segment.y1);
  assign abs_dx = x_less ? 24'(in_segment.x1 - in_segment.x0) : 24'(in_segment.x0 - in_segment.x1);
  assign m_long = abs_dx >= abs_dy;

  always_comb begin
    first_flags             = '0;
    first_flags.sign        = !y_less;
    first_flags.dx_zero     = in_segment.x0 == in_segment.x1;
    first_flags.dx_negative = y_less ? (in_segment.x1 < in_segment.x0) : x_less;
    first_flags.m_long      = m_long;
    first_flags.flat        = in_segment.y0 == in_segment.y1;
    first_flags.marker      = inject;
    first_flags.last        = in_segment.last;
    first_flags.rule        = inject ? group_rule : in_segment.rule;
  end

  assign flags_next[1] = first_flags;

  logic signed [23:0] px_1;
  logic signed [23:0] py_1;
  logic signed [23:0] qx_1;
  logic signed [23:0] qy_1;
  logic        [23:0] abs_dx_1;
  logic        [23:0] abs_dy_1;

  always_ff @(posedge stage_clk[1]) begin
    px_1     <= y_less ? in_segment.x0 : in_segment.x1;
    py_1     <= y_less ? in_segment.y0 : in_segment.y1;
    qx_1     <= y_less ? in_segment.x1 : in_segment.x0;
    qy_1     <= y_less ? in_segment.y1 : in_segment.y0;
    abs_dx_1 <= abs_dx;
    abs_dy_1 <= abs_dy;
  end

  // Stage 2: rejection, saturation, the clipping ends and the multiplicands.
  // The long division divides the larger magnitude by the smaller.
  flags_t      second_flags;
  ends_t       second_ends;
  logic [23:0] larger_delta;
  logic [23:0] smaller_delta;

  assign larger_delta  = flags[1].m_long ? abs_dx_1 : abs_dy_1;
  assign smaller_delta = flags[1].m_long ? abs_dy_1 : abs_dx_1;

  always_comb begin
    second_flags           = flags[1];
    second_flags.outside   = flags[1].flat || qy_1 <= 0 || py_1 >= 24'sd8192;
    second_flags.saturated = {14'b0, larger_delta[23:14]} >= smaller_delta;
  end

  function automatic logic signed [15:0] saturate_x(logic signed [23:0] x);
    if (x < -24'sd1) begin
      return -16'sd1;
    end else if (x > 24'sd16385) begin
      return 16'sd16385;
    end else begin
      return 16'(x);
    end
  endfunction

  always_comb begin
    second_ends.px          = saturate_x(px_1);
    second_ends.qx          = saturate_x(qx_1);
    second_ends.start_below = py_1 < 0;
    second_ends.end_above   = qy_1 > 24'sd8192;
    second_ends.ay          = second_ends.start_below ? 14'd0 : py_1[13:0];
    second_ends.by          = second_ends.end_above ? 14'd8192 : qy_1[13:0];
  end

  assign flags_next[2] = second_flags;
  assign ends_next[2]  = second_ends;

  // 8192 - Py for xat, and 16384 - Px or Px for yat, whichever edge lies ahead
  logic [23:0] row_distance;
  logic [23:0] column_distance;

  assign row_distance    = 24'(24'sd8192 - py_1);
  assign column_distance = flags[1].dx_negative ? px_1 : 24'(24'sd16384 - px_1);

  logic signed [23:0] px_2;
  logic signed [23:0] py_2;
  logic        [35:0] m_multiplicand;
  logic        [35:0] n_multiplicand;

  always_ff @(posedge stage_clk[2]) begin
    px_2           <= px_1;
    py_2           <= py_1;
    m_multiplicand <= flags[1].m_long ? {row_distance, 12'b0} : {12'b0, row_distance};
    n_multiplicand <= flags[1].m_long ? {12'b0, column_distance} : {column_distance, 12'b0};
  end

  // Stages 2 to 9: slope dividers
  logic [7:0][29:0] long_quotient;
  logic [4:0][16:0] short_quotient;
  logic             long_remainder_nonzero;
  logic             short_remainder_nonzero;

  slope_divider #(
    .QUOTIENT_BITS (30),
    .FIRST_BITS    (2),
    .STAGES        (8)
  ) u_long_divider (
    .stage_clk         (stage_clk[9:2]),
    .dividend          (larger_delta),
    .divisor           (smaller_delta),
    .saturate          (second_flags.saturated),
    .quotient          (long_quotient),
    .remainder_nonzero (long_remainder_nonzero)
  );

  slope_divider #(
    .QUOTIENT_BITS (17),
    .FIRST_BITS    (1),
    .STAGES        (5)
  ) u_short_divider (
    .stage_clk         (stage_clk[6:2]),
    .dividend          (smaller_delta),
    .divisor           (larger_delta),
    .saturate          (1'b0),
    .quotient          (short_quotient),
    .remainder_nonzero (short_remainder_nonzero)
  );

  // The short quotient waits for the long one
  for (genvar k = 7; k <= 9; k++) begin : short_hold
    logic [16:0] quotient;
    logic        nonzero;

    if (k == 7) begin : from_divider
      always_ff @(posedge stage_clk[k]) begin
        quotient <= short_quotient[4];
        nonzero  <= short_remainder_nonzero;
      end
    end else begin : passed
      always_ff @(posedge stage_clk[k]) begin
        quotient <= short_hold[k-1].quotient;
        nonzero  <= short_hold[k-1].nonzero;
      end
    end
  end

  // Stages 3 to 9: intersection products from the quotient bits
  logic [6:0][3:0] m_digits;
  logic [6:0][3:0] n_digits;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic [3:0] long_bits;
      logic [3:0] short_bits;
      if (j == 0) begin
        long_bits  = {2'b00, long_quotient[0][29:28]};
        short_bits = {3'b000, short_quotient[0][16]};
      end else begin
        long_bits  = long_quotient[j][31 - 4 * j -: 4];
        short_bits = (j <= 4) ? short_quotient[j][19 - 4 * j -: 4] : 4'b0000;
      end
      m_digits[j] = flags[2 + j].m_long ? long_bits : short_bits;
      n_digits[j] = flags[2 + j].m_long ? short_bits : long_bits;
    end
  end

  // The x product starts from Px, negated for dx < 0 because the whole sum is
  // negated at the end, and the y product starts from Py
  logic [WIDTH-1:0] start_x;
  logic [WIDTH-1:0] start_y;

  assign start_x = WIDTH'({{(WIDTH - 40){px_2[23]}}, px_2, 16'b0});
  assign start_y = WIDTH'({{(WIDTH - 40){py_2[23]}}, py_2, 16'b0});

  logic [35:0]      m_multiplicand_final;
  logic [35:0]      n_multiplicand_final;
  logic [WIDTH-1:0] m_product_sum;
  logic [WIDTH-1:0] m_product_carry;
  logic [WIDTH-1:0] n_product_sum;
  logic [WIDTH-1:0] n_product_carry;

  intersection_multiplier #(
    .STAGES (7),
    .WIDTH  (WIDTH)
  ) u_m_multiplier (
    .stage_clk        (stage_clk[9:3]),
    .multiplicand     (m_multiplicand),
    .offset_sum       (flags[2].dx_negative ? ~start_x : start_x),
    .offset_carry     (WIDTH'(flags[2].dx_negative)),
    .digits           (m_digits),
    .multiplicand_out (m_multiplicand_final),
    .product_sum      (m_product_sum),
    .product_carry    (m_product_carry)
  );

  intersection_multiplier #(
    .STAGES (7),
    .WIDTH  (WIDTH)
  ) u_n_multiplier (
    .stage_clk        (stage_clk[9:3]),
    .multiplicand     (n_multiplicand),
    .offset_sum       (start_y),
    .offset_carry     ('0),
    .digits           (n_digits),
    .multiplicand_out (n_multiplicand_final),
    .product_sum      (n_product_sum),
    .product_carry    (n_product_carry)
  );

  // Stage 10: slopes and the four intersections
  logic [29:0]           m_quotient;
  logic [29:0]           n_quotient;
  logic [23:0]           row_multiplicand;
  logic                  round_up;
  logic [3:0]            last_bits;
  logic [3:0][WIDTH-1:0] m_last_rows;
  logic [3:0][WIDTH-1:0] n_last_rows;

  assign m_quotient       = flags[9].m_long ? long_quotient[7] : {13'b0, short_hold[9].quotient};
  assign n_quotient       = flags[9].m_long ? {13'b0, short_hold[9].quotient} : long_quotient[7];
  assign row_multiplicand = flags[9].m_long ? m_multiplicand_final[35:12] : m_multiplicand_final[23:0];
  assign last_bits        = long_quotient[7][3:0];

  // m rounds away from zero when dx < 0 and the division was not exact
  assign round_up = flags[9].dx_negative
                 && (flags[9].m_long ? (flags[9].saturated || long_remainder_nonzero)
                                     : short_hold[9].nonzero);

  // Quotient bits 3 to 0 of the long division, at 2^(p - 12) like the other rows
  for (genvar i = 0; i < 4; i++) begin : last_rows
    assign m_last_rows[i] = flags[9].m_long && last_bits[i] ? WIDTH'(m_multiplicand_final >> (12 - i)) : '0;
    assign n_last_rows[i] = !flags[9].m_long && last_bits[i] ? WIDTH'(n_multiplicand_final >> (12 - i)) : '0;
  end

  // x at y = 8192 is Px + ((8192 - Py) m) >>> 16 with m = -(q + round_up) for
  // dx < 0, so there every row is inverted and the row count added back
  logic [6:0][WIDTH-1:0] top_terms;
  logic [7:0][WIDTH-1:0] top_rows;
  logic [WIDTH-1:0]      invert;
  logic [WIDTH-1:0]      top_sum;
  logic [WIDTH-1:0]      top_carry;

  assign invert    = {WIDTH{flags[9].dx_negative}};
  assign top_terms = {m_product_sum, m_product_carry, m_last_rows,
                      (round_up ? WIDTH'(row_multiplicand) : WIDTH'(0))};
  assign top_rows  = {top_terms ^ {7{invert}}, (flags[9].dx_negative ? WIDTH'(7) : WIDTH'(0))};

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_top_tree (
    .rows  (top_rows),
    .sum   (top_sum),
    .carry (top_carry)
  );

  // x at y = 0 is 8192 m below that
  logic [3:0][WIDTH-1:0] bottom_rows;
  logic [WIDTH-1:0]      bottom_sum;
  logic [WIDTH-1:0]      bottom_carry;

  assign bottom_rows = {top_sum, top_carry,
                        WIDTH'({m_quotient, 13'b0}) ^ ~invert,
                        (flags[9].dx_negative ? WIDTH'({round_up, 13'b0}) : WIDTH'(1))};

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_bottom_tree (
    .rows  (bottom_rows),
    .sum   (bottom_sum),
    .carry (bottom_carry)
  );

  // y at the column line ahead of P is Py + (u n) >> 16, and the other one
  // lies 16384 n below it
  logic [5:0][WIDTH-1:0] near_rows;
  logic [WIDTH-1:0]      near_sum;
  logic [WIDTH-1:0]      near_carry;
  logic [3:0][WIDTH-1:0] far_rows;
  logic [WIDTH-1:0]      far_sum;
  logic [WIDTH-1:0]      far_carry;

  assign near_rows = {n_product_sum, n_product_carry, n_last_rows};

  carry_save_tree #(
    .ROWS  (6),
    .WIDTH (WIDTH)
  ) u_near_tree (
    .rows  (near_rows),
    .sum   (near_sum),
    .carry (near_carry)
  );

  assign far_rows = {near_sum, near_carry, ~WIDTH'({n_quotient, 14'b0}), WIDTH'(1)};

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_far_tree (
    .rows  (far_rows),
    .sum   (far_sum),
    .carry (far_carry)
  );

  logic signed [25:0] x_at_top;
  logic signed [25:0] x_at_bottom;
  logic signed [25:0] y_at_near;
  logic signed [25:0] y_at_far;
  logic signed [30:0] m_slope;
  logic        [29:0] n_slope;

  always_ff @(posedge stage_clk[10]) begin
    x_at_top    <= 26'((top_sum + top_carry) >> 16);
    x_at_bottom <= 26'((bottom_sum + bottom_carry) >> 16);
    y_at_near   <= 26'((near_sum + near_carry) >> 16);
    y_at_far    <= 26'((far_sum + far_carry) >> 16);
    m_slope     <= flags[9].dx_negative ? -($signed({1'b0, m_quotient}) + 31'(round_up))
                                        : $signed({1'b0, m_quotient});
    n_slope     <= n_quotient;
  end

  // Stage 11: clipping into the backdrop and walker pieces
  logic               dx_positive;
  logic signed [25:0] px_wide;
  logic signed [25:0] qx_wide;
  logic signed [25:0] x_start;
  logic signed [25:0] x_end;
  logic        [13:0] y_start;
  logic        [13:0] y_end;
  logic signed [25:0] y_at_left;
  logic signed [25:0] y_at_right;
  logic        [13:0] y_left;
  logic        [13:0] y_right;
  logic               start_left;
  logic               start_right;
  logic               end_left;
  logic               end_right;

  assign dx_positive = !flags[10].dx_negative && !flags[10].dx_zero;
  assign px_wide     = 26'(ends[10].px);
  assign qx_wide     = 26'(ends[10].qx);
  assign y_start     = ends[10].ay;
  assign y_end       = ends[10].by;

  // xat never leaves [Px, Qx] for dx > 0 and never exceeds Px for dx < 0, so
  // only the clamp to Qx for dx < 0 is needed
  always_comb begin
    if (ends[10].start_below) begin
      x_start = (flags[10].dx_negative && x_at_bottom < qx_wide) ? qx_wide : x_at_bottom;
    end else begin
      x_start = px_wide;
    end
    if (ends[10].end_above) begin
      x_end = (flags[10].dx_negative && x_at_top < qx_wide) ? qx_wide : x_at_top;
    end else begin
      x_end = qx_wide;
    end
  end

  assign y_at_left  = flags[10].dx_negative ? y_at_near : y_at_far;
  assign y_at_right = flags[10].dx_negative ? y_at_far : y_at_near;

  always_comb begin
    if (y_at_left < $signed({12'b0, y_start})) begin
      y_left = y_start;
    end else if (y_at_left > $signed({12'b0, y_end})) begin
      y_left = y_end;
    end else begin
      y_left = y_at_left[13:0];
    end
    if (y_at_right < $signed({12'b0, y_start})) begin
      y_right = y_start;
    end else if (y_at_right > $signed({12'b0, y_end})) begin
      y_right = y_end;
    end else begin
      y_right = y_at_right[13:0];
    end
  end

  assign start_left  = x_start < 0;
  assign start_right = x_start > 26'sd16384;
  assign end_left    = x_end < 0;
  assign end_right   = x_end > 26'sd16384;

  logic        back_present;
  logic [13:0] back_low;
  logic [13:0] back_high;
  logic        walk_present;
  logic [14:0] sx;
  logic [13:0] sy;
  logic [14:0] ex;
  logic [13:0] ey;

  always_comb begin
    back_present = 1'b0;
    back_low     = y_start;
    back_high    = y_end;
    walk_present = 1'b0;
    sx           = x_start[14:0];
    sy           = y_start;
    ex           = x_end[14:0];
    ey           = y_end;
    if (dx_positive) begin
      back_present = start_left;
      back_high    = end_left ? y_end : y_left;
      walk_present = !end_left && !start_right;
      if (start_left) begin
        sx = 15'd0;
        sy = y_left;
      end
      if (end_right) begin
        ex = 15'd16384;
        ey = y_right;
      end
    end else if (flags[10].dx_negative) begin
      back_present = end_left;
      back_low     = start_left ? y_start : y_left;
      walk_present = !start_left && !end_right;
      if (start_right) begin
        sx = 15'd16384;
        sy = y_right;
      end
      if (end_left) begin
        ex = 15'd0;
        ey = y_left;
      end
    end else begin
      back_present = ends[10].px < 0;
      walk_present = ends[10].px >= 0 && ends[10].px < 16'sd16384;
    end
  end

  logic       rejected;
  logic       backdrop;
  logic       walk;
  logic [1:0] direction;
  logic [8:0] row_step;
  logic [8:0] right_step;

  assign rejected  = flags[10].outside || flags[10].marker;
  assign backdrop  = !rejected && back_present && back_low != back_high;
  assign walk      = !rejected && walk_present && sy != ey && !(sx == 15'd16384 && ex == 15'd16384);
  assign direction = (sx == ex) ? 2'b00 : (flags[10].dx_negative ? 2'b11 : 2'b01);
  assign present   = walk || backdrop || flags[10].last || flags[10].marker;

  // Distances to the next row line, and to the next column line when moving right
  assign row_step   = 9'd256 - {1'b0, sy[7:0]};
  assign right_step = 9'd256 - {1'b0, sx[7:0]};

  setup_t record;

  always_comb begin
    record           = '0;
    record.group_end = flags[10].last || flags[10].marker;
    record.rule      = flags[10].rule;
    record.sign      = flags[10].sign && !flags[10].flat && !flags[10].marker;
    record.backdrop  = backdrop;
    record.back_ylo  = backdrop ? back_low : '0;
    record.back_yhi  = backdrop ? back_high : '0;
    record.walk      = walk;
    record.sx        = walk ? sx : '0;
    record.sy        = walk ? sy : '0;
    record.ex        = walk ? ex : '0;
    record.ey        = walk ? ey : '0;
    record.m         = rejected ? '0 : m_slope;
    record.n         = rejected ? '0 : n_slope;
  end

  setup_t             clipped;
  logic [1:0]         direction_q;
  logic [8:0]         row_step_q;
  logic [8:0]         right_step_q;
  logic signed [30:0] m_record;
  logic        [29:0] n_record;

  always_ff @(posedge stage_clk[11]) begin
    clipped      <= record;
    present_q    <= present;
    direction_q  <= direction;
    row_step_q   <= row_step;
    right_step_q <= right_step;
    m_record     <= m_slope;
    n_record     <= n_slope;
  end

  // Stage 12: start cell, distance to the next column line and the running intersections
  logic       on_column_line;
  logic [8:0] column_step;
  logic [5:0] cx;
  logic [4:0] cy;

  // Going left from a column line, the start cell is the one to the left
  assign on_column_line = clipped.sx[7:0] == 8'd0;
  assign cy             = clipped.sy[12:8];
  assign cx             = (direction_q == 2'b11 && on_column_line) ? 6'(clipped.sx[14:8] - 7'd1)
                                                                    : clipped.sx[13:8];

  always_comb begin
    if (direction_q == 2'b01) begin
      column_step = right_step_q;
    end else if (direction_q == 2'b11 && on_column_line) begin
      column_step = 9'd256;
    end else begin
      column_step = {1'b0, clipped.sx[7:0]};
    end
  end

  logic signed [45:0] ax;
  logic        [45:0] ay;

  assign ax = 46'($signed({1'b0, clipped.sx, 16'b0})) + $signed({1'b0, row_step_q}) * 46'(m_record);
  assign ay = {15'b0, clipped.sy, 16'b0} + 46'(column_step) * 46'(n_record);

  always_ff @(posedge stage_clk[STAGES]) begin
    out_setup     <= clipped;
    out_setup.dir <= clipped.walk ? direction_q : '0;
    out_setup.cx  <= clipped.walk ? cx : '0;
    out_setup.cy  <= clipped.walk ? cy : '0;
    out_setup.ax  <= clipped.walk ? ax : '0;
    out_setup.ay  <= clipped.walk ? ay : '0;
  end

  assign out_valid = valid[STAGES];

endmodule
