# Places the slice instances of a streamed top GDS again from the DEF, in KLayout
# klayout -zz -r gds_blocks.py -rd gds_file=G -rd def_file=D -rd lef_file=L -rd block=oct_slice
#
# The DEF reader mirrors a block placed FN about its DEF location without moving it back by its
# width, which puts the west column of slices outside the die. Every instance of the block is
# therefore removed and placed again so that its outline, the LEF's SIZE from its ORIGIN, has its
# lower left corner at the DEF location.
import re
import sys

import pya

orientations = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}

with open(def_file) as channel:
    text = channel.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placements = [
    (name, int(x) / units, int(y) / units, orientation)
    for name, x, y, orientation in re.findall(
        r"-\s+(\S+)\s+" + re.escape(block) + r"\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
        components)
]
if not placements:
    print(f"no instance of {block} in {def_file}")
    sys.exit(1)

with open(lef_file) as channel:
    lef = channel.read()
macro = re.search(r"^MACRO " + re.escape(block) + r"\b(.*?)^END " + re.escape(block), lef, re.S | re.M)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1)) if macro else None
origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", macro.group(1)) if macro else None
if not size:
    print(f"no SIZE of {block} in {lef_file}")
    sys.exit(1)
shift = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
outline = pya.DBox(shift[0], shift[1], shift[0] + float(size.group(1)), shift[1] + float(size.group(2)))

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
cell = layout.cell(block)
if cell is None:
    print(f"{gds_file} has no cell {block}")
    sys.exit(1)

old = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
if len(old) != len(placements):
    print(f"{len(old)} instances of {block} in the GDS against {len(placements)} in the DEF")
    sys.exit(1)
for instance in old:
    instance.delete()

for name, x, y, orientation in placements:
    rotation = pya.DTrans(orientations[orientation], 0.0, 0.0)
    corner = outline.transformed(rotation).p1
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(orientations[orientation], x - corner.x, y - corner.y)))
    print(f"{name} {orientation} at {x:.3f} {y:.3f}")

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, outline {top.dbbox()}")
