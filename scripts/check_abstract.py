#!/usr/bin/env python3
#==============================================================================
# check_abstract.py : hand-off views read as the level above reads them
#==============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

from check_netlist import CheckError

#==============================================================================
# Tolerances
#==============================================================================

# Model against flat timing, per port and check. Lookup between the model's
# index points misses by up to 1 ps, and the model times each input net from
# a point at its pin, which moves a constraint by up to 1 ps more. A
# difference of the two timers is not covered.
SLACK_TOLERANCE_PS = 2.0

# The model's pin capacitance is the port net's, written to 0.0001 fF.
CAPACITANCE_TOLERANCE_FF = 0.001

# Every input gets this transition in both sessions, in place of the
# constraints' driving cell. The level above computes its own driver into
# the pin capacitance, which is compared on its own.
INPUT_TRANSITION_PS = 20

SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# The parent's router holds M4 and M5 wire 0.072 um from wider metal, such
# as an obstruction, so each signal pin needs that much free metal around it.
PIN_CLEARANCE_UM = 0.072

# M9 metal over 1 um wide that runs beside other metal for over 1.8 um needs
# 1.0 um, so each strap needs that much on both sides along its length.
STRAP_CLEARANCE_UM = 1.0
SESSION_SECONDS = 900
SHOWN = 40

# A reader's message, in any of the tools' forms ("Warning 1234:",
# "[WARNING ABC-1234]", "Warning: [ABC-123]", "Error: ...")
READER_MESSAGE = re.compile(r"^\W*(warning|error)\b", re.I)


def read_text(path):
    try:
        with open(path, errors="replace") as channel:
            return channel.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


#==============================================================================
# Layout and abstract
#==============================================================================

# DEF orientation of a pin's shapes around its placement point
def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
             "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    if orientation not in turns:
        raise CheckError(f"unknown pin orientation {orientation}")
    points = [turns[orientation](x, y) for x, y in corners]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def numbers_in(tokens):
    try:
        return [int(round(float(token))) for token in tokens]
    except ValueError:
        raise CheckError(f"cannot read coordinates {' '.join(tokens)}")


# Die, pins and supply wires of the final DEF, in database units
def read_def(path):
    die = None
    units = None
    pins = {}
    straps = {}
    section = None
    statement = []
    try:
        channel = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [word for word in words[1:] if word not in ("(", ")", ";")]
                    if len(values) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers_in(values))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[-1] != ";" and words[-1].endswith(";"):
                words[-1:] = [words[-1][:-1], ";"]
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                name, shapes, direction, use = read_def_pin(statement)
                pins[name] = {"shapes": shapes, "direction": direction, "use": use}
            else:
                name, wires = read_def_wires(statement)
                straps.setdefault(name, []).extend(wires)
            statement = []
    if die is None or units is None or not pins:
        raise CheckError(f"{path} has no DIEAREA, UNITS or PINS")
    return units, die, pins, straps


def read_def_pin(words):
    name = words[1]
    direction = use = None
    shapes = []
    port = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            values = [value for value in words[start:start + 8] if value not in ("(", ")")]
            port.append((layer, tuple(numbers_in(values))))
            index = start + 7
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = numbers_in([words[index + 2], words[index + 3]])
            orientation = words[index + 5]
            for layer, rect in port:
                x1, y1, x2, y2 = orient(rect, orientation)
                shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
            port = []
            index += 5
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"pin {name} has a {word}, which the check does not read")
        index += 1
    if port:
        raise CheckError(f"pin {name} has shapes without a placement")
    return name, shapes, direction, use


# Straight wires of a special net as rectangles, without end extension
def read_def_wires(words):
    name = words[1]
    wires = []
    index = 2
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer, width = words[index + 1], numbers_in([words[index + 2]])[0]
        index += 3
        points = []
        while index < len(words) and words[index] not in ("NEW", ";"):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else numbers_in([x])[0], last[1] if y == "*" else numbers_in([y])[0]))
                index = words.index(")", index) + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if x1 == x2:
                wires.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            elif y1 == y2:
                wires.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
    return name, wires


# Size, pins and obstructions of the abstract, in database units
def read_lef(path, units):
    macro = {"size": None, "pins": {}, "obs": {}}
    state = "top"
    pin = None
    layer = None

    def scaled(values):
        try:
            return [int(round(float(value) * units)) for value in values]
        except ValueError:
            raise CheckError(f"{path}: cannot read coordinates {' '.join(values)}")

    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#")[0].strip().rstrip(";").strip()
        if not line:
            continue
        words = line.split()
        key = words[0]
        if state == "top":
            if key == "MACRO":
                state = "macro"
            elif key == "UNITS":
                state = "units"
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END"):
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
        elif state == "macro":
            if key == "SIZE":
                macro["size"] = tuple(scaled([words[1], words[3]]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "END":
                state = "top"
            elif key not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                state = "port"
            elif key == "END":
                state = "macro"
            elif key != "SHAPE":
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                rect = tuple(scaled(values))
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif key == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path} holds no macro with a size and pins")
    return macro


def covers(rects, area):
    x1, y1, x2, y2 = area
    xs = sorted({x for rect in rects for x in (rect[0], rect[2]) if x1 < x < x2} | {x1, x2})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y2:
            return False
    return True


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def clipped(rect, outer):
    return (max(rect[0], outer[0]), max(rect[1], outer[1]), min(rect[2], outer[2]), min(rect[3], outer[3]))


# The outline less the cut-outs, as rectangles in bands from south to north
def outline_less(outline, cuts):
    edges = sorted({outline[1], outline[3]} | {y for cut in cuts for y in (cut[1], cut[3])})
    rects = []
    for low, high in zip(edges, edges[1:]):
        x = outline[0]
        for left, right in sorted((cut[0], cut[2]) for cut in cuts if cut[1] <= low and cut[3] >= high):
            if left > x:
                rects.append((x, low, left, high))
            x = max(x, right)
        if x < outline[2]:
            rects.append((x, low, outline[2], high))
    return rects


def check_lef(lef_path, def_path):
    units, die, def_pins, straps = read_def(def_path)
    macro = read_lef(lef_path, units)
    found = []
    origin_x, origin_y = die[0], die[1]
    width, height = die[2] - die[0], die[3] - die[1]

    if macro["size"] != (width, height):
        found.append(f"LEF size {macro['size'][0] / units} x {macro['size'][1] / units} um, "
                     f"die {width / units} x {height / units} um")

    for name, pin in sorted(def_pins.items()):
        shapes = sorted((layer, (x1 - origin_x, y1 - origin_y, x2 - origin_x, y2 - origin_y))
                        for layer, (x1, y1, x2, y2) in pin["shapes"])
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in macro["pins"]:
            found.append(f"LEF lacks port {name}")
            continue
        abstract = macro["pins"][name]
        if abstract["direction"] != pin["direction"]:
            found.append(f"LEF port {name} is {abstract['direction']}, the layout's {pin['direction']}")
        if {layer for layer, _ in abstract["shapes"]} != {layer for layer, _ in shapes}:
            found.append(f"LEF port {name} is on {sorted({layer for layer, _ in abstract['shapes']})}, "
                         f"the layout's on {sorted({layer for layer, _ in shapes})}")
        elif sorted(abstract["shapes"]) != shapes:
            found.append(f"LEF port {name} stands at {sorted(abstract['shapes'])}, the layout's at {shapes}")

    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in def_pins:
            found.append(f"LEF port {name} is not in the layout")
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if y1 <= 0 or x2 >= width:
                found.append(f"LEF port {name} lies on the south or east edge")
            elif y2 < height and x1 > 0:
                found.append(f"LEF port {name} reaches neither the north nor the west edge")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if pin is None or pin["use"] != use:
            found.append(f"LEF has no {use.lower()} pin {supply}")
            continue
        wires = [(x1 - origin_x, y1 - origin_y, x2 - origin_x, y2 - origin_y)
                 for layer, (x1, y1, x2, y2) in straps.get(supply, []) if layer == SUPPLY_LAYER]
        if not wires:
            found.append(f"the layout has no {SUPPLY_LAYER} straps of {supply}")
        for layer, rect in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                found.append(f"LEF pin {supply} has a shape on {layer}")
            elif not any(inside(rect, wire) for wire in wires):
                found.append(f"LEF pin {supply} has a shape at {rect} over no {SUPPLY_LAYER} strap")
        for wire in wires:
            if not any(layer == SUPPLY_LAYER and inside(rect, wire) for layer, rect in pin["shapes"]):
                found.append(f"the {SUPPLY_LAYER} strap of {supply} at {wire} has no pin shape")

    # Each pin must have its clearance free of obstructions on its own
    # layer, and every layer must stay obstructed everywhere else.
    outline = (0, 0, width, height)
    pin_grow = round(PIN_CLEARANCE_UM * units)
    strap_grow = round(STRAP_CLEARANCE_UM * units)
    cuts = {}
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            zone = clipped((x1 - origin_x - pin_grow, y1 - origin_y - pin_grow,
                            x2 - origin_x + pin_grow, y2 - origin_y + pin_grow), outline)
            cuts.setdefault(layer, []).append(zone)
            if any(overlaps(rect, zone) for rect in macro["obs"].get(layer, [])):
                found.append(f"LEF obstruction on {layer} covers or crowds port {name}")

    # A strap's cut-out runs along it across the whole outline.
    for supply in ("VDD", "VSS"):
        for layer, (x1, y1, x2, y2) in straps.get(supply, []):
            if layer != SUPPLY_LAYER:
                continue
            wire = (x1 - origin_x, y1 - origin_y, x2 - origin_x, y2 - origin_y)
            if y2 - y1 >= x2 - x1:
                zone = (wire[0] - strap_grow, 0, wire[2] + strap_grow, height)
            else:
                zone = (0, wire[1] - strap_grow, width, wire[3] + strap_grow)
            zone = clipped(zone, outline)
            cuts.setdefault(layer, []).append(zone)
            if any(overlaps(rect, zone) for rect in macro["obs"].get(layer, [])):
                found.append(f"LEF obstruction on {layer} covers or crowds the {supply} strap at "
                             f"x = {wire[0] / units} to {wire[2] / units} um")

    for layer in OBSTRUCTED_LAYERS:
        obstructions = macro["obs"].get(layer, [])
        if not all(covers(obstructions, area) for area in outline_less(outline, cuts.get(layer, []))):
            found.append(f"LEF leaves part of {layer} free outside the pin cut-outs")
    return found


#==============================================================================
# Timing sessions
#==============================================================================

def netlist_ports(path):
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;",
                             read_text(path), re.M):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                             range(int(high), int(low) - (1 if int(high) >= int(low) else -1),
                                                   -1 if int(high) >= int(low) else 1)]
        ports.append((direction, high, low, name, bits))
    if not ports:
        raise CheckError(f"{path} declares no ports")
    return ports


def write_wrapper(path, design, ports, library):
    names = set(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", read_text(library), re.M))
    lines = [f"module {design}_wrapper ({', '.join(name for _, _, _, name, _ in ports)});"]
    for direction, high, low, name, _ in ports:
        lines.append(f"  {direction} {'' if high is None else f'[{high}:{low}] '}{name};")
    connections = [f".{name}({name})" for _, _, _, name, _ in ports if name in names]
    lines.append(f"  {design} u_block ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


# The resolved constraints as both sessions read them. The reference pins
# name registers inside the block, which the model does not have, so port
# delays count from the clock's edge at the port in both.
def session_constraints(sdc, path):
    lines = []
    for line in read_text(sdc).splitlines():
        if line.startswith(("current_design", "set_driving_cell")):
            continue
        lines.append(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line))
    lines.append(f"set_input_transition {INPUT_TRANSITION_PS} [all_inputs]")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def run(command, log, environment=None, seconds=SESSION_SECONDS):
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=seconds,
                                env=dict(os.environ, **(environment or {})))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command} timed out after {seconds} s")
    with open(log, "w") as channel:
        channel.write(result.stdout)
    return result.returncode, result.stdout


def session(timer, mode, corner, files, work, threads):
    out = os.path.join(work, f"{mode}_{corner}.txt")
    environment = {"ABSTRACT_MODE": mode, "ABSTRACT_CORNER": corner, "ABSTRACT_THREADS": str(threads),
                   "ABSTRACT_OUT": out, **files}

    # The flat block's timing is kept for the same inputs, so that runs on
    # faulty views read it again.
    key = None
    if mode == "flat":
        digest = hashlib.sha256()
        for path in (files["ABSTRACT_NETLIST"], files["ABSTRACT_SPEF"], files["ABSTRACT_SDC"],
                     "scripts/check_abstract.tcl", "flow/settings.tcl"):
            with open(path, "rb") as channel:
                for block in iter(lambda: channel.read(1 << 20), b""):
                    digest.update(block)
        key = f"{digest.hexdigest()} {corner} {timer}"
        if os.path.exists(out + ".key") and read_text(out + ".key") == key and os.path.exists(out):
            return read_session(out)
        if os.path.exists(out + ".key"):
            os.remove(out + ".key")

    status, _ = run(f"{timer} scripts/check_abstract.tcl", os.path.join(work, f"{mode}_{corner}.log"),
                    environment)
    if status != 0 or not os.path.exists(out):
        raise CheckError(f"the {mode} session at {corner} ended with status {status}; "
                         f"see {work}/{mode}_{corner}.log")
    if key:
        with open(out + ".key", "w") as channel:
            channel.write(key)
    return read_session(out)


def read_session(path):
    ports = {}
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 6:
            name, direction, setup, hold, load = words[1:]
            ports[name] = {"direction": direction,
                           "setup": None if setup == "none" else float(setup),
                           "hold": None if hold == "none" else float(hold),
                           "load": None if load == "none" else float(load)}
        elif words[:1] == ["pin"] and len(words) == 4:
            pins[words[1]] = {"direction": words[2], "clock": words[3] == "1"}
        else:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
    if not ports:
        raise CheckError(f"{path} holds no ports")
    return ports, pins


def reader(label, command, corner, library, work):
    script = os.path.join(work, f"read_{label}_{corner}.tcl")
    with open(script, "w") as channel:
        channel.write(f"read_liberty {os.path.abspath(library)}\n")
    status, output = run(f"{command} {script}", os.path.join(work, f"read_{label}_{corner}.log"))
    found = [f"{corner} Liberty read by {label}: {line.strip()}" for line in output.splitlines()
             if READER_MESSAGE.match(line)]
    if status != 0:
        found.append(f"{corner} Liberty read by {label}: exit status {status}")
    return found


def compare(corner, flat, model, pins, ports, clocks, summary):
    found = []
    timing = []
    bits = {bit: direction for direction, _, _, _, names in ports for bit in names}
    buses = {name for _, high, _, name, _ in ports if high is not None}
    for bit, direction in bits.items():
        if bit not in pins:
            found.append(f"{corner} Liberty lacks pin {bit}")
        elif pins[bit]["direction"] != direction:
            found.append(f"{corner} Liberty pin {bit} is {pins[bit]['direction']}, the netlist's {direction}")
    for pin in pins:
        if pin not in bits and pin not in buses:
            found.append(f"{corner} Liberty pin {pin} is not in the netlist")
    for clock in clocks:
        if clock not in pins or not pins[clock]["clock"]:
            found.append(f"{corner} Liberty has no clock pin {clock}")

    worst = {}
    for name, port in sorted(flat.items()):
        other = model.get(name)
        if other is None:
            timing.append(f"{corner} wrapper lacks port {name}")
            continue
        checks = [("capacitance", CAPACITANCE_TOLERANCE_FF, "fF")] if port["direction"] == "input" else []
        if name not in clocks:
            checks += [("setup", SLACK_TOLERANCE_PS, "ps"), ("hold", SLACK_TOLERANCE_PS, "ps")]
        for check, tolerance, unit in checks:
            field = "load" if check == "capacitance" else check
            flat_value, model_value = port[field], other[field]
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                shown = ["none" if value is None else f"{value:.3f} {unit}" for value in (model_value, flat_value)]
                timing.append(f"{corner} {check} of {name}: model {shown[0]}, flat {shown[1]}")
                continue
            difference = model_value - flat_value
            key = (port["direction"], check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name)
            if abs(difference) > tolerance:
                timing.append(f"{corner} {check} of {name}: model {model_value:.3f} {unit}, "
                              f"flat {flat_value:.3f} {unit}, difference {difference:+.3f} {unit}")
    for (direction, check), (difference, name) in sorted(worst.items()):
        unit = "fF" if check == "capacitance" else "ps"
        summary.append(f"{corner:6} {direction:7} {check:12} {difference:+9.3f} {unit}  {name}")
    return found, timing


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as the level above does.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--reader", nargs=2, action="append", metavar=("LABEL", "COMMAND"), required=True)
    parser.add_argument("--shown-reader", nargs=2, action="append", metavar=("LABEL", "COMMAND"), default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    found = check_lef(arguments.lef, arguments.layout)

    ports = netlist_ports(arguments.netlist)
    clocks = re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", read_text(arguments.sdc), re.M)
    if not clocks:
        raise CheckError(f"{arguments.sdc} creates no clock on a port")
    constraints = os.path.join(arguments.work, "ports.sdc")
    session_constraints(arguments.sdc, constraints)
    shared = {"ABSTRACT_NETLIST": arguments.netlist, "ABSTRACT_SPEF": arguments.spef, "ABSTRACT_SDC": constraints}

    # The flat sessions share the threads, and the rest follows them.
    corners = [corner for corner, _ in arguments.liberty]
    threads = max(1, arguments.jobs // len(corners))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        flat_runs = {corner: pool.submit(session, arguments.timer, "flat", corner, shared, arguments.work, threads)
                     for corner in corners}
        flat = {corner: run_.result() for corner, run_ in flat_runs.items()}

        model_runs = {}
        reader_runs = []
        shown_runs = []
        for corner, library in arguments.liberty:
            wrapper = os.path.join(arguments.work, f"wrapper_{corner}.v")
            write_wrapper(wrapper, arguments.design, ports, library)
            files = dict(shared, ABSTRACT_LIB=library, ABSTRACT_WRAPPER=wrapper)
            model_runs[corner] = pool.submit(session, arguments.timer, "model", corner, files, arguments.work, 1)
            for label, command in arguments.reader:
                reader_runs.append(pool.submit(reader, label, command, corner, library, arguments.work))
            for label, command in arguments.shown_reader:
                shown_runs.append(pool.submit(reader, label, command, corner, library, arguments.work))

        model = {corner: run_.result() for corner, run_ in model_runs.items()}
        messages = [item for run_ in reader_runs for item in run_.result()]
        shown = [item for run_ in shown_runs for item in run_.result()]

    # Pins first, then timing, then the readers' messages
    summary = []
    timing = []
    for corner in corners:
        pins, ports_timing = compare(corner, flat[corner][0], *model[corner], ports, clocks, summary)
        found += pins
        timing += ports_timing
    found += timing + messages

    # Readers outside the check's scope are shown, not judged
    for item in shown:
        print(f"note: {item}")

    print("Worst model minus flat figure, by corner, port direction and check:")
    for line in summary:
        print(f"  {line}")
    listing = os.path.join(arguments.work, "mismatches.txt")
    with open(listing, "w") as channel:
        channel.write("".join(f"{item}\n" for item in found))
    for item in found[:SHOWN]:
        print(f"mismatch: {item}")
    if len(found) > SHOWN:
        print(f"and {len(found) - SHOWN} more, listed in {listing}")
    verdict = "PASS" if not found else "FAIL"
    print(f"CHECK abstract_mismatches {len(found)} 0 {verdict}")
    return 0 if not found else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        sys.exit(1)
