#!/usr/bin/env python3
# Input vectors of a merge trace table, one cycle a line: reset, station pushes, host ready of both lanes and
# the watched slice, in hex
import argparse
import sys


def slices(text):
    if text == "-":
        return 0
    return sum(1 << int(number) for number in text.split(","))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.table) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    header = next((index for index, words in enumerate(lines) if words[:2] == ["cycle", "rst_n"]), None)
    if header is None:
        sys.exit(f"trace_vectors: no header line in {arguments.table}")
    names = lines[header]
    needed = ["rst_n", "push", "ready0", "ready1", "watched_slice"]
    missing = [name for name in needed if name not in names]
    if missing:
        sys.exit(f"trace_vectors: no column {' '.join(missing)} in {arguments.table}")
    rows = lines[header + 1:]
    with open(arguments.out, "w") as out:
        for number, row in enumerate(rows):
            if len(row) != len(names) or row[0] != str(number):
                sys.exit(f"trace_vectors: unread row {' '.join(row)}")
            value = dict(zip(names, row))
            out.write(f"{int(value['rst_n']):x} {slices(value['push']):02x} {int(value['ready0']):x} "
                      f"{int(value['ready1']):x} {int(value['watched_slice']):x}\n")
    print(f"{len(rows)} cycles from {arguments.table}")


if __name__ == "__main__":
    main()
