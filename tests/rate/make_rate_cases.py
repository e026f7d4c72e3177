#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_rate_cases.py    Block-rate cases of every picture width
# -----------------------------------------------------------------------------

"""Writes OUT/NAME/workload/{config,memory,vectors,expected}.hex.

Short pictures, three tile rows high, of every width from 1 to 30 tiles, with
the frame buffers aligned to a page (NN_aligned) or 64 bytes below one
(NN_split), which splits the second group of every row's first tile at 4 KB
on every line. Tall pictures, sixteen tile rows high, of 1 to 8 tiles, aligned
(NN_aligned_tall) or with every line split inside group K (NN_splitK_tall).

With --table FILE, the cases of that table instead: one line a case, giving
its name, tiles, tile rows, pitch and how many bytes below a page the
previous frame's base lies.
"""

import argparse
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../model"))
import make_cases  # noqa: E402

PAGE = 4096
PITCH = 4096
SHORT_ROWS = 3
TALL_ROWS = 16
TALL_WIDTHS = range(1, 9)


def write(out, name, tiles, rows, shift, pitch=PITCH):
    rng = random.Random(700 + tiles)
    width = 64 * tiles
    height = 8 * rows
    previous = make_cases.textured_picture(rng, width, height)
    following = make_cases.shifted(previous, 2, 1)
    records = make_cases.field_vectors(rng, 8 * tiles * rows, 8, 4, 3)
    previous_base = 0x40000000 + shift
    make_cases.write_case(os.path.join(out, name), "workload", previous, following, records,
                          tiles, rows, phase=4, conf_low=24, conf_slope=2, pitch=pitch,
                          previous_base=previous_base, next_base=previous_base + pitch * height)


# Table lines: name, tiles, tile rows, pitch, bytes below a page, latency and
# outcome, the last two for the runner
def read_table(path):
    cases = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            name, tiles, rows, pitch, below = fields[0], *map(int, fields[1:5])
            shape = (tiles, rows, (PAGE - below) % PAGE, pitch)
            if cases.setdefault(name, shape) != shape:
                raise SystemExit(f"{path}:{number}: case {name} is given two shapes")
    return cases


# Group K of a line (K = 1 to 2 * tiles - 1) holds bytes 64K - 32 to 64K + 31
# from the line's start, so a line start 64K bytes below a page splits it.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--table")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    out = arguments.out
    if arguments.table:
        cases = read_table(arguments.table)
        with ProcessPoolExecutor(arguments.jobs) as pool:
            jobs = [pool.submit(write, out, name, *shape) for name, shape in cases.items()]
            for job in jobs:
                job.result()
        return
    for tiles in range(1, 31):
        write(out, f"{tiles:02d}_aligned", tiles, SHORT_ROWS, 0)
        write(out, f"{tiles:02d}_split", tiles, SHORT_ROWS, PITCH - 64)
    for tiles in TALL_WIDTHS:
        write(out, f"{tiles:02d}_aligned_tall", tiles, TALL_ROWS, 0)
        for group in range(1, 2 * tiles):
            write(out, f"{tiles:02d}_split{group:02d}_tall", tiles, TALL_ROWS, PITCH - 64 * group)


if __name__ == "__main__":
    main()
