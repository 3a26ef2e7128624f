# ---------------------------------------------------------------------------
# handoff_gds_second_top.py : stray cell left beside the top cell of the GDS
# ---------------------------------------------------------------------------
# expect: gds_top
# check: gds

import os
import sys

import klayout.db as db

path = os.path.join(sys.argv[1], "mcb.gds")
layout = db.Layout()
layout.read(path)

stray = layout.create_cell("mcb_stray")
stray.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
