#!/usr/bin/env python3
"""Holds the layout and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import os
import re
import sys

# TARGETS
UTILISATION = 0.53
UTILISATION_SLACK = 0.01
ASPECT = 1.3
ASPECT_RANGE = (1.2, 1.45)
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_SIDES = [("fill_", "north"), ("vec_", "east"), ("res_", "east"), ("scan_", "south"), ("h", "west")]
CORNER_PINS = {"clk", "rst_n"}
CORNER_REACH = 10.0
CHAIN_DOMAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "hclk"}
UNROTATED = {"N", "S", "FN", "FS"}
ROW_HEIGHT = 0.27
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[words[1].replace("\\", "")] = (words[2], location)
    design["components"] = components
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale,
                          direction.group(1) if direction else "")
    design["pins"] = pins
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        if "PLACEMENT" in item and rect:
            blockages.append([int(v) / scale for v in rect.groups()])
    design["blockages"] = blockages
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    design["nets"] = nets
    regions = {}
    for item in statements(text, "REGIONS"):
        kind = re.search(r"\+ TYPE (\S+)", item)
        regions[item.split()[1]] = {
            "rects": [[int(v) / scale for v in box] for box in re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)],
            "type": kind.group(1) if kind else ""}
    design["regions"] = regions
    groups = {}
    for item in statements(text, "GROUPS"):
        words = item.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", item)
        groups[words[1]] = {"members": [word.replace("\\", "") for word in words[2:]],
                            "region": region.group(1) if region else None}
    design["groups"] = groups
    design["special_wires"] = {item.split()[1]: special_wires(item, scale) for item in statements(text, "SPECIALNETS")}
    return design


# Wires of a special net as (layer, x0, y0, x1, y1), from its paths and rectangles. A via in a
# path ends the wire there.
def special_wires(item, scale):
    wires = []
    for layer, *box in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
        x0, y0, x1, y1 = [int(v) / scale for v in box]
        wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    for path in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER|SHIELD \S+) (?=\S+ \d+ )", item)[1:]:
        path = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", "", path).split("+")[0]
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer, half = words[0], int(words[1]) / scale / 2
        point = None
        index = 2
        while index < len(words):
            if words[index] != "(":
                point = None
                index += 1
                continue
            x = point[0] if words[index + 1] == "*" else int(words[index + 1]) / scale
            y = point[1] if words[index + 2] == "*" else int(words[index + 2]) / scale
            if point is not None:
                across_x = half if point[0] == x else 0
                across_y = half if point[1] == y else 0
                wires.append((layer, min(point[0], x) - across_x, min(point[1], y) - across_y,
                              max(point[0], x) + across_x, max(point[1], y) + across_y))
            point = (x, y)
            index = words.index(")", index) + 1
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                            if re.match(r"(asap7sc7p5t_28_(L|SL|R)_1x|fakeram_256x64)", name)])

    # SETTINGS
    if abs(float(settings["core_utilisation"]) - UTILISATION) > 1e-6:
        faults.append(f"settings: core_utilisation is {settings['core_utilisation']}, the plan asks {UTILISATION}")
    if abs(float(settings["core_aspect"]) - ASPECT) > 1e-6:
        faults.append(f"settings: core_aspect is {settings['core_aspect']}, the plan asks {ASPECT}")
    low, high = settings["signal_layers"].split("-")
    if high != TOP_SIGNAL_LAYER or low not in SIGNAL_LAYERS:
        faults.append(f"settings: signal layers {settings['signal_layers']} leave M1 to M7")

    # UTILISATION AND OUTLINE
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    macros = {name: value for name, value in placed["components"].items() if value[0].startswith("fakeram")}
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = floorplan["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    used = 0.0
    for master, _ in floorplan["components"].values():
        if master.startswith("TAPCELL"):
            continue
        w, h = sizes[master]
        used += w * h
    utilisation = used / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, utilisation {100 * utilisation:.1f}%")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _ in placed["components"].values()
                      if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"placed utilisation {100 * placed_area / (width * height):.1f}%, taps and fill aside")
    if abs(utilisation - UTILISATION) > UTILISATION_SLACK:
        faults.append(f"utilisation at the floorplan is {100 * utilisation:.1f}%, not {100 * UTILISATION:.0f}%")
    if not ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1]:
        faults.append(f"core aspect {width / height:.2f} is not about {ASPECT}:1")

    # MACROS
    window = re.compile(settings["window_regexp"])
    row_store = re.compile(settings["row_store_regexp"])
    windows = {}
    stores = {}
    for name, (master, (x, y, orient)) in macros.items():
        w, h = sizes[master]
        if orient not in UNROTATED:
            faults.append(f"macro {name} is rotated ({orient})")
        found = window.search(name)
        if found:
            windows[(int(found.group(1)), found.group(2))] = (x, y, orient, w, h)
            if y + h < core[3] - 0.1:
                faults.append(f"window macro {name} is not in the north band")
            wanted = "FN" if found.group(2) == "even" else "N"
            if orient != wanted:
                faults.append(f"window macro {name} is {orient}, not {wanted}")
        elif row_store.search(name):
            stores[row_store.search(name).group(1)] = (x, y, orient, w, h)
    if len(windows) != 8 or len(stores) != 2:
        faults.append(f"found {len(windows)} window and {len(stores)} row store macros")
    else:
        lefts = [windows[(index, "even")][0] for index in range(4)]
        if lefts != sorted(lefts):
            faults.append("windows F0 to F3 do not run west to east")
        for index in range(4):
            even, odd = windows[(index, "even")], windows[(index, "odd")]
            channel = odd[0] - (even[0] + even[3])
            if channel <= 0:
                faults.append(f"window {index}: the pair shares no channel")
        west, east = stores["low"], stores["high"]
        if not (west[2] == "FN" and east[2] == "N" and east[0] > west[0] + west[3]):
            faults.append("row store macros do not face each other across a channel")
        if west[1] > core[1] + 0.1 or east[0] + east[3] < core[2] - 0.1:
            faults.append("row store macros are not in the south-east corner")

    # KEEP-OUTS
    # A blockage covers each channel, and no cell lies on a macro or its halo. Rows are cut at
    # the halo to the nearest row, so a cell may reach one row height into it.
    halo = float(settings["macro_halo"]) - ROW_HEIGHT
    if len(placed["blockages"]) < 5:
        faults.append(f"{len(placed['blockages'])} channel blockages, expected 5")
    boxes = [(x - halo, y - halo, x + w + halo, y + h + halo) for x, y, _, w, h in list(windows.values()) + list(stores.values())]
    intruders = 0
    for name, (master, location) in placed["components"].items():
        if master.startswith(("fakeram", "TAPCELL")) or not location:
            continue
        x, y, _ = location
        w, h = sizes[master]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 - 1e-3 and x + w > bx0 + 1e-3 and y < by1 - 1e-3 and y + h > by0 + 1e-3:
                intruders += 1
                break
    if intruders:
        faults.append(f"{intruders} cells lie on a macro or its halo")

    # PINS
    px0, py0, px1, py1 = placed["die"]
    for name, (layer, x, y, _) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {layer}")
        side = {abs(y - py1): "north", abs(x - px1): "east", abs(y - py0): "south", abs(x - px0): "west"}[min(abs(y - py1), abs(x - px1), abs(y - py0), abs(x - px0))]
        bare = name.split("[")[0]
        if bare in CORNER_PINS:
            if side != "south" or x - px0 > CORNER_REACH:
                faults.append(f"pin {name} is not at the south-west corner")
            continue
        wanted = next((edge for prefix, edge in PIN_SIDES if bare.startswith(prefix)), None)
        if wanted and side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")

    # CHAINS
    chains = {}
    with open(args.chains) as text:
        for line in text:
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"domain": words[2], "flops": []}
            else:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    if sorted(chains) != sorted(CHAIN_DOMAINS):
        faults.append(f"chains {sorted(chains)}, expected {sorted(CHAIN_DOMAINS)}")
    first_stages = [re.compile(pattern) for pattern in re.findall(r"\{([^{}]*)\}", open(args.settings).read().split("set sync_first_stages", 1)[1].split("\n")[0])]
    driver = {}
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            if pin in ("QN", "Y") or (inst == "PIN" and placed["pins"].get(pin, ("", 0, 0, ""))[3] == "INPUT"):
                driver.setdefault(net, (inst, pin))
    net_of = {}
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def source(inst, pin):
        net = net_of.get((inst, pin))
        while net in driver:
            start, out = driver[net]
            master = placed["components"].get(start, ("", None))[0]
            if start != "PIN" and PASS_THROUGH.match(master):
                net = net_of.get((start, "A"))
                continue
            return (start, out if start != "PIN" else pins_of(net))
        return None

    def pins_of(net):
        return next(b for a, b in placed["nets"][net] if a == "PIN")

    flops = {name for name, (master, _) in placed["components"].items() if master.startswith("SDFH")}
    counted = set()
    lengths = {}
    for bit, chain in chains.items():
        if CHAIN_DOMAINS.get(bit) != chain["domain"]:
            faults.append(f"chain {bit} runs on {chain['domain']}, not {CHAIN_DOMAINS.get(bit)}")
        order = chain["flops"]
        counted.update(order)
        lengths.setdefault(chain["domain"], []).append(len(order))
        if any(pattern.search(order[-1]) for pattern in first_stages):
            faults.append(f"chain {bit} ends on a synchronizer's first stage")
        previous = ("PIN", f"scan_in[{bit}]")
        for flop in order:
            if source(flop, "SI") != previous:
                faults.append(f"chain {bit}: {flop}/SI is not driven by {previous[0]} {previous[1]}")
                break
            previous = (flop, "QN")
        if order and source("PIN", f"scan_out[{bit}]") != (order[-1], "QN"):
            faults.append(f"chain {bit}: scan_out[{bit}] is not driven by {order[-1]}")
    missing = flops - counted
    if missing:
        faults.append(f"{len(missing)} flops are in no chain, such as {sorted(missing)[0]}")
    for domain, counts in lengths.items():
        if max(counts) - min(counts) > 2:
            faults.append(f"chains on {domain} are unbalanced: {counts}")
    print("chains: " + ", ".join(f"{bit} {chain['domain']} {len(chain['flops'])}" for bit, chain in sorted(chains.items())))

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAIL floorplan: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        return 1
    print("CHECK PASS floorplan")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"CHECK FAIL floorplan: could not read the input: {type(error).__name__} {error}")
        sys.exit(1)
