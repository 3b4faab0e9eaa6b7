#!/usr/bin/env python3
# =============================================================================
# check_margin.py : macro and corner margins from sign-off slacks
# =============================================================================

# The constraints hold the FF hold margins at every corner. Two effects need
# more than the sign-off's own slack, and are read here from the slack of
# every end point, each on top of the constraints' uncertainty.
#
# Hold: SS and TT need larger margins than FF, at the macros' input pins
# above all (specification, section 5.1.2).
#
# Setup: the macros' typical-only view times setup and clock-to-output at SS
# as at typical, so a path into a macro input pin, or from a macro's clock
# pin, needs slack beyond the sign-off's (specification, section 5.1.6).
# The sign-off gives the worst path of each end point alone, which need not
# start at a macro, so the ends that the macros' read data reaches are listed
# from the netlist (macro_ends.tcl), and each is held to the margin by its
# worst slack, which bounds the slack of its paths from the macros.

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]


class CheckError(Exception):
    pass


def read_slacks(path, side):
    """Slack (ps) and start point of the worst path at every end point, and the macros' pins."""
    if not path.exists():
        raise CheckError(f"missing {path}")
    slacks = {}
    macro_pins = set()
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 7 and words[1] in ("max", "min"):
                if words[1] != side:
                    continue
                try:
                    value = float(words[4]) * 1000.0
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack not understood")
                if words[5] not in slacks or value < slacks[words[5]][0]:
                    slacks[words[5]] = (value, words[6])
            elif words[0] == "slack":
                raise CheckError(f"{path}:{number}: slack line not understood")
            elif words[0] == "macro_pin":
                macro_pins.add(words[1])
            elif words[0] == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path}: no end line, the timing run did not finish")
    if not slacks:
        raise CheckError(f"{path}: no {side} slack")
    if not macro_pins:
        raise CheckError(f"{path}: no macro pins")
    return slacks, macro_pins


def read_macro_ends(path):
    if path is None:
        return set()
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    ends = {line.strip() for line in path.read_text().splitlines() if line.strip()}
    if not ends:
        raise CheckError(f"{path}: no end points")
    return ends


def classify(side, end, start, macro_pins, macro_ends):
    if end in macro_pins:
        return "macro input"
    if side == "max" and (start in macro_pins or end in macro_ends):
        return "macro output"
    return "rest"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--side", required=True, choices=["hold", "setup"])
    parser.add_argument("--macro-ends", help="end points that the macros' outputs reach (setup)")
    parser.add_argument("--margin", nargs=3, action="append", required=True,
                        metavar=("CORNER", "CLASS", "PS"),
                        help="slack that one class must keep beyond the constraints at one corner; "
                             "classes: macro_input, macro_output (setup only), rest")
    args = parser.parse_args()
    side = "min" if args.side == "hold" else "max"
    name = f"{args.side}_margin_shortfalls"

    corners = {}
    for corner, kind, needed in args.margin:
        kind = kind.replace("_", " ")
        if kind not in ("macro input", "macro output", "rest") or (kind == "macro output" and side == "min"):
            print(f"check_margin: class {kind} is not one of the {args.side} classes")
            print(f"CHECK {name} none 0 FAIL")
            return 1
        corners.setdefault(corner, {})[kind] = float(needed)

    shortfalls = 0
    try:
        needs_ends = any("macro output" in needs for needs in corners.values())
        if needs_ends and args.macro_ends is None:
            raise CheckError("the macro output class needs --macro-ends")
        macro_ends = read_macro_ends(args.macro_ends)
        rows = []
        for mode in MODES:
            for corner, needs in corners.items():
                path = Path(args.run) / "timing" / mode / corner / "sta.tsv"
                slacks, macro_pins = read_slacks(path, side)
                missing = macro_ends - set(slacks)
                if missing:
                    raise CheckError(f"{path}: {len(missing)} listed macro output ends have no slack, "
                                     f"such as {sorted(missing)[0]}")
                classes = {kind: [] for kind in needs}
                for end, (slack, start) in slacks.items():
                    kind = classify(side, end, start, macro_pins, macro_ends)
                    if kind in classes:
                        classes[kind].append((slack, end))
                for kind, ends in classes.items():
                    if not ends:
                        raise CheckError(f"{path}: no {kind} end points")
                    short = [end for end in ends if end[0] < needs[kind]]
                    shortfalls += len(short)
                    worst = min(ends)
                    rows.append([mode, corner, kind, len(ends), f"{worst[0]:.1f}", f"{needs[kind]:g}", len(short),
                                 worst[1]])
        print(f"{args.side} slack beyond the constraints, by class")
        print(f"{'mode':6} {'corner':6} {'class':12} {'ends':>6} {'worst_ps':>9} {'needs_ps':>9} "
              f"{'short':>6}  worst end")
        for row in rows:
            print(f"{row[0]:6} {row[1]:6} {row[2]:12} {row[3]:6d} {row[4]:>9} {row[5]:>9} {row[6]:6d}  {row[7]}")
    except (CheckError, OSError) as error:
        print(f"check_margin: {error}")
        print(f"CHECK {name} none 0 FAIL")
        return 1

    verdict = "PASS" if shortfalls == 0 else "FAIL"
    print(f"CHECK {name} {shortfalls} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
