#!/usr/bin/env python3
"""Copies a top LEF with one vertical supply strap moved or widened, a bad input of the abstract comparison."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--left", type=float, required=True, help="left edge of the strap to change, in um")
parser.add_argument("--move", type=float, default=0.0, help="shift along x, in um")
parser.add_argument("--widen", type=float, default=0.0, help="added width, half on each side, in um")
arguments = parser.parse_args()

text = open(arguments.source).read()
pin = re.search(rf"\n  PIN {arguments.net}\n.*?\n  END {arguments.net}\n", text, re.S)
if not pin:
    raise SystemExit(f"no PIN {arguments.net} in {arguments.source}")
layer = re.search(rf"LAYER {arguments.layer} ;\n(.*?)(?=\n\s+LAYER |\n\s+END\n)", pin.group(0), re.S)
if not layer:
    raise SystemExit(f"no {arguments.layer} shapes in PIN {arguments.net}")
rect = re.search(rf"RECT\s+{arguments.left:.3f}\s+(\S+)\s+(\S+)\s+(\S+)\s*;", layer.group(1))
if not rect:
    raise SystemExit(f"no {arguments.layer} RECT of {arguments.net} starts at x {arguments.left:.3f}")

left = arguments.left + arguments.move - arguments.widen / 2
right = float(rect.group(2)) + arguments.move + arguments.widen / 2
changed = f"RECT  {left:.3f} {rect.group(1)} {right:.3f} {rect.group(3)} ;"
start = pin.start() + layer.start(1) + rect.start()
end = pin.start() + layer.start(1) + rect.end()
open(arguments.target, "w").write(text[:start] + changed + text[end:])
print(f"{arguments.net} strap on {arguments.layer} at x {arguments.left:.3f} to {rect.group(2)} written as "
      f"{left:.3f} to {right:.3f} into {arguments.target}")
