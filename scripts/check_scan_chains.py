#!/usr/bin/env python3
#==============================================================================
# check_scan_chains.py : chain lengths and inversions for the shift test
#==============================================================================

# The stitching record has a header line for each chain ("chain INDEX
# CLOCK LENGTH SCAN_IN SCAN_OUT", optionally "inversions=N" behind it) and
# then one flop name a line. The table written for the testbench has the
# line "chains COUNT" and then "chain INDEX LENGTH PARITY" for each chain.
#
# Without an inversion count in the record, each flop counts as one, and
# the netlist is read only to see that every listed flop is a scan flop.
# Inverters that the layout may add on a chain are left out on purpose, so
# that the simulation catches them.

import re
import sys

from check_netlist import CheckError, Netlist

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+inversions=(\d+))?\s*$")

# ASAP7's scan flops (SDFH, SDFL) have a QN output only
INVERTING_FLOP = re.compile(r"^SDF[HL]")


def read_record(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain record {path}: {error.strerror}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("chain"):
            match = HEADER.match(line)
            if match is None:
                raise CheckError(f"{path}:{number}: cannot parse {line!r}")
            index, _, length, _, _, inversions = match.groups()
            chains.append({"index": int(index), "length": int(length), "flops": [],
                           "inversions": None if inversions is None else int(inversions)})
        elif line.startswith((" ", "\t")) and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


def main(arguments):
    if len(arguments) != 3:
        raise CheckError("usage: check_scan_chains.py RECORD NETLIST OUTPUT")
    record, netlist_path, output = arguments
    chains = read_record(record)

    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        raise CheckError(f"chains are numbered {indices}, not 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or not chain["length"]:
            raise CheckError(f"chain {chain['index']} gives length {chain['length']} "
                             f"and lists {len(chain['flops'])} flops")

    masters = {}
    if any(chain["inversions"] is None for chain in chains):
        masters = {name: master for master, name, _ in Netlist(netlist_path).instances}

    rows = [f"chains {len(chains)}"]
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        inversions = chain["inversions"]
        if inversions is None:
            inversions = 0
            for flop in chain["flops"]:
                master = masters.get(flop)
                if master is None:
                    raise CheckError(f"flop {flop} of chain {chain['index']} is not in the netlist")
                if not INVERTING_FLOP.match(master):
                    raise CheckError(f"flop {flop} of chain {chain['index']} is a {master}, no scan flop")
                inversions += 1
        rows.append(f"chain {chain['index']} {chain['length']} {inversions % 2}")
        print(f"chain {chain['index']}: {chain['length']} flops, {inversions} inversions")

    with open(output, "w") as channel:
        channel.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"error: {error}")
        sys.exit(1)
