===================================
R06 Differential delay at the bound
===================================

1 Report
========

The testbench run ``reorder`` failed in the sign-off bench of S1 and in every
run since. Its DR7 phase delays carrier 3 against the other three at 40 MHz
and loads the link for as long as the delay lasts. It took 97% of 63 slots
over the fastest carrier's rate (53.5 us) as its point, and one packet came
out cut with ``tuser`` set:

.. code-block:: text

   ERROR DR7 differential delay at the bound: egress packet 13 at 145.027 us:
   192 bytes tuser 1, expected packet 25 with 1508 bytes tuser 0

2 Diagnosis
===========

The same phase was run at other delays with the ``+dr7_percent`` setting, on
the RTL of commit 00bd6b3 and the bench's former bound of 63 slots.

======== ============ ========== ==========
Setting  Delay (us)   Slots      Result
======== ============ ========== ==========
91%      50.2         57.3       pass
93%      51.3         58.6       pass
95%      52.4         59.9       pass
96%      52.9         60.5       a packet cut
97%      53.5         61.1       a packet cut
======== ============ ========== ==========

The early carriers lose a segment once the delay passes about 60.5 slots. The
specification's derivation had left out the late carrier's own segment, which
is received in full and checked before E can pass it, so it had claimed about
61.6 slots where the design gives about 60.6. Its stated bound of 60 slots
(52.5 us at 585 Mb/s) stands, with about half a segment time in hand instead
of 1.6. The bench had taken 63 slots as the bound, so its point lay beyond the
stated bound and no design can meet it with 64 slots.

3 Fix
=====

The derivation in the specification now counts the late segment's reception.
The bench takes the stated 60 slots as the bound and runs the DR7 phase at
100% of it. The run of the background load on a nearly full window elsewhere
in the bench keeps its former delay (49.6 us).

======================== ============== ==============
Figure                   Before         After
======================== ============== ==============
DR7 test point           53.5 us        52.5 us
Bench runs passing       9 of 10        10 of 10
======================== ============== ==============

The point above the bound is not part of the bench, because the specification
gives no outcome there other than loss.
