#!/usr/bin/env python3
#==============================================================================
# power_breakdown.py : workload power by unit, kind, gating group and macro
#==============================================================================

import argparse
import gzip
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from power_components import PowerError, number, read_groups, read_instances, read_run_log

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import rfu_model as model  # noqa: E402

W_TO_UW = 1e6
TEXT_WIDTH = 90

# Largest difference between a sum of parts and its total, in W
TOLERANCE_W = 0.01e-6

# The activity of a clock port must give its period within this share
CLOCK_TOLERANCE = 0.01

VT_CLASSES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# An ungated register whose every bit changes in fewer than this many of
# 100 cycles is counted as idle
IDLE_CHANGES = 5.0

HOLD_CELL = re.compile(r"^hold[0-9]+$")

SYNTHESIZED = "synthesized, flat name"

# Flow-added cells with flat names, by the prefix that the layout tool gives
FLOW_PREFIXES = [
    (re.compile(r"^(clkbuf|clkinv|clkload)"), "clock tree buffers"),
    (re.compile(r"^clk_cfg_delay[0-9]+$"), "clk_cfg root delay"),
    (HOLD_CELL, "hold cells"),
    (re.compile(r"^(input|output)[0-9]+$"), "port buffers"),
    (re.compile(r"^(FILLER|TAP|PHY)_"), "taps, fillers, decaps"),
    (re.compile(r"^_[0-9]+_$"), SYNTHESIZED),
]
REPAIR_PREFIX = re.compile(r"^([A-Za-z_]+?)_?[0-9]+$")

# Registers that synthesis built with a feedback multiplexer for their enable
MUX_ENABLE = re.compile(r"\$_S?DFFE_")

KINDS = ["clock tree", "clock gates", "registers", "hold cells", "logic LVT", "logic RVT",
         "logic SLVT", "taps, fillers, decaps"]
NEED_KEYS = ["tiles", "fetched", "write_cycles", "macro_writes", "rows", "macro_reads"]

BANKS = ("even", "odd")
MACRO_NAME = re.compile(r"^(?P<unit>u_win_buf)\.g_slice\[(?P<slice>[0-9]+)\]\.u_sram_(?P<bank>even|odd)\.u_macro$")


def uw(value):
    return f"{value * W_TO_UW:.2f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


#==============================================================================
# Sign-off run
#==============================================================================

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns"]


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    found = {}
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise PowerError(f"{path}: no figure {key}")
        found[key] = float(value)
    return found


ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')


def read_activity(run):
    """Density (transitions per second) and duty (share of the time high) of
    each pin and port, by instance.pin with '.' as the hierarchy divider."""
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    activity = {}
    applied = False
    with open(path) as handle:
        for line, text in enumerate(handle, start=1):
            text = text.rstrip("\n")
            if applied:
                continue
            if text.startswith("foreach "):
                applied = True
                continue
            found = ACTIVITY.match(text)
            if not found:
                raise PowerError(f"{path}:{line}: cannot read '{text.strip()}'")
            name = re.sub(r"\\(.)", r"\1", found.group("name"))
            where = f"{path}:{line}"
            density = number(found.group("density"), where)
            duty = number(found.group("duty"), where)
            if density < 0 or not 0.0 <= duty <= 1.0:
                raise PowerError(f"{where}: density {density} or duty {duty} out of range")
            activity[name] = (density, duty)
    if not applied or not activity:
        raise PowerError(f"{path}: no activity, or the script that applies it is missing")
    return activity


def read_bench_log(run):
    """Cases of the workload run with their command counts, and its blocks."""
    path = run / "activity" / "run.log"
    if not path.is_file():
        raise PowerError(f"missing {path}")
    cases = {}
    blocks = None
    passed = False
    for text in path.read_text().splitlines():
        found = re.match(r"^case (\S+): ([0-9]+) commands", text)
        if found:
            cases[found.group(1)] = int(found.group(2))
        found = re.match(r"^test workload: ([0-9]+) blocks checked", text)
        if found:
            blocks = int(found.group(1))
        if text.strip() == "BENCH PASS":
            passed = True
    if not cases or blocks is None or not passed:
        raise PowerError(f"{path}: no workload cases, block count or BENCH PASS")
    if sum(cases.values()) != blocks:
        raise PowerError(f"{path}: the cases hold {sum(cases.values())} commands, the run "
                         f"checked {blocks} blocks")
    return cases, blocks


#==============================================================================
# Liberty
#==============================================================================

# Each pattern starts at a newline, which keeps the search quick on the large
# timing tables.
CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
PORT = re.compile(r"\n\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
DIRECTION = re.compile(r"\n\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\n\s*function\s*:\s*\"([^\"]*)\"")
CLOCK_PIN = re.compile(r"\n\s*clock\s*:\s*true")
GATE_ENABLE = re.compile(r"\n\s*clock_gate_enable_pin\s*:\s*true")
GATE_CLOCK = re.compile(r"\n\s*clock_gate_clock_pin\s*:\s*true")
STORAGE = re.compile(r"\n\s*(?:ff|latch)(?:_bank)?\s*\(")
MEMORY = re.compile(r"\n\s*(?:memory\s*\(|is_macro_cell\s*:\s*true)")
CLOCK_GATE = re.compile(r"\n\s*clock_gating_integrated_cell\s*:")


def describe(body):
    """Pins of a Liberty cell by direction, its clock and gate pins, and what
    it is: clock gate, storage, macro, buffer or inverter."""
    pins = {}
    clocks = []
    enable = clock = None
    functions = {}
    starts = [found.start() for found in PORT.finditer(body)] + [len(body)]
    for start, end in zip(starts, starts[1:]):
        group = body[start:end]
        name = PORT.match(group).group(2)
        direction = DIRECTION.search(group)
        pins[name] = direction.group(1) if direction else "internal"
        if CLOCK_PIN.search(group):
            clocks.append(name)
        if GATE_ENABLE.search(group):
            enable = name
        if GATE_CLOCK.search(group):
            clock = name
        function = FUNCTION.search(group)
        if function:
            functions[name] = re.sub(r"[\s()]", "", function.group(1))
    inputs = [name for name, direction in pins.items() if direction == "input"]
    outputs = [name for name, direction in pins.items() if direction == "output"]
    repeater = None
    if len(inputs) == 1 and len(outputs) == 1:
        function = functions.get(outputs[0], "")
        if function == inputs[0]:
            repeater = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            repeater = "inverter"
    clock_gate = "clock_gating" in body and bool(CLOCK_GATE.search(body))
    if clock_gate and (enable is None or clock is None):
        raise PowerError("a clock gate without a marked enable or clock pin")
    return {
        "pins": pins,
        "inputs": inputs,
        "outputs": outputs,
        "clocks": clocks,
        "clock_gate": clock_gate,
        "gate_enable": enable,
        "gate_clock": clock,
        "storage": ("ff" in body or "latch" in body) and bool(STORAGE.search(body)),
        "macro": ("memory" in body or "is_macro_cell" in body) and bool(MEMORY.search(body)),
        "repeater": repeater,
    }


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not path.is_file():
            raise PowerError(f"missing library {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = "\n" + handle.read()
        headers = list(CELL.finditer(text))
        if not headers:
            raise PowerError(f"{path}: no cells")
        ends = [found.start() for found in headers[1:]] + [len(text)]
        for header, end in zip(headers, ends):
            name = header.group(1)
            if name in wanted and name not in cells:
                try:
                    cells[name] = describe(text[header.start():end])
                except PowerError as error:
                    raise PowerError(f"{path}: {name}: {error}") from None
    return cells


#==============================================================================
# Netlist
#==============================================================================

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|[0-9]+'[bhdo][0-9a-fA-FxXzZ_]+|[(){}.,;\[\]:]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells of the layout's netlist, with the net on each pin, the driver
    and loads of each net, and the ports."""

    def __init__(self, path):
        if not path.is_file():
            raise PowerError(f"missing {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        statements = text.split(";")
        if not statements or "module" not in statements[0]:
            raise PowerError(f"{path}: no module")
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._ports(words)
            elif words[0] in KEYWORDS:
                if words[0] == "assign":
                    raise PowerError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
                continue
            else:
                self._cell(statement)
        if not self.cells:
            raise PowerError(f"{path}: no cells")

    def _ports(self, words):
        width = None
        names = words[1:]
        if names and names[0].startswith("["):
            found = re.match(r"\[([0-9]+):([0-9]+)\]", names[0])
            if not found:
                raise PowerError(f"{self.path}: cannot read port range {names[0]}")
            width = (int(found.group(1)), int(found.group(2)))
            names = names[1:]
        target = self.inputs if words[0] == "input" else self.outputs
        for name in " ".join(names).replace(",", " ").split():
            name = plain(name)
            if width is None:
                target.add(name)
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")

    def _cell(self, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(" or any(token in "[]:" for token in tokens) or \
                sum(map(len, tokens)) != len(re.sub(r"\s", "", statement)):
            raise PowerError(f"{self.path}: cannot read '{statement.strip()[:100]}'")
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                raise PowerError(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            depth = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token != ",":
                    nets.append(None if "'" in token else plain(token))
                index += 1
            index += 1
            pins[pin] = nets
        if name in self.cells:
            raise PowerError(f"{self.path}: {name} stands twice")
        self.cells[name] = (master, pins)

    def connect(self, liberty):
        """Driver and loads of every net, from the pin directions of the cells."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell_model = liberty.get(master)
            if cell_model is None:
                continue
            for pin, nets in pins.items():
                direction = cell_model["pins"].get(pin)
                if direction is None:
                    raise PowerError(f"{name} ({master}) has pin {pin}, which its Liberty lacks")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise PowerError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


#==============================================================================
# Workload cases
#==============================================================================

def read_hex(path, digits):
    if not path.is_file():
        raise PowerError(f"missing {path}")
    lines = path.read_text().split()
    try:
        values = [int(text, 16) for text in lines]
    except ValueError:
        raise PowerError(f"{path}: not hex") from None
    if not values or values[0] != len(values) - 1 or any(len(text) != digits for text in lines):
        raise PowerError(f"{path}: the count or the entry width is wrong")
    return values[1:]


def read_memory(path):
    if not path.is_file():
        raise PowerError(f"missing {path}")
    memory = {}
    word = 0
    for line, text in enumerate(path.read_text().split(), start=1):
        if text.startswith("@"):
            word = int(text[1:], 16)
            continue
        if len(text) != 32:
            raise PowerError(f"{path}:{line}: cannot read '{text}'")
        data = bytes.fromhex(text)[::-1]
        for offset, byte in enumerate(data):
            memory[16 * word + offset] = byte
        word += 1
    return memory


def decode_command(value):
    def field(low, width):
        return value >> low & ((1 << width) - 1)
    return model.Command(field(0, 11), field(11, 11), field(22, 4), field(26, 4),
                         model.signed(field(30, 18), 18), model.signed(field(48, 18), 18),
                         field(66, 4), field(70, 1), field(71, 1))


def macros_of_bits(low, high):
    return set(range(low // 64, high // 64 + 1))


def needed_accesses(folder):
    """Per command of a case: footprint tiles, window rows and macro accesses
    that the data flow needs. A slot row is one bank word of 32 samples at
    10 bits, four tiles across, over five 64-bit macros."""
    registers = model.Registers()
    for entry in read_hex(folder / "regs.hex", 11):
        registers.write(entry >> 32 & 0xFFF, entry & 0xFFFFFFFF)
    memory = read_memory(folder / "mem.hex")
    blocks = []
    for value in read_hex(folder / "cmds.hex", 18):
        command = decode_command(value)
        reference = registers.snapshot(command.ref)
        columns, rows = model.command_positions(reference, command)
        tx0, tx1, ty0, ty1 = model.footprint(reference, columns, rows)
        tiles = [(tx, ty) for ty in range(ty0, ty1 + 1) for tx in range(tx0, tx1 + 1)]
        across = reference.tiles_across
        fetched = 0
        for tx, ty in tiles:
            address = (reference.hdr_base + ty * across + tx) & model.MASK32
            if memory.get(address, 0) in (1, 2, 3):
                fetched += 1

        # Writes: four tile rows of 80 bits, each over the macros that its
        # column covers, two rows (one per bank) in each cycle
        macro_writes = sum(4 * len(macros_of_bits(80 * (tx - tx0), 80 * (tx - tx0) + 79))
                           for tx, _ in tiles)

        # Reads: every row that a vertical tap takes, once, over the macros
        # that hold the columns of the horizontal taps
        window_rows = {model.clip(y - 3 + k, 0, reference.height - 1)
                       for y, _ in rows for k in range(8)}
        window_columns = {model.clip(x - 3 + k, 0, reference.width - 1)
                          for x, _ in columns for k in range(8)}
        read_macros = set()
        for x in window_columns:
            offset = x - 8 * tx0
            if not 0 <= offset < 32:
                raise PowerError(f"{folder.name}: column {x} lies outside its footprint")
            read_macros |= macros_of_bits(10 * offset, 10 * offset + 9)
        blocks.append({
            "tiles": len(tiles),
            "fetched": fetched,
            "write_cycles": 2 * len(tiles),
            "macro_writes": macro_writes,
            "rows": len(window_rows),
            "macro_reads": len(window_rows) * len(read_macros),
        })
    if not blocks:
        raise PowerError(f"{folder}: no commands")
    return blocks


#==============================================================================
# Units and kinds
#==============================================================================

def unit_of(name):
    """The top-level RTL instance in a cell's name, or the row of a flat name."""
    if "." in name:
        return name.split(".", 1)[0]
    for pattern, label in FLOW_PREFIXES:
        if pattern.search(name):
            return label
    found = REPAIR_PREFIX.match(name)
    return f"flow-added, {found.group(1) if found else name}"


def vt_class(cell):
    found = VT_SUFFIX.search(cell)
    if not found:
        raise PowerError(f"{cell} has no threshold suffix")
    return VT_CLASSES[found.group(1)]


def classify(instances, groups, liberty):
    """Kind of each instance: clock tree, clock gates, registers, hold cells,
    logic, taps and fillers, macros. The clock tree is the run's clock group
    less the gates, and must be buffers and inverters."""
    for group, members in groups.items():
        for name in sorted(members):
            if name not in instances:
                raise PowerError(f"{group} group member {name} is not among the sign-off instances")
    kind = {}
    for name, instance in instances.items():
        cell = instance["cell"]
        found = liberty.get(cell)
        if found is None:
            if any(instance["power"]):
                raise PowerError(f"{name} ({cell}) has no Liberty model but draws power")
            if not PHYSICAL_ONLY.match(cell):
                raise PowerError(f"{name} ({cell}) has no Liberty model")
            kind[name] = "taps, fillers, decaps"
        elif found["macro"]:
            kind[name] = "macros"
        elif found["clock_gate"]:
            kind[name] = "clock gates"
        elif name in groups["clock"]:
            if found["repeater"] is None:
                raise PowerError(f"{name} ({cell}) carries a clock but is no buffer, inverter or clock gate")
            kind[name] = "clock tree"
        elif name in groups["sequential"]:
            if not found["storage"]:
                raise PowerError(f"{name} ({cell}) is in the sequential group but stores nothing")
            kind[name] = "registers"
        elif found["storage"]:
            raise PowerError(f"{name} ({cell}) stores state but is not in the sequential group")
        elif HOLD_CELL.match(name):
            if found["repeater"] != "buffer":
                raise PowerError(f"hold cell {name} ({cell}) is no buffer")
            kind[name] = "hold cells"
        else:
            kind[name] = "logic " + vt_class(cell)
    return kind


def add(total, power):
    for index, value in enumerate(power):
        total[index] += value


def sums(names, instances):
    total = [0.0] * 4
    for name in names:
        add(total, instances[name]["power"])
    return total


#==============================================================================
# Clock structure
#==============================================================================

class ClockTrace:
    """The clock gate or clock port above each clock pin, through buffers
    and inverters."""

    def __init__(self, netlist, liberty, clocks):
        self.netlist = netlist
        self.liberty = liberty
        self.clocks = clocks
        self.root = {}

    def above(self, net):
        path = []
        while net not in self.root:
            path.append(net)
            if net in self.netlist.inputs:
                if net not in self.clocks:
                    raise PowerError(f"clock net {path[0]} reaches input {net}, which is no clock")
                found = ("port", net)
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise PowerError(f"clock net {path[0]} reaches net {net}, which has no driver")
            name, _ = driver
            master = self.netlist.cells[name][0]
            cell_model = self.liberty[master]
            if cell_model["clock_gate"]:
                found = ("gate", name)
                break
            if cell_model["repeater"] is None:
                raise PowerError(f"clock net {path[0]} reaches {name} ({master}), which is no "
                                 "buffer, inverter or clock gate")
            net = self.netlist.net(name, cell_model["inputs"][0])
            if net is None:
                raise PowerError(f"{name} has no input net")
        else:
            found = self.root[net]
        for step in path:
            self.root[step] = found
        return found

    def of_pin(self, name, pin):
        net = self.netlist.net(name, pin)
        if net is None:
            raise PowerError(f"clock pin {name}/{pin} is not connected")
        return self.above(net)

    def port_of(self, root):
        """The clock port at the top of a gate or port."""
        seen = set()
        while root[0] == "gate":
            if root[1] in seen:
                raise PowerError(f"clock gates form a loop at {root[1]}")
            seen.add(root[1])
            master = self.netlist.cells[root[1]][0]
            root = self.of_pin(root[1], self.liberty[master]["gate_clock"])
        return root[1]


#==============================================================================
# Logic by the units of its loads
#==============================================================================

def load_units(netlist, liberty, names, unit):
    """Units that each cell's outputs reach through cells without a unit in
    their name, ending at named cells, macros and output ports."""
    passing = {name for name in names}
    reached = {}
    for start in names:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached and not expanded:
                continue
            master, pins = netlist.cells[name]
            cell_model = liberty[master]
            targets = []
            ends = set()
            for pin in cell_model["outputs"]:
                for net in pins.get(pin, []):
                    if net is None:
                        continue
                    if net in netlist.outputs:
                        ends.add("output ports")
                    for load, _ in netlist.loads.get(net, []):
                        if load in passing:
                            targets.append(load)
                        else:
                            ends.add(unit[load])
            if not expanded:
                reached[name] = None
                stack.append((name, True))
                stack.extend((target, False) for target in targets if target not in reached)
                continue
            for target in targets:
                if reached.get(target):
                    ends |= reached[target]
            reached[name] = frozenset(ends)
    return reached


#==============================================================================
# Tables
#==============================================================================

def table(title, header, rows, note=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = textwrap.wrap(title, TEXT_WIDTH) + [""]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append(("  " + "  ".join(cells)).rstrip())
    if note:
        lines += [""] + textwrap.wrap(" ".join(note), TEXT_WIDTH)
    return lines + [""]


def ruled(title):
    return ["=" * 78, title, "=" * 78, ""]


def power_row(label, count, power, whole=None):
    row = [label, count] + [uw(value) for value in power]
    row.append(percent(power[3], whole) if whole is not None else "-")
    return row


def collapse(name):
    """A name with its generate indices taken out."""
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def register_name(name):
    """The RTL register of a flop: its name without the cell type of
    synthesis and without the bit index."""
    base = name.split("$", 1)[0]
    return re.sub(r"\[[0-9]+\]$", "", base)


#==============================================================================
# Main
#==============================================================================

class Breakdown:
    """The sign-off run's power and activity laid over the layout's netlist."""

    def __init__(self, run, netlist_path, cases_folder):
        if not run.is_dir():
            raise PowerError(f"missing folder {run}")
        self.run = run
        power = run / "power"
        self.instances = read_instances(power)
        groups, self.clocks = read_groups(power)
        libraries, self.pins, self.unannotated = read_run_log(power)
        self.figures = read_figures(run)
        self.activity = read_activity(run)
        self.cases, self.blocks = read_bench_log(run)
        self.liberty = read_liberty(libraries, {entry["cell"] for entry in self.instances.values()})
        self.netlist = Netlist(netlist_path)
        self.check_netlist()

        # Workload clock and its cycles
        self.period = {name: seconds for name, seconds, _ in self.clocks}
        self.workload_clock = max(self.clocks, key=lambda clock: clock[2])[0]
        self.seconds = self.figures["workload_ns"] * 1e-9
        self.cycles = self.seconds / self.period[self.workload_clock]
        for name in self.period:
            if name not in self.activity:
                raise PowerError(f"no activity for clock port {name}")
        ran = self.activity[self.workload_clock][0] * self.period[self.workload_clock] / 2.0
        if abs(ran - 1.0) > CLOCK_TOLERANCE:
            raise PowerError(f"clock {self.workload_clock} toggles at {ran:.4f} of its period's rate")

        self.kind = classify(self.instances, groups, self.liberty)
        self.unit = {name: unit_of(name) for name in self.instances}
        self.standard = [name for name in self.instances if self.kind[name] != "macros"]
        self.macros = sorted(name for name in self.instances if self.kind[name] == "macros")
        self.add_kinds()
        self.trace_clocks()
        self.find_ungated()
        self.count_accesses(cases_folder)

    def power(self, names):
        return sums(names, self.instances)

    def total(self, names):
        return sums(names, self.instances)[3]

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise PowerError(f"no activity for {name}/{pin}")
        return self.activity[key]

    def enable_low(self, gate):
        pin = self.liberty[self.instances[gate]["cell"]]["gate_enable"]
        return 1.0 - self.pin_activity(gate, pin)[1]

    def check_netlist(self):
        netlist, instances = self.netlist, self.instances
        for name, (master, _) in netlist.cells.items():
            if name not in instances:
                raise PowerError(f"{name} ({master}) of the netlist has no row in the power table")
            if instances[name]["cell"] != master:
                raise PowerError(f"{name} is {master} in the netlist and {instances[name]['cell']} "
                                 "in the power table")
        if len(netlist.cells) != len(instances):
            missing = next(name for name in instances if name not in netlist.cells)
            raise PowerError(f"{len(instances) - len(netlist.cells)} cells of the power table are "
                             f"not in the netlist, first {missing}")
        netlist.connect(self.liberty)

    #==========================================================================
    # Kinds against the run's own figures
    #==========================================================================

    def add_kinds(self):
        figures = self.figures
        self.by_kind = {label: [name for name in self.standard if self.kind[name] == label]
                        for label in KINDS}
        self.kind_power = {label: self.power(names) for label, names in self.by_kind.items()}
        self.standard_power = self.power(self.standard)
        self.macro_power = self.power(self.macros)
        self.every = [a + b for a, b in zip(self.standard_power, self.macro_power)]
        self.logic = [sum(self.kind_power[f"logic {vt}"][index] for vt in VT_CLASSES.values())
                      for index in range(4)]
        self.logic_count = sum(len(self.by_kind[f"logic {vt}"]) for vt in VT_CLASSES.values())
        checks = [
            ("internal", self.every[0], figures["internal_power_mw"]),
            ("switching", self.every[1], figures["switching_power_mw"]),
            ("leakage", self.every[2], figures["leakage_power_mw"]),
            ("clock tree and gates", self.kind_power["clock tree"][3] + self.kind_power["clock gates"][3],
             figures["clock_power_mw"]),
            ("registers", self.kind_power["registers"][3], figures["sequential_power_mw"]),
            ("hold cells and logic", self.kind_power["hold cells"][3] + self.logic[3] +
             self.kind_power["taps, fillers, decaps"][3], figures["combinational_power_mw"]),
        ]
        for label, counted, reported in checks:
            if abs(counted - reported * 1e-3) > TOLERANCE_W:
                raise PowerError(f"{label}: the instances add up to {counted * 1e6:.3f} uW, the "
                                 f"sign-off reports {reported * 1e3:.3f} uW")
        kinds_total = sum(self.kind_power[label][3] for label in KINDS)
        whole = self.standard_power[3]
        if abs(kinds_total - whole) > TOLERANCE_W or abs(sum(self.standard_power[:3]) - whole) > TOLERANCE_W:
            raise PowerError(f"standard cells: kinds add up to {kinds_total * 1e6:.3f} uW, their "
                             f"total is {whole * 1e6:.3f} uW")
        self.adder = figures["macro_power_mw"] * 1e-3 - self.macro_power[3]
        if abs(self.every[3] + self.adder - figures["power_mw"] * 1e-3) > TOLERANCE_W:
            raise PowerError(f"total: {self.every[3] * 1e6:.3f} uW of instances and "
                             f"{self.adder * 1e6:.3f} uW added for the macros, against "
                             f"{figures['power_mw'] * 1e3:.3f} uW")

    #==========================================================================
    # Clock structure
    #==========================================================================

    def trace_clocks(self):
        """Each register, macro clock pin, gate and tree cell under the
        nearest gate or port above it."""
        liberty, instances = self.liberty, self.instances
        trace = ClockTrace(self.netlist, liberty, set(self.period))
        self.gates = sorted(name for name in self.standard if self.kind[name] == "clock gates")
        self.group_of = {}
        for name in self.by_kind["registers"]:
            found = liberty[instances[name]["cell"]]["clocks"]
            if len(found) != 1:
                raise PowerError(f"register {name} has {len(found)} clock pins")
            self.group_of[name] = trace.of_pin(name, found[0])
        self.macro_gates = {}
        for name in self.macros:
            for pin in liberty[instances[name]["cell"]]["clocks"]:
                root = trace.of_pin(name, pin)
                if root[0] != "gate":
                    raise PowerError(f"macro clock pin {name}/{pin} has no clock gate")
                self.macro_gates[root[1]] = (name, pin)
        self.tree_under = defaultdict(list)
        for name in self.by_kind["clock tree"]:
            net = self.netlist.net(name, liberty[instances[name]["cell"]]["inputs"][0])
            if net is None:
                raise PowerError(f"clock tree cell {name} has no input net")
            self.tree_under[trace.above(net)].append(name)
        parents = {trace.of_pin(name, liberty[instances[name]["cell"]]["gate_clock"])
                   for name in self.gates}
        self.port_of = {name: trace.port_of(("gate", name)) for name in self.gates}

        self.flops_under = defaultdict(list)
        for name, root in self.group_of.items():
            self.flops_under[root].append(name)
            if root[0] == "gate" and root[1] in self.macro_gates:
                raise PowerError(f"gate {root[1]} clocks both a macro and registers")
        self.register_gates = [name for name in self.gates if name not in self.macro_gates]
        idle = [name for name in self.register_gates
                if ("gate", name) not in self.flops_under and ("gate", name) not in parents]
        if idle:
            raise PowerError(f"{len(idle)} clock gates clock nothing, first {idle[0]}")
        self.gated = [name for name, root in self.group_of.items() if root[0] == "gate"]
        self.groups = []
        for gate in self.register_gates:
            flops = self.flops_under.get(("gate", gate), [])
            self.groups.append({
                "gate": gate,
                "clock": self.port_of[gate],
                "flops": len(flops),
                "registers": self.total(flops),
                "tree": self.total(self.tree_under.get(("gate", gate), [])),
                "gate_power": instances[gate]["power"][3],
                "low": self.enable_low(gate),
            })

    #==========================================================================
    # Ungated registers
    #==========================================================================

    def changes(self, name, clock):
        """Output transitions of a flop per 100 cycles of its clock."""
        outputs = self.liberty[self.instances[name]["cell"]]["outputs"]
        rates = [self.activity[f"{name}.{pin}"][0] for pin in outputs
                 if self.netlist.net(name, pin) is not None and f"{name}.{pin}" in self.activity]
        if not rates:
            raise PowerError(f"no activity on the outputs of {name}")
        return 100.0 * max(rates) * self.period[clock]

    def find_ungated(self):
        self.ungated = [name for name, root in self.group_of.items() if root[0] == "port"]
        self.ungated_by_unit = defaultdict(list)
        self.by_register = defaultdict(list)
        for name in self.ungated:
            self.ungated_by_unit[self.unit[name]].append(name)
            self.by_register[(self.unit[name], register_name(name), self.group_of[name][1])].append(name)
        self.rates = {key: [self.changes(name, key[2]) for name in names]
                      for key, names in self.by_register.items()}
        self.idle = {name for key, names in self.by_register.items()
                     if max(self.rates[key]) < IDLE_CHANGES for name in names}
        self.multiplexed = {name for name in self.ungated if MUX_ENABLE.search(name)}

    #==========================================================================
    # Macro accesses
    #==========================================================================

    def count_accesses(self, cases_folder):
        self.ports = {}
        for name in self.macros:
            found = MACRO_NAME.match(name)
            if not found:
                raise PowerError(f"macro {name} is not a slice of the window buffer")
            gates = {pin: gate for gate, (macro, pin) in self.macro_gates.items() if macro == name}
            if set(gates) != {"rclk", "wclk"}:
                raise PowerError(f"macro {name} lacks a gate on rclk or wclk")
            self.ports[name] = {
                "bank": found.group("bank"),
                "reads": self.pin_activity(name, "ren_in")[1] * self.cycles,
                "writes": self.pin_activity(name, "wen_in")[1] * self.cycles,
                "read_edges": self.pin_activity(name, "rclk")[0] * self.seconds / 2.0,
                "write_edges": self.pin_activity(name, "wclk")[0] * self.seconds / 2.0,
                "read_low": self.enable_low(gates["rclk"]),
                "write_low": self.enable_low(gates["wclk"]),
                "gates": self.total(gates.values()),
                "power": self.instances[name]["power"],
            }
        if not self.ports:
            raise PowerError("no macros")

        # What the data flow needs, from the model on the workload's cases
        self.needed = {}
        for case, count in self.cases.items():
            self.needed[case] = needed_accesses(cases_folder / case)
            if len(self.needed[case]) != count:
                raise PowerError(f"case {case}: {len(self.needed[case])} commands, the run "
                                 f"read {count}")
        every_block = [block for blocks in self.needed.values() for block in blocks]
        self.need = {key: sum(block[key] for block in every_block) / len(every_block)
                     for key in NEED_KEYS}

        blocks = self.blocks
        ports = self.ports.values()
        banks = [[entry for entry in ports if entry["bank"] == bank] for bank in BANKS]
        self.measured = {
            "rows": sum(sum(entry["reads"] for entry in bank) / len(bank) for bank in banks) / blocks,
            "macro_reads": sum(entry["reads"] for entry in ports) / blocks,
            "write_cycles": sum(entry["writes"] for entry in ports) / len(self.ports) / blocks,
            "macro_writes": sum(entry["writes"] for entry in ports) / blocks,
        }

        # The macro model charges internal energy for each clock transition,
        # so its internal power over its clock transitions gives that energy.
        transitions = sum(2 * (entry["read_edges"] + entry["write_edges"]) for entry in ports)
        self.macro_internal = sum(entry["power"][0] for entry in ports)
        self.energy = self.macro_internal * self.seconds / transitions
        rate = 2 * self.energy / self.seconds
        self.read_power = sum(entry["read_edges"] for entry in ports) * rate
        self.write_power = sum(entry["write_edges"] for entry in ports) * rate
        self.excess = {key: (self.measured[key] - self.need[key]) * blocks
                       for key in ("macro_reads", "macro_writes")}
        self.excess_power = {key: max(0.0, value) * rate for key, value in self.excess.items()}

    #==========================================================================
    # Report
    #==========================================================================

    def heading(self, run, netlist):
        figures = self.figures
        cases = ", ".join(f"{case} ({count})" for case, count in self.cases.items())
        lines = [
            "Workload power of Tukuche-RFU by unit, kind, gating group and macro",
            "",
            f"  sign-off run   {run}",
            f"  netlist        {netlist}",
            f"  workload       {cases}: {self.blocks} blocks in {figures['workload_ns']:.2f} ns, "
            f"{self.cycles:.1f} cycles of {self.workload_clock}",
        ]
        for name, seconds, registers in self.clocks:
            lines.append(f"  clock          {name}, {seconds * 1e12:.0f} ps, {registers} registers")
        return lines + [
            f"  activity       {self.pins - self.unannotated} of {self.pins} pins annotated",
            f"  sign-off       {figures['power_mw']:.3f} mW in all, of which {self.adder * 1e3:.3f} mW "
            f"added for {len(self.macros)} macros",
            "",
        ] + textwrap.wrap(
            "Power is in uW at the typical corner, as the sign-off's power check takes it. The "
            "kinds add up to the sign-off's internal, switching, leakage, clock, sequential and "
            "combinational figures within 0.01 uW, which the script checks.", TEXT_WIDTH) + [""]

    def kinds_section(self):
        whole = self.standard_power[3]
        kind_power, by_kind = self.kind_power, self.by_kind
        rows = []

        def part(label, names):
            rows.append(power_row("  " + label, len(names), self.power(names), whole))

        def tree(keys):
            return [name for key in keys for name in self.tree_under.get(key, [])]

        rows.append(power_row("clock tree", len(by_kind["clock tree"]), kind_power["clock tree"], whole))
        for port in sorted(self.period):
            part(f"{port}, above the gates", tree([("port", port)]))
        part("below register gates", tree([("gate", name) for name in self.register_gates]))
        part("below macro gates", tree([("gate", name) for name in self.macro_gates]))
        rows.append(power_row("clock gates", len(self.gates), kind_power["clock gates"], whole))
        part("register gates", self.register_gates)
        part("macro gates", list(self.macro_gates))
        rows.append(power_row("registers", len(by_kind["registers"]), kind_power["registers"], whole))
        part("gated", self.gated)
        for port in sorted(self.period):
            part(f"ungated, {port}", self.flops_under.get(("port", port), []))
        rows.append(power_row("hold cells", len(by_kind["hold cells"]), kind_power["hold cells"], whole))
        rows.append(power_row("other logic", self.logic_count, self.logic, whole))
        for vt in VT_CLASSES.values():
            part(vt, by_kind[f"logic {vt}"])
        rows.append(power_row("taps, fillers, decaps", len(by_kind["taps, fillers, decaps"]),
                              kind_power["taps, fillers, decaps"], whole))
        rows.append(power_row("standard cells", len(self.standard), self.standard_power, whole))
        rows.append(power_row("macros (Liberty)", len(self.macros), self.macro_power))
        rows.append(power_row("all cells", len(self.instances), self.every))
        figures = self.figures
        return table("1.1 By kind. Indented rows split the row above them.",
                     ["kind", "cells", "internal", "switching", "leakage", "total", "share_pct"], rows,
                     [f"The sign-off adds {self.adder * 1e3:.3f} mW for the macros to the "
                      f"{self.every[3] * 1e3:.3f} mW of the cells, {figures['power_mw']:.3f} mW in all. "
                      f"Its own figures are",
                      f"clock {figures['clock_power_mw']:.3f} mW (tree and gates), sequential "
                      f"{figures['sequential_power_mw']:.3f} mW (registers) and combinational "
                      f"{figures['combinational_power_mw']:.3f} mW (hold cells and other logic)."])

    def units_section(self):
        whole = self.standard_power[3]
        units = defaultdict(list)
        for name in self.standard:
            units[self.unit[name]].append(name)
        named = sorted(label for label in units if label.startswith("u_"))
        flat = sorted(label for label in units if not label.startswith("u_"))
        rows = [power_row(label, len(units[label]), self.power(units[label]), whole) for label in named]
        rows.append([""] * 7)
        rows += [power_row(label, len(units[label]), self.power(units[label]), whole) for label in flat]
        rows.append(power_row("standard cells", len(self.standard), self.standard_power, whole))
        lines = table("1.2 By unit, from the top-level RTL instance in each cell's name. Cells with "
                      "flat names stand in rows of their own.",
                      ["unit", "cells", "internal", "switching", "leakage", "total", "share_pct"], rows)

        # Synthesized logic with flat names, by the units that its loads reach
        anonymous = units.get(SYNTHESIZED, [])
        passing = [name for name in self.standard if "." not in name and
                   self.kind[name].startswith(("logic", "hold"))]
        reached = load_units(self.netlist, self.liberty, passing, self.unit)
        attributed = defaultdict(list)
        for name in anonymous:
            ends = reached.get(name) or frozenset()
            label = "no loads" if not ends else next(iter(ends)) if len(ends) == 1 else "several units"
            attributed[label].append(name)
        others = ["several units", "output ports", "no loads"]
        order = sorted(label for label in attributed if label not in others) + \
            [label for label in others if label in attributed]
        rows = []
        for label in order:
            own = units.get(label, []) if label.startswith("u_") else []
            share = self.total(attributed[label])
            rows.append([label, len(attributed[label]), uw(share),
                         uw(share + self.total(own)) if own else "-"])
        rows.append([SYNTHESIZED, len(anonymous), uw(self.total(anonymous)), "-"])
        return lines + table(
            "1.3 Synthesized cells with flat names, by the unit that their outputs reach through "
            "other unnamed logic and flow-added buffers (registers, gates, macros and named cells "
            "end the search); with_named adds the unit's row of 1.2.",
            ["reached unit", "cells", "total", "with_named"], rows)

    def gating_section(self):
        summary = defaultdict(list)
        for group in self.groups:
            summary[collapse(group["gate"])].append(group)
        rows = []
        for pattern in sorted(summary):
            members = summary[pattern]
            lows = [member["low"] for member in members]
            rows.append([pattern, len(members), sum(member["flops"] for member in members)] +
                        [uw(sum(member[key] for member in members))
                         for key in ("registers", "tree", "gate_power")] +
                        [f"{100 * min(lows):.1f}", f"{100 * sum(lows) / len(lows):.1f}",
                         f"{100 * max(lows):.1f}"])
        for port in sorted(self.period):
            names = self.flops_under.get(("port", port), [])
            rows.append([f"ungated, {port}", "-", len(names), uw(self.total(names))] + ["-"] * 5)
        lines = table(
            "2.1 Gating groups by gate name with generate indices as [*]. A group is the flops "
            "whose clock pin a gate reaches through buffers and inverters, and tree the clock "
            "buffers between them. The enable is low for the share of the workload's time that "
            "the gate's ENA pin is at 0, one less its duty (static probability) in the activity, "
            "given as the lowest, mean and highest over the gates.",
            ["gates", "count", "flops", "registers", "tree", "gate", "low_min_pct",
             "low_mean_pct", "low_max_pct"], rows)

        rows = [[group["gate"], group["clock"], group["flops"], uw(group["registers"]),
                 uw(group["tree"]), uw(group["gate_power"]), f"{100 * group['low']:.1f}"]
                for group in self.groups]
        lines += table("2.2 Every register gate: its flops, their power, the clock buffers below it, "
                       "its own power and the share of the workload with its enable low.",
                       ["gate", "clock", "flops", "registers", "tree", "gate", "enable_low_pct"], rows)

        rows = []
        for label in sorted(self.ungated_by_unit) + [None]:
            names = self.ungated_by_unit[label] if label else self.ungated
            idle = [name for name in names if name in self.idle]
            rows.append([label or "ungated registers", len(names),
                         sum(1 for name in names if name in self.multiplexed), len(idle),
                         uw(self.total(idle)), uw(self.total(names))])
        lines += table(
            "2.3 Ungated flops by unit. mux_enable counts the flops that synthesis built with an "
            "enable multiplexer (cell name $_DFFE_ or $_SDFFE_), which a gate could replace, and "
            f"idle those of registers whose every bit changes in fewer than {IDLE_CHANGES:.0f} of "
            "100 cycles (table 2.4).",
            ["unit", "flops", "mux_enable", "idle", "idle_total", "total"], rows)

        rows = []
        for key in sorted(self.by_register):
            names = self.by_register[key]
            rates = self.rates[key]
            rows.append([key[1], key[2], len(names), sum(1 for name in names if name in self.multiplexed),
                         uw(self.total(names)), f"{sum(rates) / len(rates):.1f}", f"{max(rates):.1f}"])
        lines += table("2.4 Ungated flops by RTL register (bit index taken off). changes is the "
                       "output's transitions per 100 cycles of its clock, the mean and the highest "
                       "over the register's bits.",
                       ["register", "clock", "flops", "mux_enable", "total", "changes_mean",
                        "changes_max"], rows)

        def per_flop(names):
            return f"{self.total(names) * W_TO_UW / len(names):.3f}" if names else "-"

        rows = []
        for label in sorted({self.unit[name] for name in self.group_of}):
            gated = [name for name in self.gated if self.unit[name] == label]
            ungated = self.ungated_by_unit.get(label, [])
            rows.append([label, len(gated), per_flop(gated), len(ungated), per_flop(ungated)])
        return lines + table("2.5 Register power per flop in each unit, gated and ungated (uW).",
                             ["unit", "gated", "per_flop", "ungated", "per_flop"], rows)

    def leakage_section(self):
        instances = self.instances
        counted = [name for name in self.standard if self.kind[name] != "taps, fillers, decaps"]
        by_vt = defaultdict(list)
        for name in counted:
            by_vt[vt_class(instances[name]["cell"])].append(name)
        leakage = self.standard_power[2]
        whole = self.standard_power[3]
        rows = []
        for vt in VT_CLASSES.values():
            power = self.power(by_vt[vt])
            rows.append([vt, len(by_vt[vt]), percent(len(by_vt[vt]), len(counted)), uw(power[2]),
                         percent(power[2], leakage), uw(power[3]), percent(power[3], whole)])
        rows.append(["standard cells", len(counted), "100.00", uw(leakage), "100.00", uw(whole), "100.00"])
        lines = table("3.1 Standard cells by threshold (cell name suffix _L, _R, _SL), without taps, "
                      "fillers and decaps, as the SLVT share counts them.",
                      ["class", "cells", "cells_pct", "leakage", "leakage_pct", "total", "total_pct"],
                      rows, [f"SLVT share of cells: {percent(len(by_vt['SLVT']), len(counted))}%. "
                             f"The macros leak {uw(self.macro_power[2])} uW besides."])
        rows = []
        for label in KINDS[:-1]:
            names = self.by_kind[label]
            rows.append([label] + [uw(sum(instances[name]["power"][2] for name in names
                                          if vt_class(instances[name]["cell"]) == vt))
                                   for vt in VT_CLASSES.values()] + [uw(self.kind_power[label][2])])
        return lines + table("3.2 Leakage of each kind by threshold.",
                             ["kind"] + list(VT_CLASSES.values()) + ["leakage"], rows)

    def macros_section(self):
        blocks = self.blocks
        rows = []
        for name in self.macros:
            entry = self.ports[name]
            rows.append([name.replace(".u_macro", "")] +
                        [f"{entry[key] / blocks:.2f}" for key in ("reads", "read_edges", "writes", "write_edges")] +
                        [f"{100 * entry['read_low']:.1f}", f"{100 * entry['write_low']:.1f}"] +
                        [uw(value) for value in entry["power"]] + [uw(entry["gates"])])
        lines = table(
            "4.1 Each macro per block of the workload. reads and writes are the duty of ren_in and "
            "wen_in times the workload's cycles, rclk and wclk the pulses (half the transitions) "
            "of the macro's clock pins, all divided by the blocks. The share of the workload with "
            "each gate's enable low, the macro's Liberty power and that of its two gates follow.",
            ["macro", "reads", "rclk", "writes", "wclk", "read_low_pct", "write_low_pct",
             "internal", "switching", "leakage", "total", "gates"], rows)

        rows = []
        for case, needed in list(self.needed.items()) + [("workload", None)]:
            needed = needed or [block for blocks in self.needed.values() for block in blocks]
            rows.append([case, len(needed)] + [f"{sum(block[key] for block in needed) / len(needed):.2f}"
                                               for key in NEED_KEYS])
        lines += table(
            "4.2 Needs of the data flow per block, from the reference model on the workload's "
            "cases. Every tile of the footprint is written once, in two cycles of one even and "
            "one odd row, each 80-bit row into the two macros that its column covers. Every "
            "window row that a vertical tap takes is read once, from the macros that hold the "
            "columns of the horizontal taps.",
            ["case", "blocks", "tiles", "fetched", "write_cycles", "macro_writes", "window_rows",
             "macro_reads"], rows)

        labels = [("row reads (one bank)", "rows"), ("macro reads", "macro_reads"),
                  ("write cycles", "write_cycles"), ("macro writes", "macro_writes")]
        rows = [[label, f"{self.measured[key]:.2f}", f"{self.need[key]:.2f}",
                 f"{self.measured[key] / self.need[key]:.2f}"] for label, key in labels]
        return lines + table(
            "4.3 Accesses per block of the workload, measured against needed.",
            ["access", "measured", "needed", "ratio"], rows,
            [f"The macros' internal power over their rclk and wclk transitions is "
             f"{self.energy * 1e12:.3f} pJ per transition: reads {uw(self.read_power)} uW and",
             f"writes {uw(self.write_power)} uW of {uw(self.macro_internal)} uW internal. At that "
             f"energy the accesses beyond the need draw {uw(self.excess_power['macro_reads'])} uW",
             f"(reads) and {uw(self.excess_power['macro_writes'])} uW (writes)."])

    def sources_section(self):
        addr = self.ungated_by_unit.get("u_addr_gen", [])
        others = [name for name in self.ungated if name not in set(addr)]
        rows = [
            ["clock tree", len(self.by_kind["clock tree"]), uw(self.kind_power["clock tree"][3])],
            ["hold cells", len(self.by_kind["hold cells"]), uw(self.kind_power["hold cells"][3])],
            ["other logic", self.logic_count, uw(self.logic[3])],
            ["ungated flops, u_addr_gen", len(addr), uw(self.total(addr))],
            ["ungated flops, other units", len(others), uw(self.total(others))],
            ["  ungated, with an enable multiplexer", len(self.multiplexed), uw(self.total(self.multiplexed))],
            ["  ungated, idle (table 2.3)", len(self.idle), uw(self.total(self.idle))],
            ["macro writes beyond the need", f"{self.excess['macro_writes']:.0f}",
             uw(self.excess_power["macro_writes"])],
            ["macro reads beyond the need", f"{self.excess['macro_reads']:.0f}",
             uw(self.excess_power["macro_reads"])],
        ]
        return table("5.1 Sources with their figures. The ungated rows count flops and their whole "
                     "power, of which gating saves the clock part in the cycles that it closes. The "
                     "macro rows count accesses in the whole workload, with their Liberty power at "
                     "the energy of 4.3.", ["source", "count", "total"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--netlist", type=Path, required=True, help="the layout's netlist")
    parser.add_argument("--cases", type=Path, required=True, help="test case folder")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    breakdown = Breakdown(args.run, args.netlist, args.cases)
    lines = breakdown.heading(args.run, args.netlist)
    lines += ruled("1. Standard-cell power by kind and by unit")
    lines += breakdown.kinds_section() + breakdown.units_section()
    lines += ruled("2. Registers by gating group")
    lines += breakdown.gating_section()
    lines += ruled("3. Leakage by threshold voltage")
    lines += breakdown.leakage_section()
    lines += ruled("4. Macro accesses against the data flow")
    lines += breakdown.macros_section()
    lines += ruled("5. Figures of the power sources")
    lines += breakdown.sources_section()

    text = "\n".join(lines).rstrip() + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
