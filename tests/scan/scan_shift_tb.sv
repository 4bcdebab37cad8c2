`timescale 1ns/1ps
// Scan shift through every chain of a stitched rasterizer netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime TEST_HALF = 20.0;

  // A single one leads the stream so that each chain's length can be read off its output, then a few
  // zeros and random bits. Every flop passes each checked bit.
  localparam int LEADING_ZEROS = 16;
  localparam int RANDOM_BITS = 256;

  logic       clk = 1'b0;
  logic       aclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  rasterizer dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .seg_valid     (1'b0),
    .seg_ready     (),
    .seg_data      (128'd0),
    .cov_valid     (),
    .cov_ready     (1'b0),
    .cov_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int first_one [CHAINS];
  int mismatches [CHAINS];
  logic [7:0] applied [];

  // Chain lengths as the stitching wrote them
  task automatic read_lengths(string file);
    int fd;
    int fields;
    int chain;
    int flops;
    string line;
    string clock;
    string first;
    string last;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", file);
    end
    fields = $fgets(line, fd);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %s %d %s %s\n", chain, clock, flops, first, last);
      if (fields == 5 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
      end
    end
    $fclose(fd);
  endtask

  initial begin
    string file;
    int longest;
    int cycles;
    int seed;
    int failures;
    logic [7:0] word;
    logic expected;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      first_one[i] = -1;
      mismatches[i] = 0;
    end
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "SCAN FAIL: no chain file given (+chains=FILE)");
    end
    read_lengths(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", i, file);
      end
      longest = length[i] > longest ? length[i] : longest;
    end

    // Stimulus
    cycles = 1 + LEADING_ZEROS + RANDOM_BITS + longest;
    applied = new[cycles];
    seed = 1;
    applied[0] = '1;
    for (int t = 1; t < cycles; t++) begin
      applied[t] = t <= LEADING_ZEROS ? '0 : 8'($random(seed));
    end

    // Shift, sampling each output before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (first_one[i] < 0 && scan_out[i] === 1'b1) begin
          first_one[i] = t;
        end
        if (t >= length[i]) begin
          word = applied[t - length[i]];
          expected = word[i];
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 4) begin
              $display("SCAN FAIL: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d)",
                       i, t, scan_out[i], expected, t - length[i]);
            end
            mismatches[i]++;
          end
        end
      end
      scan_in = applied[t];
      #(TEST_HALF);
      clk = 1'b1;
      aclk = 1'b1;
      #(TEST_HALF);
      clk = 1'b0;
      aclk = 1'b0;
    end

    // Results
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, first one out after %0d cycles, %0d of %0d bits wrong",
               i, length[i], first_one[i], mismatches[i], cycles - length[i]);
      if (mismatches[i] != 0 || first_one[i] != length[i]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains do not shift as stitched", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains shift every bit through exactly their length, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
