#!/usr/bin/env python3
"""Bad inputs of the release digest check: a copy of a file with one byte changed, or of a record with one digest
changed."""

import argparse
import os


def changed_byte(source, target):
    data = bytearray(open(source, "rb").read())
    offset = len(data) // 2
    while offset < len(data) and not chr(data[offset]).isdigit():
        offset += 1
    if offset == len(data):
        raise SystemExit(f"no digit in the second half of {source}")
    old = chr(data[offset])
    data[offset] = ord(str((int(old) + 1) % 10))
    open(target, "wb").write(data)
    print(f"copied {source} to {target} with byte {offset} changed from {old} to {chr(data[offset])}")


def changed_digest(source, target):
    lines = open(source).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip() and not line.startswith("#"):
            lines[index] = ("1" if line[0] == "0" else "0") + line[1:]
            open(target, "w").write("".join(lines))
            print(f"copied {source} to {target} with the first digit of the digest of {line.split()[1]} changed")
            return
    raise SystemExit(f"no digest line in {source}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", choices=["changed-byte", "changed-digest"])
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
(changed_byte if arguments.case == "changed-byte" else changed_digest)(arguments.source, arguments.target)
