=====================
Revision 1.1 BIST ECO
=====================

The files in this folder built the memory BIST of revision 1.1 into the
routed 1.0 database as an ECO: the RTL patch (``mbist.patch``), the budgets
of the unit synthesized alone (``mbist_unit.sdc``), the ECO's layout stages
(``flow/``), its make includes (``eco_checks.mk``, ``eco_ir.mk``) and the list
of released 1.0 nets. The ``eco_*`` and ``bist_insert_lists.py`` scripts in
``scripts/`` and ``signoff/mcb_eco.toml`` belong to it too.

From revision 2.0 the BIST is part of the RTL, and the block is laid out
from that RTL in one run, so neither the build nor CI uses these files. They
run at the commits below, whose Makefile includes them.

=========  ====================================================================
Commit     What it builds
=========  ====================================================================
5553783    Release 1.1.1, the signed-off ECO
66ea57f    The ECO with the 1.0 wiring held, whose timing did not close
=========  ====================================================================

``mbist_unit.sdc`` carries the setup and hold uncertainty and the on-chip
variation derates of the mode constraints for any later synthesis of the
unit alone. The ECOs of both commits synthesized the unit without them.
