#!/usr/bin/env python3
"""Masks that differ between two GDS files of one cell, each layer compared as merged geometry."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Layer and datatype to name, from a KLayout layer properties file."""
    names = {}
    text = open(path).read()
    for name in re.findall(r"<name>([^<]*)</name>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*$", name)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def region(layout, cell, index, skip):
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(skip)
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--skip", help="cells left out, such as a partition whose own GDS is compared apart")
    parser.add_argument("--layers", required=True, help="KLayout layer properties, for the mask names")
    parser.add_argument("--may-change", nargs="+", required=True, help="names of the masks that may differ")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.cell):
            print(f"FAIL masks: {path} has no cell {args.cell}")
            return 1
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print("FAIL masks: the two files differ in database unit")
        return 1

    indexes = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes.setdefault((info.layer, info.datatype), [None, None])[side] = index

    changed = []
    unchanged = []
    unnamed = []
    for key in sorted(indexes):
        if key not in names:
            unnamed.append(key)
            continue
        parts = [region(layout, layout.cell(args.cell), indexes[key][side], args.skip)
                 for side, layout in enumerate(layouts)]
        area = (parts[0] ^ parts[1]).area() * layouts[0].dbu ** 2
        state = "changed" if area > 0 else "unchanged"
        print(f"mask {names[key]:<8} {key[0]}/{key[1]:<4} {state:<9} shapes {parts[0].count()} and "
              f"{parts[1].count()}, difference {area:.4f} um2")
        (changed if area > 0 else unchanged).append(names[key])

    # Pin, label and blockage layers are no masks, but a shape there must still be the same.
    for key in unnamed:
        parts = [region(layout, layout.cell(args.cell), indexes[key][side], args.skip)
                 for side, layout in enumerate(layouts)]
        if (parts[0] ^ parts[1]).area() > 0:
            changed.append(f"{key[0]}/{key[1]}")
            print(f"layer {key[0]}/{key[1]} changed")

    outside = [name for name in changed if name not in args.may_change]
    if not changed:
        print(f"FAIL masks: no mask of {args.cell} differs, so the two files hold the same layout")
        return 1
    if outside:
        print(f"FAIL masks: {', '.join(outside)} of {args.cell} changed, outside {' '.join(args.may_change)}")
        return 1
    print(f"PASS masks: {args.cell} changed {' '.join(changed)}; unchanged {' '.join(unchanged)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
