// Shared records of the rasterizer's units
package rasterizer_pkg;

  // Segment fields after the input port
  typedef struct packed {
    logic signed [23:0] x0;
    logic signed [23:0] y0;
    logic signed [23:0] x1;
    logic signed [23:0] y1;
    logic [15:0]        tag;
    logic               rule;
    logic               last;
  } segment_t;

  // One set-up record from edge_setup to walker_dispatch
  typedef struct packed {
    logic               group_end;   // last record of its group
    logic               rule;        // fill rule of this record's segment
    logic               sign;        // 1 for a downward edge
    // backdrop piece
    logic               backdrop;
    logic [13:0]        back_ylo;
    logic [13:0]        back_yhi;
    // walker piece
    logic               walk;
    logic [1:0]         dir;         // 2'b01 right, 2'b11 left, 2'b00 vertical
    logic [5:0]         cx;          // start cell
    logic [4:0]         cy;
    logic [14:0]        sx;          // start point
    logic [13:0]        sy;
    logic [14:0]        ex;          // end point
    logic [13:0]        ey;
    logic signed [45:0] ax;          // x at the next row line, 16 fractional bits
    logic [45:0]        ay;          // y at the next column line, 16 fractional bits
    logic signed [30:0] m;           // x per unit of y
    logic [29:0]        n;           // y per unit of x
  } setup_t;

  // One contribution from a walker
  typedef struct packed {
    logic [5:0]         x;
    logic [4:0]         y;
    logic signed [17:0] area;
    logic signed [13:0] cover_value;
  } contribution_t;

  // One request from the crossbar to a bank
  typedef struct packed {
    logic [8:0]         address;     // {y[4:0], x[5:2]}
    logic signed [17:0] area;
    logic signed [13:0] cover_value;
  } bank_request_t;

endpackage
