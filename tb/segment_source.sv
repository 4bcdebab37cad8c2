`timescale 1ns/1ps
// Path flattener model: offers the words of segment_queue on the segment port
module segment_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [127:0] seg_data
);
  import rasterizer_tb_pkg::*;

  bit offering = 0;
  bit armed = 0;

  initial begin
    seg_valid = 1'b0;
    seg_data = '0;
  end

  function automatic logic [127:0] noise_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic accept();
    logic [127:0] word;
    bit starts_group;
    word = segment_queue.pop_front();
    starts_group = !port_group_open;
    if (forbid_group_start && starts_group)
      fail($sformatf("segment %0d starts a group while ENABLE is clear", segments_accepted));
    segments_accepted++;
    if (first_accept_cycle < 0)
      first_accept_cycle = longint'(cycle);
    last_accept_cycle = longint'(cycle);
    port_group_open = !last_of(word);
    last_accepted_was_last = last_of(word);
  endtask

  always @(posedge clk) begin
    // Transfer at this edge
    if (!rst_n) begin
      if (armed && seg_ready)
        fail("seg_ready high while rst_n is low");
      armed = 1;
      offering = 0;
      segments_accepted = 0;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      port_group_open = 0;
    end
    else if (seg_valid && seg_ready) begin
      if (!offering)
        fail("segment port took a word that was never offered");
      else if (segment_queue.size() == 0 || seg_data[113:0] != segment_queue[0][113:0])
        fail("segment port took a word other than the one offered");
      else
        accept();
      offering = 0;
    end

    // Next offer
    #(drive_delay);
    if (!rst_n) begin
      // The flattener is reset too, so what it drives now must be ignored.
      offering = 0;
      seg_valid = $urandom_range(0, 1);
      seg_data = noise_word();
    end
    else if (!offering) begin
      if (segment_queue.size() != 0
          && $urandom_range(0, 99) >= source_gap_percent
          && (source_parity < 0 || (seg_ready && int'((cycle + 1) % 2) == source_parity))) begin
        offering = 1;
        seg_valid = 1'b1;
        seg_data = segment_queue[0];
        if (source_noise)
          seg_data[127:114] = 14'($urandom());
      end
      else begin
        seg_valid = 1'b0;
        if (source_noise)
          seg_data = noise_word();
      end
    end
  end

endmodule
