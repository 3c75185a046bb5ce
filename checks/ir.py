#!/usr/bin/env python3
"""Static IR drop of the shard and the top added up, for each rail."""
import argparse
import json
import pathlib
import re
import sys

BUDGET_PCT = 2.5
RAILS = ("VDD", "VSS")


def rail_drops(folder):
    """{rail: drop in % of the supply} from one level's sign-off report, or a reason why there is none."""
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return f"{report_path}: cannot be read ({error})"
    check = report.get("checks", {}).get("ir")
    if not check:
        return f"{report_path}: has no ir check (run {report.get('verdict', '?')}, not run: {', '.join(report.get('not_run', []))})"
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        return f"{report_path}: ir check ({check.get('status')}) gives no ir_drop_pct"

    drops = {}
    items = {item["name"]: item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if not item:
            return f"{report_path}: no item drop/{rail}"
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value or item.get("status") == "error":
            return f"{report_path}: drop/{rail} is not a measured figure: {item.get('text')!r}"
        if not (folder / "ir" / f"{rail}.voltage.csv").is_file():
            return f"{folder / 'ir'}: no voltage file of {rail}"
        drops[rail] = float(value.group(1))
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        return f"{report_path}: ir_drop_pct {figure} is not the worst rail ({drops})"
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--shard", required=True, type=pathlib.Path, help="sign-off folder of the shard")
parser.add_argument("--top", required=True, type=pathlib.Path, help="sign-off folder of the top")
arguments = parser.parse_args()

levels = {"nrt_shard": rail_drops(arguments.shard), "nrt_top": rail_drops(arguments.top)}
missing = [text for text in levels.values() if isinstance(text, str)]
for text in missing:
    print(f"FAIL  {text}")
if missing:
    sys.exit(1)

failed = False
for rail in RAILS:
    shard, top = levels["nrt_shard"][rail], levels["nrt_top"][rail]
    verdict = "pass" if shard + top <= BUDGET_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict:5} {rail}: shard {shard:.3f}% + top {top:.3f}% = {shard + top:.3f}% (at most {BUDGET_PCT:g}%)")
sys.exit(1 if failed else 0)
