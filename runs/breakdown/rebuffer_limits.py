#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rebuffer_limits.py  Limit that each removed rebuffer tree fails
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import re
import sys

SLEW_LIMIT = 320.0
VIOLATOR = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)")


def read_table(path):
    with open(path) as table:
        return {row["root"]: row for row in csv.DictReader(table, delimiter="\t")}


def read_violators(path):
    kinds = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
    violators = collections.defaultdict(set)
    kind = None
    with open(path) as report:
        for line in report:
            if line.strip() in kinds:
                kind = kinds[line.strip()]
                continue
            match = VIOLATOR.match(line)
            if match and kind:
                violators[kind].add(match.group(1))
    return violators


def number(text):
    return float(text) if text not in ("", None) else None


def classify(folder):
    trees = read_table(f"{folder}/trees.tsv")
    after = read_table(f"{folder}/trees_after.tsv")
    violators = read_violators(f"{folder}/electrical_after.rpt")
    pins = {}
    with open(f"{folder}/tree_pins.tsv") as table:
        for line in table:
            root, _, names = line.rstrip("\n").partition("\t")
            pins[root] = set(names.split())

    result = {}
    for root, tree in trees.items():
        row = after[root]
        own = pins.get(root, set())
        input_slew = number(row["input_slew"])
        inherited = input_slew is not None and input_slew > SLEW_LIMIT
        slacks = [value for value in (number(row["driver_slack"]), number(row["inverter_slack"]))
                  if value is not None]
        if own & violators["capacitance"]:
            kind = "capacitance"
        elif own & violators["fanout"]:
            kind = "fanout"
        elif own & violators["slew"] and not inherited:
            kind = "slew"
        elif own & violators["slew"]:
            kind = "slew, inherited"
        elif slacks and min(slacks) < 0:
            kind = "setup"
        else:
            kind = "none"
        result[root] = (kind, int(tree["cells"]), int(tree["inverters"]), int(tree["leaves"]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="output folder of rebuffer_removal.tcl")
    parser.add_argument("--keep", nargs="*", default=[],
                        help="classes whose roots are written to keep.roots with those already kept")
    parser.add_argument("--kept", help="roots kept in this pass")
    arguments = parser.parse_args()

    result = classify(arguments.dir)
    with open(f"{arguments.dir}/summary.txt") as summary:
        print(summary.read().rstrip())
    print()

    cells = collections.Counter()
    trees = collections.Counter()
    inverters = collections.Counter()
    with open(f"{arguments.dir}/tree_class.tsv", "w") as output:
        output.write("root\tclass\tcells\tinverters\tleaves\n")
        for root, (kind, count, inverter_count, leaves) in sorted(result.items()):
            output.write(f"{root}\t{kind}\t{count}\t{inverter_count}\t{leaves}\n")
            cells[kind] += count
            trees[kind] += 1
            inverters[kind] += inverter_count
    print(f"{'first failure without the tree':<32}{'trees':>7}{'cells':>7}{'inverters':>11}")
    for kind, count in cells.most_common():
        print(f"{kind:<32}{trees[kind]:>7}{count:>7}{inverters[kind]:>11}")

    if arguments.keep:
        kept = []
        if arguments.kept:
            with open(arguments.kept) as roots:
                kept = [line.strip() for line in roots if line.strip()]
        kept += [root for root, (kind, *_) in result.items() if kind in arguments.keep]
        with open(f"{arguments.dir}/keep.roots", "w") as output:
            output.write("".join(f"{root}\n" for root in kept))
        print(f"\nroots kept for the next pass: {len(kept)}")


if __name__ == "__main__":
    sys.exit(main())
