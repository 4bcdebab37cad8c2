// Edge setup: orientation, slopes, clipping and walker start values, one segment a cycle
//
// A segment runs through eleven stages that advance together and hold while
// the output is stalled. Stage 1 orients the segment and finds the leading
// ones of |dx| and dy, stage 2 normalizes them, and two radix-4 dividers take
// the 18-bit slope quotients over stages 2 to 6. Stages 7 and 8 multiply the
// quotients into the tile-edge crossings, stage 9 clips, and stages 10 and 11
// form the walker's running intersections. A tag change without a last
// segment puts an end-of-group marker into the pipeline ahead of the segment.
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

  localparam int STAGES = 11;

  typedef struct packed {
    logic sign;         // the segment runs downward
    logic dx_negative;
    logic dx_zero;
    logic flat;         // Y0 = Y1
    logic outside;      // wholly above or below the tile, or flat
    logic marker;       // end-of-group record for a tag change
    logic last;
    logic rule;
  } flags_t;

  // Q as far as clipping needs it, with x saturated to [-1, 16385]
  typedef struct packed {
    logic signed [15:0] qx;
    logic        [13:0] by;           // min(Qy, 8192)
    logic               start_below;  // Py < 0
    logic               end_above;    // Qy > 8192
  } ends_t;

  // How a quotient becomes its slope: m = q << shift, or q >> right for a
  // negative exponent, or the saturated value
  typedef struct packed {
    logic [3:0] shift;
    logic [4:0] right;
    logic       saturated;
    logic       zero;
  } scale_t;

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

  // Records that add nothing and end no group leave after clipping
  always_comb begin
    load[1] = advance && in_valid && rst_sync_n;
    for (int k = 2; k < STAGES; k++) begin
      load[k] = advance && valid[k-1];
    end
    load[10]     = advance && valid[9] && present_q;
    load[STAGES] = advance && valid[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1], valid[9] && present_q, valid[8:1], in_valid};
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
  flags_t flags      [1:9];
  flags_t flags_next [1:9];
  ends_t  ends       [1:8];
  ends_t  ends_next  [1:8];

  for (genvar k = 1; k <= 9; k++) begin : entry
    flags_t flags_q;

    always_ff @(posedge stage_clk[k]) begin
      flags_q <= flags_next[k];
    end

    assign flags[k] = flags_q;

    if (k > 1) begin : pass_flags
      assign flags_next[k] = flags[k-1];
    end

    if (k <= 8) begin : clip_ends
      ends_t ends_q;

      always_ff @(posedge stage_clk[k]) begin
        ends_q <= ends_next[k];
      end

      assign ends[k] = ends_q;

      if (k > 1) begin : pass_ends
        assign ends_next[k] = ends[k-1];
      end
    end
  end

  // P for the crossings' bases and distances
  logic signed [23:0] px [1:6];
  logic signed [23:0] py [1:6];

  logic signed [23:0] px_next;
  logic signed [23:0] py_next;

  for (genvar k = 1; k <= 6; k++) begin : start_point
    logic signed [23:0] px_q;
    logic signed [23:0] py_q;

    if (k == 1) begin : first
      always_ff @(posedge stage_clk[k]) begin
        px_q <= px_next;
        py_q <= py_next;
      end
    end else begin : passed
      always_ff @(posedge stage_clk[k]) begin
        px_q <= px[k-1];
        py_q <= py[k-1];
      end
    end

    assign px[k] = px_q;
    assign py[k] = py_q;
  end

  // Stage 1: orientation, the slope magnitudes and their leading ones
  function automatic logic signed [15:0] saturate_x(logic signed [23:0] x);
    if (x < -24'sd1) begin
      return -16'sd1;
    end else if (x > 24'sd16385) begin
      return 16'sd16385;
    end else begin
      return 16'(x);
    end
  endfunction

  function automatic logic [4:0] leading_zeros(logic [23:0] value);
    logic [4:0] count;
    count = 5'd23;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        count = 5'(23 - i);
      end
    end
    return count;
  endfunction

  logic               y_less;
  logic               x_less;
  logic [23:0]        abs_dx;
  logic [23:0]        abs_dy;
  logic signed [23:0] first_qx;
  logic signed [23:0] first_qy;
  flags_t             first_flags;
  ends_t              first_ends;

  assign y_less   = in_segment.y0 < in_segment.y1;
  assign x_less   = in_segment.x0 < in_segment.x1;
  assign abs_dy   = y_less ? 24'(in_segment.y1 - in_segment.y0) : 24'(in_segment.y0 - in_segment.y1);
  assign abs_dx   = x_less ? 24'(in_segment.x1 - in_segment.x0) : 24'(in_segment.x0 - in_segment.x1);
  assign first_qx = y_less ? in_segment.x1 : in_segment.x0;
  assign first_qy = y_less ? in_segment.y1 : in_segment.y0;

  always_comb begin
    first_flags             = '0;
    first_flags.sign        = !y_less;
    first_flags.dx_zero     = in_segment.x0 == in_segment.x1;
    first_flags.dx_negative = y_less ? (in_segment.x1 < in_segment.x0) : x_less;
    first_flags.flat        = in_segment.y0 == in_segment.y1;
    first_flags.outside     = first_flags.flat
                           || (y_less ? (in_segment.y1 <= 0) : (in_segment.y0 <= 0))
                           || (y_less ? (in_segment.y0 >= 24'sd8192) : (in_segment.y1 >= 24'sd8192));
    first_flags.marker      = inject;
    first_flags.last        = in_segment.last;
    first_flags.rule        = inject ? group_rule : in_segment.rule;
  end

  always_comb begin
    first_ends.qx          = saturate_x(first_qx);
    first_ends.start_below = y_less ? in_segment.y0[23] : in_segment.y1[23];
    first_ends.end_above   = first_qy > 24'sd8192;
    first_ends.by          = first_ends.end_above ? 14'd8192 : first_qy[13:0];
  end

  assign flags_next[1] = first_flags;
  assign ends_next[1]  = first_ends;

  logic [23:0] delta_x;
  logic [23:0] delta_y;
  logic [4:0]  zeros_x;
  logic [4:0]  zeros_y;

  assign px_next = y_less ? in_segment.x0 : in_segment.x1;
  assign py_next = y_less ? in_segment.y0 : in_segment.y1;

  always_ff @(posedge stage_clk[1]) begin
    delta_x <= abs_dx;
    delta_y <= abs_dy;
    zeros_x <= leading_zeros(abs_dx);
    zeros_y <= leading_zeros(abs_dy);
  end

  // Stage 2: mantissas and exponent differences, e(a) - e(b) - 1 for m and
  // e(b) - e(a) - 1 for n, with e(v) = 8 - leading zeros
  logic [15:0]        mantissa_x;
  logic [15:0]        mantissa_y;
  logic signed [5:0]  m_exponent;
  logic signed [5:0]  n_exponent;

  assign mantissa_x = 16'((delta_x << zeros_x) >> 8);
  assign mantissa_y = 16'((delta_y << zeros_y) >> 8);

  always_ff @(posedge stage_clk[2]) begin
    m_exponent <= 6'(zeros_y) - 6'(zeros_x) - 6'sd1;
    n_exponent <= 6'(zeros_x) - 6'(zeros_y) - 6'sd1;
  end

  // Stages 2 to 6: slope quotients
  logic        m_leading;
  logic [13:0] m_upper_bits;
  logic [3:0]  m_lower_bits;
  logic        n_leading;
  logic [13:0] n_upper_bits;
  logic [3:0]  n_lower_bits;

  slope_divider #(
    .STAGES (5)
  ) u_m_divider (
    .stage_clk (stage_clk[6:2]),
    .dividend  (mantissa_x),
    .divisor   (mantissa_y),
    .leading   (m_leading),
    .upper     (m_upper_bits),
    .lower     (m_lower_bits)
  );

  slope_divider #(
    .STAGES (5)
  ) u_n_divider (
    .stage_clk (stage_clk[6:2]),
    .dividend  (mantissa_y),
    .divisor   (mantissa_x),
    .leading   (n_leading),
    .upper     (n_upper_bits),
    .lower     (n_lower_bits)
  );

  // Stage 3: scaling of each slope. A quotient below 2^17 still fits in 30
  // bits at exponent 13, so the saturation there waits for its top bit.
  function automatic scale_t scaling(logic signed [5:0] exponent, logic top_bit, logic zero, logic saturate);
    scale_t result;
    result           = '0;
    result.zero      = zero;
    result.saturated = saturate || exponent > 6'sd13 || (exponent == 6'sd13 && top_bit);
    if (result.saturated) begin
      result.shift = 4'd14;
    end else if (exponent >= 0) begin
      result.shift = 4'(exponent);
    end else begin
      result.right = 5'(-exponent);
    end
    return result;
  endfunction

  scale_t m_scale [3:6];
  scale_t n_scale [3:6];

  for (genvar k = 3; k <= 6; k++) begin : scale_stage
    scale_t m_scale_q;
    scale_t n_scale_q;

    if (k == 3) begin : first
      always_ff @(posedge stage_clk[k]) begin
        m_scale_q <= scaling(m_exponent, m_leading, flags[2].dx_zero, 1'b0);
        n_scale_q <= scaling(n_exponent, n_leading, 1'b0, flags[2].dx_zero);
      end
    end else begin : passed
      always_ff @(posedge stage_clk[k]) begin
        m_scale_q <= m_scale[k-1];
        n_scale_q <= n_scale[k-1];
      end
    end

    assign m_scale[k] = m_scale_q;
    assign n_scale[k] = n_scale_q;
  end

  // Stage 6: the quotients' upper bits shifted right ahead of the last
  // digits, and the distances from P to the far crossings (y = 8192, and
  // x = 16384 for dx > 0 or x = 0 for dx < 0)
  logic [17:0] m_upper;
  logic [17:0] n_upper;
  logic [23:0] row_distance;
  logic [23:0] column_distance;

  always_ff @(posedge stage_clk[6]) begin
    m_upper         <= {m_upper_bits, 4'b0} >> m_scale[5].right;
    n_upper         <= {n_upper_bits, 4'b0} >> n_scale[5].right;
    row_distance    <= 24'(24'sd8192 - py[5]);
    column_distance <= flags[5].dx_negative ? px[5] : 24'(24'sd16384 - px[5]);
  end

  // Stage 7: slope operands and magnitudes, and the crossing products
  function automatic logic [17:0] slope_operand(logic saturated, logic zero, logic [4:0] right,
                                                logic [17:0] upper, logic [3:0] lower);
    if (saturated) begin
      return 18'h10000;
    end else if (zero) begin
      return '0;
    end else begin
      return upper | 18'(lower >> right);
    end
  endfunction

  logic [17:0] m_operand;
  logic [17:0] n_operand;
  logic [29:0] m_magnitude [7:10];
  logic [29:0] n_magnitude [7:10];

  assign m_operand = slope_operand(m_scale[6].saturated, m_scale[6].zero, m_scale[6].right, m_upper, m_lower_bits);
  assign n_operand = slope_operand(n_scale[6].saturated, n_scale[6].zero, n_scale[6].right, n_upper, n_lower_bits);

  for (genvar k = 7; k <= 10; k++) begin : magnitude_stage
    logic [29:0] m_magnitude_q;
    logic [29:0] n_magnitude_q;

    if (k == 7) begin : first
      always_ff @(posedge stage_clk[k]) begin
        m_magnitude_q <= m_scale[6].saturated ? 30'h3fffffff : 30'(m_operand << m_scale[6].shift);
        n_magnitude_q <= n_scale[6].saturated ? 30'h3fffffff : 30'(n_operand << n_scale[6].shift);
      end
    end else begin : passed
      always_ff @(posedge stage_clk[k]) begin
        m_magnitude_q <= m_magnitude[k-1];
        n_magnitude_q <= n_magnitude[k-1];
      end
    end

    assign m_magnitude[k] = m_magnitude_q;
    assign n_magnitude[k] = n_magnitude_q;
  end

  // Px saturated like Qx, and max(Py, 0)
  logic signed [15:0] px_clip_7;
  logic        [13:0] ay_7;
  logic signed [15:0] px_clip;
  logic        [13:0] ay;

  always_ff @(posedge stage_clk[7]) begin
    px_clip_7 <= saturate_x(px[6]);
    ay_7      <= ends[6].start_below ? 14'd0 : py[6][13:0];
  end

  always_ff @(posedge stage_clk[8]) begin
    px_clip <= px_clip_7;
    ay      <= ay_7;
  end

  // Stages 7 and 8: x at y = 8192 and y = 0, and y at the far and near column lines
  logic signed [15:0] x_at_top;
  logic signed [15:0] x_at_bottom;
  logic signed [15:0] y_at_far;
  logic signed [15:0] y_at_near;

  crossing_product #(
    .STEP (13),
    .LOW  (-1),
    .HIGH (16385)
  ) u_x_crossings (
    .stage_clk (stage_clk[8:7]),
    .distance  (row_distance),
    .operand   (m_operand),
    .shift     (m_scale[6].shift),
    .base      (px[6]),
    .negative  (flags[6].dx_negative),
    .far       (x_at_top),
    .near      (x_at_bottom)
  );

  crossing_product #(
    .STEP (14),
    .LOW  (-1),
    .HIGH (8193)
  ) u_y_crossings (
    .stage_clk (stage_clk[8:7]),
    .distance  (column_distance),
    .operand   (n_operand),
    .shift     (n_scale[6].shift),
    .base      (py[6]),
    .negative  (1'b0),
    .far       (y_at_far),
    .near      (y_at_near)
  );

  // Stage 9: clipping into the backdrop and walker pieces
  logic               dx_positive;
  logic signed [15:0] x_start;
  logic signed [15:0] x_end;
  logic        [13:0] y_start;
  logic        [13:0] y_end;
  logic signed [15:0] y_at_left;
  logic signed [15:0] y_at_right;
  logic        [13:0] y_left;
  logic        [13:0] y_right;
  logic               start_left;
  logic               start_right;
  logic               end_left;
  logic               end_right;

  assign dx_positive = !flags[8].dx_negative && !flags[8].dx_zero;
  assign y_start     = ay;
  assign y_end       = ends[8].by;

  // xat never falls behind Px, but the truncated mantissas can carry it past
  // Qx, so only the clamp to Qx is needed
  logic bottom_past_end;
  logic top_past_end;

  assign bottom_past_end = flags[8].dx_negative ? (x_at_bottom < ends[8].qx) : (x_at_bottom > ends[8].qx);
  assign top_past_end    = flags[8].dx_negative ? (x_at_top < ends[8].qx) : (x_at_top > ends[8].qx);

  always_comb begin
    if (ends[8].start_below) begin
      x_start = bottom_past_end ? ends[8].qx : x_at_bottom;
    end else begin
      x_start = px_clip;
    end
    if (ends[8].end_above) begin
      x_end = top_past_end ? ends[8].qx : x_at_top;
    end else begin
      x_end = ends[8].qx;
    end
  end

  assign y_at_left  = flags[8].dx_negative ? y_at_far : y_at_near;
  assign y_at_right = flags[8].dx_negative ? y_at_near : y_at_far;

  always_comb begin
    if (y_at_left < $signed({2'b0, y_start})) begin
      y_left = y_start;
    end else if (y_at_left > $signed({2'b0, y_end})) begin
      y_left = y_end;
    end else begin
      y_left = y_at_left[13:0];
    end
    if (y_at_right < $signed({2'b0, y_start})) begin
      y_right = y_start;
    end else if (y_at_right > $signed({2'b0, y_end})) begin
      y_right = y_end;
    end else begin
      y_right = y_at_right[13:0];
    end
  end

  assign start_left  = x_start < 0;
  assign start_right = x_start > 16'sd16384;
  assign end_left    = x_end < 0;
  assign end_right   = x_end > 16'sd16384;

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
    end else if (flags[8].dx_negative) begin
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
      back_present = px_clip < 0;
      walk_present = px_clip >= 0 && px_clip < 16'sd16384;
    end
  end

  logic       rejected;
  logic       backdrop;
  logic       walk;
  logic [1:0] direction;
  logic [8:0] row_step;
  logic [8:0] right_step;

  assign rejected  = flags[8].outside || flags[8].marker;
  assign backdrop  = !rejected && back_present && back_low != back_high;
  assign walk      = !rejected && walk_present && sy != ey && !(sx == 15'd16384 && ex == 15'd16384);
  assign direction = (sx == ex) ? 2'b00 : (flags[8].dx_negative ? 2'b11 : 2'b01);
  assign present   = walk || backdrop || flags[8].last || flags[8].marker;

  // Distances to the next row line, and to the next column line when moving right
  assign row_step   = 9'd256 - {1'b0, sy[7:0]};
  assign right_step = 9'd256 - {1'b0, sx[7:0]};

  setup_t record;

  always_comb begin
    record           = '0;
    record.group_end = flags[8].last || flags[8].marker;
    record.rule      = flags[8].rule;
    record.sign      = flags[8].sign && !flags[8].flat && !flags[8].marker;
    record.backdrop  = backdrop;
    record.back_ylo  = backdrop ? back_low : '0;
    record.back_yhi  = backdrop ? back_high : '0;
    record.walk      = walk;
    record.sx        = walk ? sx : '0;
    record.sy        = walk ? sy : '0;
    record.ex        = walk ? ex : '0;
    record.ey        = walk ? ey : '0;
  end

  setup_t     clipped;
  logic [1:0] direction_q;
  logic [8:0] row_step_q;
  logic [8:0] right_step_q;
  logic       rejected_q;
  logic       negative_q;

  always_ff @(posedge stage_clk[9]) begin
    clipped      <= record;
    present_q    <= present;
    direction_q  <= direction;
    row_step_q   <= row_step;
    right_step_q <= right_step;
    rejected_q   <= rejected;
    negative_q   <= flags[8].dx_negative;
  end

  // Stage 10: start cell, distance to the next column line and the running
  // intersections as carry-save pairs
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
  logic signed [45:0] ay_start;

  start_product u_ax (
    .stage_clk (stage_clk[10]),
    .distance  (row_step_q),
    .magnitude (m_magnitude[9]),
    .position  (clipped.sx),
    .negative  (negative_q),
    .value     (ax)
  );

  start_product u_ay (
    .stage_clk (stage_clk[10]),
    .distance  (column_step),
    .magnitude (n_magnitude[9]),
    .position  ({1'b0, clipped.sy}),
    .negative  (1'b0),
    .value     (ay_start)
  );

  setup_t     started;
  logic       rejected_10;
  logic       negative_10;

  always_ff @(posedge stage_clk[10]) begin
    started     <= clipped;
    started.dir <= clipped.walk ? direction_q : '0;
    started.cx  <= clipped.walk ? cx : '0;
    started.cy  <= clipped.walk ? cy : '0;
    rejected_10 <= rejected_q;
    negative_10 <= negative_q;
  end

  // Stage 11: the record
  logic signed [30:0] m_slope;

  assign m_slope = negative_10 ? -$signed({1'b0, m_magnitude[10]}) : $signed({1'b0, m_magnitude[10]});

  always_ff @(posedge stage_clk[STAGES]) begin
    out_setup    <= started;
    out_setup.ax <= started.walk ? ax : '0;
    out_setup.ay <= started.walk ? ay_start : '0;
    out_setup.m  <= rejected_10 ? '0 : m_slope;
    out_setup.n  <= rejected_10 ? '0 : n_magnitude[10];
  end

  assign out_valid = valid[STAGES];

endmodule
