// Core event counters, the sticky tag error and the core side of the clear
// handshakes. Events are registered once before they are counted, and the
// contributions of a cycle are the walker handshakes of that cycle. A clear
// request from the AXI side acts in the cycle it is first seen and is
// acknowledged until the request falls, so each request acts exactly once.
module core_status #(
  parameter int WALKERS = 4
) (
  input  logic               clk,
  input  logic               rst_sync_n,

  input  logic               segment_accepted,
  input  logic [WALKERS-1:0] contribution_valid,
  input  logic [WALKERS-1:0] contribution_ready,
  input  logic               tile_done,
  input  logic               tag_error_event,

  input  logic               status_clear_req,
  output logic               status_clear_ack,
  input  logic               counter_clear_req,
  output logic               counter_clear_ack,

  output logic               tag_error,
  output logic [31:0]        segment_count,
  output logic [31:0]        tile_count,
  output logic [31:0]        contribution_count
);

  logic               segment_event;
  logic [WALKERS-1:0] contribution_event;
  logic [2:0]         contribution_total;
  logic               tile_event;
  logic               status_clear;
  logic               counter_clear;

  // Event registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      segment_event      <= 1'b0;
      contribution_event <= '0;
      tile_event         <= 1'b0;
    end else begin
      segment_event      <= segment_accepted;
      contribution_event <= contribution_valid & contribution_ready;
      tile_event         <= tile_done;
    end
  end

  // Contributions of the cycle
  always_comb begin
    contribution_total = 3'd0;
    for (int w = 0; w < WALKERS; w++) begin
      contribution_total = contribution_total + 3'(contribution_event[w]);
    end
  end

  // Clear handshakes
  assign status_clear  = status_clear_req && !status_clear_ack;
  assign counter_clear = counter_clear_req && !counter_clear_ack;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_clear_ack  <= 1'b0;
      counter_clear_ack <= 1'b0;
    end else begin
      status_clear_ack  <= status_clear_req;
      counter_clear_ack <= counter_clear_req;
    end
  end

  // Sticky tag error
  // An error in the cycle of a clear is newer than the clear, so it stays set.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_error <= 1'b0;
    end else if (tag_error_event) begin
      tag_error <= 1'b1;
    end else if (status_clear) begin
      tag_error <= 1'b0;
    end
  end

  // Counters
  // A clear drops the events that were registered in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      segment_count      <= 32'd0;
      tile_count         <= 32'd0;
      contribution_count <= 32'd0;
    end else if (counter_clear) begin
      segment_count      <= 32'd0;
      tile_count         <= 32'd0;
      contribution_count <= 32'd0;
    end else begin
      segment_count      <= segment_count + 32'(segment_event);
      tile_count         <= tile_count + 32'(tile_event);
      contribution_count <= contribution_count + 32'(contribution_total);
    end
  end

endmodule
