#!/usr/bin/env python3
"""A level's sign-off run was made on these layout files: its report lists their checksums among its inputs."""
import argparse
import hashlib
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", type=pathlib.Path, required=True, help="the run's report.json")
parser.add_argument("files", nargs="+", type=pathlib.Path, help="layout files that the run must have read")
arguments = parser.parse_args()

try:
    report = json.loads(arguments.report.read_text())
    inputs = set(report["inputs"].values())
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL  {arguments.report}: no sign-off report ({error})")

stale = []
digests = []
for path in arguments.files:
    try:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    digests.append(f"{digest}  {path.name}")
    if digest not in inputs:
        stale.append(str(path))
if stale:
    sys.exit(f"FAIL  the sign-off run of {arguments.report.parent} was not made on {', '.join(stale)}: "
             f"run it again before the hand-off")
print(f"{report.get('name', '?')}: sign-off {report.get('verdict', '?')} on")
print("\n".join(digests))
