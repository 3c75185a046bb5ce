#!/usr/bin/env python3
"""SLVT share of the standard cells of each level and of the whole block."""
import argparse
import re
import sys

SLVT_MAX_PCT = 32.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def count_cells(path, macros):
    """(SLVT cells, standard cells, {macro: count}) of one DEF, without taps and fill."""
    slvt = total = 0
    placed = {}
    inside = False
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            return slvt, total, placed
        if not inside or words[0] != "-":
            continue
        if len(words) < 3:
            sys.exit(f"FAIL  {path}: unparsed component line: {line.strip()}")
        master = words[2]
        if master in macros:
            placed[master] = placed.get(master, 0) + 1
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            sys.exit(f"FAIL  {path}: {master} is neither a kit cell nor a known macro")
        if PHYSICAL_ONLY.match(master):
            continue
        total += 1
        slvt += flavor.group(1) == "SL"
    sys.exit(f"FAIL  {path}: no COMPONENTS section" if not inside else f"FAIL  {path}: COMPONENTS never ends")


def share(slvt, total):
    return 100.0 * slvt / total


parser = argparse.ArgumentParser()
parser.add_argument("--shard", required=True, help="DEF of the shard partition")
parser.add_argument("--top", required=True, help="DEF of the top level")
parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeram_256x64", "nrt_shard"])
parser.add_argument("--partition", default="nrt_shard")
arguments = parser.parse_args()

try:
    shard_slvt, shard_total, _ = count_cells(arguments.shard, arguments.macros)
    top_slvt, top_total, top_macros = count_cells(arguments.top, arguments.macros)
except OSError as error:
    sys.exit(f"FAIL  cannot read {error.filename}: {error.strerror}")

copies = top_macros.get(arguments.partition, 0)
if shard_total == 0 or top_total == 0 or copies == 0:
    sys.exit(f"FAIL  nothing to count: shard {shard_total} cells, top {top_total} cells, {copies} partition copies")

block_slvt = top_slvt + copies * shard_slvt
block_total = top_total + copies * shard_total
failed = False
for name, slvt, total, path in (("nrt_shard", shard_slvt, shard_total, arguments.shard),
                                ("nrt_top", top_slvt, top_total, arguments.top),
                                (f"block (top and {copies} shards)", block_slvt, block_total, None)):
    verdict = "pass" if share(slvt, total) <= SLVT_MAX_PCT else "FAIL"
    failed |= verdict == "FAIL"
    source = f"  {path}" if path else ""
    print(f"{verdict:5} {name}: {slvt} of {total} cells SLVT, {share(slvt, total):.2f}% (at most {SLVT_MAX_PCT:g}%){source}")
sys.exit(1 if failed else 0)
