#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import read_lef_sizes, statements

ROW_HEIGHT = 0.27                             # um
PIXELS_PER_ROW = 2
LEGEND_HEIGHT = 44                            # pixels below the die
FLAVOURS = (("L", "LVT", "#0072b2"), ("SL", "SLVT", "#d55e00"), ("R", "RVT", "#009e73"))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
ROTATED = {"E", "W", "FE", "FW"}
CORE_GREY = "#e4e4e4"


def fail(message):
    print(f"vt picture: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="MVG drawing")
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    sizes = read_lef_sizes(args.lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{args.def_path} has no units or die area")
    scale = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())

    # Each row is drawn exactly PIXELS_PER_ROW high, so cells never blur into the next row.
    zoom = PIXELS_PER_ROW / ROW_HEIGHT
    width = round((die_x1 - die_x0) * zoom)
    height = round((die_y1 - die_y0) * zoom)

    def box(x, y, w, h):
        left = round((x - die_x0) * zoom)
        right = max(round((x + w - die_x0) * zoom), left + 1)
        top = height - round((y + h - die_y0) * zoom)
        bottom = height - round((y - die_y0) * zoom)
        return left, top, right - 1, bottom - 1

    rows = list(re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M))
    if not rows:
        fail(f"{args.def_path} has no rows")
    core_x0 = min(int(row.group(1)) for row in rows) / scale
    core_y0 = min(int(row.group(2)) for row in rows) / scale
    core_x1 = max(int(row.group(1)) + int(row.group(3)) * int(row.group(5)) for row in rows) / scale
    core_y1 = max(int(row.group(2)) for row in rows) / scale + ROW_HEIGHT

    # CELLS
    cells = {suffix: [] for suffix, _, _ in FLAVOURS}
    macros = []
    physical = 0
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        master = words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place:
            fail(f"unplaced component: {item}")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        w, h = sizes[master]
        if place.group(4) in ROTATED:
            w, h = h, w
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            cells[match.group(1)].append(box(x, y, w, h))
        else:
            macros.append((words[1], box(x, y, w, h)))
    if not any(cells.values()):
        fail(f"{args.def_path} has no standard cells")

    # DRAWING
    lines = [f"viewbox 0 0 {width} {height + LEGEND_HEIGHT}",
             "stroke-antialias 0",
             "fill white",
             f"rectangle 0,0 {width - 1},{height + LEGEND_HEIGHT - 1}",
             "stroke none",
             f"fill '{CORE_GREY}'",
             "rectangle %d,%d %d,%d" % box(core_x0, core_y0, core_x1 - core_x0, core_y1 - core_y0)]
    for suffix, _, colour in FLAVOURS:
        lines.append(f"fill '{colour}'")
        lines.extend("rectangle %d,%d %d,%d" % cell for cell in cells[suffix])
    lines += ["fill '#fafafa'", "stroke '#202020'", "stroke-width 2"]
    lines.extend("rectangle %d,%d %d,%d" % macro for _, macro in macros)
    lines += ["stroke '#808080'", "stroke-width 1", "fill none", f"rectangle 0,0 {width - 1},{height - 1}"]

    # LEGEND
    lines += ["stroke none", "font 'DejaVu-Sans'", "font-size 14", "stroke-antialias 1"]
    x = 8
    baseline = height + 20
    entries = [(colour, f"{title} {len(cells[suffix]):,}") for suffix, title, colour in FLAVOURS]
    entries.append((CORE_GREY, f"fill and taps {physical:,}"))
    for colour, label in entries:
        lines += [f"fill '{colour}'", f"rectangle {x},{baseline - 11} {x + 13},{baseline + 2}", "fill black",
                  f"text {x + 19},{baseline} '{label}'"]
        x += 30 + 9 * len(label)
    lines += ["fill '#fafafa'", "stroke '#202020'", "stroke-width 2",
              f"rectangle {x},{baseline - 11} {x + 13},{baseline + 2}", "stroke none", "fill black",
              f"text {x + 19},{baseline} 'macros {len(macros)}'"]
    lines.append(f"text 8,{baseline + 18} '{args.title}'")

    with open(args.out, "w") as drawing:
        drawing.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{title} {len(cells[suffix])}" for suffix, title, _ in FLAVOURS)
    print(f"vt picture: {width} x {height} pixels, {counts}, {len(macros)} macros, {physical} fill and taps")


if __name__ == "__main__":
    main()
