==============================
R25 Release 1.1.1
==============================

1 Runs
======

Release 1.1.1 changes the Ljutomer-MCB Interface Specification (sections 8.3,
8.7, 9.5 and 10), the plan, the Integration Notes, the design review and the
bench of both revisions (runs R22 and R24), and adds the path and wiring
queries of R23. The RTL, the constraints, the RTL of ``eco/mbist.patch`` and
every layout script are those of release 1.1 (commit de0f573).

``make signoff SIGNOFF_ARGS="-j 8 --release"`` was run from a clean clone of
commit 5553783 with an empty home folder. It rebuilt 1.0 and the ECO from
nothing, ran the sign-off command with the release bars on the ECO database
(S31) and on the 1.0 database (S32), and ran every project check. It ended
with exit 0 after 4,795 s. The ECO run's verdict line and the 1.0 run's were:

.. code-block:: text

   SIGNOFF PASS mcb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Results
=========

The release checks are listed below.

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
ECO rebuilt, sign-off with the release bars     SIGNOFF PASS, 31 checks,    S31
                                                record 16 of 16
1.0 rebuilt, sign-off with the release bars     SIGNOFF PASS, 30 checks,    S32
                                                record 16 of 16
The project's own checks, with their damaged    all passed, exit 0          R25
cases
Final DEF of 1.0 against release 1.1, SHA-256   identical (7b2b0d45...)     S32
Final DEF of the ECO against release 1.1,       identical (31cc592d...)     S31
SHA-256
Generated documents (``doc/offsets.rst``,       unchanged in the clone      R25
``doc/offsets_eco.rst``,
``runs/timing_record.rst``)
``.ci/run``, empty home folder                  10 passed, 0 failed         CI
                                                (5553783, 29 min)
==============================================  ==========================  ======

Every sign-off figure of S31 and S32 equals that of S29 and S30 of release
1.1, apart from the bench's run time below. Both databases are those of
release 1.1, so the figures of the README's first section stand. The mutant
draws caught 27 of 30 over all modules and 19 of 20 in control logic on 1.0
(S32), and 26 of 30 and 19 of 20 on the ECO (S31), as in release 1.1, with
the same survivors. Coverage stayed at 99.2% of lines and 98.5% of branches
on the patched design.

``runs/signoff.csv`` records one figure of the bench, ``bench_egress_mbps``.
``signoff run ... --record --only lock,design,bench`` was run on both
configurations with the changed benches before the release commit, and each
wrote 2326, the figure already recorded, so the file did not change.

3 Bench time
============

Sign-off's bench check sums the wall time of the runs (``rtl_simulation_s``)
and notes a sum over 40 s. The figures below were read from sign-off's
reports. "Quiet" means that no other work of the project ran.

=============================================  ==============  ==============
Run of sign-off's bench check                  1.0 bench       ECO bench
=============================================  ==============  ==============
Release 1.1, S30 and S29                       27.0 s          35.1 s
Release 1.1 bench, quiet, before changes       35.4 s          35.5 s
Release 1.1.1, S32 and S31 (under load)        32.3 s          53.5 s
Release 1.1 bench, quiet, after the release    36.3, 29.8 s    45.1, 63.2 s
Release 1.1.1 bench, same rounds               38.6, 42.7 s    46.5, 46.3 s
Release 1.1.1 bench, two rounds later          33.9, 40.4 s    40.2, 42.6 s
=============================================  ==============  ==============

The fourth and fifth rows come from two rounds after the release run, in
which the release 1.1 and 1.1.1 benches took turns on an idle machine, and
the last row from two later rounds of the 1.1.1 benches alone. The release 1.1
ECO bench, 35.5 s at the start of the day, then took 45.1 s and 63.2 s, so
the machine's speed varied by more than the changes. The runs were also
timed in turn, run by run, each as a single process with its CPU time read
from the simulator. The sums are listed below.

==========================  ==============  ==============
Bench, two rounds           Release 1.1     Release 1.1.1
==========================  ==============  ==============
1.0 bench, eleven runs      32.4, 30.4 s    28.4, 31.8 s
ECO bench, twelve runs      52.1, 49.3 s    51.8, 47.0 s
==========================  ==============  ==============

The new phases add 107 us of simulated time to the carrier and reset sweep
runs (R24), and the DR7 phase takes 9 us less (R22), against about 4,600 us
for the 1.0 bench. Within the spread above the changes add no measurable
time. Whether the benches stay within 40 s on a quiet machine was not
shown. The 1.0 bench did in S32 (32.3 s), but every measure of either ECO
bench after the first one of the day exceeded 40 s, and that holds for the
bench of release 1.1 as much as for that of 1.1.1. This stays open.

4 Not run
=========

* ``make check-handoff`` was not run, since the layout and the hand-off
  views are those of release 1.1 (R21).
* The kit's extra DRC rules and metal density were not run by the release
  bars, as in release 1.1.
* The seed sweeps of R22 and R24 ran on the 1.0 bench only.
