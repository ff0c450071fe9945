"""Compares port slacks timed through a timing model with those of flat timing, by port group."""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--kind", required=True, choices=["port", "pin"])
parser.add_argument("--label", required=True)
parser.add_argument("--group", action="append", default=[], help="NAME=REGEX, first match wins")
parser.add_argument("--optimistic", type=float, required=True, help="ps a model may be optimistic")
parser.add_argument("--pessimistic", type=float, required=True, help="ps a model may be pessimistic")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL timing_models {arguments.label}: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number} is not a slack line")
        kind, name, direction, setup, hold = fields
        if kind != arguments.kind:
            continue
        try:
            slacks[name] = (direction, float(setup), float(hold))
        except ValueError:
            fail(f"{path}:{number} has a slack that is not a number")
    if not slacks:
        fail(f"{path} has no {arguments.kind} lines")
    return slacks


groups = []
for rule in arguments.group:
    name, _, pattern = rule.partition("=")
    groups.append((name, re.compile(pattern)))

flat = read_slacks(arguments.flat)
model = read_slacks(arguments.model)
missing = sorted(set(flat) ^ set(model))
if missing:
    fail(f"{len(missing)} names in one file only, such as {missing[0]}")

# Differences
# A positive difference is model slack above flat slack, so the model is optimistic there. A check that
# one side has and the other lacks is a miss of its own.
rows = {}
misses = []
for name, (direction, flat_setup, flat_hold) in sorted(flat.items()):
    model_direction, model_setup, model_hold = model[name]
    if model_direction != direction:
        fail(f"{name} is {direction} flat and {model_direction} in the model")
    if direction == "clock":
        continue
    group = next((group for group, pattern in groups if pattern.fullmatch(name)), None)
    if group is None:
        fail(f"{name} is in no port group")
    row = rows.setdefault((group, direction), {"count": 0})
    row["count"] += 1
    for side, flat_slack, model_slack in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
        if math.isinf(flat_slack) and math.isinf(model_slack):
            continue
        if math.isinf(flat_slack) or math.isinf(model_slack):
            where = "flat timing" if math.isinf(model_slack) else "the model"
            misses.append(f"{name} {side} is checked only in {where}")
            continue
        difference = model_slack - flat_slack
        for sense, value in (("optimistic", difference), ("pessimistic", -difference)):
            key = f"{side} {sense}"
            if key not in row or value > row[key][0]:
                row[key] = (value, name)

# Table
columns = ["setup optimistic", "setup pessimistic", "hold optimistic", "hold pessimistic"]
print(f"{arguments.label}: model slack against flat slack (ps), largest difference each way")
print(f"{'group':<10} {'direction':<9} {'count':>5}  " + "  ".join(f"{column:>17}" for column in columns) +
      "  worst")
for (group, direction), row in sorted(rows.items()):
    cells = []
    worst = (-math.inf, "")
    for column in columns:
        if column in row:
            value, name = row[column]
            cells.append(f"{max(value, 0.0):17.1f}")
            limit = arguments.optimistic if column.split()[1] == "optimistic" else arguments.pessimistic
            if value - limit > worst[0]:
                worst = (value - limit, f"{column} at {name}")
            if value > limit:
                misses.append(f"{group} {direction} {column} by {value:.1f} ps at {name}, limit {limit:g}")
        else:
            cells.append(f"{'-':>17}")
    print(f"{group:<10} {direction:<9} {row['count']:>5}  " + "  ".join(cells) + f"  {worst[1]}")

if misses:
    for miss in misses:
        print(f"over: {miss}")
    fail(f"{len(misses)} differences over the limits, such as {misses[0]}")
print(f"PASS timing_models {arguments.label}: within {arguments.optimistic:g} ps optimistic and "
      f"{arguments.pessimistic:g} ps pessimistic")
