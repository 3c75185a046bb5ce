#!/usr/bin/env python3
"""Functional patch of a routed netlist in the kinds of its spare cells.

The changed endpoints are found as for release 1.1 (flow/nrt_top_eco1/patch.py): both netlists are
simulated on the same random values, and every endpoint taken as unchanged is proved equal by an SMT
solver. The patch is then kept as small as the spares require:

- An endpoint that the base already drives keeps its old net, and only the difference is added. The
  difference is sought as a product of at most four base nets or new registers (either polarity),
  proved exactly, and joined to the old net by OR, by AND with its complement, or by XOR.
- A new register's input is the cone of the new netlist, cut at base nets proved equal.

Both are synthesized onto the spare kinds alone, and written as Tcl lists for the ECO script, which
places each gate on a free spare.
"""

import argparse
import importlib.util
import json
import re
import select
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

RELEASE_1_1 = Path(__file__).resolve().parent.parent / "nrt_top_eco1" / "patch.py"
spec = importlib.util.spec_from_file_location("release_1_1_patch", RELEASE_1_1)
base_patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base_patch)

MAX_LITERALS = 4
RANDOM_WORDS = base_patch.WORDS

# spare kinds that take logic; the BUFx4 spares are kept for wire and hold
LOGIC_KINDS = ["INVx2", "NAND2x1", "NOR2x1", "AO22x1", "OAI21x1", "XOR2x1"]


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def verilog_function(text, pins):
    """A Liberty function as a Verilog expression over the pins' expressions"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^|&01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(f"({pins[token]})")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of cells and macros")
    parser.add_argument("--flavor", default="_ASAP7_75t_L", help="suffix of the spare cells' names")
    parser.add_argument("--mapper", required=True, help="command that maps a module onto given cells")
    parser.add_argument("--map-libs", nargs="+", required=True, help="Liberty of the spare cells' flavor")
    parser.add_argument("--groups-first", type=int, default=2, help="spare groups beside the register block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--detour-um", type=float, default=10.0,
                        help="how much farther from the spares than its endpoint a driver may lie and stay")
    parser.add_argument("--prefix", default="eco2", help="prefix of the patch's new nets, one for each ECO")
    parser.add_argument("--taken-from", nargs="*", default=[],
                        help="logs of earlier ECOs, whose lines 'register NAME on spare CELL' say which spare "
                             "holds a register that the new netlist names NAME")
    parser.add_argument("--proof-seconds", type=float,
                        help="wall-clock limit of each proof of an unchanged endpoint; one that runs out is left "
                             "to the equivalence check of the final netlist and listed in the report")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    library = base_patch.read_liberty(args.libs)
    with tempfile.TemporaryDirectory() as scratch:
        base = base_patch.Netlist(base_patch.read_netlist(args.base, args.libs, scratch), library)
        new_module = base_patch.read_netlist(args.new, args.libs, scratch)
    # A register that an earlier ECO made on a spare keeps the spare's name in the base.
    for log in args.taken_from:
        for name, spare in re.findall(r"register (\S+) on spare (\S+)", Path(log).read_text()):
            if name not in new_module["cells"]:
                sys.exit(f"FAIL {log} names {name}, which the new netlist does not have")
            new_module["cells"][spare] = new_module["cells"].pop(name)
    new = base_patch.Netlist(new_module, library)
    base_signature = base.simulate(base_patch.source_values)
    new_signature = new.simulate(base_patch.source_values)
    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()
    prover = base_patch.Prover([("n", new), ("b", base)])
    samples = []

    added_flops = {name for name in new.cells if new.kind(name) == "flop" and name not in base.cells}

    def reads_added_flop(bit, memo={}):
        if not isinstance(bit, int):
            return False
        if bit in memo:
            return memo[bit]
        memo[bit] = False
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
        memo[bit] = found
        return found

    # The solver can run on past its own time-out, on parity trees that two syntheses built differently, so
    # with --proof-seconds a proof that runs out restarts the solver and leaves the endpoint undecided.
    undecided = []

    def endpoint_equal(first, second):
        if args.proof_seconds is None:
            return prover.equal(first, second)
        left = prover.term(*first)
        right = prover.term(*second)
        prover.process.stdin.write(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)\n")
        ready, _, _ = select.select([prover.process.stdout], [], [], args.proof_seconds)
        if not ready:
            proofs = prover.proofs + 1
            prover.process.kill()
            prover.process.wait()
            prover.__init__([("n", new), ("b", base)])
            prover.proofs = proofs
            return None
        answer = prover.process.stdout.readline().strip()
        prover.proofs += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"FAIL the solver answered {answer!r}")
        return answer == "unsat" if answer != "unknown" else None

    # changed endpoints, every unchanged one proved
    changed = []
    for key, bit in sorted(new_endpoints.items(), key=str):
        if key not in base_endpoints:
            changed.append((key, bit, "new"))
        elif reads_added_flop(bit) or new_signature[bit].tobytes() != base_signature[base_endpoints[key]].tobytes():
            changed.append((key, bit, "changed"))
        else:
            equal = endpoint_equal(("n", new, bit), ("b", base, base_endpoints[key]))
            if equal is None:
                undecided.append(key)
                print(f"note: {' '.join(key[1:])}: equal in simulation, proof not ended in {args.proof_seconds} s",
                      file=sys.stderr)
            elif not equal:
                changed.append((key, bit, "changed"))
    endpoint_proofs = prover.proofs
    spare_cells = {name for members in spare_groups(base).values() for name in members}
    lost = [key for key in base_endpoints if key not in new_endpoints and key[0] != "port"
            and key[1] not in spare_cells]
    if lost:
        sys.exit(f"FAIL endpoints of the base are gone from the new netlist: {lost[:5]}")
    for key, _, how in changed:
        if key[0] != "flop":
            sys.exit(f"FAIL the change reaches {key}, which the patch does not cover")
        if how == "new" and key[1] not in added_flops:
            sys.exit(f"FAIL {key} is new but its register is not")

    # Candidate literals: every driven base net and every new register's output, by signature. Of nets
    # with one function, the one whose driver lies nearest the spares beside the register block is taken,
    # so that the patch's wires stay short.
    places = read_places(args.def_file)
    spare_place = spare_centre(base, places, args.groups_first)
    depth = logic_depth(base)
    def base_reference(bit):
        cell, pin = base.driver[bit]
        return f"port:{pin}" if cell == "port" else f"{cell}/{pin}"

    candidates = []
    for bit, value in base_signature.items():
        if not isinstance(bit, int) or bit not in base.driver:
            continue
        cell, _ = base.driver[bit]
        if cell != "port" and (base.kind(cell) in ("one", "zero") or cell in spare_cells):
            continue
        reach = gap(places[cell], spare_place) if cell in places else float("inf")
        candidates.append((("old", base_reference(bit)), ("b", base, bit), value, reach, len(base.loads[bit]),
                           depth.get(bit, 0)))
    new_flop_output = {}
    for name in sorted(added_flops):
        qn_bit = new.cells[name]["connections"]["QN"][0]
        new_flop_output[name] = qn_bit
        candidates.append((("flop", name), ("n", new, qn_bit), new_signature[qn_bit], 0.0, 0, 0))
    matrix = np.stack([c[2] for c in candidates])

    def literal_term(index, positive):
        tag, netlist, bit = candidates[index][1]
        term = prover.term(tag, netlist, bit)
        return term if positive else f"(not {term})"

    def proved(assertion):
        prover.process.stdin.write(f"(push)(assert {assertion})(check-sat)(pop)\n")
        answer = prover.process.stdout.readline().strip()
        prover.proofs += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"FAIL the solver answered {answer!r}")
        return answer == "unsat"

    def product_search(target, excluded, depth_limit):
        """At most MAX_LITERALS literals, none deeper than depth_limit gates behind a register, whose
        product has the target's signature"""
        current = np.full_like(target, np.uint64(0xFFFFFFFFFFFFFFFF))
        chosen = []
        for _ in range(MAX_LITERALS):
            if (current == target).all():
                break
            best = None
            for positive in (True, False):
                values = matrix if positive else ~matrix
                covers = ((values & target) == target).all(axis=1)
                for index in np.nonzero(covers)[0]:
                    if (index, positive) in excluded or any(index == c[0] for c in chosen):
                        continue
                    if candidates[index][5] > depth_limit:
                        continue
                    remaining = popcount(current & values[index])
                    rank = (remaining, candidates[index][3], candidates[index][4])
                    if best is None or rank < best[0]:
                        best = (rank, index, positive)
            if best is None:
                return None
            chosen.append((best[1], best[2]))
            current = current & (matrix[best[1]] if best[2] else ~matrix[best[1]])
        return chosen if (current == target).all() else None

    # A change that only a rare address shows is seldom hit by random values. The solver then gives
    # states in which the endpoint changes, and each such set of 64 states is simulated as one more word.
    rare = [(key, bit) for key, bit, how in changed
            if how == "changed" and not (new_signature[bit] ^ base_signature[base_endpoints[key]]).any()]
    for key, bit in rare:
        difference = f"(not (= {prover.term('n', new, bit)} {prover.term('b', base, base_endpoints[key])}))"
        samples += sample_states(prover, difference, 64)
    for name in sorted(added_flops):
        d_bit = new.cells[name]["connections"]["D"][0]
        for cone_bit in cone_bits(new, d_bit):
            value = new_signature[cone_bit]
            if not value.any() or not (~value).any():
                term = prover.term("n", new, cone_bit)
                samples += sample_states(prover, term if not value.any() else f"(not {term})", 8, required=False)
    if samples:
        base_signature, new_signature = resimulate(base, new, prover, samples)
        matrix = np.stack([base_signature[c[1][2]] if c[1][0] == "b" else new_signature[c[1][2]]
                           for c in candidates])
        candidates = [(c[0], c[1], matrix[i], *c[3:]) for i, c in enumerate(candidates)]

    # Differences of the changed endpoints. A product that the solver refutes gives it states that
    # tell the product from the change, which join the simulated ones before the next search.
    patches = []
    for key, bit, how in changed:
        if how != "changed":
            continue
        old_bit = base_endpoints[key]
        new_term = prover.term("n", new, bit)
        old_term = prover.term("b", base, old_bit)
        for attempt in range(8):
            target = new_signature[bit] ^ base_signature[old_bit]
            if not target.any():
                sys.exit(f"FAIL {key}: no simulated state shows the change")
            # the shallowest product first, so that the change adds little to the endpoint's path
            for limit in sorted({c[5] for c in candidates}):
                chosen = product_search(target, set(), limit)
                if chosen is not None:
                    break
            if chosen is None:
                sys.exit(f"FAIL {key}: no product of {MAX_LITERALS} nets gives the change")
            product = "(and " + " ".join(literal_term(i, p) for i, p in chosen) + ")"
            miss = f"(not (= {new_term} (xor {old_term} {product})))"
            if proved(miss):
                break
            print(f"note: {key[1]}: product {[(candidates[i][0][1], p) for i, p in chosen]} refuted",
                  file=sys.stderr)
            samples += sample_states(prover, miss, 16)
            base_signature, new_signature = resimulate(base, new, prover, samples)
            matrix = np.stack([base_signature[c[1][2]] if c[1][0] == "b" else new_signature[c[1][2]]
                               for c in candidates])
            candidates[:] = [(c[0], c[1], matrix[i], *c[3:]) for i, c in enumerate(candidates)]
        else:
            sys.exit(f"FAIL {key}: no product of nets was proved to give the change")
        if proved(f"(and {product} {old_term})"):
            join = "or"
        elif proved(f"(and {product} (not {old_term}))"):
            join = "and_not"
        else:
            join = "xor"
        patches.append((key, old_bit, chosen, join))

    # new registers' inputs: the new netlist's cone, cut where the base has the net
    by_signature = {}
    for index, candidate in enumerate(candidates):
        by_signature.setdefault(candidate[2].tobytes(), []).append(index)
    for indices in by_signature.values():
        indices.sort(key=lambda i: (candidates[i][3], candidates[i][4]))
    expressions = {}
    support = {}

    def support_name(index, positive=True):
        kind, reference = candidates[index][0]
        name = "s_" + re.sub(r"[^A-Za-z0-9]", "_", reference if kind == "old" else "flop_" + reference)
        support[name] = index
        return name if positive else f"~{name}"

    def expression(bit):
        if bit in expressions:
            return expressions[bit]
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        driver = new.driver.get(bit)
        if driver and driver[0] != "port" and new.kind(driver[0]) in ("one", "zero"):
            return "1'b1" if new.kind(driver[0]) == "one" else "1'b0"
        source = new.source_key(bit)
        if source is not None and source[0] == "state" and source[1] in added_flops:
            return support_name(len(candidates) - len(added_flops) + sorted(added_flops).index(source[1]))
        if not reads_added_flop(bit):
            for complement in (False, True):
                signature = (~new_signature[bit] if complement else new_signature[bit]).tobytes()
                for index in by_signature.get(signature, [])[:base_patch.CANDIDATES]:
                    if candidates[index][0][0] != "old":
                        continue
                    if prover.equal(("n", new, bit), candidates[index][1], complement):
                        expressions[bit] = support_name(index, not complement)
                        return expressions[bit]
        if source is not None:
            sys.exit(f"FAIL {new.bit_name.get(bit, bit)} is a source of the new netlist only")
        cell = new.cells[driver[0]]
        pins = {pin: expression(bits[0]) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}
        function = library[cell["type"]]["outputs"][driver[1]]
        expressions[bit] = verilog_function(function, pins)
        return expressions[bit]

    outputs = []
    for key, bit, how in changed:
        if how == "new":
            outputs.append((f"d_{re.sub(r'[^A-Za-z0-9]', '_', key[1])}", key, expression(bit)))
    # The gate that drives a changed endpoint is made again on the spares where it lies farther from
    # them than the endpoint does, so that the old net's detour through that gate leaves the path.
    base_index = {c[1][2]: i for i, c in enumerate(candidates) if c[1][0] == "b"}
    opened = []
    for key, old_bit, chosen, join in patches:
        old = support_name(base_index[old_bit])
        driver, pin = base.driver[old_bit]
        single_load = [load for load, _ in base.loads[old_bit]] == [key[1]]
        if driver != "port" and base.kind(driver) == "logic" and single_load and driver in places:
            beyond = gap(places[driver], spare_place) - gap(places[key[1]], spare_place)
            if beyond > args.detour_um:
                cell = base.cells[driver]
                pins = {p: support_name(base_index[bits[0]]) for p, bits in cell["connections"].items()
                        if cell["port_directions"][p] == "input"}
                old = "(" + verilog_function(library[cell["type"]]["outputs"][pin], pins) + ")"
                opened.append(f"{driver} before {key[1]}: {beyond:.1f} um beyond the endpoint")
        product = " & ".join(support_name(i, p) for i, p in chosen)
        text = {"or": f"{old} | ({product})", "and_not": f"{old} & ~({product})", "xor": f"{old} ^ ({product})"}[join]
        outputs.append((f"d_{re.sub(r'[^A-Za-z0-9]', '_', key[1])}", key, text))

    # A literal takes the nearest net to the spares of its function, which the base may drive from
    # several buffers.
    for name in sorted(support):
        index = support[name]
        if candidates[index][0][0] != "old":
            continue
        for other in by_signature.get(candidates[index][2].tobytes(), [])[:base_patch.CANDIDATES]:
            if candidates[other][3] >= candidates[index][3]:
                break
            if candidates[other][0][0] == "old" and proved(
                    f"(not (= {literal_term(index, True)} {literal_term(other, True)}))"):
                nearer = support_name(other)
                outputs = [(o, k, re.sub(re.escape(name) + r"(?![A-Za-z0-9_])", nearer, t)) for o, k, t in outputs]
                break
    support = {n: i for n, i in support.items() if any(re.search(re.escape(n) + r"(?![A-Za-z0-9_])", t)
                                                       for _, _, t in outputs)}

    # A literal whose complement the base already drives, not much farther from the spares, takes that
    # net instead of an inverter.
    for name in sorted(support):
        index = support[name]
        if candidates[index][0][0] != "old":
            continue
        signature = (~candidates[index][2]).tobytes()
        for other in by_signature.get(signature, [])[:base_patch.CANDIDATES]:
            if candidates[other][3] > candidates[index][3] + args.detour_um:
                break
            if candidates[other][0][0] == "old" and proved(
                    f"(= {literal_term(index, True)} {literal_term(other, True)})"):
                complement = support_name(other)
                for depth in range(4):
                    literal = "~" + "(" * depth + name + ")" * depth
                    outputs = [(o, k, re.sub(re.escape(literal) + r"(?![A-Za-z0-9_])", complement, t))
                               for o, k, t in outputs]
                break
    prover.close()
    used = {n for _, _, t in outputs for n in re.findall(r"s_[A-Za-z0-9_]+", t)}
    support = {n: i for n, i in support.items() if n in used}

    # Mapping onto the spare kinds, by synthesis with every other cell barred. An output that is one of the
    # patch's inputs needs no gate: its pin joins that net.
    wires = {name: text for name, _, text in outputs if text in support}
    gated = [output for output in outputs if output[0] not in wires]
    module = ["module patch (" + ", ".join(sorted(support) + [o[0] for o in gated]) + ");"]
    module += [f"  input {name};" for name in sorted(support)]
    module += [f"  output {name};" for name, _, _ in gated]
    module += [f"  assign {name} = {text};" for name, _, text in gated]
    module.append("endmodule")
    (work / "patch.v").write_text("\n".join(module) + "\n")
    allowed = [kind + args.flavor for kind in LOGIC_KINDS]
    mapped_verilog = work / "patch_mapped.v"
    command = args.mapper.split() + ["--top", "patch", "--out", str(mapped_verilog), "--log", str(work / "map.log"),
                                     "--cells", " ".join(allowed + [f"BUFx4{args.flavor}"]),
                                     "--libs", " ".join(args.map_libs), str(work / "patch.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL mapping the patch: {result.stdout[-1000:]} {result.stderr[-1000:]}")
    with tempfile.TemporaryDirectory() as scratch:
        mapped = Path(scratch) / "patch.json"
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in args.map_libs)
        script = f"{reads}; read_verilog {mapped_verilog}; hierarchy -top patch; write_json {mapped}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL reading the mapped patch: {result.stderr[-2000:]}")
        netlist = json.loads(mapped.read_text())["modules"]["patch"]
    capacity = spare_capacity(base, args.flavor, args.groups_first)
    need = {}
    for cell in netlist["cells"].values():
        need[cell["type"]] = need.get(cell["type"], 0) + 1
    misfit = any(count > capacity.get(kind, 0) for kind, count in need.items())

    # Tcl lists for the ECO script
    net_reference = {}
    for name, info in netlist["ports"].items():
        bit = info["bits"][0]
        if info["direction"] == "input":
            kind, reference = candidates[support[name]][0]
            net_reference[bit] = f"old:{reference}" if kind == "old" else f"flop:{reference}"
    for name, info in netlist["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and bit not in net_reference:
                net_reference[bit] = f"new:{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}" \
                    if not info["hide_name"] else f"new:{args.prefix}_n{bit}"
    gates = []
    kinds = {}
    for index, (name, cell) in enumerate(sorted(netlist["cells"].items())):
        kind = cell["type"]
        if kind not in allowed:
            sys.exit(f"FAIL the mapping used {kind}, which is no spare kind that takes logic")
        pins = []
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if bit in ("0", "1"):
                sys.exit(f"FAIL gate {name} has a constant on {pin}")
            pins.append((pin, net_reference[bit]))
        gates.append((f"g{index}", kind, sorted(pins)))
        kinds[kind] = kinds.get(kind, 0) + 1
    output_net = {}
    for name, text in wires.items():
        kind, reference = candidates[support[text]][0]
        output_net[name] = f"old:{reference}" if kind == "old" else f"flop:{reference}"
    for name, info in netlist["ports"].items():
        if info["direction"] == "output":
            bit = info["bits"][0]
            if bit in ("0", "1"):
                sys.exit(f"FAIL output {name} is a constant")
            output_net[name] = net_reference[bit]
            if net_reference[bit].startswith(("old:", "flop:")):
                sys.exit(f"FAIL output {name} is an input of the patch; no gate drives it")

    lines = [f"# Patch in spare kinds, written by flow/nrt_top_eco2/spare_patch.py from {args.base} and {args.new}",
             "set patch_gates {"]
    for name, kind, pins in gates:
        lines.append(f"  {{{name} {kind} {{{' '.join(f'{p} {n}' for p, n in pins)}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for name, key, _ in outputs:
        if key[1] in added_flops:
            lines.append(f"  {{{{{key[1]}}} {output_net[name]}}}")
    lines.append("}")
    lines.append("set patch_reconnect {")
    for name, key, _ in outputs:
        if key[1] not in added_flops:
            lines.append(f"  {{{{{key[1]}}} {key[2]} {output_net[name]}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"endpoints compared: {len(new_endpoints)} new netlist, {len(base_endpoints)} base",
        f"proofs: {endpoint_proofs} of unchanged endpoints, {prover.proofs - endpoint_proofs} of differences and cuts",
        f"changed endpoints: {sum(1 for c in changed if c[2] == 'changed')}",
    ]
    if args.proof_seconds is not None:
        report.append(f"unchanged endpoints equal in simulation whose proof did not end in {args.proof_seconds:g} s, "
                      f"left to the equivalence check of the final netlist: {len(undecided)}"
                      + "".join(f"\n  {' '.join(key[1:])}" for key in undecided))
    report += [
        f"new registers: {len(added_flops)} ({', '.join(sorted(added_flops))})",
        f"gates in spare kinds: {len(gates)} ({', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))})",
        "gates needed by kind: " + ", ".join(f"{k} {n}" for k, n in sorted(need.items()))
        + ("; they fit" if not misfit else "; they do NOT fit")
        + f" the {args.groups_first} spare groups beside the register block",
        "gates made again on the spares: " + ("; ".join(opened) if opened else "none"),
        "functions:",
    ]
    for name, key, text in outputs:
        report.append(f"  {' '.join(key[1:])} = {text}")
    report.append("support:")
    for name in sorted(support):
        report.append(f"  {name} = {candidates[support[name]][0][1]}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def cone_bits(netlist, bit, limit=400):
    """Nets of the logic cone behind a net, up to its sources"""
    found = []
    queue = [bit]
    seen = set()
    while queue and len(found) < limit:
        current = queue.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        found.append(current)
        if netlist.source_key(current) is not None:
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
            continue
        cell = netlist.cells[driver[0]]
        queue += [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input" for b in bits]
    return found


def sample_states(prover, assertion, count, required=True):
    """Up to count assignments of the common sources under which the assertion holds, each drawn
    with a random half of the sources fixed beforehand where the solver allows it"""
    generator = np.random.default_rng(len(assertion))
    names = sorted(prover.sources.values(), key=lambda n: int(n[6:]))
    states = []
    prover.process.stdin.write(f"(push)(assert {assertion})\n")
    for _ in range(count):
        fixed = [n if generator.random() < 0.5 else f"(not {n})" for n in names if generator.random() < 0.5]
        for share in (fixed, fixed[: len(fixed) // 8], []):
            prover.process.stdin.write(f"(check-sat-assuming ({' '.join(share)}))\n")
            answer = prover.process.stdout.readline().strip()
            if answer == "sat":
                break
        if answer != "sat":
            break
        prover.process.stdin.write(f"(get-value ({' '.join(names)}))\n")
        text = ""
        while text.count("(") == 0 or text.count("(") != text.count(")"):
            text += prover.process.stdout.readline()
        states.append({name: value == "true" for name, value in re.findall(r"\((source\d+) (true|false)\)", text)})
    prover.process.stdin.write("(pop)\n")
    if not states and required:
        sys.exit(f"FAIL the solver found no state for {assertion[:200]}")
    return states


def resimulate(base, new, prover, samples):
    """Signatures of both netlists with the sampled states as extra words after the random ones"""
    extra_words = (len(samples) + 63) // 64
    base_patch.WORDS = RANDOM_WORDS + extra_words
    source_name = prover.sources

    def values(key):
        words = list(base_patch.source_values(key))[:RANDOM_WORDS]
        name = source_name.get(key)
        for word in range(extra_words):
            bits = 0
            for index, state in enumerate(samples[word * 64:(word + 1) * 64]):
                if name is not None and state.get(name, False):
                    bits |= 1 << (63 - index)
            words.append(bits)
        return np.array(words, dtype=np.uint64)

    return base.simulate(values), new.simulate(values)


def logic_depth(netlist):
    """{net: gates between it and the nearest register, port or macro behind it}, buffers counted"""
    depth = {}
    for name in netlist.order:
        cell = netlist.cells[name]
        inputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"]
        level = 1 + max((depth.get(bit, 0) for bit in inputs), default=0)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                depth[bits[0]] = level
    return depth


def read_places(path):
    """{instance: (x, y)} in microns, from the DEF's components"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, flags=re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def gap(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spare_centre(netlist, places, groups):
    """Mean place of the spare groups nearest the register block"""
    registers = [places[name] for name in netlist.cells if name.startswith("u_registers.") and name in places]
    block = (sum(p[0] for p in registers) / len(registers), sum(p[1] for p in registers) / len(registers))
    centres = []
    for members in spare_groups(netlist).values():
        points = [places[name] for name in members if name in places]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres.append((gap(centre, block), centre))
    nearest = [centre for _, centre in sorted(centres)[:groups]]
    return (sum(p[0] for p in nearest) / len(nearest), sum(p[1] for p in nearest) / len(nearest))


def spare_groups(netlist):
    """{tie cell: [spares]}. A spare group is a tie cell with the cells whose every input it drives and
    whose outputs drive nothing."""
    groups = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(name) != "zero":
            continue
        tie_bit = next(bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output")
        members = []
        for load in sorted({load for load, _ in netlist.loads.get(tie_bit, [])}):
            if load == "port":
                continue
            spare = netlist.cells[load]
            inputs = [bits[0] for pin, bits in spare["connections"].items() if spare["port_directions"][pin] == "input"]
            outputs = [bits[0] for pin, bits in spare["connections"].items() if spare["port_directions"][pin] == "output"]
            if all(bit == tie_bit for bit in inputs) and not any(netlist.loads.get(bit) for bit in outputs):
                members.append(load)
        if members:
            groups[name] = members
    return groups


def spare_capacity(netlist, flavor, groups):
    """Spares of each kind in the given number of groups, the smallest group taken for each"""
    compositions = []
    for members in spare_groups(netlist).values():
        composition = {}
        for name in members:
            kind = netlist.cells[name]["type"]
            composition[kind] = composition.get(kind, 0) + 1
        compositions.append(composition)
    if len(compositions) < groups:
        sys.exit(f"FAIL the base has {len(compositions)} spare groups, fewer than {groups}")
    smallest = {kind: min(c.get(kind, 0) for c in compositions) for c in compositions for kind in c}
    return {kind: count * groups for kind, count in smallest.items()}

if __name__ == "__main__":
    main()
