==================================================
R19 Revision 1.1: make signoff from a clean clone
==================================================

1 Runs
======

R19 rebuilds 1.0 and the ECO with ``make signoff`` from clean clones, each
with an empty home folder, and runs the sign-off command on both databases
and the project's own checks.

=====  ==============  ==================================================
Run    Commit          Result
=====  ==============  ==================================================
S20    c639b4a         1.0 and ECO sign-off side by side; both killed for
                       want of memory after about 19 minutes
S21    c639b4a         ECO sign-off alone on the same build, stopped after
                       its slack, electrical and equivalence checks (all
                       passed) to make room for S22
S22    650ba06         ECO sign-off of ``make signoff``; see section 4
S23    650ba06         1.0 sign-off of ``make signoff``: SIGNOFF PASS,
                       30 checks (section 5)
=====  ==============  ==================================================

The clean rebuild of c639b4a took about 25 minutes for 1.0 and the ECO
together, the ECO's second round included, and gave a final ECO DEF
byte-identical to that of S19 (R17).

2 Memory
========

In S20 the two sign-off runs (seven threads each) reached their DRC and LVS
together, and the kernel ended both main processes for want of memory
(10.5 GB resident each, 47 GB in the machine):

.. code-block:: text

   Out of memory: Killed process 25592 (python3) total-vm:15384188kB, anon-rss:10551916kB
   /bin/bash: line 10: 25593 Killed  signoff run signoff/mcb_eco.toml -j 7 --out build/signoff/mcb_eco

At that moment five DRC decks of each run and two LVS extractions were
running, 3 to 6 GB each. ``make signoff`` now runs the two sign-off runs one
after the other, the ECO first, with eight threads each.

3 Offset table of the ECO
=========================

The project's checks on the c639b4a build (router's extraction) passed the
clock report (``clk_core`` insertion 2.726 ns, skew 0.304 ns at the slow
corner) and the hold-buffer share (0.351%), and failed the offset table:

.. code-block:: text

   offset_table: FAIL, build/eco/offsets_router.rst written, but the offsets of reorder2_inputs, pktbuf_inputs fall more than 0.10 ns short of the plan

The new input registers of those groups stood +0.569 ns behind their
macros' clocks against the planned +0.7 ns, because a branch and a leaf
buffer are faster than the chain's last delay cell and the group's driver
that they stand in for. A ``sg13g2_buf_2`` ahead of each such branch brought
every input group to +0.635 ns or more on a scratch build (router's
extraction), with 2.758 ns of insertion delay, and is in 650ba06.

The same run found two faults of the project's own checks. ``make
eco-xcheck`` handed the simulator a relative folder and could not run, and
the damaged case that drops the new reorder0 input registers from their
group no longer failed on the ``offsets`` item, since no offset cell lies on
their clock path now. It fails on the ``clk_core`` skew item instead. Both
were fixed in f1889e4, which the clone of S22 took before the project's
checks ran.

4 Results
=========

``make signoff`` on commit 650ba06 rebuilt 1.0 and the ECO, and S22
checked the ECO database:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 616 s
   FAIL  slack        38 of 39 items passed, 401 s
         fail setup/func/slow_1p08V_125C: -0.073769 ns (at least 0), mod3_ready to u_mbist.done_q$_DFFE_PN0P_/D; 2 of 44148 endpoints miss, by 0.1362 ns in all
   PASS  clocks       34 of 34 items passed, 821 s
   PASS  drc          3 of 3 items passed, 4320 s
   FAIL  record       15 of 16 items passed, 0 s
         fail setup_slack_ns: -0.073769, recorded as -0.33151 (within 0.154)
   SIGNOFF FAIL mcb_eco (not signed off): 29 passed; failed: slack, record

Every other check passed, among them equivalence of the layout netlist with
the patched RTL, the bench at gate level with the BIST cases, crossings,
electrical rules, routing, IR drop (0.24%, 2.9 mV, 84.2 mW on the workload),
LVS, mutants and the goals (``cells_moved`` 0, ``cells_added`` 2,661). The
record check compares with the figures of S13 in ``runs/signoff.csv``,
which were not renewed, since the run did not pass.

The two failing endpoints are ``u_mbist.done_q`` and ``u_mbist.active_q``,
which the acceptance of a start clears in the cycle in which it is
computed from the ports of both die edges (``s_axis`` and ``m_axis`` on the
west, the modulator streams and ``mbist_start`` on the east). The path
from ``mod3_ready`` takes its 3.8 ns input delay, 1.3 mm of buffered wire
and the acceptance logic. The repair round saw it at -0.043 ns and could
not gain more, also with a larger allowance of area (a trial on a copy of
the build). On the c639b4a build the same path passed (S21), so the lag
buffers' change of placement cost it about 0.13 ns. The cure lies in the
patch: clearing the two registers from ``accept_q``, as the lanes are,
takes the ports out of their paths.

The project's checks on that build gave:

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
``make eco-changes``                     passed, with its case
``make eco-xcheck``                      passed
``make eco-scan-shift``                  16 chains passed after 1,733 edges
``make eco-check-timing``                passed: ``clk_core`` insertion 2.760 ns,
                                         skew 0.313 ns (slow); hold buffers
                                         8,056 um2, 0.359%; every offset group
                                         within tolerance; all cases failed on
                                         their items
``make eco-offset-table``                passed with S22's parasitics; the new
                                         input groups' offsets run from +0.652 ns
                                         (``reorder2_inputs``)
``make eco-ir-bist``                     passed: 114.98 mW, 48.42 mW in the
                                         macros, VSS 5.952 mV (0.496%), VDD
                                         5.534 mV (0.461%), with its case
``make handoff check-handoff``           every item passed at the three corners,
                                         all 26 damaged cases failed on their
                                         items (66 minutes)
=======================================  ==========================================

The hand-off views of the ECO have 355 signal pins, twelve of them new
(``mbist_start``, ``mbist_done``, ``mbist_fail[9:0]``). The worst
clock-to-output arc lies 11.5 ps from flat timing at the slow corner, and
``m_axis_tvalid`` leaves the block at 5.750 ns at the least load, against
4.228 ns in 1.0, because the blocking gates stand ahead of the 1.0 output
buffers. S22 met every output budget.

CI (``.ci/run``) on a clean clone of commit 51ec323 with an empty home
folder ended ``ci: 10 passed, 0 failed`` in 24 min 43 s. It does not build
the ECO layout, which needs the 1.0 finish stages and a sign-off parasitics
run.

5 Not run
=========

The 1.0 sign-off run S23 of the same ``make signoff`` ended SIGNOFF PASS
with 30 checks passed and the record of S6 compared (setup +0.205 ns, hold
+0.046 ns, 78.4 mW, DRC in 4,168 s). Its final DEF is byte-identical to that
of release 1.0 (SHA-256 7b2b0d45...). Of the project's 1.0 checks after it,
``make sizes`` and ``make xcheck`` passed when this record was written, and
the others (scan flush, floorplan, route and timing checks, feed points,
offset table, timing record, counter crossing, paths) had not ended. The release run of revision 1.1 was not made,
and the v1.1 tag not set. DRC of the hand-off GDS, current density and the
ECO's metal density were not checked.
