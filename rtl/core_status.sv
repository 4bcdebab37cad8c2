// Core event counters, the sticky tag error and the core side of the clear
// handshakes. Events are registered once before they are counted. A clear
// request from the AXI side acts in the cycle it is first seen and is
// acknowledged until the request falls, so each request acts exactly once.
module core_status (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        segment_accepted,
  input  logic [2:0]  contributions,
  input  logic        tile_done,
  input  logic        tag_error_event,

  input  logic        status_clear_req,
  output logic        status_clear_ack,
  input  logic        counter_clear_req,
  output logic        counter_clear_ack,

  output logic        tag_error,
  output logic [31:0] segment_count,
  output logic [31:0] tile_count,
  output logic [31:0] contribution_count
);

  logic       segment_event;
  logic [2:0] contribution_event;
  logic       tile_event;
  logic       status_clear;
  logic       counter_clear;

  // Event registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      segment_event      <= 1'b0;
      contribution_event <= 3'd0;
      tile_event         <= 1'b0;
    end else begin
      segment_event      <= segment_accepted;
      contribution_event <= contributions;
      tile_event         <= tile_done;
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
      contribution_count <= contribution_count + 32'(contribution_event);
    end
  end

endmodule
