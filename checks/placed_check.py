#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_check.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- targets
START_UTILIZATION = {"base": (0.430, 0.440), "ras": (0.0, 0.480)}
LANES = 16
VA_BITS = 48
PA_BITS = 40
EAST_PORTS = ("apb_", "scan_", "core_clk", "core_rst_n", "test_mode", "ras_error")
EDGE_LAYERS = {"north": {"M5"}, "south": {"M5"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
SIGNAL_LAYERS = ("M2", "M7")
TOP_LAYER = 7
MACROS = {"fakeregfile_64x64", "fakeram7_64x21"}
RESET_SYNC_FLOPS = 4
SLVT_SHARE = 0.25
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, what):
        print(("pass  " if ok else "MISS  ") + what)
        if not ok:
            self.misses.append(what)

    def note(self, what):
        print("note  " + what)


# ---------------------------------------------------------------- LEF
def read_lefs(paths):
    """Size of every macro, and for blocks the edge of the master that holds
    all signal pins."""
    sizes, pin_edges = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if name not in MACROS:
                continue
            edges = set()
            for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    if x0 < TOLERANCE:
                        edges.add("west")
                    elif x1 > width - TOLERANCE:
                        edges.add("east")
                    elif y0 < TOLERANCE:
                        edges.add("south")
                    else:
                        edges.add("north")
            pin_edges[name] = edges
    return sizes, pin_edges


# ---------------------------------------------------------------- DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = [int(v) / units for v in die]

    rows = re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(s) / units)
                      for x, y, n, s in rows]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        components[head.group(1).replace("\\", "")] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [abs(int(v)) / units for v in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(" ;"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry)
        pins[head.group(1).replace("\\", "")] = {
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": bool(special),
        }
    design["pins"] = pins

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(" ;") if section else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[head.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1))) if section else set()

    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
    return design


# ---------------------------------------------------------------- geometry
def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def facing(edge, orient):
    """The die edge that a master's edge faces in a placed orientation."""
    flips = {
        "N": {},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
        "FS": {"north": "south", "south": "north"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(edge, edge)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and \
        min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ---------------------------------------------------------------- checks
def check_utilization(report, design, start, sizes, core, revision):
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def used(components):
        area = 0.0
        for component in components.values():
            if re.match(r"(FILLER|DECAP)", component["master"]):
                continue
            width, height = sizes[component["master"]]
            area += width * height
        return area

    low, high = START_UTILIZATION[revision]
    start_utilization = used(start["components"]) / core_area
    report.check(low <= start_utilization <= high,
                 f"starting utilization {100 * start_utilization:.2f}% over the core with taps "
                 f"and macros, target {100 * low:.1f} to {100 * high:.1f}% ({revision})")
    placed_utilization = used(design["components"]) / core_area
    report.note(f"placed utilization {100 * placed_utilization:.2f}% "
                f"({len(design['components']) - len(start['components'])} cells added by placement)")

    cells = [component["master"] for component in design["components"].values()
             if component["master"] not in MACROS and not component["master"].startswith("TAPCELL")]
    slvt = sum(master.endswith("_SL") for master in cells) / max(1, len(cells))
    report.check(slvt <= SLVT_SHARE, f"SLVT on {100 * slvt:.1f}% of cells, at most {100 * SLVT_SHARE:.0f}%")

    unplaced = [name for name, component in design["components"].items()
                if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    rows_x0 = min(x for x, _, _ in design["rows"])
    rows_x1 = max(x + length for x, _, length in design["rows"])
    rows_y0 = min(y for _, y, _ in design["rows"])
    report.check(abs(rows_x0 - core[0]) < 0.06 and abs(rows_x1 - core[2]) < 0.06
                 and abs(rows_y0 - core[1]) < 0.3,
                 "rows span the recorded core")


def check_keepouts(report, design, sizes, pin_edges, record):
    halo, channel = record["macro_halo"], record["pin_channel"]
    report.check(halo >= 1.0 and channel >= 2.0,
                 f"macro halo {halo} um and pin channel {channel} um set")
    keepouts, loose = [], []
    for name, component in design["components"].items():
        if component["master"] not in MACROS:
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        edges = pin_edges[component["master"]]
        pin_side = facing(next(iter(edges)), component["orient"])
        reach = {side: halo for side in ("west", "east", "south", "north")}
        reach[pin_side] = halo + channel
        box = (x0 - reach["west"], y0 - reach["south"], x1 + reach["east"], y1 + reach["north"])
        keepouts.append((name, box))
        recorded = component["halo"]
        if not (component["status"] == "FIXED" and recorded is not None
                and max(recorded) >= halo + channel - TOLERANCE
                and min(recorded) >= halo - TOLERANCE):
            loose.append(name)
    report.check(not loose, f"{len(keepouts)} macros fixed with their halos in the layout"
                 + (f" ({len(loose)} not, first {loose[0]})" if loose else ""))
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in MACROS or component["x"] is None:
            continue
        cell = footprint(component, sizes)
        for macro, box in keepouts:
            if overlap(cell, box):
                intruders.append(f"{name} in {macro}")
    report.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found"
                 + (f", first {intruders[0]})" if intruders else ")"))


def lane_column(lane, record):
    core, width = record["core"], record["lane_width"]
    if lane < LANES // 2:
        x0 = core[0] + lane * width
    else:
        x0 = record["centre"][1] + (lane - LANES // 2) * width
    return x0, x0 + width


def check_macros(report, design, sizes, pin_edges, record):
    core = record["core"]
    centre_x0, centre_x1 = record["centre"]
    middle_y = (core[1] + core[3]) / 2
    lanes_seen, misplaced, counts = set(), [], {"lane": 0, "state": 0, "data": 0}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in MACROS:
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        pins = facing(next(iter(pin_edges[master])), component["orient"])
        towards_middle = "east" if (x0 + x1) / 2 < (centre_x0 + centre_x1) / 2 else "west"
        lane = re.search(r"lane[^0-9]*([0-9]+)", name)
        if master == "fakeregfile_64x64" and lane:
            # on the south edge at the east side of its column, pins west
            counts["lane"] += 1
            lane = int(lane.group(1))
            lanes_seen.add(lane)
            column_x0, column_x1 = lane_column(lane, record)
            good = (abs(y0 - core[1]) < TOLERANCE and column_x1 - 0.1 <= x1 <= column_x1 + TOLERANCE
                    and x0 >= column_x0 and pins == "west")
        elif master == "fakeregfile_64x64":
            # on the south edge of the centre column, pins to its middle
            counts["state"] += 1
            good = (abs(y0 - core[1]) < TOLERANCE and centre_x0 <= x0 and x1 <= centre_x1
                    and pins == towards_middle)
        else:
            # in the north half of the centre column, pins towards the tags
            counts["data"] += 1
            good = centre_x0 <= x0 and x1 <= centre_x1 and y0 >= middle_y and pins == towards_middle
        if not good:
            misplaced.append(f"{name} at ({x0:.2f}, {y0:.2f}) {component['orient']}, pins {pins}")
    report.check(lanes_seen == set(range(LANES)) and counts == {"lane": LANES, "state": 1, "data": 4},
                 f"{counts['lane']} lane, {counts['state']} state and {counts['data']} data macros, "
                 f"one replay macro for each lane")
    report.check(not misplaced, "lane macros on the south edge at the east side of their column "
                 "facing it, state and data macros in the centre column facing its middle"
                 + (f" ({len(misplaced)} not, first {misplaced[0]})" if misplaced else ""))


def check_regions(report, design, sizes, record):
    """Share of each column's free rows that the placed cells fill."""
    core = record["core"]
    centre_x0, centre_x1 = record["centre"]
    regions = {"lanes 0-7": (core[0], centre_x0), "centre": (centre_x0, centre_x1),
               "lanes 8-15": (centre_x1, core[2])}
    for label, (low, high) in regions.items():
        free = sum(max(0.0, min(x + length, high) - max(x, low)) * 0.27
                   for x, _, length in design["rows"])
        used = 0.0
        for component in design["components"].values():
            if component["master"] in MACROS or component["x"] is None:
                continue
            width, height = sizes[component["master"]]
            middle = component["x"] + width / 2
            if low <= middle < high:
                used += width * height
        report.note(f"{label}: cells fill {100 * used / free:.1f}% of the free rows")


def port_edge(name):
    base, _ = split_name(name)
    if base.startswith("req_"):
        return "south"
    if base.startswith("xl_"):
        return "north"
    if base.startswith("mmu_"):
        return "west"
    if base.startswith(EAST_PORTS):
        return "east"
    return None


def port_lane(name):
    base, bit = split_name(name)
    if base == "req_va":
        return bit // VA_BITS
    if base == "xl_pa":
        return bit // PA_BITS
    if base in ("req_mask", "xl_mask", "xl_fault"):
        return bit
    return None


def check_pins(report, design, record):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        expected = port_edge(name)
        if expected is None:
            wrong.append(f"{name} belongs to no edge")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if edge != expected or distances[edge] > 0.5:
            wrong.append(f"{name} on the {edge} edge, not the {expected}")
            continue
        if not set(pin["layers"]) <= EDGE_LAYERS[edge]:
            wrong.append(f"{name} on {'/'.join(pin['layers'])}")
            continue
        lane = port_lane(name)
        if lane is not None:
            low, high = lane_column(lane, record)
            if not low <= pin["x"] <= high:
                wrong.append(f"{name} at x {pin['x']:.2f}, outside lane {lane}'s column")
        elif expected in ("north", "south"):
            if not record["centre"][0] <= pin["x"] <= record["centre"][1]:
                wrong.append(f"{name} at x {pin['x']:.2f}, outside the centre column")
    report.check(not wrong, "pins on the edges and layers of their prefix, lane pins over their column"
                 + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))


def check_scan(report, design):
    components = design["components"]
    plain, asynchronous, scan = [], [], []
    for name, component in components.items():
        master = component["master"]
        if master.startswith("SDFH"):
            scan.append(name)
        elif master.startswith("DFFASRHQN"):
            asynchronous.append(name)
        elif re.match(r"(DFF|DHL|DLL|SDFL)", master):
            plain.append(name)
    report.check(not plain, f"every flop a scan flop ({len(scan)} scan, {len(plain)} plain"
                 + (f", first {plain[0]})" if plain else ")"))
    report.check(len(asynchronous) == RESET_SYNC_FLOPS
                 and all(re.search(r"rst|reset", name) for name in asynchronous),
                 f"only the reset synchronizers' {RESET_SYNC_FLOPS} asynchronous-reset flops "
                 f"left out ({len(asynchronous)} found)")

    # A chain link is stitched when SI is driven, through buffers, delay
    # cells and inverters at most (repair may use an inverter pair), by
    # another flop's QN or by a scan input port.
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" or pin in ("Y", "QN", "Q", "H", "L"):
                driver[net] = (inst, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    unstitched = 0
    for name in scan:
        net = net_of.get((name, "SI"))
        source = None
        for _ in range(32):
            source = driver.get(net)
            if source is None or not re.match(r"(BUF|HB|(CK)?INV)", components.get(source[0], {}).get("master", "")):
                break
            net = net_of.get((source[0], "A"))
        stitched = source is not None and source[0] != name and (
            source[0] == "PIN" or components.get(source[0], {}).get("master", "").startswith("SDFH"))
        unstitched += not stitched
    report.note(f"{unstitched} of {len(scan)} scan flops not yet stitched into a chain")


def check_layers(report, design, record, flow_dir):
    setup = (flow_dir / "setup.tcl").read_text()
    signal = re.search(r"^set signal_layers\s+(\S+)", setup, re.M)
    clock = re.search(r"^set clock_layers\s+(\S+)", setup, re.M)
    calls = re.findall(r"set_routing_layers\s+(.*)", "".join(
        path.read_text() for path in sorted(flow_dir.glob("*.tcl"))))
    report.check(signal is not None and signal.group(1) == "-".join(SIGNAL_LAYERS)
                 and record["signal_layers"] == signal.group(1),
                 f"signal layers {signal.group(1) if signal else 'unset'} in the flow, "
                 f"{record['signal_layers']} in the run")

    def layer_number(layer):
        return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    low, high = clock.group(1).split("-") if clock else ("M0", "M99")
    report.check(clock is not None and layer_number(low) >= 2 and layer_number(high) <= TOP_LAYER,
                 f"clock layers {clock.group(1) if clock else 'unset'} within M2 to M7")
    report.check(bool(calls) and all("$signal_layers" in call or "signal_layers" in call for call in calls),
                 "every set_routing_layers takes the signal layer setting")
    used = set()
    for pin in design["pins"].values():
        used.update(pin["layers"])
    used |= design["wire_layers"] | design["supply_layers"]
    above = sorted(layer for layer in used if layer_number(layer) > TOP_LAYER)
    report.check(not above, "nothing above M7 in pins, wires or the grid"
                 + (f" ({', '.join(above)})" if above else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF as it enters placement")
    parser.add_argument("--record", required=True, help="floorplan record of the run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--revision", choices=sorted(START_UTILIZATION), default="base")
    args = parser.parse_args()

    report = Report()
    record = json.loads(Path(args.record).read_text())
    sizes, pin_edges = read_lefs(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.start)

    check_utilization(report, design, start, sizes, record["core"], args.revision)
    check_keepouts(report, design, sizes, pin_edges, record)
    check_macros(report, design, sizes, pin_edges, record)
    check_regions(report, design, sizes, record)
    check_pins(report, design, record)
    check_scan(report, design)
    check_layers(report, design, record, Path(args.flow))

    print(f"{len(report.misses)} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
