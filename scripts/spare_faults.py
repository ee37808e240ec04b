#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from spare_census import Fault, pin_roles, read_lef

SPARE = re.compile(r"spare_(.+)_(tie|[a-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_(.+)_low_(\d+)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise Fault(f"no {name} section")
    end = next((index for index in range(start, len(lines))
                if lines[index].startswith(f"END {name}")), None)
    if end is None:
        raise Fault(f"{name} has no END")
    return start, end


def components(lines):
    start, end = section(lines, "COMPONENTS")
    found = []
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) >= 3 and fields[0] == "-":
            found.append((fields[1], fields[2], index))
    return found


# nets with their connection lines, routing left out
def nets(lines):
    start, end = section(lines, "NETS")
    found = []
    net = None
    for index in range(start + 1, end):
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            net = {"name": stripped.split()[1], "lines": [index], "pins": []}
            found.append(net)
        elif net is None or stripped.startswith("NEW ") or stripped.startswith("+ ROUTED"):
            continue
        elif stripped.startswith("("):
            net["lines"].append(index)
        else:
            continue
        net["pins"] += CONNECTION.findall(stripped)
    return found


def remove_pin(lines, net, instance, pin):
    pattern = re.compile(rf"\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)[ \t]?")
    for index in net["lines"]:
        text, count = pattern.subn("", lines[index], count=1)
        if count:
            lines[index] = text if text.strip() else ""
            net["pins"].remove((instance, pin))
            return
    raise Fault(f"{instance}/{pin} is not on {net['name']}")


def add_pin(lines, net, instance, pin):
    index = net["lines"][0]
    head = f"- {net['name']} "
    position = lines[index].index(head) + len(head)
    lines[index] = lines[index][:position] + f"( {instance} {pin} ) " + lines[index][position:]
    net["pins"].append((instance, pin))


def group_of(net):
    return TIE_NET.fullmatch(net["name"]).group(1)


# one spare input onto a tie net of another group
def move_input(lines, options):
    tie_nets = [net for net in nets(lines) if TIE_NET.fullmatch(net["name"])]
    if not tie_nets:
        raise Fault("no tie nets")
    source = None
    for net in tie_nets:
        for instance, pin in net["pins"]:
            found = SPARE.fullmatch(instance)
            if found and found.group(2) != "tie" and options.instance in (None, instance) \
                    and options.pin in (None, pin):
                source, moved = net, (instance, pin)
                break
        if source:
            break
    if source is None:
        raise Fault("no spare input matches")
    group = SPARE.fullmatch(moved[0]).group(1)
    target = next((net for net in tie_nets if group_of(net) != group
                   and options.group in (None, group_of(net))), None)
    if target is None:
        raise Fault(f"no tie net of a group other than {group} matches")
    remove_pin(lines, source, *moved)
    add_pin(lines, target, *moved)
    return f"moved {moved[0]}/{moved[1]} from {source['name']} to {target['name']}"


def kit_lefs():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return [str(kit / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]


# one spare output onto a functional net
def connect_output(lines, options):
    masters, _ = read_lef(options.lef or kit_lefs())
    spare = next(((name, master) for name, master, _ in components(lines)
                  if SPARE.fullmatch(name) and SPARE.fullmatch(name).group(2) != "tie"
                  and options.instance in (None, name)), None)
    if spare is None:
        raise Fault("no spare cell matches")
    if spare[1] not in masters:
        raise Fault(f"master {spare[1]} is in no LEF given")
    _, outputs = pin_roles(spare[1], masters[spare[1]])
    target = next((net for net in nets(lines) if not net["name"].startswith("spare_")
                   and len(net["pins"]) >= 2 and options.net in (None, net["name"])
                   and all(instance != "PIN" and not instance.startswith("spare_")
                           for instance, _ in net["pins"])), None)
    if target is None:
        raise Fault("no functional net matches")
    add_pin(lines, target, spare[0], outputs[0])
    return f"connected {spare[0]}/{outputs[0]} to {target['name']}"


# one spare of a group removed with its pins
def drop_cell(lines, options):
    cells = components(lines)
    chosen = None
    for name, master, index in cells:
        found = SPARE.fullmatch(name)
        if found and found.group(2) != "tie" and options.group in (None, found.group(1)) \
                and options.instance in (None, name):
            chosen = (name, index)
            break
    if chosen is None:
        raise Fault("no spare cell matches")
    name, index = chosen
    if not lines[index].rstrip().endswith(";"):
        raise Fault(f"{name} spans more than one line")
    lines[index] = ""
    start, _ = section(lines, "COMPONENTS")
    count = int(lines[start].split()[1])
    lines[start] = f"COMPONENTS {count - 1} ;\n"
    touched = []
    for net in nets(lines):
        pins = [pin for instance, pin in net["pins"] if instance == name]
        for pin in pins:
            remove_pin(lines, net, name, pin)
        if pins:
            touched.append(f"{net['name']} ({', '.join(pins)})")
    return f"dropped {name} and its pins on {', '.join(touched) or 'no net'}"


def main():
    parser = argparse.ArgumentParser(description="write a faulty copy of a spare layout")
    parser.add_argument("fault", choices=["move-input", "connect-output", "drop-cell"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", help="spare cell to change, else the first found")
    parser.add_argument("--pin", help="input pin to move")
    parser.add_argument("--group", help="target group of move-input, or group of drop-cell")
    parser.add_argument("--net", help="functional net of connect-output")
    parser.add_argument("--lef", nargs="+", help="cell LEFs for connect-output, else the kit's")
    options = parser.parse_args()

    try:
        with open(options.input) as layout:
            lines = layout.readlines()
        change = {"move-input": move_input, "connect-output": connect_output,
                  "drop-cell": drop_cell}[options.fault](lines, options)
    except (Fault, OSError) as error:
        print(f"spare_faults: {options.input}: {error}")
        return 1
    with open(options.output, "w") as layout:
        layout.writelines(lines)
    print(f"{options.fault}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
