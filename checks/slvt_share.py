"""Share of SLVT cells in each level's layout or netlist."""

import argparse
import re
import sys

from layout_files import CheckError, Def, read_text, routed_layout

LIMIT_PCT = 28.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Masters of every placed or instantiated cell
def masters(path):
    if path.endswith(".def"):
        return [component.master for component in Def(path).components]
    text = read_text(path)
    found = re.findall(r"^\s*(\S+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    if not found:
        raise CheckError(f"{path}: no ASAP7 cells")
    return found


def share(path, routed):
    if routed:
        routed_layout(path)
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master in masters(path):
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError(f"{path}: no logic cells")
    percent = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share {path}: {flavours['SL']} SLVT of {cells} cells, {percent:.1f}% "
          f"(RVT {flavours['R']}, LVT {flavours['L']}; limit {LIMIT_PCT:.0f}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", action="store_true", help="every input must be a routed DEF")
    parser.add_argument("layouts", nargs="+", help="DEF or Verilog netlist of each level")
    arguments = parser.parse_args()
    passed = True
    for path in arguments.layouts:
        try:
            passed = share(path, arguments.routed) and passed
        except CheckError as error:
            print(f"FAIL slvt_share: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
