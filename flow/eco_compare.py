#!/usr/bin/env python3
#==============================================================================
# eco_compare.py : registers whose next state the RTL patch changes
#==============================================================================
"""Compares the frozen RTL with the patched RTL in Yosys, signal by signal of
the same name, and lists the registers, clock gates and macros that a
signal left unproven reaches through logic. A proven signal is equal on
every input once the signals that it reads are, so the registers outside
the reach of the unproven ones keep their next state."""

import argparse
import json
import os
import re
import subprocess
import sys


SCRIPT = """\
read_verilog -lib {models}
read_verilog -DSYNTHESIS {frozen}
hierarchy -top {top}
proc
memory
flatten
opt_clean
rename {top} gold
design -stash gold
read_verilog -lib {models}
read_verilog -DSYNTHESIS {patched}
hierarchy -top {top}
proc
memory
flatten
opt_clean
write_json {json}
rename {top} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""

REGISTER = re.compile(r"^\$(a?l?s?dffe?|adffe|sdffce|dffsre?|aldffe?)$")


def bit_names(module):
    """Each bit number of the module with its visible names."""
    names = {}
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        upto = entry.get("upto", 0)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1:
                label = name
            else:
                label = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
            names.setdefault(bit, []).append(label)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen", required=True, help="file list of the frozen RTL")
    parser.add_argument("--patched", required=True, help="file list of the patched RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models, read as boxes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="list of the changed registers and instances")
    arguments = parser.parse_args()

    def sources(path):
        with open(path) as handle:
            lines = [re.sub(r"(//|#).*", "", line).strip() for line in handle]
        return " ".join(line for line in lines if line)

    os.makedirs(arguments.work, exist_ok=True)
    gate_json = os.path.join(arguments.work, "patched.json")
    script = os.path.join(arguments.work, "compare.ys")
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(models=" ".join(arguments.model), frozen=sources(arguments.frozen),
                                   patched=sources(arguments.patched), top=arguments.top, json=gate_json))
    log = os.path.join(arguments.work, "compare.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"eco_compare: yosys failed, see {log}")

    # The unproven signals of the patched side
    unproven = []
    found = False
    with open(log) as handle:
        for line in handle:
            if "Executing EQUIV_STATUS" in line:
                found = True
            match = re.search(r"Unproven \$equiv \S+: \S+ (?:\[\d+\] )?\\(\S+)_gate(?: \[(\d+)\])?", line)
            if match:
                unproven.append((match.group(1), int(match.group(2)) if match.group(2) else None))
    if not found:
        sys.exit("eco_compare: no equivalence status in the log")

    with open(gate_json) as handle:
        module = json.load(handle)["modules"][arguments.top]
    names = bit_names(module)
    by_name = {label: bit for bit, labels in names.items() for label in labels}

    tainted = set()
    for name, index in unproven:
        label = name if index is None else f"{name}[{index}]"
        if label not in by_name and index == 0 and name in by_name:
            label = name
        if label not in by_name:
            sys.exit(f"eco_compare: unproven signal {label} is not in the patched design")
        tainted.add(by_name[label])

    # Forward through logic, stopping at registers, clock gates and macros
    readers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append(cell_name)
    registers = set()
    instances = set()
    outputs = set()
    port_bits = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "output":
            for index, bit in enumerate(entry["bits"]):
                port_bits.setdefault(bit, f"{port}[{index}]" if len(entry["bits"]) > 1 else port)
    queue = list(tainted)
    seen = set(queue)
    while queue:
        bit = queue.pop()
        if bit in port_bits:
            outputs.add(port_bits[bit])
        for cell_name in readers.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if REGISTER.match(kind):
                for q in cell["connections"]["Q"]:
                    if isinstance(q, int):
                        registers.add(" ".join(sorted(names.get(q, [f"bit{q}"]))))
                continue
            if not kind.startswith("$"):
                instances.add(cell_name)
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for out in bits:
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        queue.append(out)

    with open(arguments.out, "w") as handle:
        handle.write("# written by flow/eco_compare.py: what the unproven signals of the patched RTL reach,\n")
        handle.write("# each register bit with every name that it has\n")
        for name, index in unproven:
            handle.write(f"unproven {name}{'' if index is None else f'[{index}]'}\n")
        for name in sorted(registers):
            handle.write(f"register {name}\n")
        for name in sorted(instances):
            handle.write(f"instance {name}\n")
        for name in sorted(outputs):
            handle.write(f"output {name}\n")
    print(f"eco_compare: {len(unproven)} signals unproven, reaching {len(registers)} register bits, "
          f"{len(instances)} instances and {len(outputs)} outputs")


if __name__ == "__main__":
    sys.exit(main())
