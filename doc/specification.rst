Coverage rasterizer specification
==================================

The rasterizer turns line segments into exact per-pixel coverage for one
64x32 tile at a time. Segments arrive from the path flattener grouped by path
and tile, with endpoints relative to the tile origin. Edge setup clips each
segment to the tile and computes its slopes, three edge walkers step it through
the pixel cells that it crosses, and each crossed cell yields one signed area
and cover pair. A crossbar sends the pairs to four accumulator banks,
interleaved by column, where a one-cycle read-modify-write adds them into a
512x32 SRAM word. When a group ends, its buffer goes to resolve, which
prefix-sums the cover along each row, applies the fill rule and streams four
8-bit alpha values per cycle to the compositor. Each bank has two SRAMs, so the
next group accumulates while the previous one resolves.

The design is one flat level, ``rasterizer``, in sky130hd, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports, the register map and the
behaviour seen at the ports are given in the interface specification. This
document gives the arithmetic, the pipeline, the floorplan and the clocking.

Coordinates and units
---------------------

All coordinates are integers in units of 1/256 pixel (``u``). The segment word
carries signed 16.8 values, so an endpoint lies in [-2^23, 2^23) u. The tile
covers x in [0, 16384) u (columns 0 to 63) and y in [0, 8192) u (rows 0 to 31).
Cell (cx, cy) is the half-open square [256 cx, 256 cx + 256) x
[256 cy, 256 cy + 256). A position inside a cell is given as (fx, fy), measured
from the cell's lower-left corner, with 0 <= fx, fy <= 256.

``floor`` rounds toward minus infinity, ``>>>`` is an arithmetic shift (a
floor division by a power of two), and ``clamp(v, lo, hi)`` is
``min(max(v, lo), hi)``.

Arithmetic
----------

The rules below are bit-exact. The reference model follows them step by step,
and the RTL must give the same contributions and the same beats.

Orientation and trivial rejection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the segment run from (X0, Y0) to (X1, Y1).

1. If Y0 = Y1, the segment adds nothing.
2. If Y0 < Y1, the sign is s = 0 and (Px, Py, Qx, Qy) = (X0, Y0, X1, Y1).
   Otherwise s = 1 (a downward edge, whose cover is negative) and
   (Px, Py, Qx, Qy) = (X1, Y1, X0, Y0). From here on Py < Qy.
3. If Qy <= 0 or Py >= 8192, the segment lies wholly above or below the tile
   and adds nothing.
4. dx = Qx - Px and dy = Qy - Py, so 0 < dy < 2^24 and |dx| < 2^24.

Slopes
~~~~~~

Two slopes with 16 fractional bits are computed from the unclipped segment,
through a division of 16-bit mantissas. For v >= 1, let e(v) = bitlen(v) - 16
(from -15 to 8) and mant(v) = v >> e(v), or v << -e(v) where e(v) is negative,
so that 2^15 <= mant(v) < 2^16. With a = |dx| and b = dy::

    if dx = 0:   m = 0,  n = 2^30 - 1
    otherwise:
      qm = floor(mant(a) * 2^17 / mant(b))                        2^16 <= qm < 2^18
      qn = floor(mant(b) * 2^17 / mant(a))
      m  = sign(dx) * min(scale(qm, e(a) - e(b) - 1), 2^30 - 1)   x per unit of y
      n  = min(scale(qn, e(b) - e(a) - 1), 2^30 - 1)              y per unit of x

where scale(q, k) is q << k for k >= 0 and q >> -k for k < 0. Both slopes
are exact to 17 significant bits where |dx| and dy are below 2^16 (256
pixels), so that each needs one 18-bit quotient. m is negated as a magnitude,
so a mirrored segment gets exactly the mirrored slope. The saturation is
harmless. A slope at its limit moves more than a tile width within one unit of
the other coordinate, and every decision that uses it comes out the same as
with the exact value. m and n each have at most 18 significant bits, so every
product below needs a multiplier no wider than 18 bits on the slope's side.

Intersections
~~~~~~~~~~~~~

Every intersection is measured from P of the unclipped segment and rounded to
the nearest unit::

    xat(yc) = Px + ((yc - Py) * m + 32768) >>> 16                  for yc >= Py
    yat(xc) = Py + ((|xc - Px| * n + 32768) >> 16)                 for xc between Px and Qx

While |dx| and dy are below 2^16 (256 pixels), the slopes' truncation moves a
crossing by less than 2^-16 of its distance L from P along the segment's
longer axis, so a crossing lies less than 0.5 + L / 65536 units from the exact
segment, 0.5 being its rounding. With both
endpoints within one tile of the tile, L is at most 32,768 units to any point
of the tile, so a crossing with the tile's edges is within one unit. A
walker's crossing adds the rounding of its start point where that lies on a
tile edge (section Walker start values), and is within 1.5 units. A longer
segment loses mantissa bits, and its error grows by about one unit for every
16,384 units of |xc - Px| or |yc - Py|. The interface specification states
this accuracy.

Clipping to the rows
~~~~~~~~~~~~~~~~~~~~

The piece inside rows 0 to 31 runs from A to B::

    (Ax, Ay) = (clamp(xat(0), min(Px, Qx), max(Px, Qx)), 0)        if Py < 0,    else (Px, Py)
    (Bx, By) = (clamp(xat(8192), min(Px, Qx), max(Px, Qx)), 8192)  if Qy > 8192, else (Qx, Qy)

Ay < By always holds.

Splitting at the tile's left and right edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part with x < 0 is the backdrop piece. It never reaches a walker, and only
its y range matters. The part with x > 16384 adds nothing to the tile. The part
in between is the walker piece. Where A and B lie on opposite sides of x = 0 or
of x = 16384, the crossing height is::

    y0s  = clamp(yat(0), Ay, By)
    y64s = clamp(yat(16384), Ay, By)

For dx > 0 (A is the left end):

* backdrop piece: present if Ax < 0, from Ay to (By if Bx < 0, else y0s);
* walker piece: present unless Bx < 0 or Ax > 16384, from
  S = (0, y0s) if Ax < 0, else A, to E = (16384, y64s) if Bx > 16384, else B.

For dx < 0 (A is the right end):

* backdrop piece: present if Bx < 0, from (Ay if Ax < 0, else y0s) to By;
* walker piece: present unless Ax < 0 or Bx > 16384, from
  S = (16384, y64s) if Ax > 16384, else A, to E = (0, y0s) if Bx < 0, else B.

For dx = 0 the whole piece is the backdrop piece if Px < 0, nothing if
Px >= 16384, and the walker piece otherwise.

A backdrop piece of zero height is dropped. A walker piece is dropped if
Sy = Ey, or if Sx = Ex = 16384 (it lies in column 64). The walker direction is
dir = sign(Ex - Sx), which is the sign of dx or 0. A walker piece that is
vertical after clipping has dir = 0 whatever its slope, so it is never put in
column -1 or 64.

Walker start values
~~~~~~~~~~~~~~~~~~~

Setup gives each walker piece its start cell and two running intersections in
16 fractional bits, with half a unit added so that the walker's crossings
are rounded to the nearest unit::

    cy  = Sy >> 8
    cx  = (Sx >> 8) - 1       if dir < 0 and Sx mod 256 = 0
    cx  = Sx >> 8             otherwise
    AX  = Sx * 65536 + 32768 + (256 (cy + 1) - Sy) * m         x at the next row line
    CL  = 256 (cx + 1)        if dir > 0
    CL  = 256 cx              if dir <= 0
    AY  = Sy * 65536 + 32768 + |CL - Sx| * n                   y at the next column line

AX fits in 41 signed bits and AY in 40 unsigned bits, and neither overflows
over a walk when kept to 46 bits.

Walking
~~~~~~~

The walker holds the current point (px, py), the cell (cx, cy), the end E, AX
and AY. Each step it finds where the segment leaves the cell::

    RL = 256 (cy + 1)                                          row line above
    CL = 256 (cx + 1) if dir > 0, else 256 cx                  column line ahead
    end_here = Ey <= RL and (dir = 0 or (dir > 0 and Ex <= CL) or (dir < 0 and Ex >= CL))
    can_row  = Ey > RL
    can_col  = (dir > 0 and Ex > CL) or (dir < 0 and Ex < CL)
    xr       = AX >>> 16
    row_first = can_row and (not can_col or (dir > 0 and xr < CL) or (dir < 0 and xr > CL))

* If end_here, the exit is E and the walk ends after this cell.
* Otherwise, if row_first, the exit is (xe, RL) with
  xe = clamp(xr, px, min(CL, Ex)) for dir > 0,
  xe = clamp(xr, max(CL, Ex), px) for dir < 0 and xe = px for dir = 0.
  The next cell is (cx, cy + 1) and AX grows by 256 m.
* Otherwise the exit is (CL, ye) with ye = clamp(AY >> 16, py, min(RL, Ey)).
  The next cell is (cx + 1, cy) or (cx - 1, cy), and AY grows by 256 n.

The exit of one cell is exactly the entry of the next, and the last exit is
exactly E, so every row receives exactly the height of the segment inside it.
The walk visits at most 96 cells.

Contributions
~~~~~~~~~~~~~

For each cell, with entry (fx0, fy0) and exit (fx1, fy1) relative to the
cell::

    h     = fy1 - fy0                                          0 to 256
    cover = -h if s = 1, else h
    area  = (cover * (fx0 + fx1 - 256)) >>> 1                  -32768 to 32768

A cell with h = 0 adds nothing and sends no contribution. Otherwise the walker
sends (cx, cy, area, cover), and cx and cy always lie in the tile.

The backdrop piece from height ylo to yhi (ylo < yhi) adds to row r, for every
r from 0 to 31::

    b(r) = clamp(yhi, 256 r, 256 r + 256) - clamp(ylo, 256 r, 256 r + 256)

negated when s = 1.

Accumulation
~~~~~~~~~~~~

Pixel (x, y) lives in bank x mod 4 at word address {y[4:0], x[5:2]}. The word
is {area[17:0], cover[13:0]} in two's complement, and each contribution is
added with both fields wrapping.

The backdrop table holds the first difference of the backdrop, D(r) =
b(r) - b(r - 1), in 16 bits that wrap, so that a backdrop piece changes at
most four rows whatever its height. With j = ylo >> 8, f = ylo mod 256,
k = yhi >> 8 and g = yhi mod 256, a piece adds::

    D(j)     += 256 - f        D(j + 1) += f
    D(k)     -= 256 - g        D(k + 1) -= g

all negated when s = 1, where rows past 31 are left out. Resolve rebuilds the
backdrop of each row as the running sum of D over rows 0 to r, also in 16 bits.
For example, a piece from ylo = 300 to yhi = 1000 (rows 1 to 3, s = 0) adds
212 to D(1), 44 to D(2), -24 to D(3) and -232 to D(4), so the backdrop reads
212, 256 and 232 in rows 1 to 3 and 0 from row 4 on.

Resolve
~~~~~~~

For each row y, resolve keeps a running cover C of 20 bits (wrapping), starting
from the row's backdrop sign-extended from 16 bits, and for x from 0 to 63::

    cv = cover[x] sign-extended,  ar = area[x] sign-extended
    ar = +131072                     if ar = -131072 and cv < 0
    C  = C + cv
    c  = 256 C - 128 cv - ar         exact, 30 bits

Non-zero gives alpha = min(|c|, 65535) >> 8. Even-odd takes v = c mod 131072
(0 to 131071), replaces v by 131072 - v where v > 65536, and gives
alpha = min(v, 65535) >> 8. The fill rule is that of the group's last segment.

A contribution's area lies between -128 |cover| and +128 |cover|, open at the
end where the piece would lie on the cell's right line. For same-direction
edges through one pixel the sum therefore lies in [-131072, 131072) when the
cover is positive and in (-131072, 131072] when it is negative. The code
-131072 is read as +131072 for a negative cover, so four coincident
same-direction edges, such as four pixel-aligned boxes stacked on one column
line, stay exact under both rules. Even-odd is exact for any input. Non-zero is
exact while each pixel's accumulated area stays in that range, the cover of
each pixel to its left in the row in its 14 bits (same-direction heights under
32 pixels), and the row's backdrop in its 16 bits (a winding number left of the
tile from -128 to under 128), since C carries each cover and the backdrop to
every pixel to its right. C's 20 bits need no limit of their own: under these
limits C leaves them only where the winding number is 2,048 or more in
magnitude, and the wrapped C still reads alpha 255.

Example: a unit box from (10, 5) to (11, 6) pixels. The right edge runs down at
x = 11 (cell 11, fx = 0, cover -256, area +32768) and the left edge up at
x = 10 (cell 10, fx = 0, cover +256, area -32768). In row 5, C becomes 256 at
x = 10, where c = 65536 - 32768 + 32768 = 65536 and alpha is 255. At x = 11, C
returns to 0 and c = 0 + 32768 - 32768 = 0.

Output order
~~~~~~~~~~~~

Beat k of a tile (0 to 511) carries row k / 16, columns 4 (k mod 16) to
4 (k mod 16) + 3, with the leftmost column in bits 7:0. Beat k therefore reads
word address k in all four banks.

Pipeline
--------

Each row counts the cycles from the edge at which a segment enters the unit to
the edge at which it enters the next. The first row starts at the edge that
loads the port register, and the last ends at the edge at which the SRAM
samples the first write.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles (no contention)
   * - port register and 4-entry FIFO
     - ``segment_input``
     - 2
   * - orientation, slopes (two pipelined dividers), clipping, walker start values, group tracking
     - ``edge_setup``
     - 11
   * - 8-entry dispatch window, backdrop update
     - ``walker_dispatch``
     - 1
   * - next-segment register, one cell per cycle
     - ``edge_walker`` (``WALKERS`` copies)
     - 3 to the first cell
   * - 8-entry lane queue, same-pixel merge, bank arbitration
     - ``lane_crossbar``
     - 2
   * - registered transport to the bank channel
     - ``lane_crossbar``
     - 2
   * - read, forward and add, write
     - ``accumulator_buffer``
     - 2
   * - segment accepted to first SRAM write sample
     -
     - at most 23 (limit 24)

Segment input
~~~~~~~~~~~~~

``seg_valid`` and ``seg_data`` are registered at the port, and ``seg_ready``
comes from a flop. A 4-entry FIFO lies behind the port register, and
``seg_ready`` is raised only while the FIFO keeps room for the segment in the
port register and the one that the raised ready may still bring, so no skid
buffer is needed. The port accepts a segment only when the post-reset clear has
finished and either the enable is set or a group is open, so clearing the
enable stops the input at the next group boundary.

Edge setup
~~~~~~~~~~

Setup applies the arithmetic above at one segment per cycle. The two slope
divisions run in parallel pipelined radix-4 dividers. The crossings at y = 0
and y = 8192 come from one product of the slope operand, and those at x = 0
and x = 16384 from another, one operand step apart, so setup never holds a
segment for a second cycle.

Setup also tracks groups. A group is the run of segments up to and including
one with ``last``. When a segment's tag differs from the open group's tag, the
group is closed before that segment: setup emits an end-of-group record with
the fill rule of the group's last segment, raises the tag error, and the
segment opens a new group. A segment that adds nothing still passes as a record
with no pieces when it ends a group, so every group yields exactly one tile.

Walker dispatch
~~~~~~~~~~~~~~~

The dispatcher holds a window of up to eight set-up records of the current
group. Each cycle it hands at most one walker piece to a walker whose
next-segment register is free, an idle walker before a busy one, preferring a piece whose first cell lies in a
bank that no busy walker is using, and otherwise the oldest. Because every add
is an exact wrapping add, the order of segments within a group is free. A
backdrop piece is added into the 32-entry backdrop table of the accumulating
buffer as its record enters the window. The table takes one of the piece's
four row updates a cycle, so a record with a backdrop piece waits while the
table is busy with the previous one.

The dispatcher does not take a record of the next group until the current
group has been handed off. After the end-of-group record, and once every walker
is idle, it offers ``group_done`` to the buffer control, which accepts it when
the lane queues, the transport and the accumulator pipelines are empty.

Edge walker
~~~~~~~~~~~

Each walker holds its current piece and a next-segment register, which the
dispatcher fills while the current piece is walked. The first cell of the next
piece follows the last cell of the current one with no idle cycle. A walker
produces one cell per cycle and stalls only when its lane queue is full.

Lane crossbar
~~~~~~~~~~~~~

Each walker feeds its own lane, an 8-entry queue. Each cycle every bank takes
at most one request. A lane offers its oldest entry whose bank is free this
cycle, not only its head. Lane heads that hit the same pixel in the same
cycle are summed into one request, and the priority among lanes rotates every
cycle, so no lane starves. A walker stalls only when
its lane queue is full. Two registered stages then carry each bank's request to
its channel.

Accumulator buffer
~~~~~~~~~~~~~~~~~~

Each SRAM has its own ``accumulator_buffer``. Reads use port 1 and writes port
0. A read is sampled at edge t and its word arrives after the falling edge of
that cycle. The forward mux and the 18-bit add use the second half of the cycle
and load the sum register S at edge t+1. S drives ``din0`` directly and is
sampled at edge t+2. A write sampled at edge t reaches reads sampled from edge
t+1 on, and the macro's model gives no defined value for a read and a write of
one address sampled at the same edge. Two writes are therefore pending for each
read: the one in S and the one sampled at the read's own edge, held in W. The
9-bit address compares are made a cycle ahead and registered. The loop is S,
then a 3:1 mux (S before W before the SRAM word), then the add, back to S. It
is the tightest path in the block and is placed against its macro's read pins.

Buffer handoff
~~~~~~~~~~~~~~

Groups do not overlap in the banks. The dispatcher holds the next group's first
record until ``group_done`` is accepted, that is until every walker, queue and
buffer pipeline of the current group is empty. Setup's pipeline, the port's
FIFO and its register fill with the next group's segments meanwhile, so at
each handoff ``seg_ready`` is low for the rest of the group's last walks and
then the drain of the lane queues, the transport and the accumulator
pipelines: 12 to 38 cycles a group with four walkers on the dense groups of
section Throughput. The drained buffer
then goes to resolve, and accumulation goes on in the other buffer once
resolve has finished with it and its last clearing write has been sampled.
With resolve idle and ``cov_ready`` high, ``cov_valid`` rises at the 11th
``clk`` edge after the last accumulator write of its group is sampled, and the
tile's first beat is transferred at the 12th.

After ``rst_n`` both buffers of every bank are cleared in 512 cycles, and
``seg_ready`` stays low until the last clearing write has been sampled: it
rises at the 517th ``clk`` edge after ``rst_n`` rises, the 515th in test mode.
The 24-cycle latency limit counts from the segment's acceptance.

Resolve
~~~~~~~

Resolve reads the same address from the four banks each cycle, in beat order,
and writes zero back through port 0 one cycle after each read. It issues a read
only against a free slot in its output FIFO, counting every read still in
flight. A tile takes 512 cycles while ``cov_ready`` stays high. The coverage
port register and its skid buffer sit in the south-east corner of the block.

Throughput
----------

Resolve takes 512 cycles a tile, so accumulation rather than resolve limits
the rate only when a group brings at least 0.6 x WALKERS x (512 + handoff)
contributions, about 990 for three walkers and 1,320 for four, with a handoff
of up to 38 cycles. The
sustained workload therefore has at least 1,600 cell crossings per group. The
input port takes at most one segment per cycle, and segments of 1 to 4 pixels
cross about four cells each. The flattener sends each connected run of a path
left of the tile as one segment between its end points, which gives the same
row covers, so a group brings at least 2.4 crossings per accepted segment.

The port does not take a segment in every cycle: ``seg_ready`` is low at each
group handoff (section Buffer handoff), and two backdrop pieces close together
stall intake for 5 to 6 cycles (section Unit boundaries). With four walkers,
on eight back-to-back groups of 1,650 to 2,200 crossings (rounded buttons,
round icons, glyph rings and strokes in segments of 1 to 4 pixels, straight
sides one segment each, runs left of the tile merged) at 2.46 crossings per
accepted segment, with ``seg_valid`` and ``cov_ready`` high throughout,
``seg_ready`` was low in 224 to 310 of 6,240 to 7,141 cycles, and
``walker_rate`` was 0.587 to 0.596. The port thus loses about 4% of its cycles
on this workload, so three walkers reach about 0.77 from 2.4 crossings a
segment (0.766 to 0.775 on these groups), and four walkers need about 2.5
crossings a segment for 0.6 (0.611 to 0.617 at 2.54 to 2.57).

The figure is ``walker_rate``: contributions counted by the block's own
counter, divided by WALKERS times the cycles from the first segment accepted to
the last segment accepted. The goal is at least 0.6.

Floorplan
---------

The block is a strip between the path flattener to the north and the
compositor to the south. Its height is 1,240 um, and its length follows from
the area at 45% utilization on the final layout.

.. list-table:: Core and die
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - synthesized cells
     - 613,466 um2
     - the netlist as read by the floorplan, before scan
   * - growth to the final layout
     - 1.382
     - run route-4b: 680,908 um2 synthesized, 940,925 um2 routed
   * - taps
     - 61,673 um2
     - run route-4b
   * - cells and taps, final
     - 909,402 um2
     - synthesized cells times growth, plus taps
   * - eight SRAMs
     - 2,276,308 um2
     - 416.54 x 683.10 um each, rotated
   * - core
     - 7,079,355 um2
     - (cells and taps + SRAMs) / 0.45
   * - core height
     - 1,215.84 um
     - 447 rows of 2.72 um inside the 1,240 um strip
   * - core width
     - 5,822.68 um
     - core area / core height, in whole sites
   * - die
     - 5,842.92 x 1,240 um
     - 7,245,221 um2, aspect ratio 4.71

The script ``flow/floorplan.tcl`` makes this derivation, prints it and stops
if the aspect ratio falls outside 4:1 to 5:1. The growth factor covers scan,
taps, the clock tree, repair and routing as they came out on the first routed
layout, whose core was sized from the plan's estimate and ended at 52.6%.

The eight macros stand in one row along the south side, rotated so that each
is 416.54 um wide and 683.10 um tall. Each bank's two macros face each other
across a channel with their read ports, buffer 0 west of the channel in R270
and buffer 1 east of it in MYR90. Their write ports face outward into the gaps
between banks. Rotated, the macro's pins fall on its sides as follows.

.. list-table:: SRAM pins by side, rotated
   :header-rows: 1

   * - side
     - pins
   * - channel
     - ``dout1`` (32, over 387 um of the side), ``clk1``, two ``addr1`` bits
   * - gap
     - ``din0`` (32, over 180 um), ``dout0`` (32, not read), ``wmask0``,
       two ``addr0`` bits, ``addr1[8:7]``
   * - top
     - seven ``addr0`` bits, ``clk0``, ``csb0``, ``web0``
   * - bottom
     - five ``addr1`` bits, ``csb1``

The channel's width comes from what it must carry and from the cells placed
in it, whichever needs more. Along a channel run the bank's crossbar request
(about 45 wires) and resolve's read address (about 11), both shared by the two
buffers, the read data of both buffers to resolve (64), the write data,
address and mask that each buffer sends over the top of its macro to the far
side (94 for the two), and the read controls that run down to the bottom edge
and the gap (16). That is about 230 wires. Signals run vertically on met2
(0.46 um pitch) and met4 (0.92 um pitch). The grid's met4 straps, every
13.57 um with alternating supplies, and the met2 pads of their via stacks on
each rail take about a seventh of met2 and a fifth of met4, which leaves 2.76
vertical tracks per um. At half of them for through wires, the rest being
left to the cells' own pins, 230 wires need 167 um. Each buffer places to
about 14,000 um2 (run route-4b, bank 3's channel), or about 16,000 um2 after
the tree and repair, which at a local density of 30% over the macro's 683 um
height takes 78 um beside its macro, plus a 5 um halo, so the wires set the
width. With a quarter added for clock and scan wires and for reaching the
macro's met4 pins from the channel, the channel is 220 um wide.

The gap between banks carries the write buses and the two upper read address
bits of the two macros that face it, 80 wires, which need 58 um at the same
track use. Beside each macro's write pins it also holds a column of cells
that drive those pins, a buffer (``buf_4``, 2.76 um wide) or a tie cell for
each input and room for an antenna diode (0.92 um) beside each. The 40 inputs
on a macro's gap side take about 400 um2, over the 180 um that ``din0``
spans, which at a local density of 30% is a column 7.4 um wide. With the
5 um halo, room for the taps and for the repair buffers of the long runs, the
column is 20 um from the macro's edge. The gap is the wires' 58 um and two
columns, 98 um, rounded to 100 um. Release 1.0 had 80 um gaps with no rows in
them, since the soft keep-out over each gap was made before the rows and cut
them away, so every SRAM input was driven from the channel about 900 um away,
and 27 inputs were over the slew limit and 57 over the antenna ratio. The
keep-outs are now made after the rows, over the middle of each gap and the
strip below each macro only, and the columns stay open.

Every SRAM input except the clocks is driven from a cell placed just outside
the halo, level with its pin: a ``buf_4`` that takes the net from its driver,
or a tie cell of its own for the tied inputs (``web0``, ``wmask0``). Only a
few microns of wire then touch the pin, and the long run ends on a standard
cell, where the flow's antenna repair can put diodes. The net from the cell to
the pin is kept from repair. ``flow/sram_input_buffers.tcl`` adds these cells
after global placement, 456 in all.

The rest of the length goes to the two ends. The row starts 640 um from the
west edge, under the segment pins, where segment input and edge setup (about
410,000 um2 after growth, the largest units) sit beside the AXI registers,
reset synchronizers and scan control, next to the first bank. It ends 680 um
short of the east edge. The east end is
kept free of macros for resolve's output, the coverage output slice, and the
eastmost 600 um of the south edge, where Revision B moves the coverage pins.
The bottoms of the macros lie about 30 um above the core edge, so the rows
below them get taps and the pins along the bottom can be reached. The row's
exact height puts the centres of the pins along the macros' sides (``dout1``,
``din0``, ``dout0``) on met3 tracks, so a met3 wire that enters a pin stays
inside it, and the top edges 0.6 to 1.2 um above a boundary of the global
router's 6.9 um cells, so the cells along the top edges keep their tracks for
the pins there. The row stands at 42.31 um, with its top edges at 725.41 um.
With the side pins' centres 0.11 um off the tracks, detailed routing stalled
at 743 violations at those pins (run route-6), and with the top edges 6.45 um
above a boundary, global routing overflowed along them (run place-15).

The side pins are met4 shapes too, 1.06 um deep from the macro's edge, and
the macro's LEF stops its met3 and met4 obstructions 0.62 um inside the edge.
Detailed routing must reach each pin from outside, with its met3-met4 via
within 0.13 um of the edge, where the via's met3 pad keeps 0.3 um from the
met3 obstruction. Two things make that so. Keep-outs on met3 and met4 close
the strip inside each side edge between the pins during detailed routing,
and the met4 tracks are laid 0.12 um inside every macro's west edge, which
puts a half-track 0.12 um inside every east edge (the macros are 416.54 um
wide, 0.24 um past a multiple of 0.46 um). The floorplan gives every macro the
same phase against the met4 pitch, so one grid serves all eight. Without the
keep-outs the router ran wires along that strip (run route-8c, 729
violations), and with the keep-outs alone it put its vias at the pins'
centres (run route-8d, 997); with both it reached zero (run route-8e).

Both accumulator buffers of a bank are placed in its channel, against the read
pins of their macros, because the read, forward and add loop is the tightest
path in the block. The global placer cannot take them as a fence, so
``flow/channels.tcl`` moves them into the channel after global placement. It
spreads each buffer's cells by rank across its half of the channel and over as
much of the macro's height as a local density of 30% needs, centred where the
placer left them, so they keep their order, and removes the placer's buffers
on the nets that moved. The
first routed layout only squeezed them into the channel, which filled a 25 um
bin to 103% and stalled detailed routing there. The coverage output slice
and its skid buffer are moved into the south-east corner the same way, beside
the coverage pins, where Revision B moves the pins to the south edge without
moving a flop. Edge setup, dispatch, the walkers and the crossbar fill the
band north of the macros.

The crossbar registers each bank's merged request twice on its way to the
channel, first beside the merge and then at the bank. The placer pulled the
first register toward its bank (on place-s12b ``near_request`` of bank 0 lay
at x = 1,630 to 3,229 um while its merge stood at about 3,400 um), so the
merge's last wire took 1 mm and 2.7 ns at ss and the path from the lane grant
missed setup by 0.343 ns at global routing. ``flow/channels.tcl`` therefore
moves each first register beside the cell that drives it, past the placer's
buffers, and leaves the wire to the bank to the second. With that move the
worst path at global routing was -0.025 ns (run place-s12c).

Resolve has a region of its own at the east end, beside the macro row: from
40 um past the east macro's halo (x = 5,198 um) to the core's east edge, and
from 260 um above the core's south edge, just over the coverage output slice,
to the macros' top edge (y = 725 um), 635 by 454 um. The 40 um column beside
the halo stays free for the buffers and wires of that macro's write pins,
which face the region, as the gaps between banks keep one. Each cycle resolve reads one word
from the word register of each bank and writes one beat into its FIFO for the
coverage output slice, so the region lies between the two, level with the
word registers in the channels. Left to itself the global placer follows
resolve's pins along the strip. On eco-44 the cover stage's ``column_offset``
register of column 0 lay over 2.6 mm (bits 0 to 6 at x = 1,245 um, bit 7 at
2,261 um, bit 20 at 3,833 um) and the coverage adder at 3,420 to 4,050 um, so
one add and a compare crossed the strip twice, and setup missed by 0.505 ns at
sign-off (run signoff-9).

Two places were weighed. The east end holds only taps (2% of its area after
global placement in run place-s12a) and lies beside the coverage output
slice and the pins that Revision B moves to the south edge. ``cov_ready``
ends in the slice, whose port register, skid buffer and tile counter it
loads, and the slice's ready to resolve comes from its ``skid_valid`` flop, so
the FIFO's pop and resolve's read issue take a whole cycle inside the east
end. The port buffers of the ``cov_*`` pins are moved beside their pins with
the slice. The cost is the word transport from bank 0, about 4 mm. The middle
of the strip, above the gap between banks 1 and 2, would halve the longest
transport, but the band there holds dispatch, the walkers and the crossbar
at the placement density, which resolve would have to push out, and the beats
and the ready path would then cross 2.9 mm to the slice. The east end is
therefore used.

.. list-table:: Word transport from bank 0 to resolve at ss
   :header-rows: 1

   * - part
     - budget, ns
     - placement, ns
     - global routing, ns
   * - clock to output of the word register (``sdfxtp_4``)
     - 0.64
     - 0.83
     - 1.30
   * - 4,000 um of wire, a ``buf_8`` every 500 um, at the platform's met3
       figures (0.157 ohm/um, 0.215 fF/um)
     - 3.42
     - 1.97
     - 3.29
   * - 15-bit pair adder into the prefix register
     - 4.71
     - 4.71
     - 3.63
   * - clock skew, launch against capture
     - 0.30
     - 0 (ideal)
     - 0.03
   * - setup and uncertainty
     - 0.89
     - 0.89
     - 0.86
   * - total against the 12.0 ns period
     - 9.96
     - 8.40
     - 9.11

The budget's wire figure comes from a timing run of a repeated line with those
figures, and its skew row is half the specification's skew limit. The placed
and global-routed figures are those of run place-s12c's worst word path,
``resolve_data`` of bank 0 into ``prefix_low[9]``, which meets setup by 3.60
and 2.89 ns. The transport therefore keeps its single register stage, in the
bank's channel, and needs no second one near its middle.

Resolve places to 41,500 um2 after global placement (run place-s12c) and to
about 55,000 um2 once the tree and repair are in (eco-44), 14 to 19% of the
region's 288,600 um2. The global placer's region accounting sets aside about
240,000 um2 of any region as fixed area, so a region 300 um wide drove its
target density negative (GPL-0302 in trial rw300), and the region takes the
whole band. The placement sets resolve's local density instead. After global
placement of the whole design, ``flow/channels.tcl`` moves resolve's cells
into the region in the placer's order and then runs the global placer once
more on resolve alone, at a target density of 0.95, with every other cell
held in place. Nine tenths of its cells then lie within 544 by 370 um, at a
local density of about 21%, with the prefix stage and the pair adders on the
region's west side (x = 5,213 to 5,406 um), facing the banks, and the FIFO to
the south-east (x = 5,506 to 5,784 um, y = 285 to 524 um), facing the slice. Moved in the placer's order alone, without that second
placement, each stage kept the spread of the whole strip, scaled down to the
region, and the coverage compare of column 3 had only 0.05 ns of slack at
placement (run place-s12a). With the second placement resolve's worst path
has 1.73 ns at placement (run place-s12c). The buffers that repair puts
on resolve's long nets lie along those nets, outside the region.

The backdrop table stays where the placer puts it, between edge setup, which
writes it, and resolve (x = 4,030 to 4,325 um on place-s12b). Its read value
is a register of its own, so the row select crosses from resolve's sample
stage to the table's read mux in one cycle and the value crosses back to the
capture stage's adder in the next, each about 1 mm. On global routing the two
had 3.18 and 4.26 ns of slack (run place-s12b).

.. list-table:: Pins
   :header-rows: 1

   * - group
     - edge
     - place
   * - ``seg_*``
     - north
     - between x = 300 and 2,400 um, the west half
   * - ``clk``
     - north
     - the middle of the strip
   * - ``s_axi_*``, ``irq``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_*``, ``test_mode``
     - west
     - spread along the edge
   * - ``cov_*``
     - east
     - the lower part, beside the output slice

Pins are on met2 on the north edge and met3 on the west and east edges.
Signals route on met1 to met4. The grid has met1 rails, a met4 strap of
each supply every 27.14 um (one every 13.57 um, alternating) and met5 straps
about every 13.5 um, fed at both ends. Rotated, each
SRAM shows its met4 ring as horizontal bars along its top and bottom edges, and
a pair of met5 straps lies exactly over each pair of bars, which joins every
macro to the grid. The static drop is held to 3% per rail with 4 mW in each
SRAM.

Clocking
--------

``clk`` is the core clock, 12.0 ns, with its falling edge taken at 6.6 ns, the
latest that the interface's duty cycle allows, because SRAM read data follows
the falling edge. ``aclk`` is created on its own port at 24.0 ns with rising
edges aligned to ``clk``, and the two are timed as related clocks. Setup
uncertainty is 0.36 ns and hold uncertainty 0.05 ns, and 0.15 ns is added both
ways between ``clk`` and ``aclk`` for the skew between their pins. Every
register and SRAM clock pin on ``clk`` hangs on one tree rooted at the ``clk``
pin in the middle of the north edge, with insertion delay at most 3.5 ns at
the slow corner and skew at most 0.6 ns at every corner. Every pin of the tree
is held to 0.45 ns of slew at the slow corner by the mode SDCs, and the leaves
keep the register and SRAM clock pins within 150 ps at typical. Skew is taken over
the register and SRAM clock pins, since a clock gate's own clock pin arrives
ahead of its flops by its branch's latency. The ``aclk`` tree is
balanced to the same mean latency within 0.6 ns. Port budgets count from the
mean clock arrival at the registers.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` behind the ``clock_gate``
wrapper, with ``scan_en`` on their test enable, so every gate passes the clock
in shift. Each walker, lane queue, accumulator buffer pipeline, resolve stage,
setup stage, window slot, backdrop row and register bank has its own gate.

The ``clk`` tree is built in four parts before the tree builder runs, and
the builder makes only the ``aclk`` tree.

First, every gate is copied next to its loads, once for each group of at
most ten flops within 80 um (half perimeter), and each copy, a
``sdlclkp_4``, drives its group directly. Ten flops and their wire load the
copy with about 0.04 pF, which keeps the flops' clock pins under 150 ps of
slew at typical without a leaf buffer. The flops on ``clk`` without a gate
get a ``clkbuf_16`` leaf for each such group instead. The SRAM clock pins stay
behind the RTL's own gates, which stand above each macro's top corner on its
channel side, and each of the two pins, at opposite corners of the macro, gets
a ``clkbuf_16`` beside the gate that drives its own wire to the pin. ``clk1``,
29 um above the macro's bottom on the channel side, is driven by a
``clkbuf_8`` of its own beside the pin, so that the 650 um run down the side
ends on a cell and not on the pin (on release 1.0 that run broke the antenna
ratio and gave the pin 0.2 ns of slew at typical).

The copies of a gate share its enable. A gate with more than one instance
gets a ``buf_4`` for each group of at most twelve of its instances within
250 um, at the group's centre, and the enable reaches each group through its
own buffer. Without them one enable net ran to every copy of a gate across
the strip: dispatch's ``slot[3]`` copies were reached through eleven repair
buffers in series (4.85 ns, the design review's H2), and in round 1 of eco-46
the ECO's setup repair took the crossbar's stage gate copies from -0.196 to
-0.806 ns in its own estimate. On place-s14a's placement the step adds 617
such buffers for 121 gates and 2,685 copies.

Second, the gate copies and leaves are gathered into clusters of up to 16
within 250 um, each driven by a ``clkbuf_16`` at its centre. Third, the
clusters are gathered by region into branches of up to six within 500 um,
each a ``clkbuf_16`` on the spine above its clusters. The 500 um count only
the clusters, so a group whose half perimeter with its driver on the spine
is over 750 um is cut in two: ``clock_branch_28`` of route-s13a dropped
650 um from the spine to six clusters (781 um with its driver) and gave two
pins 0.453 ns of slew at ss, extracted. On place-s14a's placement two groups
are cut, and the latest branch pin's slew estimated at ss with placement
parasitics falls from 0.421 to 0.345 ns. The regions are the
middle of the strip (within 600 um of the ``clk`` pin), an inner region on
each side (600 to 1,700 um) and the two ends. The SRAMs' gates reach their
pins through one or two buffers of their own, so the two gates of each
channel get a branch of their own instead of a cluster, which drives only
their wires from the spine down to the macros' corners.

Fourth, the trunk. The port drives two roots, a ``clkbuf_16`` for each half
beside the pin, with no port buffer in front. Each root drives, at the middle
of the strip on the spine's height (the median height of the clusters above
the macro row), the spine heads of its half and a ``clkinv_8`` for each
group of up to twelve branches of the middle region on its side (a
``clkinv_4`` there drove its second inverter 360 um away at 439 ps of slew at
ss on route-s12c, and made the east middle region the latest of the tree). The second
inverters of each half are ``clkinv_16`` cells at the end of a 1,250 um run,
one for each group of up to twelve branches of the inner or the end region,
and each has a spine head of its own, a ``clkinv_16`` that drives its own met3
run. The run's wire is most of a head's load: on eco-44 one head drove the west
run's three inverters, 0.281 pF of met3 and 0.108 pF of pins, and gave 422 ps
of slew at its output and 452 to 454 ps at the inverters at ss. A head for
each inverter sees 0.31 pF (340 ps at its output in the Liberty at ss), and a
root for each half keeps each root's load near the 0.2 pF of release 1.1's
single root, where six heads on one root would have been 0.35 pF. Each middle group's second inverter stands beside the middle of
its branches. An inverter takes a longer run than a ``clkbuf_16`` within the
slew limit and passes it faster (0.41 against 0.66 ns at 0.33 pF), and two
inverters on every path keep the branches in phase with the root. Each half
has one spine, so no two trunk runs share a band, and the runs lie 20 um off
the row of branches, whose pins crowd met3 there. The flow's step that clones
every clock inverter beside its loads is skipped, since it took the spine's
inverters apart (run cts-15).

Release 1.0 used a port buffer and a root in the middle of the strip driving
twelve feeds side by side in one band, each with up to three repeaters at
680 um, two levels of the tree builder below each tap, and a ``clkbuf_16``
leaf behind every gate copy. Its budget came to 4.9 ns at ss, and it gave
4.61 ns insertion delay and 0.749 ns skew once extracted (run eco-27),
because parts of the eastern feeds were routed on met1 and met2.

The budget of the path to the end regions, stage by stage, with the ss
Liberty delay of each cell at the load it drives (input slew 0.3 ns; wire at
the platform's met3 and met4 figures, 0.215 and 0.148 fF/um):

.. list-table:: Insertion delay to the ends of the strip
   :header-rows: 1

   * - stage
     - cell
     - load
     - delay, ns
   * - port into the root
     - ``buf_4`` (the SDC's driving cell)
     - the root and 10 um, 0.01 pF
     - 0.15
   * - root
     - ``clkbuf_16``
     - its half's spine heads (up to three), one small inverter and 300 um
       down to the spine, 0.20 pF
     - 0.52
   * - spine head
     - ``clkinv_16``
     - 1,250 um of met3 and one inverter, 0.31 pF
     - 0.40
   * - end node
     - ``clkinv_16``
     - 1,250 um of met3 and up to twelve branches, 0.36 pF
     - 0.44
   * - branch
     - ``clkbuf_16``
     - up to six clusters and 900 um, 0.24 pF
     - 0.57
   * - cluster
     - ``clkbuf_16``
     - up to 16 gate copies and 500 um, 0.17 pF
     - 0.49
   * - gate copy
     - ``sdlclkp_4``
     - up to ten flops and 120 um, 0.04 pF
     - 0.50
   * - wires
     - two spine runs and a branch
     - Elmore delay, about 190 ohm and 0.3 pF each
     - 0.10
   * - total
     -
     -
     - 3.17

The middle region's path is about 0.6 ns shorter, since its branches hang one
run nearer the root, and the inner regions' paths equal the ends' within the
wire between their branches. Every branch is then padded with clock buffers
to within 0.05 ns of the latest branch's mean arrival. A branch that drives
SRAM gates counts its latest pin instead of its mean, since each SRAM's
``clk1`` is reached through one buffer more than its ``clk0``: counted by the
mean, bank 2's ``clk1`` pins came 0.1 ns after every flop (3.367 against
3.258 ns at ss, extracted, on route-s12c). The ``clk0`` pins are then padded
as units of their own, with the pad in front of the buffer that drives the
pin's wire, beside it. Then every gate copy
and leaf of both clocks whose mean lies more than 0.2 ns under the arrival
that 95% of them reach is padded to 0.1 ns under it, which brings ``aclk`` to
the same target. The latest units are left, so the padding adds nothing to
the insertion delay. The budget leaves 0.1 ns to 3.3 ns at placement
parasitics, and 0.3 ns more to the specification's 3.5 ns for extraction.
With the tree of run cts-s13a the flops' clock pins arrive at 2.872 to
3.229 ns at ss with placement parasitics and the SRAM clock pins at 2.835 to
3.035 ns (0.394 ns of skew), behind 450 padding buffers.

The spines and branches are routed on met3 and met4. The flow's
``set_routing_layers -clock met3-met4`` does not hold that by itself. On
release 1.0 global routing counted 5,535 clock nets (its GRT-0019 line) and
still put 500 to 600 um of the eastern feeds on met1, which made their taps
0.15 to 0.45 ns late. On route-15 its first routing of the design sent the
east spine's run up to the die's top edge and 1,007 um along it on met1, while
the west run kept to met3. Before detailed routing, every trunk net with more
than 100 um of met1 and met2 in its guides therefore gets guides of its own:
a met3 run along its driver's row of routing cells over the span of its pins,
met4 down to any pin in another row, and a via stack at each pin.

After routing, the ECO balances the ``clk`` tree once more against the
extracted parasitics at ss. Extraction moves whole regions of the strip: on
route-s12c the branches of the two end regions came 0.14 and 0.18 ns earlier
than the tree step's estimate, and those of the east middle region 0.08 ns
later. The ECO therefore first pads whole branches, a ``clkbuf_2`` in front of
a branch for each 0.2 ns or so that its mean lies before the latest branch's,
never so that its latest pin passes the latest register clock pin. Then each cell that drives register or SRAM clock pins
directly (a gate copy, a leaf or an SRAM pin buffer) is a unit. A unit whose
earliest pin arrives more than 0.45 ns before the latest pin of ``clk`` gets
a chain of ``clkbuf_2`` pads in front of its clock input, sized so that it
ends within that window without its own latest pin passing the latest. The
latest pin, and with it the insertion delay, does not move. At most 150
units are padded in a round, the earliest first; on route-s12c, padding unit
by unit alone took 840 pads in round 1 of eco-45. Before that, an
SRAM clock pin with more than 0.22 ns of slew at ss gets a ``clkbuf_8``
beside it, which keeps the SRAM clock pins within 150 ps at typical, and a
clock net that was routed with a detour and leaves a pin over 0.45 ns is
routed again. Every clock net that the ECO routes over more than 100 um gets
guides on met3 and met4 as the trunk does; a pad's short net keeps its global
route. In its second round the ECO also gives useful skew: a
unit whose registers capture a setup miss gets pads in front of its clock
input, never past the latest register clock pin, and only where the paths
that its registers launch keep their setup slack and the paths into them
their hold slack at ff. On eco-44 the register and SRAM clock pins arrive at
2.644 to 3.162 ns at ss, extracted (run signoff-9), and two units carry
such a pad.

In shift (``scan_en`` and ``test_mode`` high) both clock ports carry the
25 MHz test clock and every flop is a scan flop. The eight scan port pairs
give eight chains, each within one clock domain. Chain 7 holds the flops on
``aclk`` and chains 0 to 6 share those on ``clk``, balanced to within one flop
of each other. The longest chain must hold at most 1,600 flops, so a full
load or unload takes at most 64 us (1,600 cycles of 40 ns). In run route-10
the 11,215 flops gave chains of 1,593 or 1,594 flops on ``clk`` (11,155 in
all) and 60 on ``aclk``. The chains are stitched by location
after global placement, each running east along the north half of its band
and back west. Their ends do not lie at the scan pins: in route-10 chains 0
to 4 begin and end 1.4 to 1.9 mm from them, in segment input and edge setup,
so the scan ports' paths are long wires, timed in the shift mode. A chain
whose last flop lies more than 300 um from its ``scan_out`` pin ends on a
``buf_8`` beside that flop, which drives the run to a ``buf_2`` beside the
pin. On eco-44 chain 4 ended 1,602 um from its pin behind a ``buf_2`` alone,
and ``scan_out[4]`` had 1.172 ns of slew at ss.
``scan_en`` reaches the flops through a tree of buffers built after global
placement, each driving at most 64 neighbouring flops.

Sizes
-----

The plan set the block at about 37,000 cells with four walkers. The first
synthesis in the flow (commit ``69d9d0e``, three walkers, before scan, taps and
repair) gave 108,963 cells and 677,798 um2. The flow maps adders to parallel
prefix trees and keeps them from re-mapping, which meets 12.0 ns but costs
about 1.7 times the cells of an area mapping. Edge setup, whose two
18-bit dividers and two crossing products run at one segment a cycle, is half
of the cells. The planned size is therefore corrected to the placed design.

Synthesis now keeps the prefix trees and the delay mapping only in the units
whose paths need them at the slow corner, and maps the rest for area, with
Brent-Kung carry trees, full-adder cells in their carry-save
trees and ABC's area script (``flow/synth_area.tcl``). The units so mapped,
chosen from the placed timing report of run place-13, are the start products
of edge setup and their trees, the two crossing trees (on gates only, since a
full adder takes 1.2 ns at the slow corner), the crossbar's cover adders,
resolve's coverage, offset, column and pair adders, the backdrop table's
adder, the AXI registers and the status counters. Synthesis gives 89,311
cells, and placement 98,675 cells of 768,983 um2 at -0.02 ns WNS (run
place-14), against 118,217 cells and 830,584 um2 at 0 ns with every adder
kept as a prefix tree (run place-13). Mapping every unit for area gave
57,018 cells at synthesis but missed 12.0 ns by 5.0 ns, since the dividers,
the crossing products and the dispatcher need their speed.

The plan is therefore the placed design of run route-10, which has place-14's
mapping with arrays mapped first (88,988 cells at synthesis), unit by unit and
rounded to 100 cells. That is about 2.7 times the 37,000 cells that the
requirements give. Cells are counted as the floorplan check counts them: every
standard cell with a signal pin, antenna diodes included, and taps, fill and
decap left out (``scripts/cell_counts.py`` on the synthesis report and on a
layout's DEF). Instance names place every cell in its unit, and the buffers
that placement adds are listed apart.

.. list-table::
   :header-rows: 1

   * - unit
     - first plan
     - synthesis, route-10
     - placed, route-10
     - plan
     - what sets the size
   * - ``segment_input``
     - 1,500
     - 1,295
     - 1,221
     - 1,200
     - port register and 4-entry FIFO of 128-bit segments
   * - ``edge_setup``
     - 7,000
     - 39,324
     - 39,959
     - 40,000
     - two 18-bit dividers and two crossing products at one segment a cycle,
       on prefix trees for ss, with the start products and their trees mapped
       for area
   * - ``walker_dispatch`` and ``backdrop_table``
     - 3,000
     - 10,473
     - 9,486
     - 9,500
     - the dispatcher on prefix trees for ss, the backdrop adder mapped for
       area
   * - ``edge_walker`` (4 planned, 3 built)
     - 13,000
     - 14,406
     - 13,857
     - 13,900
     - one cell step per walker and cycle, on prefix trees for ss
   * - ``lane_crossbar``
     - 4,500
     - 9,634
     - 8,912
     - 8,900
     - cover adders and trees mapped for area
   * - eight ``accumulator_buffer`` in four banks, ``buffer_control``
     - 4,500
     - 8,675
     - 7,650
     - 7,700
     - the one-cycle update loop of each buffer (address compare, forward mux
       and 18-bit add) on prefix trees for ss
   * - ``resolve`` and ``coverage_output``
     - 3,000
     - 4,331
     - 4,199
     - 4,200
     - adders mapped for area
   * - ``axi_registers``, ``core_status``, reset synchronizers, top level
     - 2,000
     - 850
     - 811
     - 800
     - mapped for area (the first plan's clock gates are counted in their
       units, and its scan control with the placement buffers)
   * - buffers added in placement
     -
     -
     - 12,159
     - 12,200
     - timing and slew repair (11,692), the scan enable tree (272) and port
       buffers (195)
   * - total
     - 38,500
     - 88,988
     - 98,254
     - 98,400
     -

After placement the flow and the ECO add cells that the plan leaves out. From
route-10's placement to the final layout (eco-27, 111,910 cells) the clock
tree added 5,524 (trunk, taps, gate copies and padding), repair in the later
stages and both ECO rounds 1,231, and antenna diodes 6,901, which is 13,656
cells or 13.9% of the plan. The next release adds about 1,000 buffers at the
SRAM inputs, another 1.0%. The floorplan check therefore holds a placed or
routed layout to the plan within 5% under and 18% over it (93,480 to 116,112
cells). The upper bound takes those 14.9% and about 3% more for the diodes,
whose count every routing sets anew. The lower bound passes the design at
global placement, where CI checks it (96,959 cells on route-10), and fails one
that has lost a unit the size of the dispatcher. eco-27 lies within the band.

Unit boundaries
---------------

Every unit is clocked by ``clk``, except ``axi_registers``, which is clocked by
``aclk``. ``rst_sync_n`` is the core reset after its synchronizer, applied
synchronously. Only the two port handshake flops (``seg_ready`` and
``cov_valid``) are cleared asynchronously by the raw ``rst_n``. ``scan_en``
reaches every clock gate's test enable. The records are declared in
``rasterizer_pkg``. A valid/ready pair transfers in each cycle in which both are
high. A record is held stable while its valid is high and its ready is low.

.. list-table:: Boundaries between the units
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - ``segment_input``
     - ``edge_setup``
     - ``valid``, ``ready``, ``segment_t``
     - accepted segments in port order
   * - ``buffer_control``
     - ``segment_input``
     - ``init_done``
     - high from the cycle after the last post-reset clearing write is sampled
   * - ``axi_registers``
     - ``segment_input``
     - ``enable``
     - level; a group that has started is always finished
   * - ``edge_setup``
     - ``walker_dispatch``
     - ``valid``, ``ready``, ``setup_t``
     - one record per segment that adds something or ends a group, plus one
       end-of-group record for each tag change
   * - ``edge_setup``
     - ``core_status``
     - ``tag_error``
     - one-cycle pulse per tag change without ``last``
   * - ``walker_dispatch``
     - ``edge_walker`` (each)
     - ``load_valid``, ``load_ready``, ``setup_t``
     - fills the walker's next-segment register
   * - ``edge_walker`` (each)
     - ``walker_dispatch``
     - ``busy``, ``bank_valid``, ``bank[1:0]``
     - busy while any piece or output is held; the bank of the cell being walked
   * - ``walker_dispatch``
     - ``backdrop_table``
     - ``update_valid``, ``update_ready``, ``update_buffer``, ``update_ylo``, ``update_yhi``, ``update_negative``
     - adds a backdrop piece to one buffer's difference entries over four cycles
   * - ``resolve``
     - ``backdrop_table``
     - ``read_buffer``, ``read_row``, then ``read_value[15:0]`` one cycle later
     - the difference entry D of one row; resolve sums them in row order
   * - ``buffer_control``
     - ``backdrop_table``
     - ``clear_valid``, ``clear_buffer``
     - zeroes one buffer's table at the next edge
   * - ``buffer_control``
     - ``walker_dispatch``
     - ``accum_open``, ``accum_buffer``
     - a buffer is open for the current group; registered, falls at the edge
       that completes ``group_done``
   * - ``walker_dispatch``
     - ``buffer_control``
     - ``group_done_valid``, ``group_done_ready``, ``group_done_rule``
     - the group's records are all walked; accepted once the lanes, transport
       and accumulator pipelines are empty
   * - ``edge_walker`` (each)
     - ``lane_crossbar``
     - ``valid``, ``ready``, ``contribution_t``
     - one cell's contribution; ready is low only when the lane queue is full
   * - ``lane_crossbar``
     - banks
     - per bank ``valid``, ``bank_request_t``; ``idle``
     - merged requests after two transport stages; idle when every queue and
       stage is empty
   * - ``buffer_control``
     - ``resolve``
     - ``start_valid``, ``start_ready``, ``start_buffer``, ``start_rule``
     - a drained buffer to resolve
   * - ``resolve``
     - ``buffer_control``
     - ``finished``
     - one-cycle pulse once the buffer's last clearing write has been sampled
   * - ``resolve``
     - ``coverage_output``
     - ``valid``, ``ready``, ``data[31:0]``
     - beats in order
   * - core units
     - ``core_status``
     - ``segment_accepted``, each walker's ``valid`` and ``ready``, ``tile_done``
     - events for the counters; a contribution counts at its walker handshake

The backdrop table takes a piece only while ``update_ready`` is high, which is
when every piece taken is in the table. A piece that lies within one row is
taken five cycles after the previous one, and any other piece six cycles after
it. While a piece is being added to a table, a read of that table returns no
defined value, and reads of the other table are exact. Resolve reads a table
only after its group has been handed off. A clear empties its table at the next
edge and drops any piece being added to it.

The dispatcher dispatches only in a cycle in which ``accum_open`` is high and
it has no ``group_done`` pending. Because ``accum_open`` falls at the edge that
completes the handshake, nothing of the next group can enter the old buffer.
