=============================================================
R11 Release 1.0.1: Liberty read-back, counter bound, records
=============================================================

1 Runs
======

Release 1.0.1 changes no RTL, constraint or layout script. R11 is the
Liberty read-back of ``make check-handoff`` with the corrected flat
reference, on the views of R10, and the bench runs of the new counter bound
check. The release runs from a clean clone are recorded in section 5.

2 Liberty read-back
===================

Release 1.0 went out with ``lib_output`` failing at the slow and typical
corners: the clock-to-output arcs lay up to 52.4 ps under flat timing at no
external load and up to 27.8 ps over it at 50 and 200 fF. A probe of
``m_axis_tvalid`` at the slow corner, in sessions of its own, found the
cause in the check's flat reference at every load. The timer does not take up
a port load that changes after the first timing of a scene. A lowered load
is not seen, and a raised one replaces the port's own 4.6 fF of wire and pin
capacitance instead of adding to it. The probe's lines for the driver of the
port, with the constraints' 10 fF timed first and 0 fF set after it:

.. code-block:: text

   0.01456    0.43264    4.49162 ^ output31599/X (sg13g2_buf_1)
              0.00025    4.49187 ^ m_axis_tvalid (out)

and with 0 fF set before any timing:

.. code-block:: text

   0.00456    0.37907    4.43805 ^ output31599/X (sg13g2_buf_1)
              0.00005    4.43810 ^ m_axis_tvalid (out)

The view was right: at every load it lies within 1.8 ps of the flat arrival
taken with the load set before any timing (Ljutomer-MCB Hand-off Views,
section 5.1). The check now gives each load a mode with its own constraints
and its own copy of the SPEF, and a new item ``flat_load`` checks that the
driver of each sample output sees exactly the load under test. A scratch copy
of the check that wrote 10 fF into every load's constraints failed on
``flat_load`` and on ``lib_output``, as it should.

=========  ==================================  ==================================
Corner     Clock to output, 1.0 check          Clock to output, R11
=========  ==================================  ==================================
slow       −52.4 to +27.8 ps, 36 of 128 miss   −1.5 to +6.1 ps, all within 25 ps
typ        −33.9 to +17.0 ps, 27 of 128 miss   −1.5 to +4.0 ps, all within 25 ps
fast       −21.1 to +9.6 ps, all within        −0.6 to +2.9 ps, all within 25 ps
=========  ==================================  ==================================

``make check-handoff`` on the views of R10 then passed every item at all
three corners, and each of the 23 damaged cases failed on its item, the
raised outputs of ``mod0_valid`` on ``lib_output`` among them. Each timing
read-back now times four more scenes, and the target took longer (section 5).

3 Counter bound
===============

The Ljutomer-MCB Interface Specification, section 6.4, now bounds a
receiver event from the ``clk_rxN`` edge that samples its deciding word to
the acceptance of the read's third word on ``s_axis``: N ``clk_rxN`` cycles
plus four ``clk_core`` cycles plus 2 ns, with N = 1 for a CRC error and the
parse faults and N = 3 for a refused descriptor. The Ljutomer-MCB Block
Specification derives it, section 3. At the end of ``+test=config`` the
bench sends CRC errors and cut segments on carrier 2 at 40 and 20 MHz, at
six phases between the clocks each, and reads the counter once at the
deciding edge and once at the bound.

================================================  ==========================================
Bench                                             Result
================================================  ==========================================
Unchanged RTL, all ten runs                       pass
``tests/cases/counter_bound_late.patch``          ``+test=config`` fails with 24 errors, all
                                                  phases at both rates, the other nine runs
                                                  pass
Mutant 25 (receiver 2's CRC count one cycle       ``+test=config`` fails with 12 errors
late)
One more ``clk_core`` synchronizer stage          fails at the four tight phases of each rate
================================================  ==========================================

A typical error line of the late patch:

.. code-block:: text

   ERROR counter bound, CRC error on carrier 2 at 40 MHz, phase 0.39 ns: a read 63.08 ns after the deciding edge reads 294, expected 295

The config run grows from 260 to 284 us of simulated time. The 2 ns
allowance for the crossing rests on a probe of the hand-off netlist and its
SPEF, not committed, with both clocks from their ports and without OCV. It
gave at most 0.79 ns at the slow corner (receiver 2's CRC count) and
0.24 ns at the fast corner. The length and slot faults, a refused
descriptor and two drops in one cycle are not tested against the bound.

4 Records
=========

``runs/timing_record.rst`` named its sign-off folder by the place of the
clone on the machine. The generator now names folders relative to the
checkout and stops on a folder outside it, which a run with the sign-off
folder of another clone showed. The record was regenerated from the reports
of S6 and differs from the committed one in that line only. ``make
check-paths`` fails on a machine folder in the README, ``doc/``, ``runs/``
and the tools notes, and on its case in ``tests/cases``. It found one more in
the tools notes, which now name the sign-off command's folder in words.

5 Release runs
==============

Each run below used a clean clone of commit 69b1df7 with an empty home
folder. S8 is ``make signoff``, which rebuilt every stage, ran the sign-off
command and then the project's own checks. S9 is ``make finish`` and
``signoff run signoff/mcb.toml --release -j 6`` in a second clone. The
read-back is ``make check-handoff`` in a third clone, and CI is ``.ci/run``
in a fourth. A first ``make signoff`` run beside S9 was stopped by the
machine's out-of-memory killer during its sign-off command, with two
sign-off runs and a read-back loaded at once, and was left out. S8 was then
run with S9 finished.

======================================  ==========================================  ========
Check                                   Result                                      Time
======================================  ==========================================  ========
S8, sign-off command                    SIGNOFF PASS, 29 checks passed, record      59 min
                                        16 of 16, DRC with the extra rules
S8, own checks                          all passed, exit 0, working tree unchanged  20 min
S9, release                             SIGNOFF PASS, 29 checks passed, record      31 min
                                        16 of 16, DRC without the extra rules
Final DEF of S8 and S9, SHA-256         7b2b0d45..., equal to release 1.0's
``make check-handoff``                  48 items passed, 23 damaged cases fail on   47 min
                                        their items, exit 0
``.ci/run``                             ci: 8 passed, 0 failed                      20 min
======================================  ==========================================  ========

Every sign-off figure equals that of S6: setup +0.205 ns and hold +0.046 ns,
IR drop 0.19% and 0.21%, power 78.4 mW (estimate), 2326 Mb/s, die
5,928,574 um2. Mutants are now 27 of 30 over all modules (90%) and 19 of 20
in control logic (95%), because the counter bound check catches mutant 25.
The survivors are 11, 15, 16 and 98. ``make signoff`` regenerated
``runs/timing_record.rst`` and ``doc/offsets.rst`` in the clone, and both
came out equal to the committed files. The sign-off command counts 29 checks
here and 30 in S7, because these clones have no copy of the locked limits
beside them, so its lock check was not applicable. The committed
``signoff/mcb.limits.toml`` was compared by hand with the locked copy and is
identical.
