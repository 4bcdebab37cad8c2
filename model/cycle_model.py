"""Cycle-by-cycle estimate of walker_rate, used to size the dispatch window and the lane queues."""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rasterizer_model as rm  # noqa: E402
import workload  # noqa: E402

DEFAULTS = {
    'walkers': 4,
    'window': 8,
    'queue': 8,
    'input_latency': 2,      # port register and skid buffer
    'input_capacity': 6,     # port register, skid buffer and 4-entry FIFO
    'setup_latency': 10,
    'load_latency': 2,       # next-segment register load to first cell
    'transport': 2,
    'accumulate': 3,
    'handshake': 1,          # group_done accepted to the next buffer opening
    'resolve': 512,
    'resolve_tail': 4,       # output FIFO and the last clearing write
    'any_free_bank': True,   # a lane may issue any queued entry whose bank is free
    'preference': 'current', # current, next, least_used or oldest
}


class Piece:
    __slots__ = ('cells', 'first_bank')

    def __init__(self, cells):
        self.cells = cells
        self.first_bank = cells[0][0]


class Record:
    __slots__ = ('group', 'piece', 'backdrop', 'group_end', 'hold')

    def __init__(self, group, word, group_end):
        record = rm.setup(word)
        self.group = group
        self.group_end = group_end
        self.backdrop = record['backdrop']
        self.piece = None
        cells = []
        for cell in rm.walk_cells(record):
            cover, _ = rm.contribution(cell, record['sign'])
            cells.append((cell[0] & 3, cell[1] * 64 + cell[0], cover != 0))
        if cells:
            self.piece = Piece(cells)
        # two intersections of one kind hold setup for a second cycle
        segment = rm.decode_segment(word)
        low, high = sorted((segment['y0'], segment['y1']))
        left, right = sorted((segment['x0'], segment['x1']))
        tall = low < 0 and high > rm.TILE_HEIGHT
        wide = left < 0 and right > rm.TILE_WIDTH
        self.hold = 2 if (tall or wide) else 1

    def adds_something(self):
        return self.piece is not None or self.backdrop


class Walker:
    def __init__(self):
        self.current = None
        self.position = 0
        self.next = None
        self.next_ready = 0

    def busy(self):
        return self.current is not None or self.next is not None

    def bank(self):
        if self.current is None:
            return None
        return self.current.cells[self.position][0]


def choose(window, walkers, preference):
    """Index of the window entry to dispatch.

    The specification prefers a first cell in a bank that no busy walker is walking
    (current). The alternatives also count the first banks waiting in next-segment
    registers (next), pick the bank with the fewest such users (least_used), or take
    the oldest entry.
    """
    if preference == 'oldest':
        return 0
    use = {}
    for walker in walkers:
        if walker.current is not None:
            use[walker.bank()] = use.get(walker.bank(), 0) + 1
        if preference != 'current' and walker.next is not None:
            use[walker.next.first_bank] = use.get(walker.next.first_bank, 0) + 1
    if preference == 'least_used':
        return min(range(len(window)), key=lambda index: (use.get(window[index].first_bank, 0), index))
    for index, piece in enumerate(window):
        if piece.first_bank not in use:
            return index
    return 0


def simulate(groups, **options):
    p = dict(DEFAULTS)
    p.update(options)
    walkers_count = p['walkers']

    segments = []
    for index, group in enumerate(groups):
        for position, word in enumerate(group):
            segments.append(Record(index, word, position == len(group) - 1))
    contributions = sum(1 for record in segments if record.piece for cell in record.piece.cells if cell[2])

    input_queue = deque()    # (ready cycle, record)
    setup_queue = deque()    # (ready cycle, record)
    setup_busy_until = 0
    window = []              # pieces of the open group
    walkers = [Walker() for _ in range(walkers_count)]
    lanes = [deque() for _ in range(walkers_count)]

    next_segment = 0
    accepted = []
    open_group = 0
    end_seen = False
    buffer_open_at = 0
    handoff = []
    resolve_done = []
    last_issue = -100
    first_cell = {}
    last_cell = {}
    merges = 0
    issued = 0
    stall_full = 0

    cycle = 0
    while open_group < len(groups):
        # crossbar: each bank takes one request, same pixel merged
        granted = {}
        for offset in range(walkers_count):
            lane = lanes[(cycle + offset) % walkers_count]
            for index, (ready, bank, pixel) in enumerate(lane):
                if ready > cycle:
                    break
                if bank not in granted:
                    granted[bank] = pixel
                elif granted[bank] == pixel:
                    merges += 1
                else:
                    if not p['any_free_bank']:
                        break
                    continue
                del lane[index]
                issued += 1
                last_issue = cycle
                break

        # walkers: one cell each
        for number, walker in enumerate(walkers):
            if walker.current is None and walker.next is not None and walker.next_ready <= cycle:
                walker.current, walker.position, walker.next = walker.next, 0, None
            if walker.current is None:
                continue
            bank, pixel, real = walker.current.cells[walker.position]
            if real:
                if len(lanes[number]) >= p['queue']:
                    stall_full += 1
                    continue
                lanes[number].append((cycle + 1, bank, pixel))
            first_cell.setdefault(open_group, cycle)
            last_cell[open_group] = cycle
            walker.position += 1
            if walker.position == len(walker.current.cells):
                walker.current = None
                if walker.next is not None and walker.next_ready <= cycle + 1:
                    walker.current, walker.position, walker.next = walker.next, 0, None

        # dispatch: one piece a cycle into a free next-segment register
        if window and cycle >= buffer_open_at:
            free = [walker for walker in walkers if walker.next is None]
            if free:
                target = next((walker for walker in free if walker.current is None), free[0])
                piece = window.pop(choose(window, walkers, p['preference']))
                target.next = piece
                target.next_ready = cycle + p['load_latency']

        # group handoff
        if end_seen and not window and not any(walker.busy() for walker in walkers) \
                and not any(lanes) and cycle >= last_issue + p['transport'] + p['accumulate']:
            handoff.append(cycle)
            start = max(cycle, resolve_done[-1] if resolve_done else 0)
            resolve_done.append(start + p['resolve'] + p['resolve_tail'])
            open_group += 1
            end_seen = False
            reuse = resolve_done[-2] if len(resolve_done) >= 2 else 0
            buffer_open_at = max(cycle + p['handshake'] + 1, reuse + 1)

        # setup output into the window
        if setup_queue and setup_queue[0][0] <= cycle:
            record = setup_queue[0][1]
            if record.group == open_group and cycle >= buffer_open_at - 1 and not end_seen:
                if record.piece is None or len(window) < p['window']:
                    setup_queue.popleft()
                    if record.piece is not None:
                        window.append(record.piece)
                    if record.group_end:
                        end_seen = True

        # setup input
        if input_queue and input_queue[0][0] <= cycle and cycle >= setup_busy_until \
                and len(setup_queue) < p['setup_latency']:
            _, record = input_queue.popleft()
            setup_busy_until = cycle + record.hold
            if record.adds_something() or record.group_end:
                setup_queue.append((cycle + p['setup_latency'], record))

        # segment port
        if next_segment < len(segments) and len(input_queue) < p['input_capacity']:
            input_queue.append((cycle + p['input_latency'], segments[next_segment]))
            accepted.append(cycle)
            next_segment += 1

        cycle += 1
        if cycle > 10_000_000:
            raise RuntimeError('no progress')

    if issued != contributions:
        raise RuntimeError(f'{issued} of {contributions} contributions reached the banks')
    span = accepted[-1] - accepted[0] + 1
    walking = sum(last_cell[g] - first_cell[g] + 1 for g in last_cell)
    gaps = [first_cell[g + 1] - last_cell[g] - 1 for g in range(len(groups) - 1) if g in last_cell and g + 1 in first_cell]
    return {
        'contributions': contributions,
        'segments': len(segments),
        'groups': len(groups),
        'span': span,
        'rate': contributions / (walkers_count * span),
        'walk_rate': contributions / (walkers_count * walking),
        'merges': merges,
        'gap': min(gaps) if gaps else 0,
        'queue_full_stalls': stall_full,
        'cycles': cycle,
        'last_resolve': resolve_done[-1],
    }


# Directed loads

def stem_tile_groups(count=8):
    """Tiles of full-height glyph stems, each edge cut into 4 px segments."""
    groups = []
    for tile in range(count):
        words = []
        tag = 0x200 + tile
        for stem in range(31):
            left = round((1.1 + 2.0 * stem + 0.13 * tile) * 256)
            right = left + 300
            for k in range(8):
                words.append(rm.encode_segment(left, 1024 * k, left, 1024 * k + 1024, tag, 0, 0))
            for k in range(8):
                words.append(rm.encode_segment(right, 8192 - 1024 * k, right, 8192 - 1024 * k - 1024, tag, 0, 0))
        words[-1] |= 1 << 113
        groups.append(words)
    return groups


def peak_groups(count=8):
    """Full-height vertical segments in every column, consecutive ones in different banks."""
    groups = []
    for tile in range(count):
        tag = 0x300 + tile
        words = [rm.encode_segment(256 * column + 128, 0, 256 * column + 128, 8192, tag, 0, 0) for column in range(64)]
        words[-1] |= 1 << 113
        groups.append(words)
    return groups


def workload_groups():
    return [words for _, _, words in workload.groups()]


def run(name, groups, walkers, window, queue, **options):
    result = simulate(groups, walkers=walkers, window=window, queue=queue, **options)
    return (name, walkers, window, queue, result)


def print_rows(title, rows):
    print(title)
    print(f'{"load":34s} {"walkers":>7s} {"window":>6s} {"queue":>5s} {"contrib":>8s} {"cycles":>6s} {"rate":>6s} {"walk":>6s} {"merges":>6s}')
    for name, walkers, window, queue, result in rows:
        print(f'{name:34s} {walkers:7d} {window:6d} {queue:5d} {result["contributions"]:8d} {result["span"]:6d} '
              f'{result["rate"]:6.3f} {result["walk_rate"]:6.3f} {result["merges"]:6d}')
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--quick', action='store_true', help='planned sizes only')
    args = parser.parse_args()
    work = workload_groups()
    stems = stem_tile_groups()
    peak = peak_groups()
    walker_counts = [4] if args.quick else [3, 4]
    sizes = [8] if args.quick else [4, 8, 16]

    rows = [run('workload', work, walkers, window, queue) for walkers in walker_counts for window in sizes for queue in sizes]
    print_rows('Workload', rows)

    rows = []
    for name, groups in (('stems', stems), ('peak', peak)):
        rows += [run(name, groups, walkers, window, 8) for walkers in walker_counts for window in sizes]
        rows += [run(name, groups, walkers, 8, queue) for walkers in walker_counts for queue in sizes if queue != 8]
    print_rows('Stem-heavy tiles and peak', rows)

    rows = []
    for name, groups in (('workload', work), ('stems', stems), ('peak', peak)):
        for walkers in walker_counts:
            rows.append(run(f'{name}, head-of-line lanes', groups, walkers, 8, 8, any_free_bank=False))
            rows.append(run(f'{name}, oldest-first dispatch', groups, walkers, 8, 8, preference='oldest'))
            rows.append(run(f'{name}, both', groups, walkers, 8, 8, any_free_bank=False, preference='oldest'))
            rows.append(run(f'{name}, next banks counted', groups, walkers, 8, 8, preference='next'))
            rows.append(run(f'{name}, least-used bank', groups, walkers, 8, 8, preference='least_used'))
    print_rows('Policies at window 8, queue 8', rows)


if __name__ == '__main__':
    main()
