#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstracts.py  Abstracts of two revisions compared pin by pin
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
SHOWN_SHAPES = 4


class ViewError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def lef_tokens(text):
    for line in text.splitlines():
        yield from line.split("#", 1)[0].split()


def statement(tokens, first):
    words = [first]
    for token in tokens:
        if token == ";":
            return words
        if token.endswith(";"):
            words.append(token[:-1])
            return words
        words.append(token)
    raise ViewError(f"statement {first} has no end")


def nanometres(value):
    return round(float(value) * 1000)


def lef_shape(layer, words):
    if words[0] == "RECT":
        values = [word for word in words[1:] if word != "MASK"]
        if len(values) == 5:
            values = values[1:]
        x0, y0, x1, y1 = map(nanometres, values)
        return (layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if words[0] == "POLYGON":
        values = [word for word in words[1:] if word != "MASK"]
        if len(values) % 2:
            values = values[1:]
        points = tuple(map(nanometres, values))
        return (layer, "POLYGON", points)
    return (layer, words[0], tuple(words[1:]))


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise ViewError(f"pin {name} ends under another name")
            pin["shapes"].sort()
            return pin
        if token == "PORT":
            layer = None
            for word in tokens:
                if word == "END":
                    break
                words = statement(tokens, word)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON", "VIA"):
                    pin["shapes"].append(lef_shape(layer, words))
            continue
        words = statement(tokens, token)
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
    raise ViewError(f"pin {name} has no end")


def read_lef(path, top=None):
    """Outline, class and pins of the first macro (or of top) in a LEF."""
    tokens = lef_tokens(Path(path).read_text())
    for token in tokens:
        if token != "MACRO":
            continue
        name = next(tokens)
        macro = {"name": name, "class": None, "foreign": None, "origin": (0, 0),
                 "size": None, "pins": {}}
        for word in tokens:
            if word == "END":
                if next(tokens) != name:
                    raise ViewError(f"{path}: macro {name} ends under another name")
                break
            if word == "PIN":
                pin_name = next(tokens)
                macro["pins"][pin_name] = read_pin(tokens, pin_name)
            elif word == "OBS":
                for skipped in tokens:
                    if skipped == "END":
                        break
            else:
                words = statement(tokens, word)
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "FOREIGN":
                    macro["foreign"] = " ".join(words[1:])
                elif words[0] == "ORIGIN":
                    macro["origin"] = (nanometres(words[1]), nanometres(words[2]))
                elif words[0] == "SIZE":
                    macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        if top is None or name == top:
            if macro["size"] is None or not macro["pins"]:
                raise ViewError(f"{path}: macro {name} has no size or no pins")
            return macro
    raise ViewError(f"{path}: no macro {top or ''}".rstrip())


# ---------------------------------------------------------------- Liberty
GROUP_HEAD = re.compile(r'([A-Za-z_]\w*)\s*\(\s*"?([^")]*)"?\s*\)\s*$')
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*"?([^"]*)"?\s*$')


def read_liberty(path):
    """Cell name and {pin: (direction, clock)} of the one cell in a Liberty.
    A supply pin has its pg_type as its direction."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    stack, types, cells = [], {}, {}
    pieces = re.split(r"([{};])", text)
    for piece, mark in zip(pieces[0::2], pieces[1::2]):
        if mark == "{":
            head = GROUP_HEAD.search(piece)
            if not head:
                raise ViewError(f"{path}: unreadable group {piece.strip()[:40]}")
            stack.append({"kind": head.group(1), "name": head.group(2).strip(),
                          "attributes": {}, "pins": []})
        elif mark == ";":
            attribute = ATTRIBUTE.match(piece.strip())
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        else:
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group = stack.pop()
            parent = stack[-1] if stack else None
            if group["kind"] == "type":
                types[group["name"]] = group["attributes"]
            elif group["kind"] in ("pin", "pg_pin") and parent is not None:
                parent["pins"].append(group)
            elif group["kind"] == "bus" and parent is not None:
                parent["pins"].append(group)
            elif group["kind"] == "cell":
                cells[group["name"]] = group
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")

    name, cell = next(iter(cells.items()))
    pins = {}
    for entry in cell["pins"]:
        members = entry["pins"] if entry["kind"] == "bus" else [entry]
        if entry["kind"] == "bus" and not members:
            width = types.get(entry["attributes"].get("bus_type"))
            if not width or "bit_from" not in width or "bit_to" not in width:
                raise ViewError(f"{path}: bus {entry['name']} has no width")
            low, high = sorted(int(width[key]) for key in ("bit_from", "bit_to"))
            members = [{"name": f"{entry['name']}[{bit}]", "attributes": {}}
                       for bit in range(low, high + 1)]
        for member in members:
            attributes = dict(entry["attributes"]) if entry is not member else {}
            attributes.update(member["attributes"])
            direction = attributes.get("direction", attributes.get("pg_type"))
            pins[member["name"]] = (direction, attributes.get("clock", "false") == "true")
    if not pins:
        raise ViewError(f"{path}: cell {name} has no pins")
    return name, pins


# ---------------------------------------------------------------- comparison
def microns(values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def shape_text(shape):
    layer, kind, values = shape
    if kind in ("RECT", "POLYGON"):
        return f"{layer} {kind.lower()} ({microns(values)})"
    return f"{layer} {kind} {' '.join(values)}"


def compare_shapes(first, second):
    remaining = list(second)
    only_first = []
    for shape in first:
        if shape in remaining:
            remaining.remove(shape)
        else:
            only_first.append(shape)
    return only_first, remaining


def compare_lef(first, second, names, differences):
    label = "lef"
    for key in ("name", "class", "foreign"):
        if first[key] != second[key]:
            differences.append(f"{label} {key}: {first[key]} in {names[0]}, {second[key]} in {names[1]}")
    for key in ("size", "origin"):
        if first[key] != second[key]:
            differences.append(f"{label} {key}: {microns(first[key])} in {names[0]}, "
                               f"{microns(second[key])} in {names[1]}")

    for view, other, name in ((first, second, names[0]), (second, first, names[1])):
        for pin in sorted(set(view["pins"]) - set(other["pins"])):
            differences.append(f"{label} pin {pin}: only in {name}")
        for use in ("POWER", "GROUND"):
            if not any(pin["use"] == use for pin in view["pins"].values()):
                differences.append(f"{label}: no {use.lower()} pin in {name}")

    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        one, two = first["pins"][pin], second["pins"][pin]
        for key in ("direction", "use"):
            if one[key] != two[key]:
                differences.append(f"{label} pin {pin} {key}: {one[key]} in {names[0]}, "
                                   f"{two[key]} in {names[1]}")
        only_one, only_two = compare_shapes(one["shapes"], two["shapes"])
        for shapes, name in ((only_one, names[0]), (only_two, names[1])):
            if shapes:
                shown = "; ".join(shape_text(shape) for shape in shapes[:SHOWN_SHAPES])
                more = f" and {len(shapes) - SHOWN_SHAPES} more" if len(shapes) > SHOWN_SHAPES else ""
                differences.append(f"{label} pin {pin} shapes only in {name}: {shown}{more}")


def compare_liberty(corner, first, second, names, differences):
    label = f"lib {corner}"
    (cell_one, pins_one), (cell_two, pins_two) = first, second
    if cell_one != cell_two:
        differences.append(f"{label} cell: {cell_one} in {names[0]}, {cell_two} in {names[1]}")
    for pins, other, name in ((pins_one, pins_two, names[0]), (pins_two, pins_one, names[1])):
        for pin in sorted(set(pins) - set(other)):
            differences.append(f"{label} pin {pin}: only in {name}")
    for pin in sorted(set(pins_one) & set(pins_two)):
        (direction_one, clock_one), (direction_two, clock_two) = pins_one[pin], pins_two[pin]
        if direction_one != direction_two:
            differences.append(f"{label} pin {pin} direction: {direction_one} in {names[0]}, "
                               f"{direction_two} in {names[1]}")
        if clock_one != clock_two:
            differences.append(f"{label} pin {pin} clock: {clock_one} in {names[0]}, "
                               f"{clock_two} in {names[1]}")


def main():
    parser = argparse.ArgumentParser(description="Compare the LEF and Liberty views of two revisions.")
    parser.add_argument("first", help="views folder of one revision")
    parser.add_argument("second", help="views folder of the other revision")
    parser.add_argument("--top", default="gifu_tlb")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()
    names = (args.first, args.second)

    differences = []
    try:
        lefs = [read_lef(Path(folder) / f"{args.top}.lef", args.top) for folder in names]
        compare_lef(*lefs, names, differences)
        for corner in args.corners:
            libs = [read_liberty(Path(folder) / f"{args.top}_{corner}.lib") for folder in names]
            compare_liberty(corner, *libs, names, differences)
    except (OSError, ValueError, StopIteration, ViewError) as error:
        print(f"abstracts: cannot compare: {error}")
        return 2

    for difference in differences:
        print(difference)
    pins = len(lefs[0]["pins"])
    if differences:
        print(f"abstracts: {len(differences)} differences")
        return 1
    width, height = (value / 1000 for value in lefs[0]["size"])
    print(f"abstracts: match, {pins} pins, size {width:.3f} x {height:.3f} um, "
          f"Liberty at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
