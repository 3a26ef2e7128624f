=====================
R28 Release 2.0
=====================

1 Run
=====

Release 2.0 is commit cde09cb. It holds the RTL, bench, constraints and flow
of revision 2.0 (run R27) with the figures that S35 recorded in
``runs/signoff.csv``.

``make signoff SIGNOFF_ARGS="-j 8 --release"`` was run from a clean clone of
commit cde09cb with an empty home folder (S36). It rebuilt the layout from
nothing, ran the sign-off command with the release bars and ran every
project check. It ended with exit 0 after 2,005 s. The clone stood where no
``../shared/lock`` lies beside it, so sign-off's lock check was not
applicable in that run. The same check, run alone in the clone with the
lock beside it (``--only lock``), passed 2 of 2 items. The verdict line of
S36 was:

.. code-block:: text

   SIGNOFF PASS mcb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

2 Results
=========

The release checks are listed below.

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
Layout rebuilt, sign-off with the release bars  SIGNOFF PASS, 29 checks,    S36
                                                record 16 of 16
Sign-off's lock check, alone in the clone       2 of 2 items passed         S36
The project's own checks, with their damaged    all passed, exit 0          R28
cases
Final DEF against that of S35, SHA-256          identical (e437f7f8...)     S36
Generated documents (``doc/offsets.rst``,       unchanged in the clone      R28
``runs/timing_record.rst``)
``.ci/run``, empty home folder                  8 passed, 0 failed          CI
                                                (cde09cb, 22 min)
==============================================  ==========================  ======

Every sign-off figure of S36 equals that of S35, and the final DEF is the
same file, so the figures of R27 and of ``make check-handoff`` on the S35
database stand for release 2.0. The GDS differs from that of S35 in its
bytes, and ``make check-handoff`` was not run on the release clone. The DRC
check took 1,103 s in S36 against 3,490 s in S35.
