#!/usr/bin/env python3
import argparse
import math
import tomllib

from check_common import CheckError, main, need
from check_floorplan import read_def, read_settings

PITCH = 50.0                                  # um, the bump array of each rail
LAYER = "M9"
OFFSETS = {"VDD": 0.0, "VSS": PITCH / 2}      # VSS sits half a pitch from VDD on both axes
SNAP = 0.005


def residue(value):
    return round(value % PITCH, 3) % PITCH


# The feed points that an array with this origin gives: each array point over the core, moved
# across the straps to the nearest strap of its net.
def expected_points(origin, straps, core, vertical):
    across_low, along_low, across_high, along_high = core if vertical else (core[1], core[0], core[3], core[2])
    expected = {}
    for net, offset in OFFSETS.items():
        points = set()
        across = origin[0] + offset
        across -= PITCH * math.floor((across - across_low) / PITCH)
        while across <= across_high:
            along = origin[1] + offset
            along -= PITCH * math.floor((along - along_low) / PITCH)
            nearest = min(straps[net], key=lambda centre: abs(centre - across))
            while along <= along_high:
                points.add((round(nearest, 2), round(along, 2)))
                along += PITCH
            across += PITCH
        expected[net] = points
    return expected


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--def", dest="def_path", help="DEF to check against, else the configuration's")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    with open(need(args.config, "configuration"), "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources or sorted(sources) != sorted(OFFSETS):
        raise CheckError(f"{args.config} gives [power] sources for {sorted(sources or [])}, not VDD and VSS")
    def_path = args.def_path or config.get("files", {}).get("def")
    design = read_def(need(def_path, "DEF"))
    settings = read_settings(need(args.settings, "settings"))
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # STRAPS
    wires = {net: [wire[1:] for wire in design["special_wires"].get(net, []) if wire[0] == LAYER] for net in OFFSETS}
    for net, rects in wires.items():
        if not rects:
            raise CheckError(f"{def_path} has no {LAYER} wire of {net}")
    vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rects in wires.values() for rect in rects)
    straps = {net: sorted({round((rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2, 3) for rect in rects})
              for net, rects in wires.items()}
    figures.append(f"{LAYER} straps: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS, "
                   f"{'vertical' if vertical else 'horizontal'}, from {def_path}")

    # POINTS
    points = {}
    for net, entries in sources.items():
        points[net] = set()
        for entry in entries:
            if len(entry) != 3 or entry[0] != LAYER:
                faults.append(f"{net} feed point {entry} is not on {LAYER}")
                continue
            _, x, y = entry
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
                faults.append(f"{net} feed point ({x}, {y}) is not over the core")
            if not any(rect[0] - SNAP <= x <= rect[2] + SNAP and rect[1] - SNAP <= y <= rect[3] + SNAP
                       for rect in wires[net]):
                faults.append(f"{net} feed point ({x}, {y}) is on no {LAYER} wire of {net}")
            points[net].add((round(x, 2), round(y, 2)) if vertical else (round(y, 2), round(x, 2)))
        figures.append(f"{net}: {len(entries)} feed points")

    # ARRAY
    # Along the straps the points keep the array's own pitch. Across them the origin is sought
    # in steps of 10 nm. Of the origins that match every point the middle one is reported, and
    # with none the one that leaves fewest points unmatched.
    label = (lambda point: f"({point[0]}, {point[1]})") if vertical else (lambda point: f"({point[1]}, {point[0]})")
    offsets = [residue(point[1] - OFFSETS[net]) for net in OFFSETS for point in points[net]]
    along_origin = max(sorted(set(offsets)), key=offsets.count)
    for net in OFFSETS:
        for point in sorted(points[net]):
            off = (point[1] - OFFSETS[net] - along_origin + PITCH / 2) % PITCH - PITCH / 2
            if abs(off) > SNAP:
                faults.append(f"{net} feed point {label(point)} is {abs(off):.2f} um off the array along the straps")
    if faults:
        return
    trials = []
    for step in range(int(PITCH * 100)):
        origin = (step / 100, along_origin)
        expected = expected_points(origin, straps, core, vertical)
        trials.append((sum(len(expected[net] ^ points[net]) for net in OFFSETS), origin, expected))
    fewest = min(trial[0] for trial in trials)
    matching = [trial for trial in trials if trial[0] == fewest]
    _, origin, expected = matching[len(matching) // 2]
    figures.append(f"array: {PITCH:.0f} um pitch, VDD origin {origin[0]:.2f} um across and {origin[1]:.2f} um along "
                   f"the straps, VSS half a pitch away on both axes")
    for net in OFFSETS:
        shifts = [abs((point[0] - origin[0] - OFFSETS[net] + PITCH / 2) % PITCH - PITCH / 2)
                  for point in points[net] & expected[net]]
        figures.append(f"{net}: {len(points[net] & expected[net])} of {len(expected[net])} array points over the core "
                       f"fed at the nearest {net} strap (largest shift across {max(shifts, default=0):.2f} um)")
        for point in sorted(points[net] - expected[net]):
            faults.append(f"{net} feed point {label(point)} is off the array")
        for point in sorted(expected[net] - points[net]):
            faults.append(f"{net} has no feed point at {label(point)}")


if __name__ == "__main__":
    main("feed_points", check)
