#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_out back to scan_in."""
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


class Broken(Exception):
    pass


def net_name(text):
    return text.strip()


def read_module(path, module):
    """(instances as {name: (cell, {pin: net})}, {net: net it is assigned from}) of one module."""
    text = open(path, errors="replace").read()
    found = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise Broken(f"{path} has no module {module}")
    body = found.group(1)
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                connections.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
            else:
                connections[pin] = net_name(net)
        instances[name.strip()] = (cell, connections)
    assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    if not instances:
        raise Broken(f"{path}: no instance read in module {module}")
    return instances, assigns


def trace(instances, assigns, chain, partitions):
    """(flops in shift order, inversions, partition hops) of scan chain number chain."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell in partitions and net and pin.startswith("scan_out")):
                drivers[net] = (name, pin)

    flops, inversions, hops, seen = [], 0, [], set()
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise Broken(f"chain {chain} loops at {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            raise Broken(f"chain {chain}: nothing drives {net}")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell in partitions:
            index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            length, inverted = partitions[cell][index]
            flops[:0] = [f"{name}/{index}:{count}" for count in range(length)]
            inversions += inverted
            hops.insert(0, f"{name} chain {index}")
            net = pins.get(f"scan_in[{index}]")
        elif cell.startswith("SDFH"):
            flops.insert(0, name)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif re.match(r"(BUF|HB\d|CKBUF)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins.get("A")
        else:
            raise Broken(f"chain {chain} is broken: {net} is driven by {cell} {name}/{pin}")
        if net is None:
            raise Broken(f"chain {chain}: {cell} {name} has an open scan input")
    return flops, inversions % 2, hops


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("NETLIST", "MODULE", "CHAINS"),
                    help="a hardened level inside this one, traced first")
parser.add_argument("--plusargs", help="write the chains for the shift bench here")
parser.add_argument("--spares", help="pattern of spare flops, which must be on no chain")
parser.add_argument("--tied-spares", action="store_true",
                    help="flops whose clock pin sits on a tie cell are spares, which must be on no chain")
arguments = parser.parse_args()

try:
    partitions = {}
    for path, module, count in arguments.partition:
        instances, assigns = read_module(path, module)
        partitions[module] = [trace(instances, assigns, chain, {})[:2] for chain in range(int(count))]
        partitions[module] = [(len(flops), inverted) for flops, inverted in partitions[module]]

    instances, assigns = read_module(arguments.netlist, arguments.module)
    chains = [trace(instances, assigns, chain, partitions) for chain in range(arguments.chains)]
except (Broken, OSError) as error:
    sys.exit(f"FAIL  {error}")

scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
on_chains = [flop for flops, _, _ in chains for flop in flops if "/" not in flop or flop in scan_flops]
failed = False
if arguments.spares or arguments.tied_spares:
    if arguments.tied_spares:
        tie_nets = {net for cell, pins in instances.values() if cell.startswith(("TIELO", "TIEHI"))
                    for pin, net in pins.items() if pin in ("L", "H")}
        spares = {name for name in scan_flops if instances[name][1].get("CLK") in tie_nets}
    else:
        spares = {name for name in scan_flops if fnmatch.fnmatchcase(name.lstrip("\\"), arguments.spares)}
    chained = spares & set(on_chains)
    if chained:
        print(f"FAIL  {len(chained)} spare flops are on a chain, such as {sorted(chained)[0]}")
        failed = True
    else:
        print(f"pass  {len(spares)} spare flops, none on a chain")
    scan_flops -= spares
for chain, (flops, inverted, hops) in enumerate(chains):
    through = f", through {', '.join(hops)}" if hops else ""
    print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}{through}")
missing = scan_flops - set(on_chains)
twice = len(on_chains) - len(set(on_chains))
if missing or twice:
    print(f"FAIL  {len(missing)} of {len(scan_flops)} scan flops of {arguments.module} are on no chain, {twice} on two")
    failed = True
else:
    print(f"pass  all {len(scan_flops)} scan flops of {arguments.module} are on exactly one chain")

if arguments.plusargs:
    with open(arguments.plusargs, "w") as stream:
        stream.write(f"+chains={arguments.chains}\n")
        for chain, (flops, inverted, _) in enumerate(chains):
            stream.write(f"+length{chain}={len(flops)}\n+invert{chain}={inverted}\n")
sys.exit(1 if failed else 0)
