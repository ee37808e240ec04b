import gzip
import re


class ReadError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# masters with class, size and pin directions, layers in order, via layers
def read_lef(paths):
    masters = {}
    layers = []
    routing_layers = []
    via_layers = {}
    for path in paths:
        block = None
        name = None
        pin = None
        with open_text(path) as lef:
            for line_number, line in enumerate(lef, 1):
                fields = line.replace(";", " ; ").split()
                if not fields or fields[0].startswith("#"):
                    continue
                keyword = fields[0]
                if block is None:
                    if keyword in ("MACRO", "LAYER", "VIA") and len(fields) >= 2:
                        block = keyword
                        name = fields[1]
                        if block == "MACRO":
                            masters[name] = {"class": None, "width": None, "height": None,
                                             "pins": {}}
                        elif block == "LAYER" and name not in layers:
                            layers.append(name)
                        elif block == "VIA":
                            via_layers[name] = set()
                    elif keyword in ("SITE", "VIARULE", "SPACING", "NONDEFAULTRULE",
                                     "PROPERTYDEFINITIONS", "UNITS"):
                        block = keyword
                        name = fields[1] if len(fields) > 1 else keyword
                    continue
                if keyword == "END" and len(fields) >= 2 and fields[1] == name:
                    block = None
                    continue
                if keyword == "END" and len(fields) == 1 and block in (
                        "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                    block = None
                    continue
                if block == "MACRO":
                    if keyword == "PIN" and len(fields) >= 2:
                        pin = fields[1]
                        masters[name]["pins"][pin] = None
                    elif keyword == "DIRECTION" and pin is not None:
                        masters[name]["pins"][pin] = fields[1]
                    elif keyword == "CLASS" and pin is None:
                        masters[name]["class"] = " ".join(f for f in fields[1:] if f != ";")
                    elif keyword == "END" and len(fields) >= 2 and fields[1] == pin:
                        pin = None
                    elif keyword == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                        try:
                            masters[name]["width"] = float(fields[1])
                            masters[name]["height"] = float(fields[3])
                        except ValueError:
                            raise ReadError(f"{path}:{line_number}: bad SIZE")
                elif block == "LAYER":
                    if keyword == "TYPE" and len(fields) >= 2 and fields[1] == "ROUTING":
                        if name not in routing_layers:
                            routing_layers.append(name)
                elif block == "VIA":
                    if keyword == "LAYER" and len(fields) >= 2:
                        via_layers[name].add(fields[1])
        if block is not None and block not in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
            raise ReadError(f"{path}: {block} {name} has no END")
    for name, master in masters.items():
        if master["width"] is None or master["class"] is None:
            raise ReadError(f"master {name} has no SIZE or CLASS")
    return masters, layers, routing_layers, via_layers


# statements of the wanted sections, and the lines outside every section
def def_statements(path, wanted):
    section = None
    expected = 0
    seen = 0
    tokens = []
    with open_text(path) as def_file:
        for line in def_file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if section is None:
                if fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                 "BLOCKAGES", "GROUPS", "REGIONS", "FILLS", "NONDEFAULTRULES",
                                 "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES",
                                 "SLOTS"):
                    section = fields[0]
                    if fields[0] != "PROPERTYDEFINITIONS":
                        try:
                            expected = int(fields[1])
                        except (IndexError, ValueError):
                            raise ReadError(f"{path}: bad {fields[0]} line")
                    seen = 0
                    tokens = []
                else:
                    yield None, fields
                continue
            if fields[0] == "END" and len(fields) >= 2 and fields[1] == section:
                if tokens:
                    raise ReadError(f"{path}: {section} ends inside a statement")
                if section in wanted and seen != expected:
                    raise ReadError(f"{path}: {section} holds {seen} items, its header says {expected}")
                yield section, ["END"]
                section = None
                continue
            if section not in wanted:
                continue
            tokens.extend(fields)
            if tokens[-1] == ";" or tokens[-1].endswith(";"):
                if tokens[0] != "-":
                    raise ReadError(f"{path}: {section} statement without '-': {' '.join(tokens[:4])}")
                seen += 1
                yield section, tokens
                tokens = []
    if section is not None:
        raise ReadError(f"{path}: {section} has no END, the file is cut short")


def leaf_name(name):
    return re.split(r"(?<!\\)/", name)[-1]
