#!/usr/bin/env python3
"""Writes the [frozen] table of the slice ECO's sign-off configuration from the ECO's change report.

Fill and decap cells are left out, since the frozen check does not count them.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed_gates = []
    added_registers = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "removed":
                if not words[2].startswith(("FILLER", "DECAP")):
                    removed_gates.append(words[1])
            elif words[0] == "added" and words[2].startswith("SDF"):
                added_registers.append(words[1])
    if not added_registers:
        print(f"ERROR: {args.changes} lists no added register", file=sys.stderr)
        sys.exit(1)

    def names(items):
        return "".join(f'  "{name}",\n' for name in sorted(items))

    with open(args.out, "w") as out:
        out.write("# Frozen table of the drop-flag ECO on the slice, written by flow/eco/frozen_table.py from\n")
        out.write(f"# {args.changes}; make eco-frozen-table writes it again and says when it changed.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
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


if __name__ == "__main__":
    main()
