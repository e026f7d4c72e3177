#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_changes.py    Cells and nets of an ECO layout against its start
# -----------------------------------------------------------------------------

"""Counts what an ECO layout changed against the DEF it started from.

Cells are added, removed, moved (place or orientation) or resized (master),
with fillers counted apart. A net is rerouted when its wiring differs from
the start's or it is new. Rerouted nets are split into changed nets, which
the list given names (nets whose pins the ECO changed), and neighbours, whose
pins are those of the start. It only counts: the ceilings are judged by
the sign-off command's frozen check and goals.
"""

import argparse
import re
import sys


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    nets = {}
    for entry in section(text, "NETS").split("\n    - ")[1:]:
        head, _, body = entry.partition("\n")
        name = head.split()[0]
        routing = body.find("+ ROUTED")
        pins = " ".join(sorted(re.findall(r"\( (\S+ \S+) \)", head + "\n" + body[:routing if routing >= 0 else None])))
        nets[name] = (pins, body[routing:] if routing >= 0 else "")
    return cells, nets


def read_changed(path):
    names = set()
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        name = line[1:line.index("}")] if line.startswith("{") else line.split()[0]
        names.add(name)
    return names


def is_filler(master):
    return "__fill_" in master


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)
    changed = read_changed(args.changed)

    figures = {
        "cells_added": sum(1 for n, (m, _) in eco_cells.items() if n not in start_cells and not is_filler(m)),
        "cells_removed": sum(1 for n, (m, _) in start_cells.items() if n not in eco_cells and not is_filler(m)),
        "cells_moved": sum(1 for n, (m, p) in start_cells.items()
                           if n in eco_cells and eco_cells[n][1] != p),
        "cells_resized": sum(1 for n, (m, _) in start_cells.items()
                             if n in eco_cells and eco_cells[n][0] != m),
        "fillers_removed": sum(1 for n, (m, _) in start_cells.items() if n not in eco_cells and is_filler(m)),
        "fillers_added": sum(1 for n, (m, _) in eco_cells.items() if n not in start_cells and is_filler(m)),
    }
    rerouted_changed = []
    neighbours = []
    for name, (pins, routing) in eco_nets.items():
        if name in start_nets and start_nets[name][1] == routing:
            continue
        if name in changed or name not in start_nets or start_nets[name][0] != pins:
            rerouted_changed.append(name)
        else:
            neighbours.append(name)
    figures["nets_changed"] = len(changed)
    figures["nets_rerouted_changed"] = len(rerouted_changed)
    figures["nets_rerouted_neighbours"] = len(neighbours)
    figures["nets_rerouted"] = len(rerouted_changed) + len(neighbours)
    figures["nets_removed"] = sum(1 for name in start_nets if name not in eco_nets)

    for name, value in figures.items():
        print(f"{name:26s} {value}")
    clock_neighbours = [n for n in neighbours if "clk" in n]
    print(f"neighbours rerouted on clock nets: {len(clock_neighbours)}"
          + (f" (such as {', '.join(sorted(clock_neighbours)[:5])})" if clock_neighbours else ""))

    return 0


if __name__ == "__main__":
    sys.exit(main())
