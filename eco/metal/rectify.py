import argparse
import copy
import json
import os
import sys

import netlist as nl

CONSTANTS = {"scan_en": 0, "scan_mode": 0}


def load_library(args):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    return nl.read_liberty(nl.library_paths(lib_dir), cache=args.cells)


# ENDPOINTS
# Next state of every register, every output but the scan outputs, and every macro input bit.
def endpoints(model, value):
    result = {f"reg:{key}": bits for key, bits in model.next_states(value).items()}
    for port in model.netlist.outputs:
        if not port.startswith("scan_out"):
            result[f"out:{port}"] = value.get(model.resolve(port), 0)
    for pin, bits in model.macro_inputs(value).items():
        result[f"macro:{pin}"] = bits
    return result


def endpoint_nets(model, key):
    kind, name = key.split(":", 1)
    if kind == "reg":
        instance = model.registers[name]
        master, pins = model.netlist.cells[instance]
        return [(instance, pin, model.resolve(net)) for pin, net in pins.items()
                if model.library[master]["pins"].get(pin) == "input" and pin != "CLK"]
    if kind == "out":
        return [("<port>", name, model.resolve(name))]
    instance, pin = name.split("/")
    return [(instance, pin, model.resolve(model.netlist.cells[instance][1][pin]))]


def compare(model_a, model_b, mapping=None):
    value_a = model_a.run()
    value_b = model_b.run()
    ends_a = endpoints(model_a, value_a)
    ends_b = endpoints(model_b, value_b)
    mapping = mapping or {}
    ends_a = {mapping.get(key, key): bits for key, bits in ends_a.items()}
    missing = sorted(set(ends_b) - set(ends_a))
    extra = sorted(key for key in set(ends_a) - set(ends_b) if not key.startswith("reg:"))
    differ = sorted(key for key in set(ends_a) & set(ends_b) if ends_a[key] != ends_b[key])
    return differ, missing, extra


# N0 NETS BY SIGNATURE
def index_nets(model, value):
    index = {}
    for net, bits in value.items():
        source = model.driver.get(net)
        if net.startswith("<") or source is None:
            continue
        index.setdefault(bits, []).append(net)
    return index


def fanout_nets(model, roots):
    seen = set()
    queue = list(roots)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in model.loads.get(net, ()):
            if cell.startswith("<"):
                continue
            master, pins = model.netlist.cells[cell]
            if model.kind(master) != "logic":
                continue
            for out_pin, out_net in pins.items():
                if model.library[master]["pins"].get(out_pin) == "output":
                    queue.append(out_net)
    return seen


class Rectifier:
    def __init__(self, library, base, new, log):
        self.library = library
        self.base = base
        self.new = new
        self.log = log
        self.m0 = nl.Model(base, library, constants=CONSTANTS)
        self.m1 = nl.Model(new, library, constants=CONSTANTS)
        self.mask = self.m0.mask
        self.v0 = self.m0.run()
        self.v1 = self.m1.run()
        self.new_registers = sorted(set(self.m1.registers) - set(self.m0.registers))
        self.v1_old = self.m1.run(held={key: 0 for key in self.new_registers})
        self.index = index_nets(self.m0, self.v0)
        self.e0 = endpoints(self.m0, self.v0)
        self.e1 = endpoints(self.m1, self.v1)
        self.changed = sorted(key for key in self.e1 if key in self.e0 and self.e0[key] != self.e1[key])
        removed = sorted(set(self.m0.registers) - set(self.m1.registers))
        log(f"registers: {len(self.m0.registers)} in the base, {len(self.m1.registers)} in the new netlist, "
            f"{len(self.new_registers)} new, {len(removed)} removed")
        log(f"endpoints changed: {len(self.changed)}")
        if removed:
            log("removed registers stay in the layout unread: " + " ".join(removed))

    def matches(self, bits, avoid=()):
        if bits == 0:
            return ("<0>", 1)
        if bits == self.mask:
            return ("<1>", 1)
        for net in self.index.get(bits, ()):
            if net not in avoid:
                return (net, 1)
        for net in self.index.get(self.mask ^ bits, ()):
            if net not in avoid:
                return (net, -1)
        return None

    def new_outputs(self):
        outputs = {}
        for key in self.new_registers:
            master, pins = self.new.cells[self.m1.registers[key]]
            for pin, net in pins.items():
                if self.library[master]["pins"].get(pin) == "output":
                    outputs[net] = key
        return outputs

    def logic_inputs(self, net):
        source = self.m1.driver.get(net)
        if source is None or source[0].startswith("<"):
            return None
        master, pins = self.new.cells[source[0]]
        if self.m1.kind(master) != "logic":
            return None
        return [self.m1.resolve(n) for p, n in pins.items() if self.library[master]["pins"].get(p) == "input"]

    # RECTIFICATION POINTS
    # The new netlist's fan-in of the changed endpoints is walked from its sources. The first
    # unmatched net on each path whose old function (new registers at 0) is a net of the base
    # becomes a point: that net's loads move to the new function. Nets past a point, whose only
    # unmatched inputs are points or such nets, follow from it.
    def choose_points(self):
        cone = set()
        order = []
        seen = set()
        starts = [net for key in self.changed + [f"reg:{k}" for k in self.new_registers]
                  for _, _, net in endpoint_nets(self.m1, key)]

        def visit(net):
            stack = [(net, False)]
            while stack:
                item, done = stack.pop()
                if done:
                    order.append(item)
                    continue
                if item in seen:
                    continue
                seen.add(item)
                cone.add(item)
                stack.append((item, True))
                for child in self.logic_inputs(item) or ():
                    if child not in seen:
                        stack.append((child, False))

        for net in starts:
            visit(net)
        self.new_sources = self.new_outputs()
        points = []
        follows = set()
        for net in order:
            if net in self.new_sources or self.matches(self.v1.get(net, 0)) is not None:
                continue
            inputs = self.logic_inputs(net)
            if inputs is None:
                continue
            unmatched = [n for n in inputs if n in self.new_sources or self.matches(self.v1.get(n, 0)) is None]
            if unmatched and all(n in follows for n in unmatched):
                follows.add(net)
                continue
            old = self.v1_old.get(net, 0)
            if old in (0, self.mask):
                continue
            roots = self.roots_of(old)
            if roots:
                points.append((net, roots))
                follows.add(net)
        self.points = points
        self.cone = cone
        return points

    # Base nets of the old function, and of its complement, without buffered or inverted copies
    # of each other. Register outputs and ports are never moved.
    def roots_of(self, old):
        found = [(net, 1) for net in self.index.get(old, ())] + [(net, -1) for net in self.index.get(self.mask ^ old, ())]
        found = [(net, polarity) for net, polarity in found if self.m0.driver[net][0] != "<port>"
                 and self.m0.kind(self.base.cells[self.m0.driver[net][0]][0]) == "logic"]
        names = {net for net, _ in found}
        roots = []
        for net, polarity in found:
            cell = self.m0.driver[net][0]
            master, pins = self.base.cells[cell]
            inputs = [self.m0.resolve(n) for p, n in pins.items() if self.library[master]["pins"].get(p) == "input"]
            if len(inputs) == 1 and inputs[0] in names:
                continue
            roots.append((net, polarity))
        return roots

    # PATCH LOGIC
    # Cells of the new netlist behind each point, new register and rewired load, cut at nets that
    # the base computes outside the fan-out of the moved nets.
    def build(self, rewired):
        point_nets = {net for net, _ in self.points}
        moved = [root for _, roots in self.points for root, _ in roots]
        self.tainted = fanout_nets(self.m0, moved)
        cells = {}
        inputs = {}
        inverted_inputs = set()
        done = set()

        def cone(net, top):
            stack = [net]
            while stack:
                item = stack.pop()
                if item in done:
                    continue
                if item != top and item in point_nets:
                    continue
                if item in self.new_sources:
                    continue
                match = self.matches(self.v1.get(item, 0), self.tainted) if item != top else None
                if match is not None:
                    inputs[item] = match
                    if match[1] < 0:
                        inverted_inputs.add(item)
                    done.add(item)
                    continue
                source = self.m1.driver.get(item)
                if source is None or source[0].startswith("<"):
                    raise SystemExit(f"no base net computes {item}, and its source is not logic")
                master, pins = self.new.cells[source[0]]
                if self.m1.kind(master) != "logic":
                    raise SystemExit(f"no base net computes {item}, driven by {master} {source[0]}")
                cells[source[0]] = (master, {p: self.m1.resolve(n) for p, n in pins.items()})
                done.add(item)
                for pin, child in pins.items():
                    if self.library[master]["pins"].get(pin) == "input":
                        stack.append(self.m1.resolve(child))

        outputs = {}
        for net, _ in self.points:
            cone(net, net)
            outputs[net] = net
        for key in self.new_registers:
            for _, pin, net in endpoint_nets(self.m1, f"reg:{key}"):
                cone(net, None)
                outputs[net] = net
        for key, entries in rewired.items():
            for _, _, net in entries:
                cone(net, None)
                outputs[net] = net
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        return cells

    # PATCHED BASE
    # The base with the patch cells, the new registers and every move applied, for the check
    # against the new netlist.
    def patched(self, rewired):
        result = copy.deepcopy(self.base)
        prefix = "metal_patch/"

        def patch_net(net):
            if net in self.inputs:
                base_net, polarity = self.inputs[net]
                return base_net if polarity > 0 else prefix + "not/" + net
            if net in self.new_sources:
                return prefix + net
            return prefix + net

        for net, (base_net, polarity) in self.inputs.items():
            if polarity < 0:
                name = prefix + "inverter/" + net
                result.cells[name] = ["INVx1_ASAP7_75t_L", {"A": base_net, "Y": prefix + "not/" + net}]
                result.order.append(name)
        for name, (master, pins) in self.cells.items():
            result.cells[prefix + name] = [master, {pin: patch_net(net) for pin, net in pins.items()}]
            result.order.append(prefix + name)
        for key in self.new_registers:
            instance = self.m1.registers[key]
            master, pins = self.new.cells[instance]
            new_pins = {}
            for pin, net in pins.items():
                if pin == "CLK":
                    new_pins[pin] = net
                else:
                    new_pins[pin] = patch_net(self.m1.resolve(net))
            result.cells[instance] = [master, new_pins]
            result.order.append(instance)
        loads = {}
        for cell, (master, pins) in result.cells.items():
            for pin, net in pins.items():
                loads.setdefault(net, []).append((cell, pin))
        for net, roots in self.points:
            for root, polarity in roots:
                target = patch_net(net)
                if polarity < 0:
                    name = prefix + "inverter_out/" + root
                    result.cells[name] = ["INVx1_ASAP7_75t_L", {"A": target, "Y": prefix + "not_out/" + net}]
                    result.order.append(name)
                    target = prefix + "not_out/" + net
                for cell, pin in loads.get(root, ()):
                    if cell.startswith(prefix):
                        continue
                    master = result.cells[cell][0]
                    if self.library.get(master, {"pins": {}})["pins"].get(pin) == "output":
                        continue
                    result.cells[cell][1][pin] = target
        for key, entries in rewired.items():
            for cell, pin, net in entries:
                result.cells[cell][1][pin] = patch_net(net)
        return result

    def rewire_entries(self, key):
        entries = []
        kind, name = key.split(":", 1)
        for cell1, pin, net in endpoint_nets(self.m1, key):
            if kind == "reg":
                cell = self.m0.registers[name]
            elif kind == "macro":
                cell = cell1
            else:
                raise SystemExit(f"output {name} would need a rewired port")
            if pin not in self.base.cells[cell][1]:
                continue
            entries.append((cell, pin, net))
        return entries


def write_patch(rectifier, rewired, path):
    inputs = sorted(rectifier.inputs)
    sources = sorted(net for net in rectifier.new_sources if any(
        net in pins.values() for _, pins in rectifier.cells.values()) or net in rectifier.outputs)
    outputs = sorted(rectifier.outputs)
    ports = {}
    for net in inputs + sources + outputs:
        ports[net] = "n_" + "".join(c if c.isalnum() else "_" for c in net)
    names = {}

    def name_of(net):
        if net in ports:
            return ports[net]
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    lines = ["module metal_patch (" + ", ".join(ports[n] for n in dict.fromkeys(inputs + sources + outputs)) + ");"]
    for net in dict.fromkeys(inputs + sources):
        if net not in outputs:
            lines.append(f"  input {ports[net]};")
    for net in outputs:
        lines.append(f"  output {ports[net]};")
    body = []
    for index, (cell, (master, pins)) in enumerate(sorted(rectifier.cells.items())):
        connections = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} g{index} ({connections});")
    for net in names:
        lines.append(f"  wire {names[net]};")
    lines += body
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--cells", required=True, help="cache of the Liberty functions")
    parser.add_argument("--patch", required=True, help="patch logic as a Verilog module")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--patched", help="the base with the patch applied, as Verilog")
    parser.add_argument("--drop", type=int, default=-1, help="leave out this move, to show the check fail")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    library = load_library(args)
    base = nl.Netlist(args.base)
    new = nl.Netlist(args.new)
    rectifier = Rectifier(library, base, new, log)
    points = rectifier.choose_points()
    for net, roots in points:
        log(f"point {net}: moves the loads of " + ", ".join(f"{'' if p > 0 else '~'}{r}" for r, p in roots))

    # CHECK AND FALL BACK
    # The patched base is compared with the new netlist with the new registers free. An endpoint
    # that still differs gets its own load rewired to the new function.
    rewired = {}
    for attempt in range(3):
        rectifier.build(rewired)
        patched = rectifier.patched(rewired)
        if args.drop >= 0 and attempt == 0:
            drop_move(patched, rectifier, args.drop, log)
        model = nl.Model(patched, library, constants=CONSTANTS)
        differ, missing, extra = compare(model, nl.Model(new, library, constants=CONSTANTS))
        log(f"check {attempt + 1}: {len(differ)} endpoints differ, {len(missing)} missing, "
            f"{len(rectifier.cells)} patch cells, {len(rectifier.inputs)} patch inputs")
        if not differ and not missing:
            break
        if args.drop >= 0:
            for key in differ[:20]:
                log(f"  differs: {key}")
            sys.exit(1)
        for key in differ:
            rewired[key] = rectifier.rewire_entries(key)
            log(f"  rewired load of {key}")
    else:
        for key in differ[:20] + missing[:20]:
            log(f"  still differs: {key}")
        sys.exit(1)

    ports = write_patch(rectifier, rewired, args.patch)
    plan = {
        "points": [{"net": net, "port": ports[net], "roots": roots} for net, roots in points],
        "new_registers": [],
        "rewired": [{"endpoint": key, "cell": cell, "pin": pin, "port": ports[net]}
                    for key, entries in rewired.items() for cell, pin, net in entries],
        "inputs": {ports[net]: list(match) for net, match in rectifier.inputs.items()},
        "cells": len(rectifier.cells),
    }
    for key in rectifier.new_registers:
        instance = rectifier.m1.registers[key]
        master, pins = new.cells[instance]
        clock, gates = rectifier.m1.clock_of(instance)
        if gates:
            raise SystemExit(f"new register {key} is behind a clock gate, which no spare flop has")
        entry = {"key": key, "master": master, "clock": clock, "pins": {}}
        for pin, net in pins.items():
            if pin != "CLK":
                entry["pins"][pin] = ports.get(rectifier.m1.resolve(net))
        plan["new_registers"].append(entry)
    with open(args.plan, "w") as text:
        json.dump(plan, text, indent=1)
    if args.patched:
        write_verilog(patched, args.patched)
    log(f"patch: {len(points)} points, {len(rectifier.new_registers)} new registers, "
        f"{sum(len(e) for e in rewired.values())} rewired loads, {len(rectifier.cells)} cells")


def drop_move(patched, rectifier, index, log):
    # The first load of the chosen point goes back to its old net.
    net, roots = rectifier.points[index]
    root = roots[0][0]
    for cell, (master, pins) in patched.cells.items():
        for pin, target in pins.items():
            if target.startswith("metal_patch/") and target.endswith("/" + net) and not cell.startswith("metal_patch/"):
                pins[pin] = root
                log(f"dropped: {cell}/{pin} back on {root}")
                return


def write_verilog(netlist, path):
    def name(text):
        return "\\" + text + " " if not text.replace("_", "a").isalnum() else text
    lines = ["module cheddar_occ (" + ", ".join(name(p) for p in netlist.inputs + netlist.outputs) + ");"]
    lines += [f"  input {name(p)};" for p in netlist.inputs]
    lines += [f"  output {name(p)};" for p in netlist.outputs]
    for left, right in netlist.assigns:
        lines.append(f"  assign {name(left)} = {name(right)};")
    for cell in netlist.order:
        master, pins = netlist.cells[cell]
        groups = {}
        for pin, net in pins.items():
            base, _, index = pin.partition("[")
            groups.setdefault(base, []).append((int(index[:-1]) if index else -1, net))
        connections = []
        for base, bits in groups.items():
            if len(bits) == 1 and bits[0][0] < 0:
                connections.append(f".{base}({name(bits[0][1])})")
            else:
                ordered = [net for _, net in sorted(bits, reverse=True)]
                connections.append(f".{base}({{" + ", ".join(name(n) for n in ordered) + "})")
        lines.append(f"  {master} {name(cell)} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
