"""Bit-exact reference model of the coverage rasterizer."""

TILE_WIDTH = 16384
TILE_HEIGHT = 8192
COLUMNS = 64
ROWS = 32
BANKS = 4
WORDS = 512
BEATS = 512

SLOPE_MAX = (1 << 30) - 1
SLOPE_MIN = -SLOPE_MAX


def clamp(value, low, high):
    return min(max(value, low), high)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Segment word

def encode_segment(x0, y0, x1, y1, tag, rule, last):
    word = x0 & 0xFFFFFF
    word |= (y0 & 0xFFFFFF) << 24
    word |= (x1 & 0xFFFFFF) << 48
    word |= (y1 & 0xFFFFFF) << 72
    word |= (tag & 0xFFFF) << 96
    word |= (rule & 1) << 112
    word |= (last & 1) << 113
    return word


def decode_segment(word):
    return {
        'x0': sign_extend(word, 24),
        'y0': sign_extend(word >> 24, 24),
        'x1': sign_extend(word >> 48, 24),
        'y1': sign_extend(word >> 72, 24),
        'tag': (word >> 96) & 0xFFFF,
        'rule': (word >> 112) & 1,
        'last': (word >> 113) & 1,
    }


# Edge setup

def exponent(value):
    return value.bit_length() - 16


def mantissa(value):
    shift = exponent(value)
    return value >> shift if shift >= 0 else value << -shift


def scale(quotient, shift):
    return quotient << shift if shift >= 0 else quotient >> -shift


def slopes(dx, dy):
    if dx == 0:
        return 0, SLOPE_MAX
    a, b = abs(dx), dy
    qm = (mantissa(a) << 17) // mantissa(b)
    qn = (mantissa(b) << 17) // mantissa(a)
    m = min(scale(qm, exponent(a) - exponent(b) - 1), SLOPE_MAX)
    n = min(scale(qn, exponent(b) - exponent(a) - 1), SLOPE_MAX)
    return (m if dx > 0 else -m), n


def empty_record(sign=0, m=0, n=0):
    return {
        'walk': False, 'dir': 0, 'cx': 0, 'cy': 0,
        'sx': 0, 'sy': 0, 'ex': 0, 'ey': 0,
        'ax': 0, 'ay': 0, 'm': m, 'n': n, 'sign': sign,
        'backdrop': False, 'back_ylo': 0, 'back_yhi': 0,
    }


def setup(word):
    segment = decode_segment(word)
    x0, y0, x1, y1 = segment['x0'], segment['y0'], segment['x1'], segment['y1']

    # orientation and trivial rejection
    if y0 == y1:
        return empty_record()
    if y0 < y1:
        sign = 0
        px, py, qx, qy = x0, y0, x1, y1
    else:
        sign = 1
        px, py, qx, qy = x1, y1, x0, y0
    if qy <= 0 or py >= TILE_HEIGHT:
        return empty_record(sign)
    dx = qx - px
    dy = qy - py

    # slopes, with m negated as a magnitude
    m, n = slopes(dx, dy)

    # intersections, rounded to the nearest unit
    def xat(yc):
        return px + (((yc - py) * m + 32768) >> 16)

    def yat(xc):
        return py + ((abs(xc - px) * n + 32768) >> 16)

    # clipping to the rows
    xlo = min(px, qx)
    xhi = max(px, qx)
    if py < 0:
        ax_, ay_ = clamp(xat(0), xlo, xhi), 0
    else:
        ax_, ay_ = px, py
    if qy > TILE_HEIGHT:
        bx_, by_ = clamp(xat(TILE_HEIGHT), xlo, xhi), TILE_HEIGHT
    else:
        bx_, by_ = qx, qy

    def y0s():
        return clamp(yat(0), ay_, by_)

    def y64s():
        return clamp(yat(TILE_WIDTH), ay_, by_)

    # split at the left and right tile edges
    backdrop = None
    piece = None
    if dx > 0:
        if ax_ < 0:
            backdrop = (ay_, by_ if bx_ < 0 else y0s())
        if not (bx_ < 0 or ax_ > TILE_WIDTH):
            start = (0, y0s()) if ax_ < 0 else (ax_, ay_)
            end = (TILE_WIDTH, y64s()) if bx_ > TILE_WIDTH else (bx_, by_)
            piece = (start, end)
    elif dx < 0:
        if bx_ < 0:
            backdrop = (ay_ if ax_ < 0 else y0s(), by_)
        if not (ax_ < 0 or bx_ > TILE_WIDTH):
            start = (TILE_WIDTH, y64s()) if ax_ > TILE_WIDTH else (ax_, ay_)
            end = (0, y0s()) if bx_ < 0 else (bx_, by_)
            piece = (start, end)
    else:
        if px < 0:
            backdrop = (ay_, by_)
        elif px < TILE_WIDTH:
            piece = ((ax_, ay_), (bx_, by_))

    record = empty_record(sign, m, n)

    if backdrop is not None and backdrop[0] != backdrop[1]:
        record['backdrop'] = True
        record['back_ylo'], record['back_yhi'] = backdrop

    if piece is None:
        return record
    (sx, sy), (ex, ey) = piece
    if sy == ey or (sx == TILE_WIDTH and ex == TILE_WIDTH):
        return record

    # walker start values
    direction = (ex > sx) - (ex < sx)
    cy = sy >> 8
    if direction < 0 and sx % 256 == 0:
        cx = (sx >> 8) - 1
    else:
        cx = sx >> 8
    ax = sx * 65536 + 32768 + (256 * (cy + 1) - sy) * m
    column_line = 256 * (cx + 1) if direction > 0 else 256 * cx
    ay = sy * 65536 + 32768 + abs(column_line - sx) * n

    record.update(walk=True, dir=direction, cx=cx, cy=cy, sx=sx, sy=sy, ex=ex, ey=ey, ax=ax, ay=ay)
    return record


# Edge walker

def walk_cells(record):
    """Every cell the walker visits, as (cx, cy, x0, y0, x1, y1) in tile units, zero-height cells included."""
    if not record['walk']:
        return []
    direction = record['dir']
    ex, ey = record['ex'], record['ey']
    m, n = record['m'], record['n']
    cx, cy = record['cx'], record['cy']
    px, py = record['sx'], record['sy']
    ax, ay = record['ax'], record['ay']
    cells = []
    while True:
        row_line = 256 * (cy + 1)
        column_line = 256 * (cx + 1) if direction > 0 else 256 * cx
        end_here = ey <= row_line and (
            direction == 0
            or (direction > 0 and ex <= column_line)
            or (direction < 0 and ex >= column_line))
        can_row = ey > row_line
        can_column = (direction > 0 and ex > column_line) or (direction < 0 and ex < column_line)
        xr = ax >> 16
        row_first = can_row and (
            not can_column
            or (direction > 0 and xr < column_line)
            or (direction < 0 and xr > column_line))

        if end_here:
            cells.append((cx, cy, px, py, ex, ey))
            return cells

        if row_first:
            if direction > 0:
                xe = clamp(xr, px, min(column_line, ex))
            elif direction < 0:
                xe = clamp(xr, max(column_line, ex), px)
            else:
                xe = px
            cells.append((cx, cy, px, py, xe, row_line))
            px, py = xe, row_line
            cy += 1
            ax += 256 * m
        else:
            ye = clamp(ay >> 16, py, min(row_line, ey))
            cells.append((cx, cy, px, py, column_line, ye))
            px, py = column_line, ye
            cx += direction
            ay += 256 * n


def contribution(cell, sign):
    cx, cy, x0, y0, x1, y1 = cell
    height = y1 - y0
    cover = -height if sign else height
    area = (cover * (x0 + x1 - 512 * cx - 256)) >> 1
    return cover, area


def walk(record):
    contributions = []
    for cell in walk_cells(record):
        cover, area = contribution(cell, record['sign'])
        if cover != 0:
            contributions.append((cell[0], cell[1], area, cover))
    return contributions


def backdrop_rows(record):
    rows = [0] * ROWS
    if not record['backdrop']:
        return rows
    low, high = record['back_ylo'], record['back_yhi']
    for row in range(ROWS):
        add = clamp(high, 256 * row, 256 * row + 256) - clamp(low, 256 * row, 256 * row + 256)
        rows[row] = -add if record['sign'] else add
    return rows


def backdrop_differences(record):
    """The backdrop piece as row differences D(r) = b(r) - b(r - 1), 16 bits signed."""
    differences = [0] * ROWS
    if not record['backdrop']:
        return differences
    low, high = record['back_ylo'], record['back_yhi']
    updates = (
        (low >> 8, 256 - (low & 255)),
        ((low >> 8) + 1, low & 255),
        (high >> 8, -(256 - (high & 255))),
        ((high >> 8) + 1, -(high & 255)),
    )
    for row, add in updates:
        if row < ROWS:
            differences[row] = sign_extend(differences[row] + (-add if record['sign'] else add), 16)
    return differences


# Accumulation

def bank_of(x):
    return x & 3


def address_of(x, y):
    return ((y & 31) << 4) | ((x >> 2) & 15)


def add_word(word, area, cover):
    area_sum = ((word >> 14) + area) & 0x3FFFF
    cover_sum = (word + cover) & 0x3FFF
    return (area_sum << 14) | cover_sum


# Resolve

def resolve_alpha(c, rule):
    if rule:
        v = c % 131072
        if v > 65536:
            v = 131072 - v
        return min(v, 65535) >> 8
    return min(abs(c), 65535) >> 8


def resolve_row(words64, backdrop, rule):
    """Alpha of one row from its 64 accumulator words and its 16-bit backdrop."""
    running = sign_extend(backdrop, 16)
    alphas = []
    for word in words64:
        cover = sign_extend(word, 14)
        area = sign_extend(word >> 14, 18)
        if area == -131072 and cover < 0:
            area = 131072
        running = sign_extend(running + cover, 20)
        c = 256 * running - 128 * cover - area
        alphas.append(resolve_alpha(c, rule))
    return alphas


def resolve_tile(words512_per_bank, backdrop32, rule):
    beats = []
    for row in range(ROWS):
        words = []
        for x in range(COLUMNS):
            words.append(words512_per_bank[bank_of(x)][address_of(x, row)])
        alphas = resolve_row(words, backdrop32[row], rule)
        for group in range(16):
            beat = 0
            for lane in range(4):
                beat |= alphas[4 * group + lane] << (8 * lane)
            beats.append(beat)
    return beats


def beats_to_alpha(beats):
    """A tile's 512 beats as 32 rows of 64 alpha values."""
    alpha = [[0] * COLUMNS for _ in range(ROWS)]
    for k, beat in enumerate(beats):
        row = k >> 4
        for lane in range(4):
            alpha[row][4 * (k & 15) + lane] = (beat >> (8 * lane)) & 0xFF
    return alpha


# Group tracking and tiles

class Rasterizer:
    def __init__(self):
        self.tiles = []
        self.contributions = 0
        self.tag_errors = 0
        self.group_open = False
        self.tag = 0
        self.rule = 0
        self._clear()

    def _clear(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]
        self.differences = [0] * ROWS

    def _close(self):
        backdrop = []
        running = 0
        for difference in self.differences:
            running = (running + difference) & 0xFFFF
            backdrop.append(running)
        self.tiles.append(resolve_tile(self.banks, backdrop, self.rule))
        self._clear()
        self.group_open = False

    def feed(self, word):
        segment = decode_segment(word)
        if self.group_open and segment['tag'] != self.tag:
            self.tag_errors += 1
            self._close()
        if not self.group_open:
            self.group_open = True
            self.tag = segment['tag']

        record = setup(word)
        for x, y, area, cover in walk(record):
            bank = bank_of(x)
            address = address_of(x, y)
            self.banks[bank][address] = add_word(self.banks[bank][address], area, cover)
            self.contributions += 1
        for row, add in enumerate(backdrop_differences(record)):
            self.differences[row] = (self.differences[row] + add) & 0xFFFF

        self.rule = segment['rule']
        if segment['last']:
            self._close()


def render(words):
    rasterizer = Rasterizer()
    for word in words:
        rasterizer.feed(word)
    return rasterizer.tiles, rasterizer.contributions, rasterizer.tag_errors
