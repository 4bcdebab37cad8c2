Rasterizer interface
====================

The rasterizer takes segments on a 128-bit valid/ready stream, renders one
64x32 tile for each group of segments and streams its coverage as 8-bit alpha
values, four per beat, on a 32-bit valid/ready stream. A 32-bit AXI4-Lite slave
gives control, status and counters. This document gives everything that is
seen at the ports. The arithmetic that turns segments into alpha values is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 83.3 MHz (12.0 ns), duty cycle 45% to 55%
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two outside the block
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk``
     - segment valid
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - segment ready
   * - ``seg_data``
     - in
     - 128
     - ``clk``
     - segment word
   * - ``cov_valid``
     - out
     - 1
     - ``clk``
     - coverage beat valid
   * - ``cov_ready``
     - in
     - 1
     - ``clk``
     - coverage beat ready
   * - ``cov_data``
     - out
     - 32
     - ``clk``
     - four alpha values
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - ``aclk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - write response, always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - ``aclk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - read data, always OKAY
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Clocks
------

``aclk`` is ``clk`` divided by two outside the block, and its rising edges
coincide with every other rising edge of ``clk``. Paths between the two clocks
are synchronous. At the block's pins, an ``aclk`` edge may lead or lag its
``clk`` edge by at most 0.15 ns, and this skew is added to the setup and hold
uncertainty between the two clocks. The high time of ``clk`` lies between 5.4
and 6.6 ns. SRAM read data follows the falling edge of ``clk``, so the read
paths are timed with the falling edge at 6.6 ns.

Segment word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - x0, signed 16.8 pixels, tile-relative
   * - 47:24
     - y0
   * - 71:48
     - x1
   * - 95:72
     - y1
   * - 111:96
     - path tag
   * - 112
     - fill rule (0 non-zero, 1 even-odd)
   * - 113
     - last segment of the group
   * - 127:114
     - reserved, ignored

Groups and tiles
----------------

A group is the run of segments up to and including one with ``last`` set.
Every group produces exactly one tile of 512 beats, even when no segment
touches the tile. The fill rule of the group's last segment applies to the
whole tile. Segments of one group may be processed in any order, and the result
does not depend on it.

A segment whose tag differs from the tag of the open group closes that group at
the previous segment, as if that segment had ``last`` set. The tile is emitted
with the previous segment's fill rule, the sticky ``TAG_ERROR`` bit is set, and
the new segment opens the next group. The error is raised only between two
segments of one group, never for the first segment after a ``last``.
``TAG_ERROR`` is set when the segment that changes the tag enters edge setup,
which can wait until a buffer is free. A segment that changes the tag while
``ENABLE`` is clear is taken, and the group that it opens is finished.

Endpoints may lie anywhere in the 16.8 range. Every crossing of a segment with
the tile's edges and with the pixel grid is rounded to the nearest unit (1/256
pixel), with slopes of 17 significant bits, as the specification's
"Intersections" section gives. With both endpoints within one tile of the
tile, a crossing with the tile's edges is within one unit of the exact one,
and a crossing between pixels lies less than 1.5 units from the exact
segment: up to 0.5 from the rounding of the walk's start where it lies on a
tile edge, under 0.5 from the slopes' truncation (under 2^-16 of the distance
from the endpoint along the segment's longer axis, at most 32,768 units into
the tile) and up to 0.5 from the crossing's own rounding. The segment (32739,
1932) to (322, 5301), in units, crosses x = 1280 at (1280, 5200), 1.43 units
from the exact segment, and over 100,000 random segments within one tile of
the tile 0.31% of the crossings between pixels lay beyond one unit
(``tests/accuracy.py crossings``). Farther endpoints add the slopes' error over
the longer distance, as "Intersections" gives.

The exact coverage of a pixel is its mean winding number: its magnitude, up
to 1, under non-zero, and under even-odd the mean taken modulo 2 and folded
about 1 (v = w mod 2, then 2 - v where v > 1). That is the covered area where
the path does not overlap itself within the pixel.

With every endpoint within one tile of the tile, alpha is less than 1 + 1.5 k
from 255 times the exact coverage, where k counts the segments that pass within
1.5 units of the pixel, a segment sent twice counting twice. Under non-zero
this holds while the heights of the segments inside the pixel add up to less
than four pixels, those inside each pixel to its left in the row to less than
32 pixels, and the row's winding number left of the tile stays from -128 to
under 128; beyond that an area, a cover or the backdrop can wrap, as the
specification's "Resolve" section gives. Alpha's rounding gives less than 1.
Each segment adds less than 1.5: its walk lies less than 1.5 units from the
exact segment along the segment's shorter axis, and the pixel is 256 units
along the longer one, so the area between them is under 1.5/256 of the pixel,
with 0.5 square units more from the halving of the area. A segment with both endpoints in the tile has no
start rounding and lies at most 16,384 units from its start, so it adds less
than 0.75 and counts only within 0.75 units. A segment along a pixel line adds
nothing. So alpha is less than 1 off where no segment comes that close, less
than 1.75 off where the only one has both endpoints in the tile, and less than
2.5, 4 and 5.5 off where one, two and three segments do. The triangle (12080,
6373), (4424, 7811), (11941, 6695), sent twice, is 2.71 off at pixel (29, 28),
which four segments cross. Over 300 random polygons with corners up to 12
pixels outside the tile, 49 of 614,400 pixels were off by 2 from the rounded
value, and the largest difference from 255 times the coverage was 1.97
(``tests/accuracy.py near``). A farther endpoint costs accuracy with its
distance. On triangles with two corners within 8 pixels of the tile and the
third d pixels from its centre, 300 for each d, the largest difference from 255
times the coverage was 1.8 at d = 64, 3.5 at 512, 6.3 at 1,000, 12.6 at 2,000,
41 at 8,000 and 172 at 32,000 (``tests/accuracy.py far``).

Coverage stream
---------------

Beat k of a tile (0 to 511) carries row k / 16, columns 4 (k mod 16) to
4 (k mod 16) + 3, with column 4 (k mod 16) in bits 7:0. Row 0 is y in [0, 1)
pixel. A tile takes 512 cycles while ``cov_ready`` stays high. The stream has
no framing, so the compositor counts 512 beats a tile.

Handshakes
----------

``seg_data`` and ``seg_valid`` go straight into flops, and ``seg_ready``,
``cov_valid`` and ``cov_data`` come straight from flops. ``cov_ready`` acts in
the cycle of the transfer. The segment port accepts only when the post-reset
clear has finished and either ``ENABLE`` is set or a group is open.

A segment accepted while no other segment or tile is in the block has its
first SRAM write sampled at the 23rd ``clk`` edge after its transfer, within
the 24 cycles of the requirements.

AXI4-Lite
---------

The slave handles one write and one read at a time. A write whose two valids
are seen at an ``aclk`` edge with no write response pending is taken at the
next edge, where ``s_axi_bvalid`` rises; ``s_axi_awready`` and
``s_axi_wready`` are high together for the one cycle between, and
``s_axi_bvalid`` is held until ``s_axi_bready``. A read likewise: an
``s_axi_arvalid`` seen with no read response pending is taken at the next
edge, where ``s_axi_rvalid`` rises, and ``s_axi_rvalid`` is held until
``s_axi_rready``. Both responses are
always OKAY. Address bits 1:0 are ignored. An address outside the map reads 0
and ignores writes. Byte strobes apply to ``CONTROL``; ``STATUS`` and ``COMMAND``
act on bits whose byte strobe is set.

When a read and a write of ``CONTROL`` are taken at the same ``aclk`` edge,
the read returns the value from before the write. A read taken one edge after
the write may return either value, and a read taken two or more edges after it
returns the new one. A ``STATUS`` clear or a ``COMMAND`` acts within 32 ``clk``
cycles of its write response (below). Bits of a register that the map does not
name read 0.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0
     - bit 0 ``ENABLE``: take new groups; bit 1 ``IRQ_ENABLE``. A write acts at
       the ``aclk`` edge that takes it, and the segment port follows from the
       next ``clk`` edge.
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``TAG_ERROR`` (sticky, write 1 to clear); bit 1 ``INIT_DONE`` (read
       only, the post-reset clear has finished); bit 2 ``GROUP_OPEN`` (read
       only), set from the ``clk`` edge after the port takes a segment without
       ``last`` to the ``clk`` edge after it takes one with ``last``
   * - 0x08
     - ``COMMAND``
     - write only, reads 0
     - 0
     - bit 0 ``CLEAR_COUNTERS``: writing 1 clears the three counters once
   * - 0x0C
     - ``SEGMENTS``
     - read only
     - 0
     - segments accepted, wrapping
   * - 0x10
     - ``TILES``
     - read only
     - 0
     - tiles whose last beat has been transferred, wrapping
   * - 0x14
     - ``CONTRIBUTIONS``
     - read only
     - 0
     - cell contributions sent by the walkers, wrapping
   * - 0x18
     - ``CONFIG``
     - read only
     - WALKERS
     - bits 3:0 the number of walkers

``irq`` is ``TAG_ERROR`` and ``IRQ_ENABLE``, registered on ``aclk``.

A ``STATUS`` or counter read returns the value at the ``aclk`` edge that
takes the read address. A counter trails the event at the port by at most 8
``clk`` cycles. A ``CLEAR_COUNTERS`` drops the events that fall in the cycle in which it acts,
and a tag error in the cycle in which a ``STATUS`` clear acts leaves
``TAG_ERROR`` set. A ``STATUS`` clear or a ``COMMAND`` is held as a level until the core
acknowledges it, so it acts exactly once. The write response does not wait for
it. While the core is in reset, the request waits and acts after the reset;
both actions only clear, so an action repeated by a reset in mid-handshake
changes nothing. Each acts within 32 ``clk`` cycles of its write response when
the core is out of reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
     - first transfer after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the whole core: open group, walkers, queues, the tile in progress,
       counters, ``TAG_ERROR``; both buffers are cleared again in 512 cycles
     - ``CONTROL``
     - ``seg_ready`` rises at the 517th ``clk`` edge after ``rst_n`` rises,
       the 515th in test mode; ``cov_valid`` stays low until the next group's
       tile
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - ``CONTROL`` (so ``ENABLE`` and ``IRQ_ENABLE`` are 0), pending AXI
       transfers and ``irq``; a ``STATUS`` clear or ``COMMAND`` that has not
       acted when ``aresetn`` falls acts once or not at all
     - the core, its counters and ``TAG_ERROR``
     - an access offered in the first ``aclk`` cycle after the release is
       taken within four ``aclk`` edges

``rst_n`` clears ``seg_ready`` and ``cov_valid`` asynchronously, so neither port
transfers from the moment it falls. Every other core flop is reset through the
``clk`` two-stage synchronizer, so its reset value appears at a clock edge.
``aresetn`` clears the AXI ready and valid outputs asynchronously, and the rest
of the AXI side through its own synchronizer. In test mode both synchronized
resets are taken from their ports.

A tile interrupted by ``rst_n`` is abandoned. The compositor, which shares
``rst_n``, restarts its beat count, and output resumes at beat 0 of the next
group's tile. When ``aresetn`` alone clears ``ENABLE``, the core finishes the
open group, and a group that a tag change opens from it, and takes no other new
group until ``ENABLE`` is set again.

Scan
----

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) both clock ports carry the
25 MHz test clock, every flop is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``, each chain within one clock domain, and every clock gate is
enabled.
