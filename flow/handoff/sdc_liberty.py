"""Copy of a kit Liberty file in which each clock gate's open-gate arc holds without condition.

The kit's clock gates split the CLK to GCLK fall arc into an arc for an open gate, under the condition
"(ENA) + (!ENA * SE)", and one for a closed gate. With scan_en held high by case analysis, OpenSTA then
drops the rising edge at GCLK, and every register behind a gate loses its clock in the shift mode.
Sign-off reads the libraries with the open-gate condition removed, and the hand-off sessions do too.
"""

import argparse
import re
import sys


def open_gate(condition):
    """True where the condition holds for a gate opened by ENA alone and by SE alone."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[\sA-Za-z()]*", expression):
        raise ValueError(f"cannot read the condition {condition!r}")
    names = set(re.findall(r"\b[A-Z][A-Za-z0-9_]*\b", expression))
    if not names <= {"ENA", "SE", "CLK"}:
        raise ValueError(f"unexpected pin in the condition {condition!r}")
    results = []
    for enable, scan in ((1, 0), (0, 1)):
        results.append(bool(eval(expression, {}, {"ENA": enable, "SE": scan, "CLK": 1})))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = file.readlines()

    written = []
    depth = 0
    gate_pin_depth = None
    timing = None
    changed = 0
    for line in lines:
        opening = line.count("{")
        closing = line.count("}")
        if timing is not None:
            timing.append(line)
            depth += opening - closing
            if depth == timing_depth:
                kind = "".join(timing)
                arc = re.search(r"timing_type\s*:\s*(\w+)", kind)
                when = [index for index, text in enumerate(timing) if re.match(r"\s*when\s*:", text)]
                if arc and arc.group(1).startswith("combinational") and len(when) == 1:
                    condition = re.match(r'\s*when\s*:\s*"([^"]*)"', timing[when[0]]).group(1)
                    if open_gate(condition):
                        del timing[when[0]]
                        changed += 1
                written.extend(timing)
                timing = None
            continue
        if gate_pin_depth is not None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing = [line]
            timing_depth = depth
            depth += opening - closing
            continue
        if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
            gate_pin_depth = depth
        depth += opening - closing
        if gate_pin_depth is not None and depth < gate_pin_depth:
            gate_pin_depth = None
        written.append(line)

    if depth != 0:
        sys.exit(f"FAIL {arguments.source}: unbalanced groups")
    if changed == 0:
        sys.exit(f"FAIL {arguments.source}: no clock gate arc with an open-gate condition")
    with open(arguments.copy, "w") as file:
        file.writelines(written)
    print(f"{arguments.copy}: {changed} clock gate arcs without their open-gate condition")


if __name__ == "__main__":
    main()
