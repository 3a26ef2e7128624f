=====================================================
R21 Revision 1.1: acceptance timing and ECO sign-off
=====================================================

1 Runs
======

R21 takes the ECO from the two setup misses of S22 (R19) to a database on
which every timing, electrical and clock check of the sign-off command
passes, and then rebuilds 1.0 and the ECO from a clean clone with ``make
signoff``. The record runs below used ``signoff run signoff/mcb_eco.toml
--record --only ...`` with the checks that carry the recorded figures and
those of timing, electrical rules, clocks and the frozen table.

=====  ==============  =====================================================
Run    Commit          Result
=====  ==============  =====================================================
S24    e724137         whole ECO sign-off: SIGNOFF FAIL, 28 passed; failed
                       LVS (the command's own error), electrical
                       (``mbist_start`` without a port buffer) and record
S25    ddfa4ca         record run: electrical failed, eleven output port
                       buffers over the capacitance limit
S26    ddfa4ca         LVS alone: 11 of 11 items passed
S27    ddfa4ca, fixed  record run: slack failed, ``mod3_ready`` to
       port buffers    ``u_mbist.blocked_q`` -0.371 ns, three endpoints
S28    cdda41d         record run: 17 checks passed, setup +0.053 ns, hold
                       +0.021 ns; figures written to ``runs/signoff.csv``
S29    de0f573         ECO sign-off of ``make signoff`` with the release
                       bars: SIGNOFF PASS, 31 checks (section 5)
S30    de0f573         1.0 sign-off of ``make signoff`` with the release
                       bars: SIGNOFF PASS, 30 checks (section 5)
=====  ==============  =====================================================

Every ECO build took 12 to 15 minutes from the routed 1.0 database, the
second repair round and its parasitics run included.

2 Acceptance registers
======================

In S22 the acceptance of a start cleared ``u_mbist.done_q`` and set
``u_mbist.active_q`` in the cycle in which it is computed from the streams'
ports on the east and west edges. The patch now does both from
``accept_q``, one edge later, as it already cleared the lanes' fail bits.
``mbist_done`` and ``mbist_fail`` therefore keep their values at the accept
edge and clear together at the next one (Ljutomer-MCB Interface
Specification, sections 12.1 and 12.2). No second start can be accepted in
between, since an accepted edge has ``mbist_start`` high and the
previous-value register then shows no rising edge at the next edge. The run
length of 10,245 edges is unchanged.

The bench checks both outputs at the accept edge and at the edge after it.
The old bench had taken the high ``mbist_done`` of an earlier run, seen just
after the accept edge, for a run of 0 cycles (4,266 errors in
``+test=mbist_faults``). The new check fails on
``tests/cases/mbist_done_early.patch``, which clears ``mbist_done`` at the
accept edge again:

.. code-block:: text

   mbist_done 0 mbist_fail 1101110101 at the accept edge, expected 1 1101110101 as before it

The six earlier ``tests/cases/mbist_*.patch`` still apply to the patched
sources and still fail ``+test=mbist`` under the quick-run simulator. The
sign-off command's bench check passed 19 of 19 items on the new bench
(``make eco-bench``, 41 s for the twelve runs).

3 Port buffers and the start rule
=================================

S24 ran on the first build of e724137. Its slack passed (setup +0.082 ns,
hold +0.040 ns), and two other checks failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_start
   ERROR lvs          signoff itself failed (AttributeError("'NoneType' object has no attribute 'begin_shapes_rec'"))

The insertion stage gives each new port a buffer, and the repair stages
had removed all twelve. On the outputs a repair buffer took their place,
but with ``active_q`` and ``done_q`` off the acceptance nothing was put back
on ``mbist_start``. The repair stages now hold the port buffers from repair
(ddfa4ca). S24 had been started while the same build was written again
with identical content (final DEF SHA-256 6a71b6e5... both times), and its
LVS step stopped inside the sign-off command. LVS alone on the next build
(S26) passed every item, so the cause was not found, and the run of
section 5 repeats LVS.

With the buffers kept, S25 found eleven output port buffers driving 363 to
405 fF (limit 300 fF) and one slew of 2.54 ns: they stood in the middle of
the die, because the placement took the start point of a port buffer from
the last net with a terminal, which was the ground net. They now start on
their own port. In S27 the path from ``mod3_ready`` to ``blocked_q``
missed by 0.371 ns:

.. code-block:: text

   3.8000    6.2090 v input external delay
             6.7324 v u_mbist.read_buffer_mod3_ready/X (sg13g2_buf_8)
             ...     20 inverters and gates of repair
             9.6371 ^ u_mbist.blocked_q$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                       -0.3707   slack (VIOLATED)

The start rule's 16 cells had been legalized one by one, each at the mean
of its already placed neighbours, and spread from x = 1,813 to 2,364 um and
y = 631 to 945 um, so the path zigzagged over about 3.5 mm. They now start
at one point, the mean of their start points ((2101, 750) um), and the
legalization packs them there: ``accept_q``, ``blocked_q`` and ``seen_q``
now stand at x = 2,093 um and y = 687 to 695 um. The first build so placed missed by 0.64 ns on
``mod0_valid`` at the repair stage, because the blocking gates were pulled
to the start rule, and the 1.0 hold buffer ahead of ``mod0_valid`` then
drove 0.38 pF on a net that repair must leave as it is. The blocking gates
now start beside the 1.0 cells that they drive, and the start rule reads
the 1.0 nets ahead of them through read buffers beside their drivers, as
it reads the ports (cdda41d).

S28 on that build passed all 17 checks that it ran:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 287 s
   PASS  slack        39 of 39 items passed, 292 s
   PASS  clocks       34 of 34 items passed, 621 s
   figures: ... cell_area_um2=2.2428e+06 wire_length_um=8.8618e+06 power_mw=84.011 period_ns=7.692 setup_slack_ns=0.052741 hold_slack_ns=0.02131 ...

===========================  ===========  ===========  ===========
Figure                       S22          S24          S28
===========================  ===========  ===========  ===========
Setup slack, ns              -0.074       +0.082       +0.053
Hold slack, ns               +0.034       +0.040       +0.021
Power, mW                    84.2         84.08        84.01
Cell area, um2               2,245,200    2,243,100    2,242,830
Electrical                   passed       failed       passed
===========================  ===========  ===========  ===========

4 make signoff
==============

``make signoff`` now runs the project's checks that do not read the 1.0
sign-off run's output beside that run, at an OOM score of 500, and the
offset table, timing record and counter crossing after it. The release
run was made with ``make signoff SIGNOFF_ARGS="-j 8 --release"`` from a
clean clone of de0f573 with an empty home folder, so that both sign-off
runs carry the release bars, and ``make check-handoff`` ran beside the
ECO's sign-off run. The whole of it took 67 minutes, the hand-off
read-back included. The clone's final DEFs are byte-identical to release
1.0 (SHA-256 7b2b0d45...) and to the ECO build of S28 (31cc592d...).

5 Results
=========

S29 signed off the ECO database and S30 the 1.0 database:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 524 s
   PASS  slack        39 of 39 items passed, 358 s
   PASS  clocks       34 of 34 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcb_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ==================  ==================
Figure                                 S30 (1.0)           S29 (ECO)
=====================================  ==================  ==================
Setup slack, slow corner               +0.205 ns           +0.053 ns
Hold slack, fast corner                +0.046 ns           +0.021 ns
Power, workload run, typical corner    78.41 mW            84.01 mW
Static IR drop, workload               0.21%               0.24% (2.92 mV)
Cell area                              2,200,098 um2       2,242,832 um2
Cells added, moved                     n/a                 2,519, 0
Clock slew, typical corner             n/a                 57.3 ps
Mutants caught, all and control        n/a                 86.7%, 95.0%
=====================================  ==================  ==================

Both worst paths of the ECO database are 1.0 paths. The setup path from
``u_resequencer.onehot_q[160]`` to ``wait_arrival_q[6]`` has +0.205 ns
in S30 and +0.053 ns in S29. Its ``sg13g2_nand4_1`` drives 112.5 fF in the
ECO against 105.6 fF in 1.0, and takes 1.654 ns against 1.558 ns, with the
same 450 um of wire. The rest of the loss was not traced. The hold path is
a scan path in ``u_reader`` (+0.021 ns against +0.046 ns).

The project's checks in the same ``make signoff`` all passed:

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
``make eco-changes``                     passed, with its case
``make eco-xcheck``                      passed
``make eco-scan-shift``                  16 chains passed after 1,733 edges
``make eco-check-timing``                passed: ``clk_core`` insertion 2.724 ns,
                                         skew 0.247 ns (slow); hold buffers
                                         7,806 um2, 0.348%; every offset group
                                         within tolerance; all cases failed on
                                         their items
``make eco-offset-table``                passed with S29's parasitics; the new
                                         input groups run from +0.650 ns
                                         (``reorder2_inputs``)
``make eco-ir-bist``                     passed: 114.84 mW, 48.42 mW in the
                                         macros, VSS 5.801 mV (0.483%), VDD
                                         5.579 mV (0.465%), with its case
1.0 checks (sizes to check-paths)        every one passed, with its cases
``make check-handoff``                   55 items passed at the three corners,
                                         all 26 damaged cases failed on their
                                         items
=======================================  ==========================================

CI (``.ci/run``) on a clean clone of commit 4eb0c62 with an empty home
folder ended ``ci: 10 passed, 0 failed`` in about 20 minutes. The commits
after it change documents only.

6 Not run
=========

CI does not build the ECO layout. DRC of the hand-off GDS, current density
and the ECO's metal density were not checked. The repair round times the
func mode only, and the shift mode is left to sign-off.
