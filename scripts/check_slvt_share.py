#!/usr/bin/env python3
#==============================================================================
# check_slvt_share.py : share of SLVT standard cells in a netlist
#==============================================================================

import re
import sys

from check_netlist import CheckError, Netlist

NAME = "slvt_share_pct"
LIMIT = 28.0

# ASAP7 cell names end in the threshold: _L (LVT), _R (RVT), _SL (SLVT).
# Well taps, fillers and decaps carry no logic and are left out.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main(arguments):
    if len(arguments) != 1:
        raise CheckError("usage: check_slvt_share.py NETLIST")
    netlist = Netlist(arguments[0])

    by_threshold = {"L": 0, "R": 0, "SL": 0}
    other = {}
    for master, _, _ in netlist.instances:
        match = STANDARD_CELL.search(master)
        if match is None:
            other[master] = other.get(master, 0) + 1
        elif not PHYSICAL_ONLY.match(master):
            by_threshold[match.group(1)] += 1

    cells = sum(by_threshold.values())
    if cells == 0:
        raise CheckError("no standard cells in the netlist")
    share = 100.0 * by_threshold["SL"] / cells

    print(f"cells: {cells} (LVT {by_threshold['L']}, RVT {by_threshold['R']}, SLVT {by_threshold['SL']})")
    for master, count in sorted(other.items()):
        print(f"not counted: {count} x {master}")
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"CHECK {NAME} {share:.2f} {LIMIT:.2f} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"error: {error}")
        print(f"CHECK {NAME} none {LIMIT:.2f} FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print(f"CHECK {NAME} none {LIMIT:.2f} FAIL")
        sys.exit(2)
