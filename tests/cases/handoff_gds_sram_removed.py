# ---------------------------------------------------------------------------
# handoff_gds_sram_removed.py : packet buffer SRAM cell deleted from the GDS
# ---------------------------------------------------------------------------
# expect: gds_sram
# check: gds

import os
import sys

import klayout.db as db

path = os.path.join(sys.argv[1], "mcb.gds")
layout = db.Layout()
layout.read(path)

cell = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
if cell is None:
    sys.exit("no packet buffer SRAM cell in %s" % path)
layout.delete_cell_rec(cell.cell_index())

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
