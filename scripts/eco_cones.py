#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py    Fan-in cones of changed registers, as Tcl
# -----------------------------------------------------------------------------

"""Writes the fan-in cones of the listed registers of a netlist as Tcl lists.

A cone runs back from a register's D pin through combinational cells and
ends on register and macro outputs, ports and constants. The Tcl file holds
three lists, which the ECO's layout script reads:

  eco_cells      {instance master {pin net ...}} for each cone cell
  eco_leaves     {net kind reference} for each net that the cones read
                 (kind port, register or constant)
  eco_registers  {instance master D-net kind sibling} for each listed register

Every name is the netlist's own. The script fails on a listed register that
the netlist lacks, a pattern that matches nothing, and a cone net with no
driver or several.
"""

import argparse
import re
import sys


# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions of every cell: {master: {pin: direction}}."""
    cells = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    cells[master][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    cells[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return cells


SEQUENTIAL = re.compile(r"__(s?e?df\w+|dl\w+|s?dlclkp_\d+)$|^sky130_sram_")


def is_sequential(master):
    return bool(SEQUENTIAL.search(master))


BUFFER = re.compile(r"__(clk)?buf_\d+$")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    """Identifier without its escape and trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if re.search(r"^\s*assign\s", module, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    instances = {}
    for master, name, body in INSTANCE.findall(module):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        instances[plain(name)] = (master, pins)
    return ports, instances


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True,
                        help="lines of: pattern kind [sibling], kind changed or new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in library:
            raise SystemExit(f"{name}: master {master} is not in the LEF")
        for pin, net in pins.items():
            if library[master].get(pin) == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"net {net} has several drivers")
                drivers[net] = (name, pin)

    listed = []
    for line in open(args.registers):
        words = line.split("#")[0].split()
        if not words:
            continue
        pattern, kind = words[0], words[1]
        sibling = words[2] if len(words) > 2 else ""
        if kind not in ("changed", "new"):
            raise SystemExit(f"{pattern}: kind must be changed or new")
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        found = sorted(name for name in instances if expression.match(name)
                       and is_sequential(instances[name][0]))
        if not found:
            raise SystemExit(f"{pattern}: matches no register of the netlist")
        listed.extend((name, kind, sibling) for name in found)

    cells = {}
    leaves = {}
    aliases = {}
    pending = []
    for name, _, _ in listed:
        pending.append(instances[name][1]["D"])
    while pending:
        net = pending.pop()
        if net in leaves:
            continue
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("constant", net[-1])
            continue
        if net in ports and net not in drivers:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if is_sequential(master):
            leaves[net] = ("register", f"{driver} {pin}")
            continue
        # Synthesis buffers fanout that a cone copy does not have, so a
        # buffer in a cone is bypassed and its input net serves its loads
        if BUFFER.search(master):
            aliases[net] = pins["A"]
            pending.append(pins["A"])
            continue
        if driver in cells:
            continue
        cells[driver] = (master, pins)
        for input_pin, input_net in pins.items():
            if library[master].get(input_pin) != "OUTPUT":
                pending.append(input_net)

    def resolved(net):
        while net in aliases:
            net = aliases[net]
        return net

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}, do not edit\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{resolved(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, reference = leaves[net]
            out.write(f"    {{{{{net}}} {kind} {{{reference}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, kind, sibling in listed:
            master, pins = instances[name]
            out.write(f"    {{{{{name}}} {master} {{{resolved(pins['D'])}}} {kind} {{{sibling}}}}}\n")
        out.write("}\n")

    masters = {}
    for master, _ in cells.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"registers {len(listed)}, cone cells {len(cells)}, buffers bypassed {len(aliases)}, "
          f"leaf nets {len(leaves)}")
    for kind in ("register", "port", "constant"):
        print(f"  leaves from {kind}s: {sum(1 for k, _ in leaves.values() if k == kind)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
