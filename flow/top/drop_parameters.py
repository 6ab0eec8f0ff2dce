#!/usr/bin/env python3
# Black-box parameter removal

import re
import sys

# Yosys keeps the parameters and localparams of black-box instances (dpd_tile,
# fakeram_256x64), and OpenSTA cannot read an instance with a parameter list.
# Hardened blocks and macros take no parameters, so every list is dropped.
PARAMETERS = re.compile(r"^(\s+\S+) #\(\n(?:\s+\.\w+\([^\n]*\),?\n)+\s+\)", re.MULTILINE)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_parameters.py NETLIST_IN NETLIST_OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, count = PARAMETERS.subn(r"\1", text)
    if " #(" in text:
        sys.exit("drop_parameters: a parameter list is left that this script cannot read")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"drop_parameters: removed {count} parameter lists")


if __name__ == "__main__":
    main()
