`timescale 1ns/1ps
// Shared state of the rasterizer testbench
package rasterizer_tb_pkg;

  // Run control
  localparam int ERROR_LIMIT = 20;
  int unsigned errors = 0;
  realtime drive_delay = 1.0;
  longint unsigned cycle = 0;
  longint unsigned acycle = 0;

  // Segment source
  logic [127:0] segment_queue[$];
  int unsigned source_gap_percent = 0;
  bit source_noise = 0;
  int source_parity = -1;               // offer only for acceptance on this clk cycle parity
  bit forbid_group_start = 0;
  longint unsigned segments_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  bit last_accepted_was_last = 0;
  bit port_group_open = 0;

  // Compositor
  logic [31:0] beat_queue[$];
  int unsigned ready_mode = 0;          // cov_ready: 0 high, 1 random, 2 alternating, 3 low, 4 low before a tile's last beat
  longint unsigned tiles_received = 0;
  longint unsigned beats_received = 0;
  int unsigned beat_in_tile = 0;
  longint unsigned tile_cycles_checked = 0;
  longint unsigned first_beat_cycle[$];  // cycle of each tile's beat 0

  // AXI master
  int unsigned axi_ready_mode = 0;      // bready and rready: 0 high, 1 single-cycle pulses
  longint unsigned axi_write_edge = 0;
  longint unsigned axi_read_edge = 0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  longint unsigned axi_responses = 0;

  // SRAM models
  int unsigned macro_count = 0;
  longint unsigned zero_writes = 0;
  longint unsigned data_writes = 0;
  longint unsigned same_address_collisions = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void register_macro();
    macro_count++;
  endfunction

  function automatic void record_write(logic [31:0] data);
    if (data == 32'd0)
      zero_writes++;
    else
      data_writes++;
  endfunction

  // Segment word fields
  function automatic logic [15:0] tag_of(logic [127:0] word);
    return word[111:96];
  endfunction

  function automatic bit last_of(logic [127:0] word);
    return word[113];
  endfunction

endpackage
