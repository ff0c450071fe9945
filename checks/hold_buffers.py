"""Share of hold buffers in the standard-cell area of each level."""

import argparse
import re
import sys

from layout_files import CheckError, Def, read_lef, routed_layout

LIMIT_PCT = 10.0

# Hold repair names its buffers hold<N>, and the kit's HB cells are delay cells that only hold
# repair picks. Any other buffer counts as logic.
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d+x\w+_ASAP7_75t_(R|L|SL)$")


def share(path, macros, routed):
    layout = routed_layout(path) if routed else Def(path)
    total = 0.0
    hold = 0.0
    hold_cells = 0
    for component, macro in layout.cells(macros):
        total += macro.area
        if HOLD_NAME.search(component.name) or HOLD_MASTER.match(component.master):
            hold += macro.area
            hold_cells += 1
    if total == 0:
        raise CheckError(f"{path}: no standard cells")
    percent = 100.0 * hold / total
    verdict = "PASS" if percent < LIMIT_PCT else "FAIL"
    stage = "routed" if layout.routed else "not routed"
    print(f"{verdict} hold_buffers {path} ({stage}): {hold_cells} hold cells, {hold:.1f} of {total:.1f} um2, "
          f"{percent:.2f}% (limit under {LIMIT_PCT:.0f}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", action="store_true", help="every input must be a routed DEF")
    parser.add_argument("--lef", required=True, help="standard-cell LEF files, separated by spaces")
    parser.add_argument("layouts", nargs="+", help="DEF of each level")
    arguments = parser.parse_args()
    passed = True
    try:
        macros = read_lef(arguments.lef.split())
    except CheckError as error:
        print(f"FAIL hold_buffers: {error}")
        return 1
    for path in arguments.layouts:
        try:
            passed = share(path, macros, arguments.routed) and passed
        except CheckError as error:
            print(f"FAIL hold_buffers: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
