#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_splice.py    Routed nets of one DEF into another
# -----------------------------------------------------------------------------

"""Writes a DEF that is the design DEF with the listed nets' entries taken
from the routed DEF, which must hold the same pins for each of them.

The design DEF holds every other net's wiring; its listed nets have none.
Cells that only the routed DEF holds (the router's antenna diodes) are
added, and their pins may join the listed nets. The script fails on a
listed net that either DEF lacks, on a pin list that differs otherwise, on
a listed net that the routed DEF left unrouted, and on a routed net outside
the list that a new cell joins.
"""

import argparse
import re
import sys


def net_entries(text):
    """Start and end offsets of the NETS section and each net's entry in it."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[body_start:end + 1], re.M | re.S):
        entries[match.group(1)] = (body_start + match.start(), body_start + match.end())
    return entries


def pins(entry, leave_out=()):
    head = entry.split("+ ", 1)[0]
    return sorted(pin for pin in re.findall(r"\( (\S+) (\S+) \)", head) if pin[0] not in leave_out)


def components(text):
    """Offsets of the COMPONENTS section's count line and end, and each entry."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[body_start:end + 1], re.M | re.S):
        entries[match.group(1)] = text[body_start + match.start():body_start + match.end()]
    return start + 1, body_start, end + 1, entries


def read_names(path):
    names = []
    for line in open(path):
        line = line.strip()
        if line:
            names.append(line[1:line.index("}")] if line.startswith("{") else line.split()[0])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = open(args.design).read()
    routed = open(args.routed).read()
    design_entries = net_entries(design)
    routed_entries = net_entries(routed)

    _, _, _, design_cells = components(design)
    _, _, _, routed_cells = components(routed)
    new_cells = {name: entry for name, entry in routed_cells.items() if name not in design_cells}

    listed = read_names(args.nets)
    for name, (start, end) in routed_entries.items():
        if name not in listed and any(pin[0] in new_cells for pin in pins(routed[start:end])):
            raise SystemExit(f"net {name} outside the list joins a new cell")

    replacements = []
    for name in listed:
        if name not in design_entries or name not in routed_entries:
            raise SystemExit(f"net {name} is missing from one of the DEFs")
        old = design[slice(*design_entries[name])]
        new = routed[slice(*routed_entries[name])]
        if pins(old) != pins(new, new_cells):
            raise SystemExit(f"net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in new and len(pins(new)) > 1:
            raise SystemExit(f"net {name} is not routed")
        replacements.append((design_entries[name], new))

    # New cells go at the end of the components, whose count grows
    count_start, _, components_end, _ = components(design)
    count_end = design.index("\n", count_start)
    count = int(design[count_start:count_end].split()[1])
    replacements.append(((count_start, count_end + 1), f"COMPONENTS {count + len(new_cells)} ;\n"))
    replacements.append(((components_end, components_end), "".join(new_cells.values())))

    parts = []
    last = 0
    for (start, end), new in sorted(replacements):
        parts.append(design[last:start])
        parts.append(new)
        last = end
    parts.append(design[last:])
    with open(args.out, "w") as out:
        out.write("".join(parts))
    print(f"nets spliced: {len(listed)}, cells added by the router: {len(new_cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
