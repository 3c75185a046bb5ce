#!/usr/bin/env python3
"""The hand-off SDC of each level and mode timed in a plain OpenSTA session, against sign-off's own slacks."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = (("SS", "slow"), ("FF", "fast"))
SIDES = (("max", "setup"), ("min", "hold"))

# Port groups of each level: name, direction, pattern of the port name
GROUPS = {
    "nrt_top": (
        ("pipe inputs", "input", r"pipe\d+_req_"),
        ("pipe outputs", "output", r"pipe\d+_(slot|rsp_)"),
        ("mgmt inputs", "input", r"mgmt_(req|write|addr|wdata)"),
        ("mgmt outputs", "output", r"mgmt_(ack|rdata)"),
        ("scan inputs", "input", r"scan_in\["),
        ("scan outputs", "output", r"scan_out\["),
        ("reset inputs", "input", r"rst_(core|mgmt)_n$"),
    ),
    "nrt_shard": (
        ("ring inputs", "input", r"[xy]_(req|ans)_[ab]_in_"),
        ("ring outputs", "output", r"[xy]_(req|ans)_[ab]_out_"),
        ("home inputs", "input", r"home_req_"),
        ("home outputs", "output", r"home_ans_"),
        ("command inputs", "input", r"cmd_(valid|op|index|copy|entry|inject)"),
        ("command outputs", "output", r"(cmd_done|cmd_row|clear_done)"),
        ("control inputs", "input", r"(rst_core_n|scan_en)$"),
        ("scan inputs", "input", r"scan_in\["),
        ("scan outputs", "output", r"scan_out\["),
    ),
}


def group_of(level, port, direction):
    for name, side, pattern in GROUPS[level]:
        if side == direction and re.match(pattern, port):
            return name
    raise LookupError(f"{level} port {port} ({direction}) is in no port group")


def worst_by_group(level, rows):
    """Worst slack of each side and port group: a path from an input port, or to an output port."""
    worst = {}
    for side, start, end, slack in rows:
        for port, direction in ((start, "input"), (end, "output")):
            if "/" in port:
                continue
            key = (side, group_of(level, port, direction))
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def read_session(path):
    rows = []
    for line in path.read_text().splitlines():
        side, _role, slack, end, start = line.split("\t")
        rows.append((side, start, end, float(slack)))
    return rows


def read_signoff(path):
    """Sign-off's path ends (slack lines) and its reference registers, from the facts of its timing run."""
    rows = []
    references = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            rows.append((fields[1], fields[6], fields[5], float(fields[4]) * 1000))
        elif fields[0] == "reference":
            references[fields[1]] = fields[2]
    if not rows:
        raise ValueError(f"{path} lists no path ends")
    return rows, references


def derivation(sdc):
    """The registers that the generator found nearest the mean at each corner, from the SDC's notes."""
    found = {}
    for clock, corner, pin in re.findall(r"^# (\S+) nearest the mean (\S+) (\S+)$", sdc.read_text(), re.M):
        found[(clock, corner)] = pin
    return found


def run_session(arguments, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(arguments.run) + [str(HERE / "sdc_check.tcl")],
                                env=dict(os.environ, **environment), stdout=stream, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    return status


def fmt(value):
    return "n/a" if value is None else f"{value:+.1f}"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--handoff", required=True, type=pathlib.Path, help="folder of the hand-off views")
parser.add_argument("--top-run", required=True, type=pathlib.Path)
parser.add_argument("--shard-run", required=True, type=pathlib.Path)
parser.add_argument("--slow-libs", required=True, help="cell and memory Liberty files of the slow corner")
parser.add_argument("--fast-libs", required=True, help="cell and memory Liberty files of the fast corner")
parser.add_argument("--run", required=True, help="the OpenSTA command line")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--case", action="append", default=[], help="LEVEL.MODE or LEVEL.MODE=SDC; all four by default")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
parser.add_argument("--jobs", type=int, default=1)
arguments = parser.parse_args()

cases = []
for text in arguments.case or ["nrt_top.func", "nrt_top.shift", "nrt_shard.func", "nrt_shard.shift"]:
    name, _, sdc = text.partition("=")
    level, _, mode = name.partition(".")
    if level not in GROUPS or mode not in ("func", "shift"):
        sys.exit(f"FAIL  unknown case {text}")
    cases.append((level, mode, pathlib.Path(sdc) if sdc else arguments.handoff / f"{level}.{mode}.sdc"))

runs = {"nrt_top": arguments.top_run, "nrt_shard": arguments.shard_run}
libs = {"SS": arguments.slow_libs.split(), "FF": arguments.fast_libs.split()}
arguments.out.mkdir(parents=True, exist_ok=True)

sessions = {}
for level, mode, sdc in cases:
    for corner, view in CORNERS:
        views = [str(arguments.handoff / f"nrt_shard_{view}.lib")] if level == "nrt_top" else []
        stem = f"{level}.{mode}.{corner}"
        environment = {
            "NRT_LIBS": " ".join(libs[corner] + views),
            "NRT_NETLIST": str(arguments.handoff / "nrt_top.v"),
            "NRT_DESIGN": level,
            "NRT_SPEF": str(arguments.handoff / f"{level}_{view}.spef"),
            "NRT_SDC": str(sdc),
            "NRT_OUT": str(arguments.out / f"{stem}.tsv"),
        }
        (arguments.out / f"{stem}.tsv").unlink(missing_ok=True)
        sessions[(level, mode, corner)] = (environment, arguments.out / f"{stem}.log")

with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    futures = {key: pool.submit(run_session, arguments, *value) for key, value in sessions.items()}
    status = {key: future.result() for key, future in futures.items()}

failures = []
rows = []
for level, mode, sdc in cases:
    notes = derivation(sdc)

    # the generator's registers nearest the mean against those that sign-off took, at every corner noted
    for corner in sorted({corner for _clock, corner in notes}):
        facts = runs[level] / "timing" / mode / corner / "sta.tsv"
        references = read_signoff(facts)[1] if facts.exists() else {}
        if not references:
            failures.append(f"{level} {mode} {corner}: {facts} names no reference register")
        for clock, pin in references.items():
            derived = notes.get((clock, corner))
            if derived != pin:
                failures.append(f"{level} {mode} {corner}: sign-off took {pin} for {clock}, the hand-off"
                                f" derivation {derived or 'nothing'}")
    if not notes:
        failures.append(f"{level} {mode}: {sdc} does not say how its references were derived")

    for corner, _view in CORNERS:
        environment, log = sessions[(level, mode, corner)]
        text = log.read_text()
        refused = re.findall(r"^SDC FAIL (.*)$", text, re.M)
        failures += [f"{level} {mode} {corner}: {line}" for line in refused]
        result = pathlib.Path(environment["NRT_OUT"])
        if status[(level, mode, corner)] != 0 or not result.exists():
            if not refused:
                errors = re.findall(r"^Error.*$", text, re.M)
                failures.append(f"{level} {mode} {corner}: the session failed (exit {status[(level, mode, corner)]}),"
                                f" see {log}{': ' + errors[-1] if errors else ''}")
            continue

        facts = runs[level] / "timing" / mode / corner / "sta.tsv"
        if not facts.exists():
            failures.append(f"{level} {mode} {corner}: no sign-off timing facts in {facts}")
            continue
        signoff_rows, _references = read_signoff(facts)
        try:
            ours = worst_by_group(level, read_session(result))
            theirs = worst_by_group(level, signoff_rows)
        except LookupError as error:
            failures.append(f"{level} {mode} {corner}: {error}")
            continue
        for side, check in SIDES:
            for group, _direction, _pattern in GROUPS[level]:
                here, there = ours.get((side, group)), theirs.get((side, group))
                rows.append((level, mode, group, corner, check, here, there))
                if (here is None) != (there is None):
                    failures.append(f"{level} {mode} {group} {check} {corner}: hand-off {fmt(here)} ps,"
                                    f" sign-off {fmt(there)} ps")
                elif here is not None and abs(here - there) > arguments.tolerance:
                    failures.append(f"{level} {mode} {group} {check} {corner}: hand-off {here:+.2f} ps, sign-off"
                                    f" {there:+.2f} ps, {abs(here - there):.2f} ps apart")

# setup at SS and hold at FF, and the largest difference over setup and hold at both corners
table = {}
for level, mode, group, corner, check, here, there in rows:
    entry = table.setdefault((level, mode, group), {"difference": 0.0})
    entry[(check, corner)] = (here, there)
    if here is not None and there is not None:
        entry["difference"] = max(entry["difference"], abs(here - there))
lines = ["level      mode   ports              setup SS (ps)         hold FF (ps)        largest",
         "                                     hand-off  sign-off    hand-off  sign-off  difference"]
for (level, mode, group), entry in table.items():
    setup = entry.get(("setup", "SS"), (None, None))
    hold = entry.get(("hold", "FF"), (None, None))
    if setup == (None, None) and hold == (None, None) and entry["difference"] == 0.0:
        continue
    lines.append(f"{level:<10} {mode:<6} {group:<16} {fmt(setup[0]):>10} {fmt(setup[1]):>9}"
                 f"  {fmt(hold[0]):>10} {fmt(hold[1]):>9}  {entry['difference']:8.2f}")
report = "\n".join(lines)
(arguments.out / "slacks.txt").write_text(report + "\n")
print(report)

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(f"SDC CHECK FAIL: {len(failures)} findings")
print(f"SDC CHECK PASS: {len(cases)} hand-off SDCs read without a warning, every port group within"
      f" {arguments.tolerance:g} ps of sign-off for setup and hold at SS and FF")
