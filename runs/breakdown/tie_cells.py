#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_cells.py  Tie cells of a layout by the pins they hold
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold"))
from hold_paths import Layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    layout = Layout(arguments.def_file, arguments.lef)

    ties = collections.Counter()
    by_pin = collections.Counter()
    loads_per_tie = collections.Counter()
    for inst, (master, _, _) in layout.components.items():
        if not master.startswith("TIE"):
            continue
        level = "high" if master.startswith("TIEHI") else "low"
        net = layout.output_net(inst)
        loads = layout.loads.get(net, []) if net else []
        loads_per_tie[len(loads)] += 1
        for load, pin in loads:
            load_master = layout.master(load)
            if load_master.startswith("fake"):
                kind = load_master
                bus = re.sub(r"\[\d+\]$", "", pin)
            elif load == "PIN":
                kind, bus = "output port", re.sub(r"\[\d+\]$", "", pin)
            else:
                kind, bus = "standard cell", re.sub(r"_ASAP7_75t_\w+$", "", load_master) + "/" + pin
            by_pin[(level, kind, bus)] += 1
        ties[(level, "on a macro" if any(layout.master(load).startswith("fake") for load, _ in loads)
              else "elsewhere")] += 1

    print(f"{'tie':<6}{'where':<14}{'cells':>7}")
    for (level, where), count in sorted(ties.items()):
        print(f"{level:<6}{where:<14}{count:>7}")
    print(f"\nloads per tie cell: " + ", ".join(f"{loads}: {count}" for loads, count in sorted(loads_per_tie.items())))
    print(f"\n{'tie':<6}{'load':<22}{'pin':<28}{'pins':>7}")
    for (level, kind, bus), count in sorted(by_pin.items(), key=lambda item: -item[1]):
        print(f"{level:<6}{kind:<22}{bus:<28}{count:>7}")


if __name__ == "__main__":
    sys.exit(main())
