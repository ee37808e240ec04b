#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

AREA_SHAPES = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
TILE_UM = 20.0
GDS_HEADER = b"\x00\x06\x00\x02"


class InputError(Exception):
    pass


def layer_name(base, purpose):
    purpose = "_".join(purpose.split())
    if purpose.lower() in ("", "drawing"):
        return base
    return f"{base}.{purpose}"


# layer names from a KLayout layer properties file, a technology file or a text map
def read_layer_map(path):
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"layer map {path}: {error.strerror}")
    names = {}

    def add(layer, datatype, base, purpose):
        names.setdefault((int(layer), int(datatype)), (base, layer_name(base, purpose)))

    if path.suffix == ".lyp":
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            raise InputError(f"layer map {path}: {error}")
        for entry in root.iter("properties"):
            source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
            if source and words:
                add(source.group(1), source.group(2), words[0], " ".join(words[1:]))
    elif path.suffix == ".lyt":
        for mapping in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
            for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
                base, _, purpose = name.partition(".")
                add(layer, datatype, base, purpose)
    else:
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#")[0].replace("/", " ").split()
            if not words:
                continue
            if len(words) not in (3, 4) or not words[-1].isdigit() or not words[-2].isdigit():
                raise InputError(f"layer map {path}:{number}: expected 'NAME [PURPOSE] LAYER DATATYPE'")
            add(words[-2], words[-1], words[0], words[1] if len(words) == 4 else "")
    if not names:
        raise InputError(f"layer map {path}: no layer names found")
    return names


def describe(key, names):
    if key in names:
        return f"{names[key][1]} ({key[0]}/{key[1]})"
    return f"{key[0]}/{key[1]}"


# the (layer, datatype) pairs that each --allow entry stands for
def resolve_allowed(allow, names):
    allowed = set()
    for entry in allow:
        numbers = re.fullmatch(r"(\d+)/(\d+)", entry)
        named = re.fullmatch(r"(.+)/(\d+)", entry)
        if numbers:
            matches = {(int(numbers.group(1)), int(numbers.group(2)))}
        elif named:
            matches = {key for key, (base, _) in names.items()
                       if base.lower() == named.group(1).lower() and key[1] == int(named.group(2))}
        else:
            matches = {key for key, (base, full) in names.items() if entry.lower() in (base.lower(), full.lower())}
        if not matches:
            raise InputError(f"--allow {entry} names no layer of the layer map")
        allowed |= matches
    return allowed


def read_layout(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        with path.open("rb") as stream:
            start = stream.read(4)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if start != GDS_HEADER:
        raise InputError(f"{path}: not a GDS stream")

    options = db.LoadLayoutOptions()
    options.gds2_allow_big_records = True
    options.gds2_allow_multi_xy_records = True
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")

    tops = list(layout.top_cells())
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops) or "none"
        raise InputError(f"{path}: {len(tops)} top cells ({listed}) where exactly one is expected")
    return layout, tops[0]


# both layouts on the finer grid, so that coordinates compare as integers
def common_grid(base, changed):
    fine = min(base.dbu, changed.dbu)
    for layout in (base, changed):
        ratio = layout.dbu / fine
        if abs(ratio - round(ratio)) > 1e-6:
            raise InputError(f"database units {base.dbu:g} and {changed.dbu:g} um share no grid")
        if round(ratio) != 1:
            layout.transform(db.ICplxTrans(round(ratio)))
            layout.dbu = fine
    return fine


# shapes that the XOR cannot see, and the layers that hold labels
def survey(layout, path):
    problems = []
    labelled = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            area_shapes = 0
            empty = 0
            for shape in shapes.each(AREA_SHAPES):
                area_shapes += 1
                if shape.area() == 0:
                    empty += 1
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            if texts:
                labelled.add((info.layer, info.datatype))
            other = shapes.size() - area_shapes - texts
            if empty:
                problems.append(f"{path}: {empty} shapes without area on {info.layer}/{info.datatype} in {cell.name}")
            if other:
                problems.append(f"{path}: {other} shapes of an unsupported kind on {info.layer}/{info.datatype} "
                                f"in {cell.name}")
    return problems, labelled


def flat_labels(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


# cells that the file places but does not define can only be compared by their placements
def ghost_placements(layout, top):
    ghosts = [cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()]
    placements = collections.Counter()
    if not ghosts:
        return placements
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = ghosts
    for state in iterator.each():
        placements[(state.inst_cell().name, str(state.trans() * state.inst_trans()))] += 1
    return placements


def xor_layers(base, changed, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for number, key in enumerate(keys):
        for tag, (layout, top) in (("base", base), ("changed", changed)):
            iterator = top.begin_shapes_rec(layout.layer(*key))
            iterator.shape_flags = AREA_SHAPES
            processor.input(f"{tag}{number}", iterator)
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, base{number} ^ changed{number})")
    processor.execute("gds_compare")
    return results


def label_text(label, dbu):
    return f"'{label[0]}' at ({label[1] * dbu:g}, {label[2] * dbu:g})"


def compare(options, names, allowed):
    base = read_layout(options.base)
    changed = read_layout(options.changed)
    if base[1].name != changed[1].name:
        raise InputError(f"top cells differ: {base[1].name} in {options.base}, {changed[1].name} in {options.changed}")
    dbu = common_grid(base[0], changed[0])

    problems, base_labelled = survey(base[0], options.base)
    changed_problems, changed_labelled = survey(changed[0], options.changed)
    problems += changed_problems
    labelled = base_labelled | changed_labelled
    if problems:
        raise InputError("; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else ""))

    keys = sorted({(info.layer, info.datatype) for layout, _ in (base, changed)
                   for info in map(layout.get_info, layout.layer_indexes())})
    print(f"comparing {base[1].name}: {len(keys)} layers, {options.threads} threads")
    try:
        regions = xor_layers(base, changed, keys, options.threads)
    except RuntimeError as error:
        raise InputError(f"XOR failed: {error}")

    layers = {}
    differing = []
    for key in keys:
        region = regions[key]
        polygons = region.merged().count()
        area = region.area() * dbu * dbu
        only_base = only_changed = collections.Counter()
        if key in labelled:
            base_labels = flat_labels(*base, key)
            changed_labels = flat_labels(*changed, key)
            only_base = base_labels - changed_labels
            only_changed = changed_labels - base_labels
        name = describe(key, names)
        mark = " (allowed)" if key in allowed else ""
        if polygons:
            print(f"{name}: shapes differ, XOR {area:.6g} um2 in {polygons} polygon{'s' if polygons > 1 else ''}{mark}")
        if only_base or only_changed:
            example = min(only_base or only_changed)
            print(f"{name}: labels differ, {sum(only_base.values())} only in base, "
                  f"{sum(only_changed.values())} only in changed, such as {label_text(example, dbu)}{mark}")
        differs = bool(polygons or only_base or only_changed)
        if differs:
            differing.append(key)
        entry = names[key][1] if key in names else f"{key[0]}/{key[1]}"
        if entry in layers:
            entry = name
        layers[entry] = {"layer": key[0], "datatype": key[1], "differs": differs,
                         "xor_area_um2": round(area, 9), "xor_polygons": polygons,
                         "labels_only_in_base": sum(only_base.values()),
                         "labels_only_in_changed": sum(only_changed.values()), "allowed": key in allowed}

    failures = [describe(key, names) for key in differing if key not in allowed]
    base_ghosts = ghost_placements(*base)
    changed_ghosts = ghost_placements(*changed)
    ghosts = sorted({cell for cell, _ in base_ghosts + changed_ghosts})
    if ghosts:
        print(f"cells without layout, compared by placement: {', '.join(ghosts)}")
    for cell in ghosts:
        only_base = sum(count for (name, _), count in (base_ghosts - changed_ghosts).items() if name == cell)
        only_changed = sum(count for (name, _), count in (changed_ghosts - base_ghosts).items() if name == cell)
        if only_base or only_changed:
            print(f"{cell}: placements differ, {only_base} only in base, {only_changed} only in changed")
            failures.append(f"placements of {cell}")
    return layers, failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the shapes and labels of two GDS files layer by layer, after flattening the top cell.")
    parser.add_argument("--base", required=True, help="GDS of the reference layout")
    parser.add_argument("--changed", required=True, help="GDS of the layout to check")
    parser.add_argument("--allow", nargs="+", default=[], metavar="NAME",
                        help="layers that may differ: a name allows every datatype that the layer map gives it "
                             "(M2), NAME/DATATYPE or a full map name allows one (M2/251, M2.pin), as does "
                             "LAYER/DATATYPE (20/251)")
    parser.add_argument("--layer-map", help="layer names: a KLayout .lyp or .lyt, or lines of "
                                            "'NAME [PURPOSE] LAYER DATATYPE'")
    parser.add_argument("--json", help="write the result per layer to this file")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    options = parser.parse_args()

    start = time.monotonic()
    layers = {}
    try:
        names = read_layer_map(options.layer_map) if options.layer_map else {}
        allowed = resolve_allowed(options.allow, names)
        layers, failures = compare(options, names, allowed)
    except InputError as error:
        failures = [str(error)]

    print(f"compared in {time.monotonic() - start:.1f} s")
    verdict = "FAIL" if failures else "PASS"
    if options.json:
        Path(options.json).write_text(json.dumps({**layers, "verdict": verdict, "failures": failures}, indent=1) + "\n")
    print(f"GDS COMPARE {verdict}" + (": " + ", ".join(failures) if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
