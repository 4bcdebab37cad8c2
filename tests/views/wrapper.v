// Integration trial of the hand-off views: the rasterizer as a macro between a few flops of its neighbours
module rasterizer_wrapper (
  input  wire        clk,
  input  wire        aclk,
  input  wire        segment_valid_in,
  input  wire        coverage_ready_in,
  output wire        coverage_valid_out,
  output wire        segment_ready_out
);

  wire        segment_ready;
  wire        coverage_valid;
  wire [31:0] coverage_data;
  wire        segment_valid;

  sky130_fd_sc_hd__dfxtp_1 segment_valid_reg (.CLK(clk), .D(segment_valid_in), .Q(segment_valid));
  sky130_fd_sc_hd__dfxtp_1 coverage_valid_reg (.CLK(clk), .D(coverage_valid), .Q(coverage_valid_out));

  rasterizer u_rasterizer (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .seg_valid(segment_valid),
    .seg_ready(segment_ready),
    .seg_data(128'b0),
    .cov_valid(coverage_valid),
    .cov_ready(coverage_ready_in),
    .cov_data(coverage_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(8'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bready(1'b1),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(8'b0),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0)
  );

  assign segment_ready_out = segment_ready;

endmodule
