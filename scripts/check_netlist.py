#==============================================================================
# check_netlist.py : gate-level netlist and Liberty reader for checks
#==============================================================================

import gzip
import re


class CheckError(Exception):
    pass


#==============================================================================
# Verilog netlist
#==============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: cannot parse {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return [str((value >> bit) & 1) for bit in range(int(width or 32) - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend((digit if digit != "?" else "z") * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    return (["0"] * width + bits)[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError("netlist ends early")
        _, value = self.items[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {value!r} after {self.context()}")
        self.position += 1
        return value

    def context(self):
        return " ".join(value for _, value in self.items[max(0, self.position - 8):self.position])

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            if self.peek()[1] != "module":
                raise CheckError(f"netlist: unexpected {self.peek()[1]!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                    continue
                self.take()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise CheckError(f"netlist: cannot parse {keyword!r} after {self.context()}")
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, ansi=False):
        self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not ansi:
            self.take(";")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            return [f"const:{bit}" for bit in constant_bits(self.take())]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


class Netlist:
    """Flat view: the leaf cells with the nets on their pins."""

    def __init__(self, path, top=None):
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        modules = Parser(text).modules()
        if not modules:
            raise CheckError(f"no module in {path}")
        if top is None:
            used = {master for module in modules.values() for master, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CheckError(f"netlist {path} has {len(tops)} top modules, name one")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"module {top} is not in {path}")
        self.top = modules[top]
        self.instances = []
        self.aliases = {}
        self.flatten(modules, self.top, "", {})

    def flatten(self, modules, module, prefix, outer):
        def local(bit):
            if bit.startswith("const:"):
                return bit
            if bit in outer:
                return outer[bit]
            return prefix + bit

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise CheckError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, {master} has {len(formal)}")
                    for inner, bit in zip(formal, bits):
                        mapping[inner] = local(bit)
                self.flatten(modules, child, f"{prefix}{name}.", mapping)
            else:
                self.instances.append((master, prefix + name,
                                       {pin: [local(bit) for bit in bits] for pin, bits in pins.items()}))

    # An assign merges two nets, and a lookup follows the merges
    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.aliases[second] = first

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


#==============================================================================
# Liberty
#==============================================================================

LIBERTY = re.compile(r"""
    (?P<open>\b(?P<group>\w+)\s*\((?P<argument>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>\b(?P<key>direction|clock|clock_gating_integrated_cell)\s*:\s*"?(?P<value>[^;"]*)"?\s*;)
""", re.X)

COMMENT = re.compile(r"/\*.*?\*/", re.S)


SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_item(match, stack, cell, cells, wanted, path):
    if match.group("open"):
        group = match.group("group")
        stack.append((group, match.group("argument").strip().strip('"')))
        if group == "cell" and len(stack) == 2:
            name = stack[-1][1]
            cell = Cell(name) if wanted is None or name in wanted else None
            if cell is not None:
                cells[name] = cell
        elif cell is not None and group in SEQUENTIAL_GROUPS:
            cell.sequential = True
    elif match.group("close"):
        if not stack:
            raise CheckError(f"{path}: unbalanced braces")
        group, _ = stack.pop()
        if group == "cell":
            cell = None
    elif cell is not None:
        owner = next((argument for group, argument in reversed(stack) if group in ("pin", "bus")), None)
        key, value = match.group("key"), match.group("value").strip()
        if key == "direction" and owner is not None and stack[-1][0] in ("pin", "bus"):
            cell.directions.setdefault(owner, value)
        elif key == "clock" and owner is not None and value == "true":
            cell.clocks.add(owner)
        elif key == "clock_gating_integrated_cell":
            cell.clock_gate = True
    return cell


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as channel:
                text = channel.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        text = COMMENT.sub(lambda comment: "\n" * comment.group().count("\n"), text)
        for line in text.split("\n"):
            # Tables make up most of a file and hold none of these
            if "{" not in line and "}" not in line and "direction" not in line and "clock" not in line:
                continue
            for match in LIBERTY.finditer(line):
                cell = liberty_item(match, stack, cell, cells, wanted, path)
        if stack:
            raise CheckError(f"{path}: file ends inside a group")
    return cells
