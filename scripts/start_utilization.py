#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# start_utilization.py    Start utilization of the frozen core
# -----------------------------------------------------------------------------

import argparse
import math
import sys

FIGURES = ("cell_area_um2", "macros", "macro_width_um", "macro_height_um", "halo_x_um", "halo_y_um",
           "tap_width_um", "tap_distance_um", "core_width_um", "core_height_um")


class CannotRun(Exception):
    pass


def read_figures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(error) from error

    figures = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in FIGURES:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        try:
            value = float(fields[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: {fields[0]} '{fields[1]}' is not a number") from None
        if not math.isfinite(value) or value < 0:
            raise CannotRun(f"{path}:{number}: {fields[0]} {fields[1]} is not a size")
        if fields[0] in figures:
            raise CannotRun(f"{path}:{number}: {fields[0]} given twice")
        figures[fields[0]] = value

    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    if min(figures["core_width_um"], figures["core_height_um"], figures["tap_distance_um"]) == 0:
        raise CannotRun(f"{path}: zero core or tap distance")
    return figures


def start_utilization(figures):
    core_area = figures["core_width_um"] * figures["core_height_um"]
    macro_area = (figures["macros"] * (figures["macro_width_um"] + 2 * figures["halo_x_um"])
                  * (figures["macro_height_um"] + 2 * figures["halo_y_um"]))

    # Taps take one cell in every two tap distances of each row outside the halos
    tap_area = figures["tap_width_um"] / (2 * figures["tap_distance_um"]) * (core_area - macro_area)
    return macro_area, tap_area, (figures["cell_area_um2"] + tap_area + macro_area) / core_area


def main():
    parser = argparse.ArgumentParser(description="Start utilization of the frozen core")
    parser.add_argument("figures")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="points either side of the target")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        return 1
    macro_area, tap_area, utilization = start_utilization(figures)

    for name, value in (("cell_area_um2", figures["cell_area_um2"]),
                        ("tap_area_um2", tap_area),
                        ("macro_area_um2", macro_area),
                        ("macros", figures["macros"]),
                        ("core_width_um", figures["core_width_um"]),
                        ("core_height_um", figures["core_height_um"]),
                        ("utilization", utilization)):
        print(f"{name:16} {value:.4f}")

    percent = 100 * utilization
    passed = abs(percent - args.target) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'} start utilization {percent:.2f}%, "
          f"target {args.target:g}% within {args.tolerance:g} point")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
