#!/usr/bin/env python3
"""Scan chains of one clock within a share of each other, from the chain lengths that checks/scan_chains.py wrote."""
import argparse
import pathlib
import re
import sys


def chain_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


parser = argparse.ArgumentParser()
parser.add_argument("--plusargs", required=True, type=pathlib.Path, help="the tracer's +lengthN= lines")
parser.add_argument("--chains", required=True, type=chain_range, help="first-last chain of the clock")
parser.add_argument("--limit-pct", required=True, type=float, help="longest over shortest, less one, at most")
arguments = parser.parse_args()

try:
    lines = arguments.plusargs.read_text().splitlines()
except OSError as error:
    sys.exit(f"FAIL  cannot read the chain lengths: {error}")

lengths = {}
for line in lines:
    found = re.fullmatch(r"\+length(\d+)=(\d+)", line.strip())
    if found:
        lengths[int(found.group(1))] = int(found.group(2))
    elif not re.fullmatch(r"\+(chains|invert\d+)=\d+", line.strip()):
        sys.exit(f"FAIL  {arguments.plusargs}: unread line {line!r}")

name = f"chains {arguments.chains[0]}-{arguments.chains[-1]}"
missing = [chain for chain in arguments.chains if chain not in lengths]
if missing:
    sys.exit(f"FAIL  {name}: no length of chain {', '.join(map(str, missing))} in {arguments.plusargs}")
counts = [lengths[chain] for chain in arguments.chains]
if min(counts) == 0:
    sys.exit(f"FAIL  {name}: an empty chain ({counts})")

spread = 100.0 * (max(counts) / min(counts) - 1.0)
longest = max(arguments.chains, key=lambda chain: lengths[chain])
shortest = min(arguments.chains, key=lambda chain: lengths[chain])
verdict = "pass" if spread <= arguments.limit_pct else "FAIL"
print(f"{verdict:5} {name}: {min(counts)} to {max(counts)} flops (chain {shortest} to chain {longest}), "
      f"{spread:.2f}% apart, limit {arguments.limit_pct:g}%")
sys.exit(0 if verdict == "pass" else 1)
