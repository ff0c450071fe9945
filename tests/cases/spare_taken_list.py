#!/usr/bin/env python3
"""Bad case of the spare check: a metal change's list of taken spares with one cell left out or one added."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the change's report")
    parser.add_argument("out", help="list to write")
    parser.add_argument("case", choices=["leave-out-flop", "leave-out-gate", "add-unused"])
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
    taken = [line.split() for line in lines if line.startswith("taken ")]
    gates = [fields for fields in taken if not fields[3].startswith("SDF")]
    flops = [fields for fields in taken if fields[3].startswith("SDF")]

    # Leaving a cell out
    if arguments.case.startswith("leave-out"):
        chosen = flops if arguments.case == "leave-out-flop" else gates
        if not chosen:
            sys.exit(f"no taken {arguments.case[len('leave-out-'):]} in {arguments.source}")
        name = chosen[0][1]
        kept = [line for line in lines if not (line.startswith("taken ") and line.split()[1] == name)]

    # The first taken gate's role in the first cluster that the change left whole, whose cell stays tied
    else:
        if not gates:
            sys.exit(f"no taken gate in {arguments.source}")
        used = {fields[2] for fields in taken}
        whole = [match.group(1) for match in (re.match(r"^left (c\d\d) ", line) for line in lines)
                 if match and match.group(1) not in used]
        if not whole:
            sys.exit(f"every cluster in {arguments.source} gave a cell")
        role = re.match(r"^spare_c\d\d_(\w+)$", gates[0][1]).group(1)
        name = f"spare_{whole[0]}_{role}"
        kept = lines + [f"taken {name} {whole[0]} {gates[0][3]}"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(name)


if __name__ == "__main__":
    main()
