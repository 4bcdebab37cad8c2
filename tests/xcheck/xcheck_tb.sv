`timescale 1ns/1ps
// Four-state check of a rasterizer netlist: no control output unknown after reset
module xcheck_tb;

  localparam realtime CLK_HALF = 6.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CYCLES = 700;

  // The handshake outputs are cleared asynchronously and are checked from the
  // first edge on. irq is reset synchronously, so it is known only after the
  // first aclk edge.
  localparam int IRQ_FIRST_EDGE = 2;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         seg_ready;
  logic         cov_valid;
  logic [31:0]  cov_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  rasterizer dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .seg_valid     (1'b0),
    .seg_ready     (seg_ready),
    .seg_data      (128'd0),
    .cov_valid     (cov_valid),
    .cov_ready     (1'b0),
    .cov_data      (cov_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Both clocks change in one process, so their common rising edges fall in
  // the same delta cycle and no flop sees one edge before the other.
  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Resets from time 0 for their minimum lengths
  initial begin
    #(2 * CLK_HALF * CORE_RESET_CYCLES);
    rst_n = 1'b1;
  end

  initial begin
    #(4 * CLK_HALF * AXI_RESET_CYCLES);
    aresetn = 1'b1;
  end

  // Control outputs at every clk edge
  int edges = 0;
  int failures = 0;

  // Outputs are read before the flops of this edge update, as a receiver samples them
  task automatic check(string name, logic [1:0] value, bit pair = 1'b0);
    if ($isunknown(value)) begin
      if (pair) begin
        $display("XCHECK FAIL: %s is %b at %0.1f ns (clk edge %0d)", name, value, $realtime, edges);
      end else begin
        $display("XCHECK FAIL: %s is %b at %0.1f ns (clk edge %0d)", name, value[0], $realtime, edges);
      end
      failures++;
    end
  endtask

  always @(posedge clk) begin
    edges++;
    check("seg_ready", {1'b0, seg_ready});
    check("cov_valid", {1'b0, cov_valid});
    check("s_axi_awready", {1'b0, s_axi_awready});
    check("s_axi_wready", {1'b0, s_axi_wready});
    check("s_axi_bvalid", {1'b0, s_axi_bvalid});
    check("s_axi_bresp", s_axi_bresp, 1'b1);
    check("s_axi_arready", {1'b0, s_axi_arready});
    check("s_axi_rvalid", {1'b0, s_axi_rvalid});
    check("s_axi_rresp", s_axi_rresp, 1'b1);
    if (edges >= IRQ_FIRST_EDGE) begin
      check("irq", {1'b0, irq});
    end
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs", failures);
    end

    if (edges == CYCLES) begin
      $display("XCHECK PASS: control outputs known at clk edges 1 to %0d (irq from %0d), %0.1f ns",
               edges, IRQ_FIRST_EDGE, $realtime);
      $finish;
    end
  end

endmodule
