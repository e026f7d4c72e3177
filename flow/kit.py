#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit.py    Run-time copies of the kit's views and lists
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "sky130hd"
CELLS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
SRAMS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros"

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# The 512x32 shape is withdrawn. The older sram_1rw1r_32_256_8_sky130 goes too,
# because its Liberty pins do not match its LEF.
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
SHAPES = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def shape_of(path):
    name = Path(path).name
    for shape in SHAPES + [WITHDRAWN]:
        if name.startswith(shape):
            return shape
    return None


def sram_views(kind, pattern):
    """The kit's SRAM files of one kind, less every shape that is not kept."""
    found = sorted(glob.glob(str(SRAMS / kind / pattern)))
    return [path for path in found if shape_of(path) in SHAPES]


def lef_with_antenna(source, target):
    """Each input pin gets a gate area, so that the router protects it."""
    text = Path(source).read_text()
    text, count = re.subn(r"(^\s*DIRECTION\s+INPUT\s*;\s*\n)", r"\1" + ANTENNA.replace("\\", "\\\\"),
                          text, flags=re.M)
    if count == 0:
        sys.exit(f"kit: no input pin found in {source}")
    target.write_text(text)
    return count


def liberty_without_pin_limit(source, target):
    """Pin-level max_transition lines go, and the SDC's design limit bounds those pins instead."""
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines
            if not re.match(r"^\s+max_transition\s*:", line) or re.match(r"^\s*default_max_transition", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        sys.exit(f"kit: no pin max_transition found in {source}")
    target.write_text("".join(kept))
    return removed


def write_list(path, entries):
    for entry in entries:
        if not Path(entry).is_file():
            sys.exit(f"kit: {entry} does not exist")
        if WITHDRAWN in str(entry):
            sys.exit(f"kit: {path.name} would name the withdrawn {WITHDRAWN}")
    path.write_text("".join(f"{entry}\n" for entry in entries))


def build(out):
    # Earlier views go, the build's stamp stays
    out.mkdir(parents=True, exist_ok=True)
    for path in out.iterdir():
        if path.suffix == ".inputs":
            continue
        if path.is_dir():
            shutil.rmtree(path)
        else:
            path.unlink()

    # SRAM LEF with antenna gate area
    sram_lefs = []
    for source in sram_views("lef", "*.lef"):
        target = out / Path(source).name
        count = lef_with_antenna(source, target)
        print(f"kit: {target.name}: {count} input pins with ANTENNAGATEAREA 0.06")
        sram_lefs.append(target)

    # SRAM Liberty without the 0.04 ns pin limit
    sram_libs = []
    for source in sram_views("lib", "*_TT_1p8V_25C.lib"):
        target = out / Path(source).name
        count = liberty_without_pin_limit(source, target)
        print(f"kit: {target.name}: {count} pin max_transition lines removed")
        sram_libs.append(target)

    # Lists
    write_list(out / "lef.list", [PLATFORM / "lef" / "sky130_fd_sc_hd.tlef",
                                  PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef"] + sram_lefs)
    write_list(out / "gds.list", [PLATFORM / "gds" / "sky130_fd_sc_hd.gds"] + sram_views("gds", "*.gds"))
    for corner in CORNERS:
        # The SRAMs have a typical view only, which serves every corner.
        write_list(out / f"liberty_{corner}.list", [CELLS / "lib" / f"sky130_fd_sc_hd__{corner}.lib"] + sram_libs)

    # Shapes left
    names = sorted({shape_of(path) for path in sram_lefs})
    if names != sorted(SHAPES):
        sys.exit(f"kit: SRAM shapes {names}, expected {SHAPES}")
    print(f"kit: SRAM shapes {', '.join(names)}")


# -----------------------------------------------------------------------------
# Withdrawn shape
# -----------------------------------------------------------------------------

def check(files):
    found = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"kit: {name} does not exist")
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if WITHDRAWN in line.split("//")[0]:
                found.append(f"{name}:{number}: {line.strip()}")
    if found:
        print(f"kit: the withdrawn SRAM {WITHDRAWN} is used; use sky130_sram_1kbyte_1rw1r_32x256_8:",
              file=sys.stderr)
        for line in found:
            print(f"  {line}", file=sys.stderr)
        sys.exit(1)
    print(f"kit: {len(files)} files, none uses {WITHDRAWN}")


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the kit's views")
    parser.add_argument("--out", type=Path, help="write the views and lists here")
    parser.add_argument("--check", nargs="+", metavar="FILE", help="fail if a file names the withdrawn shape")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("give --out, --check or both")
    if args.out:
        build(args.out)
    if args.check:
        check(args.check)


if __name__ == "__main__":
    main()
