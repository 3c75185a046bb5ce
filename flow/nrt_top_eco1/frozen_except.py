#!/usr/bin/env python3
"""Write the base cells that the ECO removes into the [frozen] table of its sign-off configuration."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--patch", required=True, help="the patch as Tcl lists (flow/nrt_top_eco1/patch.py)")
parser.add_argument("--toml", required=True, help="sign-off configuration to rewrite")
args = parser.parse_args()

text = Path(args.patch).read_text()
found = re.search(r"^set patch_remove \{\n(.*?)^\}", text, re.S | re.M)
if not found:
    sys.exit(f"FAIL {args.patch} has no patch_remove list")
names = re.findall(r"^\s+\{(.+)\}$", found.group(1), re.M)

lines = ["except = ["]
row = "  "
for name in names:
    item = f'"{name}", '
    if len(row) + len(item) > 110:
        lines.append(row.rstrip())
        row = "  "
    row += item
lines.append(row.rstrip())
lines.append("]")

toml = Path(args.toml).read_text()
block = re.compile(r"^except = \[\n.*?^\]\n", re.S | re.M)
if not block.search(toml):
    sys.exit(f"FAIL {args.toml} has no except list in its [frozen] table")
Path(args.toml).write_text(block.sub(lambda _: "\n".join(lines) + "\n", toml, count=1))
print(f"{len(names)} removed cells written to {args.toml}")
