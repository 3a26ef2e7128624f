==============================
R05 First routed run and S1
==============================

1 Run
=====

``make finish`` took the 320-entry netlist of commit e4fa34a through the
clock tree, routing, the scripted ECO stage and the GDS merge in
``build/mcb``. The sign-off command then ran in full on that database (S1,
from a copy of commit c745265, whose RTL is the same).

2 Results
=========

The stages gave the figures below (the router's own extraction).

======================= ==================================================
Figure                  Value
======================= ==================================================
Offsets                 342 cells; every group within 0.10 ns of its plan
Router violations       1263 in the first pass, 0 after the last
Setup, routed           +0.360 ns
Hold, routed            +0.020 ns, +0.080 ns after the ECO stage
Cell area               3,693,855 um2 with macros, 66% utilization
Insertion, clk_core     2.458 ns slow, offsets included
Skew without offset     0.191 ns on clk_core, 0.114 ns or less on clk_rx
Hold buffers            0.362% of the cell area
======================= ==================================================

The ECO stage repairs whenever routed slack lies under its margins (setup 0,
hold 0.05 ns), which lifted hold from 0.020 to 0.080 ns::

    eco: routed worst setup 0.360 ns, hold 0.020 ns
    eco: worst setup 0.360 ns, hold 0.080 ns, before 0.360 and 0.020

S1 passed placement, grid, antenna, macros, parasitics, electrical, slack
(39 items, both modes at both corners), corners, power, clocks, constrained,
exceptions, sdc, routing, ir and lvs. It failed or could not run the checks
below.

============ ============================================================
Check        Cause
============ ============================================================
bench        four runs failed; three (core-reset recovery) were fixed in
             d5612a1, and ``reorder`` tests beyond the stated DR7 bound
coverage     could not run while a bench run fails
mutants      could not run while a bench run fails
gatesim      the same four runs, on both netlists
structure    ``scan_out[0]`` names the synthesis tie net too
crossings    no ``[[crossing]]`` entries yet (1142 unlisted); added since
equiv        stitched scan not listed under ``[[inserted]]``; added since
============ ============================================================

3 Not checked
=============

DRC and the rtl check had not finished when this record was written. The
routed netlist's own equivalence proof ran 25 minutes without an answer.
