=======================
R02 First placed trials
=======================

1 Runs
======

Floorplan, grid, scan swap, stitching and placement ran on the synthesized
netlist, first at 256 entries (80,326 cells) and then at 320 entries (91,065
cells). Timing is at the slow corner with 5% OCV and 230 ps setup uncertainty,
with ideal clocks carrying the planned offsets (reorder capture +0.4 ns,
packet buffer capture +0.3 ns, macro inputs +0.5 ns) and placement
parasitics.

2 Results
=========

The two runs gave the figures below.

======================= ====================== ======================
Figure                  256 entries            320 entries
======================= ====================== ======================
Die (um)                2890.56 x 1927.80      2981.76 x 1988.28
Starting utilization    62.0%                  62.0%
Scan chains on clk_core 12 of 1350 to 1351     12 of 1557
Scan chains on clk_rx   4 of 548               4 of 548
Setup WNS (ns)          +0.285                 +0.346
Setup TNS (ns)          0.000                  0.000
Floorplan check         17 of 17 pass          16 of 17, then 17 of 17
======================= ====================== ======================

The worst setup paths at 320 entries are the packet buffer read into its
capture register and the reset release into the carrier cores. The
placement log reads::

    place: slow corner, ideal clocks with planned offsets, placement parasitics
    worst slack max 0.346
    tns max 0.000

3 Cause and fix
===============

At 320 entries the first floorplan check failed on one pin::

    FAIL  pins  343 signal ports, 1 misplaced: {dem1_data[0] on east at y 994.1}

The east pin bands met exactly at the quarter points, and the pin placer
rounded an edge pin onto the track just below carrier 1's band. The bands now
stop 5 um short of each other, and the check passed all 17 items.

4 Not checked
=============

Hold before the clock tree was read only at 256 entries (WNS -0.276 ns, 434
endpoints, most on the macro data inputs and on the hop into each offset
group). It is repaired after the tree. Shift mode was not timed at placement.
