#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py    Abstract LEF against the GDS, DEF and Liberty
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as KLayout's fixed transformations
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(error) from error


def tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def to_dbu(value, units):
    return int(round(float(value) * units))


def region_of(shapes):
    region = db.Region()
    for shape in shapes:
        region.insert(shape)
    return region


# =============================================================================
# Abstract LEF
# =============================================================================

class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}          # name: {"direction", "use", "shapes": [(layer, Box)]}
        self.obstructions = defaultdict(list)


def shape_list(words, start, units, layer, shapes):
    """Appends the RECT or POLYGON at words[start] to shapes and returns the index after its ';'."""
    kind = words[start]
    end = words.index(";", start)
    fields = words[start + 1:end]
    if fields[:1] == ["MASK"]:
        fields = fields[2:]
    try:
        values = [to_dbu(field, units) for field in fields]
    except ValueError:
        raise CannotRun(f"{kind} {' '.join(fields)} is not a list of numbers") from None
    if kind == "RECT":
        if len(values) != 4:
            raise CannotRun(f"RECT with {len(values)} numbers")
        x1, y1, x2, y2 = values
        shapes.append((layer, db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    else:
        if len(values) < 6 or len(values) % 2:
            raise CannotRun(f"POLYGON with {len(values)} numbers")
        shapes.append((layer, db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])))
    return end + 1


def read_abstract(path):
    words = tokens(read_text(path))
    abstract = Abstract()
    units = 1000
    i = 0
    while i < len(words):
        word = words[i]
        if word == "DATABASE" and words[i + 1] == "MICRONS":
            units = int(float(words[i + 2]))
            i += 3
        elif word == "MACRO":
            if abstract.name is not None:
                raise CannotRun(f"{path}: more than one MACRO")
            abstract.name = words[i + 1]
            i += 2
        elif word == "SIZE" and abstract.name:
            abstract.size = (to_dbu(words[i + 1], units), to_dbu(words[i + 3], units))
            i += 4
        elif word == "PIN" and abstract.name:
            name = words[i + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            i += 2
            layer = None
            while not (words[i] == "END" and words[i + 1] == name):
                if words[i] == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif words[i] == "USE":
                    pin["use"] = words[i + 1]
                elif words[i] == "LAYER":
                    layer = words[i + 1]
                elif words[i] in ("RECT", "POLYGON"):
                    if layer is None:
                        raise CannotRun(f"{path}: pin {name} has a shape without a layer")
                    i = shape_list(words, i, units, layer, pin["shapes"])
                    continue
                i += 1
            abstract.pins[name] = pin
            i += 2
        elif word == "OBS":
            i += 1
            layer = None
            shapes = []
            while words[i] != "END":
                if words[i] == "LAYER":
                    layer = words[i + 1]
                elif words[i] in ("RECT", "POLYGON"):
                    i = shape_list(words, i, units, layer, shapes)
                    continue
                i += 1
            for layer, shape in shapes:
                abstract.obstructions[layer].append(shape)
            i += 1
        else:
            i += 1
    if abstract.name is None or abstract.size is None:
        raise CannotRun(f"{path}: no MACRO with a SIZE")
    if not abstract.pins:
        raise CannotRun(f"{path}: no PIN")
    return abstract


# =============================================================================
# DEF pins
# =============================================================================

def read_def_pins(path):
    """Die box and {pin: {"direction", "use", "special", "shapes"}} from the PINS section."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise CannotRun(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    die_box = db.Box(*(int(value) for value in die.groups()))

    pins = {}
    for entry in re.split(r"^\s*-\s+", section[1], flags=re.M)[1:]:
        words = tokens(entry)
        name = words[0]
        pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": []}
        ports = []
        port = None
        i = 1
        while i < len(words):
            word = words[i]
            if word == "PORT" or (word == "LAYER" and port is None) or (word == "POLYGON" and port is None):
                port = {"shapes": [], "place": None}
                ports.append(port)
                if word == "PORT":
                    i += 1
                    continue
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                layer = words[i + 1]
                numbers = []
                j = i + 2
                while len(numbers) < 4 and j < len(words):
                    if words[j] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        j += 2
                        continue
                    if re.fullmatch(r"-?\d+", words[j]):
                        numbers.append(int(words[j]))
                    j += 1
                if len(numbers) < 4:
                    raise CannotRun(f"{path}: pin {name} has a LAYER without a rectangle")
                x1, y1, x2, y2 = numbers
                port["shapes"].append((layer, db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                i = j
                continue
            elif word == "POLYGON":
                raise CannotRun(f"{path}: pin {name} has a polygon, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                if orientation not in ORIENTATIONS:
                    raise CannotRun(f"{path}: pin {name} has orientation {orientation}")
                code = ORIENTATIONS[orientation]
                port["place"] = db.Trans(code % 4, code >= 4, db.Vector(x, y))
                i += 6
                continue
            i += 1
        for port in ports:
            if port["place"] is None:
                raise CannotRun(f"{path}: pin {name} has a port that is not placed")
            pin["shapes"] += [(layer, box.transformed(port["place"])) for layer, box in port["shapes"]]
        pins[name] = pin
    if not pins:
        raise CannotRun(f"{path}: PINS section is empty")
    return die_box, pins


# =============================================================================
# Liberty pins
# =============================================================================

def read_liberty_pins(path):
    """{bit name: direction} of the one cell in a Liberty file, and its supply pins."""
    text = read_text(path)
    widths = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        stop = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and stop:
            widths[name] = (int(start[1]), int(stop[1]))
    if len(re.findall(r"^\s*cell\s*\(", text, re.M)) != 1:
        raise CannotRun(f"{path}: not exactly one cell")

    pins = {}
    supplies = set(re.findall(r"pg_pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text))
    bus = None
    for line in text.splitlines():
        if match := re.match(r"\s*bus\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line):
            bus = {"name": match[1], "type": None, "direction": None}
        elif bus and (match := re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?", line)):
            bus["type"] = match[1]
        elif match := re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line):
            pin = match[1]
            if bus and not pin.startswith(bus["name"]):
                bus = None
            current = pin
        elif match := re.match(r"\s*direction\s*:\s*(\w+)", line):
            if bus and bus["direction"] is None:
                bus["direction"] = match[1]
                if bus["type"] not in widths:
                    raise CannotRun(f"{path}: bus {bus['name']} has no known type")
                low, high = sorted(widths[bus["type"]])
                for index in range(low, high + 1):
                    pins[f"{bus['name']}[{index}]"] = match[1]
            elif not bus:
                pins[current] = match[1]
    if not pins:
        raise CannotRun(f"{path}: no pins")
    return pins, supplies


# =============================================================================
# GDS
# =============================================================================

def layer_map(tech):
    """{(layer name, purpose): (layer, datatype)} from the technology's LEF/DEF map."""
    mapping = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(\w+) : (\d+)/(\d+)'", read_text(tech)):
        mapping[name, purpose] = (int(layer), int(datatype))
    if not mapping:
        raise CannotRun(f"{tech}: no LEF/DEF layer map")
    return mapping


def routing_layers(lef_list):
    """Routing layers of the technology LEF, the first of the kit's LEF list."""
    first = read_text(lef_list).split()
    if not first:
        raise CannotRun(f"{lef_list}: empty")
    text = read_text(first[0])
    names = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
    if not names:
        raise CannotRun(f"{first[0]}: no routing layer")
    return names


def edges_of(box, die):
    touched = []
    if box.left == die.left:
        touched.append("west")
    if box.right == die.right:
        touched.append("east")
    if box.bottom == die.bottom:
        touched.append("south")
    if box.top == die.top:
        touched.append("north")
    return touched


# =============================================================================
# Comparison
# =============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)


def shape_key(layer, shape):
    box = shape.bbox() if isinstance(shape, db.Polygon) else shape
    return (layer, box.left, box.bottom, box.right, box.top)


def compare_def(abstract, die, def_pins, report):
    width, height = abstract.size
    if (die.left, die.bottom, die.width(), die.height()) != (0, 0, width, height):
        report.fail(f"outline: LEF SIZE {width} x {height} against DEF die {die}")
    lef_names, def_names = set(abstract.pins), set(def_pins)
    for name in sorted(lef_names - def_names):
        report.fail(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(def_names - lef_names):
        report.fail(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(lef_names & def_names):
        pin, other = abstract.pins[name], def_pins[name]
        if pin["direction"] != other["direction"]:
            report.fail(f"pin {name}: direction {pin['direction']} in the LEF, {other['direction']} in the DEF")
        if (pin["use"] in SUPPLY_USES) != (other["use"] in SUPPLY_USES):
            report.fail(f"pin {name}: use {pin['use']} in the LEF, {other['use']} in the DEF")
        if (pin["use"] in SUPPLY_USES) != other["special"]:
            report.fail(f"pin {name}: use {pin['use']} in the LEF, but {'' if other['special'] else 'not '}"
                        f"special in the DEF")
        lef_shapes = sorted(shape_key(*shape) for shape in pin["shapes"])
        def_shapes = sorted(shape_key(*shape) for shape in other["shapes"])
        if lef_shapes != def_shapes:
            missing = len(set(def_shapes) - set(lef_shapes))
            extra = len(set(lef_shapes) - set(def_shapes))
            report.fail(f"pin {name}: {extra} LEF shapes not in the DEF, {missing} DEF shapes not in the LEF")


def compare_liberty(abstract, paths, report):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in SUPPLY_USES}
    supplies = {name for name, pin in abstract.pins.items() if pin["use"] in SUPPLY_USES}
    for path in paths:
        pins, pg_pins = read_liberty_pins(path)
        label = Path(path).name
        for name in sorted(set(signals) - set(pins)):
            report.fail(f"{label}: LEF pin {name} is not in the model")
        for name in sorted(set(pins) - set(signals)):
            report.fail(f"{label}: model pin {name} is not in the LEF")
        for name in sorted(set(signals) & set(pins)):
            if directions.get(signals[name]["direction"]) != pins[name]:
                report.fail(f"{label}: pin {name} is {pins[name]} in the model, "
                            f"{signals[name]['direction']} in the LEF")
        if pg_pins != supplies:
            report.fail(f"{label}: supply pins {sorted(pg_pins)} against {sorted(supplies)} in the LEF")


def compare_gds(abstract, gds_path, tech, lef_list, report):
    mapping = layer_map(tech)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise CannotRun(error) from error
    top = layout.cell(abstract.name)
    if top is None:
        raise CannotRun(f"{gds_path}: no cell {abstract.name}")

    def index(layer, purpose):
        if (layer, purpose) not in mapping:
            raise CannotRun(f"{tech}: no {layer}.{purpose} in the layer map")
        return layout.find_layer(*mapping[layer, purpose])

    width, height = abstract.size
    die = db.Box(0, 0, width, height)
    boundary = index("prBoundary", "boundary")
    if boundary is None or top.bbox(boundary) != die:
        report.fail(f"outline: GDS boundary {top.bbox(boundary) if boundary is not None else 'missing'} "
                    f"against LEF SIZE {width} x {height}")

    # Pin shapes, labels and drawn metal
    pin_layers = {layer for pin in abstract.pins.values() for layer, _ in pin["shapes"]}
    gds_pins = {}
    labels = {}
    for layer in pin_layers:
        pin_index = index(layer, "pin")
        gds_pins[layer] = set()
        if pin_index is not None:
            gds_pins[layer] = {(shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top)
                               for shape in top.shapes(pin_index).each() if not shape.is_text()}
        label_index = index(layer, "label")
        labels[layer] = []
        if label_index is not None:
            labels[layer] = [(shape.text_string, shape.text_pos) for shape in top.shapes(label_index).each()
                             if shape.is_text()]

    def drawn(layer, box):
        drawing = index(layer, "drawing")
        if drawing is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec_overlapping(drawing, box))

    matched = defaultdict(set)
    for name, pin in sorted(abstract.pins.items()):
        for layer, shape in pin["shapes"]:
            box = shape.bbox() if isinstance(shape, db.Polygon) else shape
            key = (box.left, box.bottom, box.right, box.top)
            if key not in gds_pins[layer]:
                report.fail(f"pin {name}: no GDS pin shape at {box} on {layer}")
                continue
            matched[layer].add(key)
            if not (db.Region(box) - drawn(layer, box)).is_empty():
                report.fail(f"pin {name}: GDS has no drawn {layer} over the whole pin at {box}")
            if pin["use"] not in SUPPLY_USES and not any(
                    text == name and box.contains(position) for text, position in labels[layer]):
                report.fail(f"pin {name}: no GDS label on its shape at {box}")
    for layer, keys in gds_pins.items():
        extra = keys - matched[layer]
        if extra:
            report.fail(f"{len(extra)} GDS pin shapes on {layer} belong to no LEF pin")

    # Supply pins at the straps' ends
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer, shape in pin["shapes"]:
            box = shape.bbox() if isinstance(shape, db.Polygon) else shape
            if not {"west", "east"} & set(edges_of(box, die)):
                report.fail(f"supply pin {name}: shape at {box} is not at the west or east edge")
                continue
            straps = [strap for strap in drawn(layer, box).each() if box.inside(strap.bbox())]
            if not straps:
                report.fail(f"supply pin {name}: no {layer} strap under the shape at {box}")
                continue
            strap = straps[0].bbox()
            names = {text for text, position in labels[layer] if strap.contains(position)}
            if names != {name}:
                report.fail(f"supply pin {name}: its strap at {strap} is labelled {sorted(names) or 'nothing'}")
    supply_layers = {layer for pin in abstract.pins.values() if pin["use"] in SUPPLY_USES
                     for layer, _ in pin["shapes"]}
    for layer in supply_layers:
        pins = region_of(shape for pin in abstract.pins.values() if pin["use"] in SUPPLY_USES
                         for shape_layer, shape in pin["shapes"] if shape_layer == layer)
        for edge, strip in (("west", db.Box(0, 0, 1, height)), ("east", db.Box(width - 1, 0, width, height))):
            ends = db.Region(top.shapes(index(layer, "drawing"))).interacting(db.Region(strip))
            for end in ends.each():
                end_box = end.bbox() & strip
                if (db.Region(end_box) - pins).count():
                    report.fail(f"{layer} strap at {end.bbox()} ends at the {edge} edge without a supply pin")

    # Obstructions of the routing layers
    for layer in routing_layers(lef_list):
        used = db.Box()
        for purpose in ("drawing", "pin"):
            layer_index = index(layer, purpose)
            if layer_index is not None:
                used += top.bbox(layer_index)
        obstructions = abstract.obstructions.get(layer, [])
        if used.empty():
            if obstructions:
                report.fail(f"obstruction on {layer}, where the GDS has no shape")
            continue
        if not obstructions:
            report.fail(f"no obstruction on {layer}, which the GDS uses within {used}")
            continue
        cover = region_of(obstructions)
        for shape in obstructions:
            if not shape.bbox().inside(die):
                report.fail(f"obstruction on {layer} at {shape.bbox()} leaves the outline")
        if any(used.inside(shape) for shape in obstructions if isinstance(shape, db.Box)):
            continue
        cover += region_of(shape for pin in abstract.pins.values()
                           for shape_layer, shape in pin["shapes"] if shape_layer == layer)
        store = db.DeepShapeStore()
        for purpose in ("drawing", "pin"):
            layer_index = index(layer, purpose)
            if layer_index is None:
                continue
            outside = db.Region(top.begin_shapes_rec(layer_index), store) - cover
            if not outside.is_empty():
                report.fail(f"{layer}.{purpose}: GDS shapes outside the obstructions, first at "
                            f"{next(outside.each()).bbox()}")


# =============================================================================
# Summary
# =============================================================================

def summary(abstract):
    width, height = abstract.size
    die = db.Box(0, 0, width, height)
    groups = {}
    for name, pin in abstract.pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        group = groups.setdefault((pin["use"] in SUPPLY_USES, base), {
            "bits": set(), "edges": set(), "layers": set(), "sizes": set(), "along": [], "tracks": set()})
        group["bits"].add(name)
        for layer, shape in pin["shapes"]:
            box = shape.bbox() if isinstance(shape, db.Polygon) else shape
            edges = edges_of(box, die)
            group["edges"].update(edges)
            group["layers"].add(layer)
            group["sizes"].add(f"{box.width() / 1000:g} x {box.height() / 1000:g}")
            across = box.center().y if {"west", "east"} & set(edges) else box.center().x
            group["along"].append(across / 1000)
            group["tracks"].add(across)
    print(f"abstract: {abstract.name}, {width / 1000:.2f} x {height / 1000:.2f} um, {len(abstract.pins)} pins")
    print(f"{'port':16} {'bits':>4} {'edge':10} {'layer':6} {'from':>8} {'to':>8} {'places':>6}  size (um)")
    for (supply, base), group in sorted(groups.items()):
        edges = " ".join(edge for edge in EDGES if edge in group["edges"]) or "none"
        print(f"{base:16} {len(group['bits']):>4} {edges:10} {' '.join(sorted(group['layers'])):6} "
              f"{min(group['along']):>8.2f} {max(group['along']):>8.2f} {len(group['tracks']):>6}  "
              f"{', '.join(sorted(group['sizes']))}")
    layers = " ".join(sorted(abstract.obstructions)) or "none"
    print(f"obstructions: {layers}")


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the block's GDS, DEF and Liberty")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef-list", required=True, help="kit LEF list, technology LEF first")
    parser.add_argument("--liberty", nargs="*", default=[])
    args = parser.parse_args()

    report = Report()
    try:
        abstract = read_abstract(args.lef)
        die, def_pins = read_def_pins(args.def_file)
        compare_def(abstract, die, def_pins, report)
        compare_liberty(abstract, args.liberty, report)
        compare_gds(abstract, args.gds, args.tech, args.lef_list, report)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        return 1

    summary(abstract)
    for text in report.failures:
        print(f"FAIL {text}")
    if report.failures:
        print(f"ABSTRACT FAIL: {len(report.failures)} mismatches")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
