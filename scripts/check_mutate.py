#!/usr/bin/env python3
#==============================================================================
# check_mutate.py : faulty copies of netlists, RTL and views for checks
#==============================================================================

# Each fault is one that its check exists to catch. The copies go to the
# build folder and are made anew on every run.

import os
import re
import sys


class MutateError(Exception):
    pass


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        raise MutateError(f"cannot read {path}: {error.strerror}")


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as channel:
        channel.write(text)


# New wires go behind the module header, before any use
def declare(text, wire):
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    if header is None:
        raise MutateError("no module header")
    return text[:header.end()] + f"\n wire {wire};" + text[header.end():]


# Rewires one pin of an instance to a new net and returns the old net
def rewire(text, instance, pin, new_net):
    start = re.search(re.escape("\\" + instance) + r"\s*\(", text)
    if start is None:
        raise MutateError(f"no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if connection is None:
        raise MutateError(f"instance {instance} has no pin {pin}")
    old_net = connection.group(1).strip()
    body = body[:connection.start()] + f".{pin}({new_net})" + body[connection.end():]
    return text[:start.end()] + body + text[end:], old_net


def add_cell(text, line):
    end = text.rindex("endmodule")
    return text[:end] + f" {line}\n" + text[end:]


#==============================================================================
# Faults
#==============================================================================

# Every standard cell turned SLVT
def slvt(netlist, output):
    text, count = re.subn(r"_ASAP7_75t_(L|R)(?=\s)", "_ASAP7_75t_SL", read(netlist))
    if not count:
        raise MutateError("no LVT or RVT cells to change")
    write(output, text)
    print(f"{count} cells made SLVT")


# A fourth stage: one more flop in front of a tap window register
def depth(netlist, output):
    text = read(netlist)
    instance = re.search(r"\\(u_align\.tap_data\[0\]\S*)", text)
    if instance is None:
        raise MutateError("no tap window register u_align.tap_data[0]")
    text, net = rewire(text, instance.group(1), "D", "late_tap_data")
    text = declare(text, "late_tap_data")
    text = add_cell(text, f"DFFHQNx1_ASAP7_75t_L late_tap_stage (.CLK(clk_core), .D({net}), .QN(late_tap_data));")
    write(output, text)
    print(f"flop added in front of {instance.group(1)}")


# An inverter between two flops of chain 0, which its record does not show
def scan(netlist, record, output):
    flops = []
    for line in read(record).splitlines():
        if line.startswith("chain") and flops:
            break
        if line.startswith((" ", "\t")):
            flops.append(line.strip().replace("\\", ""))
    if len(flops) < 10:
        raise MutateError(f"chain 0 of {record} is too short")
    text, net = rewire(read(netlist), flops[9], "SI", "scan_inverted")
    text = declare(text, "scan_inverted")
    text = add_cell(text, f"INVx1_ASAP7_75t_L scan_inverter (.A({net}), .Y(scan_inverted));")
    write(output, text)
    print(f"inverter added in front of {flops[9]}")


# The configuration registers without their reset
def reset(file_list, folder):
    target = "rfu_cfg_regs.v"
    lines = []
    changed = 0
    for line in read(file_list).splitlines():
        path = line.strip()
        if os.path.basename(path) == target:
            text, changed = re.subn(r"if \(!rst_cfg_n\) begin", "if (1'b0) begin", read(path))
            path = os.path.join(folder, target)
            write(path, text)
        lines.append(path)
    if not changed:
        raise MutateError(f"no reset of rst_cfg_n found in {target}")
    write(os.path.join(folder, "files.f"), "\n".join(lines) + "\n")
    print(f"{changed} resets taken out of {target}")


# One signal pin of the abstract moved 1 um along its edge
def lef_pin(lef, pin, output):
    text = read(lef)
    match = re.search(r"(  PIN " + re.escape(pin) + r"\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text, re.S)
    if match is None:
        raise MutateError(f"no pin {pin} with a RECT in {lef}")
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    moved = f"{x1 + 1:.3f} {y1:.3f} {x2 + 1:.3f} {y2:.3f}"
    write(output, text[:match.start(2)] + moved + text[match.end(5):])
    print(f"pin {pin} moved 1 um east")


# The body of a Liberty group, from its opening brace to the closing one
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return index + 1
    raise MutateError("unbalanced braces")


def liberty_pin_group(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise MutateError(f"no pin {pin}")
    return start, group_end(text, start)


# The first clock-to-output arc of a pin scaled by a fifth
def liberty_arc(liberty, pin, output):
    text = read(liberty)
    start, end = liberty_pin_group(text, pin)
    arc = text.find("timing_type : rising_edge;", start, end)
    if arc < 0:
        raise MutateError(f"pin {pin} has no clock-to-output arc")
    arc_end = group_end(text, text.rindex("timing()", start, arc))

    def scale(match):
        values = re.sub(r"[-\d.]+", lambda number: f"{float(number.group()) * 1.2:.2f}", match.group(2))
        return match.group(1) + values

    body = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", scale, text[arc:arc_end])
    write(output, text[:arc] + body + text[arc_end:])
    print(f"clock-to-output arc of {pin} scaled by 1.2")


# A pin group taken out of the model
def liberty_drop(liberty, pin, output):
    text = read(liberty)
    start, end = liberty_pin_group(text, pin)
    start = text.rindex("\n", 0, start) + 1
    end = text.index("\n", end) + 1
    write(output, text[:start] + text[end:])
    print(f"pin {pin} dropped")


# The first row of the first constraint table one value short
def liberty_table(liberty, output):
    text = read(liberty)
    match = re.search(r"_constraint\([^)]*\)\s*\{\s*values\(\"([^\"]*),([^,\"]*)\"", text)
    if match is None:
        raise MutateError(f"no constraint table in {liberty}")
    write(output, text[:match.start(2) - 1] + text[match.end(2):])
    print("first row of the first constraint table cut short by one value")


# A sign-off run's TT and SS hold slacks, with one macro input pin of func
# at SS moved to 10 ps, short of the margin at SS
def hold(run, folder):
    for mode in ("func", "shift"):
        for corner in ("TT", "SS"):
            source = os.path.join(run, "timing", mode, corner, "sta.tsv")
            lines = read(source).split("\n")
            if (mode, corner) == ("func", "SS"):
                macro_pins = {line.split("\t")[1] for line in lines if line.startswith("macro_pin\t")}
                for index, line in enumerate(lines):
                    words = line.split("\t")
                    if words[:2] == ["slack", "min"] and len(words) > 5 and words[5] in macro_pins:
                        words[4] = "0.010000"
                        lines[index] = "\t".join(words)
                        print(f"hold slack of {words[5]} at SS set to 10 ps")
                        break
                else:
                    raise MutateError(f"no macro pin slack in {source}")
            target = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            os.makedirs(os.path.dirname(target), exist_ok=True)
            write(target, "\n".join(lines))


# A sign-off run's SS slacks, with the setup slack in func of the first end
# point that the macros' read data reaches moved to 30 ps, short of the margin
def setup(run, ends, folder):
    listed = [line.strip() for line in read(ends).split("\n") if line.strip()]
    if not listed:
        raise MutateError(f"no end point in {ends}")
    for mode in ("func", "shift"):
        source = os.path.join(run, "timing", mode, "SS", "sta.tsv")
        lines = read(source).split("\n")
        if mode == "func":
            for index, line in enumerate(lines):
                words = line.split("\t")
                if words[:2] == ["slack", "max"] and len(words) > 6 and words[5] == listed[0]:
                    words[4] = "0.030000"
                    lines[index] = "\t".join(words)
                    print(f"setup slack of {words[5]} at SS set to 30 ps")
                    break
            else:
                raise MutateError(f"no setup slack of {listed[0]} in {source}")
        target = os.path.join(folder, "timing", mode, "SS", "sta.tsv")
        os.makedirs(os.path.dirname(target), exist_ok=True)
        write(target, "\n".join(lines))


def main(arguments):
    faults = {"slvt": (slvt, 2), "depth": (depth, 2), "scan": (scan, 3), "reset": (reset, 2),
              "lef_pin": (lef_pin, 3), "liberty_arc": (liberty_arc, 3), "liberty_drop": (liberty_drop, 3),
              "liberty_table": (liberty_table, 2), "hold": (hold, 2),
              "setup": (setup, 3)}
    if not arguments or arguments[0] not in faults or len(arguments) - 1 != faults[arguments[0]][1]:
        raise MutateError("usage: check_mutate.py slvt|depth NETLIST OUTPUT, scan NETLIST RECORD OUTPUT, "
                          "reset FILE_LIST FOLDER, lef_pin LEF PIN OUTPUT, liberty_arc|liberty_drop LIBERTY PIN "
                          "OUTPUT, liberty_table LIBERTY OUTPUT, hold RUN FOLDER, setup RUN ENDS FOLDER")
    function, _ = faults[arguments[0]]
    function(*arguments[1:])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except MutateError as error:
        print(f"error: {error}")
        sys.exit(1)
