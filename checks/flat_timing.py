#!/usr/bin/env python3
"""Flat timing of the top and its shards with extracted parasitics, one session a mode and corner."""
import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def judge(log):
    """True if the session's log shows it timed the flat design with no negative slack; prints one line."""
    try:
        text = log.read_text()
    except OSError:
        print(f"FAIL  {log}: no log")
        return False
    result = re.search(r"^SLACK (\S+) (\S+) setup (\S+) hold (\S+) endpoints (\d+)$", text, re.M)
    shards = re.search(r"^SHARDS (\d+)$", text, re.M)
    annotation = re.search(r"^ANNOTATION loaded_unannotated (\d+) unloaded_unannotated (\d+)$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not result or not shards or not annotation or not partial or re.search(r"^session exit", text, re.M):
        errors = re.findall(r"^Error: .*$", text, re.M)
        print(f"FAIL  {log}: the session did not finish its report{': ' + errors[-1] if errors else ''}")
        return False
    mode, corner, setup, hold, endpoints = result.groups()
    try:
        setup, hold = float(setup), float(hold)
    except ValueError:
        print(f"FAIL  {mode} {corner}: slack not a number ({setup}, {hold}), see {log}")
        return False
    loaded, unloaded = (int(count) for count in annotation.groups())
    passed = setup >= 0 and hold >= 0 and loaded == 0 and int(partial.group(1)) == 0 and int(endpoints) > 0
    print(f"{'pass' if passed else 'FAIL':5} {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps, "
          f"{endpoints} endpoints, {shards.group(1)} shards, {loaded} loaded drivers without parasitics, "
          f"{partial.group(1)} partly annotated ({unloaded} outputs that drive nothing have no wire)")
    return passed


def orientations(def_path):
    """{instance: orientation} of the shard instances in the top's DEF."""
    found = {}
    for match in re.finditer(r"^\s*- (u_shard\d+) nrt_shard \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\w+)",
                             def_path.read_text(), re.M):
        found[match.group(1)] = ORIENTATIONS.get(match.group(2), match.group(2))
    return found


def family(port):
    """The budget group of a shard pin."""
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix, name in (("home_req", "home request"), ("home_ans", "home answer"), ("cmd_done", "command result"),
                         ("cmd_row", "command result"), ("cmd_", "command bus"), ("clear_done", "clear_done"),
                         ("rst_core_n", "reset"), ("scan_en", "scan_en"), ("scan_mode", "scan_mode"),
                         ("scan_in", "scan in"), ("scan_out", "scan out"), ("clk_core", "clock")):
        if base.startswith(prefix):
            return name
    match = re.match(r"([xy])_(req|ans)_([ab])_(in|out)", base)
    if match:
        side, kind, lane, _ = match.groups()
        return f"ring {'request' if kind == 'req' else 'answer'} lane {lane.upper()} on {side.upper()}"
    return base or "unnamed pin"


def top_port_family(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in ((r"pipe\d_req_", "pipe inputs"), (r"pipe\d_(slot|rsp_)", "pipe outputs"),
                           (r"mgmt_", "management port"), (r"scan_", "scan ports"), (r"rst_", "reset pins")):
        if re.match(pattern, base):
            return label
    return base


def classify(start, end, crossed, orient):
    """A class name for a path from its start, end and the shard pins it passes."""
    def where(name):
        match = re.match(r"(u_shard\d+)/", name)
        return match.group(1) if match else ("port" if "/" not in name else "top")

    def label(shard):
        return f"{shard} ({orient.get(shard, '?')})"

    pins = [re.match(r"(u_shard\d+)/(.*)$", net).groups() for net in crossed]
    source, sink = where(start), where(end)
    if source.startswith("u_shard") and sink.startswith("u_shard") and source != sink:
        out = next((port for shard, port in pins if shard == source), "")
        into = next((port for shard, port in pins if shard == sink), "")
        match_out = re.match(r"([xy])_(req|ans)_([ab])_out", out)
        match_in = re.match(r"([xy])_", into)
        if match_out and match_in:
            side, kind, lane = match_out.groups()
            link = f"{source[-1]}.{side.upper()}-{sink[-1]}.{match_in.group(1).upper()}"
            return f"ring link {link}, {'request' if kind == 'req' else 'answer'} lane {lane.upper()}"
        return f"shard to shard {source}-{sink}"
    if source.startswith("u_shard") and source == sink and not pins:
        return f"inside {label(source)}"
    if (source.startswith("u_shard") or sink.startswith("u_shard")) and source != sink and not pins \
            and end.endswith("/SI"):
        return f"scan chain from {source} into {sink}"
    if sink.startswith("u_shard"):
        into = next((port for shard, port in pins if shard == sink), "")
        return f"{family(into)} into {label(sink)}"
    if source.startswith("u_shard"):
        out = next((port for shard, port in pins if shard == source), "")
        return f"{family(out)} from {label(source)}"
    if source == "port" and sink == "port":
        return "top feed-through"
    if source == "port":
        return f"top, from {top_port_family(start)}"
    if sink == "port":
        return f"top, to {top_port_family(end)}"
    return "top internal"


def summarize(paths_file, orient):
    """{(class, side): [worst, total negative, failing, count]} from a session's endpoint list."""
    table = collections.defaultdict(lambda: [float("inf"), 0.0, 0, 0])
    for line in paths_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{paths_file}: unparsed line: {line!r}")
        side, slack, start, end, crossed = fields
        slack = float(slack)
        entry = table[(classify(start, end, [net for net in crossed.split(",") if net], orient), side)]
        entry[0] = min(entry[0], slack)
        entry[3] += 1
        if slack < 0:
            entry[1] += slack
            entry[2] += 1
    return table


def write_classes(out, sessions, orient):
    """An rst table of worst slack by class, setup and hold, each session a column."""
    tables = {label: summarize(paths, orient) for label, paths in sessions}
    classes = sorted({name for table in tables.values() for name, _ in table})
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Class"]
    columns = [(label, side) for label, _ in sessions for side in ("max", "min")]
    lines += [f"     - {label} {'setup' if side == 'max' else 'hold'} (ps)" for label, side in columns]
    for name in classes:
        lines.append(f"   * - {name}")
        for label, side in columns:
            entry = tables[label].get((name, side))
            if entry is None:
                lines.append("     - ")
            elif entry[2]:
                lines.append(f"     - {entry[0]:.1f} ({entry[2]} fail, TNS {entry[1]:.1f})")
            else:
                lines.append(f"     - {entry[0]:.1f}")
    out.write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("--judge", nargs="+", type=pathlib.Path, help="only judge these session logs")
parser.add_argument("--top-netlist")
parser.add_argument("--shard-netlist")
parser.add_argument("--top-def", type=pathlib.Path, help="the top's layout, for the shards' orientations")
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

needed = ("top_netlist", "shard_netlist", "top_def", "top_parasitics", "shard_parasitics", "lefs", "slow_libs",
          "fast_libs", "run", "out")
if missing := [name for name in needed if not getattr(arguments, name)]:
    sys.exit(f"FAIL  missing arguments: {', '.join(missing)}")

arguments.out.mkdir(parents=True, exist_ok=True)
script = pathlib.Path(__file__).with_name("flat_timing.tcl").resolve()
logs = []
sessions = []
for mode in MODES:
    for corner, spef in CORNERS.items():
        log = arguments.out / f"{mode}.{corner}.log"
        paths = arguments.out / f"{mode}.{corner}.paths.tsv"
        pins = arguments.out / f"{mode}.{corner}.pins.tsv"
        for stale in (paths, pins):
            stale.unlink(missing_ok=True)
        logs.append(log)
        sessions.append((f"{mode} {spef}", paths))
        environment = dict(os.environ, CHECK_LEFS=arguments.lefs, CHECK_LIBS=getattr(arguments, f"{corner}_libs"),
                           CHECK_TOP_NETLIST=arguments.top_netlist, CHECK_SHARD_NETLIST=arguments.shard_netlist,
                           CHECK_TOP_SPEF=str(arguments.top_parasitics / f"{spef}.spef"),
                           CHECK_SHARD_SPEF=str(arguments.shard_parasitics / f"{spef}.spef"),
                           CHECK_SDC=f"{arguments.sdc_prefix}.{mode}.sdc", CHECK_LABEL=f"{mode} {corner}",
                           CHECK_PATHS=str(paths.resolve()), CHECK_PINS=str(pins.resolve()))
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(arguments.run) + [str(script)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=3600).returncode
        if status != 0:
            with open(log, "a") as stream:
                stream.write(f"session exit {status}\n")
results = [judge(log) for log in logs]
try:
    write_classes(arguments.out / "classes.rst", sessions, orientations(arguments.top_def))
    print(f"classes: {arguments.out / 'classes.rst'}")
except (OSError, ValueError) as error:
    print(f"FAIL  class table: {error}")
    results.append(False)
sys.exit(0 if all(results) else 1)
