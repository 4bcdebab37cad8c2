# Reference model against exact geometry
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))
import rasterizer_model as rm  # noqa: E402

PIXEL = 256
NONZERO = 0
EVENODD = 1


# Exact coverage

def clip_polygon(points, inside, crossing):
    result = []
    for index, point in enumerate(points):
        previous = points[index - 1]
        if inside(point):
            if not inside(previous):
                result.append(crossing(previous, point))
            result.append(point)
        elif inside(previous):
            result.append(crossing(previous, point))
    return result


def cross_x(line):
    return lambda a, b: (Fraction(line), a[1] + (b[1] - a[1]) * Fraction(line - a[0], b[0] - a[0]))


def cross_y(line):
    return lambda a, b: (a[0] + (b[0] - a[0]) * Fraction(line - a[1], b[1] - a[1]), Fraction(line))


def signed_area(points):
    total = 0
    for index, point in enumerate(points):
        previous = points[index - 1]
        total += previous[0] * point[1] - point[0] * previous[1]
    return Fraction(total, 2)


def exact_winding(polygons, origin=(0, 0)):
    """Integral of the winding number over every pixel of the tile, one pixel being 1.

    The sign follows the rasterizer, in which an upward edge adds cover to its right.
    Clipping a closed outline to a convex window keeps its winding number inside the
    window, so self-intersecting outlines are handled too.
    """
    winding = [[Fraction(0)] * rm.COLUMNS for _ in range(rm.ROWS)]
    for polygon in polygons:
        points = [(x - origin[0], y - origin[1]) for x, y in polygon]
        for row in range(rm.ROWS):
            low, high = PIXEL * row, PIXEL * row + PIXEL
            band = clip_polygon(points, lambda p: p[1] >= low, cross_y(low))
            band = clip_polygon(band, lambda p: p[1] <= high, cross_y(high))
            if len(band) < 3:
                continue
            for column in range(rm.COLUMNS):
                left, right = PIXEL * column, PIXEL * column + PIXEL
                cell = clip_polygon(band, lambda p: p[0] >= left, cross_x(left))
                cell = clip_polygon(cell, lambda p: p[0] <= right, cross_x(right))
                if len(cell) >= 3:
                    winding[row][column] -= signed_area(cell) / (PIXEL * PIXEL)
    return winding


def exact_fill(winding, rule):
    if rule == EVENODD:
        v = winding % 2
        return 2 - v if v > 1 else v
    return min(abs(winding), 1)


# Model runs

def polygon_words(polygons, rule, origin=(0, 0), tag=1, last=True):
    words = []
    for polygon in polygons:
        for index, (x0, y0) in enumerate(polygon):
            x1, y1 = polygon[(index + 1) % len(polygon)]
            words.append(rm.encode_segment(x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1], tag, rule, 0))
    if last:
        words[-1] |= 1 << 113
    return words


def render_alpha(polygons, rule, origin=(0, 0)):
    tiles, _, errors = rm.render(polygon_words(polygons, rule, origin))
    assert len(tiles) == 1 and errors == 0
    return rm.beats_to_alpha(tiles[0])


def coverage_errors(alpha, winding, rule):
    """Pixels whose alpha is more than 1 from round(255 * coverage)."""
    errors = []
    for row in range(rm.ROWS):
        for column in range(rm.COLUMNS):
            value = alpha[row][column]
            rounded = round(255 * exact_fill(winding[row][column], rule))
            if abs(value - rounded) > 1:
                errors.append((column, row, value, rounded))
    return errors


def check_coverage(polygons, rule, origin=(0, 0)):
    alpha = render_alpha(polygons, rule, origin)
    errors = coverage_errors(alpha, exact_winding(polygons, origin), rule)
    assert not errors, errors[:8]
    return alpha


def box(x0, y0, x1, y1):
    """Clockwise box, so its left edge runs upward."""
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def px(value):
    return round(value * PIXEL)


# Segment word and the worked example

def test_segment_word_round_trip():
    cases = [(0, 0, 16384, 8192, 0xBEEF, 1, 1), (-1, -8388608, 8388607, 5, 0, 0, 0), (-300, 17, -299, -18, 0xFFFF, 1, 0)]
    for x0, y0, x1, y1, tag, rule, last in cases:
        word = rm.encode_segment(x0, y0, x1, y1, tag, rule, last)
        assert word >> 114 == 0
        assert rm.decode_segment(word) == dict(x0=x0, y0=y0, x1=x1, y1=y1, tag=tag, rule=rule, last=last)
    assert rm.decode_segment(rm.encode_segment(1 << 23, 0, 0, 0, 0, 0, 0))['x0'] == -(1 << 23)


def test_unit_box_example():
    up = rm.setup(rm.encode_segment(px(10), px(5), px(10), px(6), 1, 0, 0))
    down = rm.setup(rm.encode_segment(px(11), px(6), px(11), px(5), 1, 0, 1))
    assert rm.walk(up) == [(10, 5, -32768, 256)]
    assert rm.walk(down) == [(11, 5, 32768, -256)]
    alpha = render_alpha([box(px(10), px(5), px(11), px(6))], NONZERO)
    lit = [(column, row, value) for row, line in enumerate(alpha) for column, value in enumerate(line) if value]
    assert lit == [(10, 5, 255)]


def test_beat_order():
    tiles, _, _ = rm.render(polygon_words([box(px(5), px(3), px(6), px(4))], NONZERO))
    beats = tiles[0]
    assert len(beats) == 512
    assert beats[3 * 16 + 1] == 0xFF << 8
    assert sum(1 for beat in beats if beat) == 1


# Exact coverage of small shapes

BOXES = [
    box(px(10), px(5), px(11), px(6)),
    box(px(2.25), px(3.5), px(9.75), px(7.125)),
    box(px(20.1), px(0.3), px(20.6), px(31.9)),
    box(px(40) + 1, px(10), px(40) + 2, px(20) + 3),
    box(0, 0, 16384, 8192),
    box(px(-5.5), px(-3.25), px(3.75), px(4.5)),
    box(px(60.5), px(28.5), px(70), px(40)),
]


@pytest.mark.parametrize('rule', [NONZERO, EVENODD])
@pytest.mark.parametrize('index', range(len(BOXES)))
def test_box(index, rule):
    check_coverage([BOXES[index]], rule)


TRIANGLES = [
    [(px(4), px(4)), (px(20), px(12)), (px(30), px(2))],
    [(px(10.3), px(1.7)), (px(11.1), px(30.2)), (px(12.9), px(15.5))],
    [(px(0.5), px(16.25)), (px(63.5), px(16.75)), (px(32), px(17.5))],
    [(px(5), px(5)), (px(25), px(25)), (px(25), px(5))],
    [(px(50), px(2)), (px(44), px(29)), (px(61), px(20))],
    [(px(1), px(1)), (px(1) + 40, px(30)), (px(2), px(1))],
]


@pytest.mark.parametrize('rule', [NONZERO, EVENODD])
@pytest.mark.parametrize('index', range(len(TRIANGLES)))
def test_triangle(index, rule):
    check_coverage([TRIANGLES[index]], rule)


def star(cx, cy, radius, points=5, step=2):
    corners = []
    for k in range(points):
        angle = math.pi / 2 + 2 * math.pi * k * step / points
        corners.append((round(cx + radius * math.cos(angle)), round(cy + radius * math.sin(angle))))
    return corners


STARS = [
    [star(px(16), px(16), px(15))],
    [star(px(48.3), px(15.7), px(14.2), 7, 3)],
    [star(px(60), px(4), px(12))],
    [star(px(16), px(16), px(15)), star(px(16), px(16), px(9))],
]


@pytest.mark.parametrize('rule', [NONZERO, EVENODD])
@pytest.mark.parametrize('index', range(len(STARS)))
def test_star(index, rule):
    alpha = check_coverage(STARS[index], rule)
    if index == 0:
        # centre has winding 2: filled for non-zero, a hole for even-odd
        assert alpha[16][16] == (255 if rule == NONZERO else 0)


def test_random_polygons():
    generator = random.Random(20240611)
    for _ in range(24):
        polygons = []
        for _ in range(generator.randint(1, 3)):
            corners = generator.randint(3, 6)
            polygons.append([(generator.randint(-3000, 19500), generator.randint(-2000, 10200)) for _ in range(corners)])
        check_coverage(polygons, generator.randint(0, 1))


# Tiles, backdrop and the right and top lines

WIDE_PATH = [
    [(px(-20), px(-6)), (px(5), px(30)), (px(70), px(36)), (px(150), px(20)), (px(200), px(-10)), (px(100), px(8)), (px(40), px(4))],
    box(px(30.5), px(10.5), px(140.25), px(14.75)),
    [(px(180), px(16)), (px(130), px(30)), (px(120), px(12))],
]


@pytest.mark.parametrize('rule', [NONZERO, EVENODD])
@pytest.mark.parametrize('tile', range(3))
def test_path_spanning_tiles(tile, rule):
    check_coverage(WIDE_PATH, rule, origin=(tile * 16384, 0))


def test_left_of_tile_backdrop():
    # steep edge at x = -3 spanning rows 0 to 5
    polygon = [(px(-3), px(0)), (px(-2.9), px(5.5)), (px(20.25), px(5.5)), (px(20.25), px(0))]
    record = rm.setup(rm.encode_segment(px(-3), px(0), px(-2.9), px(5.5), 1, 0, 0))
    assert not record['walk'] and record['backdrop']
    assert rm.backdrop_rows(record) == [256] * 5 + [128] + [0] * 26
    alpha = check_coverage([polygon], NONZERO)
    assert alpha[0][0] == 255 and alpha[5][0] == 128 and alpha[6][0] == 0
    check_coverage([polygon], EVENODD)


def test_backdrop_split_at_left_line():
    polygon = [(px(-6), px(2)), (px(6), px(26)), (px(9), px(26)), (px(9), px(2))]
    check_coverage([polygon], NONZERO)
    check_coverage([polygon], EVENODD)
    record = rm.setup(rm.encode_segment(px(-6), px(2), px(6), px(26), 1, 0, 0))
    assert record['backdrop'] and record['walk'] and record['back_yhi'] == record['sy']


def test_right_and_top_lines():
    # the clipped piece from (63.99609375, 0) to (64, 32) stays in column 63
    record = rm.setup(rm.encode_segment(16383, 0, 16384, 8192, 1, 0, 0))
    assert record['walk'] and {cell[0] for cell in rm.walk(record)} == {63}
    sliver = [(16383, 0), (16384, 8192), (16384 - 512, 8192), (16384 - 512, 0)]
    alpha = check_coverage([sliver], NONZERO)
    assert all(alpha[row][0] == 0 for row in range(rm.ROWS))
    assert all(alpha[row][63] >= 254 for row in range(rm.ROWS))

    # ends exactly on x = 64 and y = 32, slopes below one unit per row
    shapes = [
        [(px(60), px(28)), (px(60), px(32)), (px(64), px(32)), (px(64), px(28))],
        [(16384 - 3, 0), (16384, 8192), (16384 - 700, 8192 - 5), (16384 - 700, 0)],
        [(px(10), 8192 - 1), (px(50), 8192), (px(50), px(20)), (px(10), px(20))],
        [(px(30), px(25)), (16384, 8192), (16384 + 4000, 8192 + 3000), (px(30), 8192 + 2)],
        [(16384, 0), (16383, 8192), (px(58), 8192), (px(58), 0)],
        [(16384, 0), (16384 - 2, 8192 - 1), (16384 + 2, 8192), (16384 + 50, 0)],
    ]
    for shape in shapes:
        for rule in (NONZERO, EVENODD):
            alpha = check_coverage([shape], rule)
            assert all(alpha[row][0] == 0 for row in range(rm.ROWS))


# Coincident edges

def test_three_and_four_coincident_edges():
    edge = px(10) + 230
    for copies, expected in ((3, 78), (4, 104)):
        shapes = [box(edge, px(5), px(14), px(6))] * copies
        for rule in (NONZERO, EVENODD):
            alpha = check_coverage(shapes, rule)
            assert alpha[5][10] == expected
            assert alpha[5][12] == (255 if rule == NONZERO or copies % 2 else 0)
            assert alpha[5][14] == 0


def test_four_stacked_boxes_on_one_column_line():
    same = [box(px(10), px(5), px(11), px(6))] * 4
    nested = [box(px(7 + k), px(5), px(11), px(6)) for k in range(4)]
    for rule in (NONZERO, EVENODD):
        alpha = check_coverage(same, rule)
        assert alpha[5][10] == (255 if rule == NONZERO else 0)
        assert alpha[5][11] == 0
        alpha = check_coverage(nested, rule)
        if rule == NONZERO:
            assert alpha[5][7:12] == [255, 255, 255, 255, 0]
        else:
            assert alpha[5][7:12] == [255, 0, 255, 0, 0]


def test_area_code_for_negative_cover():
    word = ((-131072 & 0x3FFFF) << 14) | (-1024 & 0x3FFF)
    words = [0] * 64
    words[11] = word
    words[10] = ((-131072 & 0x3FFFF) << 14) | 1024
    assert rm.resolve_row(words, 0, NONZERO)[10:12] == [255, 0]
    assert rm.resolve_row(words, 0, EVENODD)[10:12] == [0, 0]


# Slopes and backdrop differences

def slope_problems(dx, dy, m, n):
    """Below 2^16 each way a slope is the exact floor cut to 17 significant bits, then saturated."""
    def cut(top, bottom):
        shift = max(top.bit_length() - bottom.bit_length() - 1, 0)
        return min(((top << 16) // bottom) >> shift << shift, rm.SLOPE_MAX)

    if dx == 0:
        expected = (0, rm.SLOPE_MAX)
    else:
        expected = (cut(abs(dx), dy) * (1 if dx > 0 else -1), cut(dy, abs(dx)))
    return [] if (m, n) == expected else [f'slopes {m}, {n}, expected {expected[0]}, {expected[1]}']


def test_slopes():
    generator = random.Random(16)
    for _ in range(4000):
        dx = generator.randint(-65535, 65535)
        dy = generator.randint(1, 65535)
        if generator.random() < 0.3:
            dx = generator.choice((-1, 1)) * generator.randint(0, 40)
        m, n = rm.slopes(dx, dy)
        assert not slope_problems(dx, dy, m, n), (dx, dy, slope_problems(dx, dy, m, n))
        assert rm.slopes(-dx, dy) == (-m, n)

    # every quotient is 18 bits wide, every slope 18 significant bits at most
    for _ in range(4000):
        a = generator.randint(1, (1 << 24) - 1)
        b = generator.randint(1, (1 << 24) - 1)
        assert (1 << 15) <= rm.mantissa(a) < (1 << 16) and (1 << 15) <= rm.mantissa(b) < (1 << 16)
        qm = (rm.mantissa(a) << 17) // rm.mantissa(b)
        assert (1 << 16) <= qm < (1 << 18)
        m, n = rm.slopes(a, b)
        for value in (m, n):
            assert value == rm.SLOPE_MAX or value >> max(value.bit_length() - 18, 0) << max(value.bit_length() - 18, 0) == value


def test_intersections_round_to_nearest():
    # first exits of short pieces from (1024, 0), exact crossings 2.5, -2.5, 1.75 and y = 1.75
    for dx, dy, exit in ((5, 512, (1027, 256)), (-5, 512, (1022, 256)), (7, 1024, (1026, 256)), (1024, 7, (1280, 2))):
        cells = rm.walk_cells(rm.setup(rm.encode_segment(1024, 0, 1024 + dx, dy, 1, 0, 0)))
        assert cells[0][4:6] == exit, (dx, dy, cells[0])
    # pieces clipped at y = 0, exact crossings 1000.5 and 1000.75
    for x1, y1 in ((1001, 1), (1003, 3)):
        record = rm.setup(rm.encode_segment(1000, -1, x1, y1, 1, 0, 0))
        assert (record['sx'], record['sy']) == (1001, 0)


def difference_problems(record, differences):
    problems = []
    if len(differences) != rm.ROWS or any(not -32768 <= value < 32768 for value in differences):
        return ['differences are not 32 signed 16-bit values']
    if sum(1 for value in differences if value) > 4:
        problems.append('more than four rows changed')
    running = 0
    for row, (difference, backdrop) in enumerate(zip(differences, rm.backdrop_rows(record))):
        running = (running + difference) & 0xFFFF
        if running != backdrop & 0xFFFF:
            problems.append(f'row {row}: running sum {running}, backdrop {backdrop & 0xFFFF}')
    return problems


def backdrop_record(low, high, sign=0):
    record = rm.empty_record(sign)
    record.update(backdrop=True, back_ylo=low, back_yhi=high)
    return record


def test_backdrop_differences():
    record = backdrop_record(300, 1000)
    assert rm.backdrop_differences(record) == [0, 212, 44, -24, -232] + [0] * 27
    assert rm.backdrop_rows(record)[:5] == [0, 212, 256, 232, 0]
    assert rm.backdrop_differences(backdrop_record(300, 1000, 1))[:5] == [0, -212, -44, 24, 232]
    assert rm.backdrop_differences(rm.empty_record()) == [0] * 32

    generator = random.Random(32)
    pieces = [(0, 8192), (0, 1), (8191, 8192), (256, 512), (7936, 8192), (5, 5 + 256 * 31)]
    for _ in range(2000):
        pieces.append(tuple(sorted(generator.sample(range(8193), 2))))
    for low, high in pieces:
        for sign in (0, 1):
            record = backdrop_record(low, high, sign)
            differences = rm.backdrop_differences(record)
            assert not difference_problems(record, differences), (low, high, sign)

    # segments left of the tile, through setup
    checked = 0
    for _ in range(2000):
        x0, y0 = generator.randint(-30000, 2000), generator.randint(-3000, 11000)
        x1, y1 = generator.randint(-30000, 20000), generator.randint(-3000, 11000)
        record = rm.setup(rm.encode_segment(x0, y0, x1, y1, 1, 0, 0))
        assert not difference_problems(record, rm.backdrop_differences(record)), (x0, y0, x1, y1)
        checked += record['backdrop']
    assert checked > 500


# Walker invariants

def row_heights(low, high):
    return [rm.clamp(high, PIXEL * row, PIXEL * row + PIXEL) - rm.clamp(low, PIXEL * row, PIXEL * row + PIXEL) for row in range(rm.ROWS)]


def walk_problems(record, cells):
    problems = []
    if not cells:
        return problems
    if cells[0][2:4] != (record['sx'], record['sy']):
        problems.append('first entry is not the start point')
    if cells[-1][4:6] != (record['ex'], record['ey']):
        problems.append('last exit is not the end point')
    if len(cells) > 96:
        problems.append('more than 96 cells')
    for index, (cx, cy, x0, y0, x1, y1) in enumerate(cells):
        if not (0 <= cx < rm.COLUMNS and 0 <= cy < rm.ROWS):
            problems.append(f'cell {cx},{cy} outside the tile')
        for x, y in ((x0, y0), (x1, y1)):
            if not (PIXEL * cx <= x <= PIXEL * cx + PIXEL and PIXEL * cy <= y <= PIXEL * cy + PIXEL):
                problems.append(f'point {x},{y} outside cell {cx},{cy}')
        if y1 < y0:
            problems.append(f'cell {cx},{cy} runs downward')
        if (x1 - x0) * record['dir'] < 0 or (record['dir'] == 0 and x1 != x0):
            problems.append(f'cell {cx},{cy} runs against the walk direction')
        if index:
            before = cells[index - 1]
            if before[4:6] != (x0, y0):
                problems.append(f'exit of cell {index - 1} is not the entry of cell {index}')
            if abs(before[0] - cx) + abs(before[1] - cy) != 1:
                problems.append(f'cell {index} is not next to cell {index - 1}')
    return problems


def cover_problems(record, contributions, backdrop, expected):
    covers = [0] * rm.ROWS
    for _, row, area, cover in contributions:
        covers[row] += cover
        if abs(area) > 128 * abs(cover) or cover == 0 or abs(cover) > PIXEL:
            return [f'contribution out of range: {area}, {cover}']
    sign = -1 if record['sign'] else 1
    totals = [covers[row] + backdrop[row] for row in range(rm.ROWS)]
    wanted = [sign * height for height in expected]
    return [] if totals == wanted else [f'row covers {totals} differ from heights {wanted}']


def random_segment(generator):
    choice = generator.random()
    if choice < 0.4:
        x0, y0 = generator.randint(-600, 17000), generator.randint(-600, 8800)
        return x0, y0, x0 + generator.randint(-1200, 1200), y0 + generator.randint(-1200, 1200)
    if choice < 0.8:
        return tuple(generator.randint(-20000, 36000) for _ in range(4))
    # nearly vertical, where the rounded crossings reach the clamps
    x0, y0 = generator.randint(-5, 16390), generator.randint(-5, 8200)
    return x0, y0, x0 + generator.randint(-3, 3), y0 + generator.randint(-3000, 3000)


def test_walk_invariants():
    generator = random.Random(99)
    checked = 0
    for _ in range(3000):
        x0, y0, x1, y1 = random_segment(generator)
        record = rm.setup(rm.encode_segment(x0, y0, x1, y1, 1, 0, 0))
        cells = rm.walk_cells(record)
        assert not walk_problems(record, cells), (x0, y0, x1, y1, walk_problems(record, cells)[:3])
        if max(x0, x1) > 16384 or y0 == y1:
            continue
        low, high = sorted((y0, y1))
        expected = row_heights(max(low, 0), min(high, 8192))
        problems = cover_problems(record, rm.walk(record), rm.backdrop_rows(record), expected)
        assert not problems, (x0, y0, x1, y1, problems)
        checked += 1
    assert checked > 1500


def test_walk_right_of_tile_keeps_row_covers():
    generator = random.Random(5)
    for _ in range(500):
        x0, y0 = generator.randint(-3000, 16000), generator.randint(-500, 8700)
        x1, y1 = generator.randint(16385, 30000), generator.randint(-500, 8700)
        record = rm.setup(rm.encode_segment(x0, y0, x1, y1, 1, 0, 0))
        if not record['walk']:
            continue
        low, high = record['sy'], record['ey']
        if record['backdrop']:
            low, high = min(low, record['back_ylo']), max(high, record['back_yhi'])
        expected = row_heights(low, high)
        assert not cover_problems(record, rm.walk(record), rm.backdrop_rows(record), expected)


# Groups

def test_tag_change_closes_group():
    a = rm.encode_segment(px(1), px(1), px(1), px(3), 7, 1, 0)
    b = rm.encode_segment(px(2), px(3), px(2), px(1), 7, 0, 0)
    c = rm.encode_segment(px(5), px(1), px(5), px(2), 9, 1, 0)
    d = rm.encode_segment(px(6), px(2), px(6), px(1), 9, 1, 1)
    tiles, contributions, errors = rm.render([a, b, c, d])
    assert errors == 1 and len(tiles) == 2 and contributions == 6
    first = rm.beats_to_alpha(tiles[0])
    assert first[1][1] == 255 and first[2][1] == 255 and first[1][5] == 0


def test_no_error_after_last_and_empty_group():
    words = [rm.encode_segment(0, 0, 0, 0, 3, 0, 1), rm.encode_segment(0, 0, 5, 0, 4, 0, 1)]
    tiles, contributions, errors = rm.render(words)
    assert errors == 0 and contributions == 0
    assert tiles == [[0] * 512, [0] * 512]


def test_fill_rule_of_last_segment():
    shapes = [box(px(10), px(5), px(11), px(6))] * 2
    words = polygon_words(shapes, NONZERO)
    assert rm.beats_to_alpha(rm.render(words)[0][0])[5][10] == 255
    words[-1] |= 1 << 112
    assert rm.beats_to_alpha(rm.render(words)[0][0])[5][10] == 0


# The checks themselves fail on bad input

def test_checks_reject_bad_input():
    polygons = [box(px(2.25), px(3.5), px(9.75), px(7.125))]
    alpha = render_alpha(polygons, NONZERO)
    winding = exact_winding(polygons)
    alpha[4][5] -= 2
    assert coverage_errors(alpha, winding, NONZERO) == [(5, 4, 253, 255)]
    # row 7 is an eighth covered, 31.875 of 255: 30 and 34 fail, 31 and 33 pass
    for value, failing in ((30, True), (31, False), (33, False), (34, True)):
        alpha[7][5] = value
        assert bool([error for error in coverage_errors(alpha, winding, NONZERO) if error[1] == 7]) == failing

    assert slope_problems(3, 7, *rm.slopes(3, 7)) == []
    assert slope_problems(3, 7, 28087, rm.slopes(3, 7)[1])
    assert slope_problems(40000, 3, (40000 << 16) // 3, rm.slopes(40000, 3)[1])
    assert slope_problems(-3, 7, 28086, rm.slopes(-3, 7)[1])

    record = backdrop_record(300, 1000)
    dropped = rm.backdrop_differences(record)
    dropped[4] = 0
    assert difference_problems(record, dropped) == [f'row {row}: running sum 232, backdrop 0' for row in range(4, 32)]
    assert 'more than four rows changed' in difference_problems(backdrop_record(0, 8192), rm.backdrop_rows(backdrop_record(0, 8192)))

    record = rm.setup(rm.encode_segment(100, 100, 3000, 2000, 1, 0, 0))
    cells = rm.walk_cells(record)
    broken = cells[:3] + [cells[3][:2] + (cells[3][2] + 1,) + cells[3][3:]] + cells[4:]
    assert walk_problems(record, broken)
    expected = row_heights(100, 2000)
    expected[3] += 1
    assert cover_problems(record, rm.walk(record), rm.backdrop_rows(record), expected)
