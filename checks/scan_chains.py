#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chain map traced from a netlist or DEF
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

CORE_CHAINS = 16
APB_CHAIN = 16
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(CORE_CHAINS)} | {APB_CHAIN: "apb_clk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
LENGTH_SPREAD = 2


# ---------------------------------------------------------------- readers
class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        if pin in OUTPUT_PINS:
            self.drivers[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))

    def connect_port(self, port, direction, net):
        self.ports[port] = net
        if direction == "input":
            self.drivers[net] = ("PIN", port)
        else:
            self.loads.setdefault(net, []).append(("PIN", port))


def plain(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    directions = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    for port, direction in directions.items():
        netlist.connect_port(port, direction, port)

    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", text):
        aliases[plain(left)] = plain(right)

    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+)?\s*\)")
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        netlist.masters[name] = master
        for pin, net in connection.findall(body):
            if net:
                netlist.connect(name, pin, plain(net))

    # A port joined to another net by assign takes that net's driver.
    for left, right in aliases.items():
        if right in netlist.drivers and left not in netlist.drivers:
            netlist.drivers[left] = netlist.drivers[right]
        if left in netlist.drivers and right not in netlist.drivers:
            netlist.drivers[right] = netlist.drivers[left]
    return netlist


def read_def(path):
    netlist = Netlist()
    text = Path(path).read_text()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master in re.findall(r"-\s+(\S+)\s+(\S+)", components):
        netlist.masters[plain(name)] = master
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    directions = {plain(name): direction.lower()
                  for name, direction in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?DIRECTION\s+(\w+)", pins, re.S)}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = plain(head.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst == "PIN":
                port = plain(pin)
                netlist.connect_port(port, directions.get(port, "input"), net)
            else:
                netlist.connect(plain(inst), pin, net)
    return netlist


# ---------------------------------------------------------------- tracing
def through_buffers(netlist, net, limit=64):
    """Driver of a net behind buffers and inverters, with the inversions
    passed on the way."""
    inversions = 0
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return driver, inversions
        master = netlist.masters.get(driver[0], "")
        if re.match(r"(BUF|HB)", master):
            net = netlist.pins[driver[0]].get("A")
        elif re.match(r"(CK)?INV", master):
            net = netlist.pins[driver[0]].get("A")
            inversions += 1
        else:
            return driver, inversions
    return None, inversions


def clock_root(netlist, inst):
    net = netlist.pins[inst].get("CLK")
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = netlist.masters.get(driver[0], "")
        if master.startswith("ICG"):
            net = netlist.pins[driver[0]].get("CLK")
        elif re.match(r"(BUF|HB|CKINV|INV)", master):
            net = netlist.pins[driver[0]].get("A")
        else:
            return None
    return None


def trace_chain(netlist, chain, misses):
    """The flops of one chain from scan_in to scan_out, traced backwards
    from the output."""
    flops, inversions = [], 0
    seen = set()
    net = netlist.ports.get(f"scan_out[{chain}]")
    if net is None:
        misses.append(f"chain {chain}: no port scan_out[{chain}]")
        return None
    while True:
        driver, passed = through_buffers(netlist, net)
        inversions += passed
        if driver is None:
            misses.append(f"chain {chain}: broken after {len(flops)} flops from scan_out ({net} has no driver)")
            return None
        inst, pin = driver
        if inst == "PIN":
            if pin != f"scan_in[{chain}]":
                misses.append(f"chain {chain}: starts at {pin}, not scan_in[{chain}]")
                return None
            break
        if not netlist.masters.get(inst, "").startswith("SDFH") or pin != "QN":
            misses.append(f"chain {chain}: reaches {inst}/{pin} ({netlist.masters.get(inst)}), not a scan flop")
            return None
        if inst in seen:
            misses.append(f"chain {chain}: loops through {inst}")
            return None
        seen.add(inst)
        flops.append(inst)
        inversions += 1
        net = netlist.pins[inst].get("SI")
    flops.reverse()
    return {"chain": chain, "length": len(flops), "inverted": inversions % 2, "flops": flops}


def scan_enable_tree(netlist, misses):
    """Every scan enable pin reached from scan_en through buffers, hold
    cells and inverters, with an even number of inversions (the repair can
    put a pair of inverters where a buffer was), and the depth and the
    largest fanout of the tree."""
    sinks = [(inst, pin) for inst, pins in netlist.pins.items() for pin in pins
             if (pin == "SE" and netlist.masters[inst].startswith(("SDFH", "ICG")))]
    unreached, inverted = [], []
    depth = 0
    nets = set()
    for inst, pin in sinks:
        net = netlist.pins[inst][pin]
        levels = 0
        inversions = 0
        while True:
            nets.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "PIN" or not re.match(r"(BUF|HB|(CK)?INV)", netlist.masters[driver[0]]):
                break
            if re.match(r"(CK)?INV", netlist.masters[driver[0]]):
                inversions += 1
            net = netlist.pins[driver[0]].get("A")
            levels += 1
        if driver != ("PIN", "scan_en"):
            unreached.append(f"{inst}/{pin}")
        elif inversions % 2:
            inverted.append(f"{inst}/{pin}")
        depth = max(depth, levels)
    if unreached:
        misses.append(f"{len(unreached)} scan enable pins not driven from scan_en, first {unreached[0]}")
    if inverted:
        misses.append(f"{len(inverted)} scan enable pins reached through an odd number of inverters, first {inverted[0]}")
    fanout = max((len(netlist.loads.get(net, [])) for net in nets), default=0)
    return {"sinks": len(sinks), "buffer_levels": depth, "largest_fanout": fanout,
            "port_fanout": len(netlist.loads.get(netlist.ports.get("scan_en"), []))}


# ---------------------------------------------------------------- checks
def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--verilog", help="flat gate netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--map", required=True, help="chain map written as JSON")
    parser.add_argument("--lengths", help="chain, length and inversion, one chain a line")
    args = parser.parse_args()

    netlist = read_verilog(args.verilog) if args.verilog else read_def(args.def_file)
    misses = []

    chains = []
    for chain in sorted(CHAIN_CLOCKS):
        traced = trace_chain(netlist, chain, misses)
        if traced is None:
            continue
        clocks = Counter(clock_root(netlist, flop) for flop in traced["flops"])
        traced["clock"] = "+".join(sorted(str(clock) for clock in clocks))
        if set(clocks) != {CHAIN_CLOCKS[chain]}:
            misses.append(f"chain {chain}: clocked by {dict(clocks)}, not {CHAIN_CLOCKS[chain]} alone")
        if traced["flops"] and "sync_first" in traced["flops"][-1]:
            misses.append(f"chain {chain}: ends on the synchronizer stage {traced['flops'][-1]}")
        chains.append(traced)

    scan_flops = {inst for inst, master in netlist.masters.items() if master.startswith("SDFH")}
    chained = Counter(flop for traced in chains for flop in traced["flops"])
    left_out = sorted(scan_flops - set(chained))
    if left_out and len(chains) == len(CHAIN_CLOCKS):
        misses.append(f"{len(left_out)} scan flops in no chain, first {left_out[0]}")
    plain_flops = sorted(inst for inst, master in netlist.masters.items()
                         if re.match(r"(DFF|SDFL|DHL|DLL)", master) and not master.startswith("DFFASRHQN"))
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    core_lengths = [traced["length"] for traced in chains if traced["chain"] < CORE_CHAINS]
    if len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) > LENGTH_SPREAD:
        misses.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops long")

    enable = scan_enable_tree(netlist, misses)

    Path(args.map).parent.mkdir(parents=True, exist_ok=True)
    Path(args.map).write_text(json.dumps({"chains": chains, "scan_enable": enable}, indent=1) + "\n")
    if args.lengths:
        Path(args.lengths).write_text("".join(
            f"{traced['chain']} {traced['length']} {traced['inverted']}\n" for traced in chains))

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  inverted")
    for traced in chains:
        print(f"{traced['chain']:>5}  {traced['clock']:<9} {traced['length']:>6}  {traced['inverted']}")
    print(f"scan flops {len(scan_flops)}, chained {sum(chained.values())}")
    print(f"scan_en: {enable['sinks']} enable pins, {enable['buffer_levels']} buffer levels, "
          f"largest fanout {enable['largest_fanout']}, port fanout {enable['port_fanout']}")
    for miss in misses:
        print("MISS  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
