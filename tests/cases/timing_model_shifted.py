"""Writes a copy of a Liberty timing model with the arcs of one type on one pin shifted by a time.

Usage: timing_model_shifted.py MODEL OUTPUT PIN TIMING_TYPE SHIFT_PS
The tables of every timing group of that type on that pin get SHIFT_PS added to each value, so that
timing_model_shifted.py oct_top_ss.lib bad.lib cmpl0_ready hold_rising -10 lowers one hold requirement
by 10 ps and leaves the model optimistic for hold at that port.
"""
import re
import sys

model, output, pin, timing_type, shift = sys.argv[1:6]
shift = float(shift)
lines = open(model).read().split("\n")

in_pin = False
in_timing = False
timing_start = 0
shifted = 0
depth = 0
pin_depth = None
for index, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        in_pin = True
        pin_depth = depth
    if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
        in_timing = True
        timing_start = index
        matched = False
    if in_timing and re.match(rf"\s*timing_type : {timing_type};", line):
        matched = True
    if in_timing and matched and re.match(r'\s*values\(', line):
        row = index
        while True:
            lines[row] = re.sub(r"-?\d+(\.\d+)?(?=[,\"])",
                                lambda number: f"{float(number.group(0)) + shift:g}", lines[row])
            if lines[row].rstrip().endswith(");"):
                break
            row += 1
        shifted += 1
    depth += line.count("{") - line.count("}")
    if in_timing and depth <= pin_depth + 1 and index > timing_start:
        in_timing = False
    if in_pin and depth <= pin_depth:
        in_pin = False

if shifted == 0:
    sys.exit(f"no {timing_type} table on pin {pin} in {model}")
with open(output, "w") as channel:
    channel.write("\n".join(lines))
print(f"wrote {output}: {shifted} {timing_type} tables of {pin} shifted by {shift:g} ps")
