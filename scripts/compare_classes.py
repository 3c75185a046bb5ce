#!/usr/bin/env python3
"""Flat timing by class of two layouts side by side, from the classes.rst that make check-flat-timing
writes for each, as an rst table of the worst setup at SS and hold at FF in both modes."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", type=pathlib.Path, required=True)
parser.add_argument("--after", type=pathlib.Path, required=True)
parser.add_argument("--names", nargs=2, default=["1.0", "1.1"])
parser.add_argument("--what", default="release", help="the word before each name in the table's sentence")
parser.add_argument("--title", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

COLUMNS = ["func SS setup (ps)", "func FF hold (ps)", "shift SS setup (ps)", "shift FF hold (ps)"]


def read(path):
    """(header, {class: {column: text}}) of one list-table"""
    if not path.is_file():
        sys.exit(f"FAIL  cannot read {path}")
    rows = []
    for line in path.read_text().splitlines():
        match = re.match(r"^   (\*| ) - ?(.*)$", line)
        if not match:
            continue
        if match.group(1) == "*":
            rows.append([])
        rows[-1].append(match.group(2).strip())
    if len(rows) < 2:
        sys.exit(f"FAIL  no table in {path}")
    header = rows[0]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        sys.exit(f"FAIL  {path} has no column {missing[0]}")
    return {row[0]: dict(zip(header, row)) for row in rows[1:]}


before = read(arguments.before)
after = read(arguments.after)
first, second = arguments.names
prefix = f"{arguments.what} " if arguments.what else ""
lines = [arguments.title, "=" * len(arguments.title), "",
         f"Worst slack in ps of each class of flat timing, {prefix}{first} beside {prefix}{second}, as "
         "make check-flat-timing wrote it for each (written by scripts/compare_classes.py).", "",
         ".. list-table::", "   :header-rows: 1", "", "   * - Class"]
for column in COLUMNS:
    lines += [f"     - {column[:-5]}, {first}", f"     - {column[:-5]}, {second}"]
for name in sorted(set(before) | set(after)):
    lines.append(f"   * - {name}")
    for column in COLUMNS:
        for table in (before, after):
            lines.append(f"     - {table.get(name, {}).get(column, 'none')}".rstrip())
arguments.out.write_text("\n".join(lines) + "\n")
print(f"{len(set(before) | set(after))} classes written to {arguments.out}")
