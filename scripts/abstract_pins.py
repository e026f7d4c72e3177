#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_pins.py    Outline and pins of an abstract against a list
# -----------------------------------------------------------------------------

import argparse
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN_SHAPES = 4


class CannotRun(Exception):
    pass


class Abstract:
    def __init__(self):
        self.macro = None
        self.size = None
        self.origin = ("0", "0")
        self.foreign = None
        self.pins = {}          # name: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise CannotRun(f"{where}: {text} is not a number") from None
    if not value.is_finite():
        raise CannotRun(f"{where}: {text} is not a number")
    return format(value.normalize(), "f")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(error) from error


# =============================================================================
# Abstract LEF
# =============================================================================

class Tokens:
    """Words of a LEF file with their line numbers, comments taken off."""

    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.words = []
        for line_number, line in enumerate(self.lines, 1):
            text = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, line_number) for word in text.split()]
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def next(self):
        if self.done():
            raise CannotRun(f"{self.path}: ends inside a statement or block")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        """Words up to the next ';', which is taken too."""
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word, line = self.next()
        if word != wanted:
            self.unparsed(line, f"wanted {wanted}")

    def unparsed(self, line, reason=""):
        text = self.lines[line - 1].strip()
        raise CannotRun(f"{self.path}:{line}: unparsed line '{text}'{' (' + reason + ')' if reason else ''}")


def read_port(tokens, pin):
    layer = None
    while True:
        word, line = tokens.next()
        if word == "END":
            return
        if word == "LAYER":
            words = tokens.statement()
            if len(words) not in (1, 3) or (len(words) == 3 and words[1] not in ("SPACING", "DESIGNRULEWIDTH")):
                tokens.unparsed(line)
            layer = words[0]
        elif word == "RECT":
            words = tokens.statement()
            if len(words) != 4 or layer is None:
                tokens.unparsed(line, "a RECT takes a layer and four numbers")
            x1, y1, x2, y2 = (Decimal(number(value, f"{tokens.path}:{line}")) for value in words)
            corners = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pin["shapes"].append((layer, *(number(value, tokens.path) for value in corners)))
        elif word == "CLASS":
            tokens.statement()
        else:
            tokens.unparsed(line, "only LAYER, RECT and CLASS are read in a PORT")


def read_pin(tokens, abstract):
    name, line = tokens.next()
    if name in abstract.pins:
        tokens.unparsed(line, f"pin {name} twice")
    pin = {"direction": "none", "use": "SIGNAL", "shapes": []}
    while True:
        word, line = tokens.next()
        if word == "END":
            tokens.expect(name)
            break
        if word in ("DIRECTION", "USE"):
            words = tokens.statement()
            if len(words) != 1:
                tokens.unparsed(line)
            pin[word.lower()] = words[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            tokens.statement()
        elif word == "PORT":
            read_port(tokens, pin)
        else:
            tokens.unparsed(line)
    if not pin["shapes"]:
        raise CannotRun(f"{tokens.path}: pin {name} has no shape")
    abstract.pins[name] = pin


def read_obstructions(tokens):
    while True:
        word, line = tokens.next()
        if word == "END":
            return
        if word in ("LAYER", "RECT", "POLYGON"):
            tokens.statement()
        else:
            tokens.unparsed(line)


def read_macro(tokens, abstract):
    name, line = tokens.next()
    if abstract.macro is not None:
        tokens.unparsed(line, "a second MACRO")
    abstract.macro = name
    while True:
        word, line = tokens.next()
        where = f"{tokens.path}:{line}"
        if word == "END":
            tokens.expect(name)
            return
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.unparsed(line)
            abstract.size = (number(words[0], where), number(words[2], where))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.unparsed(line)
            abstract.origin = tuple(number(value, where) for value in words)
        elif word == "FOREIGN":
            words = tokens.statement()
            if len(words) not in (1, 3, 4):
                tokens.unparsed(line)
            point = tuple(number(value, where) for value in words[1:3]) or ("0", "0")
            abstract.foreign = (words[0], *point)
        elif word in ("CLASS", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "PIN":
            read_pin(tokens, abstract)
        elif word == "OBS":
            read_obstructions(tokens)
        else:
            tokens.unparsed(line)


def read_lef(path):
    tokens = Tokens(path)
    abstract = Abstract()
    while not tokens.done():
        word, line = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while True:
                word, line = tokens.next()
                if word == "END":
                    tokens.expect("UNITS")
                    break
                if word != "DATABASE":
                    tokens.unparsed(line)
                tokens.statement()
        elif word == "MACRO":
            read_macro(tokens, abstract)
        elif word == "END":
            tokens.expect("LIBRARY")
            if not tokens.done():
                tokens.unparsed(tokens.next()[1], "after END LIBRARY")
        else:
            tokens.unparsed(line)
    if abstract.macro is None or abstract.size is None:
        raise CannotRun(f"{path}: no MACRO with a SIZE")
    if not abstract.pins:
        raise CannotRun(f"{path}: no PIN")
    if abstract.foreign is None:
        abstract.foreign = (abstract.macro, "0", "0")
    return abstract


# =============================================================================
# Pin list
# =============================================================================

def shape_order(shape):
    return (shape[0], *(Decimal(value) for value in shape[1:]))


def write_list(abstract, header):
    lines = [f"# {header}",
             f"macro {abstract.macro}",
             f"size {' '.join(abstract.size)}",
             f"origin {' '.join(abstract.origin)}",
             f"foreign {' '.join(abstract.foreign)}"]
    for name in sorted(abstract.pins):
        pin = abstract.pins[name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']}")
        lines += [f"  {' '.join(shape)}" for shape in sorted(pin["shapes"], key=shape_order)]
    return "\n".join(lines) + "\n"


def read_list(path):
    abstract = Abstract()
    abstract.origin = None
    pin = None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if line.startswith("  ") and len(words) == 5 and pin is not None:
            pin["shapes"].append((words[0], *(number(value, where) for value in words[1:])))
        elif words[0] == "macro" and len(words) == 2 and abstract.macro is None:
            abstract.macro = words[1]
        elif words[0] == "size" and len(words) == 3 and abstract.size is None:
            abstract.size = tuple(number(value, where) for value in words[1:])
        elif words[0] == "origin" and len(words) == 3 and abstract.origin is None:
            abstract.origin = tuple(number(value, where) for value in words[1:])
        elif words[0] == "foreign" and len(words) == 4 and abstract.foreign is None:
            abstract.foreign = (words[1], *(number(value, where) for value in words[2:]))
        elif words[0] == "pin" and len(words) == 4 and words[1] not in abstract.pins:
            pin = {"direction": words[2], "use": words[3], "shapes": []}
            abstract.pins[words[1]] = pin
        else:
            raise CannotRun(f"{where}: unparsed line '{line.strip()}'")
    for key in ("macro", "size", "origin", "foreign"):
        if getattr(abstract, key) is None:
            raise CannotRun(f"{path}: no {key} line")
    if not abstract.pins:
        raise CannotRun(f"{path}: no pin")
    for name, entry in abstract.pins.items():
        if not entry["shapes"]:
            raise CannotRun(f"{path}: pin {name} has no shape")
    return abstract


# =============================================================================
# Comparison
# =============================================================================

def shapes_text(shapes):
    if not shapes:
        return "none"
    shown = [" ".join(shape) for shape in shapes[:SHOWN_SHAPES]]
    more = f" and {len(shapes) - SHOWN_SHAPES} more" if len(shapes) > SHOWN_SHAPES else ""
    return ", ".join(shown) + more


def compare(listed, abstract):
    differences = []
    for key in ("macro", "size", "origin", "foreign"):
        wanted, found = getattr(listed, key), getattr(abstract, key)
        if wanted != found:
            wanted, found = (value if isinstance(value, str) else " ".join(value) for value in (wanted, found))
            differences.append(f"{key}: {wanted} in the list, {found} in the LEF")
    for name in sorted(set(listed.pins) - set(abstract.pins)):
        differences.append(f"pin {name}: in the list, not in the LEF")
    for name in sorted(set(abstract.pins) - set(listed.pins)):
        differences.append(f"pin {name}: in the LEF, not in the list")
    for name in sorted(set(listed.pins) & set(abstract.pins)):
        wanted, found = listed.pins[name], abstract.pins[name]
        for key in ("direction", "use"):
            if wanted[key] != found[key]:
                differences.append(f"pin {name}: {key} {wanted[key]} in the list, {found[key]} in the LEF")
        wanted_shapes = sorted(wanted["shapes"], key=shape_order)
        found_shapes = sorted(found["shapes"], key=shape_order)
        if wanted_shapes != found_shapes:
            listed_only = [shape for shape in wanted_shapes if shape not in found_shapes]
            lef_only = [shape for shape in found_shapes if shape not in wanted_shapes]
            if not listed_only and not lef_only:
                listed_only, lef_only = wanted_shapes, found_shapes
            differences.append(f"pin {name}: shapes {shapes_text(listed_only)} in the list, "
                               f"{shapes_text(lef_only)} in the LEF")
    return differences


def main():
    parser = argparse.ArgumentParser(description="List an abstract's outline and pins, or compare an abstract "
                                                 "with such a list")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("list", help="write the list of an abstract LEF")
    writer.add_argument("lef")
    writer.add_argument("--source", required=True, help="release and commit of the abstract, for the header")
    writer.add_argument("-o", "--out", help="list file, standard output without it")
    checker = commands.add_parser("compare", help="compare an abstract LEF with a list")
    checker.add_argument("lef")
    checker.add_argument("list")
    args = parser.parse_args()

    if args.command == "list":
        try:
            abstract = read_lef(args.lef)
        except CannotRun as error:
            print(f"FAIL cannot run: {error}", file=sys.stderr)
            return 1
        command = shlex.join(["python3", "scripts/abstract_pins.py"] + sys.argv[1:])
        text = write_list(abstract, f"Generated from the abstract of {args.source} by: {command}")
        if args.out:
            Path(args.out).write_text(text)
        else:
            sys.stdout.write(text)
        return 0

    try:
        listed = read_list(args.list)
        abstract = read_lef(args.lef)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print("PINS DIFFER")
        return 1
    differences = compare(listed, abstract)
    shapes = sum(len(pin["shapes"]) for pin in abstract.pins.values())
    print(f"abstract_pins: {args.lef} against {args.list}, {len(abstract.pins)} pins and {shapes} shapes")
    for text in differences:
        print(f"FAIL {text}")
    if differences:
        print("PINS DIFFER")
        return 1
    print("PINS MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
