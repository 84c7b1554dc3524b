#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.sequential = None
        self.gate = None
        self.box = False


GROUP = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')

CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function", "bus_type", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "data_in", "enable"}


def read_liberty(path, cells, boxes):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    types = {}
    stack = []
    cell = pin = state = kind = None
    attributes = {}
    for line in text.splitlines():
        header = GROUP.match(line)
        if header:
            group = header.group(1)
            arguments = [argument.strip().strip('"') for argument in header.group(2).split(",")]
            stack.append(group)
            if group == "type" and len(stack) == 2:
                kind = types.setdefault(arguments[0], {})
            elif group == "cell" and len(stack) == 2:
                cell = Cell(arguments[0])
                attributes = {}
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"kind": group, "name": arguments[0]}
            elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                state = {"kind": group, "variable": arguments[0], "complement": arguments[1]}
            line = line[header.end():]
        else:
            match = ATTRIBUTE.match(line)
            if match and stack:
                key, value = match.group(1), match.group(2)
                if kind is not None and len(stack) == 2 and stack[-1] == "type":
                    if key in ("bit_from", "bit_to"):
                        kind[key] = int(value)
                elif pin is not None and len(stack) == 3 and key in PIN_ATTRIBUTES:
                    pin[key] = value
                elif state is not None and len(stack) == 3 and key in STATE_ATTRIBUTES:
                    state[key] = value
                elif cell is not None and len(stack) == 2 and key in CELL_ATTRIBUTES:
                    attributes[key] = value
        for _ in range(line.count("{")):
            stack.append("")
        for _ in range(line.count("}")):
            group = stack.pop()
            depth = len(stack)
            if depth == 1 and group == "type":
                kind = None
            elif depth == 2 and group in ("pin", "bus") and pin is not None:
                finish_pin(cell, pin, types)
                pin = None
            elif depth == 2 and group in ("ff", "latch") and state is not None:
                cell.sequential = state
                state = None
            elif depth == 1 and group == "cell" and cell is not None:
                finish_cell(cell, attributes, cells, boxes)
                cell = None
    if stack:
        raise SystemExit(f"functional_patch: {path} ends inside a group")


def finish_pin(cell, pin, types):
    direction = pin.get("direction", "input")
    if pin["kind"] == "bus":
        kind = types.get(pin.get("bus_type"), {})
        cell.buses[pin["name"]] = (direction, kind.get("bit_from"), kind.get("bit_to"))
        return
    cell.pins[pin["name"]] = direction
    for key in ("function", "state_function"):
        if key in pin:
            cell.functions[pin["name"]] = pin[key]
    for role in ("enable", "test", "clock", "out"):
        if pin.get(f"clock_gate_{role}_pin") == "true":
            cell.gate = cell.gate or {}
            cell.gate.setdefault(role, []).append(pin["name"])


def finish_cell(cell, attributes, cells, boxes):
    if cell.name in cells:
        return
    if "clock_gating_integrated_cell" not in attributes:
        cell.gate = None
    cell.box = boxes or (not cell.functions and cell.sequential is None and cell.gate is None)
    cells[cell.name] = cell


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def compile_expression(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("symbol", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in (("symbol", "*"), ("symbol", "&")):
                take()
                terms.append(parse_unary())
            elif token[0] in ("name", "constant") or token in (("symbol", "!"), ("symbol", "(")):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == ("symbol", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("symbol", "("):
            node = parse_or()
            if take() != ("symbol", ")"):
                raise ValueError(f"unbalanced expression: {text}")
            return node
        raise ValueError(f"cannot read expression: {text}")

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read expression: {text}")
    return tree


def expression_names(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "name":
        names.add(tree[1])
    elif tree[0] == "not":
        expression_names(tree[1], names)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            expression_names(term, names)
    return names


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    terms = [evaluate(term, values, mask) for term in tree[1]]
    result = terms[0]
    for term in terms[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


# Cell models
# Every register holds the value of its data input, so that a register
# whose cell stores the complement (next_state "!D") and one that stores the
# true value read alike. Its compare points are that data value, the clock,
# and the conditions that set and clear the stored value.


class Model:
    def __init__(self, cell):
        self.cell = cell
        self.kind = "box" if cell.box else "comb"
        self.outputs = {}
        self.points = {}
        if cell.box:
            return
        if cell.gate:
            self.kind = "gate"
            enables = cell.gate.get("enable", []) + cell.gate.get("test", [])
            self.points["enable"] = ("or", [("name", pin) for pin in enables])
            self.points["clock"] = ("name", cell.gate["clock"][0])
            for pin, text in cell.functions.items():
                self.outputs[pin] = compile_expression(text)
            return
        if cell.sequential:
            state = cell.sequential
            self.kind = "register"
            data = compile_expression(state["next_state"] if state["kind"] == "ff" else state["data_in"])
            self.inverted = data_polarity(data) == 0
            self.state_names = (state["variable"], state["complement"])
            self.points["data"] = ("not", data) if self.inverted else data
            self.points["clock"] = compile_expression(
                state["clocked_on"] if state["kind"] == "ff" else state["enable"])
            clear = state.get("clear")
            preset = state.get("preset")
            set_by, clear_by = (clear, preset) if self.inverted else (preset, clear)
            if set_by:
                self.points["set"] = compile_expression(set_by)
            if clear_by:
                self.points["clear"] = compile_expression(clear_by)
        for pin, text in cell.functions.items():
            self.outputs[pin] = compile_expression(text)

    def inputs(self):
        return [pin for pin, direction in self.cell.pins.items() if direction == "input"]


def data_polarity(tree):
    names = expression_names(tree)
    values = {name: (1 if name == "D" else 0) for name in names}
    if "D" not in names:
        return 1
    return evaluate(tree, values, 1)


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, based, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif based:
            yield ("based", based)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def based_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    value = int(rest[1:].replace("_", ""), base)
    return [f"constant{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit -> direction
        self.port_order = []
        self.vectors = {}      # name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin: [bits]})
        self.assigns = []
        with open(path) as file:
            self.parse(list(tokenize(file.read())))

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token[1] != value:
                raise ValueError(f"{self.path}: expected {value!r}, found {token[1]!r}")

        def read_range():
            if tokens[position] == ("symbol", "["):
                take()
                msb = take()[1]
                expect(":")
                lsb = take()[1]
                expect("]")
                return (msb, lsb)
            return None

        def read_reference():
            token = take()
            if token[0] == "based":
                return based_bits(token[1])
            if token == ("symbol", "{"):
                bits = []
                while True:
                    bits += read_reference()
                    token = take()
                    if token[1] == "}":
                        return bits
                    if token[1] != ",":
                        raise ValueError(f"{self.path}: bad concatenation near {token[1]!r}")
            name = token[1]
            if tokens[position] == ("symbol", "["):
                take()
                first = take()[1]
                if tokens[position] == ("symbol", ":"):
                    take()
                    last = take()[1]
                    expect("]")
                    step = -1 if first >= last else 1
                    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                expect("]")
                return [f"{name}[{first}]"]
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        while take() != ("name", "module"):
            pass
        self.name = take()[1]
        while take() != ("symbol", ";"):
            pass
        while position < len(tokens):
            keyword = take()
            if keyword == ("name", "endmodule"):
                break
            if keyword[1] in ("input", "output", "inout", "wire"):
                bounds = read_range()
                names = []
                while True:
                    names.append(take()[1])
                    if take()[1] == ";":
                        break
                for name in names:
                    if bounds:
                        self.vectors[name] = bounds
                    if keyword[1] != "wire":
                        bits = [name] if not bounds else [
                            f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + (-1 if bounds[0] >= bounds[1] else 1),
                                                               -1 if bounds[0] >= bounds[1] else 1)]
                        for bit in bits:
                            self.ports[bit] = keyword[1]
                            self.port_order.append(bit)
                continue
            if keyword == ("name", "assign"):
                left = read_reference()
                expect("=")
                right = read_reference()
                expect(";")
                self.assigns += list(zip(left, right))
                continue
            master = keyword[1]
            name = take()[1]
            expect("(")
            pins = {}
            while tokens[position] != ("symbol", ")"):
                expect(".")
                pin = take()[1]
                expect("(")
                if tokens[position] == ("symbol", ")"):
                    bits = []
                else:
                    bits = read_reference()
                expect(")")
                pins[pin] = bits
                if tokens[position] == ("symbol", ","):
                    take()
            expect(")")
            expect(";")
            self.instances[name] = (master, pins)


# Signals of one netlist


class Design:
    def __init__(self, netlist, cells, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}       # bit -> ("port", name) | ("pin", instance, pin) | ("constant", value)
        self.loads = defaultdict(list)
        self.pin_bits = {}     # (instance, pin bit) -> net bit
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise SystemExit(f"functional_patch: {netlist.path}: no Liberty view of {master} ({name})")
            cell = cells[master]
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.pin_names(cell, pin, len(bits)), bits):
                    net = self.resolve_alias(net)
                    self.pin_bits[(name, pin_bit)] = net
                    if self.pin_direction(cell, pin) == "output":
                        if net in self.driver and not net.startswith("constant"):
                            raise SystemExit(f"functional_patch: {netlist.path}: {net} has two drivers")
                        self.driver[net] = ("pin", name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for bit, direction in netlist.ports.items():
            if direction == "output":
                self.loads[self.resolve_alias(bit)].append(("port", bit))

    def resolve_alias(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    @staticmethod
    def pin_direction(cell, pin):
        if pin in cell.pins:
            return cell.pins[pin]
        if pin in cell.buses:
            return cell.buses[pin][0]
        raise SystemExit(f"functional_patch: {cell.name} has no pin {pin}")

    @staticmethod
    def pin_names(cell, pin, width):
        if pin in cell.buses:
            _, first, last = cell.buses[pin]
            if first is None:
                first, last = width - 1, 0
            step = -1 if first >= last else 1
            names = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
            if len(names) != width:
                raise SystemExit(f"functional_patch: {cell.name}.{pin} has {len(names)} bits, connected to {width}")
            return names
        return [pin]

    def port_net(self, port):
        return self.resolve_alias(port)


# Simulation
# Each free variable (an input port, the value a register holds, a latch in
# a clock gate, an output of a memory or a partition) takes random words
# seeded by its name, so that both netlists draw the same values. Three
# words of different bias reach rarer terms than even bits alone.


class Stimulus:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def value(self, key):
        if key not in self.values:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            generator = random.Random(digest)
            part = self.width // 4
            even = generator.getrandbits(2 * part)
            low = generator.getrandbits(part) & generator.getrandbits(part) & generator.getrandbits(part)
            high = generator.getrandbits(part) | generator.getrandbits(part) | generator.getrandbits(part)
            self.values[key] = (even << (2 * part)) | (low << part) | high
        return self.values[key]


def free_key(design, driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    _, instance, pin = driver
    model = design.models[design.netlist.instances[instance][0]]
    if model.kind == "box":
        return f"box {instance}/{pin}"
    return None


def simulate(design, stimulus, values=None, nets=None):
    values = {} if values is None else values
    mask = stimulus.mask
    for start in (nets if nets is not None else list(design.driver) + list(design.loads)):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("constant"):
                values[net] = mask if net.endswith("1") else 0
                stack.pop()
                continue
            driver = design.driver.get(net)
            if driver is None:
                values[net] = stimulus.value(f"undriven {net}")
                stack.pop()
                continue
            key = free_key(design, driver)
            if key:
                values[net] = stimulus.value(key)
                stack.pop()
                continue
            _, instance, pin = driver
            master = design.netlist.instances[instance][0]
            model = design.models[master]
            needed = [design.pin_bits.get((instance, name)) for name in needs(model, pin)]
            pending = [other for other in needed if other is not None and other not in values]
            if pending:
                stack.extend(pending)
                continue
            values[net] = output_value(design, model, instance, pin, values, stimulus)
            stack.pop()
    return values


def needs(model, pin):
    names = expression_names(model.outputs[pin])
    if model.kind == "register":
        names -= set(model.state_names)
    elif model.kind == "gate":
        names -= {"IQ"}
    return sorted(names)


def output_value(design, model, instance, pin, values, stimulus):
    mask = stimulus.mask
    inputs = {}
    for name in needs(model, pin):
        net = design.pin_bits.get((instance, name))
        inputs[name] = values[net] if net is not None else stimulus.value(f"open {instance}/{name}")
    if model.kind == "register":
        held = stimulus.value(f"state {instance}")
        variable, complement = model.state_names
        stored = held ^ mask if model.inverted else held
        inputs[variable] = stored
        inputs[complement] = stored ^ mask
    elif model.kind == "gate":
        inputs["IQ"] = stimulus.value(f"state {instance}")
    return evaluate(model.outputs[pin], inputs, mask)


# Compare points


def compare_points(design):
    points = {}
    for port in design.netlist.port_order:
        if design.netlist.ports[port] == "output":
            points[f"port {port}"] = [("port", port)]
    for instance, (master, pins) in design.netlist.instances.items():
        model = design.models[master]
        if model.kind == "box":
            cell = model.cell
            for pin, bits in pins.items():
                if design.pin_direction(cell, pin) == "input":
                    for pin_bit in design.pin_names(cell, pin, len(bits)):
                        points[f"pin {instance}/{pin_bit}"] = [(instance, pin_bit)]
        elif model.kind in ("register", "gate"):
            for role, tree in model.points.items():
                points[f"{role} {instance}"] = [(instance, name) for name in sorted(expression_names(tree))]
    return points


def point_value(design, key, values, stimulus):
    kind, _, name = key.partition(" ")
    if kind == "port":
        return values[design.port_net(name)]
    if kind == "pin":
        instance, _, pin = name.partition("/")
        return values[design.pin_bits[(instance, pin)]]
    model = design.models[design.netlist.instances[name][0]]
    inputs = {}
    for pin in expression_names(model.points[kind]):
        net = design.pin_bits.get((name, pin))
        inputs[pin] = values[net] if net is not None else stimulus.value(f"open {name}/{pin}")
    return evaluate(model.points[kind], inputs, stimulus.mask)


# Support of a cone, up to a bound, for an exhaustive check


def support(design, net, bound):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("constant"):
            continue
        driver = design.driver.get(current)
        if driver is None:
            found.add(f"undriven {current}")
        else:
            key = free_key(design, driver)
            if key:
                found.add(key)
            else:
                _, instance, pin = driver
                model = design.models[design.netlist.instances[instance][0]]
                if model.kind == "register":
                    found.add(f"state {instance}")
                elif model.kind == "gate":
                    found.add(f"state {instance}")
                for name in needs(model, pin):
                    other = design.pin_bits.get((instance, name))
                    if other is not None:
                        stack.append(other)
        if len(found) > bound:
            return None
    return found


# Every assignment of a few named variables, the rest held at zero
class Exhaustive:
    def __init__(self, names):
        self.names = sorted(names)
        self.width = 1 << len(self.names)
        self.mask = (1 << self.width) - 1
        self.patterns = {}
        for index, name in enumerate(self.names):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            length = 2 * run
            while length < self.width:
                pattern |= pattern << length
                length *= 2
            self.patterns[name] = pattern & self.mask

    def value(self, key):
        return self.patterns.get(key, 0)


# Compare two signals whose random words agree
# Where both cones rest on the same few variables, every assignment is
# tried. Otherwise the answer is "unknown", and the equivalence check of the
# patched layout has the last word.
def same_function(old, old_net, new, new_net, bound):
    old_support = support(old, old_net, bound)
    new_support = support(new, new_net, bound)
    if old_support is None and new_support is None:
        return "unknown"
    if old_support != new_support:
        return "support"
    stimulus = Exhaustive(old_support)
    old_value = simulate(old, stimulus, {}, [old_net])[old_net]
    new_value = simulate(new, stimulus, {}, [new_net])[new_net]
    return "proved" if old_value == new_value else "differs"


# Layout netlist: which 1.0 cells survived into the routed database


def layout_instances(path):
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as file:
        for master, name in pattern.findall(file.read()):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            found[name.lstrip("\\")] = master
    return found


# Patch


class Patch:
    def __init__(self, old, new, old_values, new_values, layout, prefix, bound):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.layout = layout
        self.prefix = prefix
        self.bound = bound
        self.by_value = defaultdict(list)
        for net, value in old_values.items():
            if net in old.driver:
                self.by_value[value].append(net)
        self.mapped = {}
        self.new_cells = {}
        self.new_nets = {}
        self.connections = []
        self.reused = {}
        self.order = []

    def usable(self, old_net):
        driver = self.old.driver[old_net]
        if driver[0] == "port":
            return True
        if driver[0] != "pin":
            return False
        instance = driver[1]
        if self.layout is not None and instance not in self.layout:
            return False
        return True

    def reuse(self, new_net):
        value = self.new_values[new_net]
        candidates = sorted(net for net in self.by_value.get(value, []) if self.usable(net))
        for net in candidates:
            verdict = same_function(self.old, net, self.new, new_net, self.bound)
            if verdict in ("proved", "unknown"):
                return net, ("exhaustive" if verdict == "proved" else "simulation")
        return None

    def resolve(self, new_net):
        if new_net in self.mapped:
            return self.mapped[new_net]
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            found = self.reuse(net)
            if found:
                self.mapped[net] = ("old", found[0])
                self.reused[net] = found
                stack.pop()
                continue
            driver = self.new.driver.get(net)
            if driver is None or driver[0] != "pin":
                raise SystemExit(f"functional_patch: {net} of the new netlist has no counterpart and no cell to copy")
            instance = driver[1]
            master = self.new.netlist.instances[instance][0]
            model = self.new.models[master]
            if model.kind != "comb":
                if instance in self.old.netlist.instances:
                    raise SystemExit(f"functional_patch: {net}, an output of {instance}, has no counterpart in the old netlist")
                self.add_cell(instance)
                self.mapped[net] = ("new", self.net_name(net))
                stack.pop()
                continue
            inputs = [self.new.pin_bits.get((instance, pin)) for pin in model.inputs()]
            pending = [other for other in inputs if other is not None and other not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            self.add_cell(instance)
            for pin in model.inputs():
                other = self.new.pin_bits.get((instance, pin))
                if other is not None:
                    self.connections.append((self.new_cells[instance], pin, self.mapped[other], "data"))
            self.mapped[net] = ("new", self.net_name(net))
            stack.pop()
        return self.mapped[new_net]

    def add_cell(self, instance):
        if instance in self.new_cells:
            return
        master = self.new.netlist.instances[instance][0]
        model = self.new.models[master]
        if model.kind in ("register", "gate", "box"):
            name = instance
        else:
            name = self.prefix + instance.strip("_")
        self.new_cells[instance] = name
        self.order.append(instance)
        for pin, direction in model.cell.pins.items():
            if direction == "output":
                net = self.new.pin_bits.get((instance, pin))
                if net is not None:
                    self.connections.append((name, pin, ("new", self.net_name(net)), "output"))

    def net_name(self, new_net):
        if new_net not in self.new_nets:
            ports = [load[1] for load in self.new.loads.get(new_net, []) if load[0] == "port"]
            if ports and ports[0] not in self.old.netlist.ports:
                self.new_nets[new_net] = ports[0]
            else:
                self.new_nets[new_net] = f"{self.prefix}net_{len(self.new_nets) + 1}"
        return self.new_nets[new_net]


def point_nets(design, pins):
    nets = []
    for instance, pin in pins:
        nets.append(design.port_net(pin) if instance == "port" else design.pin_bits.get((instance, pin)))
    return nets


def build_patch(old, new, old_values, new_values, stimulus, layout, prefix, bound, log):
    old_points = compare_points(old)
    new_points = compare_points(new)
    common = [key for key in new_points if key in old_points]
    added = [key for key in new_points if key not in old_points]
    removed = [key for key in old_points if key not in new_points]

    # Compare every point in both netlists
    changed = []
    proofs = {"exhaustive": 0, "simulation": 0}
    for key in common:
        if point_value(old, key, old_values, stimulus) != point_value(new, key, new_values, stimulus):
            changed.append(key)
            continue
        verdicts = set()
        for old_net, new_net in zip(point_nets(old, old_points[key]), point_nets(new, new_points[key])):
            if old_net is None or new_net is None:
                verdicts.add("unknown")
            else:
                verdicts.add(same_function(old, old_net, new, new_net, bound))
        if "differs" in verdicts:
            changed.append(key)
        elif verdicts == {"proved"}:
            proofs["exhaustive"] += 1
        else:
            proofs["simulation"] += 1
    log(f"functional_patch: {len(common)} compare points in both netlists, {len(changed)} changed, "
        f"{len(added)} new, {len(removed)} gone")
    gone_ports = [key for key in removed if key.startswith("port ")]
    if gone_ports:
        raise SystemExit(f"functional_patch: the new netlist drops ports, which the patch cannot do: {gone_ports[:5]}")

    # Copy the new cones onto the old signals
    patch = Patch(old, new, old_values, new_values, layout, prefix, bound)
    reconnects = []
    for key in changed + added:
        for instance, pin in new_points[key]:
            if instance == "port":
                target = patch.resolve(new.port_net(pin))
                if pin not in old.netlist.ports:
                    reconnects.append(("port", pin, target, "data"))
                elif target != ("old", old.port_net(pin)):
                    raise SystemExit(f"functional_patch: output {pin} changed, which the patch cannot rewire")
                continue
            net = new.pin_bits.get((instance, pin))
            if net is None:
                continue
            model = new.models[new.netlist.instances[instance][0]]
            role = pin_role(model, pin)
            existing = instance in old.netlist.instances
            if not existing:
                patch.add_cell(instance)
            target = patch.resolve(net)
            if existing and target == ("old", old.pin_bits.get((instance, pin))):
                continue
            if role != "data" and not existing and target[0] == "old":
                instances = shared_pin_instances(old, target[1], pin)
                if instances:
                    target = ("nearest", pin, instances)
            reconnects.append((patch.new_cells.get(instance, instance), pin, target, role))

    # Cells of the old netlist that feed nothing once the patch is in
    moved = {(name, pin) for name, pin, _, _ in reconnects if name in old.netlist.instances}
    gone = sorted({instance for key in removed for instance, _ in old_points[key]
                   if instance != "port" and instance not in new.netlist.instances})
    roots = [old_net for old_net, _ in patch.reused.values()]
    for key, pins in old_points.items():
        for instance, pin in pins:
            if instance != "port" and instance not in gone and (instance, pin) not in moved:
                roots.append(old.pin_bits.get((instance, pin)))
            elif instance == "port":
                roots.append(old.port_net(pin))
    live = cone_cells(old, roots)
    dropped = [old.pin_bits.get(pair) for pair in moved]
    dropped += [old.pin_bits.get((instance, pin)) for instance in gone
                for pin in old.netlist.instances[instance][1] if (instance, pin) in old.pin_bits]
    dead = sorted(cone_cells(old, dropped) - live)
    for instance in gone + dead:
        outputs = [net for (name, _), net in old.pin_bits.items() if name == instance and old.driver.get(net, ("",))[0] == "pin"
                   and old.driver[net][1] == instance]
        for net in outputs:
            loads = [load for load in old.loads.get(net, [])
                     if load[0] not in gone and load[0] not in dead and load not in moved]
            if loads:
                raise SystemExit(f"functional_patch: removed {instance} still drives {loads[:3]}")
    return {
        "patch": patch, "changed": changed, "added": added, "removed": removed,
        "reconnects": reconnects, "dead": gone + dead, "common": common, "proofs": proofs,
    }


def cone_cells(design, nets):
    found = set()
    stack = [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        driver = design.driver.get(net)
        if driver is None or driver[0] != "pin" or driver[1] in found:
            continue
        instance = driver[1]
        model = design.models[design.netlist.instances[instance][0]]
        if model.kind != "comb":
            continue
        found.add(instance)
        for pin in model.inputs():
            other = design.pin_bits.get((instance, pin))
            if other is not None:
                stack.append(other)
    return found


def pin_role(model, pin):
    for role, tree in model.points.items():
        if pin in expression_names(tree):
            return role
    return "data"


def shared_pin_instances(old, old_net, pin):
    found = []
    for instance, pin_bit in old.loads.get(old_net, []):
        if instance == "port" or pin_bit != pin:
            continue
        model = old.models[old.netlist.instances[instance][0]]
        if model.kind in ("register", "gate"):
            found.append(instance)
    return sorted(found)


# Writers


def tcl_word(text):
    if re.fullmatch(r"[\w.\-]+", text):
        return text
    return "{" + text + "}"


def old_net_command(old, net):
    driver = old.driver[net]
    if driver[0] == "port":
        return f"[eco_port_net {tcl_word(driver[1])}]"
    return f"[eco_pin_net {tcl_word(driver[1])} {tcl_word(driver[2])}]"


def target_command(old, target):
    if target[0] == "old":
        return old_net_command(old, target[1])
    return f"[eco_net {tcl_word(target[1])}]"


def tcl_list(words):
    return "{" + " ".join(tcl_word(word) for word in words) + "}"


def write_tcl(path, result, old, new, arguments):
    patch = result["patch"]
    new_ports = [port for port in new.netlist.port_order if port not in old.netlist.ports]
    lines = ["# Functional patch of the top",
             f"# Generated by flow/eco/functional_patch.py from {arguments.old} and {arguments.new}.",
             "# The functional ECO stage sources it and defines the eco_* procedures.",
             "", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]

    # Each new port is listed with the old port declared next to it, which
    # it is placed beside.
    lines.append("# Add the new ports")
    lines.append("set eco_new_ports {}")
    for port in new_ports:
        order = new.netlist.port_order
        index = order.index(port)
        neighbours = [other for other in order[index - 1::-1] if other in old.netlist.ports] if index else []
        neighbours = neighbours or [other for other in order[index + 1:] if other in old.netlist.ports]
        lines.append(f"set net [odb::dbNet_create $block {tcl_word(port)}]")
        lines.append(f"set port [odb::dbBTerm_create $net {tcl_word(port)}]")
        lines.append(f"$port setIoType {new.netlist.ports[port].upper()}")
        lines.append("$port setSigType SIGNAL")
        lines.append(f"lappend eco_new_ports [list {tcl_word(port)} {tcl_word(neighbours[0])}]")
    lines.append("")

    lines.append("# Add the new cells")
    for instance in patch.order:
        lines.append(f"eco_add_cell {tcl_word(patch.new_cells[instance])} {new.netlist.instances[instance][0]}")
    lines.append(f"set eco_new_cells {tcl_list(patch.new_cells[i] for i in patch.order)}")
    lines.append("")

    lines.append("# Add the new nets")
    for net in sorted(set(patch.new_nets.values())):
        if net not in new_ports:
            lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines.append("")

    lines.append("# Connect the new cells")
    for name, pin, target, role in patch.connections:
        lines.append(f"eco_connect {tcl_word(name)} {pin} {target_command(old, target)}")
    lines.append("")

    # A clock, set or reset pin of a new register takes the net at the same
    # pin of one of these old registers, the nearest once it is placed.
    lines.append("# Connect the changed and new compare points")
    lines.append("set eco_shared_pins {}")
    for name, pin, target, role in result["reconnects"]:
        if name == "port":
            if target[0] == "old":
                lines.append(f"eco_connect_port {tcl_word(pin)} {target_command(old, target)}")
        elif target[0] == "nearest":
            lines.append(f"lappend eco_shared_pins [list {tcl_word(name)} {pin} {tcl_list(target[2])}]")
        else:
            lines.append(f"eco_connect {tcl_word(name)} {pin} {target_command(old, target)}")
    lines.append("")

    lines.append("# Remove the cells that feed nothing")
    for instance in result["dead"]:
        lines.append(f"eco_remove_cell {tcl_word(instance)}")
    lines.append(f"set eco_removed_cells {tcl_list(result['dead'])}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def describe_target(old, target):
    if target[0] == "old":
        driver = old.driver[target[1]]
        if driver[0] == "port":
            return f"1.0 port {driver[1]}"
        return f"1.0 net {target[1]} from {driver[1]}/{driver[2]}"
    if target[0] == "new":
        return f"new net {target[1]}"
    return f"net at {target[1]} of the nearest of {', '.join(target[2])}"


def write_list(path, result, old, new, arguments, proofs):
    patch = result["patch"]
    lines = [f"Functional patch from {arguments.old} to {arguments.new}",
             f"Generated by flow/eco/functional_patch.py, {arguments.width} random patterns a signal, seed {arguments.seed}.",
             "",
             f"compare points in both      {len(result['common'])}",
             f"  same by exhaustive check  {proofs['exhaustive']}",
             f"  same by simulation only   {proofs['simulation']}",
             f"  changed                   {len(result['changed'])}",
             f"compare points only in new  {len(result['added'])}",
             f"compare points only in old  {len(result['removed'])}",
             ""]
    for title, keys in (("Changed compare points", result["changed"]),
                        ("New compare points", result["added"]),
                        ("Gone compare points", result["removed"])):
        lines.append(f"{title}: {len(keys)}")
        lines += [f"  {key}" for key in keys]
        lines.append("")
    new_ports = [port for port in new.netlist.port_order if port not in old.netlist.ports]
    lines.append(f"New ports: {len(new_ports)}")
    lines += [f"  {port} {new.netlist.ports[port]}" for port in new_ports]
    lines.append("")
    lines.append(f"New cells: {len(patch.order)}")
    for instance in patch.order:
        lines.append(f"  {patch.new_cells[instance]}  {new.netlist.instances[instance][0]}  (new netlist {instance})")
    lines.append("")
    lines.append("Connections")
    for name, pin, target, role in patch.connections + result["reconnects"]:
        lines.append(f"  {name}/{pin} ({role}) <- {describe_target(old, target)}")
    lines.append("")
    lines.append(f"Reused 1.0 signals: {len(patch.reused)}")
    for new_net, (old_net, proof) in sorted(patch.reused.items()):
        lines.append(f"  {new_net} = {old_net} ({proof})")
    lines.append("")
    lines.append(f"Removed cells: {len(result['dead'])}")
    lines += [f"  {instance}  {old.netlist.instances[instance][0]}" for instance in result["dead"]]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Patch that turns one synthesized netlist into another by function")
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the new release")
    parser.add_argument("--layout", help="netlist written from the routed database, whose cells may be reused")
    parser.add_argument("--liberty", action="append", default=[], help="cell library")
    parser.add_argument("--macro-liberty", action="append", default=[], help="view of a memory or block")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=int, default=16, help="most variables of an exhaustive check")
    arguments = parser.parse_args()

    def log(text):
        print(text, flush=True)

    cells = {}
    for path in arguments.macro_liberty:
        read_liberty(path, cells, True)
    for path in arguments.liberty:
        read_liberty(path, cells, False)
    models = {name: Model(cell) for name, cell in cells.items()}
    log(f"functional_patch: {len(cells)} cells from {len(arguments.liberty) + len(arguments.macro_liberty)} libraries")

    old = Design(Netlist(arguments.old), cells, models)
    new = Design(Netlist(arguments.new), cells, models)
    log(f"functional_patch: old {len(old.netlist.instances)} cells, new {len(new.netlist.instances)} cells")
    layout = layout_instances(arguments.layout) if arguments.layout else None
    if layout is not None:
        log(f"functional_patch: layout {len(layout)} cells")

    stimulus = Stimulus(arguments.width, arguments.seed)
    old_values = simulate(old, stimulus)
    new_values = simulate(new, stimulus)
    log("functional_patch: both netlists simulated")

    result = build_patch(old, new, old_values, new_values, stimulus, layout, arguments.prefix, arguments.bound, log)
    proofs = result["proofs"]
    write_tcl(arguments.tcl, result, old, new, arguments)
    write_list(arguments.list, result, old, new, arguments, proofs)
    patch = result["patch"]
    log(f"functional_patch: {len(patch.order)} new cells, {len(patch.reused)} reused signals, "
        f"{len(result['dead'])} cells removed; compare points same by exhaustive check {proofs['exhaustive']}, "
        f"by simulation only {proofs['simulation']}")
    log(f"functional_patch: wrote {arguments.tcl} and {arguments.list}")


if __name__ == "__main__":
    main()
