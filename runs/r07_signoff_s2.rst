=====================================
R07 Second sign-off run and its fixes
=====================================

1 Runs
======

S2 is the sign-off command in full (``signoff run signoff/mcb.toml -j 8``) on
the routed database that ``make finish`` built from commit e2718d1 (the
tie-net rename of the stitching, RTL as in d5612a1). R07 is the routed run of
commit 92fa888, which holds the fixes of S2's misses and the RTL fixes of the
resynchronization and the receiver counters.

2 S2
====

S2 passed 24 checks, DRC among them (58 minutes with the deck's extra rules),
and the checks that failed in S1 on the stitching and the gate-level runs now
pass. Its misses are listed below.

============ ============================================================
Check        Report line and cause
============ ============================================================
electrical   ``capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_config.reply_data_q[35]$_DFFE_PN0P_/Q 373.3 fF (at most
             300)``. A 586 um net that placement had estimated under the
             limit; the routing stage reported it at 0.34 pF and nothing
             repaired it after routing.
electrical   ``port_buffers: 1 ports meet logic with no buffer or pad
             between: rst_rx0_n``. Timing repair after the clock tree had
             removed the port buffer and hung both synchronizer flops on
             the port net.
mutants      20 of 30 caught (at least 26) and 13 of 20 in control logic
             (at least 14).
record       no row in ``runs/signoff.csv`` yet.
============ ============================================================

Equivalence, structure and gate-level simulation failed only on the pending
rows that S1 had left, under which nothing failed any more. The proof of the
stitched netlist passed, which confirms the tie-net rename. The setup slack
read by sign-off was +0.076 ns and hold +0.067 ns.

3 Fixes
=======

The nets at the non-clock ports are kept as buffered once the port buffers
are placed, so later repair can not remove them. Placement repair keeps 15%
of the capacitance and slew limits in hand, and the ECO stage also repairs
slew, capacitance and fanout on the routed database with extracted
parasitics. The equivalence script had proved the synthesized netlist against
a reference of 256 entries, because the make include dropped the size; with
320 entries the routed netlist proves equal in under a minute, so CI now
proves the routed netlist.

4 R07
=====

R07 gave the figures below (the router's own extraction, and the project's
scripts).

======================= ============================ ============================
Figure                  R05 (e4fa34a)                R07 (92fa888)
======================= ============================ ============================
Synthesized cells       91,065                       91,036
Setup, routed           +0.360 ns                    +0.275 ns
Hold, routed            +0.020 ns                    +0.020 ns
Hold, after the ECO     +0.080 ns                    +0.070 ns
Limit violations        not counted                  0
Router violations       0                            0
Insertion, clk_core     2.458 ns                     2.611 ns
Skew, clk_core          0.191 ns                     0.264 ns
Hold buffers            0.362%                       0.318%
======================= ============================ ============================

The hold figures are the worst over both modes at both corners, as the ECO
stage reads them before and after its repair to a margin of 0.05 ns.
