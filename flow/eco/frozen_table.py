#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the ECO's change report.

For the slice, fill and decap cells are left out, since the frozen check does not count them. For the top, the
nets whose wires the router changed besides the touched ones are found by comparing the routing of each net in
the start and the final DEF.
"""
import argparse
import re
import sys


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def names(items):
    return "".join(f'  "{name}",\n' for name in sorted(set(items)))


def def_nets(path):
    """Routing text of each regular net of a DEF, connections left out."""
    nets = {}
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for record in text[start:end].split("\n    - ")[1:]:
        name = record.split(None, 1)[0]
        routing = record.find("+ ROUTED")
        nets[name] = record[routing:] if routing >= 0 else ""
    return nets


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def slice_table(args, out):
    removed_gates = []
    added_registers = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if len(words) < 3:
                continue
            if words[0] == "removed" and not words[2].startswith(("FILLER", "DECAP")):
                removed_gates.append(words[1])
            elif words[0] == "added" and words[2].startswith("SDF"):
                added_registers.append(words[1])
    if not added_registers:
        fail(f"{args.changes} lists no added register")
    out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    out.write("except = [\n")
    out.write("  # the new register, a new sink on the nearest leaf of the tree\n")
    out.write(names(added_registers))
    out.write("  # gates of the old read-data cone of cfg_rdata[2], which nothing reads after the change\n")
    out.write(names(removed_gates))
    out.write("]\n")
    out.write('reason = "The ECO adds the DROP_SEEN register and its cone, and the register is a new sink on '
              'the nearest leaf of the clock tree. It removes the dead gates of the old cone of cfg_rdata[2]. '
              'Every other cell keeps its place, and the tree keeps its cells and its other sinks."\n')


def top_table(args, out):
    buffers = []
    loads = []
    ports = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "added":
                buffers.append(words[1])
                ports.append(words[3])
            elif words and words[0] == "rewired":
                loads.append(unescape(words[1]))
    if not buffers:
        fail(f"{args.changes} lists no added buffer")
    start = def_nets(args.start)
    final = def_nets(args.final)
    touched = set(ports) | {f"eco_desc_in_net_{index}" for index in range(len(buffers))}
    neighbours = sorted(unescape(name) for name in final
                        if name not in touched and start.get(name) != final[name])
    removed = sorted(set(start) - set(final))
    if removed:
        fail(f"nets of the start are gone from the final DEF: {removed[:5]}")
    layers = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
    out.write('keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]\n')
    out.write("layers = [" + ", ".join(f'"{layer}"' for layer in layers) + "]\n")
    out.write("except = [\n")
    out.write(f"  # the {len(buffers)} new pin buffers and their output nets\n")
    out.write('  "eco_desc_in_*",\n')
    out.write("  # the descriptor input nets, now from each pin to its buffer\n")
    out.write('  "desc*",\n')
    out.write("  # the first gates of the descriptor inputs, which now take the buffers' outputs\n")
    out.write(names(loads))
    out.write("  # nets beside the new wires whose own wires the router moved to make room\n")
    out.write(names(neighbours))
    out.write("]\n")
    out.write(f'reason = "The top ECO adds a buffer at each of the {len(buffers)} descriptor input pins, so that '
              "the top's timing model no longer gives the wire to the first gate as a lumped pin capacitance. "
              "Each first gate takes the buffer's output, each input net is routed again from its pin to its "
              "buffer, and the router moved wires of the listed neighbouring nets. Every other cell, net and "
              'wire is as in 1.0."\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", help="final DEF, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "top" and not args.final:
        fail("the top's table needs --final")

    with open(args.out, "w") as out:
        out.write(f"# Frozen table of the {args.level} ECO, written by flow/eco/frozen_table.py from\n")
        out.write(f"# {args.changes}; make eco-frozen-tables writes it again and says when it changed.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        (slice_table if args.level == "slice" else top_table)(args, out)


if __name__ == "__main__":
    main()
