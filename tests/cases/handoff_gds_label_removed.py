# ---------------------------------------------------------------------------
# handoff_gds_label_removed.py : pin label of the egress valid port deleted
# ---------------------------------------------------------------------------
# expect: gds_labels
# check: gds

import os
import sys

import klayout.db as db

path = os.path.join(sys.argv[1], "mcb.gds")
layout = db.Layout()
layout.read(path)

top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 25:
        continue
    shapes = top.shapes(index)
    for shape in list(shapes.each()):
        if shape.is_text() and shape.text_string == "m_axis_tvalid":
            shapes.erase(shape)
            removed += 1
if removed == 0:
    sys.exit("no label m_axis_tvalid in %s" % path)

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
