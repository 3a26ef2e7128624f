# ---------------------------------------------------------------------------
# handoff_gds_empty_cell.py : shapes of the inverter cell cleared in the GDS
# ---------------------------------------------------------------------------
# expect: gds_cells
# check: gds

import os
import sys

import klayout.db as db

path = os.path.join(sys.argv[1], "mcb.gds")
layout = db.Layout()
layout.read(path)

cell = layout.cell("sg13g2_inv_1")
if cell is None:
    sys.exit("no sg13g2_inv_1 in %s" % path)
cell.clear_shapes()

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
