#!/usr/bin/env python3
"""The block model's worst port arcs of two releases side by side, from each release's make handoff-arcs
report, as an rst table."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", type=pathlib.Path, required=True, help="arcs.rst of the earlier release")
parser.add_argument("--after", type=pathlib.Path, required=True, help="arcs.rst of the later release")
parser.add_argument("--names", nargs=2, default=["1.0", "1.1"])
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

ROW = re.compile(r"^((?:pipe \d|management) (?:inputs|outputs))\s{2,}(setup|hold|clock to output, \w+)\s{2,}(-?[\d.]+)"
                 r"\s{2,}(-?[\d.]+)\s{2,}[-+][\d.]+\s{2,}(-?[\d.]+)")


def read(path):
    """{(corner, ports, check): (liberty arc, budget slack)} of one report"""
    if not path.is_file():
        sys.exit(f"FAIL  cannot read {path}")
    found = {}
    corner = None
    for line in path.read_text().splitlines():
        heading = re.match(r"^(Slow|Fast) corner \((\w+)\)", line)
        if heading:
            corner = heading.group(2)
        match = ROW.match(line)
        if match and corner:
            found[(corner, match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(5)))
    if not found:
        sys.exit(f"FAIL  no port arcs read from {path}")
    return found


before = read(arguments.before)
after = read(arguments.after)
if set(before) != set(after):
    sys.exit(f"FAIL  the reports hold different arcs: {sorted(set(before) ^ set(after))[:4]}")

first, second = arguments.names
header = ["Corner", "Ports", "Check", f"Arc {first} (ps)", f"Arc {second} (ps)", "Change (ps)",
          f"Budget slack {first} (ps)", f"Budget slack {second} (ps)"]
rows = [[corner, ports, check, f"{before[key][0]:.1f}", f"{after[key][0]:.1f}", f"{after[key][0] - before[key][0]:+.1f}",
         f"{before[key][1]:.1f}", f"{after[key][1]:.1f}"] for key in before for corner, ports, check in [key]]
widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
largest = max(abs(after[key][0] - before[key][0]) for key in before)
lines += ["", f"Largest change of a worst port arc: {largest:.1f} ps."]
arguments.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
