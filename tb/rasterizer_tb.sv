`timescale 1ns/1ps
// Self-checking top-level testbench of the rasterizer
module rasterizer_tb;
  import rasterizer_tb_pkg::*;

  // Register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] COMMAND = 8'h08;
  localparam logic [7:0] SEGMENTS = 8'h0C;
  localparam logic [7:0] TILES = 8'h10;
  localparam logic [7:0] CONTRIBUTIONS = 8'h14;
  localparam logic [7:0] CONFIG = 8'h18;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] TAG_ERROR = 32'h1;
  localparam logic [31:0] INIT_DONE = 32'h2;
  localparam logic [31:0] GROUP_OPEN = 32'h4;

  localparam int BEATS = 512;
  localparam int MACROS = 8;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_BEATS = 1 << 18;

  // Post-reset clear window: 512 cycles plus the reset synchronizer and the write pipeline
  localparam int CLEAR_MIN = 512;
  localparam int CLEAR_MAX = 540;
  localparam int FIRST_WRITE_MAX = 24;

  // A backdrop piece inside one row takes the table for five cycles
  localparam int ROW_PIECE_CYCLES = 5;
  localparam int ROWS_FROM = 40;
  localparam int ROWS_TO = 90;

  // Pieces of the spread case, dispatched one a cycle and then walked side by side at one cell a cycle
  localparam int SPREAD_PIECES = 3;

  // Group's last accumulator write to its tile's first beat, with resolve idle and cov_ready high
  localparam int HANDOFF_CYCLES = 12;

  real period_ns = 12.0;
  string test = "";
  longint unsigned watchdog_cycles = 200000;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic test_mode = 1'b0;

  logic         seg_valid;
  logic         seg_ready;
  logic [127:0] seg_data;
  logic         cov_valid;
  logic         cov_ready;
  logic [31:0]  cov_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  rasterizer dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .cov_valid     (cov_valid),
    .cov_ready     (cov_ready),
    .cov_data      (cov_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  segment_source source (
    .clk       (clk),
    .rst_n     (rst_n),
    .seg_valid (seg_valid),
    .seg_ready (seg_ready),
    .seg_data  (seg_data)
  );

  coverage_sink compositor (
    .clk       (clk),
    .rst_n     (rst_n),
    .cov_valid (cov_valid),
    .cov_ready (cov_ready),
    .cov_data  (cov_data)
  );

  axi_lite_master master (
    .aclk    (aclk),
    .aresetn (aresetn),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  axi_lite_checker protocol (
    .aclk    (aclk),
    .aresetn (aresetn),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .irq     (irq)
  );

  // Clocks, aclk rising with every other clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!aclk)
        acycle++;
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR at %0.1f ns: watchdog expired after %0d cycles", $realtime, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SRAM write log, one entry per clk edge with writes
  bit logging = 0;
  longint unsigned log_cycle[$];
  int log_data[$];
  int log_zero[$];
  longint unsigned seen_data_writes = 0;
  longint unsigned seen_zero_writes = 0;

  always @(posedge clk) begin
    #(drive_delay / 2.0);
    if (logging && (data_writes != seen_data_writes || zero_writes != seen_zero_writes)) begin
      log_cycle.push_back(cycle);
      log_data.push_back(int'(data_writes - seen_data_writes));
      log_zero.push_back(int'(zero_writes - seen_zero_writes));
    end
    seen_data_writes = data_writes;
    seen_zero_writes = zero_writes;
  end

  task automatic start_log();
    log_cycle.delete();
    log_data.delete();
    log_zero.delete();
    logging = 1;
  endtask

  // Case files
  logic [127:0] case_words [0:MAX_WORDS-1];
  logic [31:0]  case_beats [0:MAX_BEATS-1];
  logic [31:0]  case_counts [0:3];
  string case_name = "";
  int case_segments = 0;
  int case_beat_count = 0;
  int case_tiles = 0;
  int case_contributions = 0;
  int case_tag_errors = 0;
  int tag_change[$];

  task automatic load_case(input string name);
    bit open;
    logic [15:0] tag;
    case_counts[0] = '1;
    case_counts[1] = '1;
    $readmemh({"tests/cases/", name, ".count.hex"}, case_counts);
    if (case_counts[0] > MAX_WORDS || case_counts[1] > MAX_BEATS || case_counts[1] % BEATS != 0) begin
      fail($sformatf("case %s: bad counts %0d segments, %0d beats", name, case_counts[0], case_counts[1]));
      $display("BENCH FAIL");
      $finish;
    end
    case_name = name;
    case_segments = int'(case_counts[0]);
    case_beat_count = int'(case_counts[1]);
    case_tiles = case_beat_count / BEATS;
    case_contributions = int'(case_counts[2]);
    case_tag_errors = int'(case_counts[3]);
    $readmemh({"tests/cases/", name, ".seg.hex"}, case_words, 0, case_segments - 1);
    $readmemh({"tests/cases/", name, ".cov.hex"}, case_beats, 0, case_beat_count - 1);

    // Tag changes inside a group
    tag_change.delete();
    open = 0;
    tag = '0;
    for (int i = 0; i < case_segments; i++) begin
      if (open && tag_of(case_words[i]) != tag)
        tag_change.push_back(i);
      open = !last_of(case_words[i]);
      tag = tag_of(case_words[i]);
    end
    $display("case %s: %0d segments, %0d tiles, %0d contributions, %0d tag errors", name, case_segments,
             case_tiles, case_contributions, case_tag_errors);
  endtask

  // Tiles that the case closes before its segment index
  function automatic int tiles_before(input int index);
    int count = 0;
    for (int i = 0; i < index; i++)
      if (last_of(case_words[i]))
        count++;
    foreach (tag_change[k])
      if (tag_change[k] < index)
        count++;
    return count;
  endfunction

  task automatic wait_tiles(input longint unsigned count, input int limit);
    int waited = 0;
    while (tiles_received < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile %0d not received", count));
        return;
      end
    end
    #(drive_delay * 2.0);
  endtask

  task automatic enqueue_words(input int first, input int last);
    for (int i = first; i <= last; i++)
      segment_queue.push_back(case_words[i]);
  endtask

  task automatic enqueue_beats();
    for (int i = 0; i < case_beat_count; i++)
      beat_queue.push_back(case_beats[i]);
  endtask

  task automatic enqueue_case();
    enqueue_beats();
    enqueue_words(0, case_segments - 1);
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_delay * 2.0);
  endtask

  task automatic wait_drained(input int limit);
    int count = 0;
    while (segment_queue.size() != 0 || beat_queue.size() != 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("case %s stalled: %0d segments and %0d beats outstanding", case_name,
                       segment_queue.size(), beat_queue.size()));
        segment_queue.delete();
        beat_queue.delete();
      end
    end
    #(drive_delay * 2.0);
  endtask

  task automatic wait_accepted(input longint unsigned count, input int limit);
    int waited = 0;
    while (segments_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("segment %0d not accepted", count));
        return;
      end
    end
    #(drive_delay * 2.0);
  endtask

  // Register access
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    master.read(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    master.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  task automatic wait_init_done(input int limit);
    logic [31:0] value;
    int start = int'(cycle);
    do begin
      master.read(STATUS, value);
      if (int'(cycle) - start > limit) begin
        fail("INIT_DONE never set");
        return;
      end
    end while (!value[1]);
  endtask

  task automatic read_counters(output logic [31:0] segments, output logic [31:0] tiles,
                               output logic [31:0] contributions);
    master.read(SEGMENTS, segments);
    master.read(TILES, tiles);
    master.read(CONTRIBUTIONS, contributions);
  endtask

  task automatic expect_counters(input logic [31:0] segments, input logic [31:0] tiles,
                                 input logic [31:0] contributions, input string what);
    logic [31:0] value [3];
    read_counters(value[0], value[1], value[2]);
    if (value[0] !== segments || value[1] !== tiles || value[2] !== contributions)
      fail($sformatf("%s: counters %0d segments, %0d tiles, %0d contributions, expected %0d, %0d, %0d", what,
                     value[0], value[1], value[2], segments, tiles, contributions));
  endtask

  // Resets
  // A phase is counted from an aclk rising edge, so it can fall in either clk cycle of the aclk period.
  task automatic core_reset_low(input realtime phase);
    @(posedge aclk);
    #(phase);
    rst_n = 1'b0;
    segment_queue.delete();
    beat_queue.delete();
  endtask

  task automatic core_reset(input realtime phase, input int length, input realtime extra);
    core_reset_low(phase);
    #(length * period_ns + extra);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_low(input realtime phase);
    @(posedge aclk);
    #(phase);
    aresetn = 1'b0;
  endtask

  task automatic axi_reset(input realtime phase, input int length, input realtime extra);
    axi_reset_low(phase);
    #(length * 2.0 * period_ns + extra);
    aresetn = 1'b1;
  endtask

  // Both resets from the first instant, so that the asynchronous clears act from a random start
  task automatic start(input int core_length, input int axi_length);
    #(0.5);
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(drive_delay * 3.0);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_length) @(posedge aclk);
        #(drive_delay * 3.0);
        aresetn = 1'b1;
      end
    join
    if (macro_count != MACROS)
      fail($sformatf("%0d SRAM models in the design, expected %0d", macro_count, MACROS));
  endtask

  int walkers = 0;

  task automatic read_config();
    logic [31:0] value;
    master.read(CONFIG, value);
    walkers = int'(value[3:0]);
    if (walkers < 3 || walkers > 4)
      fail($sformatf("CONFIG reads %08h, expected 3 or 4 walkers", value));
  endtask

  // Counters and TAG_ERROR against the case
  task automatic check_case(input logic [31:0] earlier [3]);
    logic [31:0] later [3];
    logic [31:0] status;
    read_counters(later[0], later[1], later[2]);
    if (later[0] - earlier[0] != case_segments || later[1] - earlier[1] != case_tiles
        || later[2] - earlier[2] != case_contributions)
      fail($sformatf("case %s: counters rose by %0d segments, %0d tiles, %0d contributions, expected %0d, %0d, %0d",
                     case_name, later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2], case_segments,
                     case_tiles, case_contributions));
    master.read(STATUS, status);
    if (status[0] != (case_tag_errors != 0))
      fail($sformatf("case %s: TAG_ERROR reads %0d after %0d tag errors", case_name, status[0], case_tag_errors));
  endtask

  // One case from idle, with counters and tag error
  task automatic run_case(input string name, input int limit);
    logic [31:0] earlier [3];
    load_case(name);
    master.write(STATUS, TAG_ERROR);
    read_counters(earlier[0], earlier[1], earlier[2]);
    enqueue_case();
    wait_drained(limit);
    wait_cycles(16);
    check_case(earlier);
  endtask

  // One case with each group's last segment held back until the rest of the group is accepted and then for
  // hold[g] more cycles, so that the group's end reaches setup at a chosen moment
  task automatic run_case_held(input string name, input int hold[$], input int limit);
    logic [31:0] earlier [3];
    longint unsigned base;
    int first;
    int group;
    load_case(name);
    master.write(STATUS, TAG_ERROR);
    read_counters(earlier[0], earlier[1], earlier[2]);
    base = segments_accepted;
    enqueue_beats();
    first = 0;
    group = 0;
    for (int i = 0; i < case_segments; i++) begin
      if (last_of(case_words[i])) begin
        if (i > first)
          enqueue_words(first, i - 1);
        wait_accepted(base + longint'(i), limit);
        wait_cycles(hold[group % hold.size()]);
        enqueue_words(i, i);
        first = i + 1;
        group++;
      end
    end
    if (first < case_segments)
      enqueue_words(first, case_segments - 1);
    wait_drained(limit);
    wait_cycles(16);
    check_case(earlier);
  endtask

  // Write log figures
  function automatic longint unsigned log_span();
    if (log_cycle.size() == 0)
      return 0;
    return log_cycle[log_cycle.size() - 1] - log_cycle[0] + 1;
  endfunction

  function automatic int log_total();
    int total = 0;
    foreach (log_data[i])
      total += log_data[i];
    return total;
  endfunction

  function automatic int log_cycles_with(input int count);
    int total = 0;
    foreach (log_data[i])
      if (log_data[i] == count)
        total++;
    return total;
  endfunction

  function automatic longint first_data_write_after(input longint from);
    foreach (log_cycle[i])
      if (longint'(log_cycle[i]) >= from && log_data[i] != 0)
        return longint'(log_cycle[i]);
    return -1;
  endfunction

  // Clearing writes out of the log
  task automatic keep_data_writes();
    longint unsigned cycles[$];
    int counts[$];
    foreach (log_cycle[i])
      if (log_data[i] != 0) begin
        cycles.push_back(log_cycle[i]);
        counts.push_back(log_data[i]);
      end
    log_cycle = cycles;
    log_data = counts;
  endtask

  // Resets, CONFIG, clear and ENABLE
  task automatic bring_up(input int core_length, input int axi_length);
    start(core_length, axi_length);
    read_config();
    expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after reset");
    wait_init_done(2000);
    master.write(CONTROL, ENABLE);
  endtask

  // Sustained workload
  task automatic test_workload();
    logic [31:0] contributions;
    real rate;
    watchdog_cycles = 500000;
    bring_up(16, 8);
    run_case("workload", 400000);
    master.read(CONTRIBUTIONS, contributions);
    if (contributions != case_contributions)
      fail($sformatf("CONTRIBUTIONS reads %0d, the model counts %0d", contributions, case_contributions));
    if (tile_cycles_checked < case_tiles)
      fail($sformatf("only %0d of %0d tiles ran with cov_ready high throughout", tile_cycles_checked, case_tiles));
    if (last_accept_cycle <= first_accept_cycle || walkers == 0)
      fail("no segment span to measure the walker rate over");
    else begin
      rate = real'(contributions) / (real'(walkers) * real'(last_accept_cycle - first_accept_cycle));
      $display("%0d contributions, %0d walkers, %0d cycles from first to last segment accepted", contributions,
               walkers, last_accept_cycle - first_accept_cycle);
      $display("FIGURE walker_rate %0.4f", rate);
      if (rate < 0.6)
        fail($sformatf("walker rate %0.4f is below the goal of 0.6", rate));
    end
  endtask

  // Directed cases
  task automatic test_directed();
    string names[8] = '{"basic", "backdrop", "overlap", "edge", "hits", "tag", "traffic", "span"};
    int holds[$] = '{0, 700, 2, 700, 5, 700};
    watchdog_cycles = 80000;
    bring_up(16, 8);
    source_noise = 1;
    source_gap_percent = 10;
    foreach (names[i])
      run_case(names[i], 20000);

    // Alternating fill rules, each group ending at another moment, some long after its last contribution
    run_case_held("rules", holds, 20000);
  endtask

  // Latency and write rates
  task automatic test_rate();
    longint release_cycle;
    longint accepted;
    longint written;
    int zeros;
    bit late_zero;
    longint unsigned base;
    longint unsigned tile_base;
    longint from;
    longint beat;
    int drain_holds[$] = '{600};
    int spread_limit;
    watchdog_cycles = 30000;
    bring_up(16, 8);

    // Segment offered as rst_n ends
    load_case("first");
    start_log();
    core_reset_low(0.5);
    #(16.0 * period_ns);
    rst_n = 1'b1;
    release_cycle = longint'(cycle) + 1;
    enqueue_case();
    wait_drained(3000);
    logging = 0;
    accepted = first_accept_cycle;
    if (accepted - release_cycle < CLEAR_MIN || accepted - release_cycle > CLEAR_MAX)
      fail($sformatf("first segment after rst_n accepted %0d cycles after the release, expected %0d to %0d",
                     accepted - release_cycle, CLEAR_MIN, CLEAR_MAX));
    written = first_data_write_after(accepted);
    zeros = 0;
    late_zero = 0;
    foreach (log_cycle[i]) begin
      if (log_cycle[i] >= release_cycle && log_cycle[i] < accepted)
        zeros += log_zero[i];
      if (log_cycle[i] >= accepted && (written < 0 || log_cycle[i] <= written) && log_zero[i] != 0)
        late_zero = 1;
    end
    if (zeros < MACROS * BEATS)
      fail($sformatf("%0d clearing writes before the first segment was accepted, expected %0d", zeros,
                     MACROS * BEATS));
    if (late_zero)
      fail("clearing writes went on after the first segment was accepted");
    if (written < 0)
      fail("no SRAM write after the first segment was accepted");
    else if (written - accepted > FIRST_WRITE_MAX)
      fail($sformatf("first SRAM write %0d cycles after acceptance, limit %0d", written - accepted,
                     FIRST_WRITE_MAX));
    else
      $display("first segment accepted %0d cycles after rst_n, first SRAM write %0d cycles later",
               accepted - release_cycle, written - accepted);

    // Peak, one vertical per bank
    start_log();
    run_case("peak", 3000);
    logging = 0;
    keep_data_writes();
    if (log_total() != case_contributions)
      fail($sformatf("peak: %0d accumulator writes, expected %0d", log_total(), case_contributions));
    if (log_cycles_with(walkers) < 24)
      fail($sformatf("peak: %0d cycles with one write per walker, expected at least 24", log_cycles_with(walkers)));
    $display("peak: %0d writes over %0d cycles, %0d cycles with %0d writes", log_total(), log_span(),
             log_cycles_with(walkers), walkers);

    // Three full-height verticals, which must not share a walker while another is idle
    start_log();
    run_case("spread", 3000);
    logging = 0;
    keep_data_writes();
    spread_limit = case_contributions / SPREAD_PIECES + SPREAD_PIECES - 1;
    if (log_total() != case_contributions)
      fail($sformatf("spread: %0d accumulator writes, expected %0d", log_total(), case_contributions));
    if (log_span() > longint'(spread_limit))
      fail($sformatf("spread: %0d writes took %0d cycles, limit %0d", log_total(), log_span(), spread_limit));
    $display("spread: %0d writes over %0d cycles", log_total(), log_span());

    // Back-to-back two-cell segments
    start_log();
    run_case("short", 3000);
    logging = 0;
    keep_data_writes();
    if (log_total() != case_contributions)
      fail($sformatf("short: %0d accumulator writes, expected %0d", log_total(), case_contributions));
    if (log_span() > longint'(case_segments) + 12)
      fail($sformatf("short: %0d segments took %0d cycles of writes, limit %0d", case_segments, log_span(),
                     case_segments + 12));
    $display("short: %0d writes over %0d cycles", log_total(), log_span());

    // Stem in 4 px segments
    start_log();
    run_case("stem", 3000);
    logging = 0;
    keep_data_writes();
    if (log_total() != case_contributions)
      fail($sformatf("stem: %0d accumulator writes, expected %0d", log_total(), case_contributions));
    if (log_span() > 44)
      fail($sformatf("stem: %0d writes took %0d cycles, limit 44", log_total(), log_span()));
    $display("stem: %0d writes over %0d cycles", log_total(), log_span());

    // One-row backdrop pieces, paced by the backdrop table once the input has filled
    base = segments_accepted;
    fork
      run_case("rows", 3000);
      begin
        wait_accepted(base + ROWS_FROM, 3000);
        from = longint'(cycle);
        wait_accepted(base + ROWS_TO, 3000);
        if (longint'(cycle) - from > ROW_PIECE_CYCLES * (ROWS_TO - ROWS_FROM))
          fail($sformatf("rows: %0d one-row backdrop pieces took %0d cycles, limit %0d", ROWS_TO - ROWS_FROM,
                         longint'(cycle) - from, ROW_PIECE_CYCLES * (ROWS_TO - ROWS_FROM)));
        $display("rows: %0d one-row backdrop pieces accepted in %0d cycles", ROWS_TO - ROWS_FROM,
                 longint'(cycle) - from);
      end
    join

    // Handoff, with the last write of each group in another bank and resolve idle
    start_log();
    tile_base = tiles_received;
    run_case_held("drain", drain_holds, 6000);
    logging = 0;
    keep_data_writes();
    for (int t = 0; t < case_tiles; t++) begin
      beat = first_beat_cycle[first_beat_cycle.size() - case_tiles + t];
      written = -1;
      foreach (log_cycle[i])
        if (longint'(log_cycle[i]) < beat)
          written = longint'(log_cycle[i]);
      if (written < 0)
        fail($sformatf("drain: no accumulator write before tile %0d", t));
      else if (beat - written != HANDOFF_CYCLES)
        fail($sformatf("drain: tile %0d began %0d cycles after its last accumulator write, expected %0d", t,
                       beat - written, HANDOFF_CYCLES));
      else
        $display("drain: tile %0d began %0d cycles after its last accumulator write", t, beat - written);
    end
    if (tiles_received - tile_base != case_tiles)
      fail($sformatf("drain: %0d tiles received, expected %0d", tiles_received - tile_base, case_tiles));
  endtask

  // Counter reads during traffic
  bit polling = 0;

  task automatic poll_segments();
    logic [31:0] value;
    longint unsigned floor_count;
    while (polling) begin
      floor_count = segments_accepted;
      master.read(SEGMENTS, value);
      if (value > segments_accepted || longint'(value) + 8 < longint'(floor_count))
        fail($sformatf("SEGMENTS reads %0d with %0d to %0d segments accepted", value, floor_count,
                       segments_accepted));
    end
  endtask

  // Coverage and AXI ready patterns
  task automatic test_ready();
    longint unsigned checked;
    watchdog_cycles = 60000;
    axi_ready_mode = 1;
    bring_up(16, 8);
    source_noise = 1;
    polling = 1;
    fork
      poll_segments();
    join_none

    ready_mode = 1;
    run_case("traffic", 12000);
    ready_mode = 2;
    run_case("traffic", 12000);
    ready_mode = 0;
    checked = tile_cycles_checked;
    run_case("traffic", 12000);
    if (tile_cycles_checked - checked != case_tiles)
      fail($sformatf("%0d of %0d tiles checked for 512 cycles", tile_cycles_checked - checked, case_tiles));

    // Long output stall
    ready_mode = 3;
    enqueue_case();
    wait_cycles(3000);
    ready_mode = 1;
    wait_drained(12000);

    // TILES counts a tile once its last beat is taken
    ready_mode = 4;
    enqueue_case();
    while (beat_in_tile != BEATS - 1)
      @(posedge clk);
    wait_cycles(20);
    expect_register(TILES, 32'hFFFFFFFF, 32'(tiles_received), "TILES with the last beat of a tile held back");
    ready_mode = 0;
    wait_cycles(20);
    expect_register(TILES, 32'hFFFFFFFF, 32'(tiles_received), "TILES after the last beat of a tile");
    wait_drained(12000);
    polling = 0;
    axi_ready_mode = 0;
    wait_cycles(40);
  endtask

  // Registers and AXI
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] counters [3];
    logic [7:0] unmapped [5] = '{8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC};
    int same_edge;
    int group_end;
    longint unsigned tile_base;
    int position;
    longint unsigned base;
    bit done;
    watchdog_cycles = 60000;
    axi_ready_mode = 1;
    start(16, 8);
    read_config();

    // Reset values
    expect_register(CONTROL, 32'h3, 32'h0, "CONTROL reset value");
    expect_register(STATUS, TAG_ERROR | GROUP_OPEN, 32'h0, "STATUS reset value");
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND read");
    expect_counters(0, 0, 0, "counters after reset");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'hFFFFFFFF, 32'h0, "unmapped address");
    wait_init_done(2000);

    // Byte strobes and ignored address bits
    master.write(CONTROL, 32'hFFFFFFFF, 4'b0000);
    expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after a write without strobes");
    master.write(CONTROL, 32'hFFFFFFFF, 4'b1110);
    expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after a write without byte 0");
    master.write(8'h03, 32'h2, 4'b0001);
    expect_register(CONTROL, 32'h3, 32'h2, "CONTROL written at offset 3");
    expect_register(8'h02, 32'h3, 32'h2, "CONTROL read at offset 2");
    foreach (unmapped[i])
      master.write(unmapped[i], 32'hFFFFFFFF);
    expect_register(CONTROL, 32'h3, 32'h2, "CONTROL after writes outside the map");
    expect_register(STATUS, TAG_ERROR, 32'h0, "STATUS after writes outside the map");
    expect_counters(0, 0, 0, "counters after writes outside the map");
    master.write(CONTROL, 32'h0);

    // ENABLE and group boundaries
    load_case("traffic");
    enqueue_beats();
    group_end = 0;
    while (!last_of(case_words[group_end]))
      group_end++;
    forbid_group_start = 1;
    enqueue_words(0, 2);
    wait_cycles(200);
    if (segments_accepted != 0)
      fail("segments taken while ENABLE is clear");
    forbid_group_start = 0;
    master.write_lead(CONTROL, ENABLE, 4'hF, 2, done);
    wait_accepted(3, 1000);
    wait_cycles(30);
    expect_register(STATUS, GROUP_OPEN, GROUP_OPEN, "GROUP_OPEN inside a group");
    master.write_lead(CONTROL, 32'h0, 4'hF, -2, done);
    wait_cycles(8);
    forbid_group_start = 1;
    enqueue_words(3, case_segments - 1);
    wait_cycles(300);
    if (segments_accepted != longint'(group_end + 1))
      fail($sformatf("%0d segments accepted after ENABLE was cleared inside a group of %0d", segments_accepted,
                     group_end + 1));
    expect_register(STATUS, GROUP_OPEN, 32'h0, "GROUP_OPEN after the group");
    forbid_group_start = 0;
    master.write(CONTROL, ENABLE);
    wait_drained(10000);
    wait_cycles(16);
    expect_counters(case_segments, case_tiles, case_contributions, "counters after traffic");

    // Write and read in one cycle
    same_edge = 0;
    for (int i = 0; i < 8; i++) begin
      axi_ready_mode = i % 2;
      master.read(CONTROL, old_value);
      new_value = old_value ^ IRQ_ENABLE;
      fork
        master.write(CONTROL, new_value);
        master.read(CONTROL, value);
      join
      if (axi_read_edge == axi_write_edge) begin
        same_edge++;
        if (value[1:0] !== old_value[1:0])
          fail($sformatf("read taken with a write returned %0h, the old value is %0h", value[1:0], old_value[1:0]));
      end
      else if (axi_read_edge < axi_write_edge && value[1:0] !== old_value[1:0])
        fail("read taken before a write did not return the old value");
      else if (axi_read_edge > axi_write_edge + 1 && value[1:0] !== new_value[1:0])
        fail("read taken after a write did not return the new value");
    end
    if (same_edge == 0)
      fail("a write and a read offered together were never taken at one edge");

    // Requests behind a pending response
    for (int i = 0; i < 4; i++) begin
      axi_ready_mode = 1;
      master.write_pair(CONTROL, ENABLE, CONTROL, ENABLE | IRQ_ENABLE);
      master.read_pair(CONFIG, CONTROL, old_value, value);
      if (old_value[3:0] != walkers[3:0] || value[1:0] != 2'b11)
        fail($sformatf("reads in a row returned %08h and %08h", old_value, value));
      master.write_pair(CONTROL, IRQ_ENABLE, 8'h40, 32'h1);
      expect_register(CONTROL, 32'h3, IRQ_ENABLE, "CONTROL after two writes in a row");
    end
    master.write(CONTROL, ENABLE | IRQ_ENABLE);

    // Tag changes on even and odd clk cycles
    // The block is left empty before each change, so the error follows it by a fixed latency.
    load_case("tag");
    master.write(STATUS, TAG_ERROR);
    enqueue_beats();
    base = segments_accepted;
    tile_base = tiles_received;
    position = 0;
    foreach (tag_change[k]) begin
      enqueue_words(position, tag_change[k] - 1);
      wait_accepted(base + longint'(tag_change[k]), 1000);
      wait_tiles(tile_base + longint'(tiles_before(tag_change[k])), 3000);
      wait_cycles(40);
      expect_register(STATUS, TAG_ERROR, 32'h0, "TAG_ERROR before a tag change");
      if (irq !== 1'b0)
        fail("irq high before a tag change");
      source_parity = k % 2;
      enqueue_words(tag_change[k], tag_change[k]);
      wait_accepted(base + longint'(tag_change[k]) + 1, 1000);
      if (last_accept_cycle % 2 != k % 2)
        fail("tag change not taken on the intended cycle");
      source_parity = -1;
      wait_cycles(40);
      expect_register(STATUS, TAG_ERROR, TAG_ERROR, $sformatf("TAG_ERROR after a tag change on cycle parity %0d", k % 2));
      if (irq !== 1'b1)
        fail("irq low after a tag change with IRQ_ENABLE set");
      master.write(CONTROL, ENABLE);
      wait_cycles(4);
      if (irq !== 1'b0)
        fail("irq high with IRQ_ENABLE clear");
      master.write(CONTROL, ENABLE | IRQ_ENABLE);
      wait_cycles(4);
      if (irq !== 1'b1)
        fail("irq low with TAG_ERROR and IRQ_ENABLE set");
      master.write(STATUS, TAG_ERROR, 4'b1110);
      master.write(STATUS, 32'h0);
      wait_cycles(16);
      expect_register(STATUS, TAG_ERROR, TAG_ERROR, "TAG_ERROR after writes that do not clear it");
      master.write(STATUS, TAG_ERROR);
      wait_cycles(16);
      expect_register(STATUS, TAG_ERROR, 32'h0, "TAG_ERROR after write 1 to clear");
      if (irq !== 1'b0)
        fail("irq high after TAG_ERROR was cleared");
      position = tag_change[k] + 1;
    end
    enqueue_words(position, case_segments - 1);
    wait_drained(10000);
    master.write(CONTROL, ENABLE);

    // CLEAR_COUNTERS
    wait_cycles(16);
    read_counters(counters[0], counters[1], counters[2]);
    master.write(COMMAND, 32'h1, 4'b0000);
    master.write(COMMAND, 32'h0);
    wait_cycles(32);
    expect_counters(counters[0], counters[1], counters[2], "counters after commands that do not clear");
    master.write(COMMAND, 32'h1);
    wait_cycles(32);
    expect_counters(0, 0, 0, "counters after CLEAR_COUNTERS");
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND read");
    run_case("first", 3000);
    expect_counters(case_segments, case_tiles, case_contributions, "counters counting again after CLEAR_COUNTERS");

    // Accesses during core reset
    axi_ready_mode = 0;
    core_reset_low(5.0);
    wait_cycles(8);
    expect_register(STATUS, INIT_DONE, 32'h0, "INIT_DONE during core reset");
    expect_counters(0, 0, 0, "counters during core reset");
    master.write(CONTROL, ENABLE | IRQ_ENABLE);
    master.write(COMMAND, 32'h1);
    master.write(STATUS, TAG_ERROR);
    wait_cycles(4);
    rst_n = 1'b1;
    expect_register(CONTROL, 32'h3, ENABLE | IRQ_ENABLE, "CONTROL written during core reset");
    wait_init_done(2000);
    expect_counters(0, 0, 0, "counters after core reset");
    run_case("first", 3000);
    expect_counters(case_segments, case_tiles, case_contributions, "counters after a command during reset");
  endtask

  // Resets in mid-traffic
  realtime phases[6] = '{0.5, 6.0, 11.7, 12.5, 18.0, 23.7};

  task automatic replay_after_core_reset(input string what);
    enqueue_case();
    wait_drained(12000);
    wait_cycles(16);
    expect_counters(case_segments, case_tiles, case_contributions, what);
  endtask

  // aresetn alone: the open group ends, and no group starts until ENABLE is written again
  task automatic axi_reset_in_traffic(input realtime phase, input int length, input realtime delay_ns);
    fork
      axi_reset(phase, length, 0.0);
      begin
        @(negedge aresetn);
        #(8.0 * period_ns);
        forbid_group_start = 1;
      end
    join
    wait_cycles(2);
    expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after aresetn");
    if (irq !== 1'b0)
      fail("irq high after aresetn");
    #(delay_ns);
    forbid_group_start = 0;
    master.write(CONTROL, ENABLE);
  endtask

  task automatic test_reset();
    logic [31:0] earlier [3];
    logic [31:0] value;
    logic [31:0] old_value;
    realtime offsets[4] = '{3.0, 27.0, 51.0, 75.0};
    bit done;
    watchdog_cycles = 150000;
    bring_up(16, 8);
    source_noise = 1;
    load_case("traffic");

    // rst_n at beat 200 of a tile
    enqueue_case();
    while (!(tiles_received == 0 && beat_in_tile == 200))
      @(posedge clk);
    #(drive_delay * 2.0);
    rst_n = 1'b0;
    segment_queue.delete();
    beat_queue.delete();
    #(10.0 * period_ns);
    rst_n = 1'b1;
    replay_after_core_reset("counters after rst_n at beat 200");

    // rst_n just after a last is accepted
    enqueue_case();
    wait_accepted(2, 1000);
    while (!last_accepted_was_last)
      @(posedge clk);
    #(drive_delay * 2.0);
    rst_n = 1'b0;
    segment_queue.delete();
    beat_queue.delete();
    #(10.0 * period_ns);
    rst_n = 1'b1;
    replay_after_core_reset("counters after rst_n following a last");

    // rst_n alone in mid-traffic at every phase
    foreach (phases[i]) begin
      enqueue_case();
      wait_cycles(100 + 300 * i);
      core_reset(phases[i], 8 + i, phases[(i + 3) % 6]);
      replay_after_core_reset($sformatf("counters after rst_n at phase %0.1f ns", phases[i]));
    end

    // aresetn alone in mid-traffic at every phase
    foreach (phases[i]) begin
      read_counters(earlier[0], earlier[1], earlier[2]);
      enqueue_case();
      wait_cycles(100 + 300 * i);
      axi_reset_in_traffic(phases[i], 4 + i, 20.0 * period_ns);
      wait_drained(12000);
      wait_cycles(16);
      expect_counters(earlier[0] + case_segments, earlier[1] + case_tiles, earlier[2] + case_contributions,
                      $sformatf("counters after aresetn at phase %0.1f ns", phases[i]));
    end

    // rst_n during a counter read: the old value or the reset value
    foreach (offsets[i]) begin
      master.read(CONTRIBUTIONS, old_value);
      fork
        master.read(CONTRIBUTIONS, value);
        begin
          @(posedge aclk);
          #(offsets[i]);
          rst_n = 1'b0;
          segment_queue.delete();
          beat_queue.delete();
        end
      join
      if (value !== old_value && value !== 32'h0)
        fail($sformatf("CONTRIBUTIONS read during rst_n returned %08h, neither %08h nor 0", value, old_value));
      wait_cycles(8);
      rst_n = 1'b1;
      replay_after_core_reset("counters after rst_n during a counter read");
    end

    // aresetn during a counter read: the read is lost and the counter kept
    foreach (offsets[i]) begin
      master.read(CONTRIBUTIONS, old_value);
      fork
        master.read_done(CONTRIBUTIONS, value, done);
        axi_reset(offsets[i], 4, 0.0);
      join
      if (done && value !== old_value)
        fail($sformatf("CONTRIBUTIONS read during aresetn returned %08h, expected %08h", value, old_value));
      expect_register(CONTRIBUTIONS, 32'hFFFFFFFF, old_value, "CONTRIBUTIONS after aresetn");
      master.write(CONTROL, ENABLE);
    end

    // rst_n while ENABLE is being set
    foreach (offsets[i]) begin
      master.write(CONTROL, 32'h0);
      fork
        master.write(CONTROL, ENABLE);
        begin
          @(posedge aclk);
          #(offsets[i]);
          rst_n = 1'b0;
          segment_queue.delete();
          beat_queue.delete();
          #(8.0 * period_ns);
          rst_n = 1'b1;
        end
      join
      expect_register(CONTROL, 32'h3, ENABLE, "CONTROL after rst_n during its write");
      replay_after_core_reset("counters after rst_n during an enable change");
    end

    // aresetn while ENABLE is being cleared in mid-traffic
    foreach (offsets[i]) begin
      read_counters(earlier[0], earlier[1], earlier[2]);
      enqueue_case();
      wait_cycles(200 + 100 * i);
      fork
        master.write(CONTROL, 32'h0);
        axi_reset_in_traffic(offsets[i], 4, 10.0 * period_ns);
      join
      wait_drained(12000);
      wait_cycles(16);
      expect_counters(earlier[0] + case_segments, earlier[1] + case_tiles, earlier[2] + case_contributions,
                      "counters after aresetn during an enable change");
    end
  endtask

  // Minimum-length resets
  longint first_segment_delay = 0;
  longint first_read_delay = 0;

  task automatic expect_first_segment(input longint release_cycle, input string what);
    longint accepted;
    wait_drained(4000);
    accepted = first_accept_cycle;
    first_segment_delay = accepted - release_cycle;
    if (accepted - release_cycle < CLEAR_MIN || accepted - release_cycle > CLEAR_MAX)
      fail($sformatf("%s: segment offered at the release accepted after %0d cycles", what, accepted - release_cycle));
    wait_cycles(16);
    expect_counters(case_segments, case_tiles, case_contributions, what);
  endtask

  // First access after a reset
  task automatic first_read(input logic [7:0] address, output logic [31:0] value);
    longint unsigned released;
    released = acycle;
    master.read(address, value);
    first_read_delay = longint'(axi_read_edge - released);
    if (axi_read_edge - released > 4)
      fail($sformatf("read offered in the first cycle after a reset taken %0d aclk edges after the release", axi_read_edge - released));
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] counters [3];
    longint release_cycle;
    longint unsigned base;
    longint unsigned tile_base;
    longint segment_delay;
    longint read_delay;
    bit done;
    watchdog_cycles = 80000;
    source_noise = 1;

    // Both resets from a random start
    load_case("first");
    #(0.5);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(8.0 * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    release_cycle = longint'(cycle) + 1;
    enqueue_case();
    first_read(CONTROL, value);
    if (value[1:0] !== 2'b00)
      fail("CONTROL not cleared by aresetn");
    if (macro_count != MACROS)
      fail($sformatf("%0d SRAM models in the design, expected %0d", macro_count, MACROS));
    read_config();
    master.write(CONTROL, ENABLE);
    expect_first_segment(release_cycle, "both resets at minimum length");

    // rst_n alone, both clk phases
    for (int i = 0; i < 2; i++) begin
      core_reset(0.5 + 12.0 * i, 8, 0.0);
      release_cycle = longint'(cycle) + 1;
      enqueue_case();
      first_read(STATUS, value);
      expect_first_segment(release_cycle, "rst_n alone at minimum length");
    end

    // aresetn alone
    for (int i = 0; i < 2; i++) begin
      axi_reset(0.5 + 12.0 * i, 4, 0.0);
      first_read(CONTROL, value);
      if (value[1:0] !== 2'b00)
        fail("CONTROL not cleared by aresetn alone");
      master.write(CONTROL, ENABLE);
      run_case("first", 3000);
    end

    // Both, released in either order
    for (int i = 0; i < 3; i++) begin
      fork
        core_reset(0.5, 8, i == 1 ? 2.0 * period_ns : 0.0);
        axi_reset(0.5, 4, i == 2 ? 2.0 * period_ns : 0.0);
      join
      release_cycle = longint'(cycle) + 1;
      enqueue_case();
      first_read(CONTROL, value);
      if (i == 0)
        read_delay = first_read_delay;
      master.write(CONTROL, ENABLE);
      expect_first_segment(release_cycle - (i == 2 ? 2 : 0), "both resets together");
      if (i == 0)
        segment_delay = first_segment_delay;
    end

    // rst_n across a command crossing
    for (int k = 0; k < 8; k++) begin
      fork
        master.write(COMMAND, 32'h1);
        core_reset(3.0 + k * period_ns, 8, 0.0);
      join
      release_cycle = longint'(cycle) + 1;
      enqueue_case();
      expect_first_segment(release_cycle, $sformatf("rst_n %0d cycles into CLEAR_COUNTERS", k));
    end

    // aresetn across a command crossing
    for (int k = 0; k < 8; k++) begin
      logic [31:0] later [3];
      read_counters(counters[0], counters[1], counters[2]);
      fork
        master.write_lead(COMMAND, 32'h1, 4'hF, 0, done);
        axi_reset(3.0 + k * period_ns, 4, 0.0);
      join
      first_read(SEGMENTS, value);
      wait_cycles(16);
      read_counters(later[0], later[1], later[2]);
      if (!((later[0] == 0 && later[1] == 0 && later[2] == 0)
            || (later[0] == counters[0] && later[1] == counters[1] && later[2] == counters[2])))
        fail($sformatf("aresetn %0d cycles into CLEAR_COUNTERS took %0d, %0d, %0d to %0d, %0d, %0d", k,
                       counters[0], counters[1], counters[2], later[0], later[1], later[2]));
      master.write(CONTROL, ENABLE);
      run_case("first", 3000);
    end

    // Both across a command crossing
    for (int k = 0; k < 4; k++) begin
      fork
        master.write_lead(COMMAND, 32'h1, 4'hF, 0, done);
        core_reset(3.0 + 2 * k * period_ns, 8, 0.0);
        axi_reset(3.0 + 2 * k * period_ns, 4, 0.0);
      join
      release_cycle = longint'(cycle) + 1;
      enqueue_case();
      first_read(STATUS, value);
      master.write(CONTROL, ENABLE);
      expect_first_segment(release_cycle, $sformatf("both resets %0d cycles into CLEAR_COUNTERS", 2 * k));
    end

    // aresetn across a tag error crossing
    load_case("tag");
    for (int k = 0; k < 8; k++) begin
      int change;
      change = tag_change[k % 2];
      if (k % 2 == 0) begin
        master.write(STATUS, TAG_ERROR);
        enqueue_beats();
        base = segments_accepted;
        tile_base = tiles_received;
        enqueue_words(0, change);
      end
      else begin
        enqueue_words(tag_change[0] + 1, change - 1);
        wait_tiles(tile_base + longint'(tiles_before(change)), 3000);
        enqueue_words(change, change);
      end
      wait_accepted(base + longint'(change) + 1, 2000);
      #(k * period_ns);
      axi_reset(3.0, 4, 0.0);
      first_read(STATUS, value);
      wait_cycles(40);
      expect_register(STATUS, TAG_ERROR, TAG_ERROR, $sformatf("TAG_ERROR after aresetn %0d cycles after a tag change", k));
      if (irq !== 1'b0)
        fail("irq high after aresetn");
      master.write(STATUS, TAG_ERROR);
      master.write(CONTROL, ENABLE);
      if (k % 2 == 1) begin
        enqueue_words(change + 1, case_segments - 1);
        wait_drained(8000);
      end
    end

    // rst_n across a tag error crossing
    for (int k = 0; k < 8; k++) begin
      enqueue_case();
      wait_accepted(longint'(tag_change[0]) + 1, 2000);
      #(k * period_ns);
      core_reset(3.0, 8, 0.0);
      wait_init_done(2000);
      expect_register(STATUS, TAG_ERROR, 32'h0, $sformatf("TAG_ERROR after rst_n %0d cycles after a tag change", k));
    end

    // Both resets in test mode
    load_case("first");
    test_mode = 1'b1;
    fork
      core_reset(0.5, 8, 0.0);
      axi_reset(0.5, 4, 0.0);
    join
    release_cycle = longint'(cycle) + 1;
    enqueue_case();
    first_read(CONTROL, value);
    master.write(CONTROL, ENABLE);
    expect_first_segment(release_cycle, "both resets in test mode");
    test_mode = 1'b0;

    // Without the two synchronizer stages, both domains leave reset two of their cycles earlier. The read is
    // offered only in the cycle after the release, so it can show one of those cycles, not both.
    if (first_segment_delay != segment_delay - 2)
      fail($sformatf("segment taken %0d cycles after the release in test mode, %0d in functional mode",
                     first_segment_delay, segment_delay));
    if (first_read_delay >= read_delay)
      fail($sformatf("read taken %0d aclk edges after the release in test mode, %0d in functional mode",
                     first_read_delay, read_delay));
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, clk period %0.2f ns", test, period_ns);
    case (test)
      "workload": test_workload();
      "directed": test_directed();
      "rate": test_rate();
      "ready": test_ready();
      "axi": test_axi();
      "reset": test_reset();
      "reset_min": test_reset_min();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(4);
    if (axi_writes_open != 0 || axi_reads_open != 0)
      fail($sformatf("%0d writes and %0d reads without a response", axi_writes_open, axi_reads_open));
    $display("%0d cycles, %0d beats, %0d AXI responses, %0d same-address SRAM read and write pairs", cycle,
             beats_received, axi_responses, same_address_collisions);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
