#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree.py  Clock tree cells by level, and insertion delay
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold"))
from hold_paths import Layout, clock_cells, family  # noqa: E402


def level(name, master):
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith("clock_trunk"):
        return "trunk"
    if name.startswith("clock_tap"):
        return "tap"
    if name.startswith("clock_pad"):
        return "tap padding"
    if name.startswith("clock_macro"):
        return "macro clock buffer"
    if name.startswith("clkbuf"):
        leaf = "leaf" if name.startswith("clkbuf_leaf_") else "inner"
        if name.endswith("apb_clk"):
            return f"apb_clk tree, {leaf}"
        if re.search(r"clock_tap_(\d+|centre)_net$", name):
            return f"below a tap, {leaf}"
        return f"behind a clock gate, {leaf}"
    if name.startswith("clkload"):
        return "dummy load"
    return None


ORDER = ["trunk", "tap", "tap padding", "below a tap, inner", "below a tap, leaf", "clock gate",
         "behind a clock gate, inner", "behind a clock gate, leaf", "macro clock buffer",
         "apb_clk tree, inner", "apb_clk tree, leaf", "dummy load"]


def summary(values):
    return (f"{min(values):8.1f}{statistics.mean(values):8.1f}{max(values):8.1f}"
            f"{max(values) - min(values):8.1f}{len(values):8d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrival", required=True, help="table of clock_arrival.tcl")
    parser.add_argument("--power", help="cells.tsv of power_cells.tcl, for the power of each level")
    arguments = parser.parse_args()
    power = {}
    if arguments.power:
        with open(arguments.power) as table:
            power = {row["instance"]: float(row["total_w"]) * 1e3 for row in csv.DictReader(table, delimiter="\t")}
    layout = Layout(arguments.def_file, arguments.lef)

    # Cells by level
    levels = collections.Counter()
    level_mw = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for inst, (master, _, _) in layout.components.items():
        kind = level(inst, master)
        if kind:
            levels[kind] += 1
            level_mw[kind] += power.get(inst, 0.0)
            masters[kind][re.sub(r"_ASAP7_75t_", "_", master)] += 1
    print(f"{'level':<30}{'cells':>7}{'mW at TT':>10}  masters")
    for kind in ORDER:
        if levels[kind]:
            top = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(4))
            print(f"{kind:<30}{levels[kind]:>7}{level_mw[kind]:>10.3f}  {top}")
    print(f"{'total':<30}{sum(levels.values()):>7}{sum(level_mw.values()):>10.3f}\n")

    # Cells between the port and each register
    depths = collections.Counter()
    for inst, (master, _, _) in layout.components.items():
        if family(master) in {"SDFH", "DFFHQN", "DFFASRHQN"} and (inst, "CLK") in layout.pin_net:
            cells = clock_cells(layout, inst)
            buffers = sum(1 for cell in cells if family(layout.master(cell)) != "ICG")
            gates = len(cells) - buffers
            depths[(buffers, gates)] += 1
    print("registers by buffers and clock gates between port and clock pin")
    for (buffers, gates), count in sorted(depths.items()):
        print(f"  {buffers:>3} buffers {gates} gates {count:>7}")
    print()

    # Insertion delay at SS
    rows = list(csv.DictReader(open(arguments.arrival), delimiter="\t"))
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows:
        if row["clock"] == "none":
            continue
        kind = "macros" if row["cell"].startswith("fake") else (
            "clock gates" if row["cell"].startswith("ICG") else "registers")
        early, late = float(row["early_ps"]), float(row["late_ps"])
        groups[(row["clock"], kind)]["early"].append(early)
        groups[(row["clock"], kind)]["late"].append(late)
        groups[(row["clock"], kind)]["nominal"].append((early + late) / 2)
    print("clock arrival at SS, ps (early and late with the 5% derate, nominal between them)")
    print(f"  {'clock':<10}{'sinks':<13}{'value':<9}{'min':>8}{'mean':>8}{'max':>8}{'spread':>8}{'pins':>8}")
    for (clock, kind), values in sorted(groups.items()):
        for value in ("early", "nominal", "late"):
            print(f"  {clock:<10}{kind:<13}{value:<9}" + summary(values[value]))


if __name__ == "__main__":
    sys.exit(main())
