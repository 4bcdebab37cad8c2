"""Sustained dense UI workload: text and icon paths cut into tile groups."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rasterizer_model as rm  # noqa: E402

UNIT = 256
TILE_WIDTH = 64
TILE_HEIGHT = 32
SEED = 2024
NONZERO = 0
EVENODD = 1


# Outline primitives, in pixels, y up

def signed_area(points):
    total = 0.0
    for index, point in enumerate(points):
        previous = points[index - 1]
        total += previous[0] * point[1] - point[0] * previous[1]
    return total / 2


def oriented(points, outer=True):
    """Outer contours run clockwise and holes counterclockwise."""
    clockwise = signed_area(points) < 0
    return list(points) if clockwise == outer else list(reversed(points))


def rect(x0, y0, x1, y1, outer=True):
    return oriented([(x0, y0), (x0, y1), (x1, y1), (x1, y0)], outer)


def arc(cx, cy, rx, ry, start, stop, generator):
    """Points of an elliptical arc, flattened to chords of 1 to 4 px."""
    span = abs(stop - start)
    length = span * math.sqrt((rx * rx + ry * ry) / 2)
    chord = generator.uniform(1.2, 3.6)
    count = max(1, min(math.ceil(length / chord), int(length)))
    if abs(span - 2 * math.pi) < 1e-9:
        count = max(count, 3)
    return [(cx + rx * math.cos(start + (stop - start) * k / count),
             cy + ry * math.sin(start + (stop - start) * k / count)) for k in range(count + 1)]


def ring(cx, cy, rx, ry, weight, generator):
    outer = arc(cx, cy, rx, ry, 0, 2 * math.pi, generator)[:-1]
    inner = arc(cx, cy, rx - weight, ry - weight, 0, 2 * math.pi, generator)[:-1]
    return [oriented(outer, True), oriented(inner, False)]


def disc(cx, cy, rx, ry, generator):
    return [oriented(arc(cx, cy, rx, ry, 0, 2 * math.pi, generator)[:-1], True)]


def band(cx, cy, rx, ry, weight, start, stop, generator):
    """Part of a ring between two angles, as one closed contour."""
    outer = arc(cx, cy, rx, ry, start, stop, generator)
    inner = arc(cx, cy, rx - weight, ry - weight, stop, start, generator)
    return [oriented(outer + inner, True)]


def slab(x0, y0, x1, y1, weight):
    return [oriented([(x0, y0), (x1, y1), (x1 + weight, y1), (x0 + weight, y0)], True)]


# Glyphs

class Font:
    def __init__(self, x_height, ascender, descender, weight, advance):
        self.x_height = x_height
        self.ascender = ascender
        self.descender = descender
        self.weight = weight
        self.advance = advance

    def glyph(self, letter, x, base, generator):
        h = self.x_height
        a = self.ascender
        d = self.descender
        s = self.weight
        w = self.advance - s - 0.6
        r = w / 2
        mid = base + h / 2
        contours = []

        def stem(left, low, high):
            contours.append(rect(left, low, left + s, high))

        def bar(left, right, level):
            contours.append(rect(left, level, right, level + s))

        if letter == 'o':
            contours += ring(x + r, mid, r, h / 2, s, generator)
        elif letter == 'c':
            contours += band(x + r, mid, r, h / 2, s, 0.7, 2 * math.pi - 0.7, generator)
        elif letter == 'e':
            contours += band(x + r, mid, r, h / 2, s, 0.0, 2 * math.pi - 0.8, generator)
            bar(x + s / 2, x + w - s / 2, mid - s / 2)
        elif letter == 'a':
            contours += ring(x + r - s / 4, mid, r - s / 4, h / 2, s, generator)
            stem(x + w - s, base, base + h)
        elif letter in 'bdpq':
            contours += ring(x + r, mid, r, h / 2, s, generator)
            left = x if letter in 'bp' else x + w - s
            if letter in 'bd':
                stem(left, base, base + a)
            else:
                stem(left, base - d, base + h)
        elif letter == 'l':
            stem(x + w / 2 - s / 2, base, base + a)
        elif letter == 'i':
            stem(x + w / 2 - s / 2, base, base + h)
            contours += disc(x + w / 2, base + h + 1.4 * s, s * 0.6, s * 0.6, generator)
        elif letter == 't':
            stem(x + w / 2 - s / 2, base, base + a - 1)
            bar(x, x + w, base + h - s)
        elif letter in 'nmhr':
            humps = 2 if letter == 'm' else 1
            width = w / humps
            stem(x, base, base + (a if letter == 'h' else h))
            for hump in range(humps):
                left = x + hump * width
                contours += band(left + width / 2, base + h - width / 2, width / 2, width / 2, s, 0, math.pi, generator)
                if letter != 'r':
                    stem(left + width - s, base, base + h - width / 2)
        elif letter == 'u':
            contours += band(x + r, base + r, r, r, s, math.pi, 2 * math.pi, generator)
            stem(x, base + r, base + h)
            stem(x + w - s, base, base + h)
        elif letter == 'v':
            contours += slab(x, base + h, x + w / 2 - s / 2, base, s)
            contours += slab(x + w / 2 - s / 2, base, x + w - s, base + h, s)
        elif letter == 'x':
            contours += slab(x, base, x + w - s, base + h, s)
            contours += slab(x + w - s, base, x, base + h, s)
        elif letter == 's':
            quarter = h / 4 - s / 8
            contours += band(x + r, base + 3 * quarter + s / 4, r, quarter + s / 4, s, 0.3, 1.5 * math.pi, generator)
            contours += band(x + r, base + quarter, r, quarter + s / 4, s, math.pi + 0.3, 2.5 * math.pi, generator)
        elif letter in 'HT':
            if letter == 'H':
                stem(x, base, base + a)
                stem(x + w - s, base, base + a)
                bar(x, x + w, base + a / 2 - s / 2)
            else:
                stem(x + w / 2 - s / 2, base, base + a - s)
                bar(x, x + w, base + a - s)
        elif letter == 'S':
            quarter = a / 4 - s / 8
            contours += band(x + r, base + 3 * quarter + s / 4, r, quarter + s / 4, s, 0.3, 1.5 * math.pi, generator)
            contours += band(x + r, base + quarter, r, quarter + s / 4, s, math.pi + 0.3, 2.5 * math.pi, generator)
        elif letter in 'O0':
            contours += ring(x + r, base + a / 2, r, a / 2, s, generator)
        elif letter == '1':
            stem(x + w / 2, base, base + a)
            contours += slab(x + w / 2 - 2 * s, base + a - 2.5 * s, x + w / 2, base + a, s)
        elif letter == '2':
            contours += band(x + r, base + a - r, r, r, s, -0.5, 2.8, generator)
            contours += slab(x, base + s, x + w - s, base + a - r - 0.5, s)
            bar(x, x + w, base)
        elif letter == '3':
            upper = a * 0.27
            contours += band(x + r, base + a - upper, r, upper, s, -math.pi / 2, 2.8, generator)
            contours += band(x + r, base + upper, r, upper, s, -2.8, math.pi / 2, generator)
        elif letter == '4':
            stem(x + w - 2 * s, base, base + a)
            contours += slab(x, base + a * 0.3, x + w - 2 * s, base + a, s)
            bar(x, x + w, base + a * 0.3)
        elif letter == '5':
            lower = a * 0.3
            bar(x, x + w, base + a - s)
            stem(x, base + 2 * lower - s, base + a - s / 2)
            contours += band(x + r, base + lower, r, lower, s, -2.8, 2.4, generator)
        elif letter == 'k':
            stem(x, base, base + a)
            contours += slab(x + s, base + h * 0.35, x + w - s, base + h, s)
            contours += slab(x + s * 1.4, base + h * 0.5, x + w - s, base, s)
        elif letter == 'y':
            contours += slab(x, base + h, x + w / 2 - s / 2, base, s)
            contours += slab(x + w / 2 - s, base - d, x + w - s, base + h, s)
        elif letter == 'f':
            stem(x + w / 2 - s, base, base + a - r)
            contours += band(x + w / 2 - s + r, base + a - r, r, r, s, 0.3, math.pi, generator)
            bar(x, x + w - s, base + h - s)
        elif letter == 'w':
            half = w / 2
            for left in (x, x + half - s / 2):
                contours += slab(left, base + h, left + half / 2 - s / 2, base, s * 0.85)
                contours += slab(left + half / 2 - s / 2, base, left + half - s, base + h, s * 0.85)
        elif letter == 'L':
            stem(x, base, base + a)
            bar(x, x + w, base)
        elif letter == 'P':
            stem(x, base, base + a)
            contours += band(x + s, base + a * 0.72, w - s, a * 0.28, s, -math.pi / 2, math.pi / 2, generator)
        elif letter == 'g':
            contours += ring(x + r, mid, r, h / 2, s, generator)
            stem(x + w - s, base - d + r / 2, base + h)
            contours += band(x + r, base - d + r / 2, r, r / 2 + s / 2, s, math.pi + 0.4, 2 * math.pi, generator)
        elif letter in '689':
            upper = a * 0.26
            lower = a * 0.3
            if letter != '6':
                contours += ring(x + r, base + a - upper, r, upper, s, generator)
            if letter != '9':
                contours += ring(x + r, base + lower, r, lower, s, generator)
            if letter == '6':
                contours += band(x + r + r / 2, base + 2 * lower, r + r / 2, a - 2 * lower, s, math.pi / 2, math.pi, generator)
            elif letter == '9':
                stem(x + w - s, base, base + a - upper)
        elif letter == '7':
            bar(x, x + w, base + a - s)
            contours += slab(x + w / 4, base, x + w - s, base + a - s, s)
        elif letter in 'IFE':
            stem(x + (w / 2 - s / 2 if letter == 'I' else 0), base, base + a)
            if letter != 'I':
                bar(x, x + w, base + a - s)
                bar(x, x + w * 0.8, base + a / 2 - s / 2)
            if letter == 'E':
                bar(x, x + w, base)
        elif letter in 'DB':
            stem(x, base, base + a)
            if letter == 'D':
                contours += band(x + s, base + a / 2, w - s, a / 2, s, -math.pi / 2, math.pi / 2, generator)
            else:
                for centre in (base + a / 4, base + 3 * a / 4):
                    contours += band(x + s, centre, w - s, a / 4, s, -math.pi / 2, math.pi / 2, generator)
        elif letter in 'NM':
            stem(x, base, base + a)
            stem(x + w - s, base, base + a)
            if letter == 'N':
                contours += slab(x + s / 2, base + a, x + w - 1.5 * s, base, s)
            else:
                contours += slab(x + s / 2, base + a, x + w / 2 - s / 2, base + a / 3, s)
                contours += slab(x + w / 2 - s / 2, base + a / 3, x + w - 1.5 * s, base + a, s)
        elif letter in 'VA':
            low, high = (base + a, base) if letter == 'V' else (base, base + a)
            contours += slab(x, low, x + w / 2 - s / 2, high, s)
            contours += slab(x + w / 2 - s / 2, high, x + w - s, low, s)
            if letter == 'A':
                bar(x + w / 4, x + 3 * w / 4, base + a / 3)
        elif letter == 'C':
            contours += band(x + r, base + a / 2, r, a / 2, s, 0.8, 2 * math.pi - 0.8, generator)
        elif letter == 'R':
            stem(x, base, base + a)
            contours += band(x + s, base + a * 0.72, w - s, a * 0.28, s, -math.pi / 2, math.pi / 2, generator)
            contours += slab(x + s, base + a * 0.44, x + w - s, base, s)
        elif letter == '.':
            contours += disc(x + s, base + s, s * 0.8, s * 0.8, generator)
        return contours

    def text(self, string, x, base, limit, generator):
        contours = []
        for letter in string:
            step = self.advance * (0.55 if letter in 'il.1' else 1.0)
            if x + step > limit:
                break
            if letter != ' ':
                contours += self.glyph(letter, x, base, generator)
            x += step
        return contours, x


# Icons

def gauge(cx, cy, size, generator):
    stroke = size * 0.11
    contours = ring(cx, cy, size / 2, size / 2, stroke, generator)
    for tick in range(9):
        angle = math.pi * (-0.2 + 1.4 * tick / 8)
        inner = size * 0.24
        outer = size / 2 - 1.6 * stroke
        x0, y0 = cx + inner * math.cos(angle), cy + inner * math.sin(angle)
        x1, y1 = cx + outer * math.cos(angle), cy + outer * math.sin(angle)
        if abs(y1 - y0) > 0.5:
            contours += slab(x0, y0, x1, y1, stroke)
    contours += disc(cx, cy, size * 0.12, size * 0.12, generator)
    return contours


def gear(cx, cy, size, generator):
    teeth = 8
    points = []
    for k in range(4 * teeth):
        angle = 2 * math.pi * k / (4 * teeth)
        radius = size / 2 if k % 4 in (1, 2) else size * 0.33
        points.append((cx + radius * math.cos(angle), cy + radius * math.sin(angle)))
    contours = [oriented(points, True)]
    contours.append(oriented(arc(cx, cy, size * 0.15, size * 0.15, 0, 2 * math.pi, generator)[:-1], False))
    return contours


def meter(x, base, size):
    contours = []
    pitch = size / 6
    for k in range(6):
        height = size * (0.25 + 0.15 * k)
        contours.append(rect(x + pitch * k, base, x + pitch * k + pitch * 0.6, base + height))
    return contours


def signal(cx, base, size, generator):
    contours = disc(cx, base + size * 0.12, size * 0.12, size * 0.12, generator)
    for k in range(3):
        radius = size * (0.36 + 0.3 * k)
        contours += band(cx, base, radius, radius, size * 0.13, math.pi / 4, 3 * math.pi / 4, generator)
    return contours


def checkbox(x, base, size):
    stroke = size * 0.11
    contours = [rect(x, base, x + size, base + size), rect(x + stroke, base + stroke, x + size - stroke, base + size - stroke, False)]
    contours += slab(x + size * 0.2, base + size * 0.5, x + size * 0.4, base + size * 0.2, stroke * 1.2)
    contours += slab(x + size * 0.4, base + size * 0.2, x + size * 0.68, base + size * 0.8, stroke * 1.2)
    return contours


def warning(cx, base, size):
    top = base + size * 0.95
    outer = [(cx - size / 2, base), (cx, top), (cx + size / 2, base)]
    inner = [(cx - size * 0.3, base + size * 0.1), (cx, top - size * 0.25), (cx + size * 0.3, base + size * 0.1)]
    contours = [oriented(outer, True), oriented(inner, False)]
    contours.append(rect(cx - size * 0.06, base + size * 0.36, cx + size * 0.06, base + size * 0.6))
    contours.append(rect(cx - size * 0.06, base + size * 0.18, cx + size * 0.06, base + size * 0.29))
    return contours


# Scene

class Path:
    def __init__(self, name, rule, contours):
        self.name = name
        self.rule = rule
        self.contours = [[(round(x * UNIT), round(y * UNIT)) for x, y in contour] for contour in contours]

    def tiles(self):
        xs = [x for contour in self.contours for x, _ in contour]
        ys = [y for contour in self.contours for _, y in contour]
        width, height = TILE_WIDTH * UNIT, TILE_HEIGHT * UNIT
        return [(tx, ty) for ty in range(min(ys) // height, (max(ys) - 1) // height + 1)
                for tx in range(min(xs) // width, (max(xs) - 1) // width + 1)]


def text_block(lines, font, left, right, bottom, line_pitch, generator):
    contours = []
    for index, string in enumerate(lines):
        base = bottom + font.descender + font.weight + line_pitch * (len(lines) - 1 - index)
        line, _ = font.text(string, left + generator.uniform(0, 0.6), base, right, generator)
        contours += line
    return contours


def icon_strip(left, right, bottom, size, rows, generator):
    contours = []
    pitch = size + 0.7
    columns = int((right - left) // pitch)
    for row in range(rows):
        base = bottom + 0.3 + pitch * row
        for column in range(columns):
            x = left + 0.3 + pitch * column + generator.uniform(0, 0.3)
            cx = x + size / 2
            kind = (column + 2 * row) % 6
            if kind == 0:
                contours += gauge(cx, base + size / 2, size, generator)
            elif kind == 1:
                contours += gear(cx, base + size / 2, size, generator)
            elif kind == 2:
                contours += checkbox(x, base, size)
            elif kind == 3:
                contours += signal(cx, base, size, generator)
            elif kind == 4:
                contours += warning(cx, base, size)
            else:
                contours += meter(x + 0.5, base, size)
    return contours


def scene(seed=SEED):
    generator = random.Random(seed)
    small = Font(x_height=3.8, ascender=5.4, descender=1.1, weight=0.8, advance=3.4)
    paths = []

    # tile row 0: a paragraph three tiles wide, then an icon strip two tiles wide
    paragraph = [
        'Temperature 23.5 set 21.0 hold pressure ok humidity 31 vent auto mode eco',
        'Speed limit 120 distance 3.2 km fuel 45 level low oil ok time 01.34 range 380',
        'Power 4.25 kw phase 3 load 52 torque 14.0 fan 2 on heater off mode eco 7',
        'Humidity 32 on vent auto pump 1 ok pump 2 off filter 41 days alert none',
        'Cabin air 19.5 outside 4.0 wind 12 rain low road wet grip good lane kept',
    ]
    paths.append(Path('paragraph', NONZERO, text_block(paragraph, small, 0.4, 3 * TILE_WIDTH - 0.2, 0.1, 6.1, generator)))
    paths.append(Path('icons', EVENODD, icon_strip(3 * TILE_WIDTH, 5 * TILE_WIDTH, 0.0, 9.8, 3, generator)))

    # tile row 1: labels two tiles wide, then notes three tiles wide
    labels = [
        'Level 4 Pump 2 Fan 8 Heater 3 Valve 5 Door',
        'Oil 123.0 set 3.21 hold ok Ph 4.5 Brake 2 on',
        'Temp 21.4 Set 22.0 Eco on Lock off Seat 3 warm',
        'Page 3 of 62 Menu 48 Item 5 of 24 ok Exit now',
        'Mode auto Range 245 Charge 80 Plug in Timer 6',
    ]
    paths.append(Path('labels', NONZERO, text_block(labels, small, 0.6, 2 * TILE_WIDTH - 0.2, TILE_HEIGHT + 0.1, 6.1, generator)))
    notes = [
        'Service due in 320 km brake pads 41 percent tyres 2.4 bar front 2.5 rear',
        'Last trip 41.2 km average 5.3 l time 0.54 h speed 45 km eco score 81 good',
        'Network ok signal 4 of 5 update 2.31 ready install at 03.00 battery 85 full',
        'Door front left open seat belt rear right window 2 down light auto on',
        'Media radio 98.4 volume 12 bass 3 treble 2 fade 0 source phone track 7',
    ]
    paths.append(Path('notes', NONZERO, text_block(notes, small, 2 * TILE_WIDTH + 0.4, 5 * TILE_WIDTH - 0.2, TILE_HEIGHT + 0.1, 6.1, generator)))
    return paths


# Per-tile flattening

def flatten_for_tile(path, tx, ty):
    """Tile-relative segments of one path, as the flattener sends them.

    Each connected run of segments wholly left of the tile becomes one segment between
    its ends, which gives the same cover in every row. Segments right of, above or below
    the tile, and horizontal ones, add nothing and are dropped.
    """
    ox, oy = tx * TILE_WIDTH * UNIT, ty * TILE_HEIGHT * UNIT
    right, top = TILE_WIDTH * UNIT, TILE_HEIGHT * UNIT
    segments = []
    for contour in path.contours:
        points = [(x - ox, y - oy) for x, y in contour]
        edges = [(points[k], points[(k + 1) % len(points)]) for k in range(len(points))]
        left = [max(a[0], b[0]) < 0 for a, b in edges]
        if all(left):
            continue
        first = left.index(False)
        edges = edges[first:] + edges[:first]
        left = left[first:] + left[:first]

        merged = []
        run = None
        for edge, is_left in zip(edges, left):
            if is_left:
                run = (run[0] if run else edge[0], edge[1])
                continue
            if run:
                merged.append(run)
                run = None
            merged.append(edge)
        if run:
            merged.append(run)

        for a, b in merged:
            if a[1] == b[1]:
                continue
            if min(a[0], b[0]) >= right:
                continue
            if max(a[1], b[1]) <= 0 or min(a[1], b[1]) >= top:
                continue
            segments.append((a[0], a[1], b[0], b[1]))
    return segments


def groups(seed=SEED):
    """Groups in input order: (tile, path name, segment words), tile by tile."""
    paths = scene(seed)
    order = sorted({tile for path in paths for tile in path.tiles()}, key=lambda tile: (tile[1], tile[0]))
    result = []
    tag = 0x40
    for tile in order:
        for path in paths:
            if tile not in path.tiles():
                continue
            segments = flatten_for_tile(path, *tile)
            if not segments:
                continue
            tag += 1
            words = [rm.encode_segment(x0, y0, x1, y1, tag, path.rule, 0) for x0, y0, x1, y1 in segments]
            words[-1] |= 1 << 113
            result.append((tile, path.name, words))
    return result


def words(seed=SEED):
    return [word for _, _, group in groups(seed) for word in group]


def summary(seed=SEED):
    lines = []
    for tile, name, group in groups(seed):
        crossings = sum(len(rm.walk(rm.setup(word))) for word in group)
        lines.append(f'tile {tile[0]},{tile[1]}  {name:10s} segments {len(group):5d}  crossings {crossings:5d}  per segment {crossings / len(group):.2f}')
    return lines


if __name__ == '__main__':
    print('\n'.join(summary()))
