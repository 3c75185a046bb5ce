#!/usr/bin/env python3
"""Faulty copies of a hand-off SDC, on which the hand-off SDC check must fail."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdc", required=True, type=pathlib.Path)
parser.add_argument("--arrival", required=True, type=pathlib.Path, help="clock arrival at the registers, slow corner")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--port", default="pipe*_req_valid", help="a port pattern of the SDC to misspell")
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

text = arguments.sdc.read_text()
arguments.out.mkdir(parents=True, exist_ok=True)

# the latest register of the clock in place of the reference
found = re.search(rf"^# {re.escape(arguments.clock)} reference (\S+)$", text, re.M)
if not found:
    sys.exit(f"FAIL  {arguments.sdc} names no {arguments.clock} reference")
reference = found.group(1)
registers = [line.split("\t") for line in arguments.arrival.read_text().splitlines()]
latest = max((fields for fields in registers if fields[0] == arguments.clock), key=lambda fields: float(fields[3]))[1]
written = f"[get_pins {{{reference}}}]"
if written not in text or latest == reference:
    sys.exit(f"FAIL  cannot move the {arguments.clock} reference of {arguments.sdc}")
(arguments.out / "other_register.sdc").write_text(text.replace(written, f"[get_pins {{{latest}}}]"))
print(f"other_register.sdc: {arguments.clock} counts from {latest} in place of {reference}")

# sign-off's procedures sourced again
lines = text.splitlines(keepends=True)
(arguments.out / "sourced.sdc").write_text("".join(lines[:1] + ["source /opt/signoff/sdc.tcl\n"] + lines[1:]))
print("sourced.sdc: sources sign-off's procedures")

# a port pattern that matches nothing
if arguments.port not in text:
    sys.exit(f"FAIL  {arguments.sdc} has no port pattern {arguments.port}")
misspelled = arguments.port.replace("_", "__", 1)
(arguments.out / "unmatched.sdc").write_text(text.replace(arguments.port, misspelled))
print(f"unmatched.sdc: {misspelled} in place of {arguments.port}")
