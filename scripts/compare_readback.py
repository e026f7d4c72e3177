#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_readback.py    Boundary arcs of the block against its models
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
SRAM_CELL = "sky130_sram_"
NS = 1e9

# Port groups by interface, in the order of the tables
GROUPS = (
    ("AXI read inputs", "input", ("m_axi_arready", "m_axi_rdata*", "m_axi_rresp*", "m_axi_rlast", "m_axi_rvalid")),
    ("AXI read outputs", "output", ("m_axi_araddr*", "m_axi_arlen*", "m_axi_arvalid", "m_axi_rready")),
    ("Vector inputs", "input", ("vec_valid", "vec_data*", "vec_sof")),
    ("Vector ready", "output", ("vec_ready",)),
    ("Stream ready", "input", ("m_axis_tready",)),
    ("Stream outputs", "output", ("m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser")),
    ("APB inputs", "input", ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*")),
    ("APB outputs", "output", ("apb_prdata*", "apb_pready", "apb_pslverr", "irq")),
    ("Scan inputs", "input", ("scan_in*",)),
    ("Scan outputs", "output", ("scan_out*",)),
    ("Scan controls", "input", ("scan_mode", "scan_en")),
    ("Resets", "input", ("rst_n", "presetn")),
)
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock to output, max", ("output", "min"): "clock to output, min"}


class CannotRun(Exception):
    pass


def run_label(mode, corner):
    return corner if mode == "func" else f"{mode} {corner}"


def group_of(port):
    found = [name for name, _, patterns in GROUPS if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise CannotRun(f"port {port} is in {len(found)} groups, wanted one")
    return found[0]


def number(entry, key, where):
    value = entry.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CannotRun(f"{where}: no number for {key}")
    return value


# =============================================================================
# Arcs from the paths
# =============================================================================

def arc(kind, delay, check, where):
    """The path's arc at the block's pins in seconds, and whether it counts a capture clock.

    Setup and hold count from the clock pin's edge, so the capture clock's
    insertion is taken off the data path. Clock to output counts from the
    launch edge at the clock pin. The report gives a hold check's margin with
    the sign turned."""
    source = check.get("source_path") or []
    launch = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    if not source:
        raise CannotRun(f"{where}: path without points")
    if kind == "output":
        if not launch:
            raise CannotRun(f"{where}: output path without a launch clock")
        return number(check, "data_arrival_time", where) - number(launch[0], "arrival", where), True
    data = number(check, "data_arrival_time", where) - number(source[0], "arrival", where)
    margin = number(check, "margin", where)
    insertion = 0.0
    if target:
        insertion = number(target[-1], "arrival", where) - number(target[0], "arrival", where)
    if delay == "max":
        return data + margin - insertion, bool(target)
    return insertion - margin - data, bool(target)


def through_sram(check):
    points = [point for key in ("source_clock_path", "source_path", "target_clock_path")
              for point in check.get(key) or []]
    return any(SRAM_CELL in (point.get("cell") or "") for point in points)


def read_side(path, mode, corner, side):
    """{(port, kind, delay): row} with the worst path of each port, and the insertion table."""
    try:
        document = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}") from error

    # Read-backs from before the shift models carry no mode, and are of func
    written = (document.get("side"), document.get("mode", "func"), document.get("corner"))
    if written != (side, mode, corner):
        raise CannotRun(f"{path}: written for {' '.join(map(str, written))}, wanted {side} {mode} {corner}")
    rows = {}
    ports = set()
    for record in document.get("paths", []):
        kind, delay, report = record.get("kind"), record.get("delay"), record.get("report")
        if (kind, delay) not in CHECKS or not isinstance(report, dict) or "checks" not in report:
            raise CannotRun(f"{path}: unreadable record {str(record)[:80]}")
        if kind == "input":
            ports.add(record["port"])
        for check in report["checks"]:
            port = check.get("startpoint") if kind == "input" else check.get("endpoint")
            if kind == "input" and port != record["port"]:
                raise CannotRun(f"{path}: path from {port} under input {record['port']}")
            port = re.sub(r"^u_block/", "", port or "")
            ports.add(port)
            where = f"{path}: {kind} {port} {delay}"
            value, clocked = arc(kind, delay, check, where)
            slack = number(check, "slack", where)
            clock = check.get("target_clock") if kind == "input" else check.get("source_clock")
            row = {"value": value, "slack": slack, "clock": clock or "", "clocked": clocked,
                   "sram": through_sram(check)}
            key = (port, kind, delay)
            if key not in rows or slack < rows[key]["slack"]:
                rows[key] = row
    if not document.get("paths") or not document.get("outputs"):
        raise CannotRun(f"{path}: no paths or no outputs")
    ports.update(document["outputs"])
    return rows, ports, document.get("insertion", {})


def clock_tree_paths(path):
    """{clock: {"min", "max"}} of the model's clock tree paths at the smallest input slew, in ns."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(error) from error
    found = {}
    for chunk in re.split(r'\bpin\s*\(\s*"', text)[1:]:
        pin = chunk.split('"', 1)[0]
        for kind in ("min", "max"):
            match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{{\s*"
                              r'values\s*\(\s*"\s*([-\d.eE+]+)', chunk, re.S)
            if match:
                found.setdefault(pin, {})[kind] = float(match[1])
    if not found:
        raise CannotRun(f"{path}: no clock tree path")
    return found


# =============================================================================
# Comparison of one mode at one corner
# =============================================================================

def compare_corner(mode, corner, folder, views, tolerance, table):
    """Failures and untimed ports of one mode at one corner. Func files are named by the corner alone."""
    label = run_label(mode, corner)
    stem = corner if mode == "func" else f"{mode}_{corner}"
    block, block_ports, insertion = read_side(folder / f"block_{stem}.json", mode, corner, "block")
    model, model_ports, _ = read_side(folder / f"model_{stem}.json", mode, corner, "model")
    failures = []
    for port in sorted(block_ports ^ model_ports):
        failures.append(f"{label}: port {port} is on one side only")

    # Budgets count from the mean clock arrival at the registers, so the
    # top's slack is the port-referenced slack moved by that insertion
    mean = {clock: values["mean"] * 1e-9 for clock, values in insertion.items()}
    if not mean:
        raise CannotRun(f"{label}: the block's insertion delays are missing")
    shift = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}

    groups = {}
    for key in sorted(set(block) | set(model)):
        port, kind, delay = key
        name = group_of(port)
        if key not in block or key not in model:
            failures.append(f"{label}: {kind} {port} {delay} has a path on one side only")
            continue
        first, second = block[key], model[key]
        clock = first["clock"]
        group = groups.setdefault((name, clock, kind, delay), {"ports": 0, "block": None, "model": None,
                                                               "difference": 0.0, "budget": None,
                                                               "sram": False, "clocked": True})
        group["ports"] += 1
        worse = max if (kind, delay) != ("output", "min") else min
        for side, row in (("block", first), ("model", second)):
            group[side] = row["value"] if group[side] is None else worse(group[side], row["value"])
        group["sram"] |= first["sram"]
        group["clocked"] &= first["clocked"] and second["clocked"]
        if first["clocked"] and second["clocked"]:
            difference = second["value"] - first["value"]
            if abs(difference) > abs(group["difference"]):
                group["difference"] = difference
            if abs(difference) > tolerance * 1e-9:
                failures.append(f"{label}: {kind} {port} {CHECKS[kind, delay]}: block "
                                f"{first['value'] * NS:.3f} ns, model {second['value'] * NS:.3f} ns")
            if clock not in mean:
                raise CannotRun(f"{label}: no insertion delay of {clock}")
            budget = second["slack"] + shift[kind, delay] * mean[clock]
            group["budget"] = budget if group["budget"] is None else min(group["budget"], budget)

    # Clock insertion without derates, block against the model's clock tree paths
    trees = clock_tree_paths(views / f"mci_{stem}.lib")
    for clock, values in sorted(insertion.items()):
        tree = trees.get(clock, {})
        for check, block_value, model_kind in (("insertion, least", values["least"], "min"),
                                               ("insertion, greatest", values["greatest"], "max")):
            if model_kind not in tree:
                failures.append(f"{label}: model has no {model_kind} clock tree path on {clock}")
                continue
            difference = tree[model_kind] - block_value
            if abs(difference) > tolerance:
                failures.append(f"{label}: {clock} {check}: block {block_value:.3f} ns, "
                                f"model {tree[model_kind]:.3f} ns")
            table.append({"mode": mode, "corner": corner, "group": f"{clock} tree", "clock": clock, "check": check,
                          "ports": values["registers"], "block_ns": block_value, "model_ns": tree[model_kind],
                          "difference_ps": difference * 1000, "budget_slack_ns": "", "note": ""})
        table.append({"mode": mode, "corner": corner, "group": f"{clock} tree", "clock": clock,
                      "check": "insertion, mean",
                      "ports": values["registers"], "block_ns": values["mean"], "model_ns": "",
                      "difference_ps": "", "budget_slack_ns": "", "note": ""})

    order = [name for name, _, _ in GROUPS]
    for (name, clock, kind, delay), group in sorted(groups.items(), key=lambda item: (
            order.index(item[0][0]), item[0][1], item[0][2], item[0][3] != "max")):
        note = []
        if group["sram"]:
            note.append("estimate, through an SRAM")
        if not group["clocked"]:
            note.append("bound without clock insertion")
        table.append({"mode": mode, "corner": corner, "group": name, "clock": clock, "check": CHECKS[kind, delay],
                      "ports": group["ports"], "block_ns": group["block"] * NS, "model_ns": group["model"] * NS,
                      "difference_ps": group["difference"] * 1e12 if group["clocked"] else "",
                      "budget_slack_ns": group["budget"] * NS if group["budget"] is not None else "",
                      "note": ", ".join(note)})
    without = sorted(port for port in block_ports & model_ports
                     if not any(key[0] == port for key in set(block) | set(model)))
    return failures, without


# =============================================================================
# Tables
# =============================================================================

def cell(value, digits):
    return f"{value:+.{digits}f}" if isinstance(value, float) else str(value)


def print_table(rows, mode, corner):
    header = ("Group", "Clock", "Check", "Ports", "Block (ns)", "Model (ns)", "Diff. (ps)", "Budget slack (ns)",
              "Note")
    lines = [[row["group"], row["clock"], row["check"], str(row["ports"]), cell(row["block_ns"], 3),
              cell(row["model_ns"], 3), cell(row["difference_ps"], 1), cell(row["budget_slack_ns"], 3),
              row["note"]] for row in rows if (row["mode"], row["corner"]) == (mode, corner)]
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\ncorner {corner}{'' if mode == 'func' else f', mode {mode}'}\n")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Compare the block's boundary arcs with its timing models")
    parser.add_argument("--readback", required=True,
                        help="folder with block_CORNER.json and model_CORNER.json, and block_shift_CORNER.json "
                             "and model_shift_CORNER.json for the shift corners")
    parser.add_argument("--views", required=True, help="hand-off folder with mci_CORNER.lib and mci_shift_CORNER.lib")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS), help="corners of mode func")
    parser.add_argument("--shift-corners", nargs="*", default=[], help="corners of mode shift")
    parser.add_argument("--tolerance-ps", type=float, default=15.0)
    parser.add_argument("--csv")
    args = parser.parse_args()

    runs = [("func", corner) for corner in args.corners] + [("shift", corner) for corner in args.shift_corners]
    table = []
    failures = []
    try:
        if not runs:
            raise CannotRun("no corner of either mode was given")
        for mode, corner in runs:
            if corner not in CORNERS:
                raise CannotRun(f"unknown corner {corner}")
            found, without = compare_corner(mode, corner, Path(args.readback), Path(args.views),
                                             args.tolerance_ps / 1000, table)
            failures += found
            print(f"{run_label(mode, corner)}: ports without a timed path on either side: {' '.join(without) or 'none'}")
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        return 1

    for mode, corner in runs:
        print_table(table, mode, corner)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(table[0]))
            writer.writeheader()
            for row in table:
                writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value
                                 for key, value in row.items()})
    print()
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"READBACK FAIL: {len(failures)} differences beyond {args.tolerance_ps:g} ps or unmatched")
        return 1
    print(f"READBACK PASS: every arc within {args.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
