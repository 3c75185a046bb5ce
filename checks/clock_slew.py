#!/usr/bin/env python3
"""Clock-path slew of one level's final layout, at each corner, in each mode whose SDC limits it."""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def sdc_lines(path):
    """Command lines of an SDC, continuations joined and comments dropped."""
    text = re.sub(r"\\\n", " ", path.read_text())
    return [line.split("#")[0].strip() for line in text.splitlines() if line.split("#")[0].strip()]


def limits_clock_path(path):
    return any(re.match(r"set_max_transition\b", line) and "-clock_path" in line.split() for line in sdc_lines(path))


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--sdc", nargs="+", required=True, type=pathlib.Path, help="the level's SDC, one a mode")
parser.add_argument("--def", dest="layout", required=True, help="final DEF as sign-off read it")
parser.add_argument("--parasitics", required=True, type=pathlib.Path, help="sign-off's parasitics folder")
parser.add_argument("--lefs", required=True)
parser.add_argument("--slow-libs", required=True)
parser.add_argument("--fast-libs", required=True)
parser.add_argument("--run", required=True, help="command line of a place-and-route session")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

try:
    limited = [sdc for sdc in arguments.sdc if limits_clock_path(sdc)]
except OSError as error:
    sys.exit(f"FAIL  {arguments.level}: cannot read {error.filename}")
if not limited:
    print(f"n/a   {arguments.level}: no clock-path slew limit is set (set_max_transition -clock_path) "
          f"in {' '.join(map(str, arguments.sdc))}, so there is nothing to measure")
    sys.exit(0)

arguments.out.mkdir(parents=True, exist_ok=True)
script = pathlib.Path(__file__).with_name("clock_slew.tcl").resolve()
failed = False
for sdc in limited:
    mode = sdc.name.split(".")[-2]
    for corner, spef in CORNERS.items():
        log = arguments.out / f"{arguments.level}.{mode}.{corner}.log"
        environment = dict(os.environ, CHECK_LEFS=arguments.lefs, CHECK_LIBS=getattr(arguments, f"{corner}_libs"),
                           CHECK_DEF=arguments.layout, CHECK_SPEF=str(arguments.parasitics / f"{spef}.spef"),
                           CHECK_SDC=str(sdc))
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(arguments.run) + [str(script)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        text = log.read_text()
        counted = re.search(r"^PINS (\d+) OVER (\d+)$", text, re.M)
        worst = re.search(r"^WORST (\S+) (\S+)$", text, re.M)
        limits = re.findall(r"^LIMIT (\S+) (\S+)$", text, re.M)
        name = f"{arguments.level} {mode} {corner}"
        if status != 0 or not counted or not worst or int(counted.group(1)) == 0:
            print(f"FAIL  {name}: the session did not measure the clock tree (exit {status}), see {log}")
            failed = True
            continue
        over = int(counted.group(2))
        failed |= over > 0
        limit_text = ", ".join(f"{clock} {value} ps" for clock, value in limits)
        print(f"{'FAIL' if over else 'pass':5} {name}: {over} of {counted.group(1)} clock pins over the limit "
              f"({limit_text}); worst {worst.group(2)} ps at {worst.group(1)}")
        for line in re.findall(r"^OVER .*$", text, re.M)[:10]:
            print(f"      {line}")
sys.exit(1 if failed else 0)
