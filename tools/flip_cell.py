#!/usr/bin/env python3
"""Copy a netlist with one instance changed to another cell of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from", dest="old", required=True, help="cell to look for")
    parser.add_argument("--to", dest="new", required=True, help="cell put in its place")
    parser.add_argument("--skip", type=int, default=0, help="instances of the cell passed over first")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(r"^(\s*)" + re.escape(args.old) + r"(\s+)(\S+)(\s*\()", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= args.skip:
        sys.exit(f"flip_cell: fewer than {args.skip + 1} instances of {args.old}")
    match = matches[args.skip]
    changed = match.group(1) + args.new + match.group(2) + match.group(3) + match.group(4)

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + changed + text[match.end():])
    print(f"{match.group(3)}: {args.old} -> {args.new}")


if __name__ == "__main__":
    main()
