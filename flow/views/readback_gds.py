# Read-back of a GDS view in KLayout
# klayout -zz -r readback_gds.py -rd gds_file=G -rd lef_file=L -rd top=T -rd block=B -rd copies=N -rd allow_empty=RE
import re

import pya


def fail(message):
    print(f"FAIL {view}: {message}")


view = gds_file.split("/")[-1]
print(f"READ {view}")
layout = pya.Layout()
layout.read(gds_file)

# One top cell, the level's own, with the outline of its abstract
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top}")
with open(lef_file) as channel:
    size = re.search(rf"MACRO\s+{top}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", channel.read(), re.S)
cell = layout.cell(top)
if cell is None or size is None:
    fail(f"no cell or no size for {top}")
else:
    outline = cell.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"{top}: outline {outline}, abstract {width} x {height} um, {layout.cells()} cells")
    if outline.left < -1e-6 or outline.bottom < -1e-6 or outline.right > width + 1e-6 or outline.top > height + 1e-6:
        fail(f"outline {outline} reaches outside the abstract's {width} x {height} um")

    # Copies of the block, which must bring their own layout
    if block:
        child = layout.cell(block)
        found = 0 if child is None else sum(1 for _ in cell.each_inst() if _.cell_index == child.cell_index())
        print(f"{found} copies of {block}")
        if found != int(copies):
            fail(f"{found} copies of {block}, {copies} expected")
        if child is not None and child.is_empty():
            fail(f"{block} is an empty cell")

    # Every cell but the register files has shapes.
    allowed = re.compile(allow_empty)
    empty = [other.name for other in layout.each_cell() if other.is_empty() and not allowed.fullmatch(other.name)]
    if empty:
        fail(f"{len(empty)} empty cells, such as {empty[0]}")
print("READBACK DONE")
