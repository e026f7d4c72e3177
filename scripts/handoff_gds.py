#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_gds.py    Block GDS with its pins drawn in metal
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a block's pin shapes onto its drawn metal")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mapping = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(\w+) : (\d+)/(\d+)'", Path(args.tech).read_text()):
        mapping[name, purpose] = (int(layer), int(datatype))
    if not mapping:
        sys.exit(f"handoff_gds: {args.tech} has no LEF/DEF layer map")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The stream writes the pins on the pin datatype only, where a top's
    # wire that ends on them touches no metal. The top cell's pin shapes are
    # therefore drawn too.
    copied = 0
    for (name, purpose), pair in sorted(mapping.items()):
        if purpose != "pin" or (name, "drawing") not in mapping:
            continue
        source = layout.find_layer(*pair)
        if source is None:
            continue
        target = layout.layer(*mapping[name, "drawing"])
        for shape in top.shapes(source).each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"handoff_gds: {args.gds} has no pin shapes in {top.name}")

    layout.write(args.out)
    print(f"handoff_gds: {args.out}, {copied} pin shapes drawn in {top.name}")


if __name__ == "__main__":
    main()
