=========================
R01 Trial synthesis sizes
=========================

1 Purpose
=========

The requirements plan about 105,000 cells and accept ``SB_ENTRIES`` from 64
to 320. The first synthesis of the full RTL counted the cells at three sizes
to set the parameter.

2 Results
=========

The synthesized netlists gave the counts below (slow-corner Liberty, cell LEF
for wire estimates, registers kept by name).

============== =========== =========== =====================================
``SB_ENTRIES`` Total cells Logic cells Note
============== =========== =========== =====================================
192            70,450      64,926
256            80,565      74,182      the plan's size
320            90,796      83,998      the top of the accepted range
============== =========== =========== =====================================

Logic cells leave out buffers and ties. The slope is about 159 cells per
entry, so 105,000 cells would need about 410 entries.

3 Decision
==========

``SB_ENTRIES`` is set to 320, the size in the accepted range nearest the
planned count, and the specification's planned size is corrected to the
synthesized count. Nothing was added to reach a size. The differential delay
that the block absorbs at 2 Gb/s stays set by the reorder buffers (DR7),
while the scoreboard window grows to 81.9 us.

The scoreboard is the largest unit, at 42,052 cells for 256 entries in a
stand-alone synthesis, above the plan's estimate of 35,000 because of the
four duplicate-write checks and the per-entry age counters.

4 Not checked
=============

The counts come from one synthesis script and one set of cells. Cell counts
moved between 79,453 and 80,565 at 256 entries while the RTL was still
changing.
