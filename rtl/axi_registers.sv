// AXI4-Lite slave and register map on aclk. A request is registered at the
// edge where its valid is first seen, the ready rises for one cycle, and the
// transfer acts at the next edge, so address and data go straight into flops.
// Status clears and commands reach the core as levels held until the core
// acknowledges them. Core values are sampled directly, since aclk is clk
// divided by two with aligned rising edges.
module axi_registers #(
  parameter int WALKERS = 4
) (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        arst_sync_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        enable,
  output logic        status_clear_req,
  input  logic        status_clear_ack,
  output logic        counter_clear_req,
  input  logic        counter_clear_ack,
  input  logic        tag_error,
  input  logic        init_done,
  input  logic        group_open,
  input  logic [31:0] segment_count,
  input  logic [31:0] tile_count,
  input  logic [31:0] contribution_count
);

  localparam logic [5:0] CONTROL       = 6'h00;
  localparam logic [5:0] STATUS        = 6'h01;
  localparam logic [5:0] COMMAND       = 6'h02;
  localparam logic [5:0] SEGMENTS      = 6'h03;
  localparam logic [5:0] TILES         = 6'h04;
  localparam logic [5:0] CONTRIBUTIONS = 6'h05;
  localparam logic [5:0] CONFIG        = 6'h06;

  localparam logic [3:0] WALKER_COUNT = 4'(WALKERS);

  logic       write_ready;
  logic       read_ready;
  logic       write_start;
  logic       write_taken;
  logic       read_start;
  logic       read_taken;
  logic       data_clock_enable;
  logic       data_clk;
  logic [5:0] write_index;
  logic [1:0] write_bits;
  logic       write_byte;
  logic [5:0] read_index;
  logic [31:0] read_value;
  logic       irq_enable;
  logic       status_clear_pending;
  logic       counter_clear_pending;
  logic       status_clear_start;
  logic       counter_clear_start;
  logic       control_write;
  logic       status_write;
  logic       command_write;

  assign write_start = s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
  assign write_taken = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_start  = s_axi_arvalid && !read_ready && !s_axi_rvalid;
  assign read_taken  = read_ready && s_axi_arvalid;

  // Handshake flops
  // These alone are cleared by the raw aresetn so that the port stops at once.
  // They are held low until the synchronized reset releases the rest.
  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (!arst_sync_n) begin
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= write_start;
      read_ready  <= read_start;

      if (write_taken) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_taken) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // Register bank clock gate
  assign data_clock_enable = write_start || write_taken || read_start || read_taken || !arst_sync_n;

  clock_gate u_data_gate (
    .clk         (aclk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Request capture
  always_ff @(posedge data_clk) begin
    if (!arst_sync_n) begin
      write_index <= 6'd0;
      write_bits  <= 2'b00;
      write_byte  <= 1'b0;
      read_index  <= 6'd0;
    end else begin
      if (write_start) begin
        write_index <= s_axi_awaddr[7:2];
        write_bits  <= s_axi_wdata[1:0];
        write_byte  <= s_axi_wstrb[0];
      end
      if (read_start) begin
        read_index <= s_axi_araddr[7:2];
      end
    end
  end

  // Register writes
  assign control_write = write_taken && write_byte && write_index == CONTROL;
  assign status_write  = write_taken && write_byte && write_index == STATUS && write_bits[0];
  assign command_write = write_taken && write_byte && write_index == COMMAND && write_bits[0];

  always_ff @(posedge data_clk) begin
    if (!arst_sync_n) begin
      enable     <= 1'b0;
      irq_enable <= 1'b0;
    end else if (control_write) begin
      enable     <= write_bits[0];
      irq_enable <= write_bits[1];
    end
  end

  // Read data
  always_comb begin
    case (read_index)
      CONTROL:       read_value = {30'd0, irq_enable, enable};
      STATUS:        read_value = {29'd0, group_open, init_done, tag_error};
      SEGMENTS:      read_value = segment_count;
      TILES:         read_value = tile_count;
      CONTRIBUTIONS: read_value = contribution_count;
      CONFIG:        read_value = {28'd0, WALKER_COUNT};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge data_clk) begin
    if (!arst_sync_n) begin
      s_axi_rdata <= 32'd0;
    end else if (read_taken) begin
      s_axi_rdata <= read_value;
    end
  end

  // Clear requests to the core
  // A write that arrives while a handshake is still closing waits as pending,
  // so the clear it asks for acts after the write and is never merged away.
  assign status_clear_start  = status_clear_pending && !status_clear_req && !status_clear_ack;
  assign counter_clear_start = counter_clear_pending && !counter_clear_req && !counter_clear_ack;

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      status_clear_pending  <= 1'b0;
      status_clear_req      <= 1'b0;
      counter_clear_pending <= 1'b0;
      counter_clear_req     <= 1'b0;
    end else begin
      if (status_write) begin
        status_clear_pending <= 1'b1;
      end else if (status_clear_start) begin
        status_clear_pending <= 1'b0;
      end

      if (status_clear_start) begin
        status_clear_req <= 1'b1;
      end else if (status_clear_ack) begin
        status_clear_req <= 1'b0;
      end

      if (command_write) begin
        counter_clear_pending <= 1'b1;
      end else if (counter_clear_start) begin
        counter_clear_pending <= 1'b0;
      end

      if (counter_clear_start) begin
        counter_clear_req <= 1'b1;
      end else if (counter_clear_ack) begin
        counter_clear_req <= 1'b0;
      end
    end
  end

  // Interrupt
  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      irq <= 1'b0;
    end else begin
      irq <= tag_error && irq_enable;
    end
  end

endmodule
