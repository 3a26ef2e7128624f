===================================
R08 Routed run and sign-off S4, S5
===================================

1 Runs
======

R07's layout failed one check in S3, a partial sign-off run that was stopped
once the cause was clear. R08 is the routed run of commit 1f27eb9, which
holds the fix. S4 and S5 are the sign-off command in full on R08's database,
S4 with the bench of commit 66f524a and S5 with the bench of commit 9385a53.

2 S3 on R07
===========

The electrical check failed on the scan enable:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 18 pins over; worst
   u_fifo2.entry_q[0][26]$_DFFE_PP_/SCE 3.792 ns (at most 2.507)

One ``sg13g2_buf_1`` drove eight scan-enable pins spread over 1.8 mm of the
die. R07 had fixed every non-clock port net after the port buffers were
placed, and that also fixed ``scan_en`` and ``test_mode``, which have no port
buffer because they are under case analysis, so their nets got no proper
tree. The ECO stage counted no limit violation, because the flow's timing
holds those nets constant. Only nets from a port to its lone port buffer are
now fixed.

3 R08
=====

R08 gave the figures below (the router's own extraction, and the project's
scripts).

======================= ============================ ============================
Figure                  R07 (92fa888)                R08 (1f27eb9)
======================= ============================ ============================
Setup, routed           +0.275 ns                    +0.270 ns
Hold, after the ECO     +0.070 ns                    +0.080 ns
Router violations       0                            0
Insertion, clk_core     2.611 ns                     2.610 ns
Skew, clk_core          0.264 ns                     0.189 ns
Hold buffers            0.318%                       0.298%
Scan-enable slew        3.792 ns (S3)                within limits (S4)
======================= ============================ ============================

The route check, the floorplan and scan check, the clock, hold-buffer and
offset scripts, the scan shift simulation of all 16 chains, the four-state
reset check and the wrap cases at 64 and 320 entries passed on R08, and each
damaged case failed on its item.

4 S4 and S5
===========

S4 passed every check that finished, among them slack (39 items, setup
+0.205 ns, hold +0.046 ns), electrical (19 items), clocks, equivalence,
gate-level simulation, crossings, LVS and IR drop (0.07% on VDD, 0.08% on
VSS). Mutants were open at 25 of 30 caught. S4 was stopped during DRC, once
the bench of 9385a53 caught 26 of 30 mutants, so that S5 could judge the final
bench.

S5 passed all 29 checks that apply, with none open, and ends in SIGNOFF
PASS. Its main lines are below.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 361 s
   PASS  electrical   19 of 19 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 3948 s
   figures: ... power_mw=78.413 period_ns=7.692 setup_slack_ns=0.20503
   hold_slack_ns=0.045518 ...
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

Its figures are in ``runs/signoff.csv``. The mutant survivors 11, 15, 16, 25
and 98 stay without a test from the ports.
