#!/usr/bin/env python3
"""Worst flat slack of chosen paths in two layouts side by side, from the path lists that make
check-flat-timing writes for each, as an rst table: setup at SS and hold at FF in both modes."""
import argparse
import fnmatch
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", type=pathlib.Path, required=True, help="flat timing folder of the first layout")
parser.add_argument("--after", type=pathlib.Path, required=True, help="flat timing folder of the second layout")
parser.add_argument("--names", nargs=2, default=["1.1", "1.2"])
parser.add_argument("--path", nargs=3, action="append", required=True, metavar=("LABEL", "FROM", "TO"),
                    help="a class of paths: start and end pin patterns (* for any)")
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

SESSIONS = [("func", "slow", "max", "func SS setup"), ("func", "fast", "min", "func FF hold"),
            ("shift", "slow", "max", "shift SS setup"), ("shift", "fast", "min", "shift FF hold")]


def worst(folder, mode, corner, side, start, end):
    path = folder / f"{mode}.{corner}.paths.tsv"
    if not path.is_file():
        sys.exit(f"FAIL  cannot read {path}")
    found = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 4:
            sys.exit(f"FAIL  {path}: unparsed line {line!r}")
        if fields[0] != side:
            continue
        if fnmatch.fnmatchcase(fields[2], start) and fnmatch.fnmatchcase(fields[3], end):
            slack = float(fields[1])
            found = slack if found is None else min(found, slack)
    return found


rows = []
for label, start, end in arguments.path:
    for mode, corner, side, title in SESSIONS:
        before = worst(arguments.before, mode, corner, side, start, end)
        after = worst(arguments.after, mode, corner, side, start, end)
        if before is None and after is None:
            continue
        text = lambda value: "none" if value is None else f"{value:+.1f}"
        change = f"{after - before:+.1f}" if before is not None and after is not None else ""
        rows.append((label, title, text(before), text(after), change))
if not rows:
    sys.exit("FAIL  no path of the given classes in either layout")

header = ("Paths", "Check", f"Worst slack, {arguments.names[0]} (ps)", f"Worst slack, {arguments.names[1]} (ps)",
          "Change (ps)")
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
arguments.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
