import argparse
import copy
import json
import os
import re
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


# BASE NETS BY SIGNATURE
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


class ChainLookup:
    def __init__(self, first, second):
        self.first = first
        self.second = second

    def get(self, key, default=0):
        if key in self.first:
            return self.first[key]
        return self.second.get(key, default)


def endpoint_nets_of(model, key):
    kind, name = key.split(":", 1)
    if kind == "reg":
        if name not in model.registers:
            return []
    return endpoint_nets(model, key)


def endpoint_value(model, key, lookup):
    kind, name = key.split(":", 1)
    if kind == "reg":
        return model.next_states(lookup, keys={name})[name]
    if kind == "out":
        return lookup.get(model.resolve(name), 0)
    instance, pin = name.split("/")
    return lookup.get(model.resolve(model.netlist.cells[instance][1][pin]), 0)


# Cells in the fan-out of a net, in evaluation order, and the endpoints that they reach. None
# when a clock gate's enable is on the way.
def fanout_endpoints(model, net, subset=None):
    cells = set()
    keys = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        for cell, pin in model.loads.get(item, ()):
            if item == net and subset is not None and (cell, pin) not in subset:
                continue
            if cell == "<port>":
                keys.add(f"out:{pin}")
                continue
            if cell == "<assign>":
                stack.append(pin)
                continue
            master, pins = model.netlist.cells[cell]
            kind = model.kind(master)
            if kind == "logic":
                if cell not in cells:
                    cells.add(cell)
                    for p, n in pins.items():
                        if model.library[master]["pins"].get(p) == "output":
                            stack.append(n)
            elif kind == "flop":
                if pin != "CLK":
                    keys.add("reg:" + nl.register_key(cell))
            elif kind == "box":
                keys.add(f"macro:{cell}/{pin}")
            elif kind == "icg":
                return None
    ordered = sorted(cells, key=lambda c: model.eval_index.get(c, 0))
    return {"cells": ordered, "keys": keys}


class Rectifier:
    def __init__(self, library, base, new, log):
        self.library = library
        self.base = base
        self.new = new
        self.log = log
        self.repairs = []
        self.moves = []
        self.blocked = set()
        self.slack = {}
        self.least_slack = 100.0
        self.cost_cache = {}
        self.tainted = set()
        self.m0 = nl.Model(base, library, constants=CONSTANTS)
        self.m1 = nl.Model(new, library, constants=CONSTANTS)
        self.mask = self.m0.mask
        self.v0 = self.m0.run()
        self.v1 = self.m1.run()
        self.new_registers = sorted(set(self.m1.registers) - set(self.m0.registers))
        self.v1_old = self.m1.run(held={key: 0 for key in self.new_registers})
        self.index = index_nets(self.m0, self.v0)
        self.least = 16
        self.constant_nets = {net for net, (cell, pin) in self.m1.driver.items()
                              if not cell.startswith("<") and self.m1.kind(new.cells[cell][0]) == "logic"
                              and not self.logic_inputs(net)} | {"<0>", "<1>"}
        self.e0 = endpoints(self.m0, self.v0)
        self.e1 = endpoints(self.m1, self.v1)
        self.changed = sorted(key for key in self.e1 if key in self.e0 and self.e0[key] != self.e1[key])
        removed = sorted(set(self.m0.registers) - set(self.m1.registers))
        log(f"registers: {len(self.m0.registers)} in the base, {len(self.m1.registers)} in the new netlist, "
            f"{len(self.new_registers)} new, {len(removed)} removed")
        log(f"endpoints changed: {len(self.changed)}")

        # An endpoint that reads a new register in the new netlist but whose patterns agree with
        # the base either does not depend on it or depends on it under a condition that the
        # patterns miss. Only the formal proof of the changed layout can tell, so they are named.
        readers = fanout_nets(self.m1, self.new_outputs())
        unseen = sorted(key for key in self.e1 if key in self.e0 and key not in self.changed
                        and any(net in readers for _, _, net in endpoint_nets(self.m1, key)))
        log(f"endpoints that read a new register with patterns equal to the base's: {len(unseen)}"
            + (f" ({', '.join(unseen[:8])})" if unseen else ""))
        if removed:
            log(f"{len(removed)} registers of the base are not in the new netlist and stay unread, such as {removed[0]}")

    # A net of few ones or few zeros in the patterns may only look like another, so it matches
    # nothing, and a constant matches only a net that a tie cell or a literal drives.
    def active(self, bits):
        ones = bits.bit_count()
        return min(ones, self.m0.width - ones) >= self.least

    def matches(self, bits, avoid=(), net=None):
        if bits in (0, self.mask):
            if net is not None and net in self.constant_nets:
                return ("<0>" if bits == 0 else "<1>", 1)
            return None
        if not self.active(bits):
            return None
        for net in self.index.get(bits, ()):
            if net not in avoid:
                return (net, 1)
        for net in self.index.get(self.mask ^ bits, ()):
            if net not in avoid:
                return (net, -1)
        return None

    # Base nets of the same function as a patch input, the chosen one first, so that each spare
    # can tap the nearest.
    def equivalents(self, net):
        if net.startswith("<"):
            return [net]
        same = [other for other in self.index.get(self.v0[net], ()) if other not in self.tainted and other != net]
        return [net] + sorted(same)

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
            if net in self.new_sources or self.matches(self.v1.get(net, 0), (), net) is not None:
                continue
            inputs = self.logic_inputs(net)
            if inputs is None:
                continue
            unmatched = [n for n in inputs if n in self.new_sources or self.matches(self.v1.get(n, 0), (), n) is None]
            if unmatched and all(n in follows for n in unmatched):
                follows.add(net)
                continue
            old = self.v1_old.get(net, 0)
            if old in (0, self.mask) or not self.active(old):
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
    # the base computes outside the fan-out of the moved nets. A net that the base has only
    # inverted comes through an inverter of the patch, and so does a point whose base net is the
    # complement of its function.
    def build(self, rewired):
        point_nets = {net for net, _ in self.points}
        moved = [root for _, roots in self.points for root, _ in roots]
        moved += [repair["root"] for repair in self.repairs if repair["loads"] is None]
        for repair in self.repairs:
            for cell, pin in repair["loads"] or ():
                master, pins = self.base.cells[cell]
                moved += [n for p, n in pins.items() if self.library[master]["pins"].get(p) == "output"]
        self.tainted = fanout_nets(self.m0, moved)
        cells = {}
        inputs = {}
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
                match = self.matches(self.v1.get(item, 0), self.tainted, item) if item != top else None
                done.add(item)
                if match is not None:
                    base_net, polarity = match
                    if polarity > 0:
                        inputs[item] = base_net
                    else:
                        inputs["base:" + base_net] = base_net
                        cells["inverter/" + item] = ("INVx1_ASAP7_75t_L", {"A": "base:" + base_net, "Y": item})
                    continue
                source = self.m1.driver.get(item)
                if source is None or source[0].startswith("<"):
                    raise SystemExit(f"no base net computes {item}, and its source is not logic")
                master, pins = self.new.cells[source[0]]
                if self.m1.kind(master) != "logic":
                    raise SystemExit(f"no base net computes {item}, driven by {master} {source[0]}")
                cells[source[0]] = (master, {p: self.m1.resolve(n) for p, n in pins.items()})
                for pin, child in pins.items():
                    if self.library[master]["pins"].get(pin) == "input":
                        stack.append(self.m1.resolve(child))

        outputs = {}
        self.moves = []
        for net, roots in self.points:
            cone(net, net)
            for root, polarity in roots:
                if polarity > 0:
                    outputs[net] = net
                    self.moves.append((root, net, None))
                else:
                    cells["inverter_out/" + net] = ("INVx1_ASAP7_75t_L", {"A": net, "Y": "not/" + net})
                    outputs["not/" + net] = "not/" + net
                    self.moves.append((root, "not/" + net, None))
        for repair in self.repairs:
            terms = []
            for net, polarity in repair["terms"]:
                cone(net, None)
                if polarity < 0:
                    cells["inverter/not/" + net] = ("INVx1_ASAP7_75t_L", {"A": net, "Y": "not/" + net})
                    net = "not/" + net
                terms.append(net)
            signal = terms[0]
            if repair["join"]:
                signal = "join/" + repair["root"]
                master = "OR2x2_ASAP7_75t_L" if repair["join"] == "or" else "AND2x2_ASAP7_75t_L"
                cells[signal] = (master, {"A": terms[0], "B": terms[1], "Y": signal})
            root = repair["root"]
            if repair["form"] == "signal":
                result = signal
            else:
                inputs["base:" + root] = root
                result = "repair/" + root
                master = "OR2x2_ASAP7_75t_L" if repair["form"] == "or" else "AND2x2_ASAP7_75t_L"
                cells["repair/" + root] = (master, {"A": "base:" + root, "B": signal, "Y": result})
            outputs[result] = result
            self.moves.append((root, result, repair["loads"]))
        for key in self.new_registers:
            for _, pin, net in endpoint_nets(self.m1, f"reg:{key}"):
                cone(net, None)
                outputs[net] = net
        for key, entries in rewired.items():
            for _, _, net in entries:
                cone(net, None)
                outputs[net] = net
        for net in list(outputs):
            if net in inputs:
                del outputs[net]
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        return cells

    def patch_net(self, key):
        if key in self.inputs:
            return self.inputs[key]
        return "metal_patch/" + key

    # A change's target: a port of the patch or a net of the base.
    def target_of(self, key, ports):
        if key in self.inputs:
            return {"net": self.inputs[key]}
        return {"port": ports[key]}

    # PATCHED BASE
    # The base with the patch cells, the new registers and every move applied, for the check
    # against the new netlist.
    def patched(self, rewired):
        result = copy.deepcopy(self.base)
        prefix = "metal_patch/"
        for name, (master, pins) in self.cells.items():
            result.cells[prefix + name] = [master, {pin: self.patch_net(net) for pin, net in pins.items()}]
            result.order.append(prefix + name)
        for key in self.new_registers:
            instance = self.m1.registers[key]
            master, pins = self.new.cells[instance]
            new_pins = {}
            for pin, net in pins.items():
                new_pins[pin] = net if pin == "CLK" else self.patch_net(self.m1.resolve(net))
            result.cells[instance] = [master, new_pins]
            result.order.append(instance)
        loads = {}
        for cell, (master, pins) in result.cells.items():
            for pin, net in pins.items():
                loads.setdefault(net, []).append((cell, pin))
        for root, target, subset in self.moves:
            for cell, pin in loads.get(root, ()):
                if cell.startswith(prefix) or (subset is not None and (cell, pin) not in subset):
                    continue
                master = result.cells[cell][0]
                if self.library.get(master, {"pins": {}})["pins"].get(pin) == "output":
                    continue
                result.cells[cell][1][pin] = self.patch_net(target)
        for key, entries in rewired.items():
            for cell, pin, net in entries:
                result.cells[cell][1][pin] = self.patch_net(net)
        return result

    # SINGLE-NET REPAIR IN THE BASE
    # Where endpoints still differ, a base net in their fan-in may take a new function: for each
    # pattern it must be 0, 1 or either, as forcing it to 0 and to 1 shows on the endpoints that it
    # reaches. The new function is a net of the new netlist, or the old net ORed or ANDed with one.
    def repair(self, patched, failing):
        model = nl.Model(patched, self.library, constants=CONSTANTS)
        value = model.run()
        mask = self.mask
        failing_set = set(failing)
        fan_in = {}
        for key in failing:
            for cell, pin, net in endpoint_nets_of(model, key):
                stack = [(net, 0)]
                while stack:
                    item, depth = stack.pop()
                    if item in fan_in or depth > 6:
                        continue
                    fan_in[item] = depth
                    source = model.driver.get(item)
                    if source is None or source[0].startswith("<"):
                        continue
                    master, pins = patched.cells[source[0]]
                    if model.kind(master) != "logic":
                        continue
                    for p, n in pins.items():
                        if self.library[master]["pins"].get(p) == "input":
                            stack.append((model.resolve(n), depth + 1))
        # A candidate is a net with all its loads, or with only those inside the fan-in of the
        # differing endpoints, which lets a register's own output or a port take a new function
        # for its part of the logic alone.
        cone_cells = set()
        for net in fan_in:
            source = model.driver.get(net)
            if source is not None and not source[0].startswith("<"):
                cone_cells.add(source[0])
        candidates = []
        for net in fan_in:
            source = model.driver.get(net)
            if source is None or source[0].startswith("metal_patch/") or net.startswith("metal_patch/"):
                continue
            if any(net == target[0] for target in self.moves) or net in self.blocked:
                continue
            loads = [(cell, pin) for cell, pin in model.loads.get(net, ())
                     if not cell.startswith("<") and not cell.startswith("metal_patch/")
                     and model.kind(patched.cells[cell][0]) == "logic"]
            others = [load for load in model.loads.get(net, ()) if not load[0].startswith("metal_patch/")]
            inside = [(cell, pin) for cell, pin in loads if cell in cone_cells]
            logic_driven = not source[0].startswith("<") and model.kind(patched.cells[source[0]][0]) == "logic"
            variants = []
            if logic_driven:
                variants.append(None)
            if inside and len(inside) < len(others):
                variants.append(inside)
            for subset in variants:
                reach = fanout_endpoints(model, net, subset)
                if reach is None or not (reach["keys"] & failing_set):
                    continue
                candidates.append((-len(reach["keys"] & failing_set), fan_in[net], net, subset, reach))
        candidates.sort(key=lambda item: item[:3])
        # Signals: every net of the new netlist, and for a few differing endpoints, the AND and
        # OR of two nets near them in the new netlist, with either polarity.
        unique = {}
        for net, bits in self.v1.items():
            if net.startswith("<") or bits in (0, mask) or not self.active(bits):
                continue
            unique.setdefault(bits, net)
        signals = [(bits, [(net, 1)], None, 0) for bits, net in unique.items()]
        pairs = []
        if len(failing) <= 4:
            near = set()
            for key in failing:
                if not key.startswith("reg:") or key[4:] not in self.m1.registers:
                    continue
                stack = [(net, 0) for _, _, net in endpoint_nets(self.m1, key)]
                while stack:
                    item, depth = stack.pop()
                    if item in near or depth > 3:
                        continue
                    if item.startswith("<") or not self.active(self.v1.get(item, 0)):
                        continue
                    near.add(item)
                    stack += [(n, depth + 1) for n in self.logic_inputs(item) or ()]
            near = sorted(near)
            for i, a in enumerate(near):
                for b in near[i + 1:]:
                    for pa in (1, -1):
                        for pb in (1, -1):
                            va = self.v1[a] if pa > 0 else mask ^ self.v1[a]
                            vb = self.v1[b] if pb > 0 else mask ^ self.v1[b]
                            extra = 1 + (pa < 0) + (pb < 0)
                            pairs.append((va & vb, [(a, pa), (b, pb)], "and", extra))
                            pairs.append((va | vb, [(a, pa), (b, pb)], "or", extra))
        most = candidates[0][0] if candidates else 0
        found = []
        for _, _, net, subset, reach in [c for c in candidates if c[0] == most][:40]:
            allowed = {}
            chosen = None if subset is None else set(subset)
            for forced in (0, mask):
                overlay = {} if chosen is not None else {net: forced}
                for cell in reach["cells"]:
                    master, pins = patched.cells[cell]
                    cell_lib = self.library[master]
                    inputs = {}
                    for p, n in pins.items():
                        if cell_lib["pins"].get(p) != "input":
                            continue
                        n = model.resolve(n)
                        if chosen is not None and n == net and (cell, p) in chosen:
                            inputs[p] = forced
                        else:
                            inputs[p] = overlay.get(n, value.get(n, 0))
                    for p, n in pins.items():
                        if cell_lib["pins"].get(p) == "output":
                            function, _ = model.function(master, p)
                            overlay[n] = function(inputs, mask)
                lookup = ChainLookup(overlay, value)
                good = mask
                for key in reach["keys"]:
                    if key in self.e1:
                        good &= mask ^ (endpoint_value(model, key, lookup) ^ self.e1[key])
                allowed[forced] = good
            if allowed[0] | allowed[mask] != mask:
                continue
            on = allowed[mask] & (mask ^ allowed[0])
            off = allowed[0] & (mask ^ allowed[mask])
            old = value[net]
            best = None
            for bits, terms, join, extra in signals + pairs:
                for polarity in ((1, -1) if join is None else (1,)):
                    s = bits if polarity > 0 else mask ^ bits
                    for form, g in (("signal", s), ("or", old | s), ("and", old & s)):
                        if g & off or (mask ^ g) & on:
                            continue
                        cost = sum(self.signal_cost(t) for t, _ in terms) + extra + (polarity < 0) \
                            + (0 if form == "signal" else 1 + self.tap_cost(net))
                        if best is None or cost < best[0]:
                            best = (cost, form, [(t, p * polarity) for t, p in terms], join)
            if best is not None:
                found.append(best + (net, subset, len(reach["keys"] & failing_set)))
        if not found:
            return False
        cost, form, terms, join, net, subset, count = min(found, key=lambda item: (item[0], item[4]))
        self.repairs.append({"root": net, "form": form, "terms": terms, "join": join, "loads": subset})
        described = f" {join} ".join(f"{'' if p > 0 else '~'}{t}" for t, p in terms)
        self.log(f"repair {net}{'' if subset is None else f' ({len(subset)} of its loads)'}: {form} of "
                 f"{described}, reaches {count} differing endpoints, cost {cost}")
        return True

    # A tap on a base net whose every copy has little slack counts as ten cells.
    def tap_cost(self, net):
        if not self.slack or net.startswith("<"):
            return 0
        copies = [net] + [other for other in self.index.get(self.v0.get(net), ()) if other != net]
        return 10 if max(self.slack.get(n, 1e9) for n in copies) < self.least_slack else 0

    # Patch cells that a net of the new netlist needs, cut as the patch would cut it.
    def signal_cost(self, net):
        if net in self.cost_cache:
            return self.cost_cache[net]
        count = 0
        seen = set()
        stack = [net]
        while stack and count < 50:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in self.new_sources:
                continue
            match = self.matches(self.v1.get(item, 0), self.tainted, item)
            if match is not None:
                count += self.tap_cost(match[0])
                continue
            inputs = self.logic_inputs(item)
            if inputs is None:
                count = 50
                break
            count += 1
            stack += inputs
        self.cost_cache[net] = count
        return count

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


def write_patch(rectifier, path):
    sources = sorted(net for net in rectifier.new_sources
                     if any(net in pins.values() for _, pins in rectifier.cells.values()))
    inputs = sorted(key for key, net in rectifier.inputs.items() if not net.startswith("<"))
    outputs = sorted(rectifier.outputs)
    ports = {}
    for key in inputs + sources + outputs:
        ports[key] = "n_" + "".join(c if c.isalnum() else "_" for c in key)
    names = {}

    def name_of(net):
        if net in ports:
            return ports[net]
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    lines = ["module metal_patch (" + ", ".join(ports[key] for key in inputs + sources + outputs) + ");"]
    lines += [f"  input {ports[key]};" for key in inputs + sources]
    lines += [f"  output {ports[key]};" for key in outputs]
    body = []
    for index, (cell, (master, pins)) in enumerate(sorted(rectifier.cells.items())):
        connections = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} g{index} ({connections});")
    for key, net in rectifier.inputs.items():
        if net.startswith("<"):
            body.append(f"  assign {name_of(key)} = 1'b{net[1]};")
    lines += [f"  wire {names[net]};" for net in names]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return ports


def read_slack(path):
    slack = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3:
                slack[words[0].replace("\\", "")] = float(words[2])
    return slack


# CHECK AND FALL BACK
# The patched base is compared with the new netlist with the new registers free. Endpoints that
# still differ get a single-net repair in the base where one fits, and else their own loads
# rewired to the new function.
def solve(rectifier, strategy, reference, library, args, log):
    rectifier.points = []
    rectifier.repairs = []
    rectifier.moves = []
    rectifier.blocked = set()
    rectifier.cost_cache = {}
    if strategy == "points":
        for net, roots in rectifier.choose_points():
            log(f"point {net}: moves the loads of " + ", ".join(f"{'' if p > 0 else '~'}{r}" for r, p in roots))
    rewired = {}
    differ = missing = []
    for attempt in range(16):
        rectifier.build(rewired)
        patched = rectifier.patched(rewired)
        model = nl.Model(patched, library, constants=CONSTANTS)
        differ, missing, extra = compare(model, reference)
        log(f"check {attempt + 1}: {len(differ)} endpoints differ, {len(missing)} missing, "
            f"{len(rectifier.cells)} patch cells, {len(rectifier.inputs)} patch inputs")
        if not differ and not missing:
            return rewired, patched, rectifier.points
        if missing:
            for key in differ[:20] + missing[:20]:
                log(f"  differs: {key}")
            sys.exit(1)
        if rectifier.repair(patched, differ):
            continue
        if all(key in rewired for key in differ):
            break
        for key in differ:
            rewired[key] = rectifier.rewire_entries(key)
            log(f"  rewired load of {key}")
    for key in differ[:20] + missing[:20]:
        log(f"  still differs: {key}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--cells", required=True, help="cache of the Liberty functions")
    parser.add_argument("--patch", required=True, help="patch logic as a Verilog module")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--patched", help="the base with the patch applied, as Verilog")
    parser.add_argument("--proof", help="folder for the patched base and the new netlist without scan outputs")
    parser.add_argument("--slack", help="setup slack at SS of every base net, from the layout tool")
    parser.add_argument("--least-slack", type=float, default=100.0, help="ps; taps below it count against a patch")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    library = load_library(args)
    base = nl.Netlist(args.base)
    new = nl.Netlist(args.new)
    rectifier = Rectifier(library, base, new, log)
    reference = nl.Model(new, library, constants=CONSTANTS)
    slack = read_slack(args.slack) if args.slack else {}
    rectifier.slack = slack
    rectifier.least_slack = args.least_slack

    # STRATEGIES
    # Points of the new netlist first, then repairs in the base; or repairs alone. The patch with
    # fewer cells wins, where each input that only nets of little slack can give counts as ten
    # cells, since its extra load slows a path that has no room.
    results = []
    for strategy in ("points", "repairs"):
        log(f"strategy: {strategy}")
        outcome = solve(rectifier, strategy, reference, library, args, log)
        if outcome is None:
            continue
        tight = [key for key, net in rectifier.inputs.items()
                 if slack and max(slack.get(n, 1e9) for n in rectifier.equivalents(net)) < args.least_slack]
        cost = len(rectifier.cells) + 10 * len(tight)
        log(f"strategy {strategy}: {len(rectifier.cells)} cells, {len(tight)} inputs on nets below "
            f"{args.least_slack} ps, cost {cost}")
        results.append((cost, strategy))
    if not results:
        sys.exit(1)
    cost, strategy = min(results)
    log(f"chosen: {strategy}")
    rewired, patched, points = solve(rectifier, strategy, reference, library, args, log)

    ports = write_patch(rectifier, args.patch)
    plan = {"moves": [], "rewired": [], "new_registers": [], "cells": len(rectifier.cells),
            "inputs": {ports[key]: rectifier.equivalents(net) for key, net in rectifier.inputs.items() if key in ports}}
    for root, target, subset in rectifier.moves:
        move = {"root": root, "to": rectifier.target_of(target, ports)}
        if subset is not None:
            move["loads"] = [list(load) for load in subset]
        plan["moves"].append(move)
    for key, entries in rewired.items():
        for cell, pin, net in entries:
            plan["rewired"].append({"endpoint": key, "cell": cell, "pin": pin, "to": rectifier.target_of(net, ports)})
    for key in rectifier.new_registers:
        instance = rectifier.m1.registers[key]
        master, pins = new.cells[instance]
        clock, gates = rectifier.m1.clock_of(instance)
        if gates:
            raise SystemExit(f"new register {key} is behind a clock gate, which no spare flop has")
        entry = {"key": key, "instance": instance, "master": master, "clock": clock, "pins": {}}
        for pin, net in pins.items():
            net = rectifier.m1.resolve(net)
            if pin == "CLK":
                continue
            if library[master]["pins"].get(pin) == "output":
                entry["pins"][pin] = {"port": ports[net]} if net in ports else None
            else:
                entry["pins"][pin] = rectifier.target_of(net, ports)
        plan["new_registers"].append(entry)
    with open(args.plan, "w") as text:
        json.dump(plan, text, indent=1)
    if args.patched:
        write_verilog(patched, args.patched)
    if args.proof:
        os.makedirs(args.proof, exist_ok=True)
        write_verilog(patched, os.path.join(args.proof, "patched.v"), drop=("scan_out",))
        write_verilog(new, os.path.join(args.proof, "new.v"), drop=("scan_out",))
    log(f"patch: {len(points)} points, {len(rectifier.repairs)} repairs in the base, {len(rectifier.new_registers)} "
        f"new registers, {sum(len(e) for e in rewired.values())} rewired loads, {len(rectifier.cells)} cells")


# Ports whose name starts with a prefix of drop become wires, so that an equivalence check can
# leave out the scan outputs.
def write_verilog(netlist, path, drop=()):
    bit = re.compile(r"^(\w+)\[(\d+)\]$")

    def name(text):
        if text in ("<0>", "<1>"):
            return "1'b" + text[1]
        match = bit.match(text)
        if match and match.group(1) in netlist.widths:
            return text
        return "\\" + text + " " if not re.match(r"^[A-Za-z_]\w*$", text) else text

    def base_of(port):
        match = bit.match(port)
        return match.group(1) if match and match.group(1) in netlist.widths else port

    def declaration(kind, base):
        if base in netlist.widths:
            msb, lsb = netlist.widths[base]
            return f"  {kind} [{msb}:{lsb}] {name(base)};"
        return f"  {kind} {name(base)};"

    kept = []
    for port in netlist.inputs + netlist.outputs:
        base = base_of(port)
        if base not in kept:
            kept.append(base)
    ports = [base for base in kept if not base.startswith(tuple(drop)) or not drop]
    inputs = list(dict.fromkeys(base_of(p) for p in netlist.inputs))
    outputs = list(dict.fromkeys(base_of(p) for p in netlist.outputs))
    lines = ["module cheddar_occ (" + ", ".join(name(p) for p in ports) + ");"]
    lines += [declaration("input", p) for p in inputs]
    for port in outputs:
        lines.append(declaration("wire" if drop and port.startswith(tuple(drop)) else "output", port))
    for base in netlist.widths:
        if base not in inputs and base not in outputs:
            lines.append(declaration("wire", base))
    declared = set(netlist.inputs) | set(netlist.outputs)
    for net in dict.fromkeys([n for _, pins in netlist.cells.values() for n in pins.values()]
                             + [n for pair in netlist.assigns for n in pair]):
        if net in declared or net.startswith("<") or base_of(net) != net:
            continue
        declared.add(net)
        lines.append(f"  wire {name(net)};")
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
