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


# -----------------------------------------------------------------------------
# Class 3 fallback
# -----------------------------------------------------------------------------

def test_weight_with_fallback_bit():
    for block_class in range(4):
        for confidence in range(64):
            for conf_low in range(0, 64, 7):
                for conf_slope in range(4):
                    weight = min(16, max(0, confidence - conf_low) << conf_slope)
                    assert model.mix_weight(confidence, conf_low, conf_slope,
                                            block_class, 0) == weight
                    expected = 0 if block_class == 3 else weight
                    assert model.mix_weight(confidence, conf_low, conf_slope,
                                            block_class, 1) == expected


def fallback_picture(previous, following, records, tiles, rows, phase):
    """Fallback F of every output pixel, from the samples alone."""
    width = 64 * tiles
    height = 8 * rows
    conditioned = model.condition_vectors(records, tiles, rows)
    picture = [[0] * width for _ in range(height)]
    for block, record in enumerate(conditioned):
        bx = 8 * (block % (8 * tiles))
        by = 8 * (block // (8 * tiles))
        vx, vy, _, _ = model.unpack_record(record)
        dpx, dnx = model.offsets(vx, phase)
        dpy, dny = model.offsets(vy, phase)
        for y in range(by, by + 8):
            for x in range(bx, bx + 8):
                p = model.sample(previous, x, y, dpx, dpy, width, height)
                n = model.sample(following, x, y, dnx, dny, width, height)
                pixel = 0
                for component, shift in ((0, 0), (1, 8)):
                    z = (((previous[y][x] >> shift) & 0xFF) +
                         ((following[y][x] >> shift) & 0xFF) + 1) >> 1
                    mean = ((8 - phase) * p[component] + phase * n[component] + 4) >> 3
                    value = model.med3(model.med3(p[component], n[component], z), mean, z)
                    pixel |= value << shift
                picture[y][x] = pixel
    return picture


def block_beats(beats, block):
    return beats[16 * block:16 * block + 16]


def test_fallback_bit():
    rng = random.Random(11)
    tiles, rows = 2, 2
    for phase in range(9):
        previous = make_cases.textured_picture(rng, 64 * tiles, 8 * rows)
        following = make_cases.textured_picture(rng, 64 * tiles, 8 * rows)
        records = make_cases.class3_vectors(rng, 8 * tiles * rows)
        conf_low = rng.getrandbits(5)
        conf_slope = rng.getrandbits(2)
        arguments = (previous, following, records, tiles, rows, phase, conf_low, conf_slope)
        default = model.interpolate(*arguments)
        assert model.interpolate(*arguments, class3_fallback=0) == default

        beats = model.interpolate(*arguments, class3_fallback=1)
        fallback = fallback_picture(previous, following, records, tiles, rows, phase)
        expected = make_cases.pan_expectation(fallback, 0, 0, tiles, rows)
        changed = 0
        for block, record in enumerate(records):
            if record >> 30 == 3:
                assert block_beats(beats, block) == block_beats(expected, block), (phase, block)
                changed += block_beats(beats, block) != block_beats(default, block)
            else:
                assert block_beats(beats, block) == block_beats(default, block), (phase, block)
        assert changed > 0, phase


def test_fallback_bit_in_config_word():
    for name in sorted(os.listdir(os.path.join(ROOT, "tests", "cases"))):
        path = os.path.join(ROOT, "tests", "cases", name, "config.hex")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        fallback_case = name.startswith("class3_") and name.endswith("_on")
        assert words[5] >> 12 == int(fallback_case), name
