Accuracy of the arithmetic on the reference model
=================================================

The accuracy figures of the interface specification (section Groups and
tiles) come from ``tests/accuracy.py`` on the reference model at commit
5afcb35, one call per part, with the script's fixed seeds. CI does not run
it. Each call takes about four minutes on one core.

``python3 tests/accuracy.py crossings`` (distance of the walk's crossings
from the line through the exact segment)::

    segment (32739, 1932, 322, 5301): farthest crossing (1280, 5200) at 1.430 units
    segment (-16383, 47, 27308, 49): farthest crossing (16128, 47) at 1.488 units
    100000 segments within one tile of the tile
      crossings with the tile edges: farthest 0.969 units, segment (-16353, 2204, 28921, 2233)
      crossings between pixels: farthest 1.376 units, segment (13575, 5606, -14920, 5576); 5108 of 1629854 beyond one unit

The two named segments come close to the bound of the specification's
section Intersections, under 1.5 units (0.5 for the rounding of the walk's
start on a tile edge, under 2^-16 of the distance from P along the longer
axis, which is at most 32,768 units into the tile, and 0.5 for the
crossing's own rounding): 1.430 against 1.48 for the first (31,459 units
from P) and 1.488 against 1.496 for the second (32,511 units). The random
sample stays further below it.

``python3 tests/accuracy.py near`` (alpha against 255 times the exact
coverage, the pixel's mean winding number under non-zero)::

    300 polygons of 1 to 3 outlines with 3 to 6 corners up to 12 pixels outside the tile: largest difference 1.97, 49 of 614400 pixels off by 2 or more

``python3 tests/accuracy.py far`` (triangles with two corners within 8
pixels of the tile and the third d pixels from its centre)::

    d = 64 pixels: 300 triangles, largest difference 1.83
    d = 256 pixels: 300 triangles, largest difference 2.20
    d = 512 pixels: 300 triangles, largest difference 3.50
    d = 1000 pixels: 300 triangles, largest difference 6.28
    d = 2000 pixels: 300 triangles, largest difference 12.57
    d = 4000 pixels: 300 triangles, largest difference 26.06
    d = 8000 pixels: 300 triangles, largest difference 40.62
    d = 16000 pixels: 300 triangles, largest difference 81.29
    d = 32000 pixels: 300 triangles, largest difference 172.45

Not run here: the throughput figures of the specification's section
Throughput with four walkers (``seg_ready`` low in 224 to 310 of 6,240 to
7,141 cycles, ``walker_rate`` 0.587 to 0.596) come from a bench run on eight
dense groups at 2.46 crossings a segment whose input generator is not in the
repository, and were not repeated.
