"""Picture of a layout with the cells that an ECO added, or the spares that it used, drawn over the release's."""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    units = 1000
    cells = []
    die = None
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--release-def", required=True, help="layout before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--used", help="table of spares in use, whose first column names them; drawn as new")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    _, before = components(args.release_def)
    release = {name for name, *_ in before}
    if args.used:
        with open(args.used) as table:
            used = {line.split("\t")[0] for line in table.read().splitlines()[1:] if line.strip()}
        if not used:
            raise SystemExit(f"{args.used}: no spare in use")
        release -= used
    die, cells = components(args.def_file)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("outline", "macro", "cell", "new"), 1)}
    edge = 0.5
    left, bottom, right, upper = die
    for box in ((left, bottom, right, bottom + edge), (left, upper - edge, right, upper),
                (left, bottom, left + edge, upper), (right - edge, bottom, right, upper)):
        top.shapes(layers["outline"]).insert(kdb.DBox(*box))
    added = 0
    for name, master, x, y, orient in cells:
        if re.match(r"(FILLER|DECAP|TAPCELL|ECO_FILL)", master) or re.match(r"(FILLER|ECO_FILL)", name):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name not in release:
            kind = "new"
            added += 1
        elif master.startswith("fake"):
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"outline": 0x000000, "macro": 0x6a8fc8, "cell": 0xc8c8c8, "new": 0xd01010}
    for kind, index in layers.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("outline", "new") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{added} cells not in the release layout drawn in red")


if __name__ == "__main__":
    main()
