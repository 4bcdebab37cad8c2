// Walker dispatch. Set-up records of the current group enter an eight-entry
// window, and each cycle at most one walker piece leaves it for a walker whose
// next-segment register is free, first a piece whose first cell lies in a bank
// that no busy walker is using, otherwise the oldest. A record's backdrop
// piece goes into a one-entry update register for the open buffer's table, so
// a record with a backdrop piece waits while that register is still held.
// Once the group's last record is in, every piece has been walked and the
// table has taken and finished every update, the group is offered to buffer
// control, and records of the next group wait until it is taken.
module walker_dispatch
  import rasterizer_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  setup_t                  in_record,

  output logic [WALKERS-1:0]      load_valid,
  input  logic [WALKERS-1:0]      load_ready,
  output setup_t                  load_record,
  input  logic [WALKERS-1:0]      walker_busy,
  input  logic [WALKERS-1:0]      walker_bank_valid,
  input  logic [WALKERS-1:0][1:0] walker_bank,

  input  logic                    accum_open,
  input  logic                    accum_buffer,
  output logic                    group_done_valid,
  input  logic                    group_done_ready,
  output logic                    group_done_rule,

  output logic                    update_valid,
  input  logic                    update_ready,
  output logic                    update_buffer,
  output logic [13:0]             update_ylo,
  output logic [13:0]             update_yhi,
  output logic                    update_negative
);

  localparam int SLOTS = 8;

  // Walker piece as held in the window
  // AX and AY of a start point fit in 41 signed and 40 unsigned bits.
  typedef struct packed {
    logic               sign;
    logic [1:0]         dir;
    logic [5:0]         cx;
    logic [4:0]         cy;
    logic [14:0]        sx;
    logic [13:0]        sy;
    logic [14:0]        ex;
    logic [13:0]        ey;
    logic signed [40:0] ax;
    logic [39:0]        ay;
    logic signed [30:0] m;
    logic [29:0]        n;
  } piece_t;

  logic [SLOTS-1:0]            slot_valid;
  piece_t [SLOTS-1:0]          slot_piece;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;
  logic [SLOTS-1:0]            slot_write;
  logic [SLOTS-1:0]            slot_chosen;

  logic group_end_seen;
  logic group_rule;
  logic in_fire;
  logic dispatch;
  logic update_free;

  // Record intake
  // The window takes records only while a buffer is open and the group has
  // not ended, so a backdrop update always lands in the group's own buffer.
  assign update_free = !update_valid | update_ready;
  assign in_ready    = accum_open & !group_end_seen & !(&slot_valid) & (update_free | !in_record.backdrop);
  assign in_fire     = in_valid & in_ready;

  always_comb begin
    slot_write = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_write = '0;
        slot_write[i] = in_fire & in_record.walk;
      end
    end
  end

  // Window slots, each on its own gated clock
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic slot_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    piece_t piece;

    always_ff @(posedge slot_clk) begin
      piece.sign <= in_record.sign;
      piece.dir  <= in_record.dir;
      piece.cx   <= in_record.cx;
      piece.cy   <= in_record.cy;
      piece.sx   <= in_record.sx;
      piece.sy   <= in_record.sy;
      piece.ex   <= in_record.ex;
      piece.ey   <= in_record.ey;
      piece.ax   <= in_record.ax[40:0];
      piece.ay   <= in_record.ay[39:0];
      piece.m    <= in_record.m;
      piece.n    <= in_record.n;
    end

    assign slot_piece[i] = piece;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_valid[i] <= 1'b0;
      end else if (slot_write[i]) begin
        slot_valid[i] <= 1'b1;
      end else if (dispatch && slot_chosen[i]) begin
        slot_valid[i] <= 1'b0;
      end
    end

    // Age order: a slot written now is younger than every other slot
    for (genvar j = 0; j < SLOTS; j++) begin : age
      if (i == j) begin : same
        assign slot_older[i][j] = 1'b0;
      end else begin : other
        logic older;

        always_ff @(posedge clk) begin
          if (slot_write[j]) begin
            older <= 1'b1;
          end else if (slot_write[i]) begin
            older <= 1'b0;
          end
        end

        assign slot_older[i][j] = older;
      end
    end
  end

  // Banks that busy walkers are on
  logic [3:0] bank_in_use;

  for (genvar b = 0; b < 4; b++) begin : bank_use
    logic [WALKERS-1:0] on_bank;

    for (genvar w = 0; w < WALKERS; w++) begin : walker
      assign on_bank[w] = walker_busy[w] & walker_bank_valid[w] & (walker_bank[w] == 2'(b));
    end

    assign bank_in_use[b] = |on_bank;
  end

  // Piece choice
  logic [SLOTS-1:0]            preferred;
  logic [SLOTS-1:0]            candidates;
  logic [SLOTS-1:0][SLOTS-1:0] older_than;

  assign candidates = (|preferred) ? preferred : slot_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : choice
    assign preferred[i] = slot_valid[i] & !bank_in_use[slot_piece[i].cx[1:0]];

    for (genvar j = 0; j < SLOTS; j++) begin : age
      assign older_than[i][j] = slot_older[j][i];
    end

    assign slot_chosen[i] = candidates[i] & !(|(candidates & older_than[i]));
  end

  // Walker choice: an idle walker first, then any with a free register
  logic [WALKERS-1:0] idle_walkers;
  logic [WALKERS-1:0] walker_pool;
  logic [WALKERS-1:0] walker_chosen;

  assign idle_walkers = load_ready & ~walker_busy;
  assign walker_pool  = (|idle_walkers) ? idle_walkers : load_ready;

  always_comb begin
    walker_chosen = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (walker_pool[w]) begin
        walker_chosen = '0;
        walker_chosen[w] = 1'b1;
      end
    end
  end

  // Dispatch
  assign dispatch   = accum_open & !group_done_valid & (|slot_valid) & (|load_ready);
  assign load_valid = dispatch ? walker_chosen : '0;

  // One-hot selection of the chosen piece, as a balanced OR tree
  piece_t [SLOTS-1:0] masked_piece;
  piece_t             chosen_piece;

  for (genvar i = 0; i < SLOTS; i++) begin : select
    assign masked_piece[i] = slot_piece[i] & {$bits(piece_t){slot_chosen[i]}};
  end

  assign chosen_piece = ((masked_piece[0] | masked_piece[1]) | (masked_piece[2] | masked_piece[3]))
                      | ((masked_piece[4] | masked_piece[5]) | (masked_piece[6] | masked_piece[7]));

  assign load_record.group_end = 1'b0;
  assign load_record.rule      = 1'b0;
  assign load_record.sign      = chosen_piece.sign;
  assign load_record.backdrop  = 1'b0;
  assign load_record.back_ylo  = '0;
  assign load_record.back_yhi  = '0;
  assign load_record.walk      = 1'b1;
  assign load_record.dir       = chosen_piece.dir;
  assign load_record.cx        = chosen_piece.cx;
  assign load_record.cy        = chosen_piece.cy;
  assign load_record.sx        = chosen_piece.sx;
  assign load_record.sy        = chosen_piece.sy;
  assign load_record.ex        = chosen_piece.ex;
  assign load_record.ey        = chosen_piece.ey;
  assign load_record.ax        = {{5{chosen_piece.ax[40]}}, chosen_piece.ax};
  assign load_record.ay        = {6'd0, chosen_piece.ay};
  assign load_record.m         = chosen_piece.m;
  assign load_record.n         = chosen_piece.n;

  // Backdrop update, held until the table takes it
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      update_valid <= 1'b0;
    end else if (in_fire && in_record.backdrop) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && in_record.backdrop) begin
      update_buffer   <= accum_buffer;
      update_ylo      <= in_record.back_ylo;
      update_yhi      <= in_record.back_yhi;
      update_negative <= in_record.sign;
    end
  end

  // Group end and handoff
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_end_seen <= 1'b0;
      group_rule     <= 1'b0;
    end else if (in_fire && in_record.group_end) begin
      group_end_seen <= 1'b1;
      group_rule     <= in_record.rule;
    end else if (group_done_valid && group_done_ready) begin
      group_end_seen <= 1'b0;
    end
  end

  // The table raises update_ready only once its last write is in, so a
  // handed-off buffer's table is complete.
  assign group_done_valid = group_end_seen & !(|slot_valid) & !(|walker_busy) & !update_valid & update_ready;
  assign group_done_rule  = group_rule;

endmodule
