#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_units.py  Cell power by unit, group and origin
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold"))
from hold_paths import Layout  # noqa: E402

FLOW_NAMES = re.compile(r"^(hold|rebuffer|input|output|load_slew|split|wire|max_cap|max_length|buffer)\d+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def origin(name, master):
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"^(clkbuf|clkload|clock_)", name):
        return "clock tree"
    match = FLOW_NAMES.match(name)
    if match:
        return match.group(1)
    return None


def unit(name):
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def group(name, master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("ICG") or re.match(r"^(clkbuf|clkload|clock_)", name):
        return "clock"
    if SEQUENTIAL.match(master):
        return "register"
    return "combinational"


# Inverters whose input is a flop's QN and nothing else between
def register_inverters(def_file, lef_files):
    layout = Layout(def_file, lef_files)
    found = set()
    for inst, (master, _, _) in layout.components.items():
        if not master.startswith("INV"):
            continue
        net = layout.input_net(inst)
        driver, pin = layout.driver.get(net, ("PIN", ""))
        if driver != "PIN" and pin == "QN" and SEQUENTIAL.match(layout.master(driver)):
            found.add(inst)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cells.tsv of power_cells.tcl")
    parser.add_argument("--reference", help="instances.tsv of the sign-off run, to compare")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", help="rebuffer_cells.tsv, to split rebuffer cells by limit")
    parser.add_argument("--stated-macro-mw", type=float, default=0.0,
                        help="macro power stated in the limits, added to the total")
    arguments = parser.parse_args()

    inverters = register_inverters(arguments.def_file, arguments.lef)
    limits = {}
    if arguments.limits:
        with open(arguments.limits) as table:
            limits = {row["cell"]: row["limit"] for row in csv.DictReader(table, delimiter="\t")}

    power = {}
    with open(arguments.cells) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                      float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3,
                                      float(row["total_w"]) * 1e3)

    # Totals against the sign-off run
    groups = collections.Counter()
    parts = collections.Counter()
    for name, (master, internal, switching, leakage, total) in power.items():
        groups[group(name, master)] += total
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
    cells_mw = sum(groups.values())
    print("Totals, mW")
    print(f"  {'figure':<34}{'this run':>10}")
    for kind in ("clock", "register", "combinational", "macro"):
        print(f"  {kind:<34}{groups[kind]:>10.3f}")
    print(f"  {'standard cells':<34}{cells_mw - groups['macro']:>10.3f}")
    print(f"  {'all cells from Liberty':<34}{cells_mw:>10.3f}")
    for kind in ("internal", "switching", "leakage"):
        print(f"  {kind:<34}{parts[kind]:>10.3f}")
    print(f"  {'with the stated macro power':<34}{cells_mw + arguments.stated_macro_mw:>10.3f}")
    if arguments.reference:
        reference = {}
        with open(arguments.reference) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                reference[row["instance"]] = float(row["total_w"]) * 1e3
        common = power.keys() & reference.keys()
        worst = max(common, key=lambda name: abs(power[name][4] - reference[name]))
        print(f"  {'sign-off instances.tsv, all cells':<34}{sum(reference.values()):>10.3f}")
        print(f"  cells in both {len(common)}, only here {len(power.keys() - reference.keys())}, "
              f"only in the sign-off table {len([n for n in reference.keys() - power.keys() if reference[n]])} "
              f"with power; largest difference {power[worst][4] - reference[worst]:+.6f} mW ({worst})")
    print()

    # Units by group, flow-made cells as units of their own
    table = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    for name, (master, _, _, _, total) in power.items():
        kind = group(name, master)
        if kind == "macro":
            continue
        made = origin(name, master)
        owner = made if made else unit(name)
        table[owner][kind] += total
        counts[owner][kind] += 1
        if name in inverters:
            table[owner]["register inverter"] += total
            counts[owner]["register inverter"] += 1
    standard = cells_mw - groups["macro"]
    print("Standard-cell power by unit and group, mW (cells); register inverters are part of combinational")
    columns = ("clock", "register", "combinational", "register inverter")
    print(f"  {'unit':<14}" + "".join(f"{column:>22}" for column in columns) + f"{'total':>10}{'share':>8}")
    for owner in sorted(table, key=lambda key: -sum(table[key][c] for c in columns[:3])):
        total = sum(table[owner][c] for c in columns[:3])
        print(f"  {owner:<14}" + "".join(f"{table[owner][c]:>12.3f} ({counts[owner][c]:>6})" for c in columns)
              + f"{total:>10.3f}{100 * total / standard:>7.1f}%")
    print()

    macros = collections.Counter()
    macro_count = collections.Counter()
    for name, (master, _, _, _, total) in power.items():
        if master.startswith("fake"):
            macros[(unit(name), master)] += total
            macro_count[(unit(name), master)] += 1
    print("Macro power from Liberty by unit, mW")
    for (owner, master), total in sorted(macros.items(), key=lambda item: -item[1]):
        print(f"  {owner:<14}{master:<20}{macro_count[(owner, master)]:>4}{total:>10.3f}")
    print()

    # Register inverters, hold and repair cells
    inverter_mw = sum(power[name][4] for name in inverters if name in power)
    print(f"Inverters on a flop's QN: {len(inverters)} cells, {inverter_mw:.3f} mW "
          f"({100 * inverter_mw / standard:.1f}% of standard cells)")
    made = collections.Counter()
    made_count = collections.Counter()
    for name, (master, _, _, _, total) in power.items():
        kind = origin(name, master)
        if kind:
            made[kind] += total
            made_count[kind] += 1
            if kind == "rebuffer" and limits:
                made[f"rebuffer, {limits.get(name, 'unknown')}"] += total
                made_count[f"rebuffer, {limits.get(name, 'unknown')}"] += 1
    print("Flow-made cells, mW")
    for kind, total in sorted(made.items(), key=lambda item: -item[1]):
        print(f"  {kind:<32}{made_count[kind]:>7}{total:>10.3f}")
    repair = sum(made[k] for k in ("rebuffer", "input", "output", "load_slew"))
    repair_count = sum(made_count[k] for k in ("rebuffer", "input", "output", "load_slew"))
    print(f"  {'repair class of the flow':<32}{repair_count:>7}{repair:>10.3f}")


if __name__ == "__main__":
    sys.exit(main())
