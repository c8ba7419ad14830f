#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re

import numpy

from check_common import CheckError, main, need
from check_floorplan import read_def, read_lef_sizes, read_settings, statements

SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_table(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^set spare_cells \{(.*?)\}", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path} has no spare_cells table")
    words = body.group(1).split()
    if len(words) % 4:
        raise CheckError("the spare_cells table is not a list of kind, cell and counts in a plain and an interface cluster")
    return {words[index]: (words[index + 1], int(words[index + 2]), int(words[index + 3]))
            for index in range(0, len(words), 4)}


# Pin directions of the cells that the table names, from the kit's LEF.
def read_directions(paths, masters):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1] if words[1] in masters else None
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:1] == ["DIRECTION"]:
                    directions.setdefault(master, {})[pin] = words[1]
                elif master and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                    pin = None
    return directions


def read_rows(path):
    rows = []
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        if up != 1:
            raise CheckError("a row of more than one site high")
        rows.append((x / scale, y / scale, across, step_x / scale))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="scan chain list, for the registers on hclk")
    parser.add_argument("--reach", type=float, help="in place of the settings' spare_reach, um")
    parser.add_argument("--used", help="spares that a metal-only change lists as used, from its spare table")
    args = parser.parse_args()

    settings = read_settings(need(args.settings, "settings"))
    table = read_table(args.settings)
    reach = args.reach if args.reach is not None else float(settings["spare_reach"])
    hclk_kind = settings["spare_hclk_kind"]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(need(lef_dir, "LEF folder"))
            if re.match(r"(asap7sc7p5t_28_(L|SL|R)_1x|fakeram_256x64)", name)]
    sizes = read_lef_sizes(lefs)
    directions = read_directions(lefs, {entry[0] for entry in table.values()})
    design = read_def(need(args.def_path, "DEF"))
    rows = read_rows(args.def_path)
    components = design["components"]

    # Connections of each net, taken ahead of its routes, whose points have the same form.
    with open(args.def_path) as handle:
        nets = {}
        for item in statements(handle.read(), "NETS"):
            head = item.split(" + ")[0]
            nets[head.split()[1]] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    pins_on = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_on[(inst, pin)] = net

    # A used spare may connect anywhere. Its cluster is no longer complete, and the reach is then
    # reported for the clusters that the change left whole.
    used_spares = set()
    if args.used:
        with open(need(args.used, "list of used spares")) as text:
            for line in text:
                words = line.split()
                if words and SPARE_NAME.match(words[0]):
                    used_spares.add(words[0])
        if not used_spares:
            raise CheckError(f"{args.used} lists no spare")
        missing = sorted(name for name in used_spares if name not in components)
        if missing:
            faults.append(f"used spare {missing[0]} is not in the layout")
        figures.append(f"spares used by the change: {len(used_spares)}")

    # CLUSTERS
    clusters = {}
    kinds = sorted(table, key=len, reverse=True)
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        rest = match.group(2)
        kind = next((kind for kind in kinds if rest == kind or re.fullmatch(re.escape(kind) + r"_\d+", rest)), None)
        if kind is None:
            faults.append(f"{name} is of no kind in the table")
            continue
        if not location:
            faults.append(f"{name} is not placed")
            continue
        clusters.setdefault(match.group(1), {}).setdefault(kind, []).append((name, master))
    if not clusters:
        raise CheckError(f"{args.def_path} has no spare cells")

    complete = {}
    partly_used = []
    counts = {kind: 0 for kind in table}
    for number, cells in sorted(clusters.items()):
        problems = []
        interface = hclk_kind in cells
        for kind, (wanted_master, plain_count, interface_count) in table.items():
            found = cells.get(kind, [])
            counts[kind] += len(found)
            wanted_count = interface_count if interface else plain_count
            if len(found) != wanted_count:
                problems.append(f"{len(found)} {kind}, not {wanted_count}")
            for name, master in found:
                if master != wanted_master:
                    problems.append(f"{name} is {master}, not {wanted_master}")
        members = [item for found in cells.values() for item in found]
        ties = [name for name, master in cells.get("tielo", [])]
        tie_net = pins_on.get((ties[0], "L")) if ties else None
        if ties and not tie_net:
            problems.append("its TIELOx1 drives no net")
        tied = set()
        for name, master in members:
            if name in used_spares:
                continue
            for pin, direction in directions.get(master, {}).items():
                net = pins_on.get((name, pin))
                flop = master.startswith("SDF")
                if (flop and pin == "D") or (not flop and direction == "INPUT"):
                    tied.add((name, pin))
                    if tie_net and net != tie_net:
                        problems.append(f"{name}/{pin} is not on the cluster's tie net")
                elif flop and not net:
                    problems.append(f"{name}/{pin} is open")
                elif not flop and direction == "OUTPUT" and master not in ("TIELOx1_ASAP7_75t_L",) and net:
                    problems.append(f"{name}/{pin} drives {net}")
        if tie_net:
            others = [pin for pin in nets[tie_net] if pin not in tied and pin != (ties[0], "L")
                      and pin[0] not in used_spares]
            if others:
                problems.append(f"its tie net {tie_net} also reaches {others[0][0]}/{others[0][1]}")
        if problems:
            faults.append(f"cluster {number} is incomplete: {problems[0]}"
                          + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            continue
        if any(name in used_spares for name, _ in members):
            partly_used.append(number)
            continue
        boxes = []
        for name, master in members:
            x, y, _ = components[name][1]
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        complete[number] = {"box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                    max(box[2] for box in boxes), max(box[3] for box in boxes)),
                            "hclk": hclk_kind in cells}
    with_hclk = sum(cluster["hclk"] for cluster in complete.values())
    figures.append(f"clusters: {len(clusters)}, complete {len(complete)}, interface clusters (with {hclk_kind} flops) {with_hclk}"
                   + (f", partly used {len(partly_used)} ({' '.join(partly_used)})" if used_spares else ""))
    figures.append("spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    figures.append(f"spare cells: {sum(counts.values())}")

    # UTILISATION
    # Cells and macros over the core, taps and fill aside, as the floorplan check counts it.
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = 0.0
    spare_area = 0.0
    for name, (master, _) in components.items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        area = sizes[master][0] * sizes[master][1]
        used += area
        if SPARE_NAME.match(name):
            spare_area += area
    figures.append(f"utilisation {100 * used / core_area:.2f}% with spares, {100 * (used - spare_area) / core_area:.2f}% "
                   f"without ({spare_area:.1f} um2 of spare cells)")
    if not complete:
        faults.append("no complete cluster")
        return

    # REACH
    # Manhattan distance from the centre of every row site to the edge of the nearest complete
    # cluster's bounding box.
    boxes = numpy.array([cluster["box"] for cluster in complete.values()])
    worst = (-1.0, None)
    sites = 0
    for row_x, row_y, across, step in rows:
        height = 0.27
        xs = row_x + step * (numpy.arange(across) + 0.5)
        y = row_y + height / 2
        dx = numpy.maximum(0, numpy.maximum(boxes[None, :, 0] - xs[:, None], xs[:, None] - boxes[None, :, 2]))
        dy = numpy.maximum(0, numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]))
        nearest = (dx + dy[None, :]).min(axis=1)
        far = int(nearest.argmax())
        if nearest[far] > worst[0]:
            worst = (float(nearest[far]), (float(xs[far]), y))
        sites += across
    figures.append(f"row sites: {sites} in {len(rows)} rows")
    figures.append(f"largest distance from a row site to a complete cluster: {worst[0]:.2f} um at "
                   f"({worst[1][0]:.2f}, {worst[1][1]:.2f}) (limit {reach:.1f} um)")
    if worst[0] > reach and used_spares:
        figures.append(f"note: after the change the farthest row site lies {worst[0]:.2f} um from a whole cluster")
    elif worst[0] > reach:
        faults.append(f"the row site at ({worst[1][0]:.2f}, {worst[1][1]:.2f}) is {worst[0]:.2f} um from the nearest "
                      f"complete cluster, beyond the reach of {reach:.1f} um")

    # REGISTERS ON HCLK
    # Each register of the hclk chain must lie within the reach of a complete cluster with hclk
    # flops, measured from the register's centre.
    if args.chains:
        registers = []
        chains = []
        patterns = settings.get("spare_crossing_registers", "").split()
        crossing = []
        domain = None
        with open(need(args.chains, "chain list")) as text:
            for line in text:
                words = line.split()
                if words and words[0] == "chain":
                    domain = words[2]
                    chains.append([])
                elif words:
                    name = words[0].replace("\\", "")
                    chains[-1].append(name)
                    if SPARE_NAME.match(name):
                        continue
                    if domain == "hclk":
                        registers.append(name)
                    elif any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                        crossing.append(name)
        if not registers:
            raise CheckError(f"{args.chains} lists no register on hclk")

        # A new synchronizer takes two spare flops of one clock that follow each other in a chain.
        flop_kinds = [kind for kind, entry in table.items() if entry[0].startswith("SDF")]
        neighbours = set()
        for chain in chains:
            for first, second in zip(chain, chain[1:]):
                neighbours.add((first, second))
                neighbours.add((second, first))
        lacking = []
        for number in complete:
            for kind in flop_kinds:
                names = [name for name, _ in clusters[number].get(kind, [])]
                if len(names) < 2:
                    continue
                if not any((first, second) in neighbours for first in names for second in names if first < second):
                    lacking.append(f"{number} {kind}")
        figures.append(f"complete clusters with two flops of each clock next to each other in a chain: "
                       f"{len(complete) - len({item.split()[0] for item in lacking})} of {len(complete)}")
        if lacking and not used_spares:
            faults.append(f"cluster {lacking[0]}: no two of its flops follow each other in a chain")
        hclk_boxes = numpy.array([cluster["box"] for cluster in complete.values() if cluster["hclk"]])
        cover = int(settings["spare_hclk_cover"])
        farthest = (-1.0, None)
        fewest = (None, None)
        for name in registers:
            master, (x, y, _) = components[name]
            width, height = sizes[master]
            centre_x, centre_y = x + width / 2, y + height / 2
            if len(hclk_boxes):
                dx = numpy.maximum(0, numpy.maximum(hclk_boxes[:, 0] - centre_x, centre_x - hclk_boxes[:, 2]))
                dy = numpy.maximum(0, numpy.maximum(hclk_boxes[:, 1] - centre_y, centre_y - hclk_boxes[:, 3]))
                distances = dx + dy
                distance = float(distances.min())
                within = int((distances <= reach).sum())
            else:
                distance = float("inf")
                within = 0
            if distance > farthest[0]:
                farthest = (distance, name)
            if fewest[0] is None or within < fewest[0]:
                fewest = (within, name)
        figures.append(f"largest distance from a register on hclk to a cluster with {hclk_kind} flops: "
                       f"{farthest[0]:.2f} um, {farthest[1]} ({len(registers)} registers)")
        figures.append(f"fewest complete interface clusters within {reach:.1f} um of a register on hclk: "
                       f"{fewest[0]}, {fewest[1]} (plan {cover})")
        if farthest[0] > reach and used_spares:
            figures.append(f"note: after the change register {farthest[1]} lies {farthest[0]:.2f} um from a whole "
                           f"cluster with {hclk_kind} flops")
        elif farthest[0] > reach:
            faults.append(f"register {farthest[1]} on hclk is {farthest[0]:.2f} um from the nearest cluster with "
                          f"{hclk_kind} flops")
        if fewest[0] < cover and not used_spares:
            faults.append(f"register {fewest[1]} has {fewest[0]} complete interface clusters within the reach, "
                          f"not {cover}")

        # The crossing's registers on clk need complete clusters of either kind.
        if not crossing:
            raise CheckError(f"{args.chains} lists no register of the crossing on clk")
        crossing_cover = int(settings["spare_crossing_cover"])
        fewest = (None, None)
        for name in crossing:
            master, (x, y, _) = components[name]
            width, height = sizes[master]
            centre_x, centre_y = x + width / 2, y + height / 2
            dx = numpy.maximum(0, numpy.maximum(boxes[:, 0] - centre_x, centre_x - boxes[:, 2]))
            dy = numpy.maximum(0, numpy.maximum(boxes[:, 1] - centre_y, centre_y - boxes[:, 3]))
            within = int((dx + dy <= reach).sum())
            if fewest[0] is None or within < fewest[0]:
                fewest = (within, name)
        figures.append(f"fewest complete clusters within {reach:.1f} um of a register of the crossing on clk: "
                       f"{fewest[0]}, {fewest[1]} ({len(crossing)} registers, plan {crossing_cover})")
        if fewest[0] < crossing_cover and not used_spares:
            faults.append(f"register {fewest[1]} of the crossing has {fewest[0]} complete clusters within the reach, "
                          f"not {crossing_cover}")


if __name__ == "__main__":
    main("spare_coverage", check)
