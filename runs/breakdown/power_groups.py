#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Power of a sign-off run by flow-made group and clock cell
# ----------------------------------------------------------------------------
# usage: power_groups.py INSTANCES.TSV [--stated-macro-mw MW] [--expect MW]
#
# Reads the per-instance table that the sign-off's power check writes
# (power/instances.tsv of its run folder: instance, cell, internal,
# switching, leakage and total power in W) and sums it by group: macros,
# registers, clock tree (by cell below), placement buffers, hold cells, port
# buffers, ties, the other inverters and buffers, and the other logic.
# With --expect, the total plus the stated macro power must equal the
# command's power_mw within 0.005 mW, or the script fails.
import argparse
import collections
import sys

GROUPS = ("macro", "registers", "clock tree", "placement buffers", "logic",
          "logic inverters and buffers", "hold cells", "port buffers", "tie", "fill")


def group(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("FILL", "TAP", "DECAP")):
        return "fill"
    if instance.startswith(("clkbuf", "clock_", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    if instance.startswith("rebuffer"):
        return "placement buffers"
    if instance.startswith("hold"):
        return "hold cells"
    if instance.startswith(("input", "output")):
        return "port buffers"
    if cell.startswith(("SDFH", "DFF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("BUF", "INV")):
        return "logic inverters and buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--stated-macro-mw", type=float, default=0.0)
    parser.add_argument("--expect", type=float)
    args = parser.parse_args()

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"power_groups: unparsed line {line!r}")
            name = group(fields[0], fields[1])
            values = [float(value) * 1e3 for value in fields[2:6]]
            entry = sums[name]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            if name == "clock tree":
                clock[fields[1]][0] += 1
                clock[fields[1]][1] += values[3]
            rows += 1
    if rows == 0:
        sys.exit("power_groups: no instances")

    total = sum(entry[4] for entry in sums.values())
    print(f"{'Group':30s} {'Cells':>8s} {'Internal':>9s} {'Switching':>10s} {'Leakage':>8s} {'Total mW':>9s}")
    for name in GROUPS:
        if name in sums:
            cells, internal, switching, leakage, whole = sums[name]
            print(f"{name:30s} {cells:8d} {internal:9.2f} {switching:10.2f} {leakage:8.3f} {whole:9.2f}")
    print(f"{'Liberty total':30s} {'':8s} {'':9s} {'':10s} {'':8s} {total:9.2f}")
    print(f"{'with stated macro power':30s} {'':8s} {'':9s} {'':10s} {'':8s} {total + args.stated_macro_mw:9.2f}")
    print()
    print(f"{'Clock tree cell':30s} {'Cells':>8s} {'Total mW':>9s}")
    for cell, (cells, whole) in sorted(clock.items(), key=lambda item: -item[1][1]):
        print(f"{cell:30s} {cells:8d} {whole:9.3f}")
    if args.expect is not None and abs(total + args.stated_macro_mw - args.expect) > 0.005:
        sys.exit(f"power_groups: sum {total + args.stated_macro_mw:.3f} mW is not the command's {args.expect} mW")


if __name__ == "__main__":
    main()
