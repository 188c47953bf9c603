#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_paths.py  Hold buffers of a routed layout by path class
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import re
import statistics
import sys

HOLD_NAME = re.compile(r"^hold\d+$")


# ---------------------------------------------------------------- LEF and DEF
def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                for key in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(key + " "):
                        section = key
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if not statement or not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                x, y = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
                components[plain(words[1])] = (words[2], x, y)
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                ports[plain(words[1])] = direction.group(1) if direction else "INPUT"
            else:
                head = text.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[plain(words[1])] = [(plain(inst), plain(pin)) for inst, pin in pins]
    return components, ports, nets


class Layout:
    def __init__(self, def_path, lef_files):
        self.directions = read_pin_directions(lef_files)
        self.components, self.ports, self.nets = read_def(def_path)
        self.pin_net = {}
        self.clock_paths = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return "PORT" if inst == "PIN" else self.components[inst][0]

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT"

    def output_net(self, inst):
        for pin, direction in self.directions[self.master(inst)].items():
            if direction == "OUTPUT" and (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def input_net(self, inst):
        for pin, direction in self.directions[self.master(inst)].items():
            if direction == "INPUT" and (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def location(self, inst):
        _, x, y = self.components[inst]
        return x / 1000.0, y / 1000.0


def family(master):
    if master == "PORT":
        return "PORT"
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


def is_hold(inst):
    return HOLD_NAME.match(inst) is not None


def is_flop(layout, inst):
    return inst != "PIN" and family(layout.master(inst)) in {"SDFH", "DFFHQN", "DFFASRHQN"}


# ---------------------------------------------------------------- hold trees
# A tree is the set of hold buffers that hangs off one net of the netlist as
# it was before the repair. Its leaves are the pins that the buffers feed.
def hold_trees(layout):
    trees = collections.defaultdict(list)
    for inst in layout.components:
        if not is_hold(inst):
            continue
        net = layout.input_net(inst)
        while is_hold(layout.driver[net][0]):
            net = layout.input_net(layout.driver[net][0])
        trees[net].append(inst)
    return trees


def tree_leaves(layout, net, chain=(), leaves=None):
    leaves = [] if leaves is None else leaves
    for inst, pin in layout.loads[net]:
        if is_hold(inst):
            tree_leaves(layout, layout.output_net(inst), chain + (inst,), leaves)
        elif chain:
            leaves.append((inst, pin, chain))
    return leaves


# The cell behind a driver, through inverters and buffers that are not hold
# buffers: a flop output reached this way has no logic on the way.
def source_through_inverters(layout, inst, pin):
    inverters = 0
    while inst != "PIN" and family(layout.master(inst)) in {"INV", "BUF"}:
        net = layout.input_net(inst)
        inst, pin = layout.driver.get(net, ("PIN", "?"))
        inverters += 1
    return inst, pin, inverters


def leaf_class(layout, root, leaf_inst, leaf_pin):
    root_inst, root_pin = root
    if leaf_inst == "PIN":
        return "output port"
    if not is_flop(layout, leaf_inst):
        if layout.master(leaf_inst).startswith("fake"):
            return "macro input"
        return "gate input"
    if leaf_pin == "SI":
        return "shift hop" if is_flop(layout, root_inst) else "scan input port"
    source, _, inverters = source_through_inverters(layout, root_inst, root_pin)
    if is_flop(layout, source):
        return "pipeline" if inverters == 0 else "pipeline, inverter"
    if source == "PIN" or layout.master(source) == "PORT":
        return "input port"
    return "logic"


def slack_band(worst, margin):
    if worst is None:
        return "not timed"
    if worst["slack"] < 0:
        return "below 0 ps"
    if worst["slack"] < margin:
        return f"0 to {margin:g} ps"
    return f"{margin:g} ps or more"


def kind_has_source(kind):
    return kind in {"shift hop", "pipeline", "pipeline, inverter"}


def module(name):
    if name == "PIN":
        return "port"
    match = re.match(r"g_lane\[\d+\]\.u_lane", name)
    if match:
        return "u_lane (16)"
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "top"


# ---------------------------------------------------------------- clock tree
# The clock cells above a flop, from its leaf buffer up to the port.
def clock_cells(layout, inst):
    if inst in layout.clock_paths:
        return layout.clock_paths[inst]
    cells = []
    net = layout.pin_net.get((inst, "CLK"))
    while net in layout.driver:
        driver, _ = layout.driver[net]
        if driver == "PIN":
            break
        cells.append(driver)
        pin = "CLK" if family(layout.master(driver)) == "ICG" else "A"
        net = layout.pin_net.get((driver, pin))
    layout.clock_paths[inst] = cells
    return cells


def clock_gate(layout, inst):
    for cell in clock_cells(layout, inst):
        if family(layout.master(cell)) == "ICG":
            return cell
    return None


def clock_tap(layout, inst):
    for cell in clock_cells(layout, inst):
        if cell.startswith("clock_tap_"):
            return cell[len("clock_tap_"):]
    return None


# Where the clock paths of two flops part: under one clock gate (or both
# ungated on one tap), under two gates of one tap, or on two taps.
def clock_relation(layout, launch, capture):
    if launch is None:
        return "from a port"
    launch_gate = clock_gate(layout, launch)
    capture_gate = clock_gate(layout, capture)
    if clock_tap(layout, launch) != clock_tap(layout, capture):
        return "two taps"
    if launch_gate == capture_gate:
        return "one gate" if launch_gate else "one tap, no gate"
    return "two gates, one tap"


# ---------------------------------------------------------------- timing
UNCERTAINTY = 8.0


def read_timing(path):
    timing = collections.defaultdict(dict)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            timing[(row["pass"], row["corner"])][row["leaf"]] = row
    return timing


# The timer's skew counts the uncertainty and the reconvergence credit in.
# Skew below is the capture clock's lead over the launch clock, after the
# credit, as the hold check sees it.
def path_figures(row):
    capture = float(row["capture"])
    hold_time = float(row["hold_time"])
    credit = capture + UNCERTAINTY + hold_time - float(row["required"])
    launch = float(row["skew"]) + capture + UNCERTAINTY + credit
    return {
        "slack": float(row["slack"]),
        "launch": launch,
        "capture": capture,
        "credit": credit,
        "skew": capture - launch - credit,
        "data": float(row["arrival"]) - launch,
        "hold_time": hold_time,
        "start": row["start"],
        "end": row["end"],
    }


# ---------------------------------------------------------------- commands
def command_pins(arguments):
    layout = Layout(arguments.def_file, arguments.lef)
    trees = hold_trees(layout)
    written = set()
    with open(arguments.pins, "w") as output:
        for net in trees:
            for inst, pin, _ in tree_leaves(layout, net):
                name = pin if inst == "PIN" else f"{inst}/{pin}"
                if name in written:
                    continue
                written.add(name)
                ends = inst == "PIN" or is_flop(layout, inst) or layout.master(inst).startswith("fake")
                output.write(f"{'to' if ends else 'through'} {{{name}}}\n")
        # Every scan input, so that hops without buffers are timed as well
        for inst, (master, _, _) in sorted(layout.components.items()):
            name = f"{inst}/SI"
            if family(master) == "SDFH" and name not in written:
                written.add(name)
                output.write(f"to {{{name}}}\n")
    touched = set()
    for buffers in trees.values():
        for inst in buffers:
            touched.update({layout.input_net(inst), layout.output_net(inst)})
    with open(arguments.nets, "w") as output:
        output.write("".join(f"{net}\n" for net in sorted(touched)))
    print(f"{len(trees)} trees, {len(written)} leaf pins, {len(touched)} nets")


def scan_hops(layout):
    hops = {}
    for inst, (master, _, _) in layout.components.items():
        if family(master) != "SDFH":
            continue
        net = layout.pin_net[(inst, "SI")]
        buffers = 0
        while is_hold(layout.driver[net][0]):
            net = layout.input_net(layout.driver[net][0])
            buffers += 1
        source = layout.driver[net][0]
        launch = source if is_flop(layout, source) else None
        hops[f"{inst}/SI"] = (launch, inst, buffers)
    return hops


def command_report(arguments):
    layout = Layout(arguments.def_file, arguments.lef)
    trees = hold_trees(layout)
    modes = {}
    for item in arguments.timing:
        mode, paths = item.split("=", 1)
        modes[mode] = {}
        for path in paths.split(","):
            modes[mode].update(read_timing(path))

    # Each leaf is classed by its path, each buffer by the leaves below
    # it, and shared out evenly where one buffer serves several.
    leaves = {}
    buffer_class = collections.Counter()
    buffer_module = collections.Counter()
    buffer_relation = collections.Counter()
    buffer_corner = collections.Counter()
    buffer_slack = collections.Counter()
    for net, buffers in trees.items():
        root = layout.driver[net]
        below = collections.defaultdict(set)
        for inst, pin, chain in tree_leaves(layout, net):
            name = pin if inst == "PIN" else f"{inst}/{pin}"
            kind = leaf_class(layout, root, inst, pin)
            if kind == "gate input":
                kind = "logic"
            leaves[name] = {"class": kind, "root": root, "inst": inst, "pin": pin}
            for buffer in chain:
                below[buffer].add(name)
        for buffer in buffers:
            for name in below[buffer]:
                leaves[name].setdefault("buffers", set()).add(buffer)

    # Timing of each leaf in each mode and corner, with and without buffers
    for name, leaf in leaves.items():
        for mode, timing in modes.items():
            for (pass_name, corner), rows in timing.items():
                if name in rows:
                    leaf[(mode, pass_name, corner)] = path_figures(rows[name])
        stripped = [key for key in leaf if isinstance(key, tuple) and key[1] == "stripped"]
        worst_key = min(stripped, key=lambda key: leaf[key]["slack"]) if stripped else None
        worst = leaf[worst_key] if worst_key else None
        if worst:
            nominal = leaf.get((worst_key[0], "nominal", worst_key[2]))
            worst["nominal_skew"] = nominal["skew"] if nominal else None
            if leaf["class"] == "logic" and "/" not in worst["start"]:
                leaf["class"] = "input port"
        leaf["worst"] = worst
        capture = worst["end"].rsplit("/", 1)[0] if worst else leaf["inst"]
        start = worst["start"].rsplit("/", 1)[0] if worst else None
        leaf["module"] = module(capture if capture in layout.components else leaf["inst"])
        launch = start if start in layout.components and is_flop(layout, start) else None
        if kind_has_source(leaf["class"]):
            launch = source_through_inverters(layout, *leaf["root"])[0]
        flop = capture in layout.components and is_flop(layout, capture)
        leaf["relation"] = clock_relation(layout, launch, capture) if flop else "not a flop"
        leaf["setting"] = f"none below {arguments.margin:g} ps"
        short = [key for key in leaf if isinstance(key, tuple) and key[1] == "stripped"
                 and leaf[key]["slack"] < arguments.margin]
        if short:
            leaf["setting"] = " ".join(sorted({f"{mode} {corner.upper()}" for mode, _, corner in short}))

    served = collections.Counter()
    for leaf in leaves.values():
        served.update(leaf.get("buffers", ()))
    for name, leaf in leaves.items():
        for buffer in leaf.get("buffers", ()):
            share = 1.0 / served[buffer]
            buffer_class[leaf["class"]] += share
            buffer_module[(leaf["module"], leaf["class"])] += share
            buffer_relation[(leaf["class"], leaf["relation"])] += share
            buffer_corner[(leaf["class"], leaf["setting"])] += share
            buffer_slack[(leaf["class"], slack_band(leaf["worst"], arguments.margin))] += share

    total = sum(len(buffers) for buffers in trees.values())
    print(f"Hold buffers {total} in {len(trees)} trees, {len(leaves)} pins behind them\n")

    def table(title, counts):
        print(title)
        rows = sorted(counts.items(), key=lambda item: -item[1])
        for key, count in rows:
            key = key if isinstance(key, tuple) else (key,)
            print("  " + "  ".join(f"{part:<26}" for part in key) + f"{count:8.0f}")
        print()

    table("Buffers by class", buffer_class)
    table("Buffers by module and class", buffer_module)
    table("Buffers by class and clock relation of launch and capture", buffer_relation)
    table("Buffers by class and the settings below the margin without them", buffer_corner)
    table("Buffers by class and worst slack without them", buffer_slack)

    # Error of the placement estimate on the nets of the buffers, which the
    # figures without buffers carry as well
    errors = sorted(leaf[(mode, "mixed", corner)]["slack"] - leaf[(mode, "extracted", corner)]["slack"]
                    for leaf in leaves.values() for mode in modes for corner in ("ss", "ff")
                    if (mode, "mixed", corner) in leaf and (mode, "extracted", corner) in leaf)
    if errors:
        print(f"Estimated against extracted buffer nets: median {statistics.median(errors):+.1f} ps, "
              f"5th percentile {errors[len(errors) // 20]:+.1f} ps, {len(errors)} paths\n")

    # Figures per class, worst setting without buffers
    def medians(rows):
        figures = []
        for field in ("slack", "skew", "nominal_skew", "credit", "data", "hold_time"):
            values = [row[field] for row in rows if row.get(field) is not None]
            figures.append(f"{statistics.median(values):.1f}" if values else "")
        return figures

    print("Medians per class without buffers, worst mode and corner, ps")
    print(f"  {'class':<24}{'pins':>6}{'slack':>8}{'skew':>8}{'nominal':>9}{'credit':>8}{'data':>7}{'hold':>7}")
    by_class = collections.defaultdict(list)
    for leaf in leaves.values():
        if leaf["worst"]:
            by_class[leaf["class"]].append(leaf["worst"])
    for kind, rows in sorted(by_class.items(), key=lambda item: -len(item[1])):
        figures = medians(rows)
        print(f"  {kind:<24}{len(rows):>6}" + "".join(f"{value:>{width}}" for value, width
                                                       in zip(figures, (8, 8, 9, 8, 7, 7))))
    print()

    # Every shift hop, with and without buffers, by clock relation
    hops = scan_hops(layout)
    relation_hops = collections.Counter()
    relation_buffered = collections.Counter()
    relation_buffers = collections.Counter()
    relation_slack = collections.defaultdict(list)
    for name, (launch, capture, buffers) in hops.items():
        relation = clock_relation(layout, launch, capture)
        relation_hops[relation] += 1
        relation_buffered[relation] += buffers > 0
        relation_buffers[relation] += buffers
        settings = [(mode, corner) for mode, timing in modes.items()
                    for (pass_name, corner), rows in timing.items()
                    if pass_name == "stripped" and name in rows]
        if settings:
            mode, corner = min(settings, key=lambda key: float(modes[key[0]][("stripped", key[1])][name]["slack"]))
            figures = path_figures(modes[mode][("stripped", corner)][name])
            nominal = modes[mode].get(("nominal", corner), {}).get(name)
            figures["nominal_skew"] = path_figures(nominal)["skew"] if nominal else None
            relation_slack[relation].append(figures)
    print("Shift hops by clock relation, medians without buffers in ps")
    print(f"  {'relation':<22}{'hops':>7}{'buffered':>10}{'buffers':>9}{'slack':>8}{'skew':>8}"
          f"{'nominal':>9}{'credit':>8}{'data':>7}{'hold':>7}")
    for relation, count in relation_hops.most_common():
        figures = medians(relation_slack[relation])
        print(f"  {relation:<22}{count:>7}{relation_buffered[relation]:>10}{relation_buffers[relation]:>9}"
              + "".join(f"{value:>{width}}" for value, width in zip(figures, (8, 8, 9, 8, 7, 7))))
    print()

    if arguments.table:
        with open(arguments.table, "w") as output:
            fields = ["leaf", "class", "module", "relation", "buffers", "setting"]
            settings = sorted({key for leaf in leaves.values() for key in leaf if isinstance(key, tuple)})
            header = fields + [f"{mode}.{pass_name}.{corner}" for mode, pass_name, corner in settings]
            output.write("\t".join(header) + "\n")
            for name, leaf in sorted(leaves.items()):
                values = [name, leaf["class"], leaf["module"], leaf["relation"],
                          str(len(leaf.get("buffers", ()))), leaf["setting"]]
                for key in settings:
                    values.append(f"{leaf[key]['slack']:.1f}" if key in leaf else "")
                output.write("\t".join(values) + "\n")


def main():
    layout = argparse.ArgumentParser(add_help=False)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", parents=[layout])
    pins.add_argument("--pins", required=True)
    pins.add_argument("--nets", required=True, help="nets that the buffers touch")
    report = commands.add_parser("report", parents=[layout])
    report.add_argument("--timing", nargs="+", default=[], help="MODE=TABLE[,TABLE]")
    report.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, ps")
    report.add_argument("--table", help="per pin table to write")
    arguments = parser.parse_args()
    {"pins": command_pins, "report": command_report}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
