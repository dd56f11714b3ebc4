#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

SPARE_KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", ["D", "Q"]),
    "mux2": ("sg13g2_mux2_2", ["A0", "A1", "S", "X"]),
    "nand2": ("sg13g2_nand2_2", ["A", "B", "Y"]),
    "nor2": ("sg13g2_nor2_2", ["A", "B", "Y"]),
    "inv": ("sg13g2_inv_2", ["A", "Y"]),
    "and2": ("sg13g2_and2_2", ["A", "B", "X"]),
    "or2": ("sg13g2_or2_2", ["A", "B", "X"]),
    "xor2": ("sg13g2_xor2_1", ["A", "B", "X"]),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1", "Y"]),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1", "Y"]),
    "a22oi": ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2", "Y"]),
    "buf": ("sg13g2_buf_4", ["A", "X"]),
}

# Yosys gate, spare kind, pin map from gate to spare cell
GATE_KINDS = {
    "$_NOT_": ("inv", {"A": "A", "Y": "Y"}),
    "$_AND_": ("and2", {"A": "A", "B": "B", "Y": "X"}),
    "$_NAND_": ("nand2", {"A": "A", "B": "B", "Y": "Y"}),
    "$_OR_": ("or2", {"A": "A", "B": "B", "Y": "X"}),
    "$_NOR_": ("nor2", {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_": ("xor2", {"A": "A", "B": "B", "Y": "X"}),
    "$_MUX_": ("mux2", {"A": "A0", "B": "A1", "S": "S", "Y": "X"}),
    "$_AOI3_": ("a21oi", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
    "$_OAI3_": ("o21ai", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
    "$_AOI4_": ("a22oi", {"A": "A1", "B": "A2", "C": "B1", "D": "B2", "Y": "Y"}),
}
ABC_GATES = "AND,NAND,OR,NOR,XOR,MUX,AOI3,OAI3,AOI4"
# Spares of each kind in one cluster
CLUSTER_SPARES = {"flop": 4, "mux2": 4, "nand2": 2, "nor2": 2, "inv": 2, "and2": 1, "or2": 1, "xor2": 1,
                  "a21oi": 1, "o21ai": 1, "a22oi": 1, "buf": 2}
# The last stage after a base register's own D (see Remap.emit)
FINAL_MUX = "sg13g2_mux2_2"
MASTER_KINDS = {master: (kind, {pin: pin for pin in pins}) for kind, (master, pins) in SPARE_KINDS.items()
                if kind != "flop"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}") and not (
                    end > position + 2 and end + 1 < count and tokens[end + 1] in (":", "(")):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attrs[token] = value
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attrs.setdefault(token, args)
            position = end
            continue
        fail(f"unparsed Liberty token '{token}' in {path}")
    library = root.find("library")
    if not library:
        fail(f"no library group in {path}")
    return library[0]


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    tokens.append(None)
    state = {"at": 0}

    def peek():
        return tokens[state["at"]]

    def take():
        token = tokens[state["at"]]
        state["at"] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"unparsed Liberty function '{text}'")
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
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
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
    if peek() is not None:
        fail(f"unparsed Liberty function '{text}'")
    return tree


def function_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, found)
    return found


def python_expression(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + tree[1]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def compile_function(tree):
    names = function_inputs(tree)
    source = f"lambda M, {', '.join('v_' + name for name in names)}: {python_expression(tree)}" if names \
        else f"lambda M: {python_expression(tree)}"
    return names, eval(source)


def verilog_expression(tree, pins):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], pins)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], pins)} {operator} {verilog_expression(tree[2], pins)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin to function tree, None when the pin has no function
        self.kind = "none"
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state_names = ()
        self.clock_pin = None
        self.enable_pins = []


def load_cells(path):
    library = parse_liberty(path)
    cells = {}
    for group in library.find("cell"):
        cell = Cell(group.args[0])
        for pin in group.find("pin"):
            direction = pin.attrs.get("direction", "").strip('"')
            name = pin.args[0]
            if direction == "input":
                cell.inputs.append(name)
                if pin.attrs.get("clock_gate_clock_pin", "").strip('"') == "true":
                    cell.clock_pin = name
                if pin.attrs.get("clock_gate_enable_pin", "").strip('"') == "true" or \
                        pin.attrs.get("clock_gate_test_pin", "").strip('"') == "true":
                    cell.enable_pins.append(name)
            elif direction == "output":
                function = pin.attrs.get("function")
                cell.outputs[name] = parse_function(function) if function else None
        flops = group.find("ff")
        latches = group.find("latch") + group.find("statetable")
        if "clock_gating_integrated_cell" in group.attrs:
            cell.kind = "gate"
            if not cell.clock_pin or not cell.enable_pins:
                fail(f"clock gate {cell.name} without clock or enable pins in the Liberty")
        elif flops:
            cell.kind = "flop"
            flop = flops[0]
            cell.state_names = tuple(flop.args)
            cell.next_state = parse_function(flop.attrs["next_state"])
            cell.clock_pin = flop.attrs["clocked_on"].strip()
            cell.clear = parse_function(flop.attrs["clear"]) if "clear" in flop.attrs else None
            cell.preset = parse_function(flop.attrs["preset"]) if "preset" in flop.attrs else None
        elif latches:
            cell.kind = "latch"
        elif cell.outputs:
            cell.kind = "logic"
        cells[cell.name] = cell
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(
    r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)


def parse_constant(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base in "bho":
        step = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["$x"] * step)
            else:
                value = int(digit, 16)
                bits.extend("$1" if value >> shift & 1 else "$0" for shift in range(step - 1, -1, -1))
    else:
        value = int(digits)
        bits = ["$1" if value >> shift & 1 else "$0" for shift in range(width - 1, -1, -1)]
    bits = (["$0"] * width + bits)[-width:]
    return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin to its nets, most significant first


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.port_order = []
        self.ports = {}         # port to (direction, range)
        self.ranges = {}        # bus to (msb, lsb)
        self.instances = {}
        self.assigns = []
        self.parse(open(path).read())

    def expand(self, name, select=None):
        if select is not None:
            msb, lsb = select
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self, text):
        tokens = [token for token in VERILOG_TOKEN.findall(text)
                  if not token.startswith(("(*", "//", "/*"))]
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                fail(f"{self.path}: expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
            position += 1

        def name_token():
            nonlocal position
            token = tokens[position]
            position += 1
            return token[1:] if token.startswith("\\") else token

        def number():
            nonlocal position
            value = int(tokens[position])
            position += 1
            return value

        def select():
            nonlocal position
            if tokens[position] != "[":
                return None
            position += 1
            msb = number()
            lsb = msb
            if tokens[position] == ":":
                position += 1
                lsb = number()
            expect("]")
            return msb, lsb

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while True:
                    if tokens[position] == "}":
                        break
                    if re.match(r"\d+$", tokens[position]) and tokens[position + 1] == "{":
                        repeat = number()
                        position += 1
                        inner = expression()
                        expect("}")
                        bits.extend(inner * repeat)
                    else:
                        bits.extend(expression())
                    if tokens[position] == ",":
                        position += 1
                expect("}")
                return bits
            if "'" in token:
                position += 1
                return parse_constant(token)
            name = name_token()
            return self.expand(name, select())

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                position += 1
                self.name = name_token()
                if tokens[position] == "(":
                    while tokens[position] != ")":
                        position += 1
                    position += 1
                expect(";")
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                if tokens[position] in ("wire", "reg", "logic"):
                    position += 1
                bus = select()
                while True:
                    name = name_token()
                    if bus:
                        self.ranges[name] = bus
                    if token in ("input", "output", "inout"):
                        self.ports[name] = (token, bus)
                        self.port_order.append(name)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    right = (["$0"] * len(left) + right)[-len(left):]
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                position += 1
                break
            else:
                cell = name_token()
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                        position += 1
                instance = Instance(cell, name_token())
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = name_token()
                    expect("(")
                    instance.pins[pin] = expression() if tokens[position] != ")" else []
                    expect(")")
                expect(")")
                expect(";")
                if instance.name in self.instances:
                    fail(f"{self.path}: instance {instance.name} twice")
                self.instances[instance.name] = instance

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            if self.ports[name][0] == direction:
                bits.extend(self.expand(name))
        return bits


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - offset}]", net) for offset, net in enumerate(nets)]


# DESIGN MODEL

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
AUTO_NAME = re.compile(r"^(_\d+_|net\d+|clknet_.*)$")


class Design:
    """One netlist read against the Liberty: drivers, loads, flops, clock gates and black boxes."""

    def __init__(self, netlist, cells, tied):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}        # net to ('input',) ('const', v) ('alias', net) ('pin', inst, pin) ('free',)
        self.loads = {}
        self.flops = {}
        self.gates = {}
        self.black_boxes = {}
        self.black_box_inputs = []   # (inst, pin bit, net)
        self.logic = []
        self.tied = tied
        for net in netlist.port_bits("input"):
            self.driver[net] = ("input",)
        for left, right in netlist.assigns:
            self.driver[left] = ("alias", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.black_boxes[instance.name] = instance
                continue
            for pin, nets in instance.pins.items():
                if len(nets) > 1:
                    fail(f"{netlist.path}: bus on {instance.name}.{pin}")
                if not nets:
                    continue
                net = nets[0]
                if pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = ("pin", instance.name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance.name, pin))
                else:
                    fail(f"{netlist.path}: {instance.cell} has no pin {pin}")
            if cell.kind == "flop":
                self.flops[instance.name] = instance
            elif cell.kind == "gate":
                self.gates[instance.name] = instance
            elif cell.kind == "logic":
                self.logic.append(instance)
            elif cell.kind == "latch":
                fail(f"{netlist.path}: latch {instance.name} ({instance.cell}) is not handled")
        # Black-box pins are outputs where nothing else drives the net.
        for instance in self.black_boxes.values():
            for pin, nets in instance.pins.items():
                for bit, net in pin_bits(pin, nets):
                    if net.startswith("$"):
                        self.black_box_inputs.append((instance.name, bit, net))
                    elif net not in self.driver:
                        self.driver[net] = ("box", instance.name, bit)
                    else:
                        self.black_box_inputs.append((instance.name, bit, net))
                        self.loads.setdefault(net, []).append((instance.name, bit))

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if nets else "$x"

    def single_input(self, instance):
        """Input pin of a buffer or inverter, with its inversion, or None."""
        cell = self.cells[instance.cell]
        if cell.kind != "logic" or len(cell.outputs) != 1:
            return None
        tree = next(iter(cell.outputs.values()))
        if tree is None:
            return None
        if tree[0] == "var":
            return tree[1], False
        if tree[0] == "not" and tree[1][0] == "var":
            return tree[1][1], True
        return None

    def clock_path(self, net):
        """Root of a clock net through buffers, inverters and clock gates: (root, inverted, gates, nets)."""
        inverted = False
        gates = []
        nets = []
        while True:
            nets.append(net)
            source = self.driver.get(net)
            if source is None or source[0] in ("input", "const", "free", "box"):
                return net, inverted, gates, nets
            if source[0] == "alias":
                net = source[1]
                continue
            instance = self.netlist.instances[source[1]]
            cell = self.cells[instance.cell]
            if cell.kind == "gate":
                gates.append(instance.name)
                net = self.pin_net(instance, cell.clock_pin)
                continue
            single = self.single_input(instance)
            if single is None:
                return net, inverted, gates, nets
            inverted ^= single[1]
            net = self.pin_net(instance, single[0])


class Simulation:
    def __init__(self, design, variables, width, flop_names):
        self.design = design
        self.mask = (1 << width) - 1
        self.variables = variables
        self.flop_names = flop_names   # instance to variable name
        self.values = {}
        self.compiled = {}
        self.run()

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin])
        return self.compiled[key]

    def variable(self, name, net=None, inverted=False):
        if name not in self.variables:
            self.variables[name] = random.getrandbits(self.mask.bit_length())
        if net is not None:
            self.leaves[net] = (name, inverted)
        return self.variables[name] ^ (self.mask if inverted else 0)

    def run(self):
        design = self.design
        mask = self.mask
        values = self.values
        self.leaves = {}
        values["$0"] = 0
        values["$1"] = mask
        for instance in design.flops.values():
            cell = design.cells[instance.cell]
            state = self.variable("reg:" + self.flop_names[instance.name])
            for pin, tree in cell.outputs.items():
                net = design.pin_net(instance, pin)
                if tree == ("var", cell.state_names[0]):
                    values[net] = self.variable("reg:" + self.flop_names[instance.name], net)
                elif len(cell.state_names) > 1 and tree == ("var", cell.state_names[1]):
                    values[net] = self.variable("reg:" + self.flop_names[instance.name], net, True)
                else:
                    fail(f"flop output {instance.cell}.{pin} is not handled")
        for instance in design.gates.values():
            cell = design.cells[instance.cell]
            for pin in cell.outputs:
                net = design.pin_net(instance, pin)
                values[net] = self.variable("clock:" + instance.name, net)
        for net, source in design.driver.items():
            if source[0] == "input":
                values[net] = design.tied[net] * mask if net in design.tied else self.variable("in:" + net, net)
            elif source[0] == "box":
                values[net] = self.variable(f"box:{source[1]}/{source[2]}", net)
        self.evaluate_logic()

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "$x" or net not in self.design.driver:
            return self.variable("free:" + net, net)
        return None

    def cone(self, net, size=None):
        """Logic cells behind a net in evaluation order, and the nets where the cone starts."""
        design = self.design
        order = []
        leaves = set()
        seen = set()
        stack = [(net, None)]
        while stack:
            if size is not None and len(seen) > size:
                return None, None
            current, finished = stack.pop()
            if finished is not None:
                order.append(finished)
                continue
            source = design.driver.get(current)
            if source and source[0] == "alias":
                stack.append((source[1], None))
                continue
            if source and source[0] == "pin":
                instance = design.netlist.instances[source[1]]
                if design.cells[instance.cell].kind == "logic":
                    if instance.name in seen:
                        continue
                    seen.add(instance.name)
                    stack.append((None, instance))
                    for pin in design.cells[instance.cell].inputs:
                        stack.append((design.pin_net(instance, pin), None))
                    continue
            leaves.add(current)
        return order, leaves

    def enumerate_cone(self, net, limit):
        """Every assignment of the variables behind a net, or None when there are more than limit."""
        design = self.design
        order, leaves = self.cone(net, 4 * limit * limit)
        if order is None:
            return None
        names = sorted({self.leaves[leaf][0] for leaf in leaves if leaf in self.leaves})
        if not names or len(names) > limit:
            return None
        width = 1 << len(names)
        mask = (1 << width) - 1
        exhaustive = {}
        for position, name in enumerate(names):
            block = 1 << position
            unit = ((1 << block) - 1) << block
            exhaustive[name] = unit * (mask // ((1 << (2 * block)) - 1))
        local = {"$0": 0, "$1": mask}
        for leaf in leaves:
            if leaf in self.leaves:
                name, inverted = self.leaves[leaf]
                local[leaf] = exhaustive[name] ^ (mask if inverted else 0)
            elif self.values.get(leaf) == 0:
                local[leaf] = 0
            elif self.values.get(leaf) == self.mask:
                local[leaf] = mask
            else:
                return None
        for instance in order:
            cell = design.cells[instance.cell]
            for pin, tree in cell.outputs.items():
                if tree is None:
                    continue
                inputs, function = self.function(cell, pin)
                local[design.pin_net(instance, pin)] = function(
                    mask, *[local[self.resolve(design.pin_net(instance, name))] for name in inputs])
        return names, local[self.resolve(net)], width

    def resolve(self, net):
        source = self.design.driver.get(net)
        while source and source[0] == "alias":
            net = source[1]
            source = self.design.driver.get(net)
        return net

    def evaluate_logic(self):
        design = self.design
        values = self.values
        pending = {}
        waiting = {}
        ready = []
        for instance in design.logic:
            cell = design.cells[instance.cell]
            needed = set()
            for pin in cell.inputs:
                net = design.pin_net(instance, pin)
                if net not in values and net in design.driver:
                    needed.add(net)
            pending[instance.name] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(instance)
            if not needed:
                ready.append(instance)
        aliases = {}
        for net, source in design.driver.items():
            if source[0] == "alias":
                aliases.setdefault(source[1], []).append(net)

        def settle(net):
            stack = [net]
            while stack:
                current = stack.pop()
                for alias in aliases.get(current, []):
                    values[alias] = values[current]
                    stack.append(alias)
                for instance in waiting.get(current, []):
                    pending[instance.name] -= 1
                    if pending[instance.name] == 0:
                        ready.append(instance)

        for net in list(values):
            settle(net)
        while ready:
            instance = ready.pop()
            cell = design.cells[instance.cell]
            for pin in cell.outputs:
                if cell.outputs[pin] is None:
                    continue
                names, function = self.function(cell, pin)
                arguments = [self.value(design.pin_net(instance, name)) for name in names]
                net = design.pin_net(instance, pin)
                values[net] = function(self.mask, *arguments)
                settle(net)
        unresolved = [instance.name for instance in design.logic if pending[instance.name] > 0]
        if unresolved:
            fail(f"{design.netlist.path}: combinational loop or unresolved inputs at {len(unresolved)} cells, "
                 f"e.g. {unresolved[:3]}")

    def flop_next(self, instance):
        """Next state with the clock gates' enables as a hold, the reset function, and the clock root."""
        design = self.design
        cell = design.cells[instance.cell]
        names, function = compile_function(cell.next_state)
        data = function(self.mask, *[self.value(design.pin_net(instance, name)) for name in names])
        root, inverted, gates, _ = design.clock_path(design.pin_net(instance, cell.clock_pin))
        enable = self.mask
        for gate in gates:
            gate_instance = design.netlist.instances[gate]
            gate_cell = design.cells[gate_instance.cell]
            gate_enable = 0
            for pin in gate_cell.enable_pins:
                gate_enable |= self.value(design.pin_net(gate_instance, pin))
            enable &= gate_enable
        state = self.variables["reg:" + self.flop_names[instance.name]]
        effective = (data & enable) | (state & ~enable & self.mask)
        clear = preset = 0
        if cell.clear is not None:
            names, function = compile_function(cell.clear)
            clear = function(self.mask, *[self.value(design.pin_net(instance, name)) for name in names])
        if cell.preset is not None:
            names, function = compile_function(cell.preset)
            preset = function(self.mask, *[self.value(design.pin_net(instance, name)) for name in names])
        return {"next": effective, "data": data, "enable": enable, "clear": clear, "preset": preset,
                "clock": (root, inverted), "gated": bool(gates)}


# PATTERNS

def pattern_values(names, width, seed):
    """Random values with whole buses set to small numbers, zeros, ones or one-hot words in some patterns.

    Address decodes compare a bus against a constant, which uniform patterns almost never hit.
    """
    rng = random.Random(seed)
    values = {}
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append((int(match.group(2)), name))
        values[name] = rng.getrandbits(width)
    for group, bits in sorted(groups.items()):
        taken = 0
        for _ in range(10):
            chosen = rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width) \
                & rng.getrandbits(width) & ~taken
            taken |= chosen
            mode = rng.random()
            top = max(index for index, _ in bits) + 1
            if mode < 0.5:
                number = rng.randrange(16)
            elif mode < 0.6:
                number = rng.randrange(512)
            elif mode < 0.7:
                number = 0
            elif mode < 0.8:
                number = (1 << top) - 1
            elif mode < 0.9:
                number = 1 << rng.randrange(top)
            else:
                number = rng.getrandbits(top)
            for index, name in bits:
                if number >> index & 1:
                    values[name] |= chosen
                else:
                    values[name] &= ~chosen
    return values


# REGISTERS

def register_name(design, instance):
    if not AUTO_NAME.match(instance.name):
        return FLOP_SUFFIX.sub("", instance.name)
    cell = design.cells[instance.cell]
    for pin, tree in cell.outputs.items():
        if tree == ("var", cell.state_names[0]):
            net = design.pin_net(instance, pin)
            if not AUTO_NAME.match(net) and not net.startswith("$"):
                return net
    return instance.name


def state_net(design, instance):
    cell = design.cells[instance.cell]
    for pin, tree in cell.outputs.items():
        if tree == ("var", cell.state_names[0]):
            return design.pin_net(instance, pin)
    return None


state_net_of = state_net


def match_registers(base, patched):
    """Base flop to patched flop by instance name, then by register name, then by a public output net."""
    pairs = {}
    for name in patched.flops:
        if name in base.flops:
            pairs[name] = name
    keys = (lambda design, instance: register_name(design, instance),
            lambda design, instance: state_net(design, instance))
    for key in keys:
        used = set(pairs.values())
        base_by_key = {}
        for name, instance in base.flops.items():
            if name not in used:
                base_by_key.setdefault(key(base, instance), []).append(name)
        for name, instance in patched.flops.items():
            value = key(patched, instance)
            if name in pairs or value is None or AUTO_NAME.match(value):
                continue
            candidates = base_by_key.get(value, [])
            if len(candidates) == 1:
                pairs[name] = candidates[0]
                base_by_key[value] = []
    return pairs


def variable_names(base, patched, pairs):
    patched_names = {name: register_name(patched, instance) for name, instance in patched.flops.items()}
    base_names = {}
    for name in base.flops:
        base_names[name] = "base:" + name
    for patched_name, base_name in pairs.items():
        base_names[base_name] = patched_names[patched_name]
    return base_names, patched_names


def collect_variables(design, flop_names):
    names = ["reg:" + flop_names[name] for name in design.flops]
    for net, source in design.driver.items():
        if source[0] == "input":
            names.append("in:" + net)
        elif source[0] == "box":
            names.append(f"box:{source[1]}/{source[2]}")
    return names


class Comparison:
    """Both netlists simulated on the same patterns, with registers paired by name and by function."""

    def __init__(self, base, patched, width, seed, log):
        self.base = base
        self.patched = patched
        self.width = width
        self.mask = (1 << width) - 1
        self.pairs = match_registers(base, patched)
        self.extra = []
        self.rng = random.Random(seed)
        for round_number in range(8):
            self.simulate(seed + round_number)
            added = self.pair_by_function()
            if not added:
                break
        for round_number in range(8):
            found = self.activate(self.patched_sim) + self.activate(self.base_sim)
            log(f"rare nets activated in round {round_number + 1}: {found}")
            if not found:
                break
            self.simulate(seed + 100 + round_number)
            self.pair_by_function()
        log(f"registers paired: {len(self.pairs)} of {len(patched.flops)} (base {len(base.flops)}), "
            f"{self.mask.bit_length()} patterns")

    def neighbours(self, origin, count=24):
        """Patterns one to three flips away from origin (a partial assignment)."""
        support = sorted(origin)
        for flipped in support:
            assignment = dict(origin)
            assignment[flipped] ^= 1
            self.extra.append(assignment)
        for _ in range(count):
            assignment = dict(origin)
            for flipped in self.rng.sample(support, min(len(support), self.rng.randint(2, 3))):
                assignment[flipped] ^= 1
            self.extra.append(assignment)
        return len(support) + count

    def refine(self, changed, per_target=12):
        """Patterns one to three support flips away from those where a changed register differs.

        The change usually lies behind a rare decode, so the first patterns see it a few times only,
        too few to tell the nets around it apart.
        """
        added = 0
        for kind, name, base_name in changed:
            if kind != "register":
                continue
            difference = self.patched_next[name]["next"] ^ self.base_next[base_name]["next"]
            patched_instance = self.patched.flops[name]
            base_instance = self.base.flops[base_name]
            support = set()
            for simulation, instance in ((self.patched_sim, patched_instance), (self.base_sim, base_instance)):
                cell = simulation.design.cells[instance.cell]
                for pin in function_inputs(cell.next_state):
                    found = self.support(simulation, simulation.design.pin_net(instance, pin))
                    support.update(found or [])
            support = sorted(support)
            for _ in range(min(per_target, difference.bit_count())):
                pattern = self.random_bit(difference)
                origin = {variable: self.variables[variable] >> pattern & 1 for variable in support}
                added += self.neighbours(origin)
        return added

    def support(self, simulation, net):
        if not hasattr(self, "supports"):
            self.supports = {}
        key = (id(simulation.design), net)
        if key not in self.supports:
            order, leaves = simulation.cone(net, 5000)
            self.supports[key] = None if order is None else \
                sorted({simulation.leaves[leaf][0] for leaf in leaves if leaf in simulation.leaves})
        return self.supports[key]

    def merge(self, simulation, instance, net, wanted):
        """A pattern for a rare cell output, made from patterns that give each of its inputs the needed value.

        Decodes are conjunctions of conditions on different buses, each of which the patterns meet
        separately: merging their supports meets all of them at once.
        """
        design = simulation.design
        cell = design.cells[instance.cell]
        inputs, function = simulation.function(cell, next(pin for pin in cell.outputs
                                                           if design.pin_net(instance, pin) == net))
        nets = [simulation.resolve(design.pin_net(instance, name)) for name in inputs]
        combinations = [combination for combination in range(1 << len(inputs))
                        if function(1, *[combination >> position & 1 for position in range(len(inputs))]) == wanted]
        self.rng.shuffle(combinations)
        for combination in combinations:
            available = []
            for position, input_net in enumerate(nets):
                value = simulation.value(input_net)
                available.append(value if combination >> position & 1 else value ^ self.mask)
            if not all(available):
                continue
            supports = [self.support(simulation, input_net) for input_net in nets]
            if any(support is None for support in supports):
                return None
            for _ in range(4):
                assignment = {}
                consistent = True
                for choices, support in zip(available, supports):
                    pattern = self.random_bit(choices)
                    for name in support:
                        bit = self.variables[name] >> pattern & 1
                        if assignment.setdefault(name, bit) != bit:
                            consistent = False
                            break
                    if not consistent:
                        break
                if consistent:
                    return assignment
        return None

    def random_bit(self, value):
        width = self.mask.bit_length()
        offset = self.rng.randrange(width)
        rotated = ((value >> offset) | (value << (width - offset))) & self.mask
        return ((rotated & -rotated).bit_length() - 1 + offset) % width

    def activate(self, simulation, limit=16, solutions=48, rare=16):
        """Patterns that set nets which the patterns so far leave nearly constant.

        Small cones are enumerated, larger ones get merged patterns from their inputs.
        """
        width = self.mask.bit_length()
        found = 0
        tried = set()
        for instance in simulation.design.logic:
            cell = simulation.design.cells[instance.cell]
            for pin in cell.outputs:
                net = simulation.design.pin_net(instance, pin)
                value = simulation.values.get(net)
                if value is None or net in tried:
                    continue
                ones = value.bit_count()
                if rare <= ones <= width - rare:
                    continue
                tried.add(net)
                result = simulation.enumerate_cone(net, limit)
                if result is None:
                    for _ in range(solutions):
                        assignment = self.merge(simulation, instance, net, 1 if ones < rare else 0)
                        if assignment is None:
                            break
                        self.extra.append(assignment)
                    else:
                        found += 1
                    continue
                names, local, local_width = result
                wanted = local if ones < rare else local ^ ((1 << local_width) - 1)
                if not wanted:
                    continue
                for _ in range(solutions):
                    offset = self.rng.randrange(local_width)
                    rotated = ((wanted >> offset) | (wanted << (local_width - offset))) & ((1 << local_width) - 1)
                    index = ((rotated & -rotated).bit_length() - 1 + offset) % local_width
                    self.extra.append({name: index >> position & 1 for position, name in enumerate(names)})
                found += 1
        return found

    def simulate(self, seed):
        random.seed(seed)
        self.base_names, self.patched_names = variable_names(self.base, self.patched, self.pairs)
        names = sorted(set(collect_variables(self.base, self.base_names)
                           + collect_variables(self.patched, self.patched_names)))
        width = self.width + len(self.extra)
        self.mask = (1 << width) - 1
        self.variables = pattern_values(names, width, seed)
        for column, assignment in enumerate(self.extra):
            bit = 1 << (self.width + column)
            for name, value in assignment.items():
                if name in self.variables:
                    self.variables[name] = self.variables[name] | bit if value else self.variables[name] & ~bit
        self.base_sim = Simulation(self.base, self.variables, width, self.base_names)
        self.patched_sim = Simulation(self.patched, self.variables, width, self.patched_names)
        self.base_next = {name: self.base_sim.flop_next(instance) for name, instance in self.base.flops.items()}
        self.patched_next = {name: self.patched_sim.flop_next(instance)
                             for name, instance in self.patched.flops.items()}

    def pair_by_function(self):
        paired_base = set(self.pairs.values())
        loose_base = {}
        for name in self.base.flops:
            if name not in paired_base:
                key = (self.base_next[name]["next"], self.base_next[name]["clear"])
                loose_base.setdefault(key, []).append(name)
        loose_patched = {}
        for name in self.patched.flops:
            if name not in self.pairs:
                key = (self.patched_next[name]["next"], self.patched_next[name]["clear"])
                loose_patched.setdefault(key, []).append(name)
        added = 0
        for key, names in loose_patched.items():
            others = loose_base.get(key, [])
            if len(names) == 1 and len(others) == 1:
                self.pairs[names[0]] = others[0]
                added += 1
        return added

    def is_clock(self, design, net):
        root, _, gates, _ = design.clock_path(net)
        if gates:
            return True
        return root in self.clock_roots(design)

    def clock_roots(self, design):
        if not hasattr(design, "roots"):
            design.roots = set()
            for instance in design.flops.values():
                cell = design.cells[instance.cell]
                design.roots.add(design.clock_path(design.pin_net(instance, cell.clock_pin))[0])
        return design.roots

    def differences(self, ignored_outputs):
        """Registers, outputs and black-box inputs whose function differs, and reasons that stop the patch."""
        changed = []
        problems = []
        for name, base_name in sorted(self.pairs.items()):
            new = self.patched_next[name]
            old = self.base_next[base_name]
            if new["clock"][1] != old["clock"][1]:
                problems.append(f"register {self.patched_names[name]}: clock polarity differs")
            if new["clear"] != old["clear"] or new["preset"] != old["preset"]:
                problems.append(f"register {self.patched_names[name]}: reset differs")
            if new["next"] != old["next"]:
                changed.append(("register", name, base_name))
        for name in sorted(self.patched.flops):
            if name not in self.pairs:
                changed.append(("new", name, None))
        base_outputs = set(self.base.netlist.port_bits("output"))
        for net in self.patched.netlist.port_bits("output"):
            if re.sub(r"\[\d+\]$", "", net) in ignored_outputs:
                continue
            if net not in base_outputs:
                problems.append(f"output {net} is not in the base")
            elif self.patched_sim.value(net) != self.base_sim.value(net):
                changed.append(("output", net, net))
        base_boxes = {(inst, bit): net for inst, bit, net in self.base.black_box_inputs}
        for inst, bit, net in self.patched.black_box_inputs:
            other = base_boxes.get((inst, bit))
            if other is None:
                problems.append(f"black-box pin {inst}/{bit} is not in the base")
                continue
            if self.is_clock(self.patched, net) or self.is_clock(self.base, other):
                continue
            if self.patched_sim.value(net) != self.base_sim.value(other):
                changed.append(("box", (inst, bit), other))
        return changed, problems


# PATCH CONE

class Cone:
    """Patched logic behind the changed registers, down to nets that the base already has."""

    def __init__(self, comparison, depth, width):
        self.comparison = comparison
        self.depth = depth
        self.width = width
        self.mask = comparison.mask
        self.base = comparison.base
        self.patched = comparison.patched
        self.base_sim = comparison.base_sim
        self.patched_sim = comparison.patched_sim
        self.index = self.base_index()
        self.new_registers = {}
        for name in self.patched.flops:
            if name not in comparison.pairs:
                self.new_registers[state_net(self.patched, self.patched.flops[name])] = name

    def clock_nets(self, design):
        nets = set()
        for instance in design.flops.values():
            cell = design.cells[instance.cell]
            nets.update(design.clock_path(design.pin_net(instance, cell.clock_pin))[3])
        for instance in design.gates.values():
            cell = design.cells[instance.cell]
            nets.update(design.clock_path(design.pin_net(instance, cell.clock_pin))[3])
            for pin in cell.outputs:
                nets.add(design.pin_net(instance, pin))
        return nets

    def rank(self, net):
        source = self.base.driver[net]
        if source[0] == "input":
            return 3
        if source[0] == "box":
            return 1
        instance = self.base.netlist.instances[source[1]]
        cell = self.base.cells[instance.cell]
        if cell.kind == "flop":
            return 0
        if "dly" in cell.name:
            return 4
        if self.base.single_input(instance):
            return 2 if not self.base.single_input(instance)[1] else 1
        return 0

    def base_index(self):
        clocks = self.clock_nets(self.base)
        index = {}
        full = {}
        for net, source in self.base.driver.items():
            if source[0] not in ("input", "box", "pin") or net in clocks:
                continue
            value = self.base_sim.values.get(net)
            if value is None or value == 0 or value == self.mask:
                continue
            if source[0] == "pin":
                instance = self.base.netlist.instances[source[1]]
                if self.base.cells[instance.cell].kind not in ("logic", "flop"):
                    continue
            key = (self.rank(net), len(net), net)
            if value not in full or key < full[value][0]:
                full[value] = (key, net)
            if net in self.base.late:
                continue
            if value not in index or key < index[value][0]:
                index[value] = (key, net)
        # Late nets stay in the full index, which only the reset lookup reads (an asynchronous pin, not a
        # path that the patch lengthens).
        self.full_index = full
        return index

    def leaf(self, net, late=False):
        """What a patched net is in the base: ('base', net, inverted), ('new', register), ('const', v) or None.

        With late set, base nets that arrive too late to tap count too."""
        net = self.patched_sim.resolve(net)
        if net in self.new_registers:
            return ("new", self.new_registers[net])
        value = self.patched_sim.value(net)
        if value == 0 or value == self.mask:
            return ("const", 1 if value else 0)
        index = self.full_index if late else self.index
        if value in index:
            chosen = index[value][1]
            if net in self.base.driver and self.base_sim.values.get(net) == value and \
                    (late or net not in self.base.late):
                chosen = net
            return ("base", chosen, False)
        if value ^ self.mask in index:
            return ("base", index[value ^ self.mask][1], True)
        return None

    def walk(self, net, nodes):
        """Patched cells behind net that the base lacks, added to nodes (net to leaf or instance)."""
        stack = [self.patched_sim.resolve(net)]
        while stack:
            current = stack.pop()
            if current in nodes:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                nodes[current] = leaf
                continue
            source = self.patched.driver.get(current)
            if not source or source[0] != "pin":
                fail(f"patch cone reaches {current}, which no logic cell drives and the base lacks")
            instance = self.patched.netlist.instances[source[1]]
            if self.patched.cells[instance.cell].kind != "logic":
                fail(f"patch cone reaches {instance.name} ({instance.cell})")
            nodes[current] = ("cell", instance.name)
            for pin in self.patched.cells[instance.cell].inputs:
                stack.append(self.patched_sim.resolve(self.patched.pin_net(instance, pin)))
        return nodes

    def cost(self, net, nodes, limit):
        """Cells that walking back from net adds to nodes, or None past limit."""
        trial = {}
        stack = [self.patched_sim.resolve(net)]
        added = 0
        while stack:
            current = stack.pop()
            if current in nodes or current in trial:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                trial[current] = leaf
                continue
            source = self.patched.driver.get(current)
            if not source or source[0] != "pin":
                return None
            instance = self.patched.netlist.instances[source[1]]
            if self.patched.cells[instance.cell].kind != "logic":
                return None
            trial[current] = ("cell", instance.name)
            added += 1
            if added > limit:
                return None
            for pin in self.patched.cells[instance.cell].inputs:
                stack.append(self.patched_sim.resolve(self.patched.pin_net(instance, pin)))
        return added

    def candidates(self):
        if not hasattr(self, "pool"):
            clocks = self.clock_nets(self.patched)
            self.pool = []
            for net, source in self.patched.driver.items():
                if source[0] == "pin" and net not in clocks:
                    instance = self.patched.netlist.instances[source[1]]
                    if self.patched.cells[instance.cell].kind in ("logic", "flop"):
                        value = self.patched_sim.values.get(net)
                        if value is not None:
                            self.pool.append((net, value))
        return self.pool

    def terms(self, nodes):
        """Every net that a patch term can use, as (value, cost, term), complements included."""
        mask = self.mask
        terms = []
        for value, (_, net) in self.index.items():
            terms.append((value, 0, ("base", net, False)))
            terms.append((value ^ mask, 1, ("base", net, True)))
        for net, value in self.candidates():
            cost = self.cost(net, nodes, 6)
            if cost is None:
                continue
            leaf = self.leaf(net)
            if leaf is not None and leaf[0] == "base":
                continue
            terms.append((value, cost, ("net", net, False)))
            terms.append((value ^ mask, cost, ("net", net, True)))
        return terms

    def covering(self, lower, nodes):
        if getattr(self, "term_nodes", None) != len(nodes):
            self.term_list = self.terms(nodes)
            self.term_nodes = len(nodes)
            self.covering_memo = {}
        if lower not in self.covering_memo:
            self.covering_memo[lower] = [item for item in self.term_list if lower & ~item[0] == 0]
        return self.covering_memo[lower]

    def cover(self, lower, upper, nodes, limit, depth=None, width=None, inverted=False):
        """The cheapest term between lower and upper, or None: a net, or ANDs and complements of nets.

        The search is greedy: at each level it tries the few nets that cover lower and leave the least
        outside upper, those the base has first, and the complement of the opposite interval.
        """
        mask = self.mask
        depth = self.depth if depth is None else depth
        width = self.width if width is None else width
        if lower == 0:
            return (0, ("const", 0))
        if upper == mask:
            return (0, ("const", 1))
        covering = self.covering(lower, nodes)
        best = None
        for value, cost, term in covering:
            if value & ~upper & mask == 0 and cost <= limit and (best is None or cost < best[0]):
                best = (cost, term)
        if depth <= 1 or (best is not None and best[0] == 0):
            return best
        ranked = sorted(covering, key=lambda item: ((item[0] & ~upper & mask).bit_count(), item[1]))
        free = [item for item in ranked if item[1] == 0][:width]
        paid = [item for item in ranked if item[1] > 0][:width // 2]
        for value, cost, term in free + paid:
            budget = (best[0] - 1 if best else limit) - cost - 1
            if budget < 0:
                continue
            rest = self.cover(lower, ~(value & ~upper) & mask, nodes, budget, depth - 1, width)
            if rest is not None and (best is None or cost + rest[0] + 1 < best[0]):
                best = (cost + rest[0] + 1, ("and", term, rest[1]))
        if not inverted:
            budget = (best[0] - 1 if best else limit) - 1
            if budget >= 0:
                opposite = self.cover(~upper & mask, ~lower & mask, nodes, budget, depth - 1, width, True)
                if opposite is not None and (best is None or opposite[0] + 1 < best[0]):
                    best = (opposite[0] + 1, ("not", opposite[1]))
        return best

    def term_value(self, term):
        kind = term[0]
        if kind == "const":
            return self.mask if term[1] else 0
        if kind == "base":
            value = self.base_sim.values[term[1]]
            return value ^ self.mask if term[2] else value
        if kind == "net":
            value = self.patched_sim.value(term[1])
            return value ^ self.mask if term[2] else value
        if kind == "not":
            return self.term_value(term[1]) ^ self.mask
        return self.term_value(term[1]) & self.term_value(term[2])

    def cofactors(self, net, state_net):
        """Values of net with a register's output held low and high."""
        simulation = self.patched_sim
        order, leaves = simulation.cone(net)
        results = []
        for forced in (0, self.mask):
            local = {}

            def value(current):
                current = simulation.resolve(current)
                if current == state_net:
                    return forced
                if current in local:
                    return local[current]
                return simulation.value(current)

            for instance in order:
                cell = self.patched.cells[instance.cell]
                for pin, tree in cell.outputs.items():
                    if tree is None:
                        continue
                    inputs, function = simulation.function(cell, pin)
                    local[simulation.resolve(self.patched.pin_net(instance, pin))] = function(
                        self.mask, *[value(self.patched.pin_net(instance, name)) for name in inputs])
            results.append(value(net))
        return results


# PLAN

class Plan:
    """How each register gets its new next state: patched logic as is, or the base's D amended or switched."""

    def __init__(self, comparison, changed, log, depth=4, width=4):
        self.cone = Cone(comparison, depth, width)
        self.comparison = comparison
        self.log = log
        self.selects = []
        order = sorted(changed, key=lambda item: (item[0] != "new", str(item[1])))
        # Two passes: the second knows every select that the first found and plans the registers that
        # switched first, so that the others find their select already built.
        for quiet in (True, False):
            if not quiet:
                switched = {name for name, _, expression in self.targets if expression[0] == "switch"}
                order.sort(key=lambda item: (item[0] != "new", item[1] not in switched, str(item[1])))
            self.nodes = {}
            self.built = set()
            self.targets = []
            self.quiet = quiet
            for kind, name, base_name in order:
                if kind == "new":
                    self.plan_new(name)
                elif kind == "register":
                    self.plan_changed(name, base_name)
                else:
                    fail(f"changed {kind} {name} is not handled: only registers can be patched")

    def note(self, text):
        if not self.quiet:
            self.log(text)

    def plan_new(self, name):
        comparison = self.comparison
        mask = comparison.mask
        instance = comparison.patched.flops[name]
        state = comparison.patched_next[name]
        label = comparison.patched_names[name]
        data = comparison.patched.pin_net(instance, "D")
        direct = self.cone.cost(data, self.nodes, 10 ** 6)
        # A host-written register is a hold mux: hold where its next state follows its own output.
        # Behind a clock gate, the gate's enable is part of that hold, since the spare flop is ungated.
        state_net = state_net_of(comparison.patched, instance)
        low, high = self.cone.cofactors(data, state_net)
        enable = state["enable"]
        low, high = low & enable, (high & enable) | (~enable & mask)
        hold = low ^ high
        target = state["next"]
        own = comparison.patched_sim.value(state_net)
        if hold and (hold & own | ~hold & low) & mask == target:
            limit = 10 ** 6 if state["gated"] else direct
            hold_term = self.cone.cover(hold, hold, self.nodes, limit)
            load_term = self.cone.cover(low & ~hold & mask, (low | hold) & mask, self.nodes, limit)
            if hold_term and load_term and (state["gated"] or hold_term[0] + load_term[0] + 1 < direct):
                self.commit(hold_term[1])
                self.commit(load_term[1])
                self.targets.append((name, None, ("hold", hold_term[1], load_term[1])))
                self.note(f"  {label}: new register, hold mux and about {hold_term[0] + load_term[0]} cells "
                          f"(patched logic {direct})")
                return
        if state["gated"]:
            fail(f"new register {label} behind a clock gate is not a hold mux of its data")
        self.cone.walk(data, self.nodes)
        self.targets.append((name, None, ("net", data)))
        self.note(f"  {label}: new register, patched logic, {direct} cells")

    def plan_changed(self, name, base_name):
        comparison = self.comparison
        mask = comparison.mask
        label = comparison.patched_names[name]
        if comparison.patched_next[name]["gated"] or comparison.base_next[base_name]["gated"]:
            fail(f"changed register {label} sits behind a clock gate, which the patch does not handle")
        data = comparison.patched.pin_net(comparison.patched.flops[name], "D")
        base_data = comparison.base.pin_net(comparison.base.flops[base_name], "D")
        target = comparison.patched_sim.value(data)
        old = comparison.base_sim.value(base_data)
        direct = self.cone.cost(data, self.nodes, 10 ** 6)
        options = [(direct, ("net", data), "patched logic")]
        amendment = self.amendment(target, old, 0, direct)
        if amendment is not None:
            options.append((amendment[0], ("amend", base_data, amendment[1], amendment[2]), "base D amended"))
        # A read-back bit changes where a select picks a new register instead of the base's value:
        # one mux on the select is cheaper than AND and OR terms.
        candidates = list(self.selects)
        if amendment is not None and amendment[1][0] == "and":
            factors = and_factors(amendment[1])
            condition = [factor for factor in factors if not self.is_new(factor)]
            if condition and len(condition) < len(factors):
                select = condition[0]
                for factor in condition[1:]:
                    select = ("and", select, factor)
                candidates.append(select)
        for select in candidates:
            chosen = self.cone.term_value(select)
            if chosen == 0:
                continue
            limit = min(option[0] for option in options)
            value_term = self.cone.cover(target & chosen & mask, (target | ~chosen) & mask, self.nodes, limit)
            if value_term is None:
                continue
            rest = self.amendment(target, old, chosen, limit)
            if rest is None:
                continue
            cost = self.term_cost(select) + value_term[0] + rest[0] + 1
            options.append((cost, ("switch", base_data, select, value_term[1], rest[1], rest[2]), "base D switched"))
        cost, expression, how = min(options, key=lambda option: option[0])
        if expression[0] == "net":
            self.cone.walk(data, self.nodes)
        else:
            for term in expression[2:]:
                self.commit(term)
        if expression[0] == "switch" and expression[2] not in self.selects:
            self.selects.append(expression[2])
        self.targets.append((name, base_name, expression))
        self.note(f"  {label}: {how}, about {cost} cells (patched logic {direct})")

    def amendment(self, target, old, ignored, limit):
        """Terms that set and clear the base's D where it differs from target outside ignored."""
        mask = self.comparison.mask
        raised = target & ~old & ~ignored & mask
        lowered = old & ~target & ~ignored & mask
        set_term = self.cone.cover(raised, (target | ignored) & mask, self.nodes, limit) if raised \
            else (0, ("const", 0))
        clear_term = self.cone.cover(lowered, (~(old & target) | ignored) & mask, self.nodes, limit) if lowered \
            else (0, ("const", 0))
        if set_term is None or clear_term is None:
            return None
        return (set_term[0] + clear_term[0] + bool(raised) + bool(lowered), set_term[1], clear_term[1])

    def is_new(self, term):
        if term[0] != "net":
            return False
        leaf = self.cone.leaf(term[1])
        return leaf is not None and leaf[0] == "new"

    def term_cost(self, term):
        if term in self.built or term[0] == "const":
            return 0
        if term[0] == "base":
            return int(term[2])
        if term[0] == "net":
            return (self.cone.cost(term[1], self.nodes, 10 ** 6) or 0) + int(term[2])
        if term[0] == "not":
            return self.term_cost(term[1]) + 1
        return self.term_cost(term[1]) + self.term_cost(term[2]) + 1

    def commit(self, term):
        self.built.add(term)
        if term[0] == "net":
            self.cone.walk(term[1], self.nodes)
        elif term[0] == "and":
            self.commit(term[1])
            self.commit(term[2])
        elif term[0] == "not":
            self.commit(term[1])


# RE-MAPPING ONTO SPARE KINDS

def clusters_needed(counts):
    return max([-(-count // CLUSTER_SPARES[kind]) for kind, count in counts.items()] + [0])


def write_spare_liberty(liberty, path, scarce):
    """The kit's Liberty cut down to the spare kinds' gates, with areas that count cells.

    With scarce set, a kind's area is the inverse of its share of a cluster, so that ABC also
    spreads the patch over fewer clusters.
    """
    text = open(liberty).read()
    masters = {master: kind for kind, (master, _) in SPARE_KINDS.items() if kind != "flop"}
    starts = [match.start() for match in re.finditer(r"^[ \t]*cell\s*\(", text, re.M)]
    if not starts:
        fail(f"no cells in {liberty}")
    parts = [text[:starts[0]]]
    found = set()
    for start in starts:
        name = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text[start:]).group(1)
        if name not in masters:
            continue
        depth = 0
        end = text.index("{", start)
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        area = 4 // CLUSTER_SPARES[masters[name]] if scarce else 1
        group, count = re.subn(r"(\n\s*area\s*:\s*)[0-9.eE+-]+", rf"\g<1>{area}", text[start:end + 1], count=1)
        if not count:
            fail(f"{name} has no area in {liberty}")
        parts.append(group + "\n")
        found.add(name)
    if found != set(masters):
        fail(f"spare cells missing from {liberty}: {sorted(set(masters) - found)}")
    parts.append("}\n")
    with open(path, "w") as handle:
        handle.write("".join(parts))


def and_factors(term):
    if term[0] == "and":
        return and_factors(term[1]) + and_factors(term[2])
    return [term]


def verilog_identifier(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


class Remap:
    def __init__(self, plan, work_dir, yosys, liberty, log, final_mux=False):
        self.plan = plan
        self.final_mux = final_mux
        self.liberty = liberty
        self.work_dir = work_dir
        self.signals = {}
        self.inputs = {}        # signal to ('base', net) or ('new', patched flop)
        self.outputs = {}       # signal to patched flop
        self.lines = []
        self.emit()
        self.run(yosys, log)

    def signal(self, key):
        if key not in self.signals:
            self.signals[key] = f"s{len(self.signals)}"
        return self.signals[key]

    def leaf_text(self, leaf):
        if leaf[0] == "const":
            return "1'b1" if leaf[1] else "1'b0"
        if leaf[0] == "new":
            name = self.signal(("new", leaf[1]))
            self.inputs[name] = ("new", leaf[1])
            return name
        name = self.signal(("base", leaf[1]))
        self.inputs[name] = ("base", leaf[1])
        return f"~{name}" if leaf[2] else name

    def net_text(self, net):
        cone = self.plan.cone
        net = cone.patched_sim.resolve(net)
        node = self.plan.nodes[net]
        if node[0] == "cell":
            return self.signal(("patched", net))
        return self.leaf_text(node)

    def term_text(self, term):
        if term[0] == "const":
            return "1'b1" if term[1] else "1'b0"
        if term[0] == "base":
            return self.leaf_text(term)
        if term[0] == "net":
            text = self.net_text(term[1])
            return f"~{text}" if term[2] else text
        if term[0] == "not":
            return f"~{self.term_text(term[1])}"
        # Factors shared by several targets go first, so that their AND is built once.
        factors = sorted((self.term_text(item) for item in and_factors(term)),
                         key=lambda text: (-self.factor_uses.get(text, 0), text))
        text = factors[0]
        for factor in factors[1:]:
            text = f"({text} & {factor})"
        return text

    def emit(self):
        plan = self.plan
        patched = plan.cone.patched
        self.factor_uses = {}
        for _, _, expression in plan.targets:
            for term in expression[1:]:
                if isinstance(term, tuple) and term and term[0] == "and":
                    for item in {self.term_text(factor) for factor in and_factors(term)}:
                        self.factor_uses[item] = self.factor_uses.get(item, 0) + 1
        for net, node in sorted(plan.nodes.items()):
            if node[0] != "cell":
                continue
            instance = patched.netlist.instances[node[1]]
            cell = patched.cells[instance.cell]
            for pin, tree in cell.outputs.items():
                if plan.cone.patched_sim.resolve(patched.pin_net(instance, pin)) != net:
                    continue
                pins = {name: self.net_text(patched.pin_net(instance, name)) for name in cell.inputs}
                self.lines.append(f"  assign {self.signal(('patched', net))} = {verilog_expression(tree, pins)};")
        for name, base_name, expression in plan.targets:
            output = self.signal(("target", name))
            self.outputs[output] = name
            if expression[0] == "net":
                text = self.net_text(expression[1])
            elif expression[0] in ("switch", "amend") and not self.final_mux:
                if expression[0] == "switch":
                    _, base_data, select, value_term, set_term, clear_term = expression
                else:
                    _, base_data, set_term, clear_term = expression
                old = self.leaf_text(("base", base_data, False))
                text = f"(({old} & ~{self.term_text(clear_term)}) | {self.term_text(set_term)})"
                if expression[0] == "switch":
                    text = f"({self.term_text(select)} ? {self.term_text(value_term)} : {text})"
            elif expression[0] in ("switch", "amend"):
                # With --final-mux, the base's D is the latest signal at its register (it ends the base's own logic), so it
                # passes through one spare stage only: a kept mux2 whose select is every condition under
                # which the new next state differs from it, and whose other input is that next state.
                # Without the kept cell, ABC folds the base's D into the amending gates (two or three
                # stages after it, the first attempt's setup miss).
                if expression[0] == "switch":
                    _, base_data, select, value_term, set_term, clear_term = expression
                    select_text = self.term_text(select)
                    value_text = self.term_text(value_term)
                else:
                    _, base_data, set_term, clear_term = expression
                    select_text = "1'b0"
                    value_text = "1'b0"
                old = self.leaf_text(("base", base_data, False))
                set_text = self.term_text(set_term)
                clear_text = self.term_text(clear_term)
                override = self.signal(("override", name))
                taken = self.signal(("taken", name))
                self.lines.append(f"  assign {override} = {select_text} | {set_text} | {clear_text};")
                self.lines.append(f"  assign {taken} = {select_text} ? {value_text} : {set_text};")
                self.lines.append(f"  (* keep *) {FINAL_MUX} {self.signal(('final', name))} "
                                  f"(.A0({old}), .A1({taken}), .S({override}), .X({output}));")
                continue
            elif expression[0] == "hold":
                own = self.leaf_text(("new", name))
                text = f"({self.term_text(expression[1])} ? {own} : {self.term_text(expression[2])})"
            else:
                fail(f"target {name} has an unknown plan {expression[0]}")
            self.lines.append(f"  assign {output} = {text};")
        declarations = [f"  input {name};" for name in sorted(self.inputs)] + \
            [f"  output {name};" for name in sorted(self.outputs)] + \
            [f"  wire {self.signals[key]};" for key in self.signals if key[0] in ("patched", "override", "taken")]
        ports = ", ".join(sorted(self.inputs) + sorted(self.outputs))
        self.source = "\n".join([f"module eco_cone({ports});"] + declarations + self.lines + ["endmodule", ""])

    def run(self, yosys, log):
        os.makedirs(self.work_dir, exist_ok=True)
        cone_path = os.path.join(self.work_dir, "cone.v")
        with open(cone_path, "w") as handle:
            handle.write(self.source)
        spare_liberty = os.path.join(self.work_dir, "spare_cells.lib")
        write_spare_liberty(self.liberty, spare_liberty, False)
        scarce_liberty = os.path.join(self.work_dir, "spare_cells_scarce.lib")
        write_spare_liberty(self.liberty, scarce_liberty, True)
        # Gate-list runs map onto Yosys' own gates, Liberty runs onto the spare cells.
        scripts = {
            "scarce": f"abc -liberty {scarce_liberty}",
            "scarce_map": f"abc -liberty {scarce_liberty} -script +strash;dch,-f;map,-a;",
            "gates": f"abc -g {ABC_GATES}",
            "gates_area": f"abc -g {ABC_GATES} -script +strash;dc2;dch,-f;map,-a;",
            "cells": f"abc -liberty {spare_liberty}",
            "cells_area": f"abc -liberty {spare_liberty} -script +strash;dc2;dch,-f;amap;",
            "cells_map": f"abc -liberty {spare_liberty} -script +strash;dch,-f;map,-a;",
            "cells_rewrite": f"abc -liberty {spare_liberty} -script "
                             "+strash;balance;rewrite;refactor;balance;rewrite,-z;refactor,-z;dch,-f;map,-a;",
        }
        commands = [f"read_liberty -lib {spare_liberty}", f"read_verilog {cone_path}", "hierarchy -top eco_cone",
                    "proc", "opt", "techmap", "opt -fast", "design -save start"]
        for label, script in scripts.items():
            commands += ["design -load start", script, "opt_clean -purge",
                         f"write_json {os.path.join(self.work_dir, label + '.json')}"]
        script_path = os.path.join(self.work_dir, "remap.ys")
        with open(script_path, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        result = run_yosys([yosys, "-q", "-s", script_path])
        with open(os.path.join(self.work_dir, "remap.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"Yosys re-mapping failed (see {self.work_dir}/remap.log)")
        best = None
        for label in scripts:
            module = json.load(open(os.path.join(self.work_dir, label + ".json")))["modules"]["eco_cone"]
            cells = module["cells"]
            unknown = {cell["type"] for cell in cells.values()} - set(GATE_KINDS) - set(MASTER_KINDS)
            if unknown:
                fail(f"re-mapping left cells outside the spare kinds: {sorted(unknown)}")
            counts = {}
            for cell in cells.values():
                kind = gate_kind(cell["type"])[0]
                counts[kind] = counts.get(kind, 0) + 1
            score = (clusters_needed(counts), len(cells))
            log(f"  re-mapped with the {label} script: {len(cells)} cells, {score[0]} clusters")
            if best is None or score < best[0]:
                best = (score, module)
        self.module = best[1]


# EQUIVALENCE

def run_yosys(command):
    try:
        return subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")


def write_boxes(designs, path):
    """Black-box modules with the pin directions and widths that the netlists show."""
    modules = {}
    for design in designs:
        for instance in design.black_boxes.values():
            ports = modules.setdefault(instance.cell, {})
            for pin, nets in instance.pins.items():
                outputs = [design.driver.get(net, ("",))[0] == "box" and design.driver[net][1] == instance.name
                           for net in nets]
                direction = "output" if any(outputs) else "input"
                width, previous = ports.get(pin, (0, "input"))
                ports[pin] = (max(width, len(nets)), "output" if "output" in (direction, previous) else "input")
    lines = []
    for name, ports in sorted(modules.items()):
        lines.append(f"(* blackbox *)\nmodule {name} ({', '.join(sorted(ports))});")
        for pin, (width, direction) in sorted(ports.items()):
            bus = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {bus}{pin};")
        lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return sorted(modules)


def run_equivalence(gold, gate, renames, boxes, box_types, liberty, work_dir, tied, ignored, yosys, timeout):
    """Yosys equivalence of gold and gate: (proven, unproven names) or a failure when it cannot decide."""
    os.makedirs(work_dir, exist_ok=True)
    rename_path = os.path.join(work_dir, "renames.txt")
    with open(rename_path, "w") as handle:
        for old, new in sorted(renames.items()):
            handle.write(f"{{{old}}} {{{new}}}\n")
    status_path = os.path.join(work_dir, "equiv_status.txt")
    if os.path.exists(status_path):
        os.remove(status_path)
    here = os.path.dirname(os.path.abspath(__file__))
    environment = dict(os.environ, ECO_LIBERTY=liberty, ECO_CELL_MODELS=os.path.join(here, "eco_patch_cells.v"),
                       ECO_BOXES=boxes, ECO_BOX_TYPES=" ".join(box_types), ECO_GOLD=gold, ECO_GATE=gate,
                       ECO_RENAMES=rename_path, ECO_TIED_LOW=" ".join(tied), ECO_IGNORED=" ".join(ignored),
                       ECO_STATUS=status_path)
    log_path = os.path.join(work_dir, "equiv.log")
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run([yosys, "-c", os.path.join(here, "eco_patch_equiv.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"equivalence check timed out after {timeout} s (see {log_path})")
        except OSError as error:
            fail(f"cannot run {yosys}: {error}")
    if result.returncode != 0 or not os.path.exists(status_path):
        fail(f"equivalence check did not finish (see {log_path})")
    text = open(status_path).read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    if not match:
        fail(f"equivalence status not understood (see {status_path})")
    found = int(match.group(1))
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", text)
    if found == 0:
        fail("equivalence check compared nothing")
    return found, [gold_name for gold_name, _ in unproven]


# COUNTEREXAMPLES

def cone_assigns(simulation, net, prefix, names, lines, declared=None):
    """Verilog assigns for the logic behind net, reading variables through names; returns its signal."""
    design = simulation.design
    order, leaves = simulation.cone(net)
    declared = set() if declared is None else declared

    def signal(current):
        current = simulation.resolve(current)
        if current in simulation.leaves:
            variable, inverted = simulation.leaves[current]
            if variable not in names:
                names[variable] = f"v{len(names)}"
            return ("~" if inverted else "") + names[variable]
        source = design.driver.get(current)
        if source and source[0] == "pin" and design.cells[design.netlist.instances[source[1]].cell].kind == "logic":
            key = (prefix, current)
            if key not in names:
                names[key] = f"{prefix}{len(names)}"
            return names[key]
        value = simulation.values.get(current)
        if value == 0:
            return "1'b0"
        if value == simulation.mask:
            return "1'b1"
        fail(f"cannot model net {current} for a counterexample")

    for instance in order:
        cell = design.cells[instance.cell]
        for pin, tree in cell.outputs.items():
            if tree is None:
                continue
            output = signal(design.pin_net(instance, pin))
            if output in declared:
                continue
            declared.add(output)
            pins = {name: signal(design.pin_net(instance, name)) for name in cell.inputs}
            lines.append(f"  wire {output} = {verilog_expression(tree, pins)};")
    return signal(net)


def counterexamples(comparison, registers, work_dir, yosys, count, rng):
    """Patterns on which each register's next state differs between the netlists, found by Yosys' SAT solver."""
    os.makedirs(work_dir, exist_ok=True)
    modules = []
    commands = []
    for position, (name, base_name) in enumerate(registers):
        names = {}
        lines = []
        new = comparison.patched.flops[name]
        old = comparison.base.flops[base_name]
        new_signal = cone_assigns(comparison.patched_sim, comparison.patched.pin_net(new, "D"), "p", names, lines)
        old_signal = cone_assigns(comparison.base_sim, comparison.base.pin_net(old, "D"), "b", names, lines)
        inputs = sorted(signal for key, signal in names.items() if isinstance(key, str))
        module = f"miter_{position}"
        modules.append("\n".join([f"module {module}({', '.join(inputs + ['difference'])});"]
                                 + [f"  input {signal};" for signal in inputs] + ["  output difference;"]
                                 + lines + [f"  assign difference = {new_signal} ^ {old_signal};", "endmodule", ""]))
        for attempt in range(count):
            fixed = rng.sample(inputs, len(inputs) // 10) if attempt else []
            settings = " ".join(f"-set {signal} {rng.randint(0, 1)}" for signal in fixed)
            commands.append((position, names, f"sat -set difference 1 {settings} -show-inputs {module}"))
    path = os.path.join(work_dir, "miters.v")
    with open(path, "w") as handle:
        handle.write("\n".join(modules))
    script = [f"read_verilog {path}"] + [f"tee -o {os.path.join(work_dir, f'sat_{index}.txt')} {command}"
                                         for index, (_, _, command) in enumerate(commands)]
    script_path = os.path.join(work_dir, "sat.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = run_yosys([yosys, "-q", "-s", script_path])
    if result.returncode != 0:
        with open(os.path.join(work_dir, "sat.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        fail(f"Yosys SAT run failed (see {work_dir}/sat.log)")
    found = {}
    for index, (position, names, _) in enumerate(commands):
        text = open(os.path.join(work_dir, f"sat_{index}.txt")).read()
        if "SAT solving finished - model found" not in text:
            continue
        variables = {signal: variable for variable, signal in names.items() if isinstance(variable, str)}
        assignment = {}
        for signal, bits in re.findall(r"^\s+\\(v\d+)\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M):
            assignment[variables[signal]] = int(bits)
        found.setdefault(position, []).append(assignment)
    return [found.get(position, []) for position in range(len(registers))]


# PATCH

def gate_kind(cell_type):
    return GATE_KINDS[cell_type] if cell_type in GATE_KINDS else MASTER_KINDS[cell_type]


def plain_name(register):
    return re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")


class Patch:
    """Spare cells and rewires from the re-mapped logic, in the layout step's format."""

    def __init__(self, comparison, plan, remap):
        self.comparison = comparison
        self.plan = plan
        self.cells = []
        self.rewires = []
        self.flops = {}         # patched flop to its patch entry
        module = remap.module
        ports = module["ports"]
        bit_net = {}
        for name, port in ports.items():
            if port["direction"] != "input":
                continue
            source = remap.inputs[name]
            if source[0] == "new":
                bit_net[port["bits"][0]] = ("new", source[1])
            else:
                bit_net[port["bits"][0]] = ("net", source[1])
        for name in sorted(comparison.patched.flops):
            if name in comparison.pairs:
                continue
            register = comparison.patched_names[name]
            entry = {"name": f"eco_{len(self.flops) + 1}", "kind": "flop", "register": register,
                     "pins": {"D": None, "Q": "eco_" + plain_name(register)}}
            reset = self.reset_net(name)
            if reset is not None:
                entry["pins"]["RESET_B"] = reset
            self.flops[name] = entry
        self.order = self.topological(module["cells"])
        for position, (cell_name, cell) in enumerate(self.order, start=1):
            kind, pin_map = gate_kind(cell["type"])
            instance = f"eco_g{position}"
            output_pin = next(pin for pin, direction in cell["port_directions"].items() if direction == "output")
            output_net = f"{instance}_{pin_map[output_pin].lower()}"
            bit_net[cell["connections"][output_pin][0]] = ("net", output_net)
            cell["eco_name"] = instance
        for cell_name, cell in self.order:
            kind, pin_map = gate_kind(cell["type"])
            pins = {}
            for pin, bits in cell["connections"].items():
                pins[pin_map[pin]] = self.net_of(bits[0], bit_net)
            self.cells.append({"name": cell["eco_name"], "kind": kind, "pins": pins})
        for name, port in ports.items():
            if port["direction"] != "output":
                continue
            flop = remap.outputs[name]
            net = self.net_of(port["bits"][0], bit_net)
            if flop in self.flops:
                self.flops[flop]["pins"]["D"] = net
            else:
                self.rewires.append({"inst": comparison.pairs[flop], "pin": "D", "net": net})
        self.cells = sorted(self.flops.values(), key=lambda entry: entry["name"]) + self.cells
        self.module = module
        self.bit_net = bit_net

    def net_of(self, bit, bit_net):
        if bit in ("0", "1"):
            fail("re-mapped patch needs a constant, which no spare cell supplies")
        source = bit_net[bit]
        if source[0] == "new":
            return self.flops[source[1]]["pins"]["Q"]
        return source[1]

    def reset_net(self, name):
        instance = self.comparison.patched.flops[name]
        cell = self.comparison.patched.cells[instance.cell]
        if cell.clear is None:
            return None
        pins = function_inputs(cell.clear)
        if len(pins) != 1:
            fail(f"reset of {name} is not a single pin")
        net = self.comparison.patched.pin_net(instance, pins[0])
        leaf = self.plan.cone.leaf(net, late=True)
        if leaf is None or leaf[0] == "new":
            fail(f"reset net {net} of {name} has no counterpart in the base")
        if leaf[0] == "const":
            return None
        if leaf[2]:
            fail(f"reset net {net} of {name} is in the base only inverted")
        # The reset branch that a neighbouring register of the base uses, rather than the tree's root.
        comparison = self.comparison
        value = comparison.patched_sim.value(net)
        prefix = comparison.patched_names[name].split(".")[0] + "."
        for patched_name, base_name in sorted(comparison.pairs.items()):
            if not comparison.patched_names[patched_name].startswith(prefix):
                continue
            base_instance = comparison.base.flops[base_name]
            base_net = comparison.base.pin_net(base_instance, pins[0])
            if comparison.base_sim.values.get(base_net) == value:
                return base_net
        return leaf[1]

    def topological(self, cells):
        drivers = {}
        for name, cell in cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    drivers[cell["connections"][pin][0]] = name
        order = []
        state = {}

        def visit(name):
            stack = [(name, False)]
            while stack:
                current, finished = stack.pop()
                if finished:
                    if state.get(current) != "done":
                        state[current] = "done"
                        order.append((current, cells[current]))
                    continue
                if state.get(current):
                    continue
                state[current] = "open"
                stack.append((current, True))
                cell = cells[current]
                for pin, direction in cell["port_directions"].items():
                    if direction == "input" and cell["connections"][pin][0] in drivers:
                        stack.append((drivers[cell["connections"][pin][0]], False))

        for name in sorted(cells):
            visit(name)
        return order

    def depth(self):
        level = {}
        for cell in self.cells:
            if cell["kind"] == "flop":
                continue
            pins = SPARE_KINDS[cell["kind"]][1]
            inputs = [cell["pins"][pin] for pin in pins[:-1]]
            output = cell["pins"][pins[-1]]
            level[output] = 1 + max(level.get(net, 0) for net in inputs)
        return max(level.values(), default=0)

    def counts(self):
        counts = {}
        for cell in self.cells:
            counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
        return counts

    def json(self):
        return {"cells": self.cells, "rewire": self.rewires}


def check_pins(cells):
    """Spare kinds' pins against the Liberty; returns the differences."""
    problems = []
    for kind, (cell_name, pins) in SPARE_KINDS.items():
        cell = cells.get(cell_name)
        if cell is None:
            problems.append(f"{cell_name} is not in the Liberty")
            continue
        known = set(cell.inputs) | set(cell.outputs)
        missing = [pin for pin in pins if pin not in known]
        if missing:
            problems.append(f"{cell_name} has no pin {', '.join(missing)}")
    return problems


def next_state_signal(comparison, name, names, lines, declared):
    """Signal of a patched register's next state, with its clock gates' enables as a hold."""
    simulation = comparison.patched_sim
    design = comparison.patched
    instance = design.flops[name]
    cell = design.cells[instance.cell]
    data = cone_assigns(simulation, design.pin_net(instance, "D"), "p", names, lines, declared)
    gates = design.clock_path(design.pin_net(instance, cell.clock_pin))[2]
    if not gates:
        return data
    enables = []
    for gate in gates:
        gate_instance = design.netlist.instances[gate]
        pins = design.cells[gate_instance.cell].enable_pins
        enables.append("(" + " | ".join(cone_assigns(simulation, design.pin_net(gate_instance, pin), "p", names,
                                                     lines, declared) for pin in pins) + ")")
    variable = "reg:" + comparison.patched_names[name]
    if variable not in names:
        names[variable] = f"v{len(names)}"
    enable = " & ".join(enables)
    return f"((({enable}) & {data}) | (~({enable}) & {names[variable]}))"


def patch_counterexamples(comparison, patch, cells, work_dir, yosys, rng, count=4):
    """Patterns on which the patch and the patched synthesis give a register different next states.

    Each changed register is a miter of the patched synthesis' cone and the patch over the base's cones,
    both read from the same register outputs; no model means the patch is right for that register.
    """
    os.makedirs(work_dir, exist_ok=True)
    targets = [(name, entry["pins"]["D"]) for name, entry in patch.flops.items()]
    for rewire in patch.rewires:
        name = next(patched for patched, base_name in comparison.pairs.items() if base_name == rewire["inst"])
        targets.append((name, rewire["net"]))
    new_nets = {entry["pins"]["Q"]: "reg:" + entry["register"] for entry in patch.flops.values()}
    gate_cells = [cell for cell in patch.cells if cell["kind"] != "flop"]
    driven = {cell["pins"][SPARE_KINDS[cell["kind"]][1][-1]] for cell in gate_cells}
    modules = []
    commands = []
    for position, (name, net) in enumerate(targets):
        names = {}
        lines = []
        declared = set()

        def signal(current):
            if current in new_nets:
                variable = new_nets[current]
                if variable not in names:
                    names[variable] = f"v{len(names)}"
                return names[variable]
            if current in driven:
                return "e_" + plain_name(current)
            return cone_assigns(comparison.base_sim, current, "b", names, lines, declared)

        patched_signal = next_state_signal(comparison, name, names, lines, declared)
        for cell in gate_cells:
            master, pins = SPARE_KINDS[cell["kind"]]
            library_cell = cells[master]
            tree = library_cell.outputs[pins[-1]]
            inputs = {pin: signal(cell["pins"][pin]) for pin in pins[:-1]}
            lines.append(f"  wire e_{plain_name(cell['pins'][pins[-1]])} = {verilog_expression(tree, inputs)};")
        patch_signal = signal(net)
        inputs = sorted(signal for key, signal in names.items() if isinstance(key, str))
        module = f"check_{position}"
        modules.append("\n".join([f"module {module}({', '.join(inputs + ['difference'])});"]
                                 + [f"  input {item};" for item in inputs] + ["  output difference;"]
                                 + lines + [f"  assign difference = {patched_signal} ^ {patch_signal};",
                                            "endmodule", ""]))
        for attempt in range(count):
            fixed = rng.sample(inputs, len(inputs) // 10) if attempt else []
            settings = " ".join(f"-set {item} {rng.randint(0, 1)}" for item in fixed)
            commands.append((position, names, f"sat -set difference 1 {settings} -show-inputs {module}"))
    path = os.path.join(work_dir, "patch_miters.v")
    with open(path, "w") as handle:
        handle.write("\n".join(modules))
    script = [f"read_verilog {path}"] + [f"tee -o {os.path.join(work_dir, f'patch_sat_{index}.txt')} {command}"
                                         for index, (_, _, command) in enumerate(commands)]
    script_path = os.path.join(work_dir, "patch_sat.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = run_yosys([yosys, "-q", "-s", script_path])
    if result.returncode != 0:
        with open(os.path.join(work_dir, "patch_sat.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        fail(f"Yosys SAT run on the patch failed (see {work_dir}/patch_sat.log)")
    found = {}
    for index, (position, names, _) in enumerate(commands):
        text = open(os.path.join(work_dir, f"patch_sat_{index}.txt")).read()
        if "SAT solving finished - model found" in text:
            variables = {value: key for key, value in names.items() if isinstance(key, str)}
            assignment = {variables[item]: int(bits) for item, bits in
                          re.findall(r"^\s+\\(v\d+)\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M)}
            found.setdefault(targets[position][0], []).append(assignment)
        elif "SAT solving finished - no model found" not in text:
            fail(f"Yosys SAT run on the patch gave no verdict (see {work_dir}/patch_sat_{index}.txt)")
    return found


# PATCHED NETLIST

def net_text(net, ranges):
    if net == "$0":
        return "1'b0"
    if net == "$1":
        return "1'b1"
    if net == "$x":
        return "1'bx"
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in ranges:
        return f"{verilog_identifier(match.group(1))}[{match.group(2)}]"
    return verilog_identifier(net)


def apply_patch(netlist, patch_data, reference):
    """The base's instances with the patch on fresh cells.

    Fresh flops take the patched synthesis' instance names, so that registers pair by name in the check,
    and the clock and scan enable of a reference flop of the base.
    """
    instances = dict(netlist.instances)
    for rewire in patch_data["rewire"]:
        instance = instances.get(rewire["inst"])
        if instance is None or rewire["pin"] not in instance.pins:
            fail(f"rewire names no pin {rewire['inst']}/{rewire['pin']} of the base")
        copy = Instance(instance.cell, instance.name)
        copy.pins = dict(instance.pins)
        copy.pins[rewire["pin"]] = [rewire["net"]]
        instances[copy.name] = copy
    for cell in patch_data["cells"]:
        master, pins = SPARE_KINDS[cell["kind"]]
        if cell["kind"] == "flop":
            name = reference["flop names"].get(cell["register"], cell["name"])
            instance = Instance(master, name)
            instance.pins = {"D": [cell["pins"]["D"]], "Q": [cell["pins"]["Q"]],
                             "CLK": [reference["CLK"]], "SCE": [reference["SCE"]], "SCD": ["$0"],
                             "RESET_B": [cell["pins"].get("RESET_B", "$1")]}
        else:
            instance = Instance(master, cell["name"])
            instance.pins = {pin: [cell["pins"][pin]] for pin in pins}
        if instance.name in instances:
            fail(f"patch cell {instance.name} clashes with a base instance")
        instances[instance.name] = instance
    return instances


def ungate(design, instances):
    """Flops behind clock gates moved onto the gates' clock with a hold mux on their data, in place.

    Only for the check: an ungated spare flop with a hold mux is compared with a gated register.
    """
    added = 0
    for name, original in design.flops.items():
        cell = design.cells[original.cell]
        root, inverted, gates, _ = design.clock_path(design.pin_net(original, cell.clock_pin))
        if not gates:
            continue
        if inverted:
            fail(f"{name} is clocked through an inverting gate path")
        instance = Instance(instances[name].cell, name)
        instance.pins = dict(instances[name].pins)

        def cell_output(master, pins):
            nonlocal added
            added += 1
            output = f"eco_ungate_{added}"
            helper = Instance(master, f"eco_ungate_cell_{added}")
            helper.pins = {pin: [net] for pin, net in pins.items()}
            helper.pins["X"] = [output]
            instances[helper.name] = helper
            return output

        enable = None
        for gate in gates:
            gate_instance = design.netlist.instances[gate]
            pins = design.cells[gate_instance.cell].enable_pins
            term = design.pin_net(gate_instance, pins[0])
            for pin in pins[1:]:
                term = cell_output("sg13g2_or2_1", {"A": term, "B": design.pin_net(gate_instance, pin)})
            enable = term if enable is None else cell_output("sg13g2_and2_1", {"A": enable, "B": term})
        state = state_net(design, original)
        if state is None:
            fail(f"{name} has no output to hold")
        instance.pins["D"] = [cell_output("sg13g2_mux2_1", {"A0": state, "A1": instance.pins["D"][0],
                                                            "S": enable})]
        instance.pins[cell.clock_pin] = [root]
        instances[name] = instance
    return added


def write_netlist(netlist, instances, path):
    ranges = netlist.ranges
    port_bits = set()
    for name in netlist.port_order:
        port_bits.update(netlist.expand(name))
    nets = set()
    for instance in instances.values():
        for bits in instance.pins.values():
            nets.update(bits)
    for left, right in netlist.assigns:
        nets.update((left, right))
    lines = [f"module {netlist.name} ({', '.join(verilog_identifier(name) for name in netlist.port_order)});"]
    for name in netlist.port_order:
        direction, bus = netlist.ports[name]
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        lines.append(f"  {direction} {width}{verilog_identifier(name)};")
    buses = set()
    for net in sorted(nets):
        if net.startswith("$") or net in port_bits:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if match and match.group(1) in ranges:
            buses.add(match.group(1))
            continue
        lines.append(f"  wire {verilog_identifier(net)};")
    for bus in sorted(buses - set(netlist.ports)):
        msb, lsb = ranges[bus]
        lines.append(f"  wire [{msb}:{lsb}] {verilog_identifier(bus)};")
    for instance in instances.values():
        connections = []
        for pin, bits in instance.pins.items():
            if not bits:
                text = ""
            elif len(bits) == 1:
                text = net_text(bits[0], ranges)
            else:
                text = "{" + ", ".join(net_text(bit, ranges) for bit in bits) + "}"
            connections.append(f".{verilog_identifier(pin)}({text})")
        lines.append(f"  {instance.cell} {verilog_identifier(instance.name)} ({', '.join(connections)});")
    for left, right in netlist.assigns:
        lines.append(f"  assign {net_text(left, ranges)} = {net_text(right, ranges)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN

def unproven_points(names, patched):
    """Unproven equivalence names as ('register', patched flop), ('output', port) or ('enable', gate)."""
    points = []
    for name in names:
        name = name.lstrip("\\")
        name = re.sub(r"_gold$", "", name)
        if name.endswith(".IQ") and name[:-3] in patched.flops:
            points.append(("register", name[:-3]))
        elif name.endswith(".enable"):
            points.append(("enable", name[:-7]))
        else:
            points.append(("output", name))
    return points


def driving_register(design, net):
    """The flop that drives net through buffers, or None."""
    while True:
        source = design.driver.get(net)
        if source is None:
            return None
        if source[0] == "alias":
            net = source[1]
            continue
        if source[0] != "pin":
            return None
        instance = design.netlist.instances[source[1]]
        if design.cells[instance.cell].kind == "flop":
            return instance.name
        single = design.single_input(instance)
        if single is None or single[1]:
            return None
        net = design.pin_net(instance, single[0])


def reference_flop(comparison, registers):
    """An ungated base flop beside the changed ones, whose clock and scan enable a fresh flop copies."""
    base = comparison.base
    prefixes = {name.split(".")[0] for name in registers}
    candidates = []
    for name, base_name in sorted(comparison.pairs.items()):
        if comparison.base_next[base_name]["gated"]:
            continue
        candidates.append((name.split(".")[0] not in prefixes, base_name))
    if not candidates:
        fail("no ungated base flop to copy a clock from")
    instance = base.flops[sorted(candidates)[0][1]]
    cell = base.cells[instance.cell]
    scan_enable = "$0"
    for pin in cell.inputs:
        if pin not in ("D", cell.clock_pin) and pin in function_inputs(cell.next_state) and pin.startswith("SCE"):
            scan_enable = base.pin_net(instance, pin)
    return {"CLK": base.pin_net(instance, cell.clock_pin), "SCE": scan_enable}


def main():
    parser = argparse.ArgumentParser(description="Logic patch of a metal-only ECO on spare cells.")
    parser.add_argument("--base", required=True, help="base netlist, written from its final database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty with cell functions")
    parser.add_argument("--out", help="patch JSON, written only when the check passes")
    parser.add_argument("--netlist", required=True, help="base netlist with the patch on fresh cells")
    parser.add_argument("--work", required=True, help="folder for intermediate files and logs")
    parser.add_argument("--break-patch", help="JSON naming registers whose patch is left out, to see the check fail")
    parser.add_argument("--tie-low", default="scan_en", help="inputs held low in functional mode")
    parser.add_argument("--ignore", default="scan_out", help="outputs not compared")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each equivalence run")
    parser.add_argument("--arrivals", help="'net arrival_ns' lines of the base's final timing (slow corner)")
    parser.add_argument("--latest", type=float, help="latest arrival, ns, of a base logic net that may be tapped")
    parser.add_argument("--final-mux", action="store_true",
                        help="a kept mux2 as the only stage after a changed register's base D")
    arguments = parser.parse_args()
    if arguments.latest is not None and arguments.arrivals is None:
        fail("--latest needs --arrivals")
    os.makedirs(arguments.work, exist_ok=True)
    tied = arguments.tie_low.split()
    ignored = arguments.ignore.split()

    def log(text):
        print(text, flush=True)

    # READ
    cells = load_cells(arguments.liberty)
    for problem in check_pins(cells):
        fail(f"spare kind pins: {problem}")
    log(f"spare kinds: every pin name is in {os.path.basename(arguments.liberty)}")
    base = Design(Netlist(arguments.base), cells, {net: 0 for net in tied})
    patched = Design(Netlist(arguments.patched), cells, {net: 0 for net in tied})
    log(f"base {arguments.base}: {len(base.flops)} flops, {len(base.logic)} logic cells")
    log(f"patched {arguments.patched}: {len(patched.flops)} flops, {len(patched.logic)} logic cells")

    # LATE NETS
    # A tap adds the patch's stages after the base's path to that net. Logic nets that arrive after
    # --latest are not tapped; register outputs and inputs always may be.
    if arguments.arrivals:
        arrivals = {}
        with open(arguments.arrivals) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{arguments.arrivals}:{number}: not 'net arrival_ns': {line.strip()}")
                arrivals[fields[0].replace("\\", "")] = float(fields[1])
        late = set()
        for net, source in base.driver.items():
            if source[0] != "pin":
                continue
            if base.cells[base.netlist.instances[source[1]].cell].kind != "logic":
                continue
            arrival = arrivals.get(net.replace("\\", ""))
            if arrival is not None and arguments.latest is not None and arrival > arguments.latest:
                late.add(net)
        base.late = late
        base.arrivals = arrivals
        if arguments.latest is not None:
            log(f"late nets: {len(late)} base logic nets arrive after {arguments.latest} ns and are not tapped "
                f"({len(arrivals)} arrivals read)")
    else:
        base.late = set()
        base.arrivals = {}

    # SIMULATION
    comparison = Comparison(base, patched, arguments.patterns, arguments.seed, log)
    boxes = os.path.join(arguments.work, "boxes.v")
    box_types = write_boxes([base, patched], boxes)
    renames = {base_name: name for name, base_name in comparison.pairs.items() if name != base_name}

    # CHANGED REGISTERS
    # Yosys decides which registers changed; simulation alone misses changes behind rare decodes.
    found, unproven = run_equivalence(arguments.patched, arguments.base, renames, boxes, box_types,
                                      arguments.liberty, os.path.join(arguments.work, "diagnosis"), tied, ignored,
                                      arguments.yosys, arguments.timeout)
    log(f"base against patched synthesis: {found} points compared, {len(unproven)} differ")
    changed_registers = []
    for kind, name in unproven_points(unproven, patched):
        if kind == "register":
            if name not in comparison.pairs:
                fail(f"register {name} differs but has no counterpart")
            changed_registers.append((name, comparison.pairs[name]))
        elif kind == "enable":
            fail(f"clock-gate enable {name} differs, which the patch does not handle")
    changed_registers.sort()
    new_registers = sorted(name for name in patched.flops if name not in comparison.pairs)
    for kind, name in unproven_points(unproven, patched):
        if kind == "output" and driving_register(patched, name) not in [pair[0] for pair in changed_registers]:
            fail(f"output {name} differs and is not driven by a changed register, which the patch does not handle")
    rng = random.Random(arguments.seed)
    examples = counterexamples(comparison, changed_registers, os.path.join(arguments.work, "sat"),
                               arguments.yosys, 24, rng)
    added = 0
    for (name, _), found_examples in zip(changed_registers, examples):
        if not found_examples:
            fail(f"SAT found no pattern on which {name} differs")
        for assignment in found_examples:
            comparison.extra.append(assignment)
            added += 1 + comparison.neighbours(assignment)
    comparison.simulate(arguments.seed + 200)
    changed, problems = comparison.differences(set(ignored))
    comparison.refine(changed)
    comparison.simulate(arguments.seed + 300)
    changed, problems = comparison.differences(set(ignored))
    for problem in problems:
        fail(problem)
    simulated = sorted(name for kind, name, _ in changed if kind == "register")
    expected = sorted(name for name, _ in changed_registers)
    if simulated != expected:
        fail(f"simulation and Yosys disagree on the changed registers: {sorted(set(simulated) ^ set(expected))}")
    log(f"patterns: {comparison.mask.bit_length()} ({added} around SAT counterexamples)")
    log("new registers:")
    for name in new_registers:
        log(f"  {comparison.patched_names[name]}")
    log("changed registers:")
    for name in expected:
        log(f"  {comparison.patched_names[name]} (base {comparison.pairs[name]})")

    # PATCH LOGIC
    # Terms are chosen on the patterns so far and then checked by SAT, register by register. A wrong
    # term brings patterns around its counterexample before the next try.
    targets = [item for item in changed if item[0] in ("new", "register")]
    for attempt in range(1, 6):
        log(f"patch logic, try {attempt}:")
        plan = Plan(comparison, targets, log)
        remap = Remap(plan, os.path.join(arguments.work, "remap"), arguments.yosys, arguments.liberty, log,
                      arguments.final_mux)
        patch = Patch(comparison, plan, remap)
        found = patch_counterexamples(comparison, patch, cells, os.path.join(arguments.work, "sat"),
                                      arguments.yosys, rng)
        if not found:
            log("SAT: every changed and new register gets its patched next state")
            break
        log(f"SAT: {len(found)} registers get a wrong next state, patterns added around the counterexamples")
        for name, assignments in sorted(found.items()):
            for assignment in assignments:
                comparison.extra.append(assignment)
                comparison.neighbours(assignment)
        comparison.simulate(arguments.seed + 2000 + attempt)
    else:
        fail("the patch is still wrong after five tries")
    patch_data = patch.json()
    counts = patch.counts()
    gates = sum(count for kind, count in counts.items() if kind != "flop")
    log(f"patch: {counts.get('flop', 0)} flops and {gates} gates, longest chain {patch.depth()} gates, "
        f"at least {clusters_needed(counts)} spare clusters")
    for kind in SPARE_KINDS:
        if kind in counts:
            log(f"  {kind:6} {counts[kind]}")
    if base.arrivals:
        tapped = set()
        for cell in patch.cells:
            # A spare flop's reset is an asynchronous pin, not a path that the patch lengthens.
            tapped.update(net for pin, net in cell["pins"].items()
                          if net and not net.startswith("eco_") and pin != "RESET_B")
        timed = sorted(((base.arrivals[net.replace("\\", "")], net) for net in tapped
                        if net.replace("\\", "") in base.arrivals), reverse=True)
        for arrival, net in timed[:5]:
            log(f"  tapped base net {net}: arrival {arrival:.3f} ns (base, slow corner)")

    # BROKEN PATCH
    if arguments.break_patch:
        dropped = set(json.load(open(arguments.break_patch))["drop"])
        registers = {base_name: comparison.patched_names[name] for name, base_name in comparison.pairs.items()}
        kept = [rewire for rewire in patch_data["rewire"] if registers.get(rewire["inst"]) not in dropped]
        if len(kept) == len(patch_data["rewire"]):
            fail(f"{arguments.break_patch} names no rewired register")
        patch_data["rewire"] = kept
        log(f"broken on purpose: the rewire of {', '.join(sorted(dropped))} is left out")

    # EQUIVALENCE
    reference = reference_flop(comparison, [comparison.patched_names[name] for name in expected])
    reference["flop names"] = {comparison.patched_names[name]: name for name in new_registers}
    instances = apply_patch(base.netlist, patch_data, reference)
    write_netlist(base.netlist, instances, arguments.netlist)
    gold, gate = arguments.patched, arguments.netlist
    # Yosys compares a register's data and ignores its clock, so gated registers are moved onto an
    # ungated clock with a hold mux in both netlists when a new register was gated.
    if any(comparison.patched_next[name]["gated"] for name in new_registers):
        gold = os.path.join(arguments.work, "patched_ungated.v")
        gold_instances = dict(patched.netlist.instances)
        ungate(patched, gold_instances)
        write_netlist(patched.netlist, gold_instances, gold)
        gate = os.path.join(arguments.work, "patched_base_ungated.v")
        ungate(base, instances)
        write_netlist(base.netlist, instances, gate)
        log(f"gated registers compared through hold muxes ({gold}, {gate})")
    found, unproven = run_equivalence(gold, gate, renames, boxes, box_types, arguments.liberty,
                                      os.path.join(arguments.work, "check"), tied, ignored, arguments.yosys,
                                      arguments.timeout)
    log(f"patched base against patched synthesis: {found} points compared, {len(unproven)} unproven")
    if unproven:
        for name in unproven[:20]:
            log(f"  unproven {name}")
        fail(f"{len(unproven)} points of the patched base are not proven equal to the patched synthesis")
    if arguments.out and not arguments.break_patch:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            json.dump(patch_data, handle, indent=1)
            handle.write("\n")
        log(f"wrote {arguments.out}")
    log(f"PASS eco_patch: {counts.get('flop', 0)} flops and {gates} gates, every register and output proven")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL eco_patch: {error}", flush=True)
        sys.exit(1)
