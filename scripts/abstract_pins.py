#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

from check_common import CheckError, need

DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def number(text, where):
    if not NUMBER.match(text):
        raise CheckError(f"{where}: {text!r} is not a number")
    try:
        return Decimal(text)
    except InvalidOperation:
        raise CheckError(f"{where}: {text!r} is not a number")


def shown(value):
    return format(value.normalize(), "f")


# READING THE LEF
# Only the pins are read in full. Every statement of a PIN or PORT that has no place in the table
# stops the script, since a pin could differ in it unseen.
class Tokens:
    def __init__(self, text, source):
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0
        self.source = source

    def next(self):
        if self.position >= len(self.words):
            raise CheckError(f"{self.source}: the macro ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.position >= len(self.words)


def read_port(tokens, name, pin):
    where = f"{tokens.source}: PIN {name}"
    layer = None
    found = 0
    while True:
        key = tokens.next()
        if key == "END":
            break
        words = tokens.statement()
        if key == "LAYER" and len(words) == 1:
            layer = words[0]
        elif key == "RECT" and len(words) == 4:
            if layer is None:
                raise CheckError(f"{where}: RECT before any LAYER")
            for word in words:
                number(word, where)
            pin["shapes"].append((layer, *words))
            found += 1
        else:
            raise CheckError(f"{where}: unread PORT statement '{' '.join([key] + words)} ;'")
    if not found:
        raise CheckError(f"{where}: a PORT without rectangles")


def read_pin(tokens, pins):
    name = tokens.next()
    where = f"{tokens.source}: PIN {name}"
    if name in pins:
        raise CheckError(f"{where} appears twice")
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        key = tokens.next()
        if key == "END":
            closing = tokens.next()
            if closing != name:
                raise CheckError(f"{where} is closed by END {closing}")
            break
        if key == "PORT":
            read_port(tokens, name, pin)
            continue
        words = tokens.statement()
        if key == "DIRECTION" and len(words) == 1 and words[0] in DIRECTIONS and pin["direction"] is None:
            pin["direction"] = words[0]
        elif key == "USE" and len(words) == 1 and words[0] in USES and pin["use"] is None:
            pin["use"] = words[0]
        else:
            raise CheckError(f"{where}: unread statement '{' '.join([key] + words)} ;'")
    for field in ("direction", "use"):
        if pin[field] is None:
            raise CheckError(f"{where} has no {field.upper()}")
    if not pin["shapes"]:
        raise CheckError(f"{where} has no PORT")
    pins[name] = pin


def read_lef(path):
    with open(need(path, "LEF abstract")) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(names) != 1:
        raise CheckError(f"{path} has {len(names)} macros ({', '.join(names) or 'none'}), not one")
    name = names[0]
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                      text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: MACRO {name} has no END {name}")

    tokens = Tokens(macro.group(1), path)
    lef = {"macro": name, "class": None, "size": None, "pins": {}}
    while not tokens.done():
        key = tokens.next()
        if key == "PIN":
            read_pin(tokens, lef["pins"])
        elif key == "OBS":
            while tokens.next() != "END":
                pass
        elif key in MACRO_STATEMENTS:
            words = tokens.statement()
            if key == "CLASS":
                lef["class"] = " ".join(words)
            elif key == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise CheckError(f"{path}: unread 'SIZE {' '.join(words)} ;'")
                lef["size"] = (words[0], words[2])
            elif key == "ORIGIN" and any(number(word, f"{path}: ORIGIN") != 0 for word in words):
                raise CheckError(f"{path}: ORIGIN {' '.join(words)} is not at 0 0")
        else:
            raise CheckError(f"{path}: unread statement {key} in MACRO {name}")
    if lef["size"] is None:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    for value in lef["size"]:
        number(value, f"{path}: SIZE")
    if not lef["pins"]:
        raise CheckError(f"{path}: MACRO {name} has no pins")
    return lef


# THE TABLE
def read_table(path):
    size = None
    pins = {}
    with open(need(path, "pin table")) as handle:
        lines = handle.read().splitlines()
    header = re.match(r"#.* from (.*?)\.?$", lines[0]) if lines else None
    for count, line in enumerate(lines, 1):
        where = f"{path} line {count}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "size" and len(words) == 3 and size is None:
            for word in words[1:]:
                number(word, where)
            size = tuple(words[1:])
        elif words[0] == "pin" and len(words) == 9 and words[2] in DIRECTIONS and words[3] in USES:
            name, direction, use = words[1:4]
            for word in words[5:]:
                number(word, where)
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise CheckError(f"{where}: pin {name} is {direction} {use} here and {pin['direction']} "
                                 f"{pin['use']} above")
            pin["shapes"].append(tuple(words[4:]))
        else:
            raise CheckError(f"{where}: unread record '{line}'")
    if size is None:
        raise CheckError(f"{path} has no size")
    if not pins:
        raise CheckError(f"{path} has no pins")
    return header.group(1) if header else path, size, pins


def shape_key(shape):
    layer, *corners = shape
    return (natural(layer), *[number(value, "shape") for value in corners], shape)


def write_table(arguments):
    lef = read_lef(arguments.lef)
    lines = [f"# Generated by scripts/abstract_pins.py from {arguments.source}.", "size %s %s" % lef["size"]]
    for name in sorted(lef["pins"], key=natural):
        pin = lef["pins"][name]
        for shape in sorted(pin["shapes"], key=shape_key):
            lines.append(" ".join(["pin", name, pin["direction"], pin["use"], *shape]))
    print("\n".join(lines))


# COMPARISON
# Rectangles are compared as numbers, so 128.79 and 128.790 agree, and every copy counts: the
# abstract writer gives the M9 straps twice.
def rectangle(shape):
    layer, *corners = shape
    x0, y0, x1, y1 = [number(value, "shape") for value in corners]
    return layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def box_text(box):
    return " ".join(shown(value) for value in box)


def movement(before, after):
    parts = []
    for delta, positive, negative in ((after[0] - before[0], "east", "west"), (after[1] - before[1], "north", "south")):
        if delta:
            parts.append(f"{shown(abs(delta))} um {positive if delta > 0 else negative}")
    return " and ".join(parts)


def shape_faults(name, lef_shapes, table_shapes, faults):
    lef_layers = sorted({layer for layer, _ in lef_shapes}, key=natural)
    table_layers = sorted({layer for layer, _ in table_shapes}, key=natural)
    by_layer = lef_layers == table_layers
    if not by_layer:
        faults.append(f"pin {name} is on {' '.join(lef_layers)} in the LEF but on {' '.join(table_layers)} in the table")

    # On another layer the rectangles are still compared, without it.
    def bag(shapes):
        return Counter(shapes if by_layer else [("", box) for _, box in shapes])

    lef_bag, table_bag = bag(lef_shapes), bag(table_shapes)
    extra = sorted((lef_bag - table_bag).elements(), key=lambda item: (natural(item[0]), item[1]))
    missing = sorted((table_bag - lef_bag).elements(), key=lambda item: (natural(item[0]), item[1]))
    layers = sorted({layer for layer, _ in extra + missing}, key=natural)
    for layer in layers:
        here = [box for on, box in extra if on == layer]
        there = [box for on, box in missing if on == layer]
        label = f" on {layer}" if layer else ""
        if len(here) == len(there):
            for after, before in zip(here, there):
                size_changed = (after[2] - after[0], after[3] - after[1]) != (before[2] - before[0], before[3] - before[1])
                if size_changed:
                    faults.append(f"pin {name} has {box_text(after)}{label} in the LEF, {box_text(before)} in the table")
                else:
                    faults.append(f"pin {name} moved {movement(before, after)}{label}: {box_text(after)} in the LEF, "
                                  f"{box_text(before)} in the table")
            continue
        for box in here:
            faults.append(f"pin {name} has {box_text(box)}{label} in the LEF that the table does not have")
        for box in there:
            faults.append(f"pin {name} lacks {box_text(box)}{label} of the table in the LEF")


def compare(arguments, figures, faults):
    source, size, table = read_table(arguments.table)
    lef = read_lef(arguments.lef)
    figures.append(f"table of {source}")
    figures.append(f"macro {lef['macro']}, class {lef['class'] or 'not given'}, "
                   f"size {' x '.join(lef['size'])} um")

    lef_size = tuple(number(value, "size") for value in lef["size"])
    table_size = tuple(number(value, "size") for value in size)
    if lef_size != table_size:
        faults.append(f"size {' x '.join(shown(value) for value in lef_size)} um in the LEF but "
                      f"{' x '.join(shown(value) for value in table_size)} um in the table")

    clock = lef["pins"].get(arguments.clock) or table.get(arguments.clock)
    if clock is None:
        raise CheckError(f"no clock pin {arguments.clock} in the LEF or the table")
    where = "in the LEF" if arguments.clock in lef["pins"] else "in the table, not in the LEF"
    figures.append(f"clock pin {arguments.clock}: {clock['direction']} {clock['use']} " +
                   ", ".join(f"{layer} {' '.join(corners)}" for layer, *corners in clock["shapes"]) + f" {where}")

    shapes = 0
    for name in sorted(set(lef["pins"]) | set(table), key=natural):
        if name not in lef["pins"]:
            faults.append(f"pin {name} is in the table but not in the LEF")
            continue
        if name not in table:
            faults.append(f"pin {name} is in the LEF but not in the table")
            continue
        pin, planned = lef["pins"][name], table[name]
        for field in ("direction", "use"):
            if pin[field] != planned[field]:
                faults.append(f"pin {name} has {field} {pin[field]} in the LEF but {planned[field]} in the table")
        lef_shapes = [rectangle(shape) for shape in pin["shapes"]]
        shape_faults(name, lef_shapes, [rectangle(shape) for shape in planned["shapes"]], faults)
        shapes += len(lef_shapes)
    return len(lef["pins"]), shapes


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the pin table of a LEF abstract to standard output")
    table.add_argument("lef")
    table.add_argument("--source", required=True, help="what the LEF is, for the table's first line")
    check = commands.add_parser("compare", help="compare a LEF abstract with a pin table")
    check.add_argument("lef")
    check.add_argument("--table", required=True)
    check.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    if arguments.command == "table":
        try:
            write_table(arguments)
        except (CheckError, OSError) as error:
            sys.exit(f"abstract_pins: {error}")
        return

    figures = []
    faults = []
    counts = None
    try:
        counts = compare(arguments, figures, faults)
    except CheckError as error:
        faults.append(str(error))
    except (OSError, ValueError) as error:
        faults.append(f"could not read the input: {type(error).__name__} {error}")
    for line in figures:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        more = f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""
        print(f"CHECK FAIL abstract: {faults[0]}{more}")
        sys.exit(1)
    print(f"CHECK PASS abstract: {counts[0]} pins and {counts[1]} shapes as in the table")


if __name__ == "__main__":
    main()
