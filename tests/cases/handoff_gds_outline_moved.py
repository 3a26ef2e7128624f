# ---------------------------------------------------------------------------
# handoff_gds_outline_moved.py : die outline of the GDS shifted east by 1 um
# ---------------------------------------------------------------------------
# expect: gds_die
# check: gds

import os
import sys

import klayout.db as db

path = os.path.join(sys.argv[1], "mcb.gds")
layout = db.Layout()
layout.read(path)

top = layout.top_cell()
shapes = top.shapes(layout.layer(189, 4))
if shapes.is_empty():
    sys.exit("no outline on 189/4 in %s" % path)
shapes.transform(db.Trans(int(round(1.0 / layout.dbu)), 0))

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
