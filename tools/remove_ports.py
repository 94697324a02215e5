#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies a flat netlist with some output ports made inner wires, for the equivalence job.")
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for port in args.port:
        name = re.escape(port)
        # The port list of the module header, then its declaration as an output
        text, listed = re.subn(rf"(\(\s*|,\s*)\\?{name}\s*(?=[,)])", lambda match: match.group(1), text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+\\?{name}\s*;",
                                 lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                 text, count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"{args.netlist}: no output port {port}")
    # A removed port may leave an empty entry or a comma before the closing parenthesis.
    text = re.sub(r",(\s*),", r",\1", text)
    text = re.sub(r",(\s*)\);", r"\1);", text, count=1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
