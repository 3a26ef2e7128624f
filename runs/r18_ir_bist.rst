==================================================
R18 Revision 1.1: power and IR drop on a BIST run
==================================================

1 Cause
=======

The static IR drop must stay within 3% per rail on the BIST run's activity
as well as on the workload's. Sign-off's power and IR checks take one
activity, the workload run's, in one mode and corner, so S13 measured the
ECO at 82.72 mW and 0.24% (2.89 mV) on the workload alone. R18 measures the
BIST run with the project's own script, ``make eco-ir-bist``, on the ECO
build of S13.

2 Method
========

The activity is that of a gate-level run. The patched bench runs
``+test=mbist`` (seed 1) on the ECO's final netlist in the four-state
simulator, with the kit's cell models and the bench's own SRAM models, and
``scripts/bist_window.sv`` dumps the whole design from the bench's
acceptance of the first start to its sample of ``mbist_done``. That window
is the first, fault-free BIST run of the test, with a command waiting on the
ingress and a segment arriving on ``dem0`` during the run, as the bench
drives it:

=====================  ==================
Window                 Value
=====================  ==================
Start (acceptance)     21,563.599 ns
End (done sampled)     100,368.139 ns
Length                 10,245.00 cycles
``mbist_fail``         0000000000
Bench errors           0
=====================  ==================

``scripts/ir_bist.tcl`` reads the ECO's ``6_final.odb`` in the router (or
its ``6_final.def`` in OpenROAD) with
the typical-corner Liberty views (1.20 V, 25 C) of the cells and both
macros, the ECO's functional constraints and the typical-corner SPEF of S13.
Every pin takes its activity from the dump, and clock pins follow the
constraints' clocks. The script then runs ``report_power`` and
``analyze_power_grid`` on each supply net. The SRAMs' array supply is
joined to VDD, so VDD and VSS are the only supply nets. Each net is fed at
the points of ``signoff/mcb_power.toml`` (40 on VDD, 38 on VSS, squares of
strap width on TopMetal2) and solved with the technology LEF's resistances,
which replace the wire estimates that the flow left in the database.

3 Results
=========

The table below gives the figures of R18. Each activity was solved by the
router (``make eco-ir-bist`` and ``make eco-ir-workload``) and by OpenROAD
on the final DEF (``make eco-ir-open``), whose timer is the one that
sign-off's power check runs. The workload's activity is the one that S13
wrote for its power check.

=====================  ===============  ===============  ===============  ===============  ===============
Figure                 BIST, router     BIST, OpenROAD   Workload,        Workload,        Workload, S13
                                                         router           OpenROAD
=====================  ===============  ===============  ===============  ===============  ===============
Power, total           113.21 mW        137.49 mW        61.75 mW         83.54 mW         82.72 mW
Power, ten macros      48.41 mW         48.28 mW         1.92 mW          1.90 mW          1.92 mW
Power, registers       30.85 mW         55.49 mW         28.36 mW         50.23 mW         49.54 mW
Power, clock network   27.68 mW         27.68 mW         27.59 mW         27.59 mW         27.38 mW
Pins with own          432,616 of       432,616 of       432,436 of       432,436 of       100% of
activity               432,616          432,616          432,616          432,616          432,261
Worst drop, VDD        5.76 mV, 0.48%   4.70 mV, 0.39%   3.00 mV, 0.25%   2.58 mV, 0.21%   2.56 mV, 0.21%
Worst drop, VSS        6.01 mV, 0.50%   5.01 mV, 0.42%   3.17 mV, 0.26%   2.91 mV, 0.24%   2.89 mV, 0.24%
Limit                  3%               3%               3%               3%               3%
=====================  ===============  ===============  ===============  ===============  ===============

Each packet buffer bank takes 12.9 mW and each reorder macro 2.8 mW in the
BIST run, since the March reads or writes every macro in every cycle. The
worst pins lie beside the BIST unit's copied clock buffers
(``u_mbist.clock_44`` on VDD at (1995.34, 359.59), and ``u_mbist.clock_34``
or ``u_mbist.clock_44`` on VSS), where the workload's worst VDD pin in S13
also lies.

The lines below are from ``build/eco/ir_bist/ir_bist.log``::

    ir_bist: activity of 432616 of 432616 pins, 0.00% unannotated (at most 5.0%)
    ir_bist: power 113.21 mW, macros 48.41 mW (10 instances)
    ir_bist: VDD       5.758   0.4798      3.0     40   PASS  u_mbist.clock_44 (1995.3400, 359.5910)
    ir_bist: VSS       6.013   0.5011      3.0     38   PASS  u_mbist.clock_34 (2002.5170, 362.5770)
    ir_bist: PASS, every supply net within 3.0% of 1.20 V at 113.21 mW

4 Agreement with sign-off
=========================

In OpenROAD the script lands within 0.02 mV of S13 on both rails (2.58
against 2.56 mV on VDD, 2.91 against 2.89 mV on VSS) and within 1% of its
power. The feed points, the resistances and the power of the script
therefore match sign-off's.

The router's power report differs from sign-off's in the registers alone.
It gives them 28.36 mW on the workload against 49.54 mW in S13, about half
for a register with a steady input and output, while switching, clock,
combinational and macro power agree within 1%. Its grid solution gives a
higher worst drop on the same power, so on the workload it lands 0.44 mV
(VDD) and 0.28 mV (VSS) above S13 despite 21 mW less power. On the BIST run
the router's figures (0.48% and 0.50%) are the higher ones, and OpenROAD's
(0.39% and 0.42% at 137.49 mW) are the ones made as sign-off makes them.
Both leave the BIST run at about a sixth of the limit.

5 Checks of the script
======================

The script fails on a missing input, on more than 5% of the pins without
an activity of their own (sign-off's own bound for its power figure), on a
feed point that is not on a TopMetal2 wire of its net, on a supply net
without feed points, on a report line that is missing, and on any line of
the power, annotation or solver reports that it does not read. It also
fails when the worst pin of the voltage file and the solver's report
disagree, or when the solver's power differs from the power report by more
than 1%. Its damaged case, ``tests/cases/ir_bist_feed_points_removed.sed``,
takes the ground's feed points out of a copy of ``signoff/mcb_power.toml``
and fails as expected. By hand it was also seen to fail on a missing dump,
on a dump that names two ports (100% of the pins without activity), on a
feed point moved to TopMetal1 and on a limit of 0.2%. The dump run was seen
to fail on the 1.0 netlist, which has no BIST ports.

6 Not checked
=============

* Only the first BIST run of the test is measured. The fault runs repeat
  the same March, and a core reset in mid-run cuts a run short.
* The receiver clock trees are powered at the constraints' 25 ns, while the
  bench runs them at 26.2 to 33.1 ns in this test.
* The SRAM power comes from the kit's Liberty views, so every figure here
  is an estimate. Glitches are not counted, since the run has no delays.
* Current density was not judged, and only the typical corner was solved.
