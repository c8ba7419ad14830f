#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder that make views wrote")
parser.add_argument("--move-pin", help="pin of the abstract to move to the north edge")
parser.add_argument("--drop-bit", help="bus bit to leave out of the FF model")
parser.add_argument("--cover-pins", action="store_true", help="block every layer of the obstruction over the whole die")
parser.add_argument("--unknown-master", help="cell master of the netlist to rename to one that no library has")
parser.add_argument("--drop-leakage", action="store_true", help="leave the block's leakage out of the TT model")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Every view is linked as it is, save the one that is broken.
os.makedirs(args.out, exist_ok=True)
for name in os.listdir(args.views):
    link = os.path.join(args.out, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(args.views, name)), link)


def rewrite(name, edit):
    with open(os.path.join(args.views, name)) as handle:
        text = handle.read()
    path = os.path.join(args.out, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(edit(text))


# The pin keeps its layer and x and goes to the top of the die.
if args.move_pin:
    def move(text):
        height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
        block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.move_pin), re.escape(args.move_pin)),
                          text, re.S | re.M)
        x0, y0, x1, y1 = [float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0)).groups()]
        moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  {x0} {height - (y1 - y0):.3f} {x1} {height} ;", block.group(0))
        print(f"{args.move_pin} moved from y = {y0} to the north edge at y = {height}")
        return text[:block.start()] + moved + text[block.end():]
    rewrite("cheddar_occ.lef", move)

# Every layer of the obstruction becomes one rectangle over the die, which closes the
# openings at the pins.
if args.cover_pins:
    def cover(text):
        width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
        start = text.index("\n  OBS\n")
        end = text.index("\n  END\n", start)
        layers = re.findall(r"^    LAYER (\S+) ;", text[start:end], re.M)
        obstruction = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" for layer in layers)
        print(f"{', '.join(layers)} blocked over the whole die")
        return text[:start] + "\n  OBS\n" + obstruction.rstrip("\n") + text[end:]
    rewrite("cheddar_occ.lef", cover)

# The bit's pin group goes, with everything inside it.
if args.drop_bit:
    def drop(text):
        start = text.index(f'pin("{args.drop_bit}")')
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        print(f"{args.drop_bit} left out of the FF model")
        return text[:start] + text[end + 1:]
    rewrite("cheddar_occ_ff.lib", drop)

# Every instance of the master takes a name that no library describes.
if args.unknown_master:
    def rename(text):
        count = len(re.findall(r"^\s*%s\s" % re.escape(args.unknown_master), text, re.M))
        print(f"{count} instances of {args.unknown_master} renamed to {args.unknown_master}_UNKNOWN")
        return re.sub(r"^(\s*)%s(\s)" % re.escape(args.unknown_master), r"\1%s_UNKNOWN\2" % args.unknown_master, text, flags=re.M)
    rewrite("cheddar_occ.v", rename)

# The block's leakage goes from the TT model.
if args.drop_leakage:
    def unleak(text):
        print("leakage left out of the TT model")
        return re.sub(r"^\s*cell_leakage_power\s*:[^\n]*\n", "", text, count=1, flags=re.M)
    rewrite("cheddar_occ_tt.lib", unleak)
