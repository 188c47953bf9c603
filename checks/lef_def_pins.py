#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_def_pins.py  Abstract's pins against the routed layout's pins
# ----------------------------------------------------------------------------
import argparse
import sys

from abstracts import SHOWN_SHAPES, ViewError, compare_shapes, microns, read_lef, shape_text

# Orientation of a pin's placement, as a map of a point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


# ---------------------------------------------------------------- DEF
def read_def_pins(path):
    """Die and pins of a DEF, with shapes placed and in nm."""
    die, units, statements, words = None, 1000, [], []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["UNITS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = [int(value) for value in fields if value.lstrip("-").isdigit()]
            elif fields[:1] == ["PINS"]:
                break
        else:
            raise ViewError(f"{path}: no PINS section")
        for line in lines:
            fields = line.split()
            if fields[:2] == ["END", "PINS"]:
                break
            for field in fields:
                if field == ";":
                    statements.append(words)
                    words = []
                else:
                    words.append(field)
        else:
            raise ViewError(f"{path}: PINS section has no end")
    if die is None:
        raise ViewError(f"{path}: no DIEAREA")

    scale = 1000 / units
    pins = {}
    for words in statements:
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports, current = [], None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "PORT" or current is None and word in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER"):
                current = {"shapes": [], "place": None}
                ports.append(current)
                index += 1 if word == "PORT" else 0
            elif word in ("LAYER", "POLYGON"):
                layer = words[index + 1]
                index += 2
                values = []
                while index < len(words) and words[index] != "+":
                    if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                        continue
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                current["shapes"].append((layer, "RECT" if word == "LAYER" else "POLYGON", values))
            elif word in ("FIXED", "PLACED", "COVER"):
                current["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                index += 1
        for port in ports:
            if port["place"] is None:
                raise ViewError(f"{path}: pin {name} has a port that is not placed")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, kind, values in port["shapes"]:
                points = [turn(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                points = [(round((x + px) * scale), round((y + py) * scale)) for px, py in points]
                if kind == "RECT":
                    (x0, y0), (x1, y1) = points
                    shape = (layer, kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                else:
                    shape = (layer, kind, tuple(value for point in points for value in point))
                pin["shapes"].append(shape)
        pin["shapes"].sort()
        pins[name] = pin
    die = [round(value * scale) for value in die]
    return die, pins


# ---------------------------------------------------------------- comparison
def main():
    parser = argparse.ArgumentParser(description="Compare the pins of an abstract with those of its DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="gifu_tlb")
    args = parser.parse_args()

    misses = []
    try:
        macro = read_lef(args.lef, args.top)
        die, pins = read_def_pins(args.def_file)
    except (OSError, ValueError, IndexError, KeyError, ViewError) as error:
        print(f"lef_def_pins: cannot compare: {error}")
        return 2

    # A DEF die at (x, y) is a LEF origin of (-x, -y).
    x0, y0, x1, y1 = die[0], die[1], die[-2], die[-1]
    if macro["size"] != (x1 - x0, y1 - y0):
        misses.append(f"size {microns(macro['size'])} in the LEF, die {microns((x1 - x0, y1 - y0))} in the DEF")
    if macro["origin"] != (-x0, -y0):
        misses.append(f"origin {microns(macro['origin'])} in the LEF, die corner {microns((x0, y0))} in the DEF")

    for name in sorted(set(pins) - set(macro["pins"])):
        misses.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(macro["pins"]) - set(pins)):
        misses.append(f"pin {name}: in the LEF, not in the DEF")
    shapes = 0
    for name in sorted(set(pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                misses.append(f"pin {name} {key}: {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        placed = [(layer, kind, tuple(value - offset for value, offset in zip(values, (x0, y0) * len(values))))
                  for layer, kind, values in def_pin["shapes"]]
        only_lef, only_def = compare_shapes(lef_pin["shapes"], sorted(placed))
        for extra, where in ((only_lef, "the LEF"), (only_def, "the DEF")):
            if extra:
                shown = "; ".join(shape_text(shape) for shape in extra[:SHOWN_SHAPES])
                more = f" and {len(extra) - SHOWN_SHAPES} more" if len(extra) > SHOWN_SHAPES else ""
                misses.append(f"pin {name} shapes only in {where}: {shown}{more}")
        shapes += len(def_pin["shapes"])

    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if not {"POWER", "GROUND"} <= {macro["pins"][name]["use"] for name in supplies}:
        misses.append(f"the LEF lacks a power or ground pin (supply pins: {', '.join(supplies) or 'none'})")

    for miss in misses:
        print(miss)
    if misses:
        print(f"lef_def_pins: {len(misses)} differences between {args.lef} and {args.def_file}")
        return 1
    print(f"lef_def_pins: {len(pins)} pins with {shapes} shapes match, supply pins {', '.join(supplies)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
