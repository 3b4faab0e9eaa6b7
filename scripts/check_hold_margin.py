#!/usr/bin/env python3
# =============================================================================
# check_hold_margin.py : hold margin at SS and TT from sign-off slacks
# =============================================================================

# The constraints hold the FF margins at every corner. SS and TT need more,
# which is read here from the sign-off's own hold slack of every end point,
# each on top of the constraints' uncertainty.

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]


class CheckError(Exception):
    pass


def read_slacks(path):
    """Hold slack (ps) of every end point, and the macros' pins."""
    if not path.exists():
        raise CheckError(f"missing {path}")
    slacks = {}
    macro_pins = set()
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 6 and words[1] == "min":
                try:
                    value = float(words[4]) * 1000.0
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack not understood")
                slacks[words[5]] = min(value, slacks.get(words[5], value))
            elif words[0] == "slack" and words[1] != "max":
                raise CheckError(f"{path}:{number}: slack line not understood")
            elif words[0] == "macro_pin":
                macro_pins.add(words[1])
            elif words[0] == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path}: no end line, the timing run did not finish")
    if not slacks:
        raise CheckError(f"{path}: no hold slack")
    if not macro_pins:
        raise CheckError(f"{path}: no macro pins")
    return slacks, macro_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--margin", nargs=3, action="append", required=True,
                        metavar=("CORNER", "REST_PS", "MACRO_PS"),
                        help="hold slack that each class must keep beyond the constraints")
    args = parser.parse_args()

    shortfalls = 0
    try:
        rows = []
        for mode in MODES:
            for corner, rest, macro in args.margin:
                path = Path(args.run) / "timing" / mode / corner / "sta.tsv"
                slacks, macro_pins = read_slacks(path)
                classes = {"macro input": ([], float(macro)), "rest": ([], float(rest))}
                for end, slack in slacks.items():
                    classes["macro input" if end in macro_pins else "rest"][0].append((slack, end))
                for name, (ends, needed) in classes.items():
                    if not ends:
                        raise CheckError(f"{path}: no {name} end points")
                    short = [end for end in ends if end[0] < needed]
                    shortfalls += len(short)
                    worst = min(ends)
                    rows.append([mode, corner, name, len(ends), f"{worst[0]:.1f}", f"{needed:g}", len(short),
                                 worst[1]])
        print(f"{'mode':6} {'corner':6} {'class':12} {'ends':>6} {'worst_ps':>9} {'needs_ps':>9} "
              f"{'short':>6}  worst end")
        for row in rows:
            print(f"{row[0]:6} {row[1]:6} {row[2]:12} {row[3]:6d} {row[4]:>9} {row[5]:>9} {row[6]:6d}  {row[7]}")
    except (CheckError, OSError) as error:
        print(f"check_hold_margin: {error}")
        print(f"CHECK hold_margin_shortfalls none 0 FAIL")
        return 1

    verdict = "PASS" if shortfalls == 0 else "FAIL"
    print(f"CHECK hold_margin_shortfalls {shortfalls} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
