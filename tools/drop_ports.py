#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top turned into inner wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # the declaration becomes a wire, unless the netlist declares one already
    for port in ports:
        output = re.compile(r"^([ \t]*)output\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        wire = re.compile(r"^[ \t]*wire\b\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
        if not output.search(body):
            sys.exit(f"drop_ports: {port} is not declared as an output of {top}")
        if wire.search(body):
            body = output.sub("", body, count=1)
        else:
            body = output.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};\n", body, count=1)

    return text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
