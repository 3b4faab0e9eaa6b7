#!/usr/bin/env python3
# =============================================================================
# wire_rc_fit.py : wire resistance and capacitance per layer from a SPEF
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6"}


class FitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Routed lengths and vias of each signal net
# -----------------------------------------------------------------------------

def def_wires(path):
    """Length per layer (um) and vias per cut layer of every routed net."""
    nets = {}
    units = None
    inside = False
    name = None
    layer = None
    point = None
    new_segment = True
    token = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|[A-Za-z][A-Za-z0-9_]*|;")
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                nets[name] = {"length": defaultdict(float), "vias": defaultdict(int)}
                layer = None
                continue
            if name is None:
                continue
            for found in token.finditer(text):
                word = found.group(0)
                if found.group(1) is not None:
                    x = point[0] if found.group(1) == "*" else int(found.group(1))
                    y = point[1] if found.group(2) == "*" else int(found.group(2))
                    if point is not None and layer in LAYERS and not new_segment:
                        nets[name]["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
                    point = (x, y)
                    new_segment = False
                elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = None
                    point = None
                    new_segment = True
                elif word in LAYERS and layer is None:
                    layer = word
                elif word in ("RECT", "VIRTUAL", "MASK") or word in ("USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "NETLIST", ";"):
                    continue
                else:
                    cut = next((cut for prefix, cut in CUTS.items() if word.startswith(prefix)), None)
                    if cut:
                        nets[name]["vias"][cut] += 1
    if units is None:
        raise FitError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets


# -----------------------------------------------------------------------------
# Extracted totals of each net
# -----------------------------------------------------------------------------

def spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*PORTS"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "res" and net is not None:
                totals[net][1] += float(words[3]) * r_scale
    if c_scale is None or r_scale is None:
        raise FitError(f"{path}: no *C_UNIT or *R_UNIT")
    return totals


# -----------------------------------------------------------------------------
# Least squares without a constant term
# -----------------------------------------------------------------------------

def solve(rows, values, columns):
    """Normal equations by Gaussian elimination."""
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, value in zip(rows, values):
        for i in range(size):
            vector[i] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        if abs(matrix[pivot][i]) < 1e-12:
            raise FitError(f"no wires on {columns[i]} to fit")
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        vector[i], vector[pivot] = vector[pivot], vector[i]
        for k in range(i + 1, size):
            factor = matrix[k][i] / matrix[i][i]
            for j in range(i, size):
                matrix[k][j] -= factor * matrix[i][j]
            vector[k] -= factor * vector[i]
    result = [0.0] * size
    for i in reversed(range(size)):
        result[i] = (vector[i] - sum(matrix[i][j] * result[j] for j in range(i + 1, size))) / matrix[i][i]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--rc-script", required=True,
                        help="the kit's RC script, whose via resistances (kohm) are taken off before the fit")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--min-length", type=float, default=5.0)
    args = parser.parse_args()

    try:
        wires = def_wires(args.def_file)
        totals = spef_totals(args.spef_file)
        via_ohms = {}
        with open(args.rc_script) as lines:
            for line in lines:
                found = re.search(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
                if found:
                    via_ohms[found.group(1)] = float(found.group(2)) * 1000.0
        if not via_ohms:
            raise FitError(f"{args.rc_script}: no via resistance")
        layers = args.layers.split(",")
        rows, caps, ress = [], [], []
        missing = 0
        for name, wire in wires.items():
            length = sum(wire["length"].values())
            if length < args.min_length:
                continue
            if name not in totals:
                missing += 1
                continue
            # Nets with more than 5% of their length on other layers are left out
            off = sum(wire["length"][layer] for layer in wire["length"] if layer not in layers)
            if off > 0.05 * length:
                continue
            cap, res = totals[name]
            res -= sum(count * via_ohms.get(cut, 0.0) for cut, count in wire["vias"].items())
            rows.append([wire["length"][layer] for layer in layers])
            caps.append(cap)
            ress.append(res)
        if missing > 0.01 * len(wires):
            raise FitError(f"{missing} routed nets have no extracted parasitics")
        if len(rows) < 100:
            raise FitError(f"only {len(rows)} nets to fit")

        cap_fit = solve(rows, caps, layers)
        res_fit = solve(rows, ress, layers)
        print(f"nets fitted: {len(rows)} of {len(wires)} (at least {args.min_length:g} um)")
        print(f"{'layer':6} {'length_um':>12} {'r_ohm_per_um':>13} {'c_ff_per_um':>12}")
        for index, layer in enumerate(layers):
            length = sum(row[index] for row in rows)
            print(f"{layer:6} {length:12.1f} {res_fit[index]:13.4f} {cap_fit[index]:12.4f}")
        residual = [cap - sum(c * x for c, x in zip(cap_fit, row)) for row, cap in zip(rows, caps)]
        mean_cap = sum(caps) / len(caps)
        rms = (sum(value * value for value in residual) / len(residual)) ** 0.5
        print(f"capacitance residual: rms {rms:.3f} fF against a mean of {mean_cap:.3f} fF a net")
    except (FitError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"wire_rc_fit: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
