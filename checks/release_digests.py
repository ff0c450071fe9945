#!/usr/bin/env python3
"""Final netlists and DEFs of a release against the sha256 digests recorded when it was signed off."""

import argparse
import hashlib
import os
import re
import sys

DIGEST_LINE = re.compile(r"^([0-9a-f]{64})\s+(\S+)$")


class CheckError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"no record {path}")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = DIGEST_LINE.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: not a digest line: {text}")
            if match.group(2) in entries:
                raise CheckError(f"{path}:{number}: {match.group(2)} is recorded twice")
            entries[match.group(2)] = match.group(1)
    if not entries:
        raise CheckError(f"{path} records no file")
    return entries


# A file is named as the record names it, and may be read from another path given after an equals sign.
def named_files(entries):
    return [tuple(entry.split("=", 1)) if "=" in entry else (entry, entry) for entry in entries]


def check(arguments):
    label = f"release_digests {arguments.release}"
    try:
        record = read_record(arguments.record)
    except (CheckError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return False

    files = named_files(arguments.files)
    failed = 0
    for name, path in files:
        if name not in record:
            print(f"FAIL {label} {name}: not in the record {arguments.record}")
            failed += 1
        elif not os.path.isfile(path):
            print(f"FAIL {label} {name}: missing" + (f" ({path})" if path != name else ""))
            failed += 1
        else:
            found = digest(path)
            if found == record[name]:
                print(f"equal {name} {found[:16]}")
            else:
                print(f"FAIL {label} {name}: sha256 {found}, recorded {record[name]}")
                failed += 1

    # A line that no shipped file matches means that the record and the release's file list have drifted apart.
    for name in sorted(set(record) - {name for name, _ in files}):
        print(f"FAIL {label}: the record lists {name}, which the release does not ship")
        failed += 1

    if failed:
        print(f"FAIL {label}: {failed} of {len(arguments.files)} files differ from the record, are missing or "
              f"are not recorded")
        return False
    print(f"PASS {label}: {len(arguments.files)} of {len(arguments.files)} files equal to {arguments.record}")
    return True


def record(arguments):
    lines = [f"# Release {arguments.release}: sha256 of {arguments.what}",
             f"# Written by checks/release_digests.py record from {arguments.source}"]
    for name, path in named_files(arguments.files):
        if not os.path.isfile(path):
            print(f"FAIL release_digests {arguments.release}: {path} is missing, so nothing was recorded")
            return False
        lines.append(f"{digest(path)}  {name}")
    with open(arguments.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"recorded {len(arguments.files)} files of release {arguments.release} in {arguments.record}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--release", required=True)
    parser.add_argument("--record", required=True, help="digest file of the release")
    parser.add_argument("--source", default="the build folder", help="where a new record was taken from")
    parser.add_argument("--what", default="the final netlist and DEF of each level", help="title of a new record")
    parser.add_argument("files", nargs="*", help="files of the release from the project root, as NAME or NAME=PATH")
    arguments = parser.parse_intermixed_args()
    if not arguments.files:
        print(f"FAIL release_digests {arguments.release}: no file is listed for the release")
        sys.exit(1)
    passed = check(arguments) if arguments.action == "check" else record(arguments)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
