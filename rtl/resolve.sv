// Resolve of one buffer into coverage beats. Beat k reads word k of the four
// banks, and the bank writes zero behind each read. The backdrop of a row is
// the running sum of the table's row differences, and the running cover of a
// row starts from it; each beat adds the prefix sums of its four covers, so the
// only loop is one add per beat. A read is issued only against a credit of the
// output FIFO, which counts both the reads in flight and the beats held, so the
// pipeline never stalls.
module resolve (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,

  input  logic              start_valid,
  output logic              start_ready,
  input  logic              start_buffer,
  input  logic              start_rule,
  output logic              finished,

  output logic              bank_read_valid,
  output logic              bank_read_buffer,
  output logic [8:0]        bank_read_address,
  input  logic [3:0][31:0]  bank_data,

  output logic              backdrop_buffer,
  output logic [4:0]        backdrop_row,
  input  logic [15:0]       backdrop_value,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [31:0]       out_data
);

  localparam int FIFO_DEPTH = 8;

  // Tags that travel with a beat
  typedef struct packed {
    logic       buffer;
    logic       rule;
    logic [8:0] beat;
  } tag_t;

  // Issue
  logic       tile_active;
  logic [8:0] next_beat;
  logic       tile_buffer;
  logic       tile_rule;
  logic [3:0] credits_used;
  logic       issue;
  logic       issue_last;
  logic       pop;

  // Pipeline valids, clocked every cycle
  logic       read_valid;
  logic       pending_valid;
  logic       sample_valid;
  logic       capture_valid;
  logic       prefix_valid;
  logic       cover_valid;
  logic       coverage_valid;

  // Tags
  tag_t       read_tag;
  tag_t       pending_tag;
  tag_t       sample_tag;
  logic       capture_rule;
  logic [8:0] capture_beat;

  // Capture cycle: the words arrive from the banks
  logic signed [13:0] cover_in [4];
  logic signed [18:0] area_in [4];
  logic signed [14:0] pair_low;
  logic signed [14:0] pair_high;
  logic [15:0]        backdrop_sum;
  logic [15:0]        row_backdrop;
  logic [15:0]        running_backdrop;

  // Prefix stage
  logic               prefix_rule;
  logic               prefix_row_start;
  logic signed [13:0] prefix_cover [4];
  logic signed [18:0] prefix_area [4];
  logic signed [14:0] prefix_low;
  logic signed [14:0] prefix_high;
  logic [15:0]        prefix_backdrop;
  logic signed [19:0] row_base;
  logic [19:0]        cover_next [4];
  logic [14:0]        offset_high [4];

  // Cover stage
  logic               cover_rule;
  logic signed [19:0] running_cover;
  logic [3:0][19:0]   column_cover;
  logic signed [21:0] column_offset [4];
  logic [21:0]        coverage_high [4];

  // Coverage stage
  logic               coverage_rule;
  logic [8:0]         coverage_byte [4];
  logic               coverage_round [4];
  logic               coverage_negative [4];
  logic               coverage_large [4];
  logic [7:0]         negated_high [4];
  logic [7:0]         alpha [4];

  // Output FIFO
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  // Clock gates
  logic issue_clk;
  logic pending_clk;
  logic sample_clk;
  logic capture_clk;
  logic prefix_clk;
  logic cover_clk;
  logic coverage_clk;
  logic fifo_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || tile_active || start_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  clock_gate u_cover_gate (
    .clk         (clk),
    .enable      (prefix_valid),
    .test_enable (scan_en),
    .gated_clk   (cover_clk)
  );

  clock_gate u_coverage_gate (
    .clk         (clk),
    .enable      (cover_valid),
    .test_enable (scan_en),
    .gated_clk   (coverage_clk)
  );

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (coverage_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Read issue
  assign pop         = out_valid && out_ready;
  assign issue       = tile_active && (credits_used != 4'(FIFO_DEPTH) || pop);
  assign issue_last  = issue && next_beat == 9'd511;
  assign start_ready = !tile_active || issue_last;

  always_ff @(posedge issue_clk) begin
    if (!rst_sync_n) begin
      tile_active <= 1'b0;
      next_beat   <= 9'd0;
    end else if (start_valid && start_ready) begin
      tile_active <= 1'b1;
      next_beat   <= 9'd0;
    end else if (issue) begin
      tile_active <= !issue_last;
      next_beat   <= next_beat + 9'd1;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (start_valid && start_ready) begin
      tile_buffer <= start_buffer;
      tile_rule   <= start_rule;
    end
    if (issue) begin
      read_tag.buffer <= tile_buffer;
      read_tag.rule   <= tile_rule;
      read_tag.beat   <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + 4'(issue) - 4'(pop);
    end
  end

  assign bank_read_valid   = read_valid;
  assign bank_read_buffer  = read_tag.buffer;
  assign bank_read_address = read_tag.beat;

  // Valid chain
  // The bank holds a read for one cycle and the SRAM samples it at the end of
  // the sample cycle. The zero write and the bank's word register follow at
  // the next edge, so the words are in bank_data during the capture cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid     <= 1'b0;
      pending_valid  <= 1'b0;
      sample_valid   <= 1'b0;
      capture_valid  <= 1'b0;
      prefix_valid   <= 1'b0;
      cover_valid    <= 1'b0;
      coverage_valid <= 1'b0;
    end else begin
      read_valid     <= issue;
      pending_valid  <= read_valid;
      sample_valid   <= pending_valid;
      capture_valid  <= sample_valid;
      prefix_valid   <= capture_valid;
      cover_valid    <= prefix_valid;
      coverage_valid <= cover_valid;
    end
  end

  assign finished = capture_valid && capture_beat == 9'd511;

  always_ff @(posedge pending_clk) begin
    pending_tag <= read_tag;
  end

  always_ff @(posedge sample_clk) begin
    sample_tag <= pending_tag;
  end

  always_ff @(posedge capture_clk) begin
    capture_rule <= sample_tag.rule;
    capture_beat <= sample_tag.beat;
  end

  // Row difference of the backdrop, read so that it arrives with the words
  assign backdrop_buffer = sample_tag.buffer;
  assign backdrop_row    = sample_tag.beat[8:4];

  // Backdrop of the row
  prefix_adder #(
    .WIDTH (16)
  ) u_backdrop_adder (
    .a        (running_backdrop),
    .b        (backdrop_value),
    .carry_in (1'b0),
    .sum      (backdrop_sum)
  );

  assign row_backdrop = (capture_beat[8:4] == 5'd0) ? backdrop_value : backdrop_sum;

  // Area correction and cover pairs
  // An area code of -131072 with a negative cover stands for +131072.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cover_in[j] = bank_data[j][13:0];
      area_in[j]  = {bank_data[j][31] && !(bank_data[j][31:14] == 18'h20000 && bank_data[j][13]), bank_data[j][31:14]};
    end
  end

  prefix_adder #(
    .WIDTH (15)
  ) u_low_pair_adder (
    .a        (15'(cover_in[0])),
    .b        (15'(cover_in[1])),
    .carry_in (1'b0),
    .sum      (pair_low)
  );

  prefix_adder #(
    .WIDTH (15)
  ) u_high_pair_adder (
    .a        (15'(cover_in[2])),
    .b        (15'(cover_in[3])),
    .carry_in (1'b0),
    .sum      (pair_high)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_rule      <= capture_rule;
    prefix_row_start <= capture_beat[3:0] == 4'd0;
    prefix_low       <= pair_low;
    prefix_high      <= pair_high;
    prefix_backdrop  <= row_backdrop;
    for (int j = 0; j < 4; j++) begin
      prefix_cover[j] <= cover_in[j];
      prefix_area[j]  <= area_in[j];
    end
    if (capture_beat[3:0] == 4'd0) begin
      running_backdrop <= row_backdrop;
    end
  end

  // Running cover of the four columns
  assign row_base = prefix_row_start ? 20'(signed'(prefix_backdrop)) : running_cover;

  prefix_adder #(
    .WIDTH (20)
  ) u_column0_adder (
    .a        (row_base),
    .b        (20'(prefix_cover[0])),
    .carry_in (1'b0),
    .sum      (cover_next[0])
  );

  prefix_adder #(
    .WIDTH (20)
  ) u_column1_adder (
    .a        (row_base),
    .b        (20'(prefix_low)),
    .carry_in (1'b0),
    .sum      (cover_next[1])
  );

  for (genvar j = 2; j < 4; j++) begin : g_upper_column
    logic [2:0][19:0] rows;
    logic [19:0]      partial_sum;
    logic [19:0]      partial_carry;

    assign rows[0] = row_base;
    assign rows[1] = 20'(prefix_low);
    assign rows[2] = (j == 2) ? 20'(prefix_cover[2]) : 20'(prefix_high);

    carry_save_tree #(
      .ROWS  (3),
      .WIDTH (20)
    ) u_tree (
      .rows  (rows),
      .sum   (partial_sum),
      .carry (partial_carry)
    );

    prefix_adder #(
      .WIDTH (20)
    ) u_adder (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (1'b0),
      .sum      (cover_next[j])
    );
  end

  // Offsets 128 cv + ar, whose low seven bits are those of ar
  for (genvar j = 0; j < 4; j++) begin : g_offset
    prefix_adder #(
      .WIDTH (15)
    ) u_adder (
      .a        (15'(prefix_cover[j])),
      .b        (15'(signed'(prefix_area[j][18:7]))),
      .carry_in (1'b0),
      .sum      (offset_high[j])
    );
  end

  always_ff @(posedge cover_clk) begin
    cover_rule    <= prefix_rule;
    running_cover <= cover_next[3];
    for (int j = 0; j < 4; j++) begin
      column_cover[j]  <= cover_next[j];
      column_offset[j] <= {offset_high[j], prefix_area[j][6:0]};
    end
  end

  // Coverage c = 256 C - offset, one full pixel being 65536
  // Bits 7:0 of c are those of -offset and matter only as a zero test, so the
  // add covers bits 29:8, with the borrow of the low byte as its carry.
  for (genvar j = 0; j < 4; j++) begin : g_coverage
    prefix_adder #(
      .WIDTH (22)
    ) u_adder (
      .a        ({{2{column_cover[j][19]}}, column_cover[j]}),
      .b        (~{{8{column_offset[j][21]}}, column_offset[j][21:8]}),
      .carry_in (column_offset[j][7:0] == 8'd0),
      .sum      (coverage_high[j])
    );
  end

  // Only bits 16:8, whether bits 7:0 are zero and whether |c| reaches 65536
  // are needed after this.
  always_ff @(posedge coverage_clk) begin
    coverage_rule <= cover_rule;
    for (int j = 0; j < 4; j++) begin
      coverage_byte[j]     <= coverage_high[j][8:0];
      coverage_round[j]    <= column_offset[j][7:0] == 8'd0;
      coverage_negative[j] <= coverage_high[j][21];
      if (coverage_high[j][21]) begin
        coverage_large[j] <= coverage_high[j][21:8] != 14'h3fff;
      end else begin
        coverage_large[j] <= coverage_high[j][21:8] != 14'h0000;
      end
    end
  end

  // Fill rule
  // Both rules need at most the high byte of -c mod 65536.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negated_high[j] = ~coverage_byte[j][7:0] + 8'(coverage_round[j]);
      if (coverage_rule) begin
        if (!coverage_byte[j][8]) begin
          alpha[j] = coverage_byte[j][7:0];
        end else if (coverage_byte[j][7:0] == 8'd0 && coverage_round[j]) begin
          alpha[j] = 8'hff;
        end else begin
          alpha[j] = negated_high[j];
        end
      end else begin
        if (coverage_negative[j]) begin
          alpha[j] = (coverage_large[j] || (coverage_byte[j][7:0] == 8'd0 && coverage_round[j])) ? 8'hff : negated_high[j];
        end else begin
          alpha[j] = coverage_large[j] ? 8'hff : coverage_byte[j][7:0];
        end
      end
    end
  end

  // Output FIFO
  always_ff @(posedge fifo_clk) begin
    fifo_data[write_pointer[2:0]] <= {alpha[3], alpha[2], alpha[1], alpha[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (coverage_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign out_valid = write_pointer != read_pointer;
  assign out_data  = fifo_data[read_pointer[2:0]];

endmodule
