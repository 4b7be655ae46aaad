"""Stuck-at faults of the sample-gap monitor that one full-scan capture detects.

Undetectable faults on scan-path pins are marked in the CSV, since the chain shift test covers them.
"""
import argparse
import csv
import fnmatch
import itertools
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import scan_chains  # noqa: E402

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD = re.compile(r"sg13g2_IOPad\w*")
MACRO = re.compile(r"RM_IHPSG13_\w+")
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class Failure(Exception):
    """A run that cannot give a settled count."""


# LIBERTY
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    """Cells of a Liberty file as {name: group}, a group being (attributes, [(kind, args, group)])."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                end = position + 2
                while end < len(tokens) and tokens[end] != ";" and tokens[end] != "}" and end < position + 64:
                    end += 1
                value = " ".join(t.strip('"') for t in tokens[position + 2:end])
                attributes[name] = value
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            elif following == "(":
                end = tokens.index(")", position)
                args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append((name, args, group()))
                    if position >= len(tokens) or tokens[position] != "}":
                        raise Failure(f"{path}: group {name} ({', '.join(args)}) is not closed")
                    position += 1
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Failure(f"{path}: cannot read Liberty near token {position}: {' '.join(tokens[position:position + 6])}")
        return attributes, children

    _, top = group()
    if position != len(tokens) or not top or top[0][0] != "library":
        raise Failure(f"{path}: not a Liberty library")
    return {args[0]: body for kind, args, body in top[0][2][1] if kind == "cell"}


# BOOLEAN FUNCTIONS
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)."""
    tokens = []
    rest = text.strip()
    while rest:
        match = EXPR_TOKEN.match(rest)
        if not match:
            raise Failure(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        rest = rest[match.end():].strip()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise Failure(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot read function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var" and tree[1] not in found:
        found.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


class Ternary:
    """A Boolean function of named inputs, evaluated exactly in three values from its prime implicants.

    A signal is a pair of bit arrays (ones, zeros): the patterns where it is definitely 1 and definitely 0."""

    def __init__(self, inputs, table):
        self.inputs = list(inputs)
        count = len(self.inputs)
        if count > 10:
            raise Failure(f"function of {count} inputs is too wide")
        self.ones = self.primes(table, 1, count)
        self.zeros = self.primes(table, 0, count)

    @staticmethod
    def primes(table, value, count):
        """Prime implicants of the patterns where the table equals value, as tuples of (input, polarity)."""
        implicants = []
        for cube in itertools.product((0, 1, None), repeat=count):
            fixed = [(i, v) for i, v in enumerate(cube) if v is not None]
            free = [i for i, v in enumerate(cube) if v is None]
            ok = True
            for fill in itertools.product((0, 1), repeat=len(free)):
                index = 0
                for i, v in fixed:
                    index |= v << i
                for i, v in zip(free, fill):
                    index |= v << i
                if table[index] != value:
                    ok = False
                    break
            if ok:
                implicants.append(frozenset(fixed))
        return [tuple(sorted(c)) for c in implicants if not any(other < c for other in implicants)]

    @classmethod
    def of(cls, tree, inputs=None):
        inputs = variables(tree) if inputs is None else inputs
        table = []
        for index in range(1 << len(inputs)):
            table.append(evaluate(tree, {name: (index >> i) & 1 for i, name in enumerate(inputs)}))
        return cls(inputs, table)

    def __call__(self, signals, zero):
        return self.side(self.ones, signals, zero), self.side(self.zeros, signals, zero)

    @staticmethod
    def side(cubes, signals, zero):
        result = zero.copy()
        for cube in cubes:
            term = ~zero
            for index, polarity in cube:
                term = term & signals[index][0 if polarity else 1]
            result |= term
        return result

    def scalar(self, values):
        """Value for inputs in 0, 1 or None (X)."""
        for cubes, value in ((self.ones, 1), (self.zeros, 0)):
            for cube in cubes:
                if all(values[i] == v for i, v in cube):
                    return value
        return None


# NETLIST
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)\s*(?:,|$)", re.S)
NET_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bB][01]+|[{},])")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Instances {name: (master, {pin: [nets]})}, vectors {name: bits}, ports {name: direction}, aliases."""
    if not os.path.isfile(path):
        raise Failure(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    instances, vectors, ports, aliases = {}, {}, {}, []
    modules = 0
    for statement in text.split(";"):
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        if body.startswith("module "):
            modules += 1
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                if msb is not None:
                    step = 1 if int(lsb) >= int(msb) else -1
                    vectors[name] = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                if kind != "wire":
                    ports[name] = kind
            continue
        if body.startswith("assign "):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", body, re.S)
            if not match:
                raise Failure(f"{path}: cannot read {body[:80]!r}")
            aliases.append((match.group(1), match.group(2)))
            continue
        match = STATEMENT.match(body)
        if not match:
            raise Failure(f"{path}: cannot read statement {body[:80]!r}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        consumed = 0
        for pin in PIN.finditer(connections):
            if connections[consumed:pin.start()].strip():
                break
            pins[pin.group(1)] = pin.group(2)
            consumed = pin.end()
        if connections[consumed:].strip():
            raise Failure(f"{path}: cannot read the pins of {name}: {connections[consumed:consumed + 60]!r}")
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist has one")

    def expand(expression):
        nets = []
        rest = expression.strip()
        while rest:
            match = NET_TOKEN.match(rest)
            if not match:
                raise Failure(f"{path}: cannot read connection {expression[:80]!r}")
            token = match.group(1)
            rest = rest[match.end():].strip()
            if token in "{},":
                continue
            constant = re.fullmatch(r"(\d*)'[bB]([01]+)", token)
            if constant:
                bits = constant.group(2)
                width = int(constant.group(1) or len(bits))
                nets += [f"1'b{b}" for b in bits.rjust(width, "0")[-width:]]
            else:
                token = plain(token)
                nets += vectors.get(token, [token])
        return nets

    for name, (master, pins) in instances.items():
        for pin in list(pins):
            pins[pin] = expand(pins[pin])
    aliases = [(expand(left), expand(right)) for left, right in aliases]
    for left, right in aliases:
        if len(left) != len(right):
            raise Failure(f"{path}: assignment of {len(right)} bits to {len(left)}")
    return instances, ports, vectors, [pair for left, right in aliases for pair in zip(left, right)]


# MODEL
class Model:
    """The netlist as three-valued gates over numbered nets.

    A gate is (output net, function, input nets, instance, input pins). Flops' states are nets of their own
    (instance/IQ, instance/IQN) and an observed point is a gate whose output is a net instance/obs."""

    def __init__(self, instances, ports, vectors, aliases, cells, constraints):
        self.instances = instances
        self.names = []
        self.index = {}
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = self.canonical(right)
        self.gates = []
        self.driver = {}
        self.sources = {}            # net: 'free', 'x', 0 or 1
        self.source_owner = {}
        self.sinks = {}              # instance: gate of its observed point
        self.pin_net = {}            # (instance, pin): net
        self.outputs = defaultdict(list)  # instance: output pins
        self.clock_pins = defaultdict(list)
        self.kinds = {}
        self.cells = cells
        self.functions = {}
        self.scan_flops = set()
        for net in ("1'b0", "1'b1"):
            self.sources[self.net(net)] = int(net[-1])

        port_bits = {}
        for port, direction in ports.items():
            for bit in vectors.get(port, [port]):
                port_bits[bit] = (port, direction)
        self.pad_inputs = {}
        for name, (master, pins) in instances.items():
            self.kinds[name] = self.kind(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    self.pin_net[(name, key)] = self.net(net)
            if self.kinds[name] == "pad" and "p2c" in pins:
                pad_nets = pins.get("pad", [])
                port = port_bits.get(plain(pad_nets[0]), (None,))[0] if pad_nets else None
                self.pad_inputs[name] = port
        self.constraints = constraints
        for port, value in constraints.items():
            if port not in ports:
                raise Failure(f"no port {port} for the capture constraint {port}={value}")

    def canonical(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def net(self, name):
        name = self.canonical(name)
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def kind(self, master):
        if PAD.fullmatch(master):
            return "pad"
        if MACRO.fullmatch(master):
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            raise Failure(f"unknown cell {master}: neither in the Liberty nor a pad or SRAM macro")
        attributes, children = cell
        groups = [kind for kind, _, _ in children]
        if "clock_gating_integrated_cell" in attributes:
            return "clock_gate"
        if "ff" in groups:
            return "flop"
        if "latch" in groups or "statetable" in groups:
            return "latch"
        outputs = [args[0] for kind, args, body in children if kind == "pin" and body[0].get("direction") == "output"]
        return "logic" if outputs else "passive"

    def liberty_pins(self, master):
        attributes, children = self.cells[master]
        return {args[0]: body[0] for kind, args, body in children if kind == "pin"}

    def add_gate(self, output, function, inputs, instance, pins):
        if output in self.driver:
            other = self.gates[self.driver[output]][3]
            raise Failure(f"net {self.names[output]} driven by {other} and {instance}")
        if output in self.sources:
            raise Failure(f"net {self.names[output]} driven by {instance} and a source")
        self.driver[output] = len(self.gates)
        self.gates.append((output, function, inputs, instance, pins))

    def set_source(self, net, value, instance):
        if net in self.driver or net in self.sources:
            raise Failure(f"net {self.names[net]} has two drivers ({instance})")
        self.sources[net] = value
        self.source_owner[net] = instance

    def function(self, key, tree, inputs=None):
        if key not in self.functions:
            self.functions[key] = Ternary.of(tree, inputs)
        return self.functions[key]

    def build(self, scan_flops):
        self.scan_flops = scan_flops
        pending_sinks = []
        for name, (master, pins) in self.instances.items():
            kind = self.kinds[name]
            if kind == "pad":
                self.build_pad(name, master, pins)
            elif kind == "macro":
                for pin, nets in pins.items():
                    if pin.startswith("A_DOUT"):
                        for bit in range(len(nets)):
                            key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                            self.set_source(self.pin_net[(name, key)], "x", name)
                            self.outputs[name].append(key)
            elif kind in ("logic", "flop", "latch", "clock_gate", "passive"):
                lib_pins = self.liberty_pins(master)
                for pin, nets in pins.items():
                    if pin not in lib_pins:
                        raise Failure(f"{name}: pin {pin} is not a pin of {master}")
                    if len(nets) != 1:
                        raise Failure(f"{name}: pin {pin} takes {len(nets)} nets")
                for pin, attributes in lib_pins.items():
                    if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                        self.clock_pins[name].append(pin)
                if kind == "logic":
                    self.build_logic(name, master, lib_pins)
                elif kind == "flop":
                    pending_sinks.append(self.build_flop(name, master, lib_pins))
                elif kind in ("latch", "clock_gate"):
                    for pin, attributes in lib_pins.items():
                        if attributes.get("direction") == "output" and (name, pin) in self.pin_net:
                            self.set_source(self.pin_net[(name, pin)], "x", name)
                            self.outputs[name].append(pin)
        for sink in pending_sinks:
            if sink:
                self.build_flop_sink(*sink)

    def build_pad(self, name, master, pins):
        unknown = set(pins) - {"pad", "c2p", "c2p_en", "p2c"}
        if unknown:
            raise Failure(f"{name}: unknown pad pins {sorted(unknown)} of {master}")
        if "p2c" in pins:
            port = self.pad_inputs.get(name)
            value = self.constraints.get(port, "free")
            self.set_source(self.pin_net[(name, "p2c")], value, name)
            self.outputs[name].append("p2c")
        if "c2p" in pins:
            if "c2p_en" in pins:
                function = self.function("pad_tri", parse_function("c2p"), ["c2p"])
                condition = self.function("pad_en", parse_function("c2p_en"), ["c2p_en"])
                self.sinks[name] = self.add_sink(name, (function, condition, None), ["c2p", "c2p_en"])
            else:
                function = self.function("pad_out", parse_function("c2p"), ["c2p"])
                self.sinks[name] = self.add_sink(name, (function, None, None), ["c2p"])

    def add_sink(self, name, functions, pins, extra=()):
        inputs = [self.pin_net[(name, pin)] for pin in pins] + [net for net, _ in extra]
        labels = list(pins) + [label for _, label in extra]
        output = self.net(f"{name}/obs")
        self.add_gate(output, ("sink",) + functions, inputs, name, labels)
        return self.driver[output]

    def build_logic(self, name, master, lib_pins):
        for pin, attributes in lib_pins.items():
            if attributes.get("direction") != "output":
                continue
            if "three_state" in attributes:
                raise Failure(f"{master}: tri-state output {pin} is not modelled")
            if "function" not in attributes:
                raise Failure(f"{master}: output {pin} has no function")
            if (name, pin) not in self.pin_net:
                continue
            tree = parse_function(attributes["function"])
            inputs = variables(tree)
            for variable in inputs:
                if lib_pins.get(variable, {}).get("direction") != "input":
                    raise Failure(f"{master}: function of {pin} uses {variable}, not an input")
                if (name, variable) not in self.pin_net:
                    raise Failure(f"{name}: input {variable} of {master} is not connected")
            function = self.function((master, pin), tree, inputs)
            self.add_gate(self.pin_net[(name, pin)], function, [self.pin_net[(name, v)] for v in inputs],
                          name, inputs)
            self.outputs[name].append(pin)

    def build_flop(self, name, master, lib_pins):
        _, children = self.cells[master]
        ff = [(args, body) for kind, args, body in children if kind == "ff"][0]
        state, inverse = ff[0][0], ff[0][1]
        scanned = name in self.scan_flops
        state_net = self.net(f"{name}/{state}")
        self.set_source(state_net, "free" if scanned else "x", name)
        inverse_net = self.net(f"{name}/{inverse}")
        self.add_gate(inverse_net, self.function("not", parse_function("!S"), ["S"]), [state_net], name, [state])
        for pin, attributes in lib_pins.items():
            if attributes.get("direction") != "output" or (name, pin) not in self.pin_net:
                continue
            tree = parse_function(attributes.get("function", ""))
            if tree == ("var", state):
                source = state_net
            elif tree == ("var", inverse):
                source = inverse_net
            else:
                raise Failure(f"{master}: output {pin} is {attributes.get('function')!r}, not the flop's state")
            self.add_gate(self.pin_net[(name, pin)], self.function("buf", parse_function("S"), ["S"]),
                          [source], name, [state])
            self.outputs[name].append(pin)
        if not scanned:
            return None
        attributes = ff[1][0]
        if "next_state" not in attributes or "clocked_on" not in attributes:
            raise Failure(f"{master}: flop without next_state or clocked_on")
        captured = parse_function(attributes["next_state"])
        if "preset" in attributes:
            captured = ("or", parse_function(attributes["preset"]), captured)
        if "clear" in attributes:
            captured = ("and", ("not", parse_function(attributes["clear"])), captured)
        pins = variables(captured)
        for pin in pins:
            if (name, pin) not in self.pin_net:
                raise Failure(f"{name}: input {pin} of {master} is not connected")
        clock = variables(parse_function(attributes["clocked_on"]))
        return name, master, captured, pins, clock

    def build_flop_sink(self, name, master, captured, pins, clock):
        """A scan flop's captured state, observed when every clock gate on its clock path is open."""
        enables = []
        problem = None
        try:
            for pin in clock:
                enables += self.clock_enables(name, self.pin_net[(name, pin)])
        except Failure as error:
            enables, problem = [], str(error)
        function = self.function((master, "captured"), captured, pins)
        condition = None
        extra = []
        if enables:
            terms = []
            for number, (gate_nets, _) in enumerate(enables):
                term = None
                for k, net in enumerate(gate_nets):
                    label = f"en{number}_{k}"
                    extra.append((net, label))
                    term = ("var", label) if term is None else ("or", term, ("var", label))
                terms.append(term)
            tree = terms[0]
            for term in terms[1:]:
                tree = ("and", tree, term)
            condition = Ternary.of(tree, [label for _, label in extra])
        self.sinks[name] = self.add_sink(name, (function, condition, problem), pins, extra)

    def clock_enables(self, name, net):
        """Clock gates between a flop's clock pin and a clock pad, as [(enable nets, gate instance)]."""
        enables = []
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"{name}: clock path loops at {self.names[net]}")
            seen.add(net)
            if net in self.sources:
                owner = self.owner_of_source(net)
                if owner and self.kinds.get(owner) == "pad":
                    return enables
                if owner and self.kinds.get(owner) == "clock_gate":
                    master = self.instances[owner][0]
                    lib_pins = self.liberty_pins(master)
                    attributes = self.cells[master][0]
                    enable_pins = [p for p, a in lib_pins.items() if a.get("clock_gate_enable_pin") == "true"]
                    if "precontrol" in attributes["clock_gating_integrated_cell"] or \
                            "postcontrol" in attributes["clock_gating_integrated_cell"]:
                        enable_pins += [p for p, a in lib_pins.items() if a.get("clock_gate_test_pin") == "true"]
                    clock_pin = [p for p, a in lib_pins.items() if a.get("clock_gate_clock_pin") == "true"]
                    enables.append(([self.pin_net[(owner, p)] for p in enable_pins], owner))
                    net = self.pin_net[(owner, clock_pin[0])]
                    continue
                raise Failure(f"{name}: clock comes from {self.names[net]}, not a pad or a clock gate")
            if net not in self.driver:
                raise Failure(f"{name}: clock net {self.names[net]} has no driver")
            output, function, inputs, instance, pins = self.gates[self.driver[net]]
            live = self.live_inputs(function, inputs)
            if len(live) != 1:
                raise Failure(f"{name}: clock passes {instance} with {len(live)} inputs left open in capture")
            net = live[0]

    def owner_of_source(self, net):
        return self.source_owner.get(net)

    def live_inputs(self, function, inputs):
        """Inputs that the gate's output still depends on with the capture constants applied."""
        values = [self.constant(net) for net in inputs]
        live = []
        for i, net in enumerate(inputs):
            if values[i] is not None:
                continue
            others = [k for k in range(len(inputs)) if k != i and values[k] is None]
            for fill in itertools.product((0, 1), repeat=len(others)):
                trial = list(values)
                for k, v in zip(others, fill):
                    trial[k] = v
                trial[i] = 0
                low = function.scalar(trial)
                trial[i] = 1
                if low != function.scalar(trial):
                    live.append(net)
                    break
        return live

    def constant(self, net):
        """Value of a net in capture with every free input unknown: 0, 1 or None."""
        memo = self.__dict__.setdefault("_constants", {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in self.sources:
                value = self.sources[top]
                memo[top] = value if value in (0, 1) else None
                stack.pop()
                continue
            if top not in self.driver:
                memo[top] = None
                stack.pop()
                continue
            _, function, inputs, _, _ = self.gates[self.driver[top]]
            missing = [i for i in inputs if i not in memo]
            if missing:
                stack += missing
                continue
            memo[top] = function.scalar([memo[i] for i in inputs]) if isinstance(function, Ternary) else None
            stack.pop()
        return memo[net]


def scan_pins(cells, master):
    """The scan input and scan enable of a scan flop, from its Liberty test_cell."""
    pins = {}
    for kind, args, body in cells.get(master, ({}, []))[1]:
        if kind == "test_cell":
            for inner_kind, inner_args, inner_body in body[1]:
                if inner_kind == "pin" and inner_body[0].get("signal_type") in ("test_scan_in", "test_scan_enable"):
                    pins[inner_args[0]] = inner_body[0]["signal_type"]
    return pins


def scan_path_cells(model, scan_flops):
    """Buffers and inverters between a chain's cells and the scan inputs they feed."""
    cells = set()
    for flop in scan_flops:
        net = model.pin_net.get((flop, "SCD"))
        while net in model.driver:
            instance = model.gates[model.driver[net]][3]
            master = model.instances[instance][0]
            if not (scan_chains.BUFFER.fullmatch(master) or scan_chains.INVERTER.fullmatch(master)):
                break
            cells.add(instance)
            net = model.gates[model.driver[net]][2][0]
    return cells


# SCAN CHAINS
class Chains(scan_chains.Netlist):
    """The project's chain tracer over instances read here."""

    def __init__(self, instances):
        self.instances = {name: (master, {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
                          for name, (master, pins) in instances.items()}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if scan_chains.is_input(master, pin):
                    self.loads[net].append((name, master, pin))


def chained_flops(instances):
    chains = Chains(instances)
    flops = set()
    for chain in range(scan_chains.CHAINS):
        members, _, _, error = chains.trace(chain)
        if error:
            raise Failure(f"scan chain {chain} is broken at {error}")
        flops.update(members)
        print(f"monitor_faults: chain {chain} has {len(members)} flops")
    return flops


# MONITOR
def monitor_cells(model, flops):
    """The flops, the logic cells in the fan-in of their D pins and in the fan-out of their Q pins."""
    cells = set(flops)
    stop = ("flop", "latch", "clock_gate", "macro", "pad")
    loads = defaultdict(list)
    for (name, pin), net in model.pin_net.items():
        if pin not in model.outputs.get(name, []):
            loads[net].append(name)
    # fan-in of D
    pending = []
    for flop in flops:
        if (flop, "D") not in model.pin_net:
            raise Failure(f"monitor flop {flop} has no D pin")
        pending.append(model.pin_net[(flop, "D")])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        owner = None
        if net in model.driver:
            owner = model.gates[model.driver[net]][3]
        elif net in model.sources:
            owner = model.owner_of_source(net)
        if owner is None or model.kinds.get(owner) in stop:
            continue
        cells.add(owner)
        master, pins = model.instances[owner]
        pending += [model.pin_net[(owner, pin)] for pin in pins if pin not in model.outputs[owner]]
    # fan-out of Q
    pending = [model.pin_net[(flop, pin)] for flop in flops for pin in model.outputs[flop]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner in loads[net]:
            if model.kinds[owner] in stop:
                continue
            cells.add(owner)
            pending += [model.pin_net[(owner, pin)] for pin in model.outputs[owner]]
    return cells


def fault_list(model, cells):
    faults, clocks = [], []
    for name in sorted(cells):
        master, pins = model.instances[name]
        for pin in sorted(pins):
            if (name, pin) not in model.pin_net:
                continue
            if pin in model.clock_pins.get(name, []):
                clocks.append((name, master, pin))
                continue
            for value in (0, 1):
                faults.append((name, master, pin, value))
    return faults, clocks


# SIMULATION
class Simulator:
    def __init__(self, model):
        self.model = model
        self.loads = defaultdict(list)
        for number, (output, function, inputs, instance, pins) in enumerate(model.gates):
            for position, net in enumerate(inputs):
                self.loads[net].append((number, position))

    def site(self, fault):
        """A fault as ('stem', net) or ('branch', gate, position), or None where no gate reads it."""
        name, master, pin, value = fault
        model = self.model
        net = model.pin_net[(name, pin)]
        if pin in model.outputs.get(name, []):
            return ("stem", net)
        branches = [(g, p) for g, p in self.loads[net]
                    if model.gates[g][3] == name and model.gates[g][4][p] == pin]
        return ("branch", branches) if branches else None

    def forward(self, site):
        """Gates whose output the fault can change, and the observed points among them."""
        gates, sinks = set(), set()
        if site[0] == "stem":
            pending = [g for g, _ in self.loads[site[1]]]
        else:
            pending = [g for g, _ in site[1]]
        while pending:
            g = pending.pop()
            if g in gates:
                continue
            gates.add(g)
            output, function, _, _, _ = self.model.gates[g]
            if isinstance(function, tuple):
                sinks.add(g)
                continue
            pending += [h for h, _ in self.loads[output]]
        return gates, sinks

    def backward(self, gates):
        """All gates in the fan-in of the given gates, and the source nets reached."""
        cone, sources = set(), set()
        pending = list(gates)
        while pending:
            g = pending.pop()
            if g in cone:
                continue
            cone.add(g)
            for net in self.model.gates[g][2]:
                if net in self.model.driver:
                    pending.append(self.model.driver[net])
                else:
                    sources.add(net)
        return cone, sources

    def order(self, gates):
        """Gates in evaluation order."""
        level = {}
        for g in gates:
            stack = [g]
            while stack:
                top = stack[-1]
                if top in level:
                    stack.pop()
                    continue
                inputs = [self.model.driver[n] for n in self.model.gates[top][2]
                          if n in self.model.driver and self.model.driver[n] in gates]
                missing = [h for h in inputs if h not in level]
                if missing:
                    if len(stack) > len(gates) + 1:
                        raise Failure(f"combinational loop through {self.model.gates[top][3]}")
                    stack += missing
                    continue
                level[top] = 1 + max((level[h] for h in inputs), default=0)
                stack.pop()
        return sorted(gates, key=lambda g: level[g])

    @staticmethod
    def evaluate(function, signals, zero):
        if isinstance(function, Ternary):
            return function(signals, zero)
        _, value, condition, _ = function
        count = len(value.inputs)
        ones, zeros = value(signals[:count], zero)
        if condition is not None:
            enable = condition(signals[count:], zero)[0]
            ones, zeros = ones & enable, zeros & enable
        return ones, zeros

    def run(self, order, values, zero, fault=None):
        """Evaluate gates in order into values {net: (ones, zeros)}; a fault overrides its site."""
        model = self.model
        stem = branch = None
        forced = None
        if fault is not None:
            site, stuck = fault
            forced = (~zero, zero) if stuck else (zero, ~zero)
            if site[0] == "stem":
                stem = site[1]
                values[stem] = forced
            else:
                branch = defaultdict(set)
                for g, p in site[1]:
                    branch[g].add(p)
        for g in order:
            output, function, inputs, _, _ = model.gates[g]
            if output == stem:
                continue
            signals = [values[n] for n in inputs]
            if branch and g in branch:
                signals = [forced if p in branch[g] else s for p, s in enumerate(signals)]
            values[output] = self.evaluate(function, signals, zero)
        return values

    def source_values(self, sources, zero, free):
        """Values of source nets: free ones from free(net), the others fixed."""
        values = {}
        for net in sources:
            kind = self.model.sources.get(net, "x")
            if kind == "free":
                bits = free(net)
                values[net] = (bits, ~bits)
            elif kind == 1:
                values[net] = (~zero, zero)
            elif kind == 0:
                values[net] = (zero, ~zero)
            else:
                values[net] = (zero, zero)
        return values


def counting_bits(bit, width):
    """Input bit of the patterns 0 .. 64 * width - 1, pattern i in bit i % 64 of word i // 64."""
    if bit < 6:
        word = sum(((i >> bit) & 1) << i for i in range(64))
        return np.full(width, word, dtype=np.uint64)
    words = np.arange(width, dtype=np.int64)
    return np.where((words >> (bit - 6)) & 1, ONES, np.uint64(0)).astype(np.uint64)


def detected(good, bad, mask):
    return ((good[0] & bad[1]) | (good[1] & bad[0])) & mask


def classify(model, faults, words, seed, limit, log):
    simulator = Simulator(model)
    results = {}
    sites = {}
    cones = {}
    for fault in faults:
        site = simulator.site(fault)
        if site is None:
            owner = "a flop on no scan chain" if model.kinds[fault[0]] == "flop" else "nothing evaluated"
            results[fault] = ("undetectable", f"input of {owner}")
            continue
        gates, sinks = simulator.forward(site)
        for g in sinks:
            problem = model.gates[g][1][3]
            if problem:
                raise Failure(f"{fault[0]}/{fault[2]} reaches a flop whose capture is unclear: {problem}")
        if not sinks:
            results[fault] = ("undetectable", "reaches no observed point")
            continue
        sites[fault] = site
        cones[fault] = (gates, sinks)
    # RANDOM PATTERNS
    all_sinks = set().union(*(s for _, s in cones.values())) if cones else set()
    all_forward = set().union(*(g for g, _ in cones.values())) if cones else set()
    cone, sources = simulator.backward(all_sinks | all_forward)
    order = simulator.order(cone)
    position = {g: i for i, g in enumerate(order)}
    log(f"random patterns: {len(cones)} faults, {len(order)} gates, {len(sources)} inputs, {words * 64} patterns")
    rng = np.random.default_rng(seed)
    zero = np.zeros(words, dtype=np.uint64)
    free = {net: rng.bit_generator.random_raw(words).astype(np.uint64) for net in sources}
    good = simulator.run(order, simulator.source_values(sources, zero, free.__getitem__), zero)
    mask = ~zero
    for fault, (gates, sinks) in cones.items():
        values = dict(good)
        forward = sorted(gates, key=position.__getitem__)
        values = simulator.run(forward, values, zero, (sites[fault], fault[3]))
        for g in sinks:
            net = model.gates[g][0]
            if detected(good[net], values[net], mask).any():
                results[fault] = ("detected", "random")
                break
    # EXHAUSTIVE PER OBSERVED POINT
    support = {}
    for fault in [f for f in cones if f not in results]:
        gates, sinks = cones[fault]
        verdict = ("undetectable", "exhaustive")
        for g in sorted(sinks):
            outcome = settle(model, simulator, sites[fault], fault[3], gates, g, limit, support)
            if outcome[0] == "undecided":
                outcome = prove(model, simulator, sites[fault], fault[3], gates, g, support, outcome[1])
            if outcome[0] == "detected":
                verdict = outcome
                break
            if outcome[0] == "undecided":
                verdict = outcome
            elif verdict[0] != "undecided" and outcome[1] != "exhaustive":
                verdict = outcome
        results[fault] = verdict
    return results


def settle(model, simulator, site, stuck, gates, sink, limit, support):
    """Whether a fault gives a definite difference at one observed point, over all its inputs.

    The gates that the fault changes on its way to the point read side nets that it cannot change. Each side
    net is computed from its own free inputs, enumerated over 0 and 1; where they are too many, the net is
    cut and takes 0, 1 and X independently, a superset of what it can carry, which can prove a fault
    undetectable but not detect it."""
    if ("sink", sink) not in support:
        support[("sink", sink)] = simulator.backward({sink})[0]
    path = gates & support[("sink", sink)]
    outputs = {model.gates[g][0] for g in path}
    side = sorted({n for g in path for n in model.gates[g][2] if n not in outputs})
    for net in side:
        if net not in support:
            if net in model.driver:
                inner, sources = simulator.backward({model.driver[net]})
            else:
                inner, sources = set(), {net}
            support[net] = (inner, sources, frozenset(n for n in sources if model.sources.get(n) == "free"))
    exact, cut, free = [], list(side), set()
    for net in sorted(side, key=lambda n: len(support[n][2])):
        trial = free | support[net][2]
        if (1 << len(trial)) * 3 ** (len(cut) - 1) <= 1 << limit:
            exact.append(net)
            cut.remove(net)
            free = trial
    if (1 << len(free)) * 3 ** len(cut) > 1 << limit:
        return ("undecided", f"{model.gates[sink][3]}: {len(free)} free inputs and {len(cut)} cut nets, over 2^{limit}")
    free = sorted(free)
    cut = [n for n in cut if n not in free]
    total = (1 << len(free)) * 3 ** len(cut)
    width = (total + 63) // 64
    index = np.arange(width * 64, dtype=np.int64)
    zero = np.zeros(width, dtype=np.uint64)

    def pack(bits):
        return np.packbits(bits, bitorder="little").view(np.uint64)

    bits = {net: pack((index >> k) & 1 == 1) for k, net in enumerate(free)}
    evaluated = set(path)
    sources = set()
    for net in exact:
        evaluated |= support[net][0]
        sources |= support[net][1]
    values = simulator.source_values(sources, zero, bits.__getitem__)
    digits = index >> len(free)
    for k, net in enumerate(cut):
        digit = (digits // 3 ** k) % 3
        values[net] = (pack(digit == 1), pack(digit == 0))
    order = simulator.order(evaluated)
    good = simulator.run(order, dict(values), zero)
    bad = simulator.run(order, dict(values), zero, (site, stuck))
    mask = pack(index < total)
    net = model.gates[sink][0]
    if detected(good[net], bad[net], mask).any():
        if cut:
            return ("undecided", f"{model.gates[sink][3]}: a difference with {len(cut)} side nets cut")
        return ("detected", "exhaustive")
    return ("undetectable", "exhaustive" if not cut else f"exhaustive, {len(cut)} side nets cut")


def prove(model, simulator, site, stuck, gates, sink, support, reason):
    """The same question as a SAT problem over the whole cone of the observed point.

    Each net is two variables, definitely 1 and definitely 0; a gate's pair follows from its inputs' pairs
    by its prime implicants, as in the simulation. A model is replayed in the simulation before it counts."""
    try:
        from pysat.solvers import Solver
    except ImportError:
        return ("undecided", f"{reason}; python-sat is not installed for the proof (make monitor-faults has it)")
    cone = support[("sink", sink)]
    order = simulator.order(cone)
    path = [g for g in order if g in gates]
    clauses = []
    counter = [0]

    def new():
        counter[0] += 1
        return counter[0]

    true = new()
    clauses.append([true])
    constant = {1: (true, -true), 0: (-true, true)}
    good = {}

    def pair(net, table):
        if net in table:
            return table[net]
        if net in good:
            return good[net]
        ones, zeros = new(), new()
        clauses.append([-ones, -zeros])
        kind = model.sources.get(net, "x") if net not in model.driver else None
        if kind == "free":
            clauses.append([ones, zeros])
        elif kind in (0, 1):
            clauses.extend([[ones if kind else -ones], [zeros if not kind else -zeros]])
        elif kind == "x":
            clauses.extend([[-ones], [-zeros]])
        good[net] = (ones, zeros)
        return good[net]

    def side(cubes, signals):
        result = new()
        terms = []
        for cube in cubes:
            if not cube:
                clauses.append([result])
                return result
            term = new()
            literals = [signals[i][0 if polarity else 1] for i, polarity in cube]
            clauses.extend([[-term, literal] for literal in literals])
            clauses.append([term] + [-literal for literal in literals])
            terms.append(term)
        clauses.append([-result] + terms)
        clauses.extend([[result, -term] for term in terms])
        return result

    def encode(g, table, forced=()):
        output, function, inputs, _, _ = model.gates[g]
        signals = [pair(n, table) for n in inputs]
        signals = [constant[stuck] if p in forced else v for p, v in enumerate(signals)]
        if isinstance(function, Ternary):
            ones, zeros = side(function.ones, signals), side(function.zeros, signals)
        else:
            _, value, condition, _ = function
            count = len(value.inputs)
            ones, zeros = side(value.ones, signals[:count]), side(value.zeros, signals[:count])
            if condition is not None:
                enable = side(condition.ones, signals[count:])
                ones = side([((0, 1), (1, 1))], [(enable, 0), (ones, 0)])
                zeros = side([((0, 1), (1, 1))], [(enable, 0), (zeros, 0)])
        return ones, zeros

    for g in order:
        result = encode(g, good)
        output = model.gates[g][0]
        ones, zeros = pair(output, {})
        clauses.extend([[-ones, result[0]], [ones, -result[0]], [-zeros, result[1]], [zeros, -result[1]]])
    faulty = {}
    branch = defaultdict(set)
    if site[0] == "stem":
        faulty[site[1]] = constant[stuck]
    else:
        for g, p in site[1]:
            branch[g].add(p)
    for g in path:
        output = model.gates[g][0]
        if output in faulty:
            continue
        faulty[output] = encode(g, faulty, branch.get(g, ()))
    net = model.gates[sink][0]
    (good_ones, good_zeros), (bad_ones, bad_zeros) = good[net], faulty[net]
    one, other = new(), new()
    clauses.extend([[-one, good_ones], [-one, bad_zeros], [-other, good_zeros], [-other, bad_ones], [one, other]])
    with Solver(name="cadical153", bootstrap_with=clauses) as solver:
        if not solver.solve():
            return ("undetectable", "SAT proof")
        assignment = {abs(v): v > 0 for v in solver.get_model()}
    # replay the model in the simulation
    zero = np.zeros(1, dtype=np.uint64)
    sources = {n for n in good if n not in model.driver}
    values = simulator.source_values(sources, zero, lambda n: np.array(
        [ONES if assignment.get(good[n][0], False) else 0], dtype=np.uint64))
    good_values = simulator.run(order, dict(values), zero)
    bad_values = simulator.run(order, dict(values), zero, (site, stuck))
    if not detected(good_values[net], bad_values[net], ~zero).any():
        raise Failure(f"the SAT model for a fault at {model.gates[sink][3]} does not replay in the simulation")
    return ("detected", "SAT, replayed")


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Count the monitor's stuck-at faults that full-scan capture detects.")
    parser.add_argument("netlist")
    parser.add_argument("--flops", nargs="+", required=True, help="the monitor's flops, names or glob patterns")
    parser.add_argument("--cells", nargs="+", help="count only the pins of these cells (names or glob patterns)")
    parser.add_argument("--all-scan", action="store_true", help="treat every flop as a scan flop on a chain")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), LIBERTY))
    parser.add_argument("--capture", nargs="+", default=["test_mode=1", "scan_en=0", "rst_n=1"],
                        help="ports held in capture, PORT=VALUE")
    parser.add_argument("--csv", required=True, help="CSV of every fault with its class")
    parser.add_argument("--words", type=int, default=64, help="random patterns in 64s")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=22, help="most free inputs of an exhaustive enumeration")
    arguments = parser.parse_args()
    start = time.time()

    def log(message):
        print(f"monitor_faults: {message} ({time.time() - start:.1f} s)")

    try:
        constraints = {}
        for item in arguments.capture:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Failure(f"capture constraint {item!r} is not PORT=0 or PORT=1")
            constraints[port] = int(value)
        if not os.path.isfile(arguments.liberty):
            raise Failure(f"missing Liberty {arguments.liberty}")
        cells = read_liberty(arguments.liberty)
        instances, ports, vectors, aliases = read_netlist(arguments.netlist)
        log(f"read {len(instances)} instances, {len(cells)} Liberty cells")
        model = Model(instances, ports, vectors, aliases, cells, constraints)
        flop_names = [n for n in instances if model.kinds[n] == "flop"]
        flops = []
        for pattern in arguments.flops:
            matches = [pattern] if pattern in flop_names else \
                [n for n in flop_names if fnmatch.fnmatchcase(n, pattern)]
            if len(matches) != 1:
                raise Failure(f"flop pattern {pattern!r} matches {len(matches)} flops, not one")
            flops.append(matches[0])
        if arguments.all_scan:
            scan_flops = set(flop_names)
            print(f"monitor_faults: every flop scanned ({len(scan_flops)}), --all-scan")
        else:
            scan_flops = chained_flops(instances)
        model.build(scan_flops)
        monitor = monitor_cells(model, flops)
        counted = monitor
        if arguments.cells:
            counted = set()
            for pattern in arguments.cells:
                matches = {pattern} if pattern in instances else \
                    {n for n in instances if fnmatch.fnmatchcase(n, pattern)}
                if not matches:
                    raise Failure(f"cell pattern {pattern!r} matches no instance")
                counted |= matches
            print(f"monitor_faults: --cells names {len(counted)} cells; {len(counted & monitor)} of them in the "
                  f"monitor of {len(monitor)} cells; monitor cells not named: "
                  f"{', '.join(sorted(monitor - counted)) or 'none'}; named cells outside the monitor: "
                  f"{', '.join(sorted(counted - monitor)) or 'none'}")
        faults, clocks = fault_list(model, counted)
        log(f"monitor flops {', '.join(flops)}; "
            f"{sum(1 for f in flops if f in scan_flops)} of {len(flops)} on a scan chain")
        results = classify(model, faults, arguments.words, arguments.seed, arguments.limit, log)
        shift_path = scan_path_cells(model, scan_flops) if not arguments.all_scan else set()
        for fault, (verdict, how) in list(results.items()):
            name, master, pin, value = fault
            kind = scan_pins(cells, master).get(pin)
            if verdict == "undetectable" and (name in shift_path or name in scan_flops and kind and
                                              not (kind == "test_scan_enable" and value == 1)):
                results[fault] = (verdict, f"{how}; a scan-path pin, which the chain shift test covers")
    except Failure as error:
        print(f"monitor_faults: ERROR {error}")
        return 1
    except OSError as error:
        print(f"monitor_faults: ERROR {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "master", "pin", "fault", "class", "how"])
        for fault in faults:
            name, master, pin, value = fault
            writer.writerow([name, master, pin, f"sa{value}"] + list(results[fault]))
        for name, master, pin in clocks:
            writer.writerow([name, master, pin, "sa0 sa1", "clock pin, not counted", ""])
    counts = defaultdict(int)
    for verdict, _ in results.values():
        counts[verdict] += 1
    print(f"monitor_faults: {len(counted)} cells, {len(faults)} faults, {counts['detected']} detected by scan, "
          f"{counts['undetectable']} proven undetectable, {counts['undecided']} undecided")
    for label, verdict in (("undetectable", "undetectable"), ("undecided", "undecided")):
        names = [f"{n}/{p} sa{v}" for (n, _, p, v), (c, _) in results.items() if c == verdict]
        if names:
            print(f"monitor_faults: {label}: {', '.join(names)}")
    if clocks:
        print(f"monitor_faults: clock pins left out: {', '.join(f'{n}/{p}' for n, _, p in clocks)}")
    print(f"monitor_faults: CSV {arguments.csv}")
    status = 0
    if counts["undecided"]:
        print(f"FAIL monitor_faults: {counts['undecided']} faults undecided")
        status = 1
    off_chain = [f for f in flops if f not in scan_flops]
    if off_chain:
        print(f"FAIL monitor_flops: {len(off_chain)} of {len(flops)} monitor flops on no scan chain: "
              f"{', '.join(off_chain)}")
        status = 1
    else:
        print(f"PASS monitor_flops: all {len(flops)} monitor flops on a scan chain")
    log("done")
    return status


if __name__ == "__main__":
    sys.exit(main())
