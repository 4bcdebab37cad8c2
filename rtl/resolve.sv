// Resolve of one buffer into coverage beats. Beat k reads word k of the four
// banks, and each read is followed by a zero write in the bank. The running
// cover of a row starts from its backdrop, and each beat adds the prefix sums
// of its four covers, so the only loop is one 20-bit add per beat. A read is
// issued only against a credit of the output FIFO, which counts both the reads
// in flight and the beats held, so the pipeline never stalls.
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
  logic       sample_valid;
  logic       capture_valid;
  logic       word_valid;
  logic       prefix_valid;
  logic       cover_valid;
  logic       coverage_valid;

  // Pipeline contents
  tag_t               read_tag;
  tag_t               sample_tag;
  tag_t               capture_tag;
  tag_t               word_tag;
  logic               prefix_rule;
  logic               prefix_row_start;
  logic               cover_rule;
  logic [3:0][31:0]   word;
  logic signed [15:0] prefix [4];
  logic signed [21:0] offset [4];
  logic signed [19:0] running_cover;
  logic signed [19:0] column_cover [4];
  logic signed [21:0] column_offset [4];
  logic signed [29:0] coverage [4];

  // Combinational values
  logic signed [13:0] cover_in [4];
  logic signed [18:0] area_in [4];
  logic signed [15:0] pair_low;
  logic signed [15:0] pair_high;
  logic signed [19:0] row_base;
  logic signed [19:0] cover_next [4];
  logic signed [29:0] coverage_next [4];
  logic [29:0]        magnitude [4];
  logic [16:0]        folded [4];
  logic [7:0]         alpha [4];
  logic               coverage_rule;

  // Output FIFO
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  // Clock gates
  logic issue_clk;
  logic sample_clk;
  logic capture_clk;
  logic word_clk;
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

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (word_valid),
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
      read_tag <= '{buffer: tile_buffer, rule: tile_rule, beat: next_beat};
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
  // A read is sampled by the SRAM at the end of the read cycle, its zero write
  // one edge later, and the bank registers the word one edge after that.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid     <= 1'b0;
      sample_valid   <= 1'b0;
      capture_valid  <= 1'b0;
      word_valid     <= 1'b0;
      prefix_valid   <= 1'b0;
      cover_valid    <= 1'b0;
      coverage_valid <= 1'b0;
    end else begin
      read_valid     <= issue;
      sample_valid   <= read_valid;
      capture_valid  <= sample_valid;
      word_valid     <= capture_valid;
      prefix_valid   <= word_valid;
      cover_valid    <= prefix_valid;
      coverage_valid <= cover_valid;
    end
  end

  // The last zero write of a tile is sampled at the edge that ends the sample cycle
  assign finished = capture_valid && capture_tag.beat == 9'd511;

  always_ff @(posedge sample_clk) begin
    sample_tag <= read_tag;
  end

  always_ff @(posedge capture_clk) begin
    capture_tag <= sample_tag;
  end

  // Bank words
  always_ff @(posedge word_clk) begin
    word_tag <= capture_tag;
    word     <= bank_data;
  end

  // Backdrop of the row, read one cycle ahead of the running cover
  assign backdrop_buffer = word_tag.buffer;
  assign backdrop_row    = word_tag.beat[8:4];

  // Area correction, prefix covers and offsets
  // An area code of -131072 with a negative cover stands for +131072.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cover_in[j] = word[j][13:0];
      area_in[j]  = {word[j][31] && !(word[j][31:14] == 18'h20000 && word[j][13]), word[j][31:14]};
    end
  end

  assign pair_low  = 16'(cover_in[0]) + 16'(cover_in[1]);
  assign pair_high = 16'(cover_in[2]) + 16'(cover_in[3]);

  always_ff @(posedge prefix_clk) begin
    prefix_rule      <= word_tag.rule;
    prefix_row_start <= word_tag.beat[3:0] == 4'd0;
    prefix[0]  <= 16'(cover_in[0]);
    prefix[1]  <= pair_low;
    prefix[2]  <= pair_low + 16'(cover_in[2]);
    prefix[3]  <= pair_low + pair_high;
    for (int j = 0; j < 4; j++) begin
      offset[j] <= 22'(cover_in[j]) * 22'sd128 + 22'(area_in[j]);
    end
  end

  // Running cover
  assign row_base = prefix_row_start ? 20'(signed'(backdrop_value)) : running_cover;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cover_next[j] = row_base + 20'(prefix[j]);
    end
  end

  always_ff @(posedge cover_clk) begin
    cover_rule    <= prefix_rule;
    running_cover <= cover_next[3];
    for (int j = 0; j < 4; j++) begin
      column_cover[j]  <= cover_next[j];
      column_offset[j] <= offset[j];
    end
  end

  // Coverage, one full pixel being 65536
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      coverage_next[j] = 30'(column_cover[j]) * 30'sd256 - 30'(column_offset[j]);
    end
  end

  always_ff @(posedge coverage_clk) begin
    for (int j = 0; j < 4; j++) begin
      coverage[j] <= coverage_next[j];
    end
  end

  always_ff @(posedge coverage_clk) begin
    coverage_rule <= cover_rule;
  end

  // Fill rule
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      magnitude[j] = coverage[j][29] ? 30'(-coverage[j]) : 30'(coverage[j]);
      folded[j]    = coverage[j][16:0];
      if (folded[j] > 17'd65536) begin
        folded[j] = 17'd0 - folded[j];
      end
      if (coverage_rule) begin
        alpha[j] = folded[j][16] ? 8'hff : folded[j][15:8];
      end else begin
        alpha[j] = (|magnitude[j][29:16]) ? 8'hff : magnitude[j][15:8];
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
