#!/usr/bin/env python3
# Per-cycle table of a merge proof trace
import argparse
import sys

COLUMNS = [
    ("rst_n", "rst_n", "bit"),
    ("valid", "station_valid", "bits"),
    ("deep", "station_deep", "bits"),
    ("push", "accepted", "bits"),
    ("grant0", "u_merge.grant0", "bits"),
    ("grant1", "u_merge.grant1", "bits"),
    ("pop", "station_pop", "bits"),
    ("push0", "merge0_push", "bit"),
    ("push1", "merge1_push", "bit"),
    ("ready0", "cmpl0_ready", "bit"),
    ("ready1", "cmpl1_ready", "bit"),
    ("xfer0", "cmpl0_transfer", "bit"),
    ("xfer1", "cmpl1_transfer", "bit"),
    ("slice0", "cmpl0_head_slice", "slice"),
    ("slice1", "cmpl1_head_slice", "slice"),
    ("backlog0", "cmpl0_backlog", "int"),
    ("backlog1", "cmpl1_backlog", "int"),
    ("passes", "pass_count", "lanes"),
]


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    current = {}
    time = None

    def close_step():
        if time is not None and time % 10 == 0:
            steps.append(dict(current))

    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                close_step()
                time = int(words[0][1:])
            elif words[0][0] == "b":
                current[words[1]] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                current[words[0][1:]] = words[0][0]
    close_step()
    signals = {}
    for code, full_names in names.items():
        for name in full_names:
            signals[name] = [step.get(code, "x") for step in steps]
    return signals, len(steps)


def find(signals, name):
    matches = [full for full in signals if full == name or full.endswith("." + name)]
    if not matches:
        sys.exit(f"trace_table: no signal {name} in the trace")
    return signals[min(matches, key=len)]


def show(value, kind):
    if "x" in value or "z" in value:
        return "x"
    number = int(value, 2)
    if kind == "bits":
        return "-" if number == 0 else ",".join(str(k) for k in range(len(value)) if number >> k & 1)
    if kind == "slice":
        return str(number)
    if kind == "lanes":
        return f"{number & 7}/{number >> 3}"
    return str(number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--failed", default="")
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--steps", type=int, default=0)
    arguments = parser.parse_args()

    signals, count = read_vcd(arguments.vcd)
    # The trace ends with the state after its last step, which repeats that step's inputs
    if arguments.steps:
        if arguments.steps > count:
            sys.exit(f"trace_table: the trace has {count} steps, fewer than {arguments.steps}")
        count = arguments.steps
    columns = COLUMNS + [(name, name, "int") for name in arguments.extra]
    table = [[title for title, _, _ in columns]]
    for cycle in range(count):
        table.append([show(find(signals, name)[cycle], kind) for _, name, kind in columns])
    table = [["cycle"] + row for row in [table[0]]] + [[str(k)] + row for k, row in enumerate(table[1:])]
    widths = [max(len(row[k]) for row in table) for k in range(len(table[0]))]

    print(f"# Written by formal/merge/trace_table.py from the trace {arguments.vcd}")
    if arguments.failed:
        print(f"failed: {arguments.failed}")
    print("Station bits, grants and pops list slice numbers; slice0/1 is the slice at each lane's port, and")
    print("passes gives the passes of the watched slice counted on lane 0/lane 1.")
    for row in table:
        print("  ".join(text.rjust(width) for text, width in zip(row, widths)))


if __name__ == "__main__":
    main()
