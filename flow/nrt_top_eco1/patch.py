#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

We compare the base netlist (written from the routed database) with the netlist synthesized from the
patched RTL, register by register. Both are simulated on the same random values of their common
sources (ports, register states, memory and shard outputs). An endpoint (register input, clock gate
enable, macro input or output port) whose signature differs, or that exists only in the new netlist,
is changed. Its fan-in cone is copied from the new netlist until each net reaches a net of the base
with the same signature, or the complement of one, where an inverter is added. The copied cells, the
new registers and the pins to reconnect are written as Tcl lists for the ECO script, with the base
cells left without a load, which the script removes.

Random signatures only propose: every cut point, and every endpoint taken as unchanged, is proved
equal by an SMT solver over both netlists before it is used, since a rare address decoder looks
constant on random values. A proof that the solver cannot finish counts as a difference.
"""

import argparse
import gzip
import json
import re
import subprocess
import sys
import tempfile
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 256
# The share of ones differs from word to word, so that a decoder of a 16-bit address to one value is
# also hit: with a share of 1/8, an address with two bits set comes up about once in 400 patterns.
ONE_SHARES = [0.5, 0.5, 1 / 8, 7 / 8, 1 / 16, 15 / 16, 1 / 32, 31 / 32, 1 / 4, 3 / 4]
HELD_LOW = {"scan_en", "scan_mode"}
# base nets of one signature that are tried as a cut point, the plainest first
CANDIDATES = 30
SCAN_OUTPUTS = re.compile(r"^scan_out")


def read_liberty(paths):
    """{cell: {"outputs": {pin: function}, "inputs": [pins]}} of the combinational and special cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = pin = None
            pin_depth = cell_depth = 0
            direction = function = None
            for line in stream:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": []})
                    cell_depth = depth + 1
                match_pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match_pin and cell is not None and pin is None:
                    pin = match_pin.group(1)
                    pin_depth = depth + 1
                    direction = function = None
                if pin is not None and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                    if match:
                        function = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    if direction == "output":
                        cell["outputs"][pin] = function
                    elif direction == "input":
                        cell["inputs"].append(pin)
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def python_function(text):
    """A Liberty function as a Python expression over numpy words"""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, text, "eval")


def read_netlist(verilog, libraries, work):
    """The top module of a flat netlist, through the open synthesis tool's JSON writer"""
    out = Path(work) / (Path(verilog).stem + ".json")
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in libraries)
    script = f"{reads}; read_verilog {verilog}; hierarchy -top nrt_top; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL reading {verilog}: {result.stderr[-2000:]}")
    return json.loads(out.read_text())["modules"]["nrt_top"]


class Netlist:
    """Cells, nets, drivers and loads of one flat netlist, and its simulation"""

    def __init__(self, module, library):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.bit_name or not net["hide_name"]):
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.driver[bit] = ("port", port if len(info["bits"]) == 1 else f"{port}[{index}]")
                else:
                    self.loads[bit].append(("port", port if len(info["bits"]) == 1 else f"{port}[{index}]"))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))

    def kind(self, cell_name):
        master = self.cells[cell_name]["type"]
        if master.startswith(("DFFHQN", "SDFH")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        outputs = self.library.get(master, {}).get("outputs")
        if outputs and all(function for function in outputs.values()):
            return "logic"
        return "macro"

    def pin_bit(self, cell_name, pin_name):
        match = re.match(r"^(.*)\[(\d+)\]$", pin_name)
        connections = self.cells[cell_name]["connections"]
        if pin_name in connections:
            return connections[pin_name][0]
        return connections[match.group(1)][int(match.group(2))]

    def source_key(self, bit):
        """The common source that a net is, or None for a net of logic"""
        driver = self.driver.get(bit)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return ("port", pin)
        kind = self.kind(cell)
        if kind == "flop":
            return ("state", cell)
        if kind in ("gate", "macro"):
            return ("source", cell, pin)
        return None

    def simulate(self, values):
        """Signatures of every net, given those of the sources"""
        signature = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        zeros = np.zeros(WORDS, dtype=np.uint64)
        signature["0"] = zeros
        signature["1"] = ones
        signature["x"] = zeros
        signature["z"] = zeros
        for bit, driver in self.driver.items():
            key = self.source_key(bit)
            if key is None:
                continue
            if key[0] == "state":
                # Every flop of both netlists has only QN.
                signature[bit] = ~values(key)
            elif key[0] == "port" and key[1] in HELD_LOW:
                signature[bit] = zeros
            else:
                signature[bit] = values(key)
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind in ("one", "zero"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        signature[bits[0]] = ones if kind == "one" else zeros
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, cell in self.cells.items():
            if self.kind(name) != "logic":
                continue
            inputs = [bit for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for bit in bits]
            missing = {bit for bit in inputs if bit not in signature}
            pending[name] = len(missing)
            for bit in missing:
                waiting[bit].append(name)
            if not missing:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell = self.cells[name]
            scope = {pin: signature[bits[0]] for pin, bits in cell["connections"].items()
                     if cell["port_directions"][pin] == "input"}
            for pin, function in self.library[cell["type"]]["outputs"].items():
                bits = cell["connections"].get(pin)
                if not bits:
                    continue
                value = eval(python_function(function), {}, scope)
                if isinstance(value, int):
                    value = ones if value else zeros
                signature[bits[0]] = value.astype(np.uint64)
                for waiter in waiting.pop(bits[0], []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
        unresolved = [name for name, count in pending.items() if count > 0]
        if unresolved:
            sys.exit(f"FAIL {len(unresolved)} cells could not be evaluated, such as {unresolved[:3]}")
        return signature

    def endpoints(self):
        """{key: bit} of every register input, clock gate enable, macro input and output port"""
        found = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if kind == "flop" and pin == "D":
                        found[("flop", name, "D")] = bit
                    elif kind == "gate" and pin == "ENA":
                        found[("gate", name, "ENA")] = bit
                    elif kind == "macro" and not (pin.startswith("scan") or pin == "clk_core"):
                        found[("macro", name, pin_name)] = bit
        for port, info in self.ports.items():
            if info["direction"] == "output" and not SCAN_OUTPUTS.match(port):
                for index, bit in enumerate(info["bits"]):
                    found[("port", port if len(info["bits"]) == 1 else f"{port}[{index}]")] = bit
        return found


def smt_function(text, pins):
    """A Liberty function as an SMT-LIB term over the pins' terms"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^|&01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def any_of():
        terms = [all_of()]
        while peek() in ("+", "|"):
            take()
            terms.append(all_of())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def all_of():
        terms = [either()]
        while peek() in ("*", "&"):
            take()
            terms.append(either())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def either():
        terms = [single()]
        while peek() == "^":
            take()
            terms.append(single())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def single():
        token = take()
        if token == "!":
            return f"(not {single()})"
        if token == "(":
            term = any_of()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    term = any_of()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return term


class Prover:
    """Equality of two nets, each given as (tag, netlist, bit), proved by the SMT solver over both
    netlists, with the common sources shared"""

    def __init__(self, netlists):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.sources = {}
        self.proofs = 0
        lines = ["(set-option :timeout 30000)"]
        for tag, netlist in netlists:
            lines += self.definitions(tag, netlist)
        self.process.stdin.write("\n".join(lines) + "\n")

    def term(self, tag, netlist, bit):
        if bit in ("0", "x", "z"):
            return "false"
        if bit == "1":
            return "true"
        return f"{tag}{bit}"

    def definitions(self, tag, netlist):
        lines = []
        defined = set()
        for bit in netlist.driver:
            key = netlist.source_key(bit)
            if key is None:
                continue
            if key[0] == "port" and key[1] in HELD_LOW:
                lines.append(f"(define-fun {tag}{bit} () Bool false)")
            else:
                if key not in self.sources:
                    self.sources[key] = f"source{len(self.sources)}"
                    lines.append(f"(declare-const {self.sources[key]} Bool)")
                name = self.sources[key]
                value = f"(not {name})" if key[0] == "state" else name
                lines.append(f"(define-fun {tag}{bit} () Bool {value})")
            defined.add(bit)
        for name, cell in netlist.cells.items():
            kind = netlist.kind(name)
            if kind in ("one", "zero"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        value = "true" if kind == "one" else "false"
                        lines.append(f"(define-fun {tag}{bits[0]} () Bool {value})")
                        defined.add(bits[0])
        for name in netlist.order:
            cell = netlist.cells[name]
            pins = {pin: self.term(tag, netlist, bits[0]) for pin, bits in cell["connections"].items()
                    if cell["port_directions"][pin] == "input"}
            for pin, function in netlist.library[cell["type"]]["outputs"].items():
                bits = cell["connections"].get(pin)
                if bits:
                    lines.append(f"(define-fun {tag}{bits[0]} () Bool {smt_function(function, pins)})")
                    defined.add(bits[0])
        # nets that nothing drives are free
        for bits in netlist.loads:
            if isinstance(bits, int) and bits not in defined:
                lines.append(f"(declare-const {tag}{bits} Bool)")
                defined.add(bits)
        return lines

    def equal(self, first, second, complement=False):
        left = self.term(*first)
        right = self.term(*second)
        if complement:
            right = f"(not {right})"
        self.process.stdin.write(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)\n")
        answer = self.process.stdout.readline().strip()
        self.proofs += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"FAIL the solver answered {answer!r}")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def source_values(key, cache={}):
    """Random words of one common source, the same in both netlists"""
    if key not in cache:
        generator = np.random.default_rng(zlib.crc32(repr(key).encode()))
        words = []
        for word in range(WORDS):
            share = ONE_SHARES[word % len(ONE_SHARES)]
            bits = generator.random(64) < share
            words.append(int("".join("1" if bit else "0" for bit in bits), 2))
        cache[key] = np.array(words, dtype=np.uint64)
    return cache[key]


def net_name(prefix, name):
    """A plain net name for a new register's output"""
    return f"new:{prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}_qn"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of cells and macros")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--spares", help="pattern of spare cells in the base, which the new netlist lacks")
    parser.add_argument("--tcl", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.libs)
    with tempfile.TemporaryDirectory() as work:
        base = Netlist(read_netlist(args.base, args.libs, work), library)
        new = Netlist(read_netlist(args.new, args.libs, work), library)
    base_signature = base.simulate(source_values)
    new_signature = new.simulate(source_values)

    # base nets by signature, the plainest driver first: a register or logic before a buffer, then the
    # fewest loads
    zero_key = np.zeros(WORDS, dtype=np.uint64).tobytes()
    one_key = (~np.zeros(WORDS, dtype=np.uint64)).tobytes()
    by_signature = defaultdict(list)
    for bit, value in base_signature.items():
        if not isinstance(bit, int) or bit not in base.driver:
            continue
        key = value.tobytes()
        cell, _ = base.driver[bit]
        buffered = cell != "port" and base.cells[cell]["type"].startswith(("BUF", "INV"))
        by_signature[key].append((buffered, len(base.loads[bit]), str(base.driver[bit]), bit))
    for candidates in by_signature.values():
        candidates.sort()

    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()

    # Nets of the new netlist that read a register of its own are new logic, whatever their signature:
    # random values rarely show a new register that only a rare address reads.
    added_flops = {name for name in new.cells if new.kind(name) == "flop" and name not in base.cells}
    reads_added = {}

    def reads_added_flop(bit):
        if not isinstance(bit, int):
            return False
        if bit in reads_added:
            return reads_added[bit]
        reads_added[bit] = False
        source = new.source_key(bit)
        driver = new.driver.get(bit)
        if source is not None:
            found = source[0] == "state" and source[1] in added_flops
        elif driver is None or driver[0] == "port" or new.kind(driver[0]) != "logic":
            found = False
        else:
            cell = new.cells[driver[0]]
            found = any(reads_added_flop(b) for p, bits in cell["connections"].items()
                        if cell["port_directions"][p] == "input" for b in bits)
        reads_added[bit] = found
        return found

    prover = Prover([("n", new), ("b", base)])
    changed = []
    for key, bit in sorted(new_endpoints.items(), key=str):
        if key not in base_endpoints:
            changed.append((key, bit, "new"))
        elif reads_added_flop(bit) or new_signature[bit].tobytes() != base_signature[base_endpoints[key]].tobytes():
            changed.append((key, bit, "changed"))
        elif not prover.equal(("n", new, bit), ("b", base, base_endpoints[key])):
            changed.append((key, bit, "changed"))
    endpoint_proofs = prover.proofs
    lost = [key for key in base_endpoints if key not in new_endpoints and key[0] != "port"
            and not (args.spares and re.match(args.spares, key[1]))]
    if lost:
        sys.exit(f"FAIL endpoints of the base are gone from the new netlist: {lost[:5]}")

    # the cones, cut where the base has the net
    def base_reference(bit):
        cell, pin = base.driver[bit]
        return f"port:{pin}" if cell == "port" else f"{cell}/{pin}"

    net_of = {}
    new_cells = {}
    new_flops = {}
    inverters = {}
    ties = {}

    def resolve(bit):
        if bit in net_of:
            return net_of[bit]
        tied = isinstance(bit, int) and bit in new.driver and new.driver[bit][0] != "port" \
            and new.kind(new.driver[bit][0]) in ("one", "zero")
        if bit in ("0", "1", "x", "z") or tied:
            level = "1" if bit == "1" or (tied and new.kind(new.driver[bit][0]) == "one") else "0"
            if level not in ties:
                name = f"{args.prefix}tie_{'high' if level == '1' else 'low'}"
                master = "TIEHIx1_ASAP7_75t_L" if level == "1" else "TIELOx1_ASAP7_75t_L"
                ties[level] = f"new:{name}_net"
                new_cells[name] = (master, {"H" if level == "1" else "L": ties[level]})
            net_of[bit] = ties[level]
            return net_of[bit]
        source = new.source_key(bit)
        if source is not None and source[0] == "state" and source[1] in new_flops:
            net_of[bit] = net_name(args.prefix, source[1])
            return net_of[bit]
        def proved_match(signature, complement):
            for candidate in by_signature.get(signature, [])[:CANDIDATES]:
                if prover.equal(("n", new, bit), ("b", base, candidate[3]), complement):
                    return candidate[3]
            return None

        match = complement_match = None
        if not reads_added_flop(bit):
            match = proved_match(new_signature[bit].tobytes(), False)
            if match is None:
                complement_match = proved_match((~new_signature[bit]).tobytes(), True)
        if match is not None:
            net_of[bit] = "old:" + base_reference(match)
            return net_of[bit]
        if complement_match is not None:
            source_net = "old:" + base_reference(complement_match)
            if source_net not in inverters:
                name = f"{args.prefix}inv{len(inverters)}"
                inverters[source_net] = f"new:{name}_net"
                new_cells[name] = ("INVx1_ASAP7_75t_L", {"A": source_net, "Y": inverters[source_net]})
            net_of[bit] = inverters[source_net]
            return net_of[bit]
        if source is not None:
            sys.exit(f"FAIL {new.bit_name.get(bit, bit)} is a source of the new netlist only: {source}")
        cell_name, _ = new.driver[bit]
        cell = new.cells[cell_name]
        name = args.prefix + re.sub(r"[^A-Za-z0-9]", "", cell_name)
        pins = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pins[pin] = f"new:{name}_{pin}"
                net_of[bits[0]] = pins[pin]
        new_cells[name] = (cell["type"], pins)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pins[pin] = resolve(bits[0])
        return net_of[bit]

    reconnect = []
    for key, bit, how in changed:
        if key[0] == "flop" and how == "new":
            cell = new.cells[key[1]]
            new_flops[key[1]] = cell["type"]
    for key, bit, how in changed:
        if key[0] == "flop" and how == "new":
            continue
        if key[0] not in ("flop", "gate", "macro"):
            sys.exit(f"FAIL the change reaches {key}, which the script does not patch")
    flop_inputs = {}
    for key, bit, how in changed:
        net = resolve(bit)
        if how == "new":
            flop_inputs[key[1]] = net
        else:
            reconnect.append((key[1], key[2], net))

    # base cells left without a load once the changed pins are moved
    load_count = {bit: len(loads) for bit, loads in base.loads.items()}
    removed = []
    queue = [base_endpoints[(key[0], key[1], key[2])] for key, _, how in changed if how == "changed"]
    used = {net[4:] for net in list(net_of.values()) + [n for _, _, n in reconnect] if net.startswith("old:")}
    while queue:
        bit = queue.pop()
        load_count[bit] -= 1
        driver = base.driver.get(bit)
        if load_count[bit] > 0 or driver is None or driver[0] == "port":
            continue
        if base_reference(bit) in used or base.kind(driver[0]) != "logic":
            continue
        cell = base.cells[driver[0]]
        if driver[0] in removed:
            continue
        other_outputs = [b for p, bits in cell["connections"].items()
                         if cell["port_directions"][p] == "output" for b in bits if b != bit]
        if any(load_count.get(b, 0) > 0 for b in other_outputs):
            continue
        removed.append(driver[0])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                queue.extend(b for b in bits if isinstance(b, int))

    # Tcl lists for the ECO script
    def tcl_list(items):
        return "{" + " ".join(items) + "}"

    lines = [f"# Functional patch written by flow/nrt_top_eco1/patch.py from {args.base} and {args.new}"]
    lines.append("set patch_cells {")
    for name, (master, pins) in sorted(new_cells.items()):
        pairs = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{name} {master} {{{pairs}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for name, master in sorted(new_flops.items()):
        lines.append(f"  {{{{{name}}} {master} {flop_inputs[name]} {net_name(args.prefix, name)}}}")
    lines.append("}")
    lines.append("set patch_reconnect {")
    for inst, pin, net in sorted(reconnect):
        lines.append(f"  {{{{{inst}}} {pin} {net}}}")
    lines.append("}")
    lines.append("set patch_remove {")
    for inst in sorted(removed):
        lines.append(f"  {{{inst}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    prover.close()
    report = [
        f"endpoints compared: {len(new_endpoints)} new netlist, {len(base_endpoints)} base",
        f"proofs: {endpoint_proofs} of unchanged endpoints, {prover.proofs - endpoint_proofs} of cut points",
        f"changed endpoints: {sum(1 for c in changed if c[2] == 'changed')}",
        f"new registers: {len(new_flops)}",
        f"new logic cells: {len(new_cells)} ({', '.join(f'{m} {n}' for m, n in sorted(masters.items()))})",
        f"base cells left without a load: {len(removed)}",
        "changed endpoints:",
    ]
    report += [f"  {how:8s} {' '.join(key[1:])}" for key, _, how in changed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
