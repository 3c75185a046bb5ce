#!/usr/bin/env python3
"""The spare patch of an ECO applied to a synthesized netlist, as new cells.

The ECO's patch (flow/nrt_top_eco2/spare_patch.py) names the routed top's nets by the cell and pin that
drive them, and synthesis named those cells, so the same patch applies to the netlist that the routed top
was laid out from. Its gates become new cells, its registers new flops on clk_core, and each pin that it
moves joins its new net. The result is the golden netlist of the equivalence check where the mended RTL,
synthesized again, came out too far from the routed top for the check to decide.
"""

import argparse
import re
import sys
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"


def tcl_list(text, name):
    """The entries of 'set NAME { ... }' in the patch, each as its words, a braced word without its braces"""
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"FAIL the patch has no list {name}")
    return [words(line.strip()[1:-1]) for line in match.group(1).splitlines() if line.strip()]


def words(text):
    found = []
    index = 0
    while index < len(text):
        if text[index] == " ":
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            found.append(text[index + 1:end])
            index = end + 1
        else:
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            found.append(text[index:end])
            index = end
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the routed top's RTL")
    parser.add_argument("--patch", required=True, help="Tcl lists of the ECO's patch")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    patch = Path(args.patch).read_text()
    blocks = {}
    for match in re.finditer(r"^  (\S+) (\\\S+ |\S+) \(\n((?:    \..*\n)+)  \);\n", text, re.MULTILINE):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\((.*?)\),?\n", match.group(3)))
        blocks[name] = (match, pins)

    def net(reference):
        kind, _, name = reference.partition(":")
        if kind == "new":
            return name
        if kind == "flop":
            return "eco3_" + re.sub(r"[^A-Za-z0-9]", "_", name) + "_qn"
        if name.startswith("port:"):
            return name[5:]
        cell, _, pin = name.rpartition("/")
        if cell not in blocks or pin not in blocks[cell][1]:
            sys.exit(f"FAIL the netlist has no pin {name}")
        return blocks[cell][1][pin]

    gates = tcl_list(patch, "patch_gates")
    flops = tcl_list(patch, "patch_flops")
    moves = tcl_list(patch, "patch_reconnect")
    wires = set()
    cells = []
    for name, master, pin_list in gates:
        pins = words(pin_list)
        connections = [(pin, net(reference)) for pin, reference in zip(pins[0::2], pins[1::2])]
        wires.update(n for (pin, n), reference in zip(connections, pins[1::2]) if not reference.startswith("old:"))
        cells.append(f"  {master} eco3_{name} (\n" + ",\n".join(f"    .{p}({n})" for p, n in connections) + "\n  );\n")
    for name, reference in flops:
        output = net(f"flop:{name}")
        wires.add(output)
        if not reference.startswith("old:"):
            wires.add(net(reference))
        cells.append(f"  {FLOP} {escaped(name)} (\n    .QN({output}),\n    .CLK({args.clock}),\n    .D({net(reference)})\n  );\n")
    for cell, pin, reference in moves:
        if cell not in blocks or pin not in blocks[cell][1]:
            sys.exit(f"FAIL the netlist has no pin {cell}/{pin}")
        match = blocks[cell][0]
        old = match.group(0)
        new = re.sub(r"(\n    \.%s\()(.*?)(\))" % pin, lambda m: m.group(1) + net(reference) + m.group(3), old, count=1)
        text = text.replace(old, new, 1)

    first_wire = text.index("\n  wire ") + 1
    declarations = "".join(f"  wire {w};\n" for w in sorted(wires))
    text = text[:first_wire] + declarations + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    Path(args.out).write_text(f"// {Path(args.netlist).name} with the ECO patch {Path(args.patch).name}, "
                              f"written by flow/nrt_top_eco3/netlist_patch.py\n" + text)
    print(f"{len(cells)} cells added, {len(moves)} pins moved, {len(wires)} wires, in {args.out}")


if __name__ == "__main__":
    main()
