#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins.py  Pin positions from the port table and lane columns
# ----------------------------------------------------------------------------
import argparse
import re
import sys

LANES = 16
VA_BITS = 48
PA_BITS = 40

# ---------------------------------------------------------------- tracks
# Pins on the north and south edges are on M5 (vertical), those on the east
# and west edges on M4 (horizontal). Offsets and pitches are the platform's.
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
}
EDGE_LAYER = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
MIN_TRACKS_APART = 2

EDGE_END_MARGIN = 1.0
COLUMN_MARGIN = 0.5


def read_def(path):
    """Die box and signal port names of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    ports = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name and not re.search(r"\+ USE (POWER|GROUND)", entry):
            ports.append(name.group(1).replace("\\", ""))
    return die, ports


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ---------------------------------------------------------------- port table
def classify(name):
    """Gives (edge, group, order) of a port, where group is a lane number,
    'centre', or the edge's own list."""
    base, bit = split_name(name)
    if base == "req_va":
        return "south", bit // VA_BITS, bit % VA_BITS
    if base == "req_mask":
        return "south", bit, VA_BITS
    if base == "xl_pa":
        return "north", bit // PA_BITS, bit % PA_BITS
    if base == "xl_fault":
        return "north", bit, PA_BITS
    if base == "xl_mask":
        return "north", bit, PA_BITS + 1
    if base in ("req_valid", "req_ready", "req_asid", "req_state"):
        return "south", "centre", None
    if base in ("xl_valid", "xl_ready", "xl_state"):
        return "north", "centre", None
    if base.startswith("mmu_"):
        return "west", "edge", None
    if base.startswith(("apb_", "scan_")) or base in (
            "core_clk", "core_rst_n", "test_mode", "ras_error"):
        return "east", "edge", None
    return None


# Order within a centre or edge group, first to last from west to east or
# from north to south.
GROUP_ORDER = {
    "south": ["req_valid", "req_ready", "req_asid", "req_state"],
    "north": ["xl_valid", "xl_ready", "xl_state"],
    "west": ["mmu_walk_valid", "mmu_walk_id", "mmu_walk_vpn", "mmu_walk_asid",
             "mmu_walk_credit", "mmu_resp_credit", "mmu_resp_valid",
             "mmu_resp_kind", "mmu_resp_id", "mmu_resp_size", "mmu_resp_fault",
             "mmu_resp_vpn", "mmu_resp_asid", "mmu_resp_ppn"],
    "east_upper": ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
                   "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr",
                   "apb_rst_n", "apb_clk"],
    "east_lower": ["core_rst_n", "ras_error", "test_mode", "scan_en",
                   "scan_in", "scan_out"],
}


def ordered(names, order):
    def key(name):
        base, bit = split_name(name)
        if base not in order:
            sys.exit(f"pins.py: no place in the port order for {name}")
        return order.index(base), bit if bit is not None else -1
    return sorted(names, key=key)


# ---------------------------------------------------------------- positions
def spread(names, low, high, layer, ascending=True):
    """Evenly over [low, high] on distinct tracks of the layer."""
    offset, pitch = TRACKS[layer]
    count = len(names)
    step = (high - low) / count
    if step < MIN_TRACKS_APART * pitch:
        sys.exit(f"pins.py: {count} pins do not fit in {high - low:.2f} um on {layer}")
    places = []
    for index in range(count):
        position = low + (index + 0.5) * step
        track = round((position - offset) / pitch)
        places.append(offset + track * pitch)
    if not ascending:
        places.reverse()
    return list(zip(names, places))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--lane-width", type=float, required=True)
    parser.add_argument("--centre", type=float, nargs=2, required=True)
    parser.add_argument("--east-floor", type=float, required=True)
    parser.add_argument("--south-keepout", type=float, nargs=2, required=True,
                        help="keep-out of a lane's replay macro from its column's west "
                             "and east ends, and of the state macro from the centre's west end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, ports = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    core_x0, core_y0, _, core_y1 = args.core
    centre_x0, centre_x1 = args.centre

    groups = {}
    for name in ports:
        where = classify(name)
        if where is None:
            sys.exit(f"pins.py: port {name} is not in the port table")
        edge, group, order = where
        groups.setdefault((edge, group), []).append((order, name))

    def column(lane):
        if lane < LANES // 2:
            x0 = core_x0 + lane * args.lane_width
        else:
            x0 = centre_x1 + (lane - LANES // 2) * args.lane_width
        return x0 + COLUMN_MARGIN, x0 + args.lane_width - COLUMN_MARGIN

    placed = []
    for (edge, group), members in sorted(groups.items(), key=str):
        layer = EDGE_LAYER[edge]
        names = [name for _, name in members]
        if isinstance(group, int):
            names = [name for _, name in sorted(members)]
            low, high = column(group)
            if edge == "south":
                # Over the west part of the column, beside the replay macro,
                # where the rows reach the edge and the port registers sit.
                low = max(low, low - COLUMN_MARGIN + args.south_keepout[0])
                high = high + COLUMN_MARGIN - args.south_keepout[1]
            for name, x in spread(names, low, high, layer):
                placed.append((name, edge, layer, x))
        elif group == "centre":
            names = ordered(names, GROUP_ORDER[edge])
            low = centre_x0 + COLUMN_MARGIN
            if edge == "south":
                # East of the replay state macro and its pin channel.
                low = centre_x0 + args.south_keepout[0] + args.south_keepout[1] + COLUMN_MARGIN
            for name, x in spread(names, low, centre_x1 - COLUMN_MARGIN, layer):
                placed.append((name, edge, layer, x))
        elif edge == "west":
            names = ordered(names, GROUP_ORDER["west"])
            for name, y in spread(names, core_y0 + EDGE_END_MARGIN,
                                  core_y1 - EDGE_END_MARGIN, layer, ascending=False):
                placed.append((name, edge, layer, y))
        else:
            # core_clk sits mid-way along the free part of the edge, where
            # the clock trunk starts
            offset, pitch = TRACKS[layer]
            lowest = args.east_floor
            highest = core_y1 - EDGE_END_MARGIN
            middle = (lowest + highest) / 2
            middle = offset + round((middle - offset) / pitch) * pitch
            placed.append(("core_clk", edge, layer, middle))
            upper = ordered([n for n in names if split_name(n)[0] in GROUP_ORDER["east_upper"]],
                            GROUP_ORDER["east_upper"])
            lower = ordered([n for n in names if split_name(n)[0] in GROUP_ORDER["east_lower"]],
                            GROUP_ORDER["east_lower"])
            gap = MIN_TRACKS_APART * pitch
            for name, y in spread(upper, middle + gap, highest, layer, ascending=False):
                placed.append((name, edge, layer, y))
            for name, y in spread(lower, lowest, middle - gap, layer, ascending=False):
                placed.append((name, edge, layer, y))

    # ---------------------------------------------------------------- script
    with open(args.out, "w") as out:
        for name, edge, layer, along in placed:
            if edge == "south":
                x, y = along, die_y0
            elif edge == "north":
                x, y = along, die_y1
            elif edge == "west":
                x, y = die_x0, along
            else:
                x, y = die_x1, along
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")

    if len(placed) != len(ports):
        sys.exit(f"pins.py: placed {len(placed)} of {len(ports)} ports")


if __name__ == "__main__":
    main()
