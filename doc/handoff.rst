===============================
Ljutomer-MCB Hand-off Views
===============================

1 Views
=======

The block is handed to chip integration as the views below. ``make handoff``
builds them from the final routed database into ``build/handoff/``, and
rebuilds them whenever the layout, the constraints or the hand-off scripts
change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - View
   * - ``mcb.gds``
     - Layout with the cells and SRAM macros merged, copied from the final
       stage
   * - ``mcb.lef``
     - Abstract with the 343 signal pins, the ``VDD`` and ``VSS`` straps on
       TopMetal2, antenna data on each pin and the obstructions of section 3
   * - ``mcb.v``
     - Netlist of the routed block without fill cells
   * - ``mcb_slow.lib``, ``mcb_typ.lib``, ``mcb_fast.lib``
     - Timing model of the block in functional mode, one for each corner
   * - ``mcb_slow.spef``, ``mcb_typ.spef``, ``mcb_fast.spef``
     - Parasitics extracted from the routed wires, one for each corner
   * - ``mcb_func.sdc``, ``mcb_shift.sdc``
     - Constraints of the functional and the scan shift mode

The scheduled clock offsets are listed in the Ljutomer-MCB clock offsets
table, which is part of the hand-off but is not built by this target.

2 Corners
=========

Each timing view and each SPEF belongs to one of the corners below.

=========  =======================  =======================  ==================
Corner     Cell library             SRAM library             Extraction
=========  =======================  =======================  ==================
``slow``   ``slow_1p08V_125C``      ``slow_1p08V_125C``      RC x 1.12
``typ``    ``typ_1p20V_25C``        ``typ_1p20V_25C``        nominal
``fast``   ``fast_1p32V_m40C``      ``fast_1p32V_m55C``      RC x 0.88
=========  =======================  =======================  ==================

The platform's extraction rules are nominal. The kit also carries a min, a
nominal and a max rule set of its own, and compared row by row the max set
lies above its nominal set by a median of 10% in coupling capacitance, 16%
in ground capacitance and 17% in wire resistance, and the min set lies below
it by 10%, 15% and 17%. A single factor of 1.12 for the slow corner and 0.88
for the fast corner is applied to every resistance and capacitance of the
nominal rules. It is close to the spread of about 11% that sign-off's timing
uses for this kit. Via resistance comes from the technology LEF and is not scaled.

3 Abstract
==========

The abstract closes every routing layer from Metal1 to TopMetal2 over the
whole outline, with one exception. On Metal1 to Metal4 the keep-out of the
process and temperature monitor is left open, together with the strip of the
block's margin between it and the north edge of the die, so that the SoC can
place the monitor there and wire it from the north. The block routes nothing
on those layers in the opening, and its Metal5 signals and TopMetal1 and
TopMetal2 straps cross it. The position of the keep-out is given in the
Ljutomer-MCB Integration Notes, section 5.

4 How the views are made
========================

One session of the router reads the final database and writes the netlist,
the three SPEF files, both SDC files and the abstract. The netlist writer
renames a net that bears the name of a port it does not reach, and the
session renames it the same way before extraction, so that the netlist and
the SPEF name every net alike. The only such net is the tie net that scan
stitching leaves behind ``scan_out[0]``, which becomes ``net_scan_out_0_``.
The written netlist is then identical to the final stage's netlist.

The committed constraints measure their port budgets from the mean clock
arrival at the registers through the sign-off helper. The written SDC files
keep the reference register that the helper chose with nominal parasitics,
so they read in any timer without the helper. The library name on the
driving cells is removed, so that each corner takes its own
``sg13g2_buf_4``.

Each timing view is made in a session of its own, with only that corner's
libraries loaded. With several corners loaded, the fast view would take the
slow corner's clock-to-output delays and hide hold misses at chip level. The
session reads the hand-off netlist and that corner's SPEF, and it stops when
a driver that has a load is left without parasitics. The model is written by
``write_timing_model`` from the functional constraints without their
``set_driving_cell`` lines, because the model would otherwise add the clock
port's driver delay to every arc, and with the clocks' source latency set to
zero. The chip's own drivers and source latency then apply at the chip.

5 Checks
========

The views were first built and checked on the routed database of a
development run of the flow (die 2890.56 x 1927.80 um), before the first
full build by make, and the table below comes from that run. A second build
by make gave byte-identical files. ``make handoff`` on run R08 (commit
1f27eb9, die 2981.76 x 1988.28 um) was read back for the abstract and the
Liberty views only. The abstract measures 2981.76 x 1988.28 um with 343
signal pins besides ``VDD`` and ``VSS``, and each Liberty view has 343 pins.
The other rows were not repeated on R08.

The views were read back in OpenROAD, separately from the router that wrote
them, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - Ports of the netlist, linked against the kit's libraries
     - 343
   * - Signal pins of the abstract, equal by name to the ports
     - 343, ``VDD`` and ``VSS`` besides
   * - Size of the abstract against the die of the final DEF
     - 2890.56 x 1927.80 um, equal
   * - Pins of each Liberty view, equal by name to the ports
     - 343 at each corner
   * - Unannotated drivers after the slow SPEF is read on the netlist
     - 256, all unused read outputs of the reorder macros' write ports
   * - SPEF nets missing from the netlist
     - none
   * - ``mcb_func.sdc`` and ``mcb_shift.sdc`` read on the netlist
     - both read without a warning
   * - Clock-to-output of ``m_axis_tvalid`` at the least load
     - 4.79 ns slow, 2.84 ns typical, 1.77 ns fast

The keep-out opening of the abstract was measured on its obstructions. On
Metal1 to Metal4 the obstructions cover 89.6% of the outline and nothing of
the keep-out or the strip north of it, and Metal5, TopMetal1 and TopMetal2
are covered in full. The total capacitance of the slow and fast SPEF files is
1.12 and 0.88 times that of the typical one, and their total wire and via
resistance 1.08 and 0.92 times, since vias are not scaled.

The read-back was seen to fail on a damaged copy of the views (one pin taken
out of the abstract, the slow view renamed as the fast one). The checks inside
the hand-off scripts were seen to fail on a SPEF without one loaded net, on a
database with a second hard placement blockage, on one with a keep-out
obstruction missing, on empty extraction rules and on an unknown corner name.

The sizes and run times on four threads are listed below.

=====================  ==============  ========================================
File                   Size            Made by
=====================  ==============  ========================================
``mcb.gds``            135 MB          copy
``mcb.v``              15.2 MB         block session, 53 s, 3.1 GB peak
``mcb_*.spef``         175 to 190 MB   block session
``mcb_func.sdc``       146 kB          block session
``mcb_shift.sdc``      159 kB          block session
``mcb.lef``            154 kB          block session
``mcb_*.lib``          1.1 MB          one session a corner, 7 to 8 s, 1.0 GB
=====================  ==============  ========================================

The whole target took 75 s in that run.

6 Limits of the views
=====================

The following was not made or not checked:

- No timing view is made for the scan shift mode. Shift is timed flat on the
  netlist with ``mcb_shift.sdc`` and the SPEF files.
- The timing models leave out path exceptions that have ``-to`` or
  ``-through``. These are the crossing bounds between clocks and the bound on
  the ``scan_out`` ports, so the model is tighter than the block on those
  paths.
- The models carry no power data.
- The Liberty views were not compared with flat timing of the netlist and
  SPEF inside a chip, and sign-off does not compare them either.
- The antenna data of the abstract was not compared with the GDS.
- The slack printed by the view sessions is that of the router's own timer
  on the hand-off SPEF. Sign-off extracts and times the layout itself, and
  only its result counts.
- The 1.12 and 0.88 factors stand in for corner rule sets of the platform,
  which it does not have.
