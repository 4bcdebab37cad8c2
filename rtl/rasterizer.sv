// Coverage rasterizer top level
module rasterizer
  import rasterizer_pkg::*;
#(
  parameter int WALKERS = 3
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [127:0] seg_data,

  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [31:0]  cov_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 4;

  // Four banks retire at most four contributions a cycle
  if (WALKERS < 3 || WALKERS > 4) begin : walker_count_check
    $error("WALKERS must lie between 3 and 4");
  end

  // Resets
  logic rst_sync_n;
  logic arst_sync_n;

  // Segment path
  logic     segment_valid;
  logic     segment_ready;
  segment_t segment;
  logic     setup_valid;
  logic     setup_ready;
  setup_t   setup;
  logic     enable;
  logic     init_done;
  logic     group_open;

  // Walkers
  logic          [WALKERS-1:0]      load_valid;
  logic          [WALKERS-1:0]      load_ready;
  setup_t                           load_record;
  logic          [WALKERS-1:0]      walker_busy;
  logic          [WALKERS-1:0]      walker_bank_valid;
  logic          [WALKERS-1:0][1:0] walker_bank;
  logic          [WALKERS-1:0]      contribution_valid;
  logic          [WALKERS-1:0]      contribution_ready;
  contribution_t [WALKERS-1:0]      contribution;

  // Backdrop
  logic        backdrop_update_valid;
  logic        backdrop_update_ready;
  logic        backdrop_update_buffer;
  logic [13:0] backdrop_update_ylo;
  logic [13:0] backdrop_update_yhi;
  logic        backdrop_update_negative;
  logic        backdrop_read_buffer;
  logic [4:0]  backdrop_read_row;
  logic [15:0] backdrop_read_value;
  logic        backdrop_clear_valid;
  logic        backdrop_clear_buffer;

  // Banks
  logic          [BANKS-1:0]       request_valid;
  bank_request_t [BANKS-1:0]       request;
  logic                            crossbar_idle;
  logic          [BANKS-1:0]       bank_busy;
  logic                            init_valid;
  logic          [8:0]             init_address;
  logic                            resolve_read_valid;
  logic                            resolve_read_buffer;
  logic          [8:0]             resolve_read_address;
  logic          [BANKS-1:0][31:0] resolve_read_data;

  // Group handoff
  logic accum_open;
  logic accum_buffer;
  logic group_done_valid;
  logic group_done_ready;
  logic group_done_rule;
  logic start_valid;
  logic start_ready;
  logic start_buffer;
  logic start_rule;
  logic finished;

  // Coverage path
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;

  // Status events
  logic        segment_accepted;
  logic        tile_done;
  logic        tag_error_event;
  logic        tag_error;
  logic        status_clear_req;
  logic        status_clear_ack;
  logic        counter_clear_req;
  logic        counter_clear_ack;
  logic [31:0] segment_count;
  logic [31:0] tile_count;
  logic [31:0] contribution_count;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk         (aclk),
    .rst_async_n (aresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (arst_sync_n)
  );

  // Segment input and setup
  segment_input u_segment_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .enable           (enable),
    .init_done        (init_done),
    .out_valid        (segment_valid),
    .out_ready        (segment_ready),
    .out_segment      (segment),
    .segment_accepted (segment_accepted),
    .group_open       (group_open)
  );

  edge_setup u_edge_setup (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (segment_valid),
    .in_ready   (segment_ready),
    .in_segment (segment),
    .out_valid  (setup_valid),
    .out_ready  (setup_ready),
    .out_setup  (setup),
    .tag_error  (tag_error_event)
  );

  // Dispatch and backdrop
  walker_dispatch #(
    .WALKERS (WALKERS)
  ) u_walker_dispatch (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (setup_valid),
    .in_ready          (setup_ready),
    .in_record         (setup),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_record       (load_record),
    .walker_busy       (walker_busy),
    .walker_bank_valid (walker_bank_valid),
    .walker_bank       (walker_bank),
    .accum_open        (accum_open),
    .accum_buffer      (accum_buffer),
    .group_done_valid  (group_done_valid),
    .group_done_ready  (group_done_ready),
    .group_done_rule   (group_done_rule),
    .update_valid      (backdrop_update_valid),
    .update_ready      (backdrop_update_ready),
    .update_buffer     (backdrop_update_buffer),
    .update_ylo        (backdrop_update_ylo),
    .update_yhi        (backdrop_update_yhi),
    .update_negative   (backdrop_update_negative)
  );

  backdrop_table u_backdrop_table (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .update_valid    (backdrop_update_valid),
    .update_ready    (backdrop_update_ready),
    .update_buffer   (backdrop_update_buffer),
    .update_ylo      (backdrop_update_ylo),
    .update_yhi      (backdrop_update_yhi),
    .update_negative (backdrop_update_negative),
    .read_buffer     (backdrop_read_buffer),
    .read_row        (backdrop_read_row),
    .read_value      (backdrop_read_value),
    .clear_valid     (backdrop_clear_valid),
    .clear_buffer    (backdrop_clear_buffer)
  );

  // Edge walkers
  for (genvar w = 0; w < WALKERS; w++) begin : walker
    edge_walker u_edge_walker (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .load_valid       (load_valid[w]),
      .load_ready       (load_ready[w]),
      .load_record      (load_record),
      .out_valid        (contribution_valid[w]),
      .out_ready        (contribution_ready[w]),
      .out_contribution (contribution[w]),
      .busy             (walker_busy[w]),
      .bank_valid       (walker_bank_valid[w]),
      .bank             (walker_bank[w])
    );
  end

  // Crossbar
  lane_crossbar #(
    .WALKERS (WALKERS)
  ) u_lane_crossbar (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (contribution_valid),
    .in_ready        (contribution_ready),
    .in_contribution (contribution),
    .request_valid   (request_valid),
    .request         (request),
    .idle            (crossbar_idle)
  );

  // Accumulator banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    accumulator_bank u_accumulator_bank (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .scan_en         (scan_en),
      .accum_buffer    (accum_buffer),
      .request_valid   (request_valid[b]),
      .request         (request[b]),
      .busy            (bank_busy[b]),
      .init_valid      (init_valid),
      .init_address    (init_address),
      .resolve_valid   (resolve_read_valid),
      .resolve_buffer  (resolve_read_buffer),
      .resolve_address (resolve_read_address),
      .resolve_data    (resolve_read_data[b])
    );
  end

  buffer_control u_buffer_control (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .init_valid       (init_valid),
    .init_address     (init_address),
    .init_done        (init_done),
    .accum_open       (accum_open),
    .accum_buffer     (accum_buffer),
    .group_done_valid (group_done_valid),
    .group_done_ready (group_done_ready),
    .group_done_rule  (group_done_rule),
    .crossbar_idle    (crossbar_idle),
    .bank_busy        (bank_busy),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_buffer     (start_buffer),
    .start_rule       (start_rule),
    .finished         (finished),
    .clear_valid      (backdrop_clear_valid),
    .clear_buffer     (backdrop_clear_buffer)
  );

  // Resolve and coverage output
  resolve u_resolve (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_buffer      (start_buffer),
    .start_rule        (start_rule),
    .finished          (finished),
    .bank_read_valid   (resolve_read_valid),
    .bank_read_buffer  (resolve_read_buffer),
    .bank_read_address (resolve_read_address),
    .bank_data         (resolve_read_data),
    .backdrop_buffer   (backdrop_read_buffer),
    .backdrop_row      (backdrop_read_row),
    .backdrop_value    (backdrop_read_value),
    .out_valid         (beat_valid),
    .out_ready         (beat_ready),
    .out_data          (beat_data)
  );

  coverage_output u_coverage_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .in_valid   (beat_valid),
    .in_ready   (beat_ready),
    .in_data    (beat_data),
    .cov_valid  (cov_valid),
    .cov_ready  (cov_ready),
    .cov_data   (cov_data),
    .tile_done  (tile_done)
  );

  // Control and status
  axi_registers #(
    .WALKERS (WALKERS)
  ) u_axi_registers (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .arst_sync_n        (arst_sync_n),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .enable             (enable),
    .status_clear_req   (status_clear_req),
    .status_clear_ack   (status_clear_ack),
    .counter_clear_req  (counter_clear_req),
    .counter_clear_ack  (counter_clear_ack),
    .tag_error          (tag_error),
    .init_done          (init_done),
    .group_open         (group_open),
    .segment_count      (segment_count),
    .tile_count         (tile_count),
    .contribution_count (contribution_count)
  );

  core_status #(
    .WALKERS (WALKERS)
  ) u_core_status (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .segment_accepted   (segment_accepted),
    .contribution_valid (contribution_valid),
    .contribution_ready (contribution_ready),
    .tile_done          (tile_done),
    .tag_error_event    (tag_error_event),
    .status_clear_req   (status_clear_req),
    .status_clear_ack   (status_clear_ack),
    .counter_clear_req  (counter_clear_req),
    .counter_clear_ack  (counter_clear_ack),
    .tag_error          (tag_error),
    .segment_count      (segment_count),
    .tile_count         (tile_count),
    .contribution_count (contribution_count)
  );

  // Scan chains are stitched into the netlist
  assign scan_out = 8'd0;

endmodule
