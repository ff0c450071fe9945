#!/usr/bin/env python3
"""Bad case of the mask comparison: a copy of a GDS with one more M1 rectangle in the named cell."""
import sys

import klayout.db as db

source, cell_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(cell_name)
box = cell.bbox()
m1 = layout.layer(19, 0)
cell.shapes(m1).insert(db.Box(box.left, box.bottom, box.left + 72, box.bottom + 18))
layout.write(target)
print(f"wrote {target}: {cell_name} with one M1 rectangle more")
