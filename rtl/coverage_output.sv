// Coverage port register with its skid buffer and the tile counter
module coverage_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        cov_valid,
  input  logic        cov_ready,
  output logic [31:0] cov_data,

  output logic        tile_done
);

  logic        load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [8:0]  beat_count;

  // cov_ready reaches the port register through this gate only, to keep the
  // input budget for the wire from the pin.
  assign load     = cov_ready || !cov_valid;
  assign in_ready = !skid_valid;

  // Port register
  // cov_valid alone is cleared by the raw reset, so the port stops at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
    end else if (!rst_sync_n) begin
      cov_valid <= 1'b0;
    end else if (load) begin
      cov_valid <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cov_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Tiles transferred
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_count <= 9'd0;
      tile_done  <= 1'b0;
    end else begin
      if (cov_valid && load) begin
        beat_count <= beat_count + 9'd1;
      end
      tile_done <= cov_valid && load && beat_count == 9'd511;
    end
  end

endmodule
