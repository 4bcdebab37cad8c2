// Segment port: port register, then a 4-entry FIFO to edge setup
//
// The port flops take seg_valid and seg_data with no logic in front, and
// seg_ready comes from a flop, so ready is decided a cycle ahead. It is raised
// only when the FIFO can hold the segment that might be in the port register,
// the one that might be taken at this edge and one more, which keeps full rate
// with four entries. While ENABLE is clear the port takes segments only to
// finish an open group, and then only every other cycle, because the last flag
// of a segment is seen one cycle after it is taken.
module segment_input
  import rasterizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         seg_valid,
  output logic         seg_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] seg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         enable,
  input  logic         init_done,

  output logic         out_valid,
  input  logic         out_ready,
  output segment_t     out_segment,

  output logic         segment_accepted,
  output logic         group_open
);

  localparam int DEPTH = 4;

  // Port register, loaded only at edges where seg_ready is high
  logic         port_clk;
  logic         port_valid;
  logic [113:0] port_data;
  logic         port_taken;
  logic         transfer;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (seg_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Bits 127:114 of the segment word are reserved
  always_ff @(posedge port_clk) begin
    port_valid <= seg_valid;
    port_data  <= seg_data[113:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= seg_ready;
    end
  end

  assign transfer         = port_valid && port_taken;
  assign segment_accepted = transfer;

  segment_t port_segment;

  always_comb begin
    port_segment.x0   = port_data[23:0];
    port_segment.y0   = port_data[47:24];
    port_segment.x1   = port_data[71:48];
    port_segment.y1   = port_data[95:72];
    port_segment.tag  = port_data[111:96];
    port_segment.rule = port_data[112];
    port_segment.last = port_data[113];
  end

  // FIFO
  segment_t         entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;

  assign pop = out_valid && out_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : storage
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (transfer && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    segment_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= port_segment;
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (transfer) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(transfer) - 3'(pop);
    end
  end

  assign out_valid   = count != 3'd0;
  assign out_segment = entries[read_pointer];

  // Group state at the port
  logic group_after_port;

  assign group_after_port = transfer ? !port_segment.last : group_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_open <= 1'b0;
    end else begin
      group_open <= group_after_port;
    end
  end

  // Ready for the next edge, counting no pops
  logic room;
  logic admit;

  assign room  = 3'(count + 3'(transfer) + 3'(seg_ready)) <= 3'(DEPTH - 1);
  assign admit = enable || (group_after_port && !seg_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ready <= 1'b0;
    end else begin
      seg_ready <= rst_sync_n && init_done && room && admit;
    end
  end

endmodule
