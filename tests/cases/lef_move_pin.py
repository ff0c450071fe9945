#!/usr/bin/env python3
"""Copies a LEF with the first pin rectangle moved by one 0.054 um step, a bad input of the slice LEF check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(\n\s+RECT\s+)([0-9.]+)(\s+)([0-9.]+)(\s+)([0-9.]+)", text)
if not match:
    sys.exit(f"no RECT line in {source}")
moved = f"{match.group(1)}{float(match.group(2)) + 0.054:.3f}{match.group(3)}{match.group(4)}{match.group(5)}" \
        f"{float(match.group(6)) + 0.054:.3f}"
text = text[:match.start()] + moved + text[match.end():]
open(target, "w").write(text)
print(f"moved the first pin rectangle of {source} by 0.054 um into {target}")
