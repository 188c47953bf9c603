#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_polarity.py  Register polarity chosen to save inverters
# ----------------------------------------------------------------------------
"""Choose for each flip-flop whether it stores its register's value or the
complement, so that the fewest inverters remain around the flip-flops.

The kit's flip-flops give QN only, so a netlist that stores every register
as written needs an inverter behind most of them. A flip-flop that stores the
complement takes the inverted data (the input of an inverter that fed D, or a
new inverter) and gives the register's value on QN. Each change keeps every
port and every other cell's function exactly. A flip-flop that stores the
complement takes the suffix _inverted after its register's name.
"""
import argparse
import collections
import fnmatch
import gzip
import re
import sys

CELL_LINE = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+ |\S+) \($")
PIN_LINE = re.compile(r"^    \.([A-Za-z0-9_]+)\((.*)\),?$")
FLIP_FLOP = re.compile(r"^DFFHQNx[0-9]+_ASAP7_75t_")
INVERTER = re.compile(r"^INVx[0-9]+_ASAP7_75t_")
NEW_INVERTER = "INVx1_ASAP7_75t_L"


# ---------------------------------------------------------------- LEF
def read_output_pins(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path, outputs):
        self.head = []
        self.tail = []
        self.cells = []
        self.ports = set()
        self.output_ports = set()
        cell = None
        with open(path) as text:
            for line in text:
                line = line.rstrip("\n")
                match = CELL_LINE.match(line)
                if match and cell is None and not line.startswith("  module"):
                    cell = {"type": match.group(1), "name": match.group(2).strip(),
                            "pins": [], "alive": True}
                    continue
                if cell is not None:
                    pin = PIN_LINE.match(line)
                    if pin:
                        value = pin.group(2).strip()
                        bus = value.startswith("{")
                        bits = [bit.strip() for bit in value.strip("{}").split(",")] if bus else [value]
                        cell["pins"].append([pin.group(1), bits, bus])
                    elif line.strip() == ");":
                        self.cells.append(cell)
                        cell = None
                    else:
                        raise SystemExit(f"unparsed line in a cell: {line}")
                    continue
                if self.cells:
                    self.tail.append(line)
                else:
                    self.head.append(line)
                words = line.replace(";", " ").replace(",", " ").split()
                if words and words[0] in ("input", "output"):
                    name = words[-1]
                    self.ports.add(name)
                    if words[0] == "output":
                        self.output_ports.add(name)
        if cell is not None:
            raise SystemExit("the netlist ends inside a cell")
        self.outputs = outputs
        for cell in self.cells:
            if cell["type"] not in outputs:
                raise SystemExit(f"no LEF pin directions for {cell['type']}")

    def is_output(self, cell, pin):
        return pin in self.outputs[cell["type"]]

    def pin(self, cell, name):
        for pin, bits, _ in cell["pins"]:
            if pin == name:
                return bits[0]
        return None

    def port_of(self, net):
        base = net.split("[")[0]
        return base if base in self.ports else None


# ---------------------------------------------------------------- connectivity
def build(netlist):
    driver = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(netlist.cells):
        if not cell["alive"]:
            continue
        for slot, (pin, bits, _) in enumerate(cell["pins"]):
            for bit, net in enumerate(bits):
                if not net:
                    continue
                if netlist.is_output(cell, pin):
                    driver[net] = (index, pin)
                else:
                    loads[net].append((index, (slot, bit)))
    return driver, loads


def literal(net, driver, netlist, memo):
    """(base net, parity) after stepping back through inverters."""
    if net in memo:
        return memo[net]
    parity = 0
    chain = []
    while True:
        source = driver.get(net)
        if source is None:
            break
        cell = netlist.cells[source[0]]
        if not INVERTER.match(cell["type"]):
            break
        chain.append(net)
        net = netlist.pin(cell, "A")
        parity ^= 1
    result = (net, parity)
    memo[chain[0] if chain else net] = result
    return result


# ---------------------------------------------------------------- gates
# A gate that only feeds the flip-flop's D can give the complement itself,
# where the kit has the inverting twin at no more area than the inverter saves.
TWINS = {
    "AO21x1": "AOI21x1", "AO21x2": "AOI21x1", "AOI21x1": "AO21x1",
    "AO22x1": "AOI22x1", "AO22x2": "AOI22x1", "AOI22x1": "AO22x1",
    "AO211x2": "AOI211x1", "AOI211x1": "AO211x2",
    "OA21x2": "OAI21x1", "OAI21x1": "OA21x2",
    "OA22x2": "OAI22x1", "OAI22x1": "OA22x2",
    "AND2x2": "NAND2x1", "NAND2x1": "AND2x2",
    "OR2x2": "NOR2x1", "NOR2x1": "OR2x2",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
}


def twin_of(cell, netlist):
    """The inverting twin's type and pins, or None."""
    size, _, flavour = cell["type"].partition("_ASAP7_75t_")
    if size == "AO32x1":
        inputs = {pin: bits[0] for pin, bits, _ in cell["pins"] if pin != "Y"}
        a_side = list(dict.fromkeys([inputs["A1"], inputs["A2"], inputs["A3"]]))
        if len(a_side) != 2:
            return None
        size = "AOI22x1"
        pins = [["Y", [netlist.pin(cell, "Y")], False], ["A1", [a_side[0]], False],
                ["A2", [a_side[1]], False], ["B1", [inputs["B1"]], False], ["B2", [inputs["B2"]], False]]
    elif size in TWINS:
        size = TWINS[size]
        pins = [[pin, list(bits), bus] for pin, bits, bus in cell["pins"]]
    else:
        return None
    name = f"{size}_ASAP7_75t_{flavour}"
    if name not in netlist.outputs:
        return None
    return name, pins


# ---------------------------------------------------------------- choice
def choose(netlist, keep):
    driver, loads = build(netlist)
    memo = {}

    # every pin that reads a signal, with the parity it reads
    wants = collections.defaultdict(list)
    for net, pins in loads.items():
        for index, slot in pins:
            if INVERTER.match(netlist.cells[index]["type"]):
                continue
            base, parity = literal(net, driver, netlist, memo)
            wants[base].append([index, slot, parity])
    for net in driver:
        if netlist.port_of(net) in netlist.output_ports:
            base, parity = literal(net, driver, netlist, memo)
            wants[base].append([None, net, parity])

    flops = [i for i, c in enumerate(netlist.cells) if FLIP_FLOP.match(c["type"])]
    output_base = {i: netlist.pin(netlist.cells[i], "QN") for i in flops}
    data_load = {}
    for base, entries in wants.items():
        for entry in entries:
            index, slot, _ = entry
            if index in output_base and netlist.cells[index]["pins"][slot[0]][0] == "D":
                data_load[index] = (base, entry)

    # flops that drive an output port, or that a pattern names, keep their polarity
    fixed = {i for i in flops if any(e[0] is None for e in wants.get(output_base[i], []))}
    fixed |= {i for i in flops
              if any(fnmatch.fnmatchcase(netlist.cells[i]["name"].lstrip("\\"), pattern) for pattern in keep)}

    # gates that can invert in place of the flop's D inverter
    absorbing = {}
    for index in flops:
        if index not in data_load:
            continue
        base, entry = data_load[index]
        source = driver.get(base)
        if entry[2] != 0 or source is None or len(loads.get(base, [])) != 1:
            continue
        gate = netlist.cells[source[0]]
        if FLIP_FLOP.match(gate["type"]) or twin_of(gate, netlist) is None:
            continue
        if any(entry[0] is None for entry in wants.get(base, [])):
            continue
        absorbing[index] = source[0]

    ones = {base: sum(entry[2] for entry in entries) for base, entries in wants.items()}

    def cost(base):
        return 1 if ones.get(base, 0) > 0 else 0

    def toggle(base, entry):
        entry[2] ^= 1
        ones[base] += 1 if entry[2] else -1

    def flip(index):
        base = output_base[index]
        for entry in wants.get(base, []):
            toggle(base, entry)
        if index in absorbing:
            return
        toggle(*data_load[index])

    flipped = set()
    changed = True
    while changed:
        changed = False
        for index in flops:
            if index in fixed or index not in data_load:
                continue
            touched = {output_base[index], data_load[index][0]}
            before = sum(cost(b) for b in touched)
            flip(index)
            after = sum(cost(b) for b in touched)
            if after < before:
                flipped ^= {index}
                changed = True
            else:
                flip(index)
    twins = {absorbing[i] for i in flipped if i in absorbing}
    return flipped, twins, wants, driver, loads, memo


# ---------------------------------------------------------------- rewrite
def rewrite(netlist, flipped, twins, wants, driver, loads, memo):
    new_wires = []
    new_cells = []

    def inverted_net(base):
        for index, _ in loads.get(base, []):
            cell = netlist.cells[index]
            if INVERTER.match(cell["type"]) and cell["alive"]:
                return netlist.pin(cell, "Y")
        name = f"polarity_inverter_{len(new_cells)}"
        net = f"{name}_net"
        new_wires.append(net)
        new_cells.append({"type": NEW_INVERTER, "name": name, "alive": True,
                          "pins": [["Y", [net], False], ["A", [base], False]]})
        return net

    touched = set()
    for index in flipped:
        touched.add(netlist.pin(netlist.cells[index], "QN"))
        touched.add(literal(netlist.pin(netlist.cells[index], "D"), driver, netlist, memo)[0])
    moved = 0
    for base in touched:
        for index, slot, parity in wants.get(base, []):
            if index is None:
                continue
            bits = netlist.cells[index]["pins"][slot[0]][1]
            if literal(bits[slot[1]], driver, netlist, memo)[1] == parity:
                continue
            bits[slot[1]] = base if parity == 0 else inverted_net(base)
            moved += 1

    for index in twins:
        cell = netlist.cells[index]
        cell["type"], cell["pins"] = twin_of(cell, netlist)

    # A flip-flop that stores the complement no longer bears its register's
    # name, so that no check pairs the two by name alone.
    for index in flipped:
        cell = netlist.cells[index]
        name = cell["name"]
        cut = name.find("$") if "$" in name else len(name)
        cell["name"] = name[:cut] + "_inverted" + name[cut:]

    # inverters left without loads go, back along chains
    netlist.cells.extend(new_cells)
    removed = 0
    while True:
        driver, loads = build(netlist)
        dead = [c for c in netlist.cells
                if c["alive"] and INVERTER.match(c["type"])
                and not loads.get(netlist.pin(c, "Y")) and not netlist.port_of(netlist.pin(c, "Y"))]
        if not dead:
            break
        for cell in dead:
            cell["alive"] = False
        removed += len(dead)
    return new_wires, moved, removed, len(new_cells)


def write(netlist, new_wires, path):
    def net_text(net):
        return net + " " if net.startswith("\\") else net

    with open(path, "w") as out:
        for line in netlist.head:
            out.write(line + "\n")
        for wire in new_wires:
            out.write(f"  wire {wire};\n")
        for cell in netlist.cells:
            if not cell["alive"]:
                continue
            name = cell["name"] + " " if cell["name"].startswith("\\") else cell["name"]
            out.write(f"  {cell['type']} {name} (\n")
            pins = []
            for pin, bits, bus in cell["pins"]:
                value = ", ".join(net_text(bit) for bit in bits)
                pins.append(f"    .{pin}({{ {value} }})" if bus else f"    .{pin}({value})")
            out.write(",\n".join(pins) + "\n  );\n")
        for line in netlist.tail:
            out.write(line + "\n")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="patterns of flip-flops that keep their polarity")
    parser.add_argument("--record", help="flip-flops that store the complement, one a line")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_output_pins(args.lef))
    inverters_before = sum(1 for c in netlist.cells if INVERTER.match(c["type"]))
    cells_before = len(netlist.cells)
    flipped, twins, wants, driver, loads, memo = choose(netlist, args.keep)
    new_wires, moved, removed, added = rewrite(netlist, flipped, twins, wants, driver, loads, memo)
    write(netlist, new_wires, args.output)
    cells_after = sum(1 for c in netlist.cells if c["alive"])
    inverters_after = sum(1 for c in netlist.cells if c["alive"] and INVERTER.match(c["type"]))
    if args.record:
        with open(args.record, "w") as record:
            for index in sorted(flipped):
                record.write(netlist.cells[index]["name"].lstrip("\\") + "\n")
    print(f"flip-flops storing the complement {len(flipped)}, gates turned into their twins {len(twins)}")
    print(f"pins moved {moved}, inverters added {added}, removed {removed}")
    print(f"inverters {inverters_before} -> {inverters_after}, cells {cells_before} -> {cells_after}")


if __name__ == "__main__":
    sys.exit(main())
