#!/usr/bin/env python3
#==============================================================================
# check_read_depth.py : register stages of the window read path
#==============================================================================

import glob
import os
import sys

from check_netlist import CheckError, Netlist, read_liberty

NAME = "window_read_depth"
LIMIT = 3

MACRO = "fakeregfile_64x64"
ADDRESS_PINS = ("raddr_in", "ren_in")
SCHEDULER = "u_rd_sched."
ALIGNMENT = "u_align."

# Scan pins are quiet in functional mode, so paths through them are not
# part of the read path.
SCAN_PINS = ("SI", "SE")

# Far above the limit, so that a deeper path is still measured
DEPTH_CAP = 12

RULE = ("rule: longest path, in clock edges, from the read address registers in "
        f"{SCHEDULER[:-1]} (the registers that reach the {MACRO} pins "
        f"{' and '.join(ADDRESS_PINS)} through logic alone) to the tap window "
        f"registers in {ALIGNMENT[:-1]}, the macro's synchronous read counting as one "
        f"edge and scan pins {' and '.join(SCAN_PINS)} left out; at most {LIMIT}")


def liberty_files(folder):
    files = []
    for threshold in ("LVT", "RVT", "SLVT"):
        files += glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{threshold}_SS_nldm_*.lib*"))
    files.append(os.path.join(folder, f"{MACRO}.lib"))
    return sorted(files)


class Graph:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in netlist.instances:
            if not any(pins.values()):
                continue
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"cell {master} of {name} is in no Liberty file")
            self.masters[name] = master
            self.pins[name] = {}
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {master} is in no Liberty file")
                nets = [netlist.net(bit) for bit in bits]
                self.pins[name][pin] = nets
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.forward_cache = {}

    def cell(self, instance):
        return self.cells[self.masters[instance]]

    def sequential(self, instance):
        return self.cell(instance).sequential

    def functional_input(self, instance, pin):
        cell = self.cell(instance)
        return pin not in cell.clocks and not (cell.sequential and pin in SCAN_PINS)

    def registers_before(self, nets):
        """Registers whose outputs reach the nets through logic alone."""
        found, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            if net not in self.driver:
                continue
            instance, _ = self.driver[net]
            if self.sequential(instance):
                found.add(instance)
                continue
            for pin, pin_nets in self.pins[instance].items():
                if self.cell(instance).directions[pin] != "output":
                    stack.extend(pin_nets)
        return found

    def registers_after(self, register):
        """Registers whose functional inputs the register reaches through logic alone."""
        if register in self.forward_cache:
            return self.forward_cache[register]
        cell = self.cell(register)
        stack = [net for pin, nets in self.pins[register].items()
                 if cell.directions[pin] == "output" for net in nets]
        found, seen = set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if not self.functional_input(instance, pin):
                    continue
                if self.sequential(instance):
                    found.add(instance)
                    continue
                for output in self.cell(instance).outputs():
                    stack.extend(self.pins[instance].get(output, []))
        self.forward_cache[register] = found
        return found


def main(arguments):
    if len(arguments) != 2:
        raise CheckError("usage: check_read_depth.py NETLIST LIBERTY_FOLDER")
    netlist_path, liberty_folder = arguments
    files = liberty_files(liberty_folder)
    missing = [path for path in files if not os.path.exists(path)]
    if missing or len(files) < 4:
        raise CheckError(f"Liberty files missing in {liberty_folder}: {' '.join(missing) or 'cells'}")

    netlist = Netlist(netlist_path)
    cells = read_liberty(files, {master for master, _, _ in netlist.instances})
    graph = Graph(netlist, cells)
    print(RULE)

    # Read address registers, traced back from the macro pins
    macros = [name for name, master in graph.masters.items() if master == MACRO]
    if not macros:
        raise CheckError(f"no {MACRO} in the netlist")
    address_nets = []
    for macro in macros:
        for pin in ADDRESS_PINS:
            if pin not in graph.pins[macro]:
                raise CheckError(f"{macro} has no connection on {pin}")
            address_nets += graph.pins[macro][pin]
    sources = graph.registers_before(address_nets)
    foreign = sorted(name for name in sources if not name.startswith(SCHEDULER))
    print(f"macros: {len(macros)}, read address registers: {len(sources)}")
    for name in foreign:
        print(f"register outside {SCHEDULER[:-1]} drives the read address: {name}")
    sources = {name for name in sources if name.startswith(SCHEDULER)}
    if not sources:
        raise CheckError(f"no register of {SCHEDULER[:-1]} reaches the macros' {' or '.join(ADDRESS_PINS)}")

    targets = {name for name in graph.masters if name.startswith(ALIGNMENT) and graph.sequential(name)}
    if not targets:
        raise CheckError(f"no registers in {ALIGNMENT[:-1]}")

    # Longest path by stages. Each pass reaches the registers one edge
    # further; a register seen again at a later pass lies on a longer path.
    longest = {}
    through_macro = set()
    frontier = {name: name in macros for name in sources}
    for depth in range(1, DEPTH_CAP + 1):
        reached = {}
        for register, macro_seen in frontier.items():
            if register in targets:
                continue
            for after in graph.registers_after(register):
                reached[after] = reached.get(after, False) or macro_seen or after in macros
        for register, macro_seen in reached.items():
            if register in targets:
                longest[register] = depth
                if macro_seen:
                    through_macro.add(register)
        frontier = reached
        if not frontier:
            break
    else:
        if any(register in targets for register in frontier):
            raise CheckError(f"tap window registers are still reached after {DEPTH_CAP} stages (a loop)")

    if not longest:
        raise CheckError(f"no path from the read address registers to the registers of {ALIGNMENT[:-1]}")
    unreached = len(targets) - len(longest)
    no_macro = len(targets) - len(through_macro)
    worst = max(longest.values())
    deepest = sorted(name for name, depth in longest.items() if depth == worst)
    by_depth = {}
    for depth in longest.values():
        by_depth[depth] = by_depth.get(depth, 0) + 1
    print(f"tap window registers: {len(targets)}, reached: {len(longest)}, "
          f"through a macro: {len(through_macro)}")
    print("registers by longest path: " + ", ".join(f"{count} at {depth}" for depth, count in sorted(by_depth.items())))
    print(f"deepest: {deepest[0]}")

    verdict = "PASS"
    if worst > LIMIT or foreign or unreached or no_macro:
        verdict = "FAIL"
    if unreached:
        print(f"{unreached} tap window registers are not reached from the read address")
    if no_macro:
        print(f"{no_macro} tap window registers take no data from a macro read")
    print(f"CHECK {NAME} {worst} {LIMIT} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"error: {error}")
        print(f"CHECK {NAME} none {LIMIT} FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print(f"CHECK {NAME} none {LIMIT} FAIL")
        sys.exit(2)
