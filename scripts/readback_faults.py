#!/usr/bin/env python3
import argparse
import re
import sys


class FaultError(Exception):
    pass


def move_pin(text, pin, edge):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    start = re.search(rf"^\s*PIN {re.escape(pin)}\s*$", text, re.M)
    if not size or not start:
        raise FaultError(f"no SIZE or no PIN {pin}")
    end = text.index(f"END {pin}", start.end())
    width, height = float(size.group(1)), float(size.group(2))

    def moved(found):
        x_low, y_low, x_high, y_high = (float(value) for value in found.group(2, 3, 4, 5))
        if edge == "west":
            x_low, x_high = 0.0, x_high - x_low
        elif edge == "east":
            x_low, x_high = width - (x_high - x_low), width
        elif edge == "south":
            y_low, y_high = 0.0, y_high - y_low
        else:
            y_low, y_high = height - (y_high - y_low), height
        return f"{found.group(1)}{x_low:g} {y_low:g} {x_high:g} {y_high:g} ;"

    block, count = re.subn(r"(RECT\s+)([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", moved, text[start.start():end])
    if not count:
        raise FaultError(f"PIN {pin} has no RECT")
    return text[:start.start()] + block + text[end:]


def drop_arc(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise FaultError(f"no pin {pin}")
    following = text.find("\n    pin(", start + 1)
    following = len(text) if following < 0 else following
    for group in re.finditer(r"\n\s*timing\(\)\s*\{", text[start:following]):
        opening = start + group.start()
        depth = 0
        for position in range(start + group.end() - 1, following):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise FaultError(f"unbalanced timing group in pin {pin}")
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[opening:position]):
            return text[:opening] + text[position + 1:]
    raise FaultError(f"pin {pin} has no {timing_type} arc")


def change_delay(text, port, side, value):
    pattern = rf"^(set_(?:input|output)_delay )\S+( .*-{side} .*\[get_ports \{{{re.escape(port)}\}}\])$"
    text, count = re.subn(pattern, rf"\g<1>{value}\g<2>", text, flags=re.M)
    if count != 1:
        raise FaultError(f"{count} {side} delays on {port}")
    return text


def drop_supply(text, supply):
    found = re.search(rf",\s*\.{supply}\({supply}\)\s*\)", text)
    if not found:
        raise FaultError(f"no connection of {supply}")
    return text[:found.start()] + ")" + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description="make a bad hand-off view from a good one")
    parser.add_argument("fault", choices=["move-pin", "drop-arc", "change-delay", "drop-supply"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin")
    parser.add_argument("--edge", choices=["west", "east", "north", "south"])
    parser.add_argument("--timing-type")
    parser.add_argument("--side", choices=["min", "max"])
    parser.add_argument("--value")
    parser.add_argument("--supply", default="VSS")
    arguments = parser.parse_args()

    with open(arguments.input) as view:
        text = view.read()
    try:
        if arguments.fault == "move-pin":
            text = move_pin(text, arguments.pin, arguments.edge)
        elif arguments.fault == "drop-arc":
            text = drop_arc(text, arguments.pin, arguments.timing_type)
        elif arguments.fault == "change-delay":
            text = change_delay(text, arguments.pin, arguments.side, arguments.value)
        else:
            text = drop_supply(text, arguments.supply)
    except FaultError as error:
        print(f"readback_faults: {arguments.input}: {error}")
        return 1
    with open(arguments.output, "w") as view:
        view.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
