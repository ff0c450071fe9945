"""Writes a broken copy of a hand-off view for the read-back's fault test.

views_broken.py lef IN OUT    keeps the first half of a LEF file, cut inside a pin
views_broken.py spef IN OUT   renames the first net of a SPEF file in place
"""
import re
import sys

kind, source, target = sys.argv[1:4]
with open(source) as channel:
    text = channel.read()

if kind == "lef":
    lines = text.splitlines(keepends=True)
    middle = len(lines) // 2
    while middle < len(lines) and "RECT" not in lines[middle]:
        middle += 1
    broken = "".join(lines[:middle])
    print(f"{target}: {middle} of {len(lines)} lines of {source}")
elif kind == "spef":
    match = re.search(r"^\*D_NET (\S+)", text, re.M)
    if not match:
        sys.exit(f"no *D_NET in {source}")
    name = match.group(1)
    # A mapped name is renamed in the name map, so the file stays well formed.
    if name.startswith("*"):
        match = re.compile(rf"^{re.escape(name)}\s+(\S+)", re.M).search(text, 0, match.start())
        if not match:
            sys.exit(f"no name map entry {name} in {source}")
        name = match.group(1)
    broken = text[:match.start(1)] + name + "_renamed" + text[match.end(1):]
    print(f"{target}: net {name} renamed to {name}_renamed")
else:
    sys.exit(f"unknown kind {kind}")

with open(target, "w") as channel:
    channel.write(broken)
