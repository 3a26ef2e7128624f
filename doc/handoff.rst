===============================
Ljutomer-MCB Hand-off Views
===============================

1 Views
=======

The block is handed to chip integration as the views below. ``make handoff``
builds them from the final database of revision 2.0 (``build/mcb``), with
the constraints ``constraints/mcb_func.sdc`` and
``constraints/mcb_shift.sdc``, into ``build/handoff/``. It rebuilds them
whenever the layout, the constraints or the hand-off scripts change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - View
   * - ``mcb.gds``
     - Layout with the cells and SRAM macros merged, copied from the final
       stage
   * - ``mcb.lef``
     - Abstract with the 355 signal pins of the RTL top, the ``VDD`` and
       ``VSS`` straps on TopMetal2, antenna data on each pin and the
       obstructions of section 3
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
the SPEF name every net alike. In run R10 no net needed it, because the tie
net that scan stitching leaves behind ``scan_out[0]`` is named
``scan_out[0]_tie``. The written netlist is identical to the final stage's
netlist.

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

The checks are given below with their results on the views of release 1.0,
and section 6 gives those of revision 2.0. The views of run R10 (commit
674aec9, die 2981.76 x 1988.28 um) were built by ``make handoff`` from the
final routed database and read back by ``make check-handoff`` against the
final stage's DEF and netlist. The GDS is read
in KLayout and the other views in OpenROAD, apart from the router that wrote
them. Each corner is read in a session of its own with only that corner's
libraries loaded. The read-back gave the results below. The same read-back
in the clean clone of sign-off run S6 (commit 6fb1b04), on the database that
it rebuilt, gave every result again. The comparison of the Liberty arcs with
flat timing is that of run R11, in which the check with the flat reference
of section 5.1 read the views of R10 again.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result on R10
   * - Top cell of the GDS
     - ``mcb`` alone, 398 cells
   * - GDS outline (layer 189/4 of the top cell) against the DIEAREA of the
       final DEF
     - 2981.76 x 1988.28 um, equal, every shape inside it
   * - SRAM cells of the GDS against the kit's GDS of each macro
     - both present and placed 2 and 8 times, shapes on all 27 layers of
       the kit's cell, every subcell equal to the kit's in shapes per layer
   * - Cells of the GDS against the masters of the final DEF
     - 63 masters present, 250,435 instances as placed, no empty cell but
       the 16 that the kit's SRAM GDS holds empty
   * - Pin labels of the GDS
     - all 343 signal pins
   * - Ports of the netlist, linked against the kit's libraries of each
       corner
     - 343, equal to the DEF by name and direction
   * - Netlist against the final stage's netlist
     - identical
   * - Signal pins of the abstract, equal by name to the ports
     - 343, ``VDD`` and ``VSS`` besides, each with the DEF's direction, use
       and shapes
   * - Size of the abstract against the die of the final DEF
     - 2981.76 x 1988.28 um, equal
   * - Obstructions of the abstract
     - Metal1 to Metal4 cover 89.6% of the outline and nothing of the
       keep-out or the strip north of it, Metal5, TopMetal1 and TopMetal2
       cover it in full
   * - Antenna gate and diffusion area of each abstract pin against the
       cells on its net in the final DEF
     - equal on all 343 signal pins (179 with gate area, 164 with diffusion
       area)
   * - Pins of each Liberty view, equal by name to the ports
     - 343 at each corner, with the netlist's directions
   * - Library name and operating point of each Liberty view
     - ``mcb_slow`` 1.08 V 125 C, ``mcb_typ`` 1.2 V 25 C, ``mcb_fast``
       1.32 V -40 C, each that of the corner's cell library
   * - Unannotated drivers after each SPEF is read on the netlist
     - 256 at each corner, all unused read outputs of the reorder macros'
       write ports
   * - SPEF nets missing from the netlist
     - none at any corner
   * - Total capacitance and resistance of the slow and fast SPEF against
       the typical one (1365.3 pF)
     - C x 1.120 and x 0.880, R x 1.077 and x 0.923, since vias are not
       scaled
   * - ``mcb_func.sdc`` and ``mcb_shift.sdc`` read on the netlist
     - both read without a message at each corner
   * - Clock-to-output of ``m_axis_tvalid`` at the least load, as written
     - 4.23 ns slow, 2.53 ns typical, 1.59 ns fast (rise)
   * - Liberty arcs against flat timing
     - setup and hold within 7.3 ps, clock-to-output within 6.1 ps at 0 to
       200 fF of external load (below)

Each Liberty view is compared with flat timing of the hand-off netlist with
the same corner's SPEF and ``mcb_func.sdc`` on a sample of ports, on each
edge. The inputs are the west ingress ports ``s_axis_tvalid``,
``s_axis_tlast``, ``s_axis_tdata[0]``, ``s_axis_tdata[63]`` and
``s_axis_tkeep[7]`` with ``m_axis_tready``, the east demodulator inputs
``dem0_data[0]``, ``dem1_data[15]``, ``dem2_valid`` and ``dem3_start``, and
the modulator ready inputs ``mod0_ready`` and ``mod3_ready``. The outputs
are ``m_axis_tvalid``, ``m_axis_tdata[0]``, ``m_axis_tdata[63]``,
``m_axis_tlast``, ``s_axis_tready``, ``mod0_valid``, ``mod1_data[15]`` and
``mod3_start``. On views that have the BIST pins, ``mbist_start`` joins the
inputs and ``mbist_done``, ``mbist_fail[0]`` and ``mbist_fail[9]`` join the
outputs (section 6).

Both sides see an ideal edge at the ports and no source latency, and clock
uncertainty is left out. The flat timing keeps the 5% OCV derates of the
constraints. Each external load is timed in a scene of its own, with its own
copy of the SPEF, whose constraints set that load on every output before any
timing is done. The timer does not take up a port load that changes after
the first timing of a scene (section 5.1). Each arc is compared with the
worst case over the registers or paths that its port reaches:

=================  ============================================================
Arc                Flat figure
=================  ============================================================
Setup              input-to-register data arrival + setup time − clock
                   arrival at the capture register
Hold               clock arrival at the capture register + hold time −
                   earliest input-to-register data arrival
Clock-to-output    clock arrival at the launching register + clock-to-Q +
                   path to the port, latest and earliest
=================  ============================================================

The setup and hold arcs of the views already hold the OCV derates, and a
timer derates no check arc, so they are compared at zero transition as
written. The clock-to-output arcs hold no derate, and a timer derates them
and looks them up at the chip's load plus the pin's own capacitance. They
are read the same way, scaled by 1.05 (latest) or 0.95 (earliest), at
external loads of 0, 10, 50 and 200 fF. The tolerance is 25 ps, half the
specification's hold uncertainty, so that a chip timed with the views keeps
at least half of it. The differences, view less flat, are listed below
(``build/handoff/check/liberty_flat_CORNER.rpt`` has every arc).

=========  ============  ============  ==================  ==================  ==================
Corner     Setup         Hold          Output, 0 fF        Output, 10 fF       Output, 50/200 fF
=========  ============  ============  ==================  ==================  ==================
``slow``   +1.4 ps       +7.3 ps       −0.8 to +5.7 ps     −1.5 to +5.6 ps     −0.8 to +6.1 ps
``typ``    −0.7 ps       +3.5 ps       −0.9 to +4.0 ps     −1.5 to +2.6 ps     −1.0 to +4.0 ps
``fast``   −0.6 ps       +1.8 ps       −0.2 to +2.9 ps     −0.6 to +1.9 ps     −0.4 to +2.9 ps
=========  ============  ============  ==================  ==================  ==================

On R10 all 24 setup, 24 hold and 128 clock-to-output arcs of each corner
held within the tolerance. A further item checks the flat reference itself. In
the scene of each load, the driver of each sample output must see the
capacitance that it sees without external load plus exactly that load, as
read from the path report.

5.1 Port loads in the flat reference
------------------------------------

Release 1.0 set each load on the port in one scene, one after another,
after the constraints' 10 fF had been timed. The clock-to-output arcs then
missed the tolerance by up to 52.4 ps at zero load, and lay up to 27.8 ps
over flat timing at 50 and 200 fF. A probe of ``m_axis_tvalid`` at the slow
corner found the cause in the flat figure at every load. A load lowered
after the first timing of a scene is not seen at all, and a load raised
after it replaces the port's own wire and pin capacitance (4.6 fF) instead
of adding to it. The arrivals below are the latest rising ones, in ns.

=========================================  ========  ========  ========  ========
Flat reference                              0 fF      10 fF     50 fF     200 fF
=========================================  ========  ========  ========  ========
Load set before the first timing            4.4381    4.4919    4.6810    5.3656
Constraints' 10 fF timed, then set          4.4919    4.4919    4.6600    5.3438
No load timed, then set                     4.4381    4.4673    4.6600    5.3438
Liberty view, derated by 1.05               4.4394    4.4932    4.6828    5.3669
=========================================  ========  ========  ========  ========

The views were right, and the check's flat figures were wrong. Taken with
each load set before the first timing, they give 4.438 ns without external
load, as the probe did, and the view agrees within 1.8 ps at every load.
The views were not changed. The check now times each load in a scene of its
own, and the damaged case that raises the outputs of ``mod0_valid`` by
40 ps still fails on ``lib_output``. A copy of the check that wrote the
constraints' 10 fF into every load's scene failed on ``flat_load`` at the
fast corner, and on ``lib_output`` by up to 360 ps.

The lines below are an excerpt of ``make check-handoff`` in a clean clone
of commit 69b1df7 (release 1.0.1), on the database that ``make finish``
rebuilt there, with the same final DEF by SHA-256 as R10.

.. code-block:: text

   PASS  gds_die      outline 2981.76 x 1988.28 um equal to the DEF's DIEAREA, every shape inside
   PASS  gds_sram     RM_IHPSG13_2P_512x32_c2_bm_bist: 8 placed, shapes on all 27 layers of the kit's cell, 174 cells equal to the kit
   PASS  abs_pins     343 signal pins and 2 supply pins equal to the DEF by name, direction, use and signal pin shapes
   PASS  netlist_final mcb.v equal to the final stage's netlist
   PASS  flat_load    slow: each sample output's driver sees its own net plus exactly each chip load, 4 loads a port
   PASS  lib_setup    slow: 24 setup arcs within 25 ps of flat, worst +1.4 ps (s_axis_tkeep[7] rise)
   PASS  lib_hold     slow: 24 hold arcs within 25 ps of flat, worst +7.3 ps (s_axis_tlast rise)
   PASS  lib_output   slow: 128 clock to output arcs within 25 ps of flat, worst +6.1 ps (m_axis_tdata[0] rise max 0.05 pF)
   PASS  flat_load    typ: each sample output's driver sees its own net plus exactly each chip load, 4 loads a port
   PASS  lib_output   typ: 128 clock to output arcs within 25 ps of flat, worst +4.0 ps (m_axis_tlast rise max 0.2 pF)
   PASS  flat_load    fast: each sample output's driver sees its own net plus exactly each chip load, 4 loads a port
   PASS  lib_output   fast: 128 clock to output arcs within 25 ps of flat, worst +2.9 ps (s_axis_tready rise max 0.2 pF)

Each check of the read-back was seen to fail on a damaged copy of the views,
made in a folder of its own by the cases below from ``tests/cases``.

=======================================  ===========================================  ===============
Case                                     Damage                                       Fails on
=======================================  ===========================================  ===============
``handoff_gds_second_top``               stray cell beside the top cell               ``gds_top``
``handoff_gds_outline_moved``            die outline shifted east by 1 um             ``gds_die``
``handoff_gds_sram_removed``             packet buffer SRAM cell deleted              ``gds_sram``
``handoff_gds_empty_cell``               shapes of ``sg13g2_inv_1`` cleared           ``gds_cells``
``handoff_gds_label_removed``            label of ``m_axis_tvalid`` deleted           ``gds_labels``
``handoff_lef_missing``                  abstract left out                            ``inputs``
``handoff_abstract_size``                abstract 1 um narrower than the die          ``abs_size``
``handoff_abstract_pin_removed``         ``m_axis_tvalid`` taken out of the LEF       ``abs_pins``
``handoff_abstract_keepout_closed``      Metal2 obstruction inside the keep-out       ``abs_opening``
``handoff_antenna_gate_area``            gate area of ``s_axis_tvalid`` doubled       ``abs_antenna``
``handoff_netlist_edited``               one ``sg13g2_buf_1`` made ``sg13g2_buf_2``   ``netlist_final``
``handoff_spef_unscaled``                typical SPEF handed off as the slow one      ``spef_scale``
``handoff_netlist_port_renamed``         ``test_mode`` renamed in the netlist         ``netlist``
``handoff_spef_net_renamed``             one net of the fast SPEF renamed             ``spef_names``
``handoff_spef_net_removed``             parasitics of one loaded net left out        ``spef_annot``
``handoff_sdc_unmatched``                shift constraint on a missing port           ``sdc``
``handoff_liberty_wrong_corner``         slow view handed off as the fast one         ``lib_corner``
``handoff_liberty_pin_renamed``          ``mod2_ready`` renamed in the typical view   ``lib_pins``
``handoff_liberty_setup_shifted``        setup of ``s_axis_tvalid`` raised by 40 ps   ``lib_setup``
``handoff_liberty_hold_shifted``         hold of ``dem2_valid`` lowered by 40 ps      ``lib_hold``
``handoff_liberty_output_shifted``       outputs of ``mod0_valid`` raised by 40 ps    ``lib_output``
``handoff_liberty_hold_arc_removed``     hold arc of ``dem3_start`` made falling      ``lib_arcs``
``handoff_liberty_output_unclocked``     ``m_axis_tvalid`` arcs made falling          ``lib_tvalid``
=======================================  ===========================================  ===============

The checks inside the hand-off scripts were seen to fail, in the development
run, on a SPEF without one loaded net, on a database with a second hard
placement blockage, on one with a keep-out obstruction missing, on empty
extraction rules and on an unknown corner name. They were not repeated on
R10.

The sizes and run times of R10 on four threads are listed below. A second
run of the block session and of the slow view session gave byte-identical
files.

=====================  ==============  ========================================
File                   Size            Made by
=====================  ==============  ========================================
``mcb.gds``            157 MB          copy
``mcb.v``              17.3 MB         block session, 79 s, 3.1 GB peak
``mcb_*.spef``         205 to 223 MB   block session
``mcb_func.sdc``       143 kB          block session
``mcb_shift.sdc``      158 kB          block session
``mcb.lef``            157 kB          block session
``mcb_*.lib``          1.1 MB          one session a corner, 8 to 9 s, 1.0 GB
=====================  ==============  ========================================

The whole target took 117 s. With four more scenes in each timing read-back,
``check-handoff`` on four threads took 47 min in the clean clone of release
1.0.1, against 16 min 42 s before. Most of it is spent on the timing sessions
of the eleven damaged cases that read Liberty, SDC, SPEF or the netlist.

6 Revision 2.0
==============

Revision 2.0 has the memory BIST ports ``mbist_start``, ``mbist_done`` and
``mbist_fail[9:0]`` beside ``test_mode`` on the south edge (Ljutomer-MCB
Interface Specification, section 12). They are ports of the RTL top, and the
layout is built from that RTL, so the views are made by the scripts of
section 4 from ``build/mcb`` with the committed constraints, as for every
other port.

The read-back also compares the ports of the views with the port list of
the RTL top, ``rtl/mcb.sv``, bit by bit, by name and direction. The top has
355 port bits, the 343 of release 1.0 and the twelve of the BIST. The items
are listed below.

===============  ==============================================================
Item             Compared with the port list of the RTL top
===============  ==============================================================
``abs_rtl``      signal pins of the abstract, each of which must have a shape
``netlist_rtl``  ports of the netlist, as linked in each corner's session
``lib_rtl``      pins of each corner's Liberty view
===============  ==============================================================

The arc comparison of section 5 samples ``mbist_start`` among the inputs and
``mbist_done``, ``mbist_fail[0]`` and ``mbist_fail[9]`` among the outputs, so
it compares 26 setup, 26 hold and 176 clock-to-output arcs at each corner.
Every damaged case of sections 5 and 6.3 runs on the views, and none is
skipped.

6.1 Results
-----------

The views of revision 2.0 are made by ``make handoff`` from the database of
sign-off run S35 and read back by ``make check-handoff``, which gave
55 items passed, and each of the 26 damaged cases failed on its item
(run R27).
The results that differ from those of release 1.0 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result on the revision 2.0 views
   * - Liberty arcs against flat timing (26 setup, 26 hold and 176
       clock-to-output arcs a corner)
     - Within 25 ps at every corner. The largest differences are +10.6 ps on a
       clock-to-output arc (``m_axis_tdata[0]`` rise, 0.05 pF, slow), +5.4 ps on
       a hold arc (``s_axis_tkeep[7]`` rise, slow) and -3.0 ps on a setup arc
       (``mbist_start`` fall, slow)
   * - Clock-to-output of ``m_axis_tvalid`` at the least load, as written
     - 5.245 ns (slow), 3.116 ns (typical) and 1.944 ns (fast), rising

The BIST gates the valid and ready outputs that a run blocks, which lengthens
those outputs' paths. Sign-off times the port budgets, and on the S35
database the worst output setup slack at the slow corner was
+0.762 ns, on ``m_axis_tdata[52]``.

6.2 Views of the revision 1.1 ECO
---------------------------------

Releases 1.1 and 1.1.1 handed off the views of the ECO database
(``build/eco``), made by the same scripts with the patched ``mcb_func.sdc``
and ``mcb_shift.sdc`` of the ECO's source copy and read back against the
ECO's final DEF and netlist. The RTL comparison then took the patched top,
and the twelve port bits that the committed 1.0 top lacked all joined the
sample ports of the arc comparison. The figures below are those of the runs
named.

The views of run R20 were made by ``make handoff`` from the ECO database
that sign-off run S13 checked (commit 8983467, final DEF SHA-256
``f87fb00d...``), and read back by ``make check-handoff``. Every item
passed at every corner. The results that differ from those of 1.0 are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result on R20
   * - Cells of the GDS against the masters of the final DEF
     - 63 masters present, 250,126 instances as placed
   * - Pin labels of the GDS
     - all 355 signal pins
   * - Signal pins of the abstract against the DEF
     - 355, ``VDD`` and ``VSS`` besides, equal by name, direction, use and
       shapes
   * - Ports of the RTL top in the abstract, the netlist and each Liberty
       view
     - 355 each, 12 new against 1.0 (``mbist_start``, ``mbist_done``,
       ``mbist_fail[9:0]``)
   * - Antenna gate and diffusion area of each abstract pin
     - equal on all 355 signal pins
   * - Total capacitance and resistance of the slow and fast SPEF against
       the typical one (1531.0 pF)
     - C x 1.120 and x 0.880, R x 1.078 and x 0.922
   * - Timing groups of each Liberty view
     - 695, of which 24 on the new ports: a setup and a hold arc on
       ``mbist_start``, and a latest and an earliest clock-to-output arc on
       each output
   * - Liberty arcs against flat timing (26 setup, 26 hold and 304
       clock-to-output arcs a corner)
     - setup and hold within 7.0 ps, clock-to-output within 13.4 ps
       (``mbist_fail[0]`` falling at 200 fF, slow corner)
   * - Clock-to-output of ``m_axis_tvalid`` at the least load, as written
     - 5.60 ns slow, 3.36 ns typical, 2.10 ns fast (rise)

The ECO gates the valid and ready outputs that a BIST run blocks, and the
flat reference of R20 shows the cost on the sample outputs. The latest
rising arrivals at the slow corner without external load, with the clock
insertion delay, are listed below in ns.

===================  ==========  ==========
Output               1.0         1.1
===================  ==========  ==========
``m_axis_tvalid``    4.438       5.872
``s_axis_tready``    5.024       6.056
``mod0_valid``       2.778       5.072
``m_axis_tdata[0]``  4.837       4.905
``mbist_done``       none        4.803
``mbist_fail[0]``    none        5.889
===================  ==========  ==========

Sign-off times the port budgets. On the S13 database the worst output
setup slack at the slow corner was 0.353 ns, on ``s_axis_tready``, so the
outputs held their budgets.

Run R19 made and read back the views of the S22 database (commit 650ba06),
and every item passed at every corner. Its figures that differ from those
above are 64 masters and 250,037 instances in the GDS, 1533.9 pF of typical
capacitance, clock-to-output arcs within 11.5 ps of flat timing
(``s_axis_tready`` falling at 200 fF, slow corner) and ``m_axis_tvalid`` at
5.750, 3.444 and 2.138 ns at the least load (slow, typical and fast, rise).
S22 met every output budget.

Run R21 made and read back the views of the S29 database (release 1.1,
commit de0f573), and every item passed at every corner. The GDS holds 63
masters and 250,002 instances, the clock-to-output arcs lie within 10.1 ps
of flat timing (``m_axis_tvalid`` rising at 0.05 pF, slow corner), and
``m_axis_tvalid`` leaves at 4.881, 2.920 and 1.835 ns at the least load
(slow, typical and fast, rise). S29 met every output budget.

6.3 Damaged cases of the BIST ports
-----------------------------------

The three cases below damage the BIST ports and must fail on the items of
the RTL comparison. They run with the 23 cases of section 5, so ``make
check-handoff`` runs 26 cases and skips none. On the ECO's views of R20 all
26 failed on their items.

=============================================  ===========================================  ===============
Case                                           Damage                                       Fails on
=============================================  ===========================================  ===============
``handoff_bist_abstract_pin_removed``          ``mbist_fail[9]`` taken out of the LEF       ``abs_rtl``
``handoff_bist_netlist_port_renamed``          ``mbist_start`` renamed in the netlist       ``netlist_rtl``
``handoff_bist_liberty_pin_renamed``           ``mbist_start`` renamed in the typical view  ``lib_rtl``
=============================================  ===========================================  ===============

7 Limits of the views
=====================

The following is not made or not checked:

- No timing view is made for the scan shift mode. Shift is timed flat on the
  netlist with ``mcb_shift.sdc`` and the SPEF files.
- The timing models leave out path exceptions that have ``-to`` or
  ``-through``. These are the crossing bounds between clocks and the bound on
  the ``scan_out`` ports, so the model is tighter than the block on those
  paths.
- The clock-to-output tables are compared with flat timing at external
  loads of 0, 10, 50 and 200 fF only. Beyond 200 fF the tables extrapolate.
- The models carry clock tree path arcs (1.56 ns least and 2.54 ns most on
  ``clk_core`` at the slow corner in the views of R10), with which a timer takes the block's
  insertion delay out of the clock-to-output arcs while the chip's clock is
  ideal. These arcs, the tables' transition axes and the ports outside the
  sample were not compared with flat timing.
- The models carry no power data.
- Of the antenna data of the abstract, only the gate and diffusion areas are
  compared. The partial metal and cut areas and the ratio limits follow the
  router's own antenna model layer by layer, and reproducing them would take
  an antenna checker of the project's own. Sign-off checks the antennas of
  the block itself.
- The read-back runs no DRC or LVS on the GDS. Sign-off runs both on the
  layout.
- The SPEF names the tie net behind ``scan_out[0]`` as ``scan_out[0]_tie``
  without escapes. OpenROAD reads it without a message, but the router's own
  reader warns that it finds the net only by its pins, and a reader that
  takes the brackets for a bus bit would not find it.
- The slack printed by the view sessions is that of the router's own timer
  on the hand-off SPEF. Sign-off extracts and times the layout itself, and
  only its result counts.
- The 1.12 and 0.88 factors stand in for corner rule sets of the platform,
  which it does not have.
