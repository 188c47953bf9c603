#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_cases.py  Small abstracts with one pin moved or missing
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from abstracts import read_liberty  # noqa: E402

TOP = "gifu_tlb"
CORNERS = ("ss", "tt", "ff")

# One pin or two of every interface and edge, the clocks and the supplies
KEPT_PINS = ("core_clk", "apb_clk", "core_rst_n", "req_valid", "req_va[0]", "req_va[767]",
             "req_ready", "xl_valid", "xl_ready", "xl_pa[0]", "mmu_walk_valid",
             "mmu_resp_valid", "apb_psel", "apb_prdata[0]", "scan_in[16]", "scan_out[0]",
             "VDD", "VSS")
MOVED_PIN = "mmu_walk_valid"
MOVED_BY_UM = -1.08
MISSING_PIN = "xl_valid"


# ---------------------------------------------------------------- LEF
def pin_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}


def trimmed_lef(text, note, pins):
    head = text[:text.index("\n  PIN ") + 1]
    head = "".join(line for line in head.splitlines(True) if not line.startswith("#"))
    obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S).group(0)
    return f"# {note}\n{head}{''.join(pins)}{obstructions}END {TOP}\nEND LIBRARY\n"


def moved(block, offset_um):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0:g} {y0 + offset_um:g} {x1:g} {y1 + offset_um:g} ;"
    return re.sub(r"RECT\s+([-\d. ]+?)\s*;", shift, block)


# ---------------------------------------------------------------- Liberty
def trimmed_liberty(corner, note, pins, widths):
    lines = [f"/* {note} */", f"library ({TOP}_{corner}) {{"]
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(name)
    for bus in buses:
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {widths[bus]};", f"    bit_from : {widths[bus] - 1};",
                  "    bit_to : 0;", "  }"]
    lines.append(f"  cell ({TOP}) {{")
    done = set()
    for name, (direction, clock) in pins.items():
        if direction.startswith("primary_"):
            lines.append(f"    pg_pin ({name}) {{ pg_type : {direction}; }}")
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if not match:
            clock_text = " clock : true;" if clock else ""
            lines.append(f"    pin ({name}) {{ direction : {direction};{clock_text} }}")
            continue
        bus = match.group(1)
        if bus in done:
            continue
        done.add(bus)
        lines += [f"    bus ({bus}) {{", f"      bus_type : {bus};", f"      direction : {direction};"]
        lines += [f"      pin (\"{member}\") {{ direction : {direction}; }}" for member in buses[bus]]
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def write_case(folder, lef, liberties):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{TOP}.lef").write_text(lef)
    for corner, text in liberties.items():
        (folder / f"{TOP}_{corner}.lib").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the abstract cases from a revision's views.")
    parser.add_argument("--views", required=True, help="views folder of a built revision")
    parser.add_argument("--out", required=True, help="folder of the cases")
    args = parser.parse_args()
    views, out = Path(args.views), Path(args.out)

    lef_text = (views / f"{TOP}.lef").read_text()
    blocks = pin_blocks(lef_text)
    kept = [blocks[name] for name in KEPT_PINS]
    libraries, widths = {}, {}
    for corner in CORNERS:
        _, pins = read_liberty(views / f"{TOP}_{corner}.lib")
        libraries[corner] = {name: pins[name] for name in KEPT_PINS}
        for name in pins:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)

    source = f"Derived from the {views.parent.name} revision's views by tests/abstract_cases.py"
    note = f"{source}: {len(KEPT_PINS)} of their pins."
    write_case(out / "reference", trimmed_lef(lef_text, note, kept),
               {corner: trimmed_liberty(corner, note, pins, widths) for corner, pins in libraries.items()})

    note = f"{source}: {MOVED_PIN} moved {-MOVED_BY_UM:g} um south along the west edge."
    shifted = [moved(block, MOVED_BY_UM) if name == MOVED_PIN else block
               for name, block in zip(KEPT_PINS, kept)]
    write_case(out / "pin_moved", trimmed_lef(lef_text, note, shifted),
               {corner: trimmed_liberty(corner, note, pins, widths) for corner, pins in libraries.items()})

    note = f"{source}: {MISSING_PIN} left out of the LEF and the Liberty."
    missing = [block for name, block in zip(KEPT_PINS, kept) if name != MISSING_PIN]
    write_case(out / "pin_missing", trimmed_lef(lef_text, note, missing),
               {corner: trimmed_liberty(corner, note, {name: value for name, value in pins.items()
                                                       if name != MISSING_PIN}, widths)
                for corner, pins in libraries.items()})
    return 0


if __name__ == "__main__":
    sys.exit(main())
