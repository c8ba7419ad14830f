#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="a good abstract")
parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"), help="shift every rectangle of a pin, um")
parser.add_argument("--size", nargs=2, metavar=("WIDTH", "HEIGHT"), help="new size of the macro, um")
parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), help="put a pin on another layer")
parser.add_argument("--drop-pin", help="pin to leave out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.lef) as handle:
    text = handle.read()


# Each edit must find what it breaks, or the input would not be bad.
def pin_block(name):
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not block:
        sys.exit(f"broken_abstract: no pin {name} in {args.lef}")
    return block


def replace_block(block, new):
    return text[:block.start()] + new + text[block.end():]


if args.move_pin:
    name, dx, dy = args.move_pin
    block = pin_block(name)

    def shift(match):
        x0, y0, x1, y1 = [Decimal(value) for value in match.groups()]
        moved = [x0 + Decimal(dx), y0 + Decimal(dy), x1 + Decimal(dx), y1 + Decimal(dy)]
        return "RECT  " + " ".join(format(value.normalize(), "f") for value in moved) + " ;"

    text = replace_block(block, re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0)))
    print(f"{name} moved by {dx} um in x and {dy} um in y")

if args.size:
    text, count = re.subn(r"^  SIZE \S+ BY \S+ ;", f"  SIZE {args.size[0]} BY {args.size[1]} ;", text, flags=re.M)
    if count != 1:
        sys.exit(f"broken_abstract: {count} SIZE statements in {args.lef}")
    print(f"size set to {args.size[0]} x {args.size[1]} um")

if args.layer:
    name, layer = args.layer
    block = pin_block(name)
    text = replace_block(block, re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", block.group(0)))
    print(f"{name} put on {layer}")

if args.drop_pin:
    text = replace_block(pin_block(args.drop_pin), "")
    print(f"{args.drop_pin} left out")

with open(args.out, "w") as handle:
    handle.write(text)
