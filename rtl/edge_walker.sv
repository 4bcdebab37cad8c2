// Edge walker. It steps one walker piece through the pixel cells it crosses,
// one cell per cycle, and sends the area and cover of every cell with a
// nonzero height. A piece waits in the next-segment register while the
// previous one is walked, or goes straight to the walk registers when they are
// free, so the first cell of a piece follows the last cell of the previous one.
// The cell decision works from both advanced intersections and compares
// against both lines at once, and the area multiply sits in the stage after it.
module edge_walker
  import rasterizer_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          load_valid,
  output logic          load_ready,
  // group and backdrop fields are handled by the dispatcher
  // verilator lint_off UNUSEDSIGNAL
  input  setup_t        load_record,
  // verilator lint_on UNUSEDSIGNAL

  output logic          out_valid,
  input  logic          out_ready,
  output contribution_t out_contribution,

  output logic          busy,
  output logic          bank_valid,
  output logic [1:0]    bank
);

  logic walker_clk;
  logic gate_enable;

  logic load_fire;
  logic stall;
  logic advance;
  logic current_free;
  logic step;

  // Clock gate
  assign gate_enable = busy | load_valid | !rst_sync_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  // Next-segment register
  // AX and AY of a start point fit in 41 signed and 40 unsigned bits, so
  // only those are kept until the piece is walked.
  logic               next_valid;
  logic               next_sign;
  logic [1:0]         next_dir;
  logic [5:0]         next_cx;
  logic [4:0]         next_cy;
  logic [14:0]        next_sx;
  logic [13:0]        next_sy;
  logic [14:0]        next_ex;
  logic [13:0]        next_ey;
  logic signed [40:0] next_ax;
  logic [39:0]        next_ay;
  logic signed [30:0] next_m;
  logic [29:0]        next_n;

  assign load_ready = !next_valid;
  assign load_fire  = load_valid & !next_valid;

  always_ff @(posedge walker_clk) begin
    if (!rst_sync_n) begin
      next_valid <= 1'b0;
    end else if (load_fire && !current_free) begin
      next_valid <= 1'b1;
    end else if (current_free) begin
      next_valid <= 1'b0;
    end
  end

  // The register has a gate of its own, so the load handshake, which comes
  // late from the dispatcher, drives a gate enable instead of 214 flop enables.
  logic next_clk;

  clock_gate u_next_clock_gate (
    .clk         (clk),
    .enable      (load_fire),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_sign <= load_record.sign;
    next_dir  <= load_record.dir;
    next_cx   <= load_record.cx;
    next_cy   <= load_record.cy;
    next_sx   <= load_record.sx;
    next_sy   <= load_record.sy;
    next_ex   <= load_record.ex;
    next_ey   <= load_record.ey;
    next_ax   <= load_record.ax[40:0];
    next_ay   <= load_record.ay[39:0];
    next_m    <= load_record.m;
    next_n    <= load_record.n;
  end

  // Piece entering the walk registers
  logic               source_sign;
  logic [1:0]         source_dir;
  logic [5:0]         source_cx;
  logic [4:0]         source_cy;
  logic [14:0]        source_sx;
  logic [13:0]        source_sy;
  logic [14:0]        source_ex;
  logic [13:0]        source_ey;
  logic signed [40:0] source_ax;
  logic [39:0]        source_ay;
  logic signed [30:0] source_m;
  logic [29:0]        source_n;

  assign source_sign = next_valid ? next_sign : load_record.sign;
  assign source_dir  = next_valid ? next_dir : load_record.dir;
  assign source_cx   = next_valid ? next_cx : load_record.cx;
  assign source_cy   = next_valid ? next_cy : load_record.cy;
  assign source_sx   = next_valid ? next_sx : load_record.sx;
  assign source_sy   = next_valid ? next_sy : load_record.sy;
  assign source_ex   = next_valid ? next_ex : load_record.ex;
  assign source_ey   = next_valid ? next_ey : load_record.ey;
  assign source_ax   = next_valid ? next_ax : load_record.ax[40:0];
  assign source_ay   = next_valid ? next_ay : load_record.ay[39:0];
  assign source_m    = next_valid ? next_m : load_record.m;
  assign source_n    = next_valid ? next_n : load_record.n;

  // Walk registers
  logic               current_valid;
  logic               current_sign;
  logic [1:0]         current_dir;
  logic [5:0]         current_cx;
  logic [4:0]         current_cy;
  logic [6:0]         current_column;
  logic [5:0]         current_row;
  logic [14:0]        current_px;
  logic [13:0]        current_py;
  logic [14:0]        current_ex;
  logic [13:0]        current_ey;
  logic signed [45:0] current_ax;
  logic [45:0]        current_ay;
  logic signed [30:0] current_m;
  logic [29:0]        current_n;

  // Lines of the current cell
  // The indices of the column line ahead and the row line above are kept in
  // their own registers, so no increment sits in front of the compares.
  logic               moving_right;
  logic               moving_left;
  logic               vertical;
  logic [14:0]        column_line;
  logic [13:0]        row_line;

  assign moving_right = current_dir == 2'b01;
  assign moving_left  = current_dir == 2'b11;
  assign vertical     = !current_dir[0];
  assign column_line  = {current_column, 8'd0};
  assign row_line     = {current_row, 8'd0};

  // Intersections at the next row line and the next column line
  logic signed [29:0] x_at_row;
  logic [29:0]        y_at_column;
  logic signed [45:0] ax_step;
  logic [45:0]        ay_step;

  assign x_at_row    = current_ax[45:16];
  assign y_at_column = current_ay[45:16];
  assign ax_step     = current_ax + {{7{current_m[30]}}, current_m, 8'd0};
  assign ay_step     = current_ay + {8'd0, current_n, 8'd0};

  // Compares against both lines and the end point
  logic row_last;
  logic column_last;
  logic x_below_line;
  logic x_above_line;
  logic x_below_end;
  logic x_above_end;
  logic x_below_px;
  logic x_above_px;
  logic px_above_line;
  logic px_above_end;
  logic line_above_px;
  logic end_above_px;
  logic y_below_py;
  logic y_above_line;
  logic y_above_end;
  logic py_above_line;
  logic py_above_end;

  assign row_last      = current_ey <= row_line;
  assign column_last   = moving_right ? current_ex <= column_line : current_ex >= column_line;
  assign x_below_line  = x_at_row < $signed({15'd0, column_line});
  assign x_above_line  = x_at_row > $signed({15'd0, column_line});
  assign x_below_end   = x_at_row < $signed({15'd0, current_ex});
  assign x_above_end   = x_at_row > $signed({15'd0, current_ex});
  assign x_below_px    = x_at_row < $signed({15'd0, current_px});
  assign x_above_px    = x_at_row > $signed({15'd0, current_px});
  assign px_above_line = current_px > column_line;
  assign px_above_end  = current_px > current_ex;
  assign line_above_px = column_line > current_px;
  assign end_above_px  = current_ex > current_px;
  assign y_below_py    = y_at_column < {16'd0, current_py};
  assign y_above_line  = y_at_column > {16'd0, row_line};
  assign y_above_end   = y_at_column > {16'd0, current_ey};
  assign py_above_line = current_py > row_line;
  assign py_above_end  = current_py > current_ey;

  // Cell decision
  logic end_here;
  logic can_row;
  logic can_column;
  logic row_first;

  assign end_here   = row_last & (vertical | column_last);
  assign can_row    = !row_last;
  assign can_column = !vertical & !column_last;
  assign row_first  = can_row & (!can_column | (moving_right & x_below_line) | (moving_left & x_above_line));

  // Exit through the row line
  logic [14:0] x_bound;
  logic [14:0] x_low;
  logic [14:0] x_high;
  logic        x_below_low;
  logic        x_above_high;
  logic        x_low_above_high;
  logic [14:0] x_clamped;
  logic [14:0] x_exit_row;

  assign x_bound          = column_last ? current_ex : column_line;
  assign x_low            = moving_right ? current_px : x_bound;
  assign x_high           = moving_right ? x_bound : current_px;
  assign x_below_low      = moving_right ? x_below_px : (column_last ? x_below_end : x_below_line);
  assign x_above_high     = moving_right ? (column_last ? x_above_end : x_above_line) : x_above_px;
  assign x_low_above_high = moving_right ? (column_last ? px_above_end : px_above_line)
                                         : (column_last ? end_above_px : line_above_px);
  assign x_clamped        = x_below_low ? (x_low_above_high ? x_high : x_low)
                                        : (x_above_high ? x_high : x_at_row[14:0]);
  assign x_exit_row       = vertical ? current_px : x_clamped;

  // Exit through the column line
  logic [13:0] y_bound;
  logic        y_above_high;
  logic        y_low_above_high;
  logic [13:0] y_exit_column;

  assign y_bound          = row_last ? current_ey : row_line;
  assign y_above_high     = row_last ? y_above_end : y_above_line;
  assign y_low_above_high = row_last ? py_above_end : py_above_line;
  assign y_exit_column    = y_below_py ? (y_low_above_high ? y_bound : current_py)
                                       : (y_above_high ? y_bound : y_at_column[13:0]);

  // Exit point
  logic [14:0] exit_x;
  logic [13:0] exit_y;

  assign exit_x = end_here ? current_ex : (row_first ? x_exit_row : column_line);
  assign exit_y = end_here ? current_ey : (row_first ? row_line : y_exit_column);

  // Pipeline control
  assign stall        = out_valid & !out_ready;
  assign advance      = !stall;
  assign current_free = !current_valid | (advance & end_here);
  assign step         = current_valid & advance & !end_here;

  always_ff @(posedge walker_clk) begin
    if (!rst_sync_n) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= next_valid | load_fire;
    end
  end

  always_ff @(posedge walker_clk) begin
    if (current_free) begin
      current_sign   <= source_sign;
      current_dir    <= source_dir;
      current_cx     <= source_cx;
      current_cy     <= source_cy;
      current_column <= (source_dir == 2'b01) ? {1'b0, source_cx} + 7'd1 : {1'b0, source_cx};
      current_row    <= {1'b0, source_cy} + 6'd1;
      current_px     <= source_sx;
      current_py     <= source_sy;
      current_ex     <= source_ex;
      current_ey     <= source_ey;
      current_ax     <= {{5{source_ax[40]}}, source_ax};
      current_ay     <= {6'd0, source_ay};
      current_m      <= source_m;
      current_n      <= source_n;
    end else if (step) begin
      current_px <= exit_x;
      current_py <= exit_y;
      if (row_first) begin
        current_cy  <= current_cy + 5'd1;
        current_row <= current_row + 6'd1;
        current_ax  <= ax_step;
      end else begin
        current_cx     <= moving_right ? current_cx + 6'd1 : current_cx - 6'd1;
        current_column <= moving_right ? current_column + 7'd1 : current_column - 7'd1;
        current_ay     <= ay_step;
      end
    end
  end

  // Cell stage
  // Entry and exit are kept relative to the cell corner. Both lie within
  // 0 to 256 of it, so nine bits of the tile coordinate with bit 8 corrected
  // by the cell's low bit give the offset exactly.
  logic       cell_valid;
  logic [5:0] cell_x;
  logic [4:0] cell_y;
  logic       cell_sign;
  logic [8:0] cell_entry_x;
  logic [8:0] cell_entry_y;
  logic [8:0] cell_exit_x;
  logic [8:0] cell_exit_y;

  always_ff @(posedge walker_clk) begin
    if (!rst_sync_n) begin
      cell_valid <= 1'b0;
    end else if (advance) begin
      cell_valid <= current_valid;
    end
  end

  always_ff @(posedge walker_clk) begin
    if (advance) begin
      cell_x       <= current_cx;
      cell_y       <= current_cy;
      cell_sign    <= current_sign;
      cell_entry_x <= {current_px[8] ^ current_cx[0], current_px[7:0]};
      cell_entry_y <= {current_py[8] ^ current_cy[0], current_py[7:0]};
      cell_exit_x  <= {exit_x[8] ^ current_cx[0], exit_x[7:0]};
      cell_exit_y  <= {exit_y[8] ^ current_cy[0], exit_y[7:0]};
    end
  end

  // Area and cover
  logic [8:0]         height;
  logic signed [9:0]  offset;
  logic signed [9:0]  signed_offset;
  logic signed [18:0] product;
  logic signed [17:0] area;
  logic signed [13:0] cover_value;

  assign height        = cell_exit_y - cell_entry_y;
  assign offset        = $signed({1'b0, cell_entry_x} + {1'b0, cell_exit_x} - 10'd256);
  assign signed_offset = cell_sign ? -offset : offset;
  assign product       = $signed({1'b0, height}) * signed_offset;
  assign area          = 18'(product >>> 1);
  assign cover_value   = cell_sign ? -$signed({5'd0, height}) : $signed({5'd0, height});

  // Output register
  always_ff @(posedge walker_clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= cell_valid & (height != 9'd0);
    end
  end

  always_ff @(posedge walker_clk) begin
    if (advance) begin
      out_contribution <= {cell_x, cell_y, area, cover_value};
    end
  end

  // Status to the dispatcher
  assign busy       = next_valid | current_valid | cell_valid | out_valid;
  assign bank_valid = current_valid;
  assign bank       = current_cx[1:0];

endmodule
