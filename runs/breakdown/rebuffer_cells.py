#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rebuffer_cells.py  Limit behind each rebuffer cell over all passes
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import sys

FIRST_PASS = {"capacitance", "fanout", "slew"}
LATER_PASSES = FIRST_PASS | {"setup"}


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", nargs="+", required=True, help="removal folders in order")
    parser.add_argument("--roots", required=True, help="root and cells of each tree, 4_place")
    parser.add_argument("--names", required=True, help="stage_names.tsv of stage_cells.py")
    parser.add_argument("--out", required=True, help="cell and limit table to write")
    arguments = parser.parse_args()

    # The limit of a tree is the one it failed in the pass where it was kept.
    limit = {}
    for number, folder in enumerate(arguments.passes):
        kept = FIRST_PASS if number == 0 else LATER_PASSES
        with open(f"{folder}/tree_class.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                root = plain(row["root"])
                if root not in limit and row["class"] in kept:
                    limit[root] = row["class"] if number == 0 else f"{row['class']}, pass {number + 1}"

    cell_limit = {}
    with open(arguments.roots) as table:
        for line in table:
            root, members = line.rstrip("\n").split("\t")
            for cell in members.split():
                cell_limit[cell] = limit.get(plain(root), "none")

    final = set()
    with open(arguments.names) as table:
        for line in table:
            stage, kind, name, _ = line.rstrip("\n").split("\t")
            if stage == "7_final" and kind == "rebuffer":
                final.add(name)

    placed = collections.Counter(cell_limit.values())
    kept = collections.Counter(cell_limit[name] for name in final if name in cell_limit)
    later = len([name for name in final if name not in cell_limit])
    print(f"{'limit':<22}{'4_place':>9}{'7_final':>9}")
    for kind, count in placed.most_common():
        print(f"{kind:<22}{count:>9}{kept[kind]:>9}")
    print(f"{'added after 4_place':<22}{0:>9}{later:>9}")
    print(f"{'total':<22}{sum(placed.values()):>9}{len(final):>9}")

    with open(arguments.out, "w") as output:
        output.write("cell\tlimit\tin_final\n")
        for name, kind in sorted(cell_limit.items()):
            output.write(f"{name}\t{kind}\t{int(name in final)}\n")
        for name in sorted(final - cell_limit.keys()):
            output.write(f"{name}\tadded after 4_place\t1\n")


if __name__ == "__main__":
    sys.exit(main())
