#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_ports.py  Wrapper for a timing model, and its port figures
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

from abstracts import ViewError, read_liberty

WRAPPER = "gifu_tlb_wrapper"


# ---------------------------------------------------------------- wrapper
def write_wrapper(liberty, output):
    cell, pins = read_liberty(liberty)
    ports = {}
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            port["bits"].append(bit)

    lines = [f"module {WRAPPER} ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, port in ports.items():
        bits = port["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {port['direction']} {width}{name};")
    lines.append(f"  {cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- figures
def read_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        interface, port, check, clock, figure = line.split("\t")
        rows[port] = (interface, check, clock, float(figure))
    if not rows:
        raise ViewError(f"{path} holds no ports")
    return rows


def compare(model_path, flat_path):
    model, flat = read_table(model_path), read_table(flat_path)
    if set(model) != set(flat):
        raise ViewError("the two tables time different ports")
    print("Port timing at SS: the Liberty model against flat timing of the routed layout (ps)")
    print()
    print(f"{'interface':<12} {'port':<15} {'check':<16} {'clock':<9} {'model':>8} {'flat':>8} {'difference':>11}")
    for port, (interface, check, clock, figure) in model.items():
        flat_figure = flat[port][3]
        print(f"{interface:<12} {port:<15} {check:<16} {clock:<9} {figure:8.1f} {flat_figure:8.1f} "
              f"{figure - flat_figure:11.1f}")


def main():
    parser = argparse.ArgumentParser(description="Time a block's Liberty model against its flat timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that holds the model once")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("compare", help="print the figures of both sessions")
    table.add_argument("--model", required=True)
    table.add_argument("--flat", required=True)
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args.lib, args.out)
        else:
            compare(args.model, args.flat)
    except (OSError, ValueError, ViewError) as error:
        print(f"model_ports: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
