#!/usr/bin/env python3
#==============================================================================
# eco_patch.py : functional patch for the frozen layout
#==============================================================================
"""Puts the patched synthesis's logic for the end points that the RTL patch
reaches (eco_compare.py) into the frozen layout, as a Tcl patch for the
layout tool.

Both netlists are simulated on the same random register states, and each
net of the patched synthesis in the fan-in of a changed end point is taken
from the layout where a layout net has the same values and a SAT solver
proves the two equal. The rest of that fan-in is new logic. New registers
take the clock of a register that shares theirs."""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Solver

#==============================================================================
# Liberty pin directions and functions
#==============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells[name] = pins
    return cells


#==============================================================================
# Netlist
#==============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhBDH][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.ports = {}          # bit name -> direction
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin bit: net})
        self.aliases = {}        # net -> net, from assign
        self.parse(stream)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, stream, position):
        """Returns the bits of one connection, most significant first."""
        kind, value = stream[position]
        if kind == "mark" and value == "{":
            bits = []
            position += 1
            while not (stream[position] == ("mark", "}")):
                part, position = self.expression(stream, position)
                bits += part
                if stream[position] == ("mark", ","):
                    position += 1
            return bits, position + 1
        if kind == "const":
            size, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[digits[0].lower()])
            width = int(size)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
        name = value
        position += 1
        if position < len(stream) and stream[position] == ("mark", "["):
            index = stream[position + 1][1]
            if stream[position + 2] == ("mark", ":"):
                low = stream[position + 3][1]
                msb, lsb = int(index), int(low)
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
            return [f"{name}[{index}]"], position + 3
        return self.bits(name), position

    def parse(self, stream):
        position = 0
        length = len(stream)
        while position < length:
            kind, value = stream[position]
            if kind == "id" and value in ("module", "endmodule"):
                if value == "module":
                    while stream[position] != ("mark", ";"):
                        position += 1
                position += 1
                continue
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if stream[position] == ("mark", "["):
                    bus = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                    position += 5
                while True:
                    name = stream[position][1]
                    if bus:
                        self.widths[name] = bus
                    if value != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = value
                    position += 1
                    if stream[position] == ("mark", ","):
                        position += 1
                        continue
                    break
                position += 1
                continue
            if kind == "id" and value == "assign":
                left, position = self.expression(stream, position + 1)
                position += 1
                right, position = self.expression(stream, position)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
                continue
            if kind == "id":
                master = value
                name = stream[position + 1][1]
                position += 2
                if stream[position] != ("mark", "("):
                    raise SyntaxError(f"instance {name} of {master}: '(' expected")
                position += 1
                pins = {}
                while stream[position] != ("mark", ")"):
                    if stream[position] == ("mark", ","):
                        position += 1
                        continue
                    pin = stream[position + 1][1]
                    position += 3
                    if stream[position] == ("mark", ")"):
                        position += 1
                        continue
                    bits, position = self.expression(stream, position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.instances[name] = (master, pins)
                position += 2
                continue
            raise SyntaxError(f"unexpected {stream[position]} at token {position}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


#==============================================================================
# Signatures
#==============================================================================

DRIVE = re.compile(r"x(p?\d+)f?_ASAP7_75t_(L|R|SL)$")
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def function_of(master):
    return DRIVE.sub("", master)


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ICG)", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", function_of(master)) is not None


def compile_function(text):
    """A Liberty function as a Python expression over pin values."""
    expression = re.sub(r"\s+", " ", text.strip())
    expression = re.sub(r"([\w\)])\s+(?=[\w!\(])", r"\1 * ", expression)
    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK")


def leaf_value(name):
    """Random bits of a leaf, the same in every netlist: half of them even,
    a quarter mostly zero and a quarter mostly one, so that wide compares
    and zero tests change too."""
    generator = random.Random(name)
    quarter = WIDTH // 4
    even = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return even | (sparse << (2 * quarter)) | (dense << (3 * quarter))


class Simulation:
    """Drivers, loads and signatures of one netlist. Register outputs, macro
    outputs and input ports are the free inputs."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.macros:
            return "output" if base in self.macros[master] else "input"
        if master not in self.cells:
            raise KeyError(f"no Liberty cell {master}")
        return self.cells[master].get(base, ("input", None))[0]

    def leaf(self, net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if net not in self.driver:
            return leaf_value("port " + net)
        name, pin = self.driver[net]
        master = self.netlist.instances[name][0]
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if master in self.macros:
            return leaf_value(f"macro {name} {pin}")
        if is_register(master):
            state = leaf_value("register " + name)
            return (~state & MASK) if pin == "QN" else state
        return None

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: self.netlist.resolve(n) for p, n in pins.items()
                      if self.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master][pin][1]
            if function is None:
                raise KeyError(f"{master} pin {pin} has no function")
            if function not in FUNCTIONS:
                FUNCTIONS[function] = compile_function(function)
            self.values[current] = FUNCTIONS[function]({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


FUNCTIONS = {}


#==============================================================================
# Proofs
#==============================================================================

def parse_function(text):
    """A Liberty function as a tree: (op, operands) or a pin name."""
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            take()
        elif token == "!":
            node = ("not", [primary()])
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def both():
        nodes = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def either():
        nodes = [both()]
        while peek() in ("+", "|"):
            take()
            nodes.append(both())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    return either()


class Encoder:
    """Clauses of one miter. Leaves of the same name share a variable."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.leaves = {}

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = self.new()
        return self.leaves[name]

    def node(self, tree, pins):
        if isinstance(tree, str):
            return pins[tree]
        op, operands = tree
        if op == "const":
            return 1 if operands else -1
        inputs = [self.node(operand, pins) for operand in operands]
        if op == "not":
            return -inputs[0]
        out = self.new()
        if op == "and":
            for literal in inputs:
                self.clauses.append([-out, literal])
            self.clauses.append([out] + [-literal for literal in inputs])
        elif op == "or":
            for literal in inputs:
                self.clauses.append([out, -literal])
            self.clauses.append([-out] + inputs)
        else:
            a, b = inputs
            self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out


TREES = {}
CONE_LIMIT = 20000
CONFLICT_LIMIT = 200000


def encode(simulation, net, encoder, cache):
    """The literal of a net, with its cone down to registers, macros and
    ports added to the encoder. None where the cone is too large."""
    net = simulation.netlist.resolve(net)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        if len(cache) > CONE_LIMIT:
            return None
        leaf = leaf_literal(simulation, current, encoder)
        if leaf is not None:
            cache[current] = leaf
            stack.pop()
            continue
        name, pin = simulation.driver[current]
        master, pins = simulation.netlist.instances[name]
        inputs = {p: simulation.netlist.resolve(n) for p, n in pins.items()
                  if simulation.direction(master, p) != "output"}
        missing = [n for n in inputs.values() if n not in cache]
        if missing:
            stack.extend(missing)
            continue
        function = simulation.cells[master][pin][1]
        if function not in TREES:
            TREES[function] = parse_function(function)
        cache[current] = encoder.node(TREES[function], {p: cache[n] for p, n in inputs.items()})
        stack.pop()
    return cache[net]


def leaf_literal(simulation, net, encoder):
    if net.startswith("1'b"):
        return 1 if net == "1'b1" else -1
    if net not in simulation.driver:
        return encoder.leaf("port " + net)
    name, pin = simulation.driver[net]
    master = simulation.netlist.instances[name][0]
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return -1
    if master in simulation.macros:
        return encoder.leaf(f"macro {name} {pin}")
    if is_register(master):
        state = encoder.leaf("register " + name)
        return -state if pin == "QN" else state
    return None


def proved_equal(first, first_net, second, second_net):
    """True where a SAT solver shows that the two nets never differ."""
    encoder = Encoder()
    a = encode(first, first_net, encoder, {})
    b = encode(second, second_net, encoder, {})
    if a is None or b is None:
        return False
    differ = encoder.new()
    encoder.clauses += [[-differ, a, b], [-differ, -a, -b], [differ, -a, b], [differ, a, -b], [differ]]
    with Solver(name="cadical153", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(CONFLICT_LIMIT)
        return solver.solve_limited() is False


#==============================================================================
# End points
#==============================================================================

def end_points(simulation):
    """The D and ENA pins of registers and clock gates, macro inputs and
    output ports, each with the net that feeds it. The scan outputs, which
    the chains drive in the layout alone, are left out."""
    netlist = simulation.netlist
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if is_register(master):
            for pin, net in pins.items():
                if pin in ("D", "ENA"):
                    points[(name, pin)] = netlist.resolve(net)
        elif master in simulation.macros:
            for pin, net in pins.items():
                if simulation.direction(master, pin) != "output" and not pin.startswith(("rclk", "wclk")):
                    points[(name, pin)] = netlist.resolve(net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = netlist.resolve(port)
    return points


#==============================================================================
# Patch
#==============================================================================

def tcl_name(name):
    return "{" + name + "}"


def useful(value):
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--changed", required=True, help="registers and instances that the RTL patch reaches")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-outputs", action="append", default=[],
                        help="MASTER:PIN,PIN of each macro's outputs")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP:TWIN")
    parser.add_argument("--tcl", required=True, help="patch for the layout tool")
    parser.add_argument("--report", required=True, help="summary, JSON")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    macros = {}
    for entry in arguments.macro_outputs:
        master, pins = entry.split(":")
        macros[master] = set(pins.split(","))
    twins = dict(entry.split(":") for entry in arguments.scan_twin)

    patched = Simulation(Netlist(arguments.patched), cells, macros)
    layout = Simulation(Netlist(arguments.layout), cells, macros)

    # Every net of the layout by its value. A gate's output is preferred to
    # a register's, and both to a buffer's, so that the patch taps no hold
    # chain where it can avoid one. Clock and scan nets are left out, and so
    # are the ports, which are read through their input buffers.
    candidates = defaultdict(list)
    for net, (name, pin) in layout.driver.items():
        master = layout.netlist.instances[name][0]
        if is_register(master) and pin != "QN":
            continue
        if net.startswith(("clknet", "clk_")) or "scan" in net:
            continue
        value = layout.value(net)
        if not useful(value):
            continue
        order = 2 if is_buffer(master) else (1 if is_register(master) else 0)
        candidates[value].append((order, net))
    for value in candidates:
        candidates[value] = [net for _, net in sorted(candidates[value])[:4]]

    # The registers and instances whose inputs the RTL patch reaches
    reached_registers = set()
    register_bits = []
    reached_instances = set()
    with open(arguments.changed) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2 or line.startswith("#"):
                continue
            kind, names = fields[0], fields[1:]
            if kind == "register":
                reached_registers.update(names)
                register_bits.append(names)
            elif kind == "instance":
                reached_instances.update(names)
            elif kind == "output":
                raise SystemExit(f"output {names[0]} changed, which the patch does not take")

    def rtl_name(instance):
        return re.sub(r"\$_\w+$", "", instance)

    # End points that the patch reaches, and registers that the layout lacks.
    # A value that differs where the RTL says nothing changed is a fault of
    # this script or of the netlists.
    layout_points = end_points(layout)
    changed = {}
    unchanged = []
    added_registers = []
    for point, net in sorted(end_points(patched).items()):
        instance = point[0]
        if instance != "port" and instance not in layout.netlist.instances:
            if instance not in added_registers:
                added_registers.append(instance)
            changed[point] = net
            continue
        if point not in layout_points:
            raise SystemExit(f"end point {point} is not in the layout")
        reached = rtl_name(instance) in reached_registers or instance in reached_instances
        differs = patched.value(net) != layout.value(layout_points[point])
        if differs and not reached:
            raise SystemExit(f"end point {point} differs, but the RTL patch does not reach it")
        if reached and (differs or not proved_equal(patched, net, layout, layout_points[point])):
            changed[point] = net
        elif reached:
            unchanged.append(point)
    for point in changed:
        if point[0] == "port":
            raise SystemExit(f"output port {point[1]} changed, which the patch does not take")
    # A reached register that synthesis left out has no end point
    taken = {rtl_name(p[0]) for p in list(changed) + unchanged}
    synthesized = {rtl_name(name) for name, (master, _) in patched.netlist.instances.items()
                   if is_register(master)}
    missing = [names[0] for names in register_bits
               if synthesized.intersection(names) and not taken.intersection(names)]
    left_out = [names[0] for names in register_bits if not synthesized.intersection(names)]
    if missing:
        raise SystemExit(f"registers that the patch reaches are not end points: {sorted(missing)[:5]}")

    # New gates: the fan-in of each changed end point, down to nets whose
    # value the layout has, to registers and to ports
    layout_net_of = {}
    new_gates = {}
    created = []
    refused = []

    def new_net(net):
        layout_net_of[net] = f"eco_net_{len(created)}"
        created.append(layout_net_of[net])

    stack = list(changed.values())
    while stack:
        net = stack.pop()
        if net in layout_net_of:
            continue
        name, pin, master, pins = None, None, None, {}
        if net in patched.driver:
            name, pin = patched.driver[net]
            master, pins = patched.netlist.instances[name]
        if name in added_registers:
            new_net(net)
            continue
        value = patched.value(net)
        twin = None
        for candidate in candidates.get(value, []):
            if proved_equal(patched, net, layout, candidate):
                twin = candidate
                break
            refused.append((net, candidate))
        if twin is not None:
            layout_net_of[net] = twin
            continue
        if name is None or is_register(master) or master in macros:
            raise SystemExit(f"net {net} has no twin in the layout")
        if master.startswith("TIE"):
            raise SystemExit(f"net {net} comes from tie cell {name}")
        new_net(net)
        new_gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if patched.direction(master, input_pin) != "output":
                stack.append(patched.netlist.resolve(input_net))

    def layout_net(net):
        net = patched.netlist.resolve(net)
        if net not in layout_net_of:
            new_net(net)
        return layout_net_of[net]

    lines = ["# Functional patch, written by flow/eco_patch.py", ""]
    gate_lines = []
    for name, (master, pins) in sorted(new_gates.items()):
        connections = " ".join(f"{pin} {tcl_name(layout_net(net))}" for pin, net in sorted(pins.items()))
        gate_lines.append(f"    {tcl_name('eco_' + name)} {master} {{{connections}}}")

    # A new register takes the clock and scan enable of a register that
    # shares its clock net in the patched synthesis
    register_lines = []
    for name in added_registers:
        master, pins = patched.netlist.instances[name]
        clock = patched.netlist.resolve(pins["CLK"])
        siblings = sorted(load for load, pin in patched.loads[clock]
                          if pin == "CLK" and load in layout.netlist.instances)
        if not siblings:
            raise SystemExit(f"register {name}: no register of the layout shares its clock")
        connections = " ".join(f"{pin} {tcl_name(layout_net(net))}" for pin, net in sorted(pins.items())
                               if pin != "CLK")
        register_lines.append(f"    {tcl_name(name)} {twins.get(master, master)} {tcl_name(siblings[0])} "
                              f"{{{connections}}}")

    point_lines = []
    for point, net in sorted(changed.items()):
        if point[0] in added_registers:
            continue
        point_lines.append(f"    {{{tcl_name(point[0])} {point[1]}}} {tcl_name(layout_net(net))}")

    lines += ["set eco_new_nets {"] + [f"    {net}" for net in created] + ["}", ""]
    lines += ["# instance master {pin net ...}", "set eco_new_gates {"] + gate_lines + ["}", ""]
    lines += ["# register master sibling {pin net ...}", "set eco_new_registers {"] + register_lines + ["}", ""]
    lines += ["# end point {instance pin} and its net", "set eco_end_points {"] + point_lines + ["}"]
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_function = defaultdict(int)
    for master, _ in new_gates.values():
        by_function[function_of(master)] += 1
    report = {
        "signature_bits": WIDTH,
        "changed_end_points": sorted(f"{p[0]}/{p[1]}" for p in changed if p[0] not in added_registers),
        "reached_end_points_proved_unchanged": sorted(f"{p[0]}/{p[1]}" for p in unchanged),
        "reached_registers_left_out_by_synthesis": sorted(left_out),
        "added_registers": added_registers,
        "new_gates": len(new_gates),
        "new_gates_by_function": dict(sorted(by_function.items())),
        "new_nets": len(created),
        "twins_refused": [f"{a} {b}" for a, b in refused],
        "layout_nets_tapped": sorted({v for v in layout_net_of.values() if not v.startswith("eco_net_")}),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_patch: {len(report['changed_end_points'])} end points changed, "
          f"{len(added_registers)} registers added, {len(new_gates)} gates new, "
          f"{len(report['layout_nets_tapped'])} layout nets tapped")


if __name__ == "__main__":
    sys.exit(main())
