"""Utilization of the routed slice and the plain channels between slices at the top."""

import argparse
import sys

from layout_files import CheckError, Def, read_lef, read_sites, routed_layout

TARGET_PCT = 53.0
TOLERANCE_POINTS = 3.0
CHANNEL_LIMIT_UM = 12.0


def core_box(layout, sites):
    boxes = layout.row_boxes(sites)
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


# Cells, taps and macros over the core, without fill and decap
def slice_utilization(path, macros, sites, routed):
    layout = routed_layout(path) if routed else Def(path)
    area = 0.0
    for component in layout.components:
        macro = macros.get(component.master)
        if macro is None:
            raise CheckError(f"{path}: no LEF macro {component.master} for {component.name}")
        if (macro.macro_class or "").startswith("CORE SPACER") or component.master.startswith(("FILLER", "DECAP")):
            continue
        area += macro.area
    x0, y0, x1, y1 = core_box(layout, sites)
    core = (x1 - x0) * (y1 - y0)
    percent = 100.0 * area / core
    verdict = "PASS" if abs(percent - TARGET_PCT) <= TOLERANCE_POINTS else "FAIL"
    stage = "routed" if layout.routed else "not routed"
    print(f"{verdict} utilization {path} ({stage}): {percent:.1f}% ({area:.0f} of {core:.0f} um2), "
          f"target {TARGET_PCT:.0f}% within {TOLERANCE_POINTS:.0f} points")
    return verdict == "PASS"


def outline(component, block):
    turned = component.orient in ("E", "W", "FE", "FW")
    width, height = (block.height, block.width) if turned else (block.width, block.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# Gaps between facing slices. A gap that holds placement rows carries logic, as the spine does, and
# one without rows is a plain channel.
def channels(path, block_lef, sites, block_name, expected, routed):
    layout = routed_layout(path) if routed else Def(path)
    blocks = read_lef([block_lef])
    if block_name not in blocks:
        raise CheckError(f"{block_lef}: no macro {block_name}")
    slices = {component.name: outline(component, blocks[block_name])
              for component in layout.components if component.master == block_name}
    if len(slices) != expected:
        raise CheckError(f"{path}: {len(slices)} placed {block_name}, {expected} expected")
    rows = layout.row_boxes(sites)
    names = sorted(slices)
    gaps = []
    for first in names:
        for second in names:
            a, b = slices[first], slices[second]
            if overlap(a[0], a[2], b[0], b[2]) > 0 and b[1] >= a[3] - 1e-6:
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            elif overlap(a[1], a[3], b[1], b[3]) > 0 and b[0] >= a[2] - 1e-6:
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif overlap(a[0], a[2], b[0], b[2]) > 0 and overlap(a[1], a[3], b[1], b[3]) > 0 and first < second:
                raise CheckError(f"{path}: {first} and {second} overlap")
            else:
                continue
            between = [name for name in names if name not in (first, second) and
                       overlap(gap[0], gap[2], slices[name][0], slices[name][2]) > 0 and
                       overlap(gap[1], gap[3], slices[name][1], slices[name][3]) > 0]
            if between:
                continue
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            plain = not any(overlap(gap[0], gap[2], row[0], row[2]) > 0 and overlap(gap[1], gap[3], row[1], row[3]) > 0
                            for row in rows)
            gaps.append((first, second, width, plain))
    plain_gaps = [gap for gap in gaps if gap[3]]
    if not plain_gaps:
        raise CheckError(f"{path}: no plain channel between slices")
    passed = True
    for first, second, width, plain in gaps:
        if plain:
            verdict = "PASS" if width <= CHANNEL_LIMIT_UM + 1e-6 else "FAIL"
            passed = passed and verdict == "PASS"
            print(f"{verdict} channel {first} {second}: {width:.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
        else:
            print(f"note channel {first} {second}: {width:.3f} um holds placement rows, so it is not a plain channel")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", action="store_true", help="inputs must be routed DEFs")
    parser.add_argument("--lef", required=True, help="technology, cell and macro LEF files, separated by spaces")
    parser.add_argument("--slice", required=True, help="DEF of the slice")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice")
    parser.add_argument("--block", default="oct_slice")
    parser.add_argument("--copies", type=int, default=8)
    arguments = parser.parse_args()
    passed = True
    lefs = arguments.lef.split()
    try:
        sites = read_sites(lefs)
        passed = slice_utilization(arguments.slice, read_lef(lefs), sites, arguments.routed)
    except CheckError as error:
        print(f"FAIL utilization: {error}")
        passed = False
    try:
        passed = channels(arguments.top, arguments.slice_lef, read_sites(lefs), arguments.block, arguments.copies,
                          arguments.routed) and passed
    except CheckError as error:
        print(f"FAIL channels: {error}")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
