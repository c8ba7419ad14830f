#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import shlex
import tomllib

from check_common import CheckError, main, need, run

SLACK_TOLERANCE = 5.0                         # ps between the views' timing and sign-off's
EDGES = {"top": "north", "right": "east", "bottom": "south", "left": "west"}
CORNER_LIBRARIES = [f"asap7sc7p5t_{group}_{vt}_{{corner}}_nldm_2*.lib.gz"
                    for vt in ("LVT", "SLVT", "RVT") for group in ("AO", "INVBUF", "OA", "SIMPLE")]
CORNER_LIBRARIES += [f"asap7sc7p5t_SEQ_{vt}_{{corner}}_nldm_220123.lib" for vt in ("LVT", "SLVT", "RVT")]


def bits(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Ports as {name: (direction, width)} from individual bits, each named once.
def gather(bit_directions, source):
    ports = {}
    for name, direction in bit_directions.items():
        base, index = bits(name)
        entry = ports.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise CheckError(f"{source}: {base} is both {entry[0]} and {direction}")
        entry[1].add(index)
    result = {}
    for base, (direction, indices) in ports.items():
        if indices == {None}:
            result[base] = (direction, 1)
        elif None in indices or indices != set(range(len(indices))):
            raise CheckError(f"{source}: the bits of {base} are not 0 to {len(indices) - 1}")
        else:
            result[base] = (direction, len(indices))
    return result


# READERS
def rtl_ports(design):
    top = design["top"]
    for path in design["files"]:
        with open(need(path, "RTL file")) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        header = re.search(r"\bmodule\s+%s\b\s*(?:#\s*\((.*?)\))?\s*\((.*?)\);" % top, text, re.S)
        if header:
            break
    else:
        raise CheckError(f"no RTL file declares module {top}")
    parameters = {name: int(value) for name, value in
                  re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", header.group(1) or "")}
    ports = {}
    for declaration in header.group(2).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*$",
                         declaration)
        if not match:
            raise CheckError(f"unread port declaration of {top}: {declaration.strip()}")
        direction, msb, lsb, name = match.groups()
        width = 1
        if msb is not None:
            values = [eval(re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(parameters[word.group(0)]), bound),
                           {"__builtins__": {}}) for bound in (msb, lsb)]
            width = abs(values[0] - values[1]) + 1
        ports[name] = (direction, width)
    return top, ports


def netlist_ports(path, top):
    with open(need(path, "netlist")) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % top, text, re.S)
    if not module:
        raise CheckError(f"{path} has no module {top}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 module.group(2), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    if sorted(listed) != sorted(ports):
        raise CheckError(f"{path}: the port list and the declarations of {top} differ")
    used = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", module.group(2)))
    used |= set(re.findall(r"^\s*assign\s+\S+\s*=\s*([^;\s]+)\s*;", module.group(2), re.M))
    unread = {bit for name, (direction, width) in ports.items() if direction == "input"
              for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]) if bit not in used}
    return ports, unread


def read_lef(path, top):
    with open(need(path, "abstract")) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (top, top), text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    blockages = {}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            blockages.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "blockages": blockages}


def read_die(path):
    with open(need(path, "routed DEF")) as handle:
        head = handle.read(20000)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]
    return die


# Wire width of each routing layer and the metal of each via, {name: [(layer, xl, yl, xh, yh)]}
# about its origin, in nm from the technology LEF.
def read_tech(path):
    with open(need(path, "technology LEF")) as handle:
        text = handle.read()
    widths = {name: round(float(width) * 1000) for name, width in
              re.findall(r"^LAYER (\S+)\n\s+TYPE ROUTING ;.*?^\s*WIDTH (\S+) ;", text, re.S | re.M)}
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
        layer = None
        boxes = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                boxes.append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
        vias[name] = boxes
    return widths, vias


# The DEF's own vias, drawn as rectangles or generated from a via rule.
def def_vias(text, scale):
    vias = {}
    start = text.find("\nVIAS ")
    if start < 0:
        return vias
    for statement in text[start:text.index("\nEND VIAS", start)].split(";")[1:]:
        named = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not named:
            continue
        name, body = named.groups()
        boxes = [(layer, *[round(int(value) * 1000 / scale) for value in values]) for layer, *values in
                 re.findall(r"RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)]
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+)"
                         r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", body, re.S)
        if rule:
            bottom, top = rule.group(3), rule.group(4)
            cut_x, cut_y, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = \
                [round(int(value) * 1000 / scale) if index < 8 else int(value)
                 for index, value in enumerate(rule.group(1, 2, 5, 6, 7, 8, 9, 10, 11, 12))]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            boxes = [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                     (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
        vias[name] = boxes
    return vias


# Routed metal of a DEF on the given layers, [(net, layer, xl, yl, xh, yh)] in nm. A wire ends half
# its width past its last point unless the point gives its own extension.
def read_def_shapes(path, tech_vias, layers, widths):
    with open(need(path, "DEF"), errors="replace") as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(tech_vias)
    vias.update(def_vias(text, scale))
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        for statement in text[start:text.index(f"\nEND {section}", start)].split(";")[1:]:
            named = re.match(r"\s*-\s+(\S+)", statement)
            if not named:
                continue
            net = named.group(1)
            for path_text in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", statement)[1:]:
                words = path_text.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                width = widths.get(layer, 0)
                if section == "SPECIALNETS" and len(words) > 1 and words[1].isdigit():
                    width = round(int(words[1]) * 1000 / scale)
                points = []
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        last = points[-1] if points else (0, 0, None)
                        x = last[0] if values[0] == "*" else round(int(values[0]) * 1000 / scale)
                        y = last[1] if values[1] == "*" else round(int(values[1]) * 1000 / scale)
                        extension = round(int(values[2]) * 1000 / scale) if len(values) > 2 else None
                        points.append((x, y, extension))
                        index = close + 1
                    elif word == "RECT" and points:
                        values = [round(int(value) * 1000 / scale) for value in words[index + 2:index + 6]]
                        x, y, _ = points[-1]
                        if layer in layers:
                            shapes.append((net, layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                        index = words.index(")", index) + 1
                    elif word in vias and points:
                        x, y, _ = points[-1]
                        shapes += [(net, on, x + xl, y + yl, x + xh, y + yh)
                                   for on, xl, yl, xh, yh in vias[word] if on in layers]
                        index += 1
                    else:
                        index += 1
                if layer not in layers or len(points) < 2:
                    continue
                half = width // 2
                for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
                    ea = half if ea is None else ea
                    eb = half if eb is None else eb
                    if xa == xb:
                        low, high = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
                        shapes.append((net, layer, xa - half, low, xa + half, high))
                    else:
                        low, high = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
                        shapes.append((net, layer, low, ya - half, high, ya + half))
    return text, scale, shapes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# Area of the union of rectangles, by slabs between the distinct x edges.
def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# A Liberty file as nested groups: {"name", "args", "attrs", "complex", "groups"}.
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path, "Liberty file"), "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][key] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, values))
                    position += 1
                else:
                    node["complex"][key] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"{path}: unread Liberty at token {position}: {key} {tokens[position]}")
        return node

    while tokens[position] != "(":
        position += 1
    close = tokens.index(")", position)
    name = tokens[position + 1:close]
    position = close + 2
    return group("library", name)


# SIMPLE RVT at FF comes in two equal releases, and only the older one is read.
def corner_libraries(lib_dir, corner):
    found = []
    for pattern in CORNER_LIBRARIES:
        found += sorted(glob.glob(os.path.join(lib_dir, pattern.format(corner=corner.upper()))))[:1]
    return found


def cell_library(lib_dir, corner, name):
    for path in corner_libraries(lib_dir, corner):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            if re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), handle.read()):
                return path
    raise CheckError(f"no {corner.upper()} library of {lib_dir} has {name}")


def children(node, kind):
    return [child for child in node["groups"] if child["name"] == kind]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


# A table by its template's variables, linear between the two nearest points of each index.
def lookup(table, templates, point):
    template = templates.get(table["args"][0] if table["args"] else "scalar", {"attrs": {}, "complex": {}})
    values = numbers(table["complex"]["values"])
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        if variable is None:
            break
        index = numbers(table["complex"].get(f"index_{number}") or template["complex"][f"index_{number}"])
        axes.append((index, point[variable]))
    if not axes:
        return values[0]

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1 - share), (upper, share)]

    total = 0.0
    if len(axes) == 1:
        for row, weight in weights(*axes[0]):
            total += weight * values[row]
        return total
    columns = len(axes[1][0])
    for row, row_weight in weights(*axes[0]):
        for column, column_weight in weights(*axes[1]):
            total += row_weight * column_weight * values[row * columns + column]
    return total


def liberty_cell(path, name=None):
    library = read_liberty(path)
    templates = {template["args"][0]: template for template in children(library, "lu_table_template")}
    types = {kind["args"][0]: int(kind["attrs"]["bit_width"]) for kind in children(library, "type")}
    cells = children(library, "cell")
    cell = next((cell for cell in cells if name is None or cell["args"][0] == name), None)
    if cell is None:
        raise CheckError(f"{path} has no cell {name}")
    return library, cell, templates, types


# Ports of a model with their bits, each bit with its timing groups.
def model_ports(path, top):
    library, cell, templates, types = liberty_cell(path, top)
    ports = {}
    timing = {}
    for pin in children(cell, "pin"):
        name = pin["args"][0]
        ports[name] = (pin["attrs"].get("direction", ""), 1)
        timing[name] = (pin, children(pin, "timing"))
    for bus in children(cell, "bus"):
        name = bus["args"][0]
        width = types.get(bus["attrs"].get("bus_type"), 0)
        ports[name] = (bus["attrs"].get("direction", ""), width)
        for index in range(width):
            timing[f"{name}[{index}]"] = (bus, children(bus, "timing"))
        for pin in children(bus, "pin"):
            pin["attrs"].setdefault("direction", bus["attrs"].get("direction", ""))
            timing[pin["args"][0]] = (pin, children(pin, "timing"))
    return library["args"][0], ports, timing, templates


# The ports that constraints name, with the direction that each command gives them.
def constraint_ports(path):
    with open(need(path, "constraints")) as handle:
        text = handle.read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        for option, names in re.findall(r"(-\w+)?\s*(?:\[list\s*)?((?:\[get_ports \{[^}]+\}\]\s*)+)", line):
            direction = None
            if command in ("create_clock", "set_input_delay", "set_case_analysis", "set_driving_cell",
                           "set_input_transition") or option == "-from":
                direction = "input"
            elif command in ("set_output_delay", "set_load") or option == "-to":
                direction = "output"
            for name in re.findall(r"\[get_ports \{([^}]+)\}\]", names):
                if direction and found.get(name, direction) != direction:
                    raise CheckError(f"{path}: {name} is named as an input and as an output")
                if direction:
                    found[name] = direction
                else:
                    found.setdefault(name, None)
    unknown = sorted(name for name, direction in found.items() if direction is None)
    if unknown:
        raise CheckError(f"{path}: no direction for {', '.join(unknown[:3])}")
    return found


def case_held(path):
    with open(path) as handle:
        return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", handle.read(), re.M))


# Port budgets of the model's constraints: {(port, side): (clock, budget, reference pin)}.
def timed_budgets(path):
    budgets = {}
    with open(need(path, "timed constraints")) as handle:
        for line in handle:
            match = re.match(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\] "
                             r"-(min|max) .*-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]", line)
            if match:
                command, value, clock, side, pin, port = match.groups()
                budgets[(port, side)] = (command, clock, float(value), pin)
    return budgets


def read_arrivals(path):
    arrivals = {}
    with open(need(path, "reference arrivals")) as handle:
        for line in handle:
            words = line.replace("{", "").replace("}", "").split()
            arrivals[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return arrivals


def tcl_value(path, name):
    with open(need(path, "settings")) as handle:
        text = handle.read()
    start = re.search(r"^set %s\s+" % name, text, re.M)
    if not start:
        raise CheckError(f"{path} does not set {name}")
    position = start.end()
    if text[position] != "{":
        return text[position:].split()[0]
    depth = 0
    for end in range(position, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[position + 1:end]


def tcl_list(text):
    return [item.strip("{}") for item in re.findall(r"\{[^}]*\}|\S+", text)]


def first_entry(entries, name, mode, key):
    for entry in entries:
        if key in entry and any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]) \
                and mode in entry.get("modes", [mode]):
            return entry[key]
    return None


# ROUTE TRIAL
# The abstract is placed in a larger top level with a pin beside each of its own, on the same edge
# and track. Every net must route from pin to pin with no violation from the router, and no routed
# shape may run into the obstruction: the routers accept a wire onto a pin that lies under it, which
# a top level built by other tools may not.
def route_trial(args, abstract, top, signal, blocked, widths, tech_vias, figures, faults):
    trial = os.path.join(args.work, "trial")
    os.makedirs(trial, exist_ok=True)
    routes = os.path.join(trial, "route_trial.def")
    drc = os.path.join(trial, "route_drc.rpt")
    for path in (routes, drc):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(trial, "trial.log")
    environment = dict(os.environ, ABSTRACT=os.path.abspath(abstract), WORK=os.path.abspath(trial),
                       THREADS=str(args.threads))
    try:
        run(shlex.split(args.layout_tool) + [args.trial], log, 900, environment)
    except CheckError as error:
        faults.append(f"route trial: {error}")
    with open(log) as handle:
        stopped = re.search(r"^TRIAL STOPPED (.*)", handle.read(), re.M)
    if stopped:
        faults.append(f"route trial: the router stopped with {stopped.group(1)}, see {log}")
    if not os.path.exists(routes):
        faults.append(f"route trial: no routes were written, see {log}")
        return

    layers = {layer for layer in widths if re.match(r"^M\d+$", layer)}
    text, scale, wires = read_def_shapes(routes, tech_vias, layers, widths)

    def nm(value):
        return round(int(value) * 1000 / scale)

    origin = [nm(value) for value in
              re.search(r"^\s*- \S+ %s \+ (?:FIXED|PLACED) \( (\S+) (\S+) \)" % top, text, re.M).groups()]
    die = [nm(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    outer = {}
    for name, layer, xl, yl, xh, yh, x, y in re.findall(
            r"^\s*- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*"
            r"\+ PLACED \( (\S+) (\S+) \)", text, re.M):
        outer[name] = (layer, (nm(x) + nm(xl), nm(y) + nm(yl), nm(x) + nm(xh), nm(y) + nm(yh)))
    del text

    def moved(rect):
        return (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])

    def touches(shape, rect):
        return shape[0] <= rect[2] and rect[0] <= shape[2] and shape[1] <= rect[3] and rect[1] <= shape[3]

    by_net = {}
    for net, layer, *shape in wires:
        by_net.setdefault(net, []).append((layer, tuple(shape)))
    unrouted, opened, intruding = [], [], []
    for name, pin in sorted(signal.items()):
        layer, *rect = pin["shapes"][0]
        shapes = by_net.get(name, [])
        if not shapes:
            unrouted.append(name)
            continue
        ends = [moved(tuple(round(value * 1000) for value in rect))]
        if outer.get(name, (None,))[0] == layer:
            ends.append(outer[name][1])
        if len(ends) < 2 or not all(any(on == layer and touches(shape, end) for on, shape in shapes) for end in ends):
            opened.append(name)
        hits = sorted({on for on, shape in shapes for box in blocked.get(on, []) if overlap(shape, moved(box))})
        if hits:
            intruding.append(f"{name} on {' and '.join(hits)}")

    violations = None
    if os.path.exists(drc):
        with open(drc) as handle:
            violations = len(re.findall(r"^violation type:", handle.read(), re.M))
    else:
        faults.append(f"route trial: the router wrote no violation report, see {log}")
    if unrouted:
        faults.append(f"route trial: {len(unrouted)} of {len(signal)} nets did not route ({', '.join(unrouted[:3])})")
    if opened:
        faults.append(f"route trial: {len(opened)} of {len(signal)} nets do not reach both pins ({', '.join(opened[:3])})")
    if intruding:
        faults.append(f"route trial: {len(intruding)} of {len(signal)} nets run into the obstruction "
                      f"({', '.join(intruding[:3])})")
    if violations:
        faults.append(f"route trial: the router reports {violations} violations, see {drc}")
    figures.append(f"route trial: {len(signal)} nets on a top of {(die[2] - die[0]) / 1000:.2f} x "
                   f"{(die[3] - die[1]) / 1000:.2f} um, {len(signal) - len(unrouted) - len(opened)} routed pin "
                   f"to pin, {len(intruding)} into the obstruction, {violations} violations from the router")


# CHECK
def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the views come from")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lib-dir", required=True, help="cell libraries of the kit")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--views-script", required=True, help="layout script that writes the abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--trial", required=True, help="route trial script of the abstract")
    parser.add_argument("--layout-tool", required=True, help="command line that runs a layout script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    views = args.views
    os.makedirs(args.work, exist_ok=True)

    with open(need(args.design, "design description")) as handle:
        design = json.load(handle)
    top, rtl = rtl_ports(design)
    rtl_bits = [name if width == 1 else f"{name}[{index}]"
                for name, (_, width) in rtl.items() for index in range(width)]
    figures.append(f"RTL: {len(rtl)} ports of {top}, {sum(width for _, width in rtl.values())} bits")

    # VIEWS ARE OF THIS DATABASE
    for name in os.listdir(need(views, "views folder")):
        path = os.path.join(views, name)
        if os.path.isfile(path) and name.startswith(top) and os.path.getmtime(path) < os.path.getmtime(args.def_path):
            faults.append(f"{path} is older than {args.def_path}: run make views")

    # PORTS IN EVERY VIEW
    lef = read_lef(os.path.join(views, f"{top}.lef"), top)
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    models = {}
    netlist, unread = netlist_ports(os.path.join(views, f"{top}.v"), top)
    listings = {"LEF": gather({name: pin["direction"] for name, pin in signal.items()}, "LEF"), "netlist": netlist}
    for corner in ("ss", "ff"):
        _, ports, timing, templates = model_ports(os.path.join(views, f"{top}_{corner}.lib"), top)
        models[corner] = (timing, templates)
        listings[f"Liberty {corner.upper()}"] = ports
    for mode in ("func", "shift"):
        listings[f"{mode} SDC"] = gather(constraint_ports(os.path.join(views, f"{top}_{mode}.sdc")), f"{mode} SDC")
    for view, ports in listings.items():
        for name, (direction, width) in sorted(rtl.items()):
            if name not in ports:
                faults.append(f"{name} is missing from the {view}")
            elif ports[name] != (direction, width):
                faults.append(f"{name} is {ports[name][0]} [{ports[name][1]}] in the {view}, "
                              f"{direction} [{width}] in the RTL")
        for name in sorted(set(ports) - set(rtl)):
            faults.append(f"the {view} has {name}, which the RTL lacks")
    figures.append(f"ports: {', '.join(listings)} each name {len(rtl)} ports")

    # LEAKAGE IN EVERY MODEL
    leakage = {}
    for corner in ("ss", "tt", "ff"):
        with open(need(os.path.join(views, f"{top}_{corner}.lib"), f"{corner.upper()} model")) as handle:
            text = handle.read()
        unit = re.search(r"leakage_power_unit\s*:\s*\"?1(p|n|u)W", text)
        found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{[^{}]*?cell_leakage_power\s*:\s*([0-9.eE+-]+)" % re.escape(top), text)
        if not unit or not found or float(found.group(1)) <= 0:
            faults.append(f"the {corner.upper()} model gives the block no leakage")
            continue
        leakage[corner] = float(found.group(1)) * {"p": 1e-6, "n": 1e-3, "u": 1.0}[unit.group(1)]
    if leakage:
        figures.append("leakage in the models: " + ", ".join(f"{value:.1f} uW at {corner.upper()}"
                                                             for corner, value in leakage.items()))

    # OUTLINE, PINS AND BLOCKAGES
    die = read_die(args.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        faults.append(f"the abstract is {lef['size'][0]} x {lef['size'][1]} um, "
                      f"the routed die {width} x {height} um")
    figures.append(f"outline: abstract {lef['size'][0]} x {lef['size'][1]} um, "
                   f"routed die {width:.3f} x {height:.3f} um")

    sides = tcl_list(tcl_value(args.settings, "pin_sides"))
    planned = [(EDGES[sides[index]], pattern)
               for index in range(0, len(sides), 2) for pattern in sides[index + 1].split()]
    horizontal, vertical = tcl_list(tcl_value(args.settings, "pin_layers"))
    corner_pins = tcl_list(tcl_value(args.settings, "corner_pins"))
    corner_span = float(tcl_value(args.settings, "corner_pin_span"))
    counts = {}
    for name, pin in sorted(signal.items()):
        base, _ = bits(name)
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = {"west": x, "east": lef["size"][0] - x, "south": y, "north": lef["size"][1] - y}
        edge = min(distance, key=distance.get)
        if base in corner_pins:
            wanted = "south"
            if x > corner_span:
                faults.append(f"pin {name} is {x:.2f} um from the south-west corner, beyond {corner_span} um")
        else:
            wanted = next((side for side, pattern in planned if fnmatch.fnmatchcase(base, pattern)), None)
        layer_wanted = horizontal if wanted in ("east", "west") else vertical
        if wanted is None:
            faults.append(f"pin {name} has no planned edge")
        elif edge != wanted or distance[edge] > 0.5:
            faults.append(f"pin {name} is on the {edge} edge, planned on the {wanted}")
        elif layer != layer_wanted:
            faults.append(f"pin {name} is on {layer}, planned on {layer_wanted}")
        counts[edge] = counts.get(edge, 0) + 1
    figures.append("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # OPENINGS AT THE PINS
    # Each signal layer is blocked over the die, save an opening at each of its pins: the pin grown
    # by the layout script's clearance and cut at the die edge. Metal of another net that the routed
    # DEF has inside an opening must stay blocked, since the top can't see it.
    top_signal = int(tcl_value(args.settings, "signal_layers").split("-")[-1].lstrip("M"))
    clearance = round(float(tcl_value(args.views_script, "pin_clearance")) * 1000)
    outline = (0, 0, round(lef["size"][0] * 1000), round(lef["size"][1] * 1000))
    blocked = {layer: [tuple(round(value * 1000) for value in rect) for rect in rects]
               for layer, rects in lef["blockages"].items()}
    openings = {}
    for name, pin in sorted(signal.items()):
        for layer, *rect in pin["shapes"]:
            box = tuple(round(value * 1000) for value in rect)
            grown = clip((box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance), outline)
            openings.setdefault(layer, []).append((name, box, grown))
    for level in range(1, top_signal + 1):
        layer = f"M{level}"
        rects = blocked.get(layer, [])
        allowed = [grown for _, _, grown in openings.get(layer, [])]
        if union_area(rects + allowed) < outline[2] * outline[3]:
            faults.append(f"the abstract leaves {layer} open beyond its pin openings" if allowed else
                          f"the abstract does not block {layer} over the whole block")
        covered = [name for name, box, _ in openings.get(layer, []) if any(overlap(box, rect) for rect in rects)]
        if covered:
            faults.append(f"{len(covered)} of the pins on {layer} lie under the obstruction ({', '.join(covered[:3])})")

    widths, tech_vias = read_tech(args.tech_lef)
    text, _, routed = read_def_shapes(args.def_path, tech_vias, set(openings), widths)
    port_nets = dict(re.findall(r"^\s*- (\S+) \+ NET (\S+)", text[text.index("\nPINS "):text.index("\nEND PINS")], re.M))
    del text
    band = max(max(grown[2] - grown[0], grown[3] - grown[1]) for layer in openings for _, _, grown in openings[layer])
    exposed = {}
    kept = 0
    for net, layer, *shape in routed:
        if shape[0] >= band and shape[1] >= band and shape[2] <= outline[2] - band and shape[3] <= outline[3] - band:
            continue
        for name, _, grown in openings[layer]:
            if net == port_nets.get(name) or not overlap(shape, grown):
                continue
            part = clip(shape, grown)
            inside = [clip(rect, part) for rect in blocked.get(layer, []) if overlap(rect, part)]
            if union_area(inside) < (part[2] - part[0]) * (part[3] - part[1]):
                exposed.setdefault((name, net), layer)
            else:
                kept += 1
    for (name, net), layer in sorted(exposed.items()):
        faults.append(f"the opening at pin {name} shows metal of {net} on {layer} that the abstract does not block")
    figures.append("pin openings: " + ", ".join(f"{len(found)} on {layer}" for layer, found in sorted(openings.items()))
                   + f", each pin grown by {clearance / 1000} um; {kept} pieces of other nets' metal in them blocked")

    for layer in lef["blockages"]:
        if re.match(r"^M(\d+)$", layer) and int(layer[1:]) > top_signal:
            faults.append(f"the abstract blocks {layer}, which carries only the supplies")
    for name, pin in signal.items():
        if pin["shapes"] and int(pin["shapes"][0][0].lstrip("M")) > top_signal:
            faults.append(f"signal pin {name} is above M{top_signal}")

    # ROUTE TRIAL
    route_trial(args, os.path.join(views, f"{top}.lef"), top, signal, blocked, widths, tech_vias, figures, faults)

    # SUPPLY PINS AND FEED POINTS
    with open(need(args.config, "sign-off configuration"), "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise CheckError(f"{args.config} has no [power] sources")
    for net, points in sources.items():
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"the abstract has no supply pin {net}")
            continue
        for layer, x, y in points:
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in pin["shapes"]):
                faults.append(f"{net} feed point ({x}, {y}) on {layer} is on no {layer} shape of the pin")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        figures.append(f"{net}: {len(pin['shapes'])} shapes on {' and '.join(layers)}, "
                       f"covering its {len(points)} feed points")

    # PORT BUDGETS AGAINST THE MODELS
    # The models count from the clock pin with no driver. Each budget counts from the arrival at
    # its reference register, measured in the same session as the model. Data pins take the
    # transition of the budgets' driver into their own load, and outputs the budgets' load.
    with open(need(args.limits, "limits"), "rb") as handle:
        limits = tomllib.load(handle)
    clocks = limits.get("timing", {}).get("clock", [])
    port_limits = limits.get("timing", {}).get("port", [])
    driver = first_entry(port_limits, "*", "func", "driver")
    load = first_entry(port_limits, "*", "func", "load_ff")
    if not driver or load is None:
        raise CheckError(f"{args.limits} names no driver and load for the ports")
    held = case_held(os.path.join(views, f"{top}_func.sdc")) & case_held(os.path.join(views, f"{top}_shift.sdc"))
    figures.append(f"inputs without budgets: {', '.join(sorted(held))} held in every mode, "
                   f"{', '.join(sorted(unread)) or 'none'} read by no cell")

    checked = {"setup": [], "hold": [], "output": [], "output hold": []}
    for corner in ("ss", "ff"):
        timing, templates = models[corner]
        budgets = timed_budgets(os.path.join(views, "timed", f"model_{corner}.sdc"))
        arrivals = read_arrivals(os.path.join(views, "timed", f"model_{corner}.arrivals"))
        _, buffer, buffer_templates, _ = liberty_cell(cell_library(args.lib_dir, corner, driver), driver)
        output = next(pin for pin in children(buffer, "pin") if pin["attrs"].get("direction") == "output")
        transitions = [table for arc in children(output, "timing")
                       for table in children(arc, "rise_transition") + children(arc, "fall_transition")]

        def driven(capacitance):
            return max(lookup(table, buffer_templates,
                              {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance})
                       for table in transitions)

        for name in sorted(rtl_bits):
            base, _ = bits(name)
            pin, arcs = timing.get(name, ({"attrs": {}}, []))
            direction = pin["attrs"].get("direction")
            kinds = {arc["attrs"].get("timing_type") for arc in arcs}
            if pin["attrs"].get("clock") == "true":
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    faults.append(f"{name} has no clock insertion in the {corner.upper()} model")
                continue
            if name in held or base in held or name in unread:
                continue
            if name not in timing:
                faults.append(f"{name} has no pin in the {corner.upper()} model")
            elif direction == "input" and not {"setup_rising", "hold_rising"} <= kinds:
                faults.append(f"input {name} lacks setup or hold arcs in the {corner.upper()} model")
            if direction == "output" and "rising_edge" not in kinds:
                faults.append(f"output {name} has no clock-to-output arc in the {corner.upper()} model")

            side = "max" if corner == "ss" else "min"
            if (name, side) not in budgets:
                continue
            command, clock, budget, reference = budgets[(name, side)]
            limit = first_entry(port_limits, base, "func", "input_ns" if command == "set_input_delay" else "output_ns")
            if limit is not None:
                budget = max(budget, 1000 * limit[1]) if side == "max" else min(budget, 1000 * limit[0])
            period = first_entry(clocks, clock, "func", "period_ns")
            uncertainty = first_entry(clocks, clock, "func", "uncertainty_ns")
            if period is None or uncertainty is None:
                raise CheckError(f"{args.limits} gives no period and uncertainty for {clock}")
            period *= 1000
            hold_uncertainty, setup_uncertainty = [1000 * value for value in uncertainty]
            early, late = arrivals[(clock, reference)]
            related = [arc for arc in arcs if arc["attrs"].get("related_pin") == clock]
            point = {"related_pin_transition": 0.0, "input_net_transition": 0.0,
                     "constrained_pin_transition": driven(float(pin["attrs"].get("capacitance", 0))),
                     "total_output_net_capacitance": load}

            def arc_values(kind, tables):
                return [lookup(table, templates, point) for arc in related if arc["attrs"].get("timing_type") == kind
                        for table in arc["groups"] if table["name"] in tables]

            if command == "set_input_delay" and side == "max":
                values = arc_values("setup_rising", ("rise_constraint", "fall_constraint"))
                if values:
                    checked["setup"].append((period - setup_uncertainty - budget - late - max(values), name, clock))
            elif command == "set_input_delay":
                values = arc_values("hold_rising", ("rise_constraint", "fall_constraint"))
                if values:
                    checked["hold"].append((budget + early - hold_uncertainty - max(values), name, clock))
            elif side == "max":
                values = arc_values("rising_edge", ("cell_rise", "cell_fall"))
                if values:
                    checked["output"].append((period + early - budget - setup_uncertainty - max(values), name, clock))
            else:
                values = arc_values("rising_edge", ("cell_rise", "cell_fall"))
                if values:
                    checked["output hold"].append((min(values) - (late - budget) - hold_uncertainty, name, clock))
            if not values:
                faults.append(f"{name} has a budget on {clock} but no arc from it in the {corner.upper()} model")

    for kind, corner in (("setup", "SS"), ("output", "SS"), ("hold", "FF"), ("output hold", "FF")):
        results = sorted(checked[kind])
        if not results:
            faults.append(f"no port was checked for {kind} at {corner}")
            continue
        margin, name, clock = results[0]
        figures.append(f"{kind} at {corner} by the models: {len(results)} port bits, least margin {margin:.1f} ps "
                       f"at {name} ({clock})")
        for margin, name, clock in results:
            if margin < 0:
                faults.append(f"{name} misses its {kind} budget at {corner} by {-margin:.1f} ps in the model")

    # CLOCK INSERTION AGAINST THE REFERENCE REGISTERS
    for corner in ("ss", "ff"):
        timing, templates = models[corner]
        arrivals = read_arrivals(os.path.join(views, "timed", f"model_{corner}.arrivals"))
        for (clock, reference), (early, late) in sorted(arrivals.items()):
            pin, arcs = timing[clock]
            insertion = {arc["attrs"]["timing_type"]: lookup(children(arc, "cell_rise")[0], templates,
                                                              {"input_net_transition": 0.0})
                         for arc in arcs if arc["attrs"].get("timing_type", "").endswith("clock_tree_path")}
            least, most = insertion.get("min_clock_tree_path"), insertion.get("max_clock_tree_path")
            if least is None or most is None or not least - 0.5 <= (early + late) / 2 <= most + 0.5:
                faults.append(f"{clock} at {corner.upper()}: the reference register's arrival "
                              f"{(early + late) / 2:.1f} ps lies outside the model's insertion {least} to {most} ps")
            else:
                figures.append(f"{clock} at {corner.upper()}: insertion {least:.1f} to {most:.1f} ps in the model, "
                               f"budgets count from {(early + late) / 2:.1f} ps")

    # STANDALONE TIMING AGAINST SIGN-OFF
    with open(need(args.signoff_report, "sign-off report"), "rb") as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    for path in (args.def_path, f"constraints/{top}_func.sdc"):
        if inputs.get(path) != sha256(path):
            raise CheckError(f"{args.signoff_report} is not of this {path}: run signoff run --only slack on it")
    signed = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if signed is None:
        raise CheckError(f"{args.signoff_report} has no setup slack of func at SS")
    signed *= 1000

    libraries = corner_libraries(args.lib_dir, "ss")
    macro = design["macros"][0]
    libraries.append(need(os.path.join(args.lib_dir, f"{macro}.lib"), "SRAM view"))
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=os.path.join(views, f"{top}.v"), TOP=top,
                       SDC=os.path.join(views, f"{top}_func.sdc"), SPEF=os.path.join(views, f"{top}_ss.spef"),
                       MACRO=macro)
    log = os.path.join(args.work, "slack.log")
    run(["sta", "-no_init", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_slack.tcl")],
        log, 600, environment)
    with open(log) as handle:
        text = handle.read()
    black_boxes = re.findall(r"module (\S+) not found\. Creating black box", text)
    if black_boxes:
        raise CheckError(f"{len(black_boxes)} cell masters of the netlist have no library, such as {black_boxes[0]}")
    found = re.search(r"^worst slack max (\S+)", text, re.M)
    if not found:
        raise CheckError(f"no worst slack in {log}")
    slack = float(found.group(1))
    endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
    figures.append(f"setup at SS from the func SDC, netlist and SPEF: {slack:.1f} ps at "
                   f"{endpoint.group(1) if endpoint else '?'}, sign-off {signed:.1f} ps")
    through = re.search(r"^VIEW port paths into \S+ (\d+), out of \S+ (\d+)", text, re.M)
    if not through:
        raise CheckError(f"no count of port paths through {macro} in {log}")
    if through.group(1) == through.group(2) == "0":
        figures.append(f"no port arc passes {macro}, whose view is typical only")
    else:
        figures.append(f"port arcs through {macro}, estimates on its typical-only view: {through.group(1)} paths "
                       f"into it, {through.group(2)} out of it")
    if abs(slack - signed) > SLACK_TOLERANCE:
        faults.append(f"the func SDC gives {slack:.1f} ps of setup slack at SS, sign-off {signed:.1f} ps")


if __name__ == "__main__":
    main("views", check)
