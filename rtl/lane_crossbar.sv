// Lane queues, bank arbitration and same-pixel merge. Each lane keeps up to
// eight contributions in slots ordered by an age matrix. Each cycle the lane
// heads claim their banks first: on each bank the head of the highest-priority
// lane wins, together with every head of the same pixel ahead of any other
// pixel. A lane whose head lost then offers its oldest entry in a bank that no
// head claimed, and the highest-priority offer of each such bank wins. Lane
// priority rotates every cycle, so a head always leaves within WALKERS cycles.
// The grant stage holds only the granted slot; its entry is read in the next
// cycle and summed per bank into the first of two transport stages.
module lane_crossbar
  import rasterizer_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  input  logic          [WALKERS-1:0] in_valid,
  output logic          [WALKERS-1:0] in_ready,
  input  contribution_t [WALKERS-1:0] in_contribution,

  output logic          [3:0]         request_valid,
  output bank_request_t [3:0]         request,

  output logic                        idle
);

  localparam int DEPTH = 8;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int POINTER_WIDTH = $clog2(WALKERS);

  // Age bit of slots s < t: set when s is older than t
  function automatic int pair_index(int s, int t);
    return s * DEPTH - s * (s + 1) / 2 + t - s - 1;
  endfunction

  function automatic logic slot_older(logic [PAIRS-1:0] age, int s, int t);
    if (s < t) begin
      return age[pair_index(s, t)];
    end
    return !age[pair_index(t, s)];
  endfunction

  function automatic logic [DEPTH-1:0] oldest(logic [DEPTH-1:0] candidates, logic [PAIRS-1:0] age);
    logic [DEPTH-1:0] result;
    for (int s = 0; s < DEPTH; s++) begin
      result[s] = candidates[s];
      for (int t = 0; t < DEPTH; t++) begin
        if (t != s) begin
          result[s] = result[s] && (!candidates[t] || slot_older(age, s, t));
        end
      end
    end
    return result;
  endfunction

  // Lane selection
  logic               lane_busy [WALKERS];
  logic               has_head [WALKERS];
  logic               has_alternate [WALKERS];
  logic [10:0]        head_pixel [WALKERS];
  logic [1:0]         alternate_bank [WALKERS];
  logic               head_conflict [WALKERS][WALKERS];
  logic               head_grant [WALKERS];
  logic               competing [WALKERS];
  logic               alternate_grant [WALKERS];
  logic [1:0]         taken_bank [WALKERS];
  logic [3:0]         claimed;

  // Rotating priority
  logic [POINTER_WIDTH-1:0] pointer;
  logic               higher [WALKERS][WALKERS];

  // Stages
  logic               stage_gated_clk;
  logic               stage_enable;
  logic               granted_valid [WALKERS];
  logic [1:0]         granted_bank [WALKERS];
  contribution_t      granted [WALKERS];
  logic [3:0]         merge_valid;
  logic [8:0]         merge_address [4];
  logic [17:0]        merge_area [4];
  logic [13:0]        merge_cover [4];
  logic [3:0]         near_valid;
  bank_request_t      near_request [4];
  logic               lanes_empty;
  logic               granted_empty;

  // Lane queues
  for (genvar i = 0; i < WALKERS; i++) begin : g_lane
    logic             lane_gated_clk;
    logic             lane_enable;
    logic [DEPTH-1:0] slot_valid;
    contribution_t [DEPTH-1:0] slot_entry;
    logic [PAIRS-1:0] slot_age;
    logic [DEPTH-1:0] free_slot;
    logic [DEPTH-1:0] enqueue;
    logic [DEPTH-1:0] head_select;
    logic [DEPTH-1:0] second_select;
    logic             has_second;
    logic [10:0]      second_pixel;
    logic [10:0]      head_entry_pixel;
    logic [DEPTH-1:0] alternate_candidates;
    logic [DEPTH-1:0] alternate_select;
    logic [DEPTH-1:0] take;
    logic [DEPTH-1:0] granted_slot;

    assign lane_busy[i] = |slot_valid;
    assign lane_enable  = !rst_sync_n || in_valid[i] || lane_busy[i];

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_gated_clk)
    );

    assign in_ready[i] = !(&slot_valid);

    // Lowest free slot
    always_comb begin
      free_slot = '0;
      for (int s = DEPTH - 1; s >= 0; s--) begin
        if (!slot_valid[s]) begin
          free_slot = DEPTH'(1) << s;
        end
      end
    end

    assign enqueue = (in_valid[i] && in_ready[i]) ? free_slot : '0;

    always_ff @(posedge lane_gated_clk) begin
      if (!rst_sync_n) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= (slot_valid & ~take) | enqueue;
      end
    end

    always_ff @(posedge lane_gated_clk) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (enqueue[s]) begin
          slot_entry[s] <= in_contribution[i];
        end
      end
    end

    // A new entry is younger than every other slot
    always_ff @(posedge lane_gated_clk) begin
      for (int s = 0; s < DEPTH; s++) begin
        for (int t = s + 1; t < DEPTH; t++) begin
          if (enqueue[s]) begin
            slot_age[pair_index(s, t)] <= 1'b0;
          end else if (enqueue[t]) begin
            slot_age[pair_index(s, t)] <= 1'b1;
          end
        end
      end
    end

    // Head
    // The head and its pixel are registered. The next head is the head itself
    // unless it leaves, then the second oldest entry, which is found from
    // flops, and in an empty lane the entry that arrives.
    assign has_head[i]   = |slot_valid;
    assign second_select = oldest(slot_valid & ~head_select, slot_age);
    assign has_second    = |(slot_valid & ~head_select);

    always_comb begin
      second_pixel = '0;
      for (int s = 0; s < DEPTH; s++) begin
        if (second_select[s]) begin
          second_pixel = second_pixel | {slot_entry[s].y, slot_entry[s].x};
        end
      end
    end

    always_ff @(posedge lane_gated_clk) begin
      if (!rst_sync_n) begin
        head_select <= '0;
      end else if (has_head[i] && !head_grant[i]) begin
        head_select <= head_select;
      end else if (has_head[i] && has_second) begin
        head_select <= second_select;
      end else begin
        head_select <= enqueue;
      end
    end

    always_ff @(posedge lane_gated_clk) begin
      if (has_head[i] && !head_grant[i]) begin
        head_entry_pixel <= head_entry_pixel;
      end else if (has_head[i] && has_second) begin
        head_entry_pixel <= second_pixel;
      end else begin
        head_entry_pixel <= {in_contribution[i].y, in_contribution[i].x};
      end
    end

    assign head_pixel[i] = head_entry_pixel;

    // Oldest entry in a bank that no head claimed
    always_comb begin
      for (int s = 0; s < DEPTH; s++) begin
        alternate_candidates[s] = slot_valid[s] && !claimed[slot_entry[s].x[1:0]];
      end
    end

    assign alternate_select = oldest(alternate_candidates, slot_age);
    assign has_alternate[i] = |alternate_candidates;

    always_comb begin
      alternate_bank[i] = '0;
      for (int s = 0; s < DEPTH; s++) begin
        if (alternate_select[s]) begin
          alternate_bank[i] = alternate_bank[i] | slot_entry[s].x[1:0];
        end
      end
    end

    // Dequeue
    always_comb begin
      if (head_grant[i]) begin
        take          = head_select;
        taken_bank[i] = head_pixel[i][1:0];
      end else if (alternate_grant[i]) begin
        take          = alternate_select;
        taken_bank[i] = alternate_bank[i];
      end else begin
        take          = '0;
        taken_bank[i] = alternate_bank[i];
      end
    end

    always_ff @(posedge lane_gated_clk) begin
      granted_slot <= take;
    end

    // Granted entry
    // A slot freed at the grant edge is rewritten at the earliest at the next
    // edge, so its entry is still there for the merge cycle.
    always_comb begin
      granted[i] = '0;
      for (int s = 0; s < DEPTH; s++) begin
        if (granted_slot[s]) begin
          granted[i] = granted[i] | slot_entry[s];
        end
      end
    end
  end

  // Banks claimed by a head
  always_comb begin
    claimed = '0;
    for (int i = 0; i < WALKERS; i++) begin
      if (has_head[i]) begin
        claimed[head_pixel[i][1:0]] = 1'b1;
      end
    end
  end

  // Lane priority
  function automatic int rank(int lane, logic [POINTER_WIDTH-1:0] first);
    if (lane >= int'(first)) begin
      return lane - int'(first);
    end
    return lane + WALKERS - int'(first);
  endfunction

  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = 0; j < WALKERS; j++) begin
        higher[j][i] = rank(j, pointer) < rank(i, pointer);
      end
    end
  end

  // Head conflicts: the same bank with another pixel, whose low bits are the bank
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = 0; j < WALKERS; j++) begin
        if (j > i) begin
          head_conflict[i][j] = head_pixel[i][1:0] == head_pixel[j][1:0] && head_pixel[i][10:2] != head_pixel[j][10:2];
        end else if (j < i) begin
          head_conflict[i][j] = head_conflict[j][i];
        end else begin
          head_conflict[i][j] = 1'b0;
        end
      end
    end
  end

  // Grants
  // A head loses only to a higher head on its bank with another pixel, and an
  // alternate entry to any higher alternate entry on its bank.
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      head_grant[i] = has_head[i];
      for (int j = 0; j < WALKERS; j++) begin
        if (higher[j][i] && has_head[j] && head_conflict[i][j]) begin
          head_grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      competing[i] = has_alternate[i] && !head_grant[i];
    end
    for (int i = 0; i < WALKERS; i++) begin
      alternate_grant[i] = competing[i];
      for (int j = 0; j < WALKERS; j++) begin
        if (higher[j][i] && competing[j] && alternate_bank[j] == alternate_bank[i]) begin
          alternate_grant[i] = 1'b0;
        end
      end
    end
  end

  // Shared stages
  always_comb begin
    lanes_empty   = 1'b1;
    granted_empty = 1'b1;
    for (int i = 0; i < WALKERS; i++) begin
      lanes_empty   = lanes_empty && !lane_busy[i];
      granted_empty = granted_empty && !granted_valid[i];
    end
  end

  assign stage_enable = !rst_sync_n || !lanes_empty || !granted_empty || (|near_valid) || (|request_valid);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_gated_clk)
  );

  always_ff @(posedge stage_gated_clk) begin
    if (!rst_sync_n) begin
      pointer <= '0;
    end else if (int'(pointer) == WALKERS - 1) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // Grant stage
  always_ff @(posedge stage_gated_clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      if (!rst_sync_n) begin
        granted_valid[i] <= 1'b0;
      end else begin
        granted_valid[i] <= head_grant[i] || alternate_grant[i];
      end
    end
  end

  always_ff @(posedge stage_gated_clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      granted_bank[i] <= taken_bank[i];
    end
  end

  // Same-pixel merge
  // All granted entries of one bank share their pixel, so the address is an OR.
  for (genvar b = 0; b < 4; b++) begin : g_merge
    logic [WALKERS-1:0]       member;
    logic [WALKERS-1:0][17:0] area_rows;
    logic [WALKERS-1:0][13:0] cover_rows;
    logic [17:0]              area_sum;
    logic [17:0]              area_carry;
    logic [13:0]              cover_sum;
    logic [13:0]              cover_carry;

    always_comb begin
      merge_address[b] = '0;
      for (int i = 0; i < WALKERS; i++) begin
        member[i]     = granted_valid[i] && granted_bank[i] == 2'(b);
        area_rows[i]  = member[i] ? granted[i].area : '0;
        cover_rows[i] = member[i] ? granted[i].cover_value : '0;
        if (member[i]) begin
          merge_address[b] = merge_address[b] | {granted[i].y, granted[i].x[5:2]};
        end
      end
    end

    assign merge_valid[b] = |member;

    carry_save_tree #(
      .ROWS  (WALKERS),
      .WIDTH (18)
    ) u_area_tree (
      .rows  (area_rows),
      .sum   (area_sum),
      .carry (area_carry)
    );

    prefix_adder #(
      .WIDTH (18)
    ) u_area_adder (
      .a        (area_sum),
      .b        (area_carry),
      .carry_in (1'b0),
      .sum      (merge_area[b])
    );

    carry_save_tree #(
      .ROWS  (WALKERS),
      .WIDTH (14)
    ) u_cover_tree (
      .rows  (cover_rows),
      .sum   (cover_sum),
      .carry (cover_carry)
    );

    prefix_adder #(
      .WIDTH (14)
    ) u_cover_adder (
      .a        (cover_sum),
      .b        (cover_carry),
      .carry_in (1'b0),
      .sum      (merge_cover[b])
    );
  end

  // Transport stages
  always_ff @(posedge stage_gated_clk) begin
    if (!rst_sync_n) begin
      near_valid    <= '0;
      request_valid <= '0;
    end else begin
      near_valid    <= merge_valid;
      request_valid <= near_valid;
    end
  end

  always_ff @(posedge stage_gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      near_request[b] <= {merge_address[b], merge_area[b], merge_cover[b]};
      request[b]      <= near_request[b];
    end
  end

  assign idle = lanes_empty && granted_empty && !(|near_valid) && !(|request_valid);

endmodule
