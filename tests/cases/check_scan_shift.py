"""Bad case for the scan shift check: one flop of a chain is bypassed, so the chain is one flop short."""

import re
import sys

netlist, report, chain, position, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]

names = {}
for line in open(report):
    fields = line.split()
    if len(fields) == 3 and not line.startswith("#") and int(fields[0]) == chain:
        names[int(fields[1])] = fields[2].replace("\\", "")
text = open(netlist).read()


def scan_input(name):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\([^;]*?\.SI\()([^)]+)(\))", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flop {name} in {netlist}")
    return pattern, match


# The flop behind the bypassed one takes its scan input from the bypassed flop's scan input.
_, bypassed = scan_input(names[position])
pattern, behind = scan_input(names[position + 1])
text = text[:behind.start(2)] + bypassed.group(2) + text[behind.end(2):]
open(output, "w").write(text)
print(f"chain {chain}: {names[position]} bypassed, {names[position + 1]} now shifts from {bypassed.group(2)}")
