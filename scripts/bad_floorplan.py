#!/usr/bin/env python3
"""Write a copy of a placed shard DEF with three planted faults: one memory turned to R0 in its
pair, one east pin moved to the south edge, and the first chain's scan input cut from its flop."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
turned = re.subn(r"(- \S+ fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
moved = re.subn(r"(- x_req_a_out_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)",
                lambda match: f"{match.group(1)}{int(match.group(2)) // 2} 0{match.group(4)}", turned[0], count=1, flags=re.S)
cut = re.subn(r"(\( PIN scan_in\[0\] \)) \( \S+ SI \)", r"\1", moved[0], count=1)
if turned[1] != 1 or moved[1] != 1 or cut[1] != 1:
    sys.exit("could not plant the faults in the DEF")
open(target, "w").write(cut[0])
