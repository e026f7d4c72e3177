#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DIE_AREA_LIMIT_MM2 = 7.0
UTILIZATION_TOLERANCE = 0.02
CLOCK_LEAF = re.compile(r"^clk_leaf_\d+$|\.u_cell_\d+$")
ASPECT_TOLERANCE = 0.05
EDGE_STRIP_LEAST_UM = 20.0
GRID_TOLERANCE_UM = 0.05
ROTATED = {"W", "E", "FW", "FE"}

SIDES = {
    "top": ["m_axi_*"],
    "left": ["vec_*"],
    "right": ["m_axis_*"],
    "bottom": ["apb_*", "irq", "scan_*", "clk", "rst_n", "pclk", "presetn"],
}

BUFFER = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate|__dlymetal|__clkdlybuf")
INVERTER = re.compile(r"__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")


class CannotRun(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match and "$" not in match[2]:
            settings[match[1]] = match[2].strip("{}\"")
    return settings


def read_lefs(list_path):
    """Sizes, classes and pin directions of every macro named in the list."""
    macros = {}
    for entry in Path(list_path).read_text().split():
        text = Path(entry).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+.*?DIRECTION\s+(\w+)", body, re.S))
            if size:
                macros[name] = {"width": float(size[1]), "height": float(size[2]),
                                "class": kind[1].strip() if kind else "", "pins": pins}
    if not macros:
        raise CannotRun(f"no macro read from the LEF files of {list_path}")
    return macros


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "signal_met5": [],
              "soft_blockages": []}
    section = None
    body = []
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    design["rows"].append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]),
                                           int(fields[11])))
                elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES)\s+\d+", stripped):
                    section = stripped.split()[0]
                    body = []
                continue
            if stripped.startswith(f"END {section}"):
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    if "die" not in design or not design["components"]:
        raise CannotRun(f"{path} has no die or no components")
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            fields = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            design["components"][fields[1]] = {
                "master": fields[2],
                "x": int(placed[1]) if placed else None,
                "y": int(placed[2]) if placed else None,
                "orient": placed[3] if placed else None,
                "halo": [int(value) for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = {"layer": layer[1] if layer else None,
                                    "x": int(placed[1]) if placed else None,
                                    "y": int(placed[2]) if placed else None,
                                    "use": use[1] if use else "SIGNAL",
                                    "ports": re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement),
                                    "layers": re.findall(r"\+ LAYER (\S+)", statement)}
        elif section == "BLOCKAGES":
            rect = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                design["soft_blockages"].append([int(value) for value in rect.groups()])
        elif section == "NETS":
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["nets"][name] = connections
            if re.search(r"\b(ROUTED|NEW) met5\b", statement):
                design["signal_met5"].append(name)


# =============================================================================
# Netlist tracing
# =============================================================================

class Netlist:
    def __init__(self, design, lefs):
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.lefs = lefs
        self.nets = design["nets"]
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.lefs.get(self.masters.get(instance, ""), {}).get("pins", {}).get(pin, "INPUT")

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or self.direction(instance, pin) != "OUTPUT"]

    def source(self, net, clock):
        """The port or cell output that a net comes from, through buffers, inverters and, on clocks, gates."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.masters[driver[0]]
            if BUFFER.search(master) or INVERTER.search(master):
                net = self.pin_net.get((driver[0], "A"))
            elif clock and CLOCK_GATE.search(master):
                net = self.pin_net.get((driver[0], "CLK"))
            else:
                return driver
            if net is None:
                return None
        return None

    def reached(self, net, inverted=False):
        """Loads behind a net, through buffers and inverters, with the parity of the way there."""
        found = []
        for instance, pin in self.loads(net):
            master = self.masters.get(instance, "")
            through = "X" if BUFFER.search(master) else "Y" if INVERTER.search(master) else None
            output = self.pin_net.get((instance, through)) if through else None
            if output:
                found += self.reached(output, inverted != (through == "Y"))
            else:
                found.append((instance, pin, inverted))
        return found

    def clock_root(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        source = self.source(net, True) if net else None
        return source[1] if source and source[0] == "PIN" else None


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) for pattern in patterns)


def check_outline(report, design, settings, lefs):
    units = design["units"]
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2 / 1e6
    report.check("die", die_area < DIE_AREA_LIMIT_MM2, f"{die_area:.3f} mm2, limit {DIE_AREA_LIMIT_MM2}")

    rows = design["rows"]
    if not rows:
        raise CannotRun("the DEF has no rows")
    site_width = {}
    core = [min(row[1] for row in rows), min(row[2] for row in rows), 0, 0]
    for site, x, y, count, step in rows:
        core[2] = max(core[2], x + count * step)
        site_width[site] = step
    row_height = round(lefs.get("sky130_fd_sc_hd__tapvpwrvgnd_1", {}).get("height", 2.72) * units)
    core[3] = max(row[2] for row in rows) + row_height
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units

    frozen_die = [round(float(value) * units) for value in settings["DIE_AREA"].split()]
    frozen_core = [round(float(value) * units) for value in settings["CORE_AREA"].split()]
    if len(frozen_die) != 4 or len(frozen_core) != 4:
        raise CannotRun("DIE_AREA and CORE_AREA need four figures each")
    inside = (core[0] >= frozen_core[0] and core[1] >= frozen_core[1]
              and core[2] <= frozen_core[2] and core[3] <= frozen_core[3])
    report.check("frozen outline", die == frozen_die and inside,
                 f"die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um "
                 f"({'equal to' if die == frozen_die else 'not'} DIE_AREA), rows "
                 f"{'inside' if inside else 'outside'} CORE_AREA")

    aspect = float(settings["CORE_ASPECT_RATIO"])
    report.check("aspect", abs(width / height - aspect) <= ASPECT_TOLERANCE,
                 f"core {width:.1f} x {height:.1f} um, ratio {width / height:.3f}, target {aspect}")

    # The target holds before the clock tree, so the clock leaves that scan
    # stitching places (gate copies and leaf buffers) are counted apart
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    cell_area = 0.0
    leaf_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        view = lefs.get(component["master"])
        if view is None:
            raise CannotRun(f"no LEF for {component['master']}")
        if view["class"].startswith("BLOCK"):
            macro_area += (view["width"] + 2 * halo_x) * (view["height"] + 2 * halo_y)
        elif CLOCK_LEAF.search(name):
            leaf_area += view["width"] * view["height"]
        else:
            cell_area += view["width"] * view["height"]
    utilization = (cell_area + macro_area) / (width * height)
    target = float(settings["CORE_UTILIZATION"]) / 100
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of the core (cells {cell_area / 1e6:.3f} mm2, macros with halos "
                 f"{macro_area / 1e6:.3f} mm2, clock leaves {leaf_area / 1e6:.3f} mm2 apart), "
                 f"target {100 * target:.0f}%")
    return core


def check_macros(report, design, settings, lefs, core):
    units = design["units"]
    master = settings["sram_master"]
    halo = round(min(float(value) for value in settings["MACRO_PLACE_HALO"].split()) * units)
    view = lefs[master]
    width = round(view["width"] * units)
    height = round(view["height"] * units)
    srams = {name: component for name, component in design["components"].items() if component["master"] == master}
    report.check("macro count", len(srams) == 14, f"{len(srams)} {master}")

    missing = [name for name, component in srams.items()
               if component["halo"] is None or min(component["halo"]) < halo]
    report.check("halos", not missing, f"{len(srams) - len(missing)} of {len(srams)} with {halo / units:g} um halos"
                 + (f", missing on {missing[:3]}" if missing else ""))

    rotated = [name for name, component in design["components"].items() if component["orient"] in ROTATED
               and lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    report.check("no rotation", not rotated, f"{len(rotated)} macros rotated by 90 degrees")

    rows = {"previous": [], "next": [], "vector": []}
    for name, component in srams.items():
        for key, pattern in (("previous", "u_prev_window"), ("next", "u_next_window"), ("vector", "u_conditioner")):
            if pattern in name:
                rows[key].append(dict(component, name=name))
    north = [component["orient"] for component in rows["previous"]]
    south = [component["orient"] for component in rows["next"]]
    report.check("north row", len(north) == 6 and set(north) == {"FS"}, f"previous-frame banks {north}, MX (FS) wanted")
    report.check("south row", len(south) == 6 and set(south) == {"N"}, f"next-frame banks {south}, R0 (N) wanted")
    vector = sorted(rows["vector"], key=lambda component: component["y"])
    facing = [component["orient"] for component in vector]
    report.check("vector banks", facing == ["N", "FS"],
                 f"lower and upper {facing}, R0 and MX wanted, facing each other")

    order = {}
    for key in ("previous", "next"):
        placed = sorted(rows[key], key=lambda component: component["x"])
        order[key] = [int(match[1]) if (match := re.search(r"\[(\d+)\\?\]", component["name"])) else -1
                      for component in placed]
    report.check("bank order", all(order[key] == list(range(6)) for key in order),
                 f"banks from west to east: previous {order['previous']}, next {order['next']}")

    if len(north) == 6 and len(south) == 6:
        top_edge = min(component["y"] for component in rows["previous"])
        bottom_edge = max(component["y"] + height for component in rows["next"])
        middle = [component["y"] for component in rows["vector"]]
        report.check("row order", all(bottom_edge < y < top_edge for y in middle),
                     "previous-frame banks north, next-frame banks south, vector banks between")

        channel_least = float(settings["channel_least"])
        for key in ("previous", "next"):
            placed = sorted(rows[key], key=lambda component: component["x"])
            gaps = [(b["x"] - a["x"] - width) / units for a, b in zip(placed, placed[1:])]
            open_channels = [index for index, (a, b) in enumerate(zip(placed, placed[1:]))
                             if not covered(design["soft_blockages"], (a["x"] + width + b["x"]) // 2,
                                            a["y"] + height // 2)]
            report.check(f"{key} keep-outs", not open_channels,
                         f"{len(placed) - 1 - len(open_channels)} of {len(placed) - 1} channels under soft blockages")
            strips = [(placed[0]["x"] - core[0]) / units, (core[2] - placed[-1]["x"] - width) / units]
            report.check(f"{key} channels", min(gaps) >= channel_least and min(strips) >= EDGE_STRIP_LEAST_UM,
                         f"channels {min(gaps):.1f} to {max(gaps):.1f} um (least {channel_least:g}), "
                         f"end strips {min(strips):.1f} um (least {EDGE_STRIP_LEAST_UM:g})")

    grid = float(settings["macro_grid"])
    offset = float(settings["macro_grid_offset"])
    off_grid = []
    for name, component in srams.items():
        top = (component["y"] + height) / units
        remainder = (top - offset) % grid
        if min(remainder, grid - remainder) > GRID_TOLERANCE_UM:
            off_grid.append(name)
    report.check("macro grid", not off_grid, f"top edges {offset} um above a multiple of {grid} um"
                 + (f", not {off_grid[:3]}" if off_grid else ""))


def covered(rects, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in rects)


def check_pins(report, design, settings):
    die = design["die"]
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = [edge for edge, patterns in SIDES.items() if matches(name, patterns)]
        if wanted != [side]:
            wrong.append(f"{name} on {side}")
        counted[side] += 1
    report.check("pin sides", not wrong, ", ".join(f"{side} {count}" for side, count in sorted(counted.items()))
                 + (f"; misplaced {wrong[:4]}" if wrong else ""))

    supply = []
    for name in ("VDD", "VSS"):
        pin = design["pins"].get(name)
        if pin is None:
            supply.append(f"{name} missing")
            continue
        if set(pin["layers"]) != {"met5"}:
            supply.append(f"{name} on {sorted(set(pin['layers']))}")
        for x, y in pin["ports"]:
            if int(x) - die[0] > 5000 and die[2] - int(x) > 5000:
                supply.append(f"{name} port at x {int(x) / design['units']:.1f} um")
                break
    report.check("supply pins", not supply, "VDD and VSS on met5 strap ends at the west and east edges"
                 if not supply else "; ".join(supply))


def check_layers(report, design, settings):
    top = settings["MAX_ROUTING_LAYER"]
    pins = sorted({pin["layer"] for pin in design["pins"].values()
                   if pin["use"] not in ("POWER", "GROUND") and pin["layer"]})
    ok = top == "met4" and "met5" not in pins and not design["signal_met5"]
    report.check("routing layers", ok, f"signals and clocks up to {top}, signal pins on {pins}, "
                 f"{len(design['signal_met5'])} signal nets on met5")


def check_scan(report, design, settings, lefs):
    netlist = Netlist(design, lefs)
    masters = netlist.masters
    flops = [name for name, master in masters.items() if FLOP.search(master)]
    plain = [name for name in flops if not SCAN_FLOP.search(masters[name])]
    report.check("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")

    roots = {flop: netlist.clock_root(flop) for flop in flops}
    chains = []
    count = int(settings["scan_chains"])
    broken = []
    for index in range(count):
        start = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        net = start
        while net is not None and len(chain) <= len(flops):
            reached = [load for load in netlist.reached(net)
                       if load[1] == "SCD" or load[:2] == ("PIN", f"scan_out[{index}]")]
            if len(reached) != 1 or reached[0][2]:
                broken.append(f"chain {index} after {len(chain)} flops: {len(reached)} next elements"
                              + (", inverted" if reached and reached[0][2] else ""))
                break
            instance, pin, _ = reached[0]
            if instance == "PIN":
                break
            chain.append(instance)
            net = netlist.pin_net.get((instance, "Q"))
        else:
            broken.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    stitched = sum(len(chain) for chain in chains)
    report.check("chain count", not broken and stitched == len(flops),
                 f"{count} chains from scan_in to scan_out, {stitched} of {len(flops)} flops"
                 + (f"; {broken[:3]}" if broken else ""))

    pclk_chain = int(settings["scan_pclk_chain"])
    mixed = []
    for index, chain in enumerate(chains):
        clocks = {roots[flop] for flop in chain}
        wanted = {"pclk" if index == pclk_chain else "clk"}
        if chain and clocks != wanted:
            mixed.append(f"chain {index} on {sorted(str(clock) for clock in clocks)}")
    report.check("chain clocks", not mixed, f"chains 0 to {count - 1} each on one clock, chain {pclk_chain} on pclk"
                 + (f"; {mixed[:3]}" if mixed else ""))

    ends = []
    for index, chain in enumerate(chains):
        if chain and first_stage(netlist, chain[-1], roots):
            ends.append(f"chain {index} ends on {chain[-1]}")
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage"
                 + (f"; {ends[:3]}" if ends else ""))


def first_stage(netlist, flop, roots):
    net = netlist.pin_net.get((flop, "D"))
    source = netlist.source(net, False) if net else None
    if source is None:
        return False
    if source[0] == "PIN":
        return False
    if source[0] in roots:
        return roots[source[0]] != roots[flop]
    if "conb" in netlist.masters[source[0]]:
        for pin in ("RESET_B", "SET_B"):
            reset = netlist.pin_net.get((flop, pin))
            driver = netlist.source(reset, False) if reset else None
            if driver and driver[0] == "PIN":
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-list", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        for key in ("DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_PLACE_HALO",
                    "sram_master", "channel_least", "macro_grid", "macro_grid_offset", "MAX_ROUTING_LAYER",
                    "scan_chains", "scan_pclk_chain"):
            if key not in settings:
                raise CannotRun(f"{args.settings} does not set {key}")
        lefs = read_lefs(args.lef_list)
        design = read_def(args.def_path)
        core = check_outline(report, design, settings, lefs)
        check_macros(report, design, settings, lefs, core)
        check_pins(report, design, settings)
        check_layers(report, design, settings)
        check_scan(report, design, settings, lefs)
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot run: {error}")
        report.failed += 1
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
