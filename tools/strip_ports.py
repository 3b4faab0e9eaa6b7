#!/usr/bin/env python3
#==============================================================================
# strip_ports.py : output ports removed from a netlist copy
#==============================================================================

import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit("strip_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit("strip_ports: no port %s in the module header" % port)
        names.remove(port)
        # The port becomes a wire, so that a cell or assign that drives it
        # still names a declared net
        name = re.escape(port)
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit("strip_ports: no single declaration of output %s" % port)
    listed = ",\n    ".join(names)
    return text[:header.start(1)] + listed + text[header.end(1):]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(strip(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
