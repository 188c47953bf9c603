#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_without.py  Copy of a SPEF without the listed nets
# ----------------------------------------------------------------------------
# The nets left out are estimated again by the timer, while every other net,
# the clock tree included, keeps its extracted parasitics.
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as names:
        dropped_names = {line.strip() for line in names if line.strip()}

    name_of = {}
    kept = 0
    dropped = 0
    skipping = False
    with open(arguments.spef) as spef, open(arguments.out, "w") as output:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                name_of[index] = name.strip().replace("\\", "")
            elif in_map and line.strip():
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                skipping = name_of.get(net, net).replace("\\", "") in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"nets kept {kept}, left out {dropped} of {len(dropped_names)} listed")
    if dropped != len(dropped_names):
        print("some listed nets have no parasitics in the SPEF", file=sys.stderr)


if __name__ == "__main__":
    sys.exit(main())
