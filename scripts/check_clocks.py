#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clocks.py    Clock skew and SRAM clock arrival against limits
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import sys
from collections import defaultdict

SKEW_LIMIT_NS = {"clk": 0.28, "pclk": 0.75}
CORNERS = ("ss", "tt", "ff")
KINDS = ("register", "sram", "gate")
SRAM_CLOCK = "clk"
SRAM_PINS = 28
HEADER = ["corner", "clock", "pin", "kind", "arrival_ns"]


class CannotRun(Exception):
    pass


def read_sinks(path):
    """Arrivals by (corner, clock) and kind, as lists of (pin, ns)."""
    sinks = defaultdict(lambda: defaultdict(list))
    seen = set()
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CannotRun(error) from error
    if not rows or rows[0] != HEADER:
        raise CannotRun(f"{path}: first line is not {','.join(HEADER)}")

    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise CannotRun(f"{path}:{number}: {len(row)} fields, wanted {len(HEADER)}")
        corner, clock, pin, kind, text = row
        try:
            arrival = float(text)
        except ValueError:
            raise CannotRun(f"{path}:{number}: arrival '{text}' is not a number") from None
        if not math.isfinite(arrival):
            raise CannotRun(f"{path}:{number}: arrival '{text}' is not finite")
        if corner not in CORNERS or clock not in SKEW_LIMIT_NS or kind not in KINDS or not pin:
            raise CannotRun(f"{path}:{number}: unknown corner, clock, kind or empty pin")
        if (corner, clock, pin) in seen:
            raise CannotRun(f"{path}:{number}: {pin} listed twice for {corner} {clock}")
        seen.add((corner, clock, pin))
        sinks[corner, clock][kind].append((pin, arrival))
    return sinks


# =============================================================================
# Checks
# =============================================================================

def check(sinks):
    failures = []
    print(f"{'corner':6} {'clock':5} {'sinks':>6} {'least':>8} {'greatest':>8} {'mean':>8} "
          f"{'skew':>6} {'limit':>6} {'sram lo':>8} {'sram hi':>8}  (ns)")

    for corner in CORNERS:
        for clock, limit in SKEW_LIMIT_NS.items():
            kinds = sinks.get((corner, clock))
            registers = [arrival for _, arrival in kinds["register"]] if kinds else []
            if not registers:
                failures.append((None, f"{corner} {clock}: no register sinks"))
                continue
            srams = kinds["sram"]
            arrivals = registers + [arrival for _, arrival in srams]
            first = min(kinds["register"] + srams, key=lambda sink: sink[1])
            last = max(kinds["register"] + srams, key=lambda sink: sink[1])
            least, greatest = first[1], last[1]
            skew = greatest - least
            low, high = min(registers), max(registers)

            spread = ("", "")
            if srams:
                spread = (f"{min(a for _, a in srams) - low:+.3f}", f"{max(a for _, a in srams) - high:+.3f}")
            print(f"{corner:6} {clock:5} {len(arrivals):6d} {least:8.3f} {greatest:8.3f} "
                  f"{sum(arrivals) / len(arrivals):8.3f} {skew:6.3f} {limit:6.2f} {spread[0]:>8} {spread[1]:>8}")

            if skew > limit:
                failures.append((f"clock_skew_{corner}_{clock}",
                                 f"{corner} {clock}: skew {skew:.3f} ns over {limit:.2f} ns, "
                                 f"from {first[0]} to {last[0]}"))
            for pin, arrival in srams:
                if not low - limit <= arrival <= high + limit:
                    failures.append((None, f"{corner} {clock}: {pin} at {arrival:.3f} ns, outside registers "
                                           f"{low:.3f} to {high:.3f} ns widened by {limit:.2f} ns"))

        sram_pins = {pin for pin, _ in sinks.get((corner, SRAM_CLOCK), {}).get("sram", [])}
        if len(sram_pins) != SRAM_PINS:
            failures.append((None, f"{corner}: {len(sram_pins)} SRAM clock pins on {SRAM_CLOCK}, wanted {SRAM_PINS}"))
    print("sram lo and hi: least and greatest SRAM arrival against the least and greatest register")
    return failures


def read_pending(path):
    if path is None:
        return []
    rows = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Clock skew and SRAM clock arrival against limits")
    parser.add_argument("csv")
    parser.add_argument("--pending", help="open items; a skew miss listed there is reported and not counted")
    args = parser.parse_args()
    try:
        pending = read_pending(args.pending)
        failures = check(read_sinks(args.csv))
    except (CannotRun, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    # A miss counts unless an open item names it
    counted = []
    for key, text in failures:
        if key is not None and any(fnmatch.fnmatchcase(key, row) for row in pending):
            print(f"OPEN {text} (listed as {key})")
        else:
            counted.append(text)
    for failure in counted[:20]:
        print(f"FAIL {failure}")
    if len(counted) > 20:
        print(f"FAIL and {len(counted) - 20} more")
    print(f"check_clocks: {'FAIL' if counted else 'PASS'}, {len(counted)} failures")
    return 1 if counted else 0


if __name__ == "__main__":
    sys.exit(main())
