# -----------------------------------------------------------------------------
# test_model.py    Reference model and committed cases
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mci_model as model  # noqa: E402
import make_cases  # noqa: E402


# Offsets in eighth pixels, worked by hand from -round(k v / 4), halves up
OFFSET_TABLE = [
    # vector, phase, previous, next
    (8, 4, -8, 8),
    (0, 5, 0, 0),
    (1, 4, -1, 1),
    (-1, 4, 1, -1),
    (2, 1, -1, 3),
    (-2, 1, 0, -4),
    (3, 2, -2, 4),
    (-3, 2, 1, -5),
    (4, 8, -8, 0),
    (-4, 0, 0, -8),
    (2047, 8, -4094, 0),
    (-2048, 8, 4096, 0),
    (-2048, 0, 0, -4096),
    (2047, 3, -1535, 2559),
]


def test_offset_table():
    for vector, phase, previous, following in OFFSET_TABLE:
        assert model.offsets(vector, phase) == (previous, following)


def test_offsets_fit_fourteen_bits():
    for vector in range(-2048, 2048):
        for phase in range(9):
            for offset in model.offsets(vector, phase):
                assert -8192 <= offset <= 8191


def test_still_picture_is_reproduced():
    rng = random.Random(7)
    for tiles, rows in ((1, 1), (2, 2)):
        picture = make_cases.textured_picture(rng, 64 * tiles, 8 * rows)
        records = [model.pack_record(0, 0, rng.getrandbits(6), rng.getrandbits(2))
                   for _ in range(8 * tiles * rows)]
        for phase in range(9):
            beats = model.interpolate(picture, picture, records, tiles, rows, phase,
                                      rng.getrandbits(6), rng.getrandbits(2))
            assert beats == make_cases.pan_expectation(picture, 0, 0, tiles, rows)


def test_footprints_never_conflict():
    for tiles in (1, 2, 30):
        for tile_row in range(4):
            for block in range(8 * tiles):
                bx = 8 * block
                for dxi in range(-15, 15):
                    start = max(0, min((bx + dxi - 1) & ~1, 64 * tiles - 12))
                    for line in range(8 * tile_row - 4, 8 * tile_row + 12):
                        banks = {model.window_location(start // 2 + i, line, tile_row, tiles)[0]
                                 for i in range(6)}
                        assert len(banks) == 6


def test_window_holds_every_footprint():
    width = 1920
    for bx in range(0, width, 8):
        x0 = bx - bx % 64
        for dxi in range(-15, 15):
            start = max(0, min((bx + dxi - 1) & ~1, width - 12))
            assert x0 - 16 <= start and start + 11 <= x0 + 79


def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                    str(tmp_path)], check=True)
    committed = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        comparison = filecmp.dircmp(os.path.join(committed, name), tmp_path / name)
        assert not comparison.left_only and not comparison.right_only, name
        for file_name in comparison.common_files:
            assert filecmp.cmp(os.path.join(committed, name, file_name),
                               tmp_path / name / file_name, shallow=False), (name, file_name)
