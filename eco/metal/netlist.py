import gzip
import json
import os
import random
import re

# LIBERTY
# Each cell keeps its pin directions, the function of every output, its flip-flop group and
# whether it gates a clock. Functions are the same at every corner, so one corner is read.
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)')
GROUP_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)')
FF_RE = re.compile(r'^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
ATTR_RE = re.compile(r'^\s*(direction|function|next_state|clocked_on|state_function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, cache=None):
    if cache and os.path.exists(cache):
        with open(cache) as text:
            return json.load(text)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            depth = 0
            cell = None
            stack = []
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell = {"pins": {}, "functions": {}, "ff": None, "icg": False}
                    cells[match.group(1)] = cell
                    stack = [("cell", depth)]
                elif cell is not None:
                    group = GROUP_RE.match(line)
                    ff = FF_RE.match(line)
                    if group:
                        stack.append((group.group(2), depth))
                    elif ff:
                        cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2)}
                        stack.append(("ff", depth))
                    else:
                        attr = ATTR_RE.match(line)
                        if attr:
                            key, value = attr.groups()
                            owner = stack[-1][0] if stack else None
                            if key == "direction" and owner not in ("cell", "ff", None):
                                cell["pins"][owner] = value.strip()
                            elif key == "function" and owner not in ("cell", "ff", None):
                                cell["functions"][owner] = value.strip()
                            elif key in ("next_state", "clocked_on") and owner == "ff":
                                cell["ff"][key] = value.strip()
                            elif key == "clock_gating_integrated_cell":
                                cell["icg"] = True
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][1]:
                    stack.pop()
                if cell is not None and depth <= 1 and not stack:
                    cell = None
    if cache:
        with open(cache, "w") as text:
            json.dump(cells, text)
    return cells


# BOOLEAN EXPRESSIONS
# Liberty functions become Python expressions over integers, one bit a pattern: ! and ' are
# complements, * & and juxtaposition are AND, + | are OR, ^ is XOR.
EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    tokens = [t for t in EXPR_TOKEN.findall(text) if any(t)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("", "", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, const, symbol = take()
        if symbol == "!":
            return f"(M^{primary()})"
        if symbol == "(":
            inner = or_term()
            take()
            value = inner
        elif const:
            value = "M" if const == "1" else "0"
        else:
            value = f"v[{name!r}]"
        while peek()[2] == "'":
            take()
            value = f"(M^{value})"
        return value

    def and_term():
        value = xor_term()
        while True:
            name, const, symbol = peek()
            if symbol in ("*", "&"):
                take()
                value = f"({value}&{xor_term()})"
            elif name or const or symbol in ("(", "!"):
                value = f"({value}&{xor_term()})"
            else:
                return value

    def xor_term():
        value = primary()
        while peek()[2] == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def or_term():
        value = and_term()
        while peek()[2] in ("+", "|"):
            take()
            value = f"({value}|{and_term()})"
        return value

    body = or_term()
    names = sorted(set(re.findall(r"v\['([^']+)'\]", body)))
    return eval(f"lambda v, M: {body}"), names


# VERILOG
# A flat structural netlist: ports, wires, assigns and cell instances. Bus connections are
# expanded to single bits, named like the netlist writes them (bus[3]); escaped names lose
# their backslash.
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, const, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif const:
            yield ("const", const)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def const_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"<{(number >> i) & 1}>" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name -> [master, {pin: net}]
        self.order = []
        self.assigns = []        # (net, net)
        self.widths = {}
        self.parse(list(tokens_of(open(path).read())))

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("eof", "")

        def expression():
            kind, value = take()
            if kind == "sym" and value == "{":
                bits = []
                while True:
                    bits += expression()
                    kind, value = take()
                    if value == "}":
                        return bits
            if kind == "const":
                return const_bits(value)
            if peek() == ("sym", "["):
                take()
                high = int(take()[1])
                if peek() == ("sym", ":"):
                    take()
                    low = int(take()[1])
                    take()
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)]
                take()
                return [f"{value}[{high}]"]
            return self.bits(value)

        while position < len(tokens):
            kind, value = take()
            if kind != "id":
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("sym", ";"):
                        pass
                continue
            if value in ("input", "output", "wire", "inout"):
                span = None
                if peek() == ("sym", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    span = (msb, lsb)
                while True:
                    kind, name = take()
                    if kind == "sym" and name == ";":
                        break
                    if kind != "id":
                        continue
                    if span:
                        self.widths[name] = span
                    if value == "input":
                        self.inputs += self.bits(name)
                    elif value == "output":
                        self.outputs += self.bits(name)
                continue
            if value == "assign":
                left = expression()
                take()
                right = expression()
                take()
                self.assigns += list(zip(left, right))
                continue
            master = value
            instance = take()[1]
            take()
            pins = {}
            while True:
                kind, symbol = take()
                if symbol == ")":
                    break
                if symbol != ".":
                    continue
                pin = take()[1]
                take()
                if peek() == ("sym", ")"):
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            take()
            self.cells[instance] = [master, pins]
            self.order.append(instance)


# REGISTER NAMES
# Synthesis appends the kind of register it inferred ($_DFFE_PP_ and the like); the layout keeps
# the name. A register is known by the name without that suffix.
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# SIMULATION
# Random patterns, one bit of a Python integer each. Variables are the input ports, the state of
# every register and the outputs of every macro, each seeded by its name so that two netlists
# draw the same patterns for the same name.
class Model:
    def __init__(self, netlist, library, width=131072, seed=1, constants=None, free=None):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = dict(constants or {})
        self.free = free           # register key -> fixed value, to hold some registers constant
        self.functions = {}
        self.rename = {}           # register key -> name whose patterns it draws
        self.prepare()

    # Some patterns lean to 0 or to 1, by one, two and three draws, so that conditions of many
    # terms are met often enough.
    def pattern(self, name):
        draw = random.Random(f"{self.seed}:{name}")
        part = self.width // 8
        bits = draw.getrandbits(2 * part)
        shift = 2 * part
        for draws in (2, 3, 4):
            low = draw.getrandbits(part)
            high = draw.getrandbits(part)
            for _ in range(draws - 1):
                low &= draw.getrandbits(part)
                high |= draw.getrandbits(part)
            bits |= (low << shift) | (high << (shift + part))
            shift += 2 * part
        return bits

    def kind(self, master):
        cell = self.library.get(master)
        if cell is None:
            return "unknown"
        if cell["icg"]:
            return "icg"
        if cell["ff"]:
            return "flop"
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if outputs and all(pin in cell["functions"] for pin in outputs):
            return "logic"
        if outputs:
            return "box"
        return "other"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["functions"][pin])
        return self.functions[key]

    def prepare(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name in netlist.order:
            master, pins = netlist.cells[name]
            cell = self.library.get(master, {"pins": {}})
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if self.kind(master) == "flop":
                self.registers[register_key(name)] = name
        for net in netlist.inputs:
            self.driver[net] = ("<port>", net)
        for net in netlist.outputs:
            self.loads.setdefault(net, []).append(("<port>", net))
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
            self.loads.setdefault(right, []).append(("<assign>", left))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def state_inverted(self, master):
        return self.library[master]["ff"]["state"].endswith("N")

    # Values of every net for one assignment of the variables.
    def run(self, held=None):
        held = held or {}
        mask = self.mask
        value = {}
        waiting = {}
        pending = {}
        ready = []
        alias_targets = {}
        for left, right in self.netlist.assigns:
            alias_targets.setdefault(right, []).append(left)
        for name in self.netlist.order:
            master, pins = self.netlist.cells[name]
            if self.kind(master) != "logic":
                continue
            cell = self.library[master]
            inputs = {net for pin, net in pins.items() if cell["pins"].get(pin) == "input"}
            pending[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)

        def publish(net, bits):
            if net in value:
                return
            value[net] = bits
            for cell in waiting.get(net, ()):
                pending[cell] -= 1
                if pending[cell] == 0:
                    ready.append(cell)
            for left in alias_targets.get(net, ()):
                publish(left, bits)

        publish("<0>", 0)
        publish("<1>", mask)
        for net in self.netlist.inputs:
            if net in self.constants:
                publish(net, mask if self.constants[net] else 0)
            else:
                publish(net, self.pattern(net))
        for name in self.netlist.order:
            master, pins = self.netlist.cells[name]
            kind = self.kind(master)
            if kind == "flop":
                key = register_key(name)
                data = held[key] if key in held else self.pattern("reg:" + self.rename.get(key, key))
                cell = self.library[master]
                state = (mask ^ data) if self.state_inverted(master) else data
                for pin, net in pins.items():
                    if cell["pins"].get(pin) == "output":
                        function, _ = self.function(master, pin)
                        publish(net, function({cell["ff"]["state"]: state, cell["ff"]["inverse"]: mask ^ state}, mask))
            elif kind == "box":
                cell = self.library[master]
                for pin, net in pins.items():
                    if cell["pins"].get(pin.split("[")[0]) == "output":
                        publish(net, self.pattern(f"box:{name}/{pin}"))
        for net in list(waiting):
            if net not in self.driver and net not in self.alias:
                publish(net, 0)
        self.eval_index = {}
        while ready:
            name = ready.pop()
            self.eval_index[name] = len(self.eval_index)
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            inputs = {pin: 0 for pin, direction in cell["pins"].items() if direction == "input"}
            inputs.update((pin, value[net]) for pin, net in pins.items() if cell["pins"].get(pin) == "input")
            for pin, net in pins.items():
                if cell["pins"].get(pin) == "output":
                    function, _ = self.function(master, pin)
                    publish(net, function(inputs, mask))
        self.unevaluated = [name for name, count in pending.items() if count > 0]
        return value

    # Clock of a register: the port that its clock pin reaches through buffers, inverters and
    # clock gates, and the enables of the gates on the way.
    def clock_of(self, name):
        master, pins = self.netlist.cells[name]
        net = self.resolve(pins.get("CLK"))
        gates = []
        for _ in range(200):
            source = self.driver.get(net)
            if source is None:
                return None, gates
            cell, pin = source
            if cell == "<port>":
                return net, gates
            master, pins = self.netlist.cells[cell]
            if self.library[master]["icg"]:
                gates.append(cell)
                net = self.resolve(pins["CLK"])
                continue
            inputs = [p for p in pins if self.library[master]["pins"].get(p) == "input"]
            if len(inputs) != 1:
                return None, gates
            net = self.resolve(pins[inputs[0]])
        return None, gates

    # Next data value of every register, with clock gates as enables.
    def next_states(self, value, keys=None):
        mask = self.mask
        result = {}
        for key, name in self.registers.items():
            if keys is not None and key not in keys:
                continue
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            function, names = compile_function(cell["ff"]["next_state"]) if (master, "<ff>") not in self.functions \
                else self.functions[(master, "<ff>")]
            self.functions[(master, "<ff>")] = (function, names)
            inputs = {pin: value.get(self.resolve(pins.get(pin)), 0) for pin in names}
            state = function(inputs, mask)
            data = (mask ^ state) if self.state_inverted(master) else state
            _, gates = self.clock_of(name)
            if gates:
                enable = mask
                for gate in gates:
                    gate_master, gate_pins = self.netlist.cells[gate]
                    on = value.get(self.resolve(gate_pins.get("ENA")), 0) | value.get(self.resolve(gate_pins.get("SE")), 0)
                    enable &= on
                current = self.pattern("reg:" + self.rename.get(key, key))
                data = (data & enable) | (current & (mask ^ enable))
            result[key] = data
        return result

    # Inputs of every macro, bit by bit.
    def macro_inputs(self, value):
        result = {}
        for name in self.netlist.order:
            master, pins = self.netlist.cells[name]
            if self.kind(master) != "box":
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0]) == "input" and pin != "clk":
                    result[f"{name}/{pin}"] = value.get(self.resolve(net), 0)
        return result


def library_paths(lib_dir, corner="SS"):
    paths = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(p for p in os.listdir(lib_dir)
                           if p.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2") and p.endswith(".lib.gz"))
            paths.append(os.path.join(lib_dir, found[0]))
        paths.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    paths.append(os.path.join(lib_dir, "fakeram_256x64.lib"))
    return paths
