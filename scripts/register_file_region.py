#!/usr/bin/env python3
import argparse
import os
import re

from check_common import CheckError, main, need
from check_floorplan import read_def, read_lef_sizes, read_settings

CORE_SHARE_LIMIT = 15.0                       # percent of the core
LANE_REACH = 10.0                             # um between the region and the SAD lanes
REGISTER_FILE = r"^u_cand_rf\."
LANES = r"^u_lane_(bi|ea|la)\."


def box_of(name, components, sizes):
    master, location = components[name]
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# The box that holds the middle 90% of some cells along each axis, so that a few cells drawn
# far away by their loads do not stretch it.
def middle_box(boxes):
    count = len(boxes)
    cut = count // 20
    xs = sorted((box[0] + box[2]) / 2 for box in boxes)
    ys = sorted((box[1] + box[3]) / 2 for box in boxes)
    return (xs[cut], ys[cut], xs[count - 1 - cut], ys[count - 1 - cut])


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(need(args.settings, "settings"))
    design = read_def(need(args.def_path, "DEF"))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(need(lef_dir, "LEF folder"))
                            if re.match(r"(asap7sc7p5t_28_(L|SL|R)_1x|fakeram_256x64)", name)])

    # CORE AND CELLS
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    components = design["components"]
    members = [name for name in components if re.search(REGISTER_FILE, name)]
    lanes = [name for name in components if re.search(LANES, name)]
    if not members or not lanes:
        raise CheckError(f"found {len(members)} register file and {len(lanes)} SAD lane instances")
    unplaced = [name for name in members + lanes if not components[name][1]]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    boxes = {name: box_of(name, components, sizes) for name in members + lanes}
    lane_box = middle_box([boxes[name] for name in lanes])
    spread = (min(boxes[name][0] for name in members), min(boxes[name][1] for name in members),
              max(boxes[name][2] for name in members), max(boxes[name][3] for name in members))
    figures.append(f"register file instances: {len(members)} (names matching {REGISTER_FILE})")
    figures.append(f"their bounding box: {spread[2] - spread[0]:.1f} x {spread[3] - spread[1]:.1f} um, "
                   f"{100 * (spread[2] - spread[0]) * (spread[3] - spread[1]) / core_area:.1f}% of the core, "
                   f"{gap(spread, lane_box):.1f} um from the SAD lanes")

    # REGION
    grouped = {}
    for group, value in design["groups"].items():
        patterns = [re.compile(re.escape(member).replace(r"\*", ".*") + "$") for member in value["members"]]
        for name in members:
            if any(pattern.match(name) for pattern in patterns):
                grouped[name] = value["region"]
    regions = sorted({region for region in grouped.values() if region})
    if not regions:
        faults.append("the DEF has no region that holds the register file instances")
        return
    if len(regions) > 1:
        faults.append(f"the register file instances are spread over {len(regions)} regions: {', '.join(regions)}")
    name = regions[0]
    if name not in design["regions"]:
        raise CheckError(f"group region {name} is not in the REGIONS of the DEF")
    region = design["regions"][name]
    rects = region["rects"]
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
    outline = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
               max(rect[2] for rect in rects), max(rect[3] for rect in rects))
    share = 100 * area / core_area
    distance = gap(outline, lane_box)
    figures.append(f"region {name} ({region['type'] or 'no type'}): {len(rects)} rectangles, {area:.1f} um2, "
                   f"{share:.1f}% of the core (limit {CORE_SHARE_LIMIT:.0f}%)")
    figures.append(f"gap from the region to the SAD lanes: {distance:.1f} um (limit {LANE_REACH:.0f})")

    # MEMBERS
    loose = [member for member in members if member not in grouped]
    outside = [member for member in members
               if not any(rect[0] - 1e-3 <= boxes[member][0] and boxes[member][2] <= rect[2] + 1e-3 and
                          rect[1] - 1e-3 <= boxes[member][1] and boxes[member][3] <= rect[3] + 1e-3 for rect in rects)]
    figures.append(f"register file instances outside the region: {len(outside)}, in no group: {len(loose)}")
    if loose:
        faults.append(f"{len(loose)} register file instances are in no group, such as {loose[0]}")
    if outside:
        box = boxes[outside[0]]
        faults.append(f"{len(outside)} register file instances lie outside region {name}, such as {outside[0]} "
                      f"at ({box[0]:.2f}, {box[1]:.2f})")
    if share >= CORE_SHARE_LIMIT:
        faults.append(f"region {name} covers {share:.1f}% of the core")
    if distance > LANE_REACH:
        faults.append(f"region {name} is {distance:.1f} um from the SAD lanes")


if __name__ == "__main__":
    main("register_file_region", check)
