`timescale 1ns/1ps
// Compositor model: takes coverage beats, counts 512 a tile and checks each against beat_queue
module coverage_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cov_valid,
  output logic        cov_ready,
  input  logic [31:0] cov_data
);
  import rasterizer_tb_pkg::*;

  localparam int BEATS = 512;

  bit armed = 0;
  bit held = 0;
  logic [31:0] held_data = '0;
  longint unsigned tile_start = 0;
  bit ready_throughout = 0;

  initial cov_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && cov_valid)
        fail("cov_valid high while rst_n is low");
      armed = 1;
      held = 0;
      beat_in_tile = 0;
      tiles_received = 0;
    end
    else begin
      // Valid and data hold while not taken
      if (held && !cov_valid)
        fail("cov_valid fell before the beat was taken");
      else if (held && cov_data !== held_data)
        fail("cov_data changed while the beat was not taken");
      if (beat_in_tile != 0 && !cov_ready)
        ready_throughout = 0;

      if (cov_valid && cov_ready) begin
        if (beat_in_tile == 0) begin
          tile_start = cycle;
          first_beat_cycle.push_back(cycle);
          ready_throughout = 1;
        end
        if (beat_queue.size() == 0)
          fail($sformatf("unexpected beat %0d of tile %0d: %08h", beat_in_tile, tiles_received, cov_data));
        else begin
          logic [31:0] expected;
          expected = beat_queue.pop_front();
          if (cov_data !== expected)
            fail($sformatf("tile %0d beat %0d (row %0d, columns %0d to %0d): got %08h, expected %08h",
                           tiles_received, beat_in_tile, beat_in_tile / 16, 4 * (beat_in_tile % 16),
                           4 * (beat_in_tile % 16) + 3, cov_data, expected));
        end
        beats_received++;
        beat_in_tile++;
        if (beat_in_tile == BEATS) begin
          if (ready_throughout) begin
            tile_cycles_checked++;
            if (cycle - tile_start != BEATS - 1)
              fail($sformatf("tile %0d took %0d cycles with cov_ready high", tiles_received,
                             cycle - tile_start + 1));
          end
          beat_in_tile = 0;
          tiles_received++;
        end
      end
      held = cov_valid && !cov_ready;
      held_data = cov_data;
    end

    // Ready for the next cycle
    #(drive_delay);
    case (ready_mode)
      0: cov_ready = 1'b1;
      1: cov_ready = 1'($urandom_range(0, 1));
      2: cov_ready = !cov_ready;
      3: cov_ready = 1'b0;
      default: cov_ready = beat_in_tile != BEATS - 1;
    endcase
  end

endmodule
