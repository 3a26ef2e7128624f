===========
Run records
===========

1 Runs
======

Each run that decided something is listed below, with its record beside it.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 230 ps setup
uncertainty. Placed figures use ideal clocks with the planned offsets as
ideal latencies and placement parasitics, so they are estimates.

===== ============================ ========= ========= ========= ======== ======== ====== ============ ======================
Run   Stage reached                WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC      Cells  Area (um2)   Record
===== ============================ ========= ========= ========= ======== ======== ====== ============ ======================
R01   synthesis, 192/256/320       n/a       n/a       n/a       n/a      n/a      90,796 3,185,063    r01_sizing.rst
R02   placement, 256 entries       +0.285    0.000     -0.276    n/a      n/a      96,282 n/a          r02_place.rst
R03   placement, 320 entries       +0.346    0.000     n/a       n/a      n/a      n/a    3,604,059    r02_place.rst
R05   routed, ECO, GDS             +0.360    0.000     +0.080    0        0        n/a    3,693,855    r05_route.rst
R06   bench, DR7 phase             n/a       n/a       n/a       n/a      n/a      n/a    n/a          r06_reorder_bound.rst
R07   routed, ECO, GDS             +0.275    0.000     +0.070    0        0        91,036 3,709,000    r07_signoff_s2.rst
R08   routed, ECO, GDS; S4, S5     +0.270    0.000     +0.080    0        0        91,036 3,705,504    r08_final.rst
R09   bench time, mutant survivors n/a       n/a       n/a       n/a      n/a      n/a    n/a          r09_bench.rst
R10   routed, ECO, GDS; T1, S6, S7 +0.270    0.000     +0.080    0        0        91,036 3,705,504    r10_closure.rst
R11   read-back, bench; S8, S9     n/a       n/a       n/a       n/a      n/a      n/a    n/a          r11_release_1_0_1.rst
R12   crossing timing, bench       n/a       n/a       n/a       n/a      n/a      n/a    n/a          r12_counter_crossing.rst
R13   ECO synthesis, bench         n/a       n/a       n/a       n/a      n/a      91,888 3,210,460    r13_bist_rtl.rst
R14   bench, second chip reset     n/a       n/a       n/a       n/a      n/a      n/a    n/a          r14_reset_sweep.rst
R15   bench, simulator order       n/a       n/a       n/a       n/a      n/a      n/a    n/a          r15_simulator_race.rst
R16   ECO routed; S10 to S14       -0.331    -1.247    -0.006    n/a      0        92,148 2,236,536    r16_eco_layout.rst
R17   ECO routed; S15 to S19       +0.059    0.000     +0.036    n/a      0        n/a    n/a          r17_eco_closure.rst
R18   ECO, IR drop of a BIST run   n/a       n/a       n/a       n/a      n/a      n/a    n/a          r18_ir_bist.rst
R19   make signoff 1.1; S20-S23    -0.074    -0.136    +0.034    n/a      0        n/a    2,245,200    r19_signoff_1_1.rst
R20   ECO hand-off views, S13 DB   n/a       n/a       n/a       n/a      n/a      n/a    n/a          r20_eco_handoff.rst
R21   release 1.1; S24 to S30      +0.053    0.000     +0.021    n/a      0        91,944 2,242,832    r21_signoff_1_1.rst
R22   bench, DR7 in segments       n/a       n/a       n/a       n/a      n/a      n/a    n/a          r22_reorder_segments.rst
R23   ECO path, wiring; S29, S30   +0.053    0.000     +0.021    n/a      n/a      n/a    n/a          r23_eco_worst_path.rst
R24   bench, restart rules         n/a       n/a       n/a       n/a      n/a      n/a    n/a          r24_restart_rules.rst
R25   release 1.1.1; S31, S32      +0.053    0.000     +0.021    n/a      0        91,944 2,242,832    r25_release_1_1_1.rst
R26   ECO held wiring; S33, S34    -6.387    -53.930   +0.003    n/a      0        n/a    n/a          r26_eco_held_wiring.rst
R27   revision 2.0 layout; S35     +0.238    0.000     +0.064    0        0        92,576 2,228,940    r27_revision_2_0.rst
R28   release 2.0; S36             +0.238    0.000     +0.064    0        0        92,576 2,228,940    r28_release_2_0.rst
===== ============================ ========= ========= ========= ======== ======== ====== ============ ======================

The final timing record of the revision 2.0 database (S35), with the slack of each
scene, the worst path of each class, the correlation between the router and
sign-off and the clock figures at both corners, is ``timing_record.rst``.
``signoff.csv`` holds the figures that sign-off recorded in S35 for revision
2.0 (``mcb``) and in S28 for the 1.1 ECO (``mcb_eco``).
