#!/usr/bin/env python3
"""Flat timing of the top and its shards with extracted parasitics, one session a mode and corner."""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def judge(log):
    """True if the session's log shows it timed the flat design with no negative slack; prints one line."""
    try:
        text = log.read_text()
    except OSError:
        print(f"FAIL  {log}: no log")
        return False
    result = re.search(r"^SLACK (\S+) (\S+) setup (\S+) hold (\S+) endpoints (\d+)$", text, re.M)
    shards = re.search(r"^SHARDS (\d+)$", text, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not result or not shards or not unannotated or re.search(r"^session exit", text, re.M):
        errors = re.findall(r"^Error: .*$", text, re.M)
        print(f"FAIL  {log}: the session did not finish its report{': ' + errors[-1] if errors else ''}")
        return False
    mode, corner, setup, hold, endpoints = result.groups()
    try:
        setup, hold = float(setup), float(hold)
    except ValueError:
        print(f"FAIL  {mode} {corner}: slack not a number ({setup}, {hold}), see {log}")
        return False
    passed = setup >= 0 and hold >= 0 and int(unannotated.group(1)) == 0 and int(endpoints) > 0
    partial_text = f", {partial.group(1)} partly annotated" if partial else ""
    print(f"{'pass' if passed else 'FAIL':5} {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps, "
          f"{endpoints} endpoints, {shards.group(1)} shards, {unannotated.group(1)} unannotated drivers{partial_text}")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("--judge", nargs="+", type=pathlib.Path, help="only judge these session logs")
parser.add_argument("--top-netlist")
parser.add_argument("--shard-netlist")
parser.add_argument("--top-parasitics", type=pathlib.Path, help="the top's sign-off parasitics folder")
parser.add_argument("--shard-parasitics", type=pathlib.Path, help="the shard's sign-off parasitics folder")
parser.add_argument("--sdc-prefix", default="constraints/nrt_top", help="PREFIX.MODE.sdc is read")
parser.add_argument("--lefs")
parser.add_argument("--slow-libs")
parser.add_argument("--fast-libs")
parser.add_argument("--run", help="command line of a place-and-route session")
parser.add_argument("--out", type=pathlib.Path)
arguments = parser.parse_args()

if arguments.judge:
    results = [judge(log) for log in arguments.judge]
    sys.exit(0 if all(results) else 1)

needed = ("top_netlist", "shard_netlist", "top_parasitics", "shard_parasitics", "lefs", "slow_libs", "fast_libs",
          "run", "out")
if missing := [name for name in needed if not getattr(arguments, name)]:
    sys.exit(f"FAIL  missing arguments: {', '.join(missing)}")

arguments.out.mkdir(parents=True, exist_ok=True)
script = pathlib.Path(__file__).with_name("flat_timing.tcl").resolve()
logs = []
for mode in MODES:
    for corner, spef in CORNERS.items():
        log = arguments.out / f"{mode}.{corner}.log"
        logs.append(log)
        environment = dict(os.environ, CHECK_LEFS=arguments.lefs, CHECK_LIBS=getattr(arguments, f"{corner}_libs"),
                           CHECK_TOP_NETLIST=arguments.top_netlist, CHECK_SHARD_NETLIST=arguments.shard_netlist,
                           CHECK_TOP_SPEF=str(arguments.top_parasitics / f"{spef}.spef"),
                           CHECK_SHARD_SPEF=str(arguments.shard_parasitics / f"{spef}.spef"),
                           CHECK_SDC=f"{arguments.sdc_prefix}.{mode}.sdc", CHECK_LABEL=f"{mode} {corner}")
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(arguments.run) + [str(script)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=3600).returncode
        if status != 0:
            with open(log, "a") as stream:
                stream.write(f"session exit {status}\n")
results = [judge(log) for log in logs]
sys.exit(0 if all(results) else 1)
