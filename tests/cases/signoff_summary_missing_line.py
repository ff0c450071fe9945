"""Copy of the sign-off step logs with the hold line of the flat func FF session taken out."""

import os
import re
import shutil
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "check_flat_timing.log")
    with open(path) as handle:
        lines = handle.readlines()

    # The session's verdict line stays, so only the missing figure can fail it.
    session = None
    for index, line in enumerate(lines):
        if line.startswith("flat timing func FF:"):
            session = index
        elif session is not None and re.match(r"^hold\s+WNS ", line):
            print(f"removed from {path}: {line.strip()}")
            del lines[index]
            break
    else:
        sys.exit(f"no hold line of the func FF session in {path}")
    with open(path, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
