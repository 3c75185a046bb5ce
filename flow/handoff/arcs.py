#!/usr/bin/env python3
"""The block's Liberty arcs beside flat timing at the slow and the fast corner, as an rst table."""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = (("slow", "SS"), ("fast", "FF"))
HERE = pathlib.Path(__file__).resolve().parent


def run_session(arguments, script, environment, log, marker):
    """One router session; its log must end with the marker line."""
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(arguments.run) + [str(script)], env=dict(os.environ, **environment),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if status != 0 or marker not in text:
        errors = re.findall(r"^Error: .*$", text, re.M)
        sys.exit(f"FAIL  {script.name} did not finish (exit {status}), see {log}"
                 f"{': ' + errors[-1] if errors else ''}")


def wrapper(liberty, path):
    """A netlist with one instance of the block, its ports named as the block's."""
    pins = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', liberty.read_text())
    if not pins:
        sys.exit(f"FAIL  no pins in {liberty}")
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        entry = ports.setdefault(base, [direction, []])
        if match:
            entry[1].append(int(match.group(2)))
    lines = [f"module nrt_block ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("  nrt_top u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_constraints(sdc, path):
    """Clocks, output load and cell derates of the constraints, which also apply to the block as a cell."""
    kept = [line for line in sdc.read_text().splitlines()
            if re.match(r"create_clock |set_load ", line) or re.fullmatch(r"set_timing_derate -\w+ \S+ -cell_delay", line)]
    if not any(line.startswith("create_clock") for line in kept):
        sys.exit(f"FAIL  no clock in {sdc}")
    kept.append("set_clock_groups -asynchronous -group clk_core -group clk_mgmt")
    path.write_text("\n".join(kept) + "\n")


def read_flat(path):
    """{'clock': {...}, 'ports': {name: row}} from a flat session's list."""
    clocks, ports = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock_mean":
            clocks[(fields[1], fields[2])] = None if fields[3] == "-" else float(fields[3])
        elif fields[0] in ("input", "output"):
            kind, group, clock, name, first, second, slack_max, slack_min = fields
            ports[name] = dict(kind=kind, group=group, clock=clock, first=number(first), second=number(second),
                               slack_max=number(slack_max), slack_min=number(slack_min))
        elif fields[0] != "clock_port":
            raise ValueError(f"{path}: unparsed line: {line!r}")
    return clocks, ports


def read_model(path):
    ports = {}
    for line in path.read_text().splitlines():
        kind, clock, name, first, second = line.split("\t")
        ports[name] = dict(kind=kind, clock=clock, first=number(first), second=number(second))
    return ports


def number(text):
    return None if text == "-" else float(text)


def clock_tree(liberty, clock):
    """The model's earliest and latest clock tree path at the pin, for a rising edge at zero slew."""
    text = liberty.read_text()
    start = text.find(f'pin("{clock}")')
    block = text[start:text.find("pin(", start + 10)]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\(\w+\) {{\s*values\(\"([-0-9.]+)", block)
        found[kind] = float(match.group(1)) if match else None
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def budgets(limits):
    """{port pattern: (input ps, output ps)} and the setup and hold uncertainties, from the specification's limits."""
    data = tomllib.loads(limits.read_text())
    table = {}
    for entry in data["timing"]["port"]:
        if "func" in entry.get("modes", ["func"]) and "input_ns" in entry:
            for name in entry["name"]:
                table[name] = (entry["input_ns"][1] * 1000, entry["output_ns"][1] * 1000)
    hold, setup = next(entry["uncertainty_ns"] for entry in data["timing"]["clock"] if "uncertainty_ns" in entry)
    return table, setup * 1000, hold * 1000


def budget_of(table, port):
    for pattern, values in table.items():
        if re.fullmatch(pattern.replace("*", ".*"), port):
            return values
    return None


def fmt(value):
    return "" if value is None else f"{value:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def corner_report(label, view, signoff, model, raw, table, setup_unc, hold_unc, periods, tree, threshold):
    clocks_view, flat = view
    clocks_signoff, flat_signoff = signoff
    lines = [label, "-" * len(label), ""]

    rows = []
    differences = []
    for group in sorted({row["group"] for row in flat.values()}, key=lambda name: (name == "management", name)):
        clock = next(row["clock"] for row in flat.values() if row["group"] == group)
        reference = clocks_view[(clock, "top")]
        period = periods[clock]
        for kind, checks in (("input", (("setup", "first", max), ("hold", "second", max))),
                             ("output", (("clock to output, late", "first", max),
                                         ("clock to output, early", "second", min)))):
            names = [name for name, row in flat.items() if row["group"] == group and row["kind"] == kind]
            for check, field, worst in checks:
                pairs = [(name, model[name][field], flat[name][field]) for name in names
                         if name in model and model[name][field] is not None and flat[name][field] is not None]
                lonely = [name for name in names if (flat[name][field] is None) != (model.get(name, {}).get(field) is None)]
                if lonely:
                    sys.exit(f"FAIL  {label}: {check} has an arc on one side only at {', '.join(lonely[:4])}")
                if not pairs:
                    continue
                liberty_value = worst(value for _, value, _ in pairs)
                flat_value = worst(value for _, _, value in pairs)
                largest = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
                differences += [(abs(lib - ref), name, check, lib, ref) for name, lib, ref in pairs]
                budget_in, budget_out = budget_of(table, names[0])
                if check == "setup":
                    slack = period - setup_unc - liberty_value - (reference + budget_in)
                elif check == "hold":
                    slack = reference - liberty_value - hold_unc
                elif field == "first":
                    slack = period + reference - setup_unc - budget_out - liberty_value
                else:
                    slack = liberty_value - reference - hold_unc
                side = "slack_max" if field == "first" else "slack_min"
                flat_slack = min(flat_signoff[name][side] for name in names if flat_signoff[name][side] is not None)
                ports = f"{group} {'inputs' if kind == 'input' else 'outputs'}"
                rows.append([ports, check, fmt(liberty_value), fmt(flat_value),
                             f"{largest[1] - largest[2]:+.1f}", fmt(slack), fmt(flat_slack)])
    lines += rst_table(["Ports", "Check", "Liberty (ps)", "Flat (ps)", "Largest difference (ps)",
                        "Budget slack, Liberty (ps)", "Budget slack, flat (ps)"], rows)

    lines += ["", f"Mean clock arrival at groups of registers, from the clock pin and with the sign-off's driving "
                  f"cell on it:", ""]
    rows = []
    for clock in ("clk_core", "clk_mgmt"):
        groups = sorted({group for (name, group) in clocks_view if name == clock},
                        key=lambda name: (name in ("top", "all"), name))
        for group in groups:
            title = {"top": "the top's own registers (budget reference)",
                     "all": "every register, the shards' included"}.get(group)
            if title is None:
                ports, direction = group.rsplit(" ", 1)
                title = f"{ports} {'input' if direction == 'in' else 'output'} registers"
            rows.append([clock, title, fmt(clocks_view[(clock, group)]), fmt(clocks_signoff[(clock, group)])])
        low, high = tree[clock]
        rows.append([clock, "Liberty clock tree path, min and max", f"{fmt(low)} to {fmt(high)}", ""])
    lines += rst_table(["Clock", "Registers", "From the pin (ps)", "With the driving cell (ps)"], rows)

    differences.sort(reverse=True)
    over = [entry for entry in differences if entry[0] > threshold]
    lines += ["", f"{len(over)} port arcs differ from flat by more than {threshold:g} ps."]
    if over:
        lines += [""] + rst_table(["Port", "Check", "Liberty (ps)", "Flat (ps)"],
                                  [[name, check, fmt(lib), fmt(ref)] for _, name, check, lib, ref in over[:10]])
    shift = [abs(raw[name][field] - flat[name][field]) for name in raw for field in ("first", "second")
             if raw[name]["kind"] == "output" and raw[name][field] is not None and name in flat
             and flat[name][field] is not None]
    lines += ["", f"The Liberty column times the model with the constraints' cell derates on the instance, as the "
                  f"chip must: the model's clock to output arcs carry no derate of their own, and without it they "
                  f"lie up to {max(shift, default=0):.1f} ps from flat timing. Its setup and hold arcs already "
                  f"hold the derates."]
    return lines, len(over)


parser = argparse.ArgumentParser()
parser.add_argument("--lefs", required=True)
parser.add_argument("--slow-libs", required=True)
parser.add_argument("--fast-libs", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--shard-netlist", required=True)
parser.add_argument("--top-parasitics", type=pathlib.Path, required=True, help="folder with SS.spef and FF.spef")
parser.add_argument("--shard-parasitics", type=pathlib.Path, required=True)
parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the functional constraints as signed off")
parser.add_argument("--views", type=pathlib.Path, required=True, help="folder with nrt_top_slow.lib and nrt_top_fast.lib")
parser.add_argument("--limits", type=pathlib.Path, required=True)
parser.add_argument("--run", required=True, help="command line of a router session")
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--threshold", type=float, default=3.0)
arguments = parser.parse_args()

arguments.out.mkdir(parents=True, exist_ok=True)
for path in (arguments.sdc, arguments.limits, pathlib.Path(arguments.top_netlist), pathlib.Path(arguments.shard_netlist)):
    if not path.is_file():
        sys.exit(f"FAIL  cannot read {path}")
view_sdc = arguments.out / "view.sdc"
view_sdc.write_text("".join(line for line in arguments.sdc.read_text().splitlines(keepends=True)
                            if not line.startswith("set_driving_cell")))
model_sdc = arguments.out / "model.sdc"
model_constraints(arguments.sdc, model_sdc)
raw_sdc = arguments.out / "model_raw.sdc"
raw_sdc.write_text("".join(line + "\n" for line in model_sdc.read_text().splitlines()
                           if not line.startswith("set_timing_derate")))
table, setup_unc, hold_unc = budgets(arguments.limits)

report = ["Liberty arcs beside flat timing", "===============================", "",
          "Each arc is the worst of the group's ports, counted from the clock pin with no uncertainty. The Liberty "
          "budget slack puts the budget at the mean clock arrival at the top's own registers, as the top's sign-off "
          "does. The flat one is flat timing with the functional constraints as signed off.", ""]
differing = 0
for corner, spef in CORNERS:
    liberty = arguments.views / f"nrt_top_{corner}.lib"
    if not liberty.is_file():
        sys.exit(f"FAIL  cannot read {liberty}")
    netlist = arguments.out / "wrapper.v"
    wrapper(liberty, netlist)
    flat_environment = dict(NRT_LEFS=arguments.lefs, NRT_LIBS=getattr(arguments, f"{corner}_libs"),
                            NRT_NETLISTS=f"{arguments.top_netlist} {arguments.shard_netlist}",
                            NRT_TOP_SPEF=str(arguments.top_parasitics / f"{spef}.spef"),
                            NRT_SHARD_SPEF=str(arguments.shard_parasitics / f"{spef}.spef"))
    sessions = {}
    for name, sdc in (("view", view_sdc), ("signoff", arguments.sdc)):
        out = arguments.out / f"flat_{name}_{corner}.txt"
        run_session(arguments, HERE / "arcs.tcl", dict(flat_environment, NRT_SDC=str(sdc), NRT_ARCS=str(out)),
                    arguments.out / f"flat_{name}_{corner}.log", "ARCS written")
        sessions[name] = read_flat(out)
    models = {}
    for name, sdc in (("model", model_sdc), ("raw", raw_sdc)):
        out = arguments.out / f"{name}_{corner}.txt"
        run_session(arguments, HERE / "model_arcs.tcl",
                    dict(NRT_LIB=str(liberty), NRT_WRAPPER=str(netlist), NRT_SDC=str(sdc), NRT_ARCS=str(out)),
                    arguments.out / f"{name}_{corner}.log", "MODEL ARCS written")
        models[name] = read_model(out)
    periods = {}
    for line in model_sdc.read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    tree = {clock: clock_tree(liberty, clock) for clock in ("clk_core", "clk_mgmt")}
    lines, over = corner_report(f"{corner.capitalize()} corner ({spef})", sessions["view"], sessions["signoff"],
                                models["model"], models["raw"], table, setup_unc, hold_unc, periods, tree,
                                arguments.threshold)
    report += lines + [""]
    differing += over

(arguments.out / "arcs.rst").write_text("\n".join(report))
print("\n".join(report))
if differing:
    sys.exit(f"ARCS FAIL: {differing} port arcs of the Liberty models differ from flat timing by more than "
             f"{arguments.threshold:g} ps")
print(f"ARCS PASS: every port arc of the Liberty models lies within {arguments.threshold:g} ps of flat timing")
