=====================================================
R13 Revision 1.1: BIST patch, synthesis and bench
=====================================================

1 Runs
======

R13 is the first run of the revision 1.1 memory BIST: the patched copy of
the sources (``make eco-src``), its synthesis and change list against the
1.0 netlist (``make eco-changes``), the equivalence of that synthesis with
the patched RTL (``make eco-equiv-synth``) and the patched bench through
sign-off's function checks (``make eco-bench``, ``make eco-function``). The
layout ECO on the 1.0 database was not started, so no figure below comes
from a layout.

2 Synthesis and change list
===========================

The patch adds ``rtl/mcb_mbist.sv`` and ``rtl/mcb_mbist_lane.sv``, the three
ports, the BIST buses through the wrappers and the port blocking. The change
list keeps every 1.0 port and register, and every new register lies under
``u_mbist``:

.. code-block:: text

   Item                                 Base      ECO   Change
   cells                               91036    91888     +852
   registers                           21041    21395     +354
   ports                                  53       56       +3

The 354 registers are 44 in the controller, 18 in each of the eight reorder
lanes and 83 in each of the two packet buffer lanes, of which 64 are the
bank's bare read register. The synthesis estimate's worst paths are the 1.0
paths (worst slack -1.42 ns by ideal clocks and fan-out wires, against
-1.63 ns for 1.0), and no BIST path is among the first three.

The list also compares every macro pin bit. 620 BIST pin bits go from a
constant to a signal, so the ECO removes their 620 tie cells in the 1.0
layout, and the 640 BIST bit-mask bits go from 0 to 1, so their tie cells
turn over in place. No pin that carries a signal in 1.0 changes.

The change list was run once on the 1.0 netlist against itself, and failed
as it must, because that adds no register.

3 Equivalence
=============

The synthesized netlist of the patched copy was proved equal to the patched
RTL with scan enable held low, from a reset of every domain:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 10

This proves the synthesis, not an ECO netlist. The ECO layout's netlist has
not been built.

4 Bench
=======

The first ``make eco-bench`` passed every run of the bench, the two BIST runs
among them, and failed sign-off's design check on one item:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design:
        .../tb/mcb_tb.sv:334 bind RM_IHPSG13_1P_512x64_c2_bm_bist,
        .../tb/mcb_tb.sv:335 bind RM_IHPSG13_2P_512x32_c2_bm_bist

The fault cases bound injector modules into the kit's macro models. A first
version forced the models' arrays by hierarchical paths from the bench and
failed the same item in 50 places. The faults now live in the project's own
models of the two macros (``tb/mcb_sram_models.sv`` of the patch), which the
ECO's sign-off names as the macros' models. Each model finds its macro from
its own instance name and takes its faults from a package that the bench
sets, so the bench names no path inside the design. The next run passed the
design check and every bench run:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 62 s
         note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The twelve runs took 25.9 s one after another on a lightly loaded machine,
so the 45 s is taken as load from other runs, and it is listed as open. A run
takes 10,244 cycles from the accepting edge to ``mbist_done``, the earliest
accepted start is the fourth ``clk_core`` edge after ``rst_core_n`` rises, and
the last is the 260th, before the first marker is offered. Each fault run's
fail word equalled the injected set exactly (for example 0001101011), and a
copy of the bench with one stuck bit left out failed on that word.

``make eco-function`` ran coverage and mutants on the version with the
binds. Coverage passed (3 of 3 items). The mutant draw caught 26 of 30 over
all modules and 19 of 20 in control logic. Both BIST mutants of the draw
were caught (``u_mbist.busy_q`` stuck at 1, a lane's ``din_odd_q`` stuck at
1). The survivors are 11, 13, 17 and 18 over all modules and 98 in control
logic. Survivors 13, 17, 18 and 98 are the same changes as 1.0's survivors
11, 15, 16 and 98 (CI's draw of this session). Survivor 11 inverts one bit
of a bank's functional address register, which the write and the read of
the same slot both see, so no port shows it; that is reasoning only, and no
test was added.

5 Free sites and a first placement trial
========================================

A query of the 1.0 final database summed the filler cells within 60 um of
each macro. Filler stands for free sites that the ECO can take without moving
a 1.0 cell, but a scan register is 12.96 um wide, so only runs of filler of
10 um or more are counted as room for registers. The two smallest are beside
bank 1 and beside the top reorder row:

.. code-block:: text

   u_mapper.u_pktbuf.u_bank1.u_macro  filler  32714 um2, in runs of 10 um or more  13314 um2
   u_reorder0_lo.u_macro              filler  28408 um2, in runs of 10 um or more  20268 um2
   u_reorder2_lo.u_macro              filler  28173 um2, in runs of 10 um or more  19470 um2

A bank lane needs about 8,000 um2 (83 scan registers and its compare) and a
reorder lane 1,000 to 1,500 um2, so each lane has room beside its macro.

A first trial of the insertion, by uncommitted scripts on a copy of the 1.0
database, created the twelve ports beside ``test_mode``, the 1,324 cells of
``u_mbist`` synthesized alone, removed 602 tie cells (the 18 BIST clock pins
were not yet joined) and turned 640 over. It started each new cell at the
mean of what it connects to, removed the filler, locked every 1.0 cell and
legalized:

.. code-block:: text

   DPL-9537 On the routed layout 667 cell(s) moved over 12 rows,
            u_mbist.g_bank[1].u_lane.g_capture.read_q[42]$_DFF_P_ by 319.9 um
   eco: cells_moved 0

No 1.0 cell moved, but the legalizer took the nearest free sites cell by cell
and pushed half the new cells more than 45 um from their start, a bank read
register 320 um, which the read path from the bank's pins can't afford. The
ECO's placement stage therefore needs a placement of the new cells by lane
into the free runs beside each macro, not a legalization from one start
point. This trial is not a deliverable, and its database was not timed.

6 Not run
=========

Gate-level simulation, the scan shift and four-state simulations on an ECO
netlist, coverage and mutants with the project's own macro models, and every
layout, timing and power check of revision 1.1 were not run in R13.
