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
    """The session's path ends and the step of its slack figures (ps)"""
    rows = []
    step = 0.0
    for line in path.read_text().splitlines():
        side, _role, slack, end, start = line.split("\t")
        rows.append((side, start, end, float(slack)))
        step = max(step, 10.0 ** -len(slack.partition(".")[2]))
    return rows, step


def read_signoff(path):
    """Sign-off's path ends (slack lines), its reference registers and the step of its slack figures (ps),
    from the facts of its timing run."""
    rows = []
    references = {}
    step = 0.0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            rows.append((fields[1], fields[6], fields[5], float(fields[4]) * 1000))
            step = max(step, 1000 * 10.0 ** -len(fields[4].partition(".")[2]))
        elif fields[0] == "reference":
            references[fields[1]] = fields[2]
    if not rows:
        raise ValueError(f"{path} lists no path ends")
    return rows, references, step


def derivation(sdc):
    """The registers that the generator found nearest the mean at each corner, and the reference that it wrote
    for each clock, from the SDC's notes."""
    text = sdc.read_text()
    found = {}
    for clock, corner, pin in re.findall(r"^# (\S+) nearest the mean (\S+) (\S+)$", text, re.M):
        found[(clock, corner)] = pin
    return found, dict(re.findall(r"^# (\S+) reference (\S+)$", text, re.M))


def read_arrival(path):
    """Clock, register clock pin -> early and late arrival (ps)"""
    arrival = {}
    for line in path.read_text().splitlines():
        clock, pin, early, late = line.split("\t")
        arrival[(clock, pin)] = (float(early), float(late))
    return arrival


def spread(arrival, signoff_references, clock, pin):
    """How far the reference PIN, moved by the mid-point of its lags, lies from sign-off's register at each
    corner, early and late: what one SDC cannot follow. Corner -> (early, late) in ps."""
    lags = {corner: [taken - own for taken, own in zip(arrival[corner][(clock, signoff_references[corner][clock])],
                                                         arrival[corner][(clock, pin)])]
            for corner in arrival}
    middle = [(max(lag[side] for lag in lags.values()) + min(lag[side] for lag in lags.values())) / 2
              for side in (0, 1)]
    return {corner: tuple(abs(middle[side] - lag[side]) for side in (0, 1)) for corner, lag in lags.items()}


def run_session(arguments, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(arguments.run) + [str(HERE / "sdc_check.tcl")],
                                env=dict(os.environ, **environment), stdout=stream, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    return status


def fmt(value):
    return "n/a" if value is None else f"{value:+.2f}"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--handoff", required=True, type=pathlib.Path, help="folder of the hand-off views")
parser.add_argument("--top-run", required=True, type=pathlib.Path)
parser.add_argument("--shard-run", required=True, type=pathlib.Path)
parser.add_argument("--slow-libs", required=True, help="cell and memory Liberty files of the slow corner")
parser.add_argument("--fast-libs", required=True, help="cell and memory Liberty files of the fast corner")
parser.add_argument("--run", required=True, help="the OpenSTA command line")
parser.add_argument("--arrival", required=True, type=pathlib.Path,
                    help="folder of the clock arrival tables that the SDCs were written from, LEVEL.MODE.CORNER.tsv")
parser.add_argument("--step", required=True, type=float, help="ps, the resolution of the SDCs' moved budgets")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--case", action="append", default=[], help="LEVEL.MODE or LEVEL.MODE=SDC; all four by default")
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
bounds = {}
for level, mode, sdc in cases:
    notes, written = derivation(sdc)

    # the generator's registers nearest the mean against those that sign-off took, at every corner noted
    signoff_references = {}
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
        signoff_references[corner] = references
    if not notes:
        failures.append(f"{level} {mode}: {sdc} does not say how its references were derived")

    # What one SDC cannot follow: the reference written for each clock, moved by the mid-point of its lags,
    # against sign-off's register at each corner, the worst clock's for each side
    arrival = {}
    for corner in signoff_references:
        table = arguments.arrival / f"{level}.{mode}.{corner}.tsv"
        if table.exists():
            arrival[corner] = read_arrival(table)
        else:
            failures.append(f"{level} {mode} {corner}: no clock arrival table {table}")
    left = {corner: (0.0, 0.0) for corner in arrival}
    for clock in sorted({clock for references in signoff_references.values() for clock in references}):
        if clock not in written:
            failures.append(f"{level} {mode}: {sdc} names no reference for {clock}")
            continue
        try:
            for corner, sides in spread(arrival, signoff_references, clock, written[clock]).items():
                left[corner] = tuple(max(pair) for pair in zip(left[corner], sides))
        except KeyError as error:
            failures.append(f"{level} {mode}: {clock} has no arrival or reference for {error}")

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
        if corner not in left:
            failures.append(f"{level} {mode} {corner}: no bound, since {sdc} notes no register for {corner}")
            continue
        signoff_rows, _references, signoff_step = read_signoff(facts)
        session_rows, session_step = read_session(result)
        try:
            ours = worst_by_group(level, session_rows)
            theirs = worst_by_group(level, signoff_rows)
        except LookupError as error:
            failures.append(f"{level} {mode} {corner}: {error}")
            continue

        # The bound: what one SDC cannot follow, for setup with the late arrival and for hold with the early
        # one, and half the step of the moved budgets and of each side's slack figures.
        for side, check in SIDES:
            bound = left[corner][1 if check == "setup" else 0] + (arguments.step + signoff_step + session_step) / 2
            bounds[(level, mode, corner, check)] = bound
            for group, _direction, _pattern in GROUPS[level]:
                here, there = ours.get((side, group)), theirs.get((side, group))
                rows.append((level, mode, group, corner, check, here, there, bound))
                if (here is None) != (there is None):
                    failures.append(f"{level} {mode} {group} {check} {corner}: hand-off {fmt(here)} ps,"
                                    f" sign-off {fmt(there)} ps")
                elif here is not None and abs(here - there) > bound:
                    failures.append(f"{level} {mode} {group} {check} {corner}: hand-off {here:+.3f} ps, sign-off"
                                    f" {there:+.3f} ps, {abs(here - there):.3f} ps apart, {bound:.3f} ps allowed")

# setup at SS and hold at FF, and the largest difference over setup and hold at both corners with its bound
table = {}
for level, mode, group, corner, check, here, there, bound in rows:
    entry = table.setdefault((level, mode, group), {"difference": None, "allowed": None})
    entry[(check, corner)] = (here, there)
    if here is not None and there is not None and (entry["difference"] is None
                                                   or abs(here - there) > entry["difference"]):
        entry["difference"] = abs(here - there)
        entry["allowed"] = bound
lines = ["level      mode   ports              setup SS (ps)         hold FF (ps)        largest     allowed",
         "                                     hand-off  sign-off    hand-off  sign-off  difference  there"]
for (level, mode, group), entry in table.items():
    setup = entry.get(("setup", "SS"), (None, None))
    hold = entry.get(("hold", "FF"), (None, None))
    if entry["difference"] is None:
        continue
    lines.append(f"{level:<10} {mode:<6} {group:<16} {fmt(setup[0]):>10} {fmt(setup[1]):>9}"
                 f"  {fmt(hold[0]):>10} {fmt(hold[1]):>9}  {entry['difference']:10.3f}  {entry['allowed']:6.3f}")
lines += ["", "bounds (ps)        setup SS   hold SS   setup FF   hold FF"]
for level, mode, _sdc in cases:
    values = [bounds.get((level, mode, corner, check)) for corner, _view in CORNERS for _side, check in SIDES]
    lines.append(f"{level:<10} {mode:<6} " + " ".join("       n/a" if value is None else f"{value:10.3f}"
                                                      for value in values))
report = "\n".join(lines)
(arguments.out / "slacks.txt").write_text(report + "\n")
print(report)

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(f"SDC CHECK FAIL: {len(failures)} findings")
print(f"SDC CHECK PASS: {len(cases)} hand-off SDCs read without a warning, every port group's setup and hold slack"
      f" at SS and FF within its bound of sign-off's")
