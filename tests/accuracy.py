"""Accuracy figures of the interface specification's section Groups and tiles, on the reference model.

    python3 tests/accuracy.py crossings [COUNT]   distance of the walk's crossings from the exact segment
    python3 tests/accuracy.py near [COUNT]        alpha against the exact coverage, corners near the tile
    python3 tests/accuracy.py far [COUNT]         the same with one corner of a triangle far from the tile

The seeds are fixed, so each call repeats its figures. It is a measurement, not a test, and CI does not run it.
"""
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))
import rasterizer_model as rm  # noqa: E402
import test_model as tm  # noqa: E402

UNIT = 256
TILE_X = 64 * UNIT
TILE_Y = 32 * UNIT
FAR_DISTANCES = [64, 256, 512, 1000, 2000, 4000, 8000, 16000, 32000]


def distance(point, x0, y0, x1, y1):
    """Distance of a point from the line through the exact segment, in units."""
    return abs((x1 - x0) * (point[1] - y0) - (y1 - y0) * (point[0] - x0)) / math.hypot(x1 - x0, y1 - y0)


def crossings(x0, y0, x1, y1):
    """The walk's crossings of the segment, as (point, on_tile_edge), endpoints left out."""
    points = set()
    for cell in rm.walk_cells(rm.setup(rm.encode_segment(x0, y0, x1, y1, 1, 0, 0))):
        points.add((cell[2], cell[3]))
        points.add((cell[4], cell[5]))
    points -= {(x0, y0), (x1, y1)}
    return [(point, point[0] in (0, TILE_X) or point[1] in (0, TILE_Y)) for point in points]


def within_one_tile(generator):
    """A segment whose endpoints lie within one tile of the tile, with many nearly flat or steep ones."""
    x0, x1 = (generator.randint(-TILE_X, 2 * TILE_X) for _ in range(2))
    y0, y1 = (generator.randint(-TILE_Y, 2 * TILE_Y) for _ in range(2))
    choice = generator.random()
    if choice < 0.3:
        y1 = y0 + generator.randint(-30, 30)
    elif choice < 0.4:
        x1 = max(-TILE_X, min(2 * TILE_X, x0 + generator.randint(-30, 30)))
    return x0, y0, x1, y1


def report_crossings(count):
    for segment in [(32739, 1932, 322, 5301), (-16383, 47, 27308, 49)]:
        point, _ = max(crossings(*segment), key=lambda item: distance(item[0], *segment))
        print(f'segment {segment}: farthest crossing {point} at {distance(point, *segment):.3f} units')
    generator = random.Random(2026)
    worst = {True: (0.0, None), False: (0.0, None)}
    beyond_one = total = 0
    for _ in range(count):
        segment = within_one_tile(generator)
        if segment[1] == segment[3]:
            continue
        for point, on_edge in crossings(*segment):
            d = distance(point, *segment)
            if not on_edge:
                total += 1
                beyond_one += d > 1
            if d > worst[on_edge][0]:
                worst[on_edge] = (d, segment)
    print(f'{count} segments within one tile of the tile')
    print(f'  crossings with the tile edges: farthest {worst[True][0]:.3f} units, segment {worst[True][1]}')
    print(f'  crossings between pixels: farthest {worst[False][0]:.3f} units, segment {worst[False][1]};'
          f' {beyond_one} of {total} beyond one unit')


def alpha_differences(polygons):
    """Largest |alpha - 255 x coverage| over the tile, and the number of pixels off the rounded value by 2 or more."""
    alpha = tm.render_alpha(polygons, tm.NONZERO)
    winding = tm.exact_winding(polygons)
    largest, off_by_two = 0.0, 0
    for row in range(rm.ROWS):
        for column in range(rm.COLUMNS):
            exact = 255 * tm.exact_fill(winding[row][column], tm.NONZERO)
            largest = max(largest, float(abs(alpha[row][column] - exact)))
            off_by_two += abs(alpha[row][column] - round(exact)) >= 2
    return largest, off_by_two


def near_corner(generator, margin):
    return (generator.randint(-margin * UNIT, TILE_X + margin * UNIT),
            generator.randint(-margin * UNIT, TILE_Y + margin * UNIT))


def report_near(count):
    generator = random.Random(20261229)
    largest = off_by_two = 0
    for _ in range(count):
        polygons = [[near_corner(generator, 12) for _ in range(generator.randint(3, 6))]
                    for _ in range(generator.randint(1, 3))]
        figures = alpha_differences(polygons)
        largest, off_by_two = max(largest, figures[0]), off_by_two + figures[1]
    print(f'{count} polygons of 1 to 3 outlines with 3 to 6 corners up to 12 pixels outside the tile:'
          f' largest difference {largest:.2f}, {off_by_two} of {count * rm.ROWS * rm.COLUMNS} pixels off by 2 or more')


def report_far(count):
    for d in FAR_DISTANCES:
        generator = random.Random(d)
        largest = 0.0
        for _ in range(count):
            angle = generator.uniform(0, 2 * math.pi)
            far = (round((32 + d * math.cos(angle)) * UNIT), round((16 + d * math.sin(angle)) * UNIT))
            largest = max(largest, alpha_differences([[near_corner(generator, 8), near_corner(generator, 8), far]])[0])
        print(f'd = {d} pixels: {count} triangles, largest difference {largest:.2f}')


if __name__ == '__main__':
    if len(sys.argv) < 2 or sys.argv[1] not in ('crossings', 'near', 'far'):
        sys.exit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else {'crossings': 100000, 'near': 300, 'far': 300}[sys.argv[1]]
    {'crossings': report_crossings, 'near': report_near, 'far': report_far}[sys.argv[1]](count)
