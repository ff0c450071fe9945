# Streams a routed DEF to GDS with the cells' own layouts, in KLayout
# klayout -zz -r stream_gds.py -rd def_file=D -rd gds_file=G -rd lefs="L ..." -rd cell_gds="C ..." -rd allow_empty=RE -rd tech=T
import re
import sys

import pya

# The layer map comes from the platform's technology file. Its LEF paths count from the DEF's own
# folder, so the LEFs are given here by full path, or the DEF would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
top_index = layout.top_cell().cell_index()

# The DEF brings each cell as its LEF abstract, and those are emptied. The cells' GDS files then
# fill them, and a cell that they miss stays empty. The via cells that the DEF made stay as they are.
abstracts = set()
for path in lefs.split():
    with open(path) as lef:
        abstracts.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in abstracts:
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

empty_allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in result.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if empty_allowed and empty_allowed.fullmatch(cell.name):
        print(f"{cell.name} has no layout and stays an empty cell")
    else:
        empty.append(cell.name)
if empty:
    print(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: top cell {top_name}, {result.cells()} cells")
