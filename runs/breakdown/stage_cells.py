#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_cells.py  Flow-made cells by name prefix through the stages
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

STAGES = ["3_scan", "4_place", "5_cts", "6_route", "7_final"]
FLOW_PREFIX = re.compile(r"^(rebuffer|split|load_slew|input|output|max_cap|max_length|wire|buffer|hold)\d+$")


def read_components(path):
    cells = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    return cells


def cell_class(name, master):
    if master.startswith("TIE"):
        return "tie"
    match = FLOW_PREFIX.match(name)
    if match:
        return match.group(1)
    if name.startswith(("FILLER", "TAP")):
        return "fill, taps"
    if name.startswith(("clkbuf", "clkload", "clock_")):
        return "clock"
    if master.startswith("fake"):
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="folder with the stage DEFs")
    parser.add_argument("--names", help="write the flow-made names of each stage here")
    arguments = parser.parse_args()

    stages = {stage: read_components(f"{arguments.pnr}/{stage}.def") for stage in STAGES}
    classes = sorted({cell_class(name, master) for cells in stages.values()
                      for name, master in cells.items()})

    # Counts by stage
    print(f"{'class':<12}" + "".join(f"{stage:>10}" for stage in STAGES))
    for kind in classes:
        counts = [sum(cell_class(n, m) == kind for n, m in stages[stage].items()) for stage in STAGES]
        print(f"{kind:<12}" + "".join(f"{count:>10}" for count in counts))
    print()

    # Added and removed between stages
    print(f"{'step':<20}{'class':<12}{'added':>8}{'removed':>9}")
    for before, after in zip(STAGES, STAGES[1:]):
        old, new = stages[before], stages[after]
        added = collections.Counter(cell_class(n, new[n]) for n in new.keys() - old.keys())
        removed = collections.Counter(cell_class(n, old[n]) for n in old.keys() - new.keys())
        for kind in sorted(added.keys() | removed.keys()):
            if kind == "fill, taps":
                continue
            print(f"{before + '>' + after:<20}{kind:<12}{added[kind]:>8}{removed[kind]:>9}")
    print()

    # Masters of the flow-made cells at the last stage
    final = stages[STAGES[-1]]
    masters = collections.defaultdict(collections.Counter)
    for name, master in final.items():
        kind = cell_class(name, master)
        if kind not in ("logic", "fill, taps", "macro"):
            masters[kind][re.sub(r"_ASAP7_75t_", "_", master)] += 1
    for kind, counter in sorted(masters.items()):
        print(f"{kind:<12}" + ", ".join(f"{master} {count}" for master, count in counter.most_common(8)))

    if arguments.names:
        with open(arguments.names, "w") as output:
            for stage, cells in stages.items():
                for name, master in sorted(cells.items()):
                    kind = cell_class(name, master)
                    if kind not in ("logic", "fill, taps", "macro"):
                        output.write(f"{stage}\t{kind}\t{name}\t{master}\n")


if __name__ == "__main__":
    sys.exit(main())
