#!/usr/bin/env python3
"""Copy an SDF file with the hold requirements of one register's D pin raised.

Usage: raise_hold.py IN.sdf INSTANCE VALUE OUT.sdf

INSTANCE is the register's name in the netlist, VALUE the new hold requirement in ns for both
edges of D against its clock. The copy is a bad input for the power-up rule of the revision
test. The script stops when the instance or its D hold checks are not found.
"""
import re
import sys


def sdf_name(name):
    return re.sub(r"([\[\]$.])", r"\\\1", name)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    source, instance, value, target = sys.argv[1:]
    float(value)
    wanted = f"(INSTANCE {sdf_name(instance)})"
    lines = open(source).read().split("\n")
    start = [i for i, line in enumerate(lines) if line.strip() == wanted]
    if len(start) != 1:
        raise SystemExit(f"raise_hold: {len(start)} cells named {instance} in {source}")
    raised = 0
    hold = re.compile(r"^(\s*\(HOLD \((posedge|negedge) D\) \((posedge|negedge) CLK\) )\([-0-9.:]+\)\)\s*$")
    for i in range(start[0] + 1, len(lines)):
        if lines[i].strip().startswith("(INSTANCE "):
            break
        match = hold.match(lines[i])
        if match:
            lines[i] = f"{match.group(1)}({value}::{value}))"
            raised += 1
    if raised != 2:
        raise SystemExit(f"raise_hold: {raised} hold checks of D found on {instance}, not 2")
    with open(target, "w") as out:
        out.write("\n".join(lines))
    print(f"raise_hold: {instance} D hold raised to {value} ns on both edges")


if __name__ == "__main__":
    main()
