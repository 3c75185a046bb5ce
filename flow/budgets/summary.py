#!/usr/bin/env python3
"""Worst split of each shard pin group over the four instances, beside the grade's budgets."""
import argparse
import collections
import fnmatch
import re
import sys

GROUPS = (("x_req", "ring X request"), ("y_req", "ring Y request"), ("x_ans", "ring X answer"),
          ("y_ans", "ring Y answer"), ("home_req", "home request"), ("home_ans", "home answer"),
          ("cmd_done", "command result"), ("cmd_row", "command result"), ("clear_done", "clear_done"),
          ("cmd_", "command bus"), ("rst_core_n", "reset"), ("scan_en", "scan enable"), ("scan_in", "scan in"),
          ("scan_out", "scan out"))


def budgets(path):
    """{(direction, pattern): outside ps} from the constraints' -max delays"""
    text = open(path).read()
    named = {name: patterns.split() for name, patterns in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    found = {}
    for direction, value, target in re.findall(
            r"^set_(input|output)_delay \{\*\}\$outside -max ([0-9.]+) (\$\w+|\[get_ports [^\]]+\])", text, re.M):
        if target.startswith("$"):
            patterns = named[target[1:]]
        else:
            patterns = target[len("[get_ports "):-1].strip("{}").split()
        for pattern in patterns:
            found[(direction, pattern)] = float(value)
    if not found:
        raise SystemExit(f"no port budgets found in {path}")
    return found


def budget_of(port, direction, table):
    for (side, pattern), value in table.items():
        if side == direction and (fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), pattern)):
            return value
    return None


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    return port


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--constraints", required=True)
parser.add_argument("tables", nargs="+")
arguments = parser.parse_args()
table = budgets(arguments.constraints)
period = float(re.search(r"-period ([0-9.]+)", open(arguments.constraints).read()).group(1))
rows = collections.defaultdict(list)
for path in arguments.tables:
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise SystemExit(f"{path}: unreadable line: {line!r}")
        instance, port, direction, slack, inside, outside, _ = fields
        rows[(group_of(port), direction)].append((instance, port, float(slack), float(inside), float(outside),
                                                  budget_of(port, direction, table)))
if not rows:
    raise SystemExit("no pins measured")
print(f"{'group':18} {'dir':6} {'pins':>4} {'slack':>7} {'inside':>7} {'outside':>8} {'budget in':>9} {'budget out':>10}  worst")
failed = False
for (group, direction), entries in sorted(rows.items()):
    worst = min(entries, key=lambda entry: entry[2])
    inside = max(entry[3] for entry in entries)
    outside = max(entry[4] for entry in entries)
    budget = {entry[5] for entry in entries if entry[5] is not None}
    if len(budget) != 1:
        print(f"{group:18} {direction:6} pins with {len(budget)} budgets")
        failed = True
        continue
    out_budget = budget.pop()
    in_budget = period - 28.0 - out_budget
    print(f"{group:18} {direction:6} {len(entries):4d} {worst[2]:7.1f} {inside:7.1f} {outside:8.1f} {in_budget:9.1f} "
          f"{out_budget:10.1f}  {worst[0]} {worst[1]}")
sys.exit(1 if failed else 0)
