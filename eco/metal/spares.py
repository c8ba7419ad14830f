import argparse
import gzip
import json
import os
import re
import sys

import netlist as nl
import rectify

SPARE_RE = re.compile(r"^spare_(\d+)_")


# SPARE INVENTORY
# Spare cells of the base by cluster, with their places from the DEF. A gate is free while every
# input is on its cluster's tie-low net and its output has no net; a flop while its D input is.
def read_places(def_path):
    places = {}
    pins = {}
    section = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
    return places, pins, units


class Inventory:
    def __init__(self, base, library, places):
        self.base = base
        self.library = library
        self.model = nl.Model(base, library, constants=rectify.CONSTANTS)
        self.clusters = {}
        self.free = []
        for name in base.order:
            match = SPARE_RE.match(name)
            if not match:
                continue
            master, pins = base.cells[name]
            cluster = self.clusters.setdefault(match.group(1), {"low": None, "high": None, "cells": []})
            cluster["cells"].append(name)
            if master.startswith("TIELO"):
                cluster["low"] = pins.get("L")
                cluster["low_cell"] = name
            elif master.startswith("TIEHI"):
                cluster["high"] = pins.get("H")
                cluster["high_cell"] = name
        for key, cluster in self.clusters.items():
            for name in cluster["cells"]:
                master, pins = base.cells[name]
                kind = self.model.kind(master)
                directions = library[master]["pins"]
                if kind == "flop":
                    if pins.get("D") == cluster["low"]:
                        clock, gates = self.model.clock_of(name)
                        self.free.append({"name": name, "master": master, "cluster": key, "clock": clock,
                                          "place": places[name]})
                elif kind == "logic" and not master.startswith("TIE"):
                    inputs = [pins.get(p) for p, d in directions.items() if d == "input"]
                    outputs = [pins.get(p) for p, d in directions.items() if d == "output"]
                    if all(net == cluster["low"] for net in inputs) and not any(outputs):
                        self.free.append({"name": name, "master": master, "cluster": key, "place": places[name]})

    # Each kind is priced at the share of a cluster that one cell of it takes, so that the mapping
    # spends the kinds that every cluster has two of before those it has one of.
    def kinds(self):
        counts = {}
        for spare in self.free:
            if self.model.kind(spare["master"]) == "logic":
                counts[spare["master"]] = counts.get(spare["master"], 0) + 1
        return {master: len(self.clusters) / count for master, count in sorted(counts.items())}


# REDUCED LIBERTY
# Each library file that holds free spare kinds gives a copy with its own header and those cells
# alone, for the mapping.
def reduced_liberty(lib_dir, kinds, folder):
    wanted = set(kinds)
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in sorted(os.listdir(lib_dir)):
        if not re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_LVT_SS_nldm_2\d+\.lib\.gz$", name):
            continue
        with gzip.open(os.path.join(lib_dir, name), "rt") as text:
            lines = text.readlines()
        header = []
        cells = []
        depth = 0
        current = None
        seen_cell = False
        for line in lines:
            match = nl.CELL_RE.match(line)
            if match and depth == 1:
                seen_cell = True
                current = [] if match.group(1) in wanted else None
                if current is not None:
                    cells.append(current)
            if current is not None:
                current.append(line)
            elif not seen_cell:
                header.append(line)
            depth += line.count("{") - line.count("}")
            if current is not None and depth <= 1:
                current = None
        if not cells:
            continue
        path = os.path.join(folder, name.replace(".lib.gz", "_spare.lib"))
        with open(path, "w") as text:
            text.writelines(header)
            for cell in cells:
                master = nl.CELL_RE.match(cell[0]).group(1)
                text.writelines(re.sub(r"^(\s*area\s*:\s*)[0-9.eE+-]+", lambda m: f"{m.group(1)}{kinds[master]:.4f}", line)
                                for line in cell)
            text.write("}\n")
        written.append(path)
    return written


# PATCH AS EXPRESSIONS
# The patch's cells become assignments of their Liberty functions, so that synthesis maps them
# onto the spare kinds with no trace of the cells that the new netlist chose.
def verilog_expression(function, pins):
    text = function
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins.get(m.group(1), m.group(1)), text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def patch_expressions(patch_path, library, path):
    patch = nl.Netlist(patch_path)
    lines = []
    with open(patch_path) as text:
        source = text.read()
    header = source[:source.index(";") + 1]
    lines.append(header)
    lines += [f"  input {port};" for port in patch.inputs]
    lines += [f"  output {port};" for port in patch.outputs]
    wires = set()
    for name in patch.order:
        master, pins = patch.cells[name]
        for pin, net in pins.items():
            if net not in patch.inputs and net not in patch.outputs and not net.startswith("<"):
                wires.add(net)
    lines += [f"  wire {net};" for net in sorted(wires)]
    for left, right in patch.assigns:
        lines.append(f"  assign {left} = 1'b{right[1]};" if right.startswith("<") else f"  assign {left} = {right};")
    for name in patch.order:
        master, pins = patch.cells[name]
        cell = library[master]
        names = {pin: (f"1'b{net[1]}" if net.startswith("<") else net) for pin, net in pins.items()}
        for pin, function in cell["functions"].items():
            if cell["pins"].get(pin) == "output" and pin in pins:
                lines.append(f"  assign {pins[pin]} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def prepare(args):
    library = rectify.load_library(args)
    places, _, _ = read_places(args.def_file)
    inventory = Inventory(nl.Netlist(args.base), library, places)
    kinds = inventory.kinds()
    if not kinds:
        sys.exit("the base has no free spare gates")
    print(f"free spares: {len(inventory.free)} in {len(inventory.clusters)} clusters; gate kinds: {' '.join(sorted(kinds))}")
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in reduced_liberty(lib_dir, kinds, args.liberty):
        print(f"reduced library: {path}")
    patch_expressions(args.patch, library, args.expressions)


# ASSIGNMENT
# New registers take the free spare flop on their clock nearest the patch's centre. Then, one at
# a time, the mapped cell with most placed neighbours takes the nearest free spare of its kind,
# measured from the centroid of the pins that it connects to.
def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Assignment:
    def __init__(self, args):
        self.library = rectify.load_library(args)
        self.places, self.pin_places, self.units = read_places(args.def_file)
        self.base = nl.Netlist(args.base)
        self.inventory = Inventory(self.base, self.library, self.places)
        self.model = self.inventory.model
        with open(args.plan) as text:
            self.plan = json.load(text)
        self.mapped = nl.Netlist(args.mapped)
        self.pinned, self.delays = read_pinned(args.places) if args.places else ({}, {})
        self.reach = args.reach * self.units
        self.hops = []
        self.delayed = []
        self.changes = []
        self.created = []
        self.used = {}
        self.taken = set()
        self.nets = set(self.model.driver) | set(self.model.loads)

    def net_place(self, net):
        source = self.model.driver.get(net)
        if source is None:
            return None
        cell, pin = source
        if cell == "<port>":
            return self.pin_places.get(pin)
        return self.places.get(cell)

    def loads_place(self, net):
        return centroid([self.places.get(cell) if cell != "<port>" else self.pin_places.get(pin)
                         for cell, pin in self.model.loads.get(net, ())])

    def new_net(self, name):
        while name in self.nets:
            name += "_"
        self.nets.add(name)
        self.created.append(name)
        return name

    def nearest(self, master, anchor, clock=None, cluster=None):
        best = None
        for spare in self.inventory.free:
            if spare["name"] in self.taken or spare["master"] != master:
                continue
            if clock is not None and spare.get("clock") != clock:
                continue
            if cluster is not None and spare["cluster"] != cluster:
                continue
            distance = manhattan(spare["place"], anchor)
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            raise SystemExit(f"no free spare {master}" + (f" on {clock}" if clock else "")
                             + (f" in cluster {cluster}" if cluster else ""))
        self.taken.add(best[1]["name"])
        return best[1]

    def run(self):
        plan = self.plan
        mapped = self.mapped
        alias = {}
        for left, right in mapped.assigns:
            alias[left] = right

        def resolve(net):
            while net in alias:
                net = alias[net]
            return net

        # Base nets of the patch's inputs and places of what its outputs drive.
        port_net = {}
        port_place = {}
        choices = {}
        for port, nets in plan["inputs"].items():
            choices[port] = nets
            port_net[port] = nets[0]
        moves = {}
        for move in plan["moves"]:
            if "loads" in move:
                place = centroid([self.places.get(cell) for cell, pin in move["loads"]])
            else:
                place = self.loads_place(move["root"])
            moves.setdefault(json.dumps(move["to"]), []).append(place)
        for target, places in moves.items():
            target = json.loads(target)
            if "port" in target:
                port_place[target["port"]] = centroid(places)
        for entry in plan["rewired"]:
            if "port" in entry["to"]:
                port_place[entry["to"]["port"]] = self.places.get(entry["cell"])
        # A patch that only repairs base nets has no placed port to centre on, so its inputs take
        # the centre of their candidates.
        centre = centroid(list(port_place.values()))
        if centre is None:
            centre = centroid([self.net_place(net) for nets in choices.values() if not nets[0].startswith("<")
                               for net in nets if self.net_place(net)])
        for port, nets in choices.items():
            if not nets[0].startswith("<"):
                port_place[port] = min((self.net_place(net) for net in nets if self.net_place(net)),
                                       key=lambda place: manhattan(place, centre))

        # Nodes to place: the mapped gates and the new registers, each on the nets it connects.
        # A net of a patch input sits at its driver, one of a patch output at its loads.
        register_ports = {}
        for register in plan["new_registers"]:
            ports = []
            for pin, target in register["pins"].items():
                if target is not None and "port" in target:
                    ports.append(target["port"])
            register_ports[register["key"]] = ports
        nodes = {}
        for cell in mapped.order:
            nodes[cell] = {"master": mapped.cells[cell][0], "nets": [resolve(n) for n in mapped.cells[cell][1].values()]}
        for key, ports in register_ports.items():
            nodes["register:" + key] = {"master": "SDFHx1_ASAP7_75t_L", "nets": [resolve(p) for p in ports]}
        # An input with several equal base nets (copies behind a buffer tree) pulls a node towards
        # the copy nearest it.
        fixed = {}
        for port, place in port_place.items():
            if place is not None:
                fixed[resolve(port)] = [place]
        for port, nets in choices.items():
            copies = [self.net_place(net) for net in nets if not net.startswith("<") and self.net_place(net)]
            if len(copies) > 1:
                fixed[resolve(port)] = copies
        position = {}

        def relax():
            for _ in range(30):
                net_points = {}
                for name, node in nodes.items():
                    point = position.get(name)
                    if point is None:
                        continue
                    for net in node["nets"]:
                        net_points.setdefault(net, []).append(point)
                for name, node in nodes.items():
                    if name in placed:
                        continue
                    points = []
                    for net in node["nets"]:
                        if net in fixed:
                            here = position.get(name) or centre
                            points.append(min(fixed[net], key=lambda place: manhattan(place, here)))
                        points += [p for p in net_points.get(net, []) if p is not position.get(name)]
                    position[name] = centroid(points) or centre

        placed = {}
        cell_of = {}
        self.register_map = {}
        flops = {}
        for key, cluster in sorted(self.pinned.items()):
            if key not in register_ports:
                raise SystemExit(f"placement list names {key}, which is not a new register of the patch")
            clock = next(r["clock"] for r in plan["new_registers"] if r["key"] == key)
            spare = self.nearest("SDFHx1_ASAP7_75t_L", position.get("register:" + key) or centre, clock, cluster)
            flops[key] = spare
            self.register_map[spare["name"]] = key
            placed["register:" + key] = spare
            position["register:" + key] = spare["place"]
            self.used[spare["name"]] = spare
        relax()
        while len(placed) < len(nodes):
            def anchored(name):
                return sum(1 for net in nodes[name]["nets"] if net in fixed or any(
                    net in nodes[other]["nets"] for other in placed))
            name = max((n for n in nodes if n not in placed), key=lambda n: (anchored(n), n.startswith("register:")))
            if name.startswith("register:"):
                key = name.split(":", 1)[1]
                clock = next(r["clock"] for r in plan["new_registers"] if r["key"] == key)
                spare = self.nearest("SDFHx1_ASAP7_75t_L", position[name], clock)
                flops[key] = spare
                self.register_map[spare["name"]] = key
            else:
                spare = self.nearest(nodes[name]["master"], position[name])
                cell_of[name] = spare
            placed[name] = spare
            position[name] = spare["place"]
            self.used[spare["name"]] = spare
            relax()

        # Output pins of the registers feed the patch through their existing nets.
        for register in plan["new_registers"]:
            spare = flops[register["key"]]
            master, pins = self.base.cells[spare["name"]]
            for pin, target in register["pins"].items():
                if target is None or self.library[register["master"]]["pins"][pin] != "output":
                    continue
                if pins.get(pin) is None:
                    net = self.new_net(f"metal_{spare['name']}_{pin}")
                    self.changes.append(("connect", spare["name"], pin, net))
                    pins[pin] = net
                port_net[target["port"]] = pins[pin]

        # Nets of the mapped patch: inputs are base nets, outputs and wires are new nets.
        net_of = {}
        for port in mapped.inputs:
            net_of[port] = port_net[port]
        for port in mapped.outputs:
            source = resolve(port)
            if source in mapped.inputs:
                net_of[port] = port_net[source]
            elif source.startswith("<"):
                net_of[port] = source
            else:
                net_of[port] = self.new_net("metal_" + port[2:])
                net_of[source] = net_of[port]

        # Pin changes of the spare gates.
        for cell in mapped.order:
            master, pins = mapped.cells[cell]
            spare = cell_of[cell]
            cluster = self.inventory.clusters[spare["cluster"]]
            for pin, net in sorted(pins.items()):
                net = resolve(net)
                if net in net_of:
                    target = net_of[net]
                elif net.startswith("<"):
                    target = net
                else:
                    target = net_of.setdefault(net, self.new_net(f"metal_{spare['name']}_{pin}"))
                if net in choices and len(choices[net]) > 1:
                    target = min(choices[net], key=lambda n: manhattan(self.net_place(n) or centre, spare["place"]))
                if target == "<0>":
                    target = cluster["low"]
                elif target == "<1>":
                    target = self.high_net(cluster)
                if self.library[master]["pins"][pin] == "input":
                    self.changes.append(("disconnect", spare["name"], pin))
                self.changes.append(("connect", spare["name"], pin, target))

        # Registers' D inputs, moved loads and rewired pins.
        def target_net(target):
            if "net" in target:
                return target["net"]
            return net_of["n_" + target["port"][2:]] if target["port"] not in net_of else net_of[target["port"]]

        for register in plan["new_registers"]:
            spare = flops[register["key"]]
            cluster = self.inventory.clusters[spare["cluster"]]
            for pin, target in register["pins"].items():
                if target is None or self.library[register["master"]]["pins"][pin] == "output":
                    continue
                net = target_net(target)
                net = cluster["low"] if net == "<0>" else (self.high_net(cluster) if net == "<1>" else net)
                self.changes.append(("disconnect", spare["name"], pin))
                self.changes.append(("connect", spare["name"], pin, net))
        for move in plan["moves"]:
            net = target_net(move["to"])
            loads = [tuple(load) for load in move["loads"]] if "loads" in move else self.model.loads.get(move["root"], ())
            for cell, pin in loads:
                if cell.startswith("<"):
                    raise SystemExit(f"{move['root']} drives port {pin}, which a pin move can't reach")
                self.changes.append(("disconnect", cell, pin))
                self.changes.append(("connect", cell, pin, net))
        for entry in plan["rewired"]:
            net = target_net(entry["to"])
            self.changes.append(("disconnect", entry["cell"], entry["pin"]))
            self.changes.append(("connect", entry["cell"], entry["pin"], net))

    # HOPS
    # A net whose new loads lie farther than the reach from its driver gets a spare BUFx4f on the
    # way: the buffer takes the net as one more load and drives the far loads on a net of its own.
    # The buffer is the free one that shortens the longest leg most, by a quarter at least, and a
    # leg still too long gets the next, so a run across the block becomes a chain of hops between
    # clusters.
    def new_loads(self):
        loads = {}
        for index, change in enumerate(self.changes):
            if change[0] != "connect":
                continue
            master = self.base.cells[change[1]][0]
            if self.library[master]["pins"].get(change[2]) == "input" and not change[3].startswith("<"):
                loads.setdefault(change[3], []).append(index)
        return loads

    def driver_place(self, net):
        for change in self.changes:
            if change[0] == "connect" and change[3] == net:
                master = self.base.cells[change[1]][0]
                if self.library[master]["pins"].get(change[2]) == "output":
                    return self.places[change[1]], change[1]
        source = self.model.driver.get(net)
        if source is None:
            return None, None
        if source[0] == "<port>":
            return self.pin_places.get(source[1]), source[1]
        return self.places.get(source[0]), source[0]

    def insert_hops(self):
        buffer_master = "BUFx4f_ASAP7_75t_L"
        pending = sorted(self.new_loads())
        while pending:
            net = pending.pop(0)
            place, driver = self.driver_place(net)
            if place is None:
                continue
            indices = self.new_loads().get(net, [])
            loads = [(index, self.places[self.changes[index][1]]) for index in indices]
            far = [(index, point) for index, point in loads if manhattan(point, place) > self.reach]
            if not far:
                continue
            longest = max(manhattan(point, place) for _, point in far)
            best = None
            for spare in self.inventory.free:
                if spare["name"] in self.taken or spare["master"] != buffer_master:
                    continue
                leg = max(manhattan(place, spare["place"]), max(manhattan(spare["place"], p) for _, p in far))
                if leg <= 0.75 * longest and (best is None or leg < best[0]):
                    best = (leg, spare)
            if best is None:
                print(f"hop: no free {buffer_master} shortens {net} ({longest / self.units:.1f} um from {driver})")
                continue
            spare = best[1]
            self.taken.add(spare["name"])
            self.used[spare["name"]] = spare
            behind = [index for index, point in far if manhattan(point, spare["place"]) < manhattan(point, place)]
            hop_net = self.new_net(f"metal_{spare['name']}_Y")
            for index in behind:
                verb, cell, pin, _ = self.changes[index]
                self.changes[index] = (verb, cell, pin, hop_net)
            self.changes.append(("disconnect", spare["name"], "A"))
            self.changes.append(("connect", spare["name"], "A", net))
            self.changes.append(("connect", spare["name"], "Y", hop_net))
            self.hops.append((net, driver, spare["name"], manhattan(place, spare["place"]) / self.units,
                              max(manhattan(spare["place"], self.places[self.changes[i][1]]) for i in behind) / self.units))
            pending += [net, hop_net]

    # HOLD DELAYS
    # The patch's loads on a base net (or on any copy of it) that a hold check needs to see later
    # take it through a chain of the clusters' spare BUFx2, nearest the loads.
    def insert_delays(self):
        for net, count in sorted(self.delays.items()):
            copies = {net}
            for nets in self.plan["inputs"].values():
                if net in nets:
                    copies |= set(nets)
            indices = sorted({index for n in sorted(copies) for index in self.new_loads().get(n, [])})
            if not indices:
                raise SystemExit(f"delay: the patch has no load on {net}")
            anchor = centroid([self.places[self.changes[index][1]] for index in indices])
            source = self.changes[indices[0]][3]
            for step in range(count):
                spare = self.nearest("BUFx2_ASAP7_75t_L", anchor)
                self.used[spare["name"]] = spare
                delayed = self.new_net(f"metal_{spare['name']}_Y")
                self.changes.append(("disconnect", spare["name"], "A"))
                self.changes.append(("connect", spare["name"], "A", source))
                self.changes.append(("connect", spare["name"], "Y", delayed))
                self.delayed.append((net, spare["name"]))
                source = delayed
            for index in indices:
                verb, cell, pin, _ = self.changes[index]
                self.changes[index] = (verb, cell, pin, source)

    def high_net(self, cluster):
        if cluster["high"] is None:
            net = self.new_net(f"metal_{cluster['high_cell']}")
            self.changes.append(("connect", cluster["high_cell"], "H", net))
            cluster["high"] = net
        return cluster["high"]

    def write(self, changes_path, map_path, table_path):
        with open(changes_path, "w") as text:
            for net in self.created:
                text.write(f"net {net}\n")
            for change in self.changes:
                text.write(" ".join(change) + "\n")
        instances = {spare: next(r["instance"] for r in self.plan["new_registers"] if r["key"] == key)
                     for spare, key in self.register_map.items()}
        with open(map_path, "w") as text:
            json.dump({"registers": self.register_map, "instances": instances}, text, indent=1)

        # Spares used by kind, and how far each is from the other pins of its nets.
        applied = apply_changes(self.base, self.created, self.changes)
        model = nl.Model(applied, self.library, constants=rectify.CONSTANTS)
        rows = []
        for name, spare in sorted(self.used.items()):
            master, pins = applied.cells[name]
            to_driver = [0.0]
            to_loads = [0.0]
            for pin, net in pins.items():
                if pin in ("CLK", "SE", "SI") or net is None:
                    continue
                if self.library[master]["pins"].get(pin) == "output":
                    for cell, load_pin in model.loads.get(net, ()):
                        if cell != name and cell in self.places and load_pin != "SI":
                            to_loads.append(manhattan(self.places[cell], spare["place"]) / self.units)
                else:
                    source = model.driver.get(net)
                    place = self.pin_places.get(source[1]) if source and source[0] == "<port>" else \
                        self.places.get(source[0]) if source else None
                    if place is not None:
                        to_driver.append(manhattan(place, spare["place"]) / self.units)
            rows.append((master, name, max(to_driver), max(to_loads)))
        kinds = {}
        for master, name, driver, loads in rows:
            kinds.setdefault(master, []).append((driver, loads))
        touched = {change[3] for change in self.changes if change[0] == "connect"}
        touched |= {net for change in self.changes if change[0] == "disconnect"
                    for net in [self.base.cells[change[1]][1].get(change[2])] if net}
        with open(table_path, "w") as text:
            text.write("Distances are Manhattan, in um, from each spare to the drivers of its inputs and to the\n"
                       "loads of its output.\n\n")
            text.write(f"{'kind':24} {'used':>4} {'to driver, most':>16} {'to loads, most':>15} {'to loads, mean':>15}\n")
            for master, pairs in sorted(kinds.items()):
                text.write(f"{master:24} {len(pairs):4d} {max(p[0] for p in pairs):16.1f} {max(p[1] for p in pairs):15.1f}"
                           f" {sum(p[1] for p in pairs) / len(pairs):15.1f}\n")
            text.write(f"{'spares':24} {len(rows):4d}\n")
            text.write(f"nets created {len(self.created)}, nets changed {len(touched)}, pin changes "
                       f"{sum(1 for change in self.changes if change[0] == 'connect')}\n\n")
            for master, name, driver, loads in rows:
                text.write(f"{name:28} {master:24} {driver:8.1f} {loads:8.1f}\n")
            text.write(f"\nhops (reach {self.reach / self.units:.0f} um): {len(self.hops)}\n")
            for net, driver, spare, before, after in self.hops:
                text.write(f"hop {spare} on {net} from {driver}: {before:.1f} um to the buffer, "
                           f"{after:.1f} um to its farthest load\n")
            for net, spare in self.delayed:
                text.write(f"hold delay {spare} on the patch's loads of {net}\n")
        with open(table_path) as text:
            print(text.read())


# APPLIED CHANGES
# The base netlist with a change list applied, as the layout will hold it.
def read_pinned(path):
    pinned = {}
    delays = {}
    with open(path) as text:
        for line in text:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "delay":
                delays[words[1]] = int(words[2])
            else:
                pinned[words[0]] = words[1]
    return pinned, delays


def apply_changes(base, created, changes):
    import copy
    result = copy.deepcopy(base)
    for change in changes:
        if change[0] == "disconnect":
            result.cells[change[1]][1][change[2]] = None
        elif change[0] == "connect":
            pins = result.cells[change[1]][1]
            if pins.get(change[2]) is not None:
                raise SystemExit(f"{change[1]}/{change[2]} is still on {pins[change[2]]}")
            pins[change[2]] = change[3]
    for cell, (master, pins) in result.cells.items():
        for pin in [p for p, n in pins.items() if n is None]:
            del pins[pin]
    return result


def read_changes(path, drop=-1):
    created = []
    changes = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                created.append(words[1])
            else:
                changes.append(tuple(words))
    if drop >= 0:
        connects = [i for i, change in enumerate(changes) if change[0] == "connect"]
        removed = changes.pop(connects[drop])
        print("left out: " + " ".join(removed))
    return created, changes


# CHECK
# A layout netlist, or the base with a change list applied, against the new netlist: the next
# state of every register, every output and every macro input, with the spare flops that the
# change uses known by the new netlist's register names.
def check(args):
    library = rectify.load_library(args)
    if args.changes:
        created, changes = read_changes(args.changes, args.drop)
        design = apply_changes(nl.Netlist(args.base), created, changes)
    else:
        design = nl.Netlist(args.base)
    with open(args.map) as text:
        registers = json.load(text)["registers"]
    mapping = {f"reg:{nl.register_key(name)}": f"reg:{key}" for name, key in registers.items()}
    model = nl.Model(design, library, constants=rectify.CONSTANTS)
    reference = nl.Model(nl.Netlist(args.new), library, constants=rectify.CONSTANTS)
    model.rename = {nl.register_key(name): key for name, key in registers.items()}
    differ, missing, extra = rectify.compare(model, reference, mapping)
    outputs = [port for port in reference.netlist.outputs if not port.startswith("scan_out")]
    print(f"{len(reference.registers)} registers, {len(outputs)} outputs and the macro inputs compared, "
          f"{model.width} patterns")
    for key in differ[:20] + missing[:20]:
        print(f"  {'differs' if key in differ else 'missing'}: {key}")
    if differ or missing:
        first = (differ + missing)[0]
        print(f"CHECK FAIL metal_change: {len(differ)} endpoints differ and {len(missing)} are missing, such as {first}")
        sys.exit(1)
    print("CHECK PASS metal_change")


# PROOF INPUTS
# The layout netlist with the spare flops that the change uses named as the new netlist's
# registers, and both netlists without scan outputs, for a formal check register by register.
def proof(args):
    with open(args.map) as text:
        instances = json.load(text)["instances"]
    layout = nl.Netlist(args.base)
    # Spare flops that the change leaves alone have no partner, and only the scan path reads
    # them, so the copy drops them and ties their outputs low.
    for name in [n for n in layout.order if SPARE_RE.match(n) and n not in instances]:
        master, pins = layout.cells[name]
        if "QN" not in pins or not master.startswith("SDF"):
            continue
        layout.assigns.append((pins["QN"], "<0>"))
        del layout.cells[name]
        layout.order.remove(name)
    for spare, instance in instances.items():
        layout.cells[instance] = layout.cells.pop(spare)
        layout.order[layout.order.index(spare)] = instance
    os.makedirs(args.out, exist_ok=True)
    rectify.write_verilog(layout, os.path.join(args.out, "layout.v"), drop=("scan_out",))
    rectify.write_verilog(nl.Netlist(args.new), os.path.join(args.out, "new.v"), drop=("scan_out",))


# TOUCHED NETS
# The base's nets that a change list disconnects a pin from or connects one to.
def touched(args):
    base = nl.Netlist(args.base)
    created, changes = read_changes(args.changes)
    nets = set()
    for change in changes:
        if change[0] == "disconnect":
            net = base.cells[change[1]][1].get(change[2])
            if net is not None:
                nets.add(net)
        elif change[0] == "connect" and change[3] not in created:
            nets.add(change[3])
    print("\n".join(sorted(nets)))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--base", required=True)
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--cells", required=True)
    first.add_argument("--patch", required=True)
    first.add_argument("--liberty", required=True, help="folder for the reduced libraries")
    first.add_argument("--expressions", required=True)
    second = sub.add_parser("assign")
    second.add_argument("--base", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--cells", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--changes", required=True)
    second.add_argument("--map", required=True)
    second.add_argument("--table", required=True)
    second.add_argument("--places", help="new registers held to a cluster, a line each: REGISTER CLUSTER")
    second.add_argument("--reach", type=float, default=60.0, help="longest run in um before a hop")
    third = sub.add_parser("check")
    third.add_argument("--base", required=True, help="base netlist, or the layout's with no --changes")
    third.add_argument("--changes")
    third.add_argument("--drop", type=int, default=-1, help="leave out this connection, to show the check fail")
    third.add_argument("--cells", required=True)
    third.add_argument("--new", required=True)
    third.add_argument("--map", required=True)
    fourth = sub.add_parser("proof")
    fourth.add_argument("--base", required=True, help="the layout's netlist")
    fourth.add_argument("--new", required=True)
    fourth.add_argument("--map", required=True)
    fourth.add_argument("--out", required=True)
    fifth = sub.add_parser("touched")
    fifth.add_argument("--base", required=True)
    fifth.add_argument("--changes", required=True)
    args = parser.parse_args()
    if args.command == "touched":
        touched(args)
    elif args.command == "proof":
        proof(args)
    elif args.command == "prepare":
        prepare(args)
    elif args.command == "assign":
        assignment = Assignment(args)
        assignment.run()
        assignment.insert_hops()
        assignment.insert_delays()
        assignment.write(args.changes, args.map, args.table)
    else:
        check(args)


if __name__ == "__main__":
    main()
