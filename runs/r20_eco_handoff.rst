========================================================
R20 Revision 1.1: hand-off views of the S13 ECO database
========================================================

1 Runs
======

R20 builds the hand-off views of the revision 1.1 ECO database with ``make
handoff`` and reads them back with ``make check-handoff``, on four threads.
The database is the one that sign-off run S13 checked (commit 8983467,
final DEF SHA-256 ``f87fb00d...``), with the patched constraints of its
source copy. The views of the 1.0 database were then made and read back
with ``HANDOFF_BUILD=build/mcb`` into ``build/handoff_1.0``, as ``make
check-handoff-1.0`` does, to see that 1.0 still builds with the same
scripts. Both databases were taken as built, and no layout stage was rerun.

2 Change
========

The hand-off took its layout and constraints from the 1.0 build alone.
``flow/handoff.mk`` now takes a layout folder, ``HANDOFF_BUILD``, which is
the ECO's by default, with the constraints of that layout's sources. The
scripts of the views were not changed, since they already read the layout
folder and constraints that the flow settings name.

The read-back found the ports of the views only against the final DEF, so
a DEF without the BIST ports would have passed. The abstract, the netlist
and each Liberty view are now also compared with the port list of the RTL
top, bit by bit (items ``abs_rtl``, ``netlist_rtl`` and ``lib_rtl``). The
ports that the 1.0 top lacks are read from the two tops, named in the
result and added to the sample ports of the arc comparison. Three damaged
cases remove or rename a BIST port in the LEF, the netlist and the typical
view, and 1.0's read-back lists them as not run.

3 Results
=========

Every read-back item passed on the views of the ECO, at all three corners.
Lines of the read-back:

.. code-block:: text

   PASS  gds_labels   all 355 signal pins of the DEF labelled on a pin layer
   PASS  abs_pins     355 signal pins and 2 supply pins equal to the DEF by name, direction, use and signal pin shapes
   PASS  abs_rtl      355 port bits of the RTL top are signal pins with a shape and the RTL direction, 12 of them new against 1.0 (mbist_start, mbist_done, mbist_fail[9:0])
   PASS  netlist_final mcb.v equal to the final stage's netlist
   PASS  spef_scale   against typical (1531.0 pF): slow C x 1.120, R x 1.078, fast C x 0.880, R x 0.922
   PASS  netlist_rtl  slow: 355 ports equal to the RTL top by name and direction, 12 of them new against 1.0 (mbist_start, mbist_done, mbist_fail[9:0])
   PASS  lib_rtl      mcb_slow.lib: 355 pins equal to the RTL top by name and direction, 12 of them new against 1.0 (mbist_start, mbist_done, mbist_fail[9:0])
   PASS  lib_output   slow: 304 clock to output arcs within 25 ps of flat, worst +13.4 ps (mbist_fail[0] fall max 0.2 pF)
   PASS  lib_arcs     slow: setup and hold arcs on all 13 sample inputs, clock to output arcs on all 19 sample outputs
   PASS  lib_tvalid   slow: m_axis_tvalid clock to output at the least load 5.602 ns rise, 5.428 ns fall

The views of 1.0 and 1.1 compare as below. Differences of the Liberty
arcs from flat timing are view less flat, the largest at any corner.

=================================  ====================  ====================
Figure                             1.0                   1.1
=================================  ====================  ====================
LEF                                156,645 bytes         166,187 bytes
Signal pins (LEF, netlist, views)  343                   355
Liberty timing groups a corner     671                   695
Setup, hold arcs compared          24, 24                26, 26
Clock-to-output arcs compared      128                   304
Worst setup, hold difference       +1.4, +7.3 ps         +1.6, +7.0 ps
Worst clock-to-output difference   +6.1 ps               +13.4 ps
``m_axis_tvalid`` at least load    4.228 ns (slow)       5.602 ns (slow)
Typical SPEF capacitance           1365.3 pF             1531.0 pF
GDS instances                      250,435               250,126
``make handoff``, wall time        101 s                 128 s
=================================  ====================  ====================

The 24 new timing groups are a setup and a hold arc on ``mbist_start`` and
a latest and an earliest clock-to-output arc on each of the eleven outputs.
The largest clock-to-output difference is that of ``mbist_fail[0]``,
falling at 200 fF at the slow corner, within the 25 ps tolerance. The
outputs that a BIST run blocks arrive later than in 1.0, by 1.43 ns on
``m_axis_tvalid``, 1.03 ns on ``s_axis_tready`` and 2.29 ns on
``mod0_valid`` at the slow corner (Ljutomer-MCB Hand-off Views, section
6.1). S13 met every output budget, with 0.353 ns of setup slack on
``s_axis_tready`` at the slow corner.

All 26 damaged cases failed on their items on the views of the ECO, the
three new ones among them. ``check-handoff`` took 63 min 45 s.

Every file of the 1.0 views that R20 made is byte-identical to that of the
earlier 1.0 hand-off of the same database (final DEF SHA-256
``7b2b0d45...``). Their read-back passed every item, and the 23 cases of 1.0
failed on their items, with the three BIST cases listed as not run. The
first 1.0 read-back lost ten of its cases to a full disk, which had room
again a few minutes later. Those cases could not damage the views or
stopped with ``no space left on device``, and the read-back failed. The
last eleven cases were run again with the read-back, and each failed on
its item.

The port list reader stops on a header line that it does not understand.
A copy of the patched top with a port written after a leading comma was
refused with ``port line not understood``, in a probe outside the damaged
cases, which damage views only.

4 Not run
=========

The views of the S14 build (commit a9d036b), which ``make eco-finish``
builds from the current ECO scripts, were not made, since that build was
not at hand. The read-back compares the ports of the GDS with the final DEF
only, not with the RTL top. No DRC or LVS was run on the hand-off GDS, and
the block was not timed inside a chip.
