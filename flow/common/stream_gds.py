# Streams a routed DEF to GDS with the cells' own layouts, in KLayout
# klayout -zz -r stream_gds.py -rd def_file=D -rd gds_file=G -rd lefs="L ..." -rd cell_gds="C ..." -rd allow_empty=RE -rd tech=T
import os
import re
import sys

import pya

# KLayout looks for a relative LEF path from the DEF's folder. A macro that it does not find there
# becomes an empty dummy with only a warning, and a dummy placed mirrored then lands outside the
# die, so every LEF is given by its full path and must exist.
lef_files = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    print(f"no LEF file {' '.join(missing)}")
    sys.exit(1)

# Every component of the DEF must be a macro of these LEF files.
abstracts = set()
for path in lef_files:
    with open(path) as lef:
        abstracts.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
with open(def_file) as channel:
    def_text = channel.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
die = [int(value) / units for value in re.search(
    r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", def_text, re.S | re.M)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)) if components else set()
unknown = sorted(masters - abstracts)
if unknown:
    print(f"no LEF macro for {len(unknown)} masters of the DEF: {' '.join(unknown[:20])}")
    sys.exit(1)

# The layer map comes from the platform's technology file.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# The DEF brings each cell as its LEF abstract, and those are emptied. The cells' GDS files then
# fill them, and a cell that they miss stays empty. The via cells that the DEF made stay as they are.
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

# Nothing may reach outside the die.
outline = result.top_cell().dbbox()
if not result.top_cell().bbox().inside(pya.DBox(*die).to_itype(result.dbu)):
    print(f"the layout {outline} reaches outside the die {pya.DBox(*die)}")
    sys.exit(1)

# The stream carries no time stamps, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(gds_file)
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"wrote {gds_file}: top cell {top_name}, {result.cells()} cells, outline {outline}")
