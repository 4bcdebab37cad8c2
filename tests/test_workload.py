# Workload generator, its case files and the cycle estimate
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))
import cycle_model  # noqa: E402
import rasterizer_model as rm  # noqa: E402
import workload  # noqa: E402


def full_path_words(path, tile):
    ox, oy = tile[0] * 64 * 256, tile[1] * 32 * 256
    words = []
    for contour in path.contours:
        for index, (x0, y0) in enumerate(contour):
            x1, y1 = contour[(index + 1) % len(contour)]
            words.append(rm.encode_segment(x0 - ox, y0 - oy, x1 - ox, y1 - oy, 1, path.rule, 0))
    words[-1] |= 1 << 113
    return words


def test_flattened_tiles_match_whole_paths():
    paths = {path.name: path for path in workload.scene()}
    for tile, name, words in workload.groups():
        flattened, _, _ = rm.render(words)
        whole, _, _ = rm.render(full_path_words(paths[name], tile))
        assert flattened == whole, (tile, name)


def test_groups_are_dense_and_well_formed():
    groups = workload.groups()
    assert 8 <= len(groups) <= 12
    spanning = {}
    previous_tag = None
    for tile, name, words in groups:
        spanning.setdefault(name, set()).add(tile)
        segments = [rm.decode_segment(word) for word in words]
        assert [segment['last'] for segment in segments] == [0] * (len(words) - 1) + [1]
        assert len({segment['tag'] for segment in segments}) == 1
        assert segments[0]['tag'] != previous_tag
        previous_tag = segments[0]['tag']
        crossings = sum(len(rm.walk(rm.setup(word))) for word in words)
        assert crossings >= 1600, (tile, name, crossings)
        assert crossings >= 2.4 * len(words)
    assert sorted(len(tiles) for tiles in spanning.values()) == [2, 2, 3, 3]


def test_committed_case_matches_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / 'model' / 'make_cases.py'), str(tmp_path)], check=True, capture_output=True)
    for suffix in ('seg', 'cov', 'count'):
        committed = (ROOT / 'tests' / 'cases' / f'workload.{suffix}.hex').read_text()
        assert (tmp_path / f'workload.{suffix}.hex').read_text() == committed, suffix


def test_cycle_estimate_delivers_every_contribution():
    groups = cycle_model.workload_groups()
    result = cycle_model.simulate(groups, walkers=4, window=8, queue=8)
    assert result['contributions'] == rm.render(workload.words())[1]
    assert result['merges'] > 0 and result['rate'] >= 0.6
    peak = cycle_model.simulate(cycle_model.peak_groups(3), walkers=4, window=8, queue=8)
    assert peak['walk_rate'] > 0.98
