#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rebuffer_trees.py  Buffer trees of timing-driven placement by root net
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold"))
from hold_paths import Layout, family, is_flop  # noqa: E402

REBUFFER = re.compile(r"^rebuffer\d+$")


def is_rebuffer(inst):
    return REBUFFER.match(inst) is not None


# The root of a tree is the net that its first cell hangs on.
def root_net(layout, inst):
    net = layout.input_net(inst)
    while net in layout.driver and is_rebuffer(layout.driver[net][0]):
        net = layout.input_net(layout.driver[net][0])
    return net


def leaves(layout, net, parity=0, depth=0, found=None):
    found = [] if found is None else found
    for inst, pin in layout.loads[net]:
        if is_rebuffer(inst):
            inverts = family(layout.master(inst)) == "INV"
            leaves(layout, layout.output_net(inst), parity ^ inverts, depth + 1, found)
        else:
            found.append((inst, pin, parity, depth))
    return found


def driver_kind(layout, net):
    inst, _ = layout.driver.get(net, ("PIN", "?"))
    if inst == "PIN":
        return "input port"
    master = layout.master(inst)
    if is_flop(layout, inst):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"^input\d+$", inst):
        return "port buffer"
    if family(master) in {"BUF", "INV"}:
        return "buffer, inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--roots", help="write root net and cell names, one tree a line")
    parser.add_argument("--limits", help="rebuffer_cells.tsv, to count cells by limit and driver")
    arguments = parser.parse_args()
    layout = Layout(arguments.def_file, arguments.lef)
    limits = {}
    if arguments.limits:
        with open(arguments.limits) as table:
            limits = {row["cell"]: row["limit"] for row in csv.DictReader(table, delimiter="\t")}

    trees = collections.defaultdict(list)
    for inst in layout.components:
        if is_rebuffer(inst):
            trees[root_net(layout, inst)].append(inst)

    cells = sum(len(members) for members in trees.values())
    print(f"rebuffer cells {cells} in {len(trees)} trees\n")

    by_driver = collections.Counter()
    by_driver_trees = collections.Counter()
    by_fanout = collections.Counter()
    by_fanout_trees = collections.Counter()
    odd_trees = 0
    odd_loads = 0
    inverters = 0
    by_unit = collections.Counter()
    by_limit = collections.Counter()
    largest = []
    for net, members in trees.items():
        found = leaves(layout, net)
        kind = driver_kind(layout, net)
        by_driver[kind] += len(members)
        by_driver_trees[kind] += 1
        fanout = len(found) + sum(1 for inst, _ in layout.loads[net] if not is_rebuffer(inst))
        band = ("1" if fanout <= 1 else "2-4" if fanout <= 4 else "5-16" if fanout <= 16
                else "17-64" if fanout <= 64 else "65 or more")
        by_fanout[band] += len(members)
        by_fanout_trees[band] += 1
        odd = [leaf for leaf in found if leaf[2]]
        odd_trees += bool(odd)
        odd_loads += len(odd)
        inverters += sum(family(layout.master(inst)) == "INV" for inst in members)
        driver = layout.driver.get(net, ("PIN", "?"))[0]
        if driver == "PIN":
            unit = "port"
        elif "." not in driver:
            unit = "top" if not re.match(r"^(load_slew|input|rebuffer)\d+$", driver) else "repair buffer"
        else:
            unit = re.sub(r"\[\d+\]$", "", driver.split(".")[0])
        by_unit[unit] += len(members)
        for inst in members:
            by_limit[(re.sub(r", pass \d+$", "", limits.get(inst, "")), kind)] += 1
        largest.append((len(members), net, kind, fanout))

    print(f"inverters {inverters}, buffers {cells - inverters}")
    print(f"trees with loads of inverted polarity {odd_trees}, such loads {odd_loads}\n")

    print(f"{'driver of the root net':<24}{'trees':>8}{'cells':>8}")
    for kind, count in by_driver.most_common():
        print(f"{kind:<24}{by_driver_trees[kind]:>8}{count:>8}")
    print()
    print(f"{'loads of the tree':<24}{'trees':>8}{'cells':>8}")
    for band in ("1", "2-4", "5-16", "17-64", "65 or more"):
        print(f"{band:<24}{by_fanout_trees[band]:>8}{by_fanout[band]:>8}")
    print()
    print(f"{'unit of the root driver':<24}{'cells':>8}")
    for unit, count in by_unit.most_common(20):
        print(f"{unit:<24}{count:>8}")

    print()
    print(f"{'largest trees':<24}{'cells':>8}{'loads':>8}  driver")
    for count, net, kind, fanout in sorted(largest, reverse=True)[:8]:
        print(f"{net[:24]:<24}{count:>8}{fanout:>8}  {kind}")

    if limits:
        kinds = sorted({kind for _, kind in by_limit})
        print(f"\n{'limit, cells by driver':<24}" + "".join(f"{kind[:16]:>18}" for kind in kinds))
        for limit in sorted({limit for limit, _ in by_limit}):
            print(f"{limit:<24}" + "".join(f"{by_limit[(limit, kind)]:>18}" for kind in kinds))

    if arguments.roots:
        with open(arguments.roots, "w") as output:
            for net, members in sorted(trees.items()):
                output.write(net + "\t" + " ".join(sorted(members)) + "\n")


if __name__ == "__main__":
    sys.exit(main())
