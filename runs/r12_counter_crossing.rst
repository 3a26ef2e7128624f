===================================================
R12 Counter crossings and the drop-event bounds
===================================================

1 Runs
======

The Ljutomer-MCB Interface Specification, section 6.4, bounds each receiver
event from the ``clk_rxN`` edge that samples its deciding word, with 2 ns
allowed for the crossing of the Gray count into ``clk_core``. R12 times that
crossing on the routed database of release 1.0 (``6_final``) with the
parasitics of the 1.0.1 sign-off run, and adds bench checks for the drop
events that R11 left untested. The RTL and the constraints are unchanged.

2 Crossing timing
=================

``scripts/counter_crossing.tcl`` times each corner in a session of its own,
with the functional constraints, propagated clocks and 5% OCV. The
constraints bound the receiver-to-core paths without clock latency, so the
script replaces that bound on the eight Gray counts by the 2 ns allowance
with both clock trees counted. A positive slack then means that a
``clk_core`` edge 2 ns after the ``clk_rxN`` edge at the ports captures the
new count in the first synchronizer stage, with the setup uncertainty of
230 ps included. The core stages from the synchronizer to the reply register
are timed as they stand. The worst crossing is receiver 2's CRC count at the
slow corner:

.. code-block:: text

   Startpoint: u_rx2.crc_gray_q[0]$_DFFE_PN0P_
   Endpoint: u_counters.g_rx_count[2].u_crc_sync.stage1_q[0]$_DFF_PN0_
      1.660    1.660   clock network delay (propagated)
               2.537   data arrival time
      2.000    2.000   max_delay
      2.036    4.036   clock network delay (propagated)
     -0.230    3.806   clock uncertainty
     -0.451    3.355   library setup time
               3.355   data required time
               0.818   slack (MET)

The time that each crossing needs is the allowance less its slack. The
figures of R11 came from a probe of the hand-off netlist without OCV and
without the uncertainty, and they are listed beside the new ones below.

================================  ==========  ===========  ============
Corner                            R11 probe   R12 worst    R12 best
================================  ==========  ===========  ============
Slow (1.08 V, 125 C)              0.79 ns     1.182 ns     0.054 ns
Fast (1.32 V, -40 C)              0.24 ns     0.502 ns     0.083 ns
================================  ==========  ===========  ============

The worst is receiver 2's CRC count at both corners, and the best is
receiver 3's drop count. Every crossing fits in 2 ns with at least 0.818 ns
to spare, so the allowance of section 6.4 stands. The core stages behind the
synchronizer meet their cycle at both corners. The worst stage is the 32-bit
increment of a carrier counter, as listed below.

============  ==========  ==========  ==========  ==========
Stage         Slow setup  Slow hold   Fast setup  Fast hold
============  ==========  ==========  ==========  ==========
synchronizer  6.694       0.370       7.163       0.111
value         4.734       0.442       6.380       0.140
compare       4.294       0.565       6.222       0.196
step          5.197       0.593       6.680       0.202
count         1.010       0.427       4.846       0.156
read          4.635       0.826       6.414       0.313
reply         5.047       0.722       6.596       0.225
============  ==========  ==========  ==========  ==========

The script fails when any figure is below zero. Run with an allowance of
1.0 ns it fails on receiver 2's CRC count at the slow corner (slack
-0.182 ns), as expected.

3 Drop events on the bench
==========================

``+test=config`` now also reads carrier 2's drop counter at the bound of
faults 1, 3 and 4 of section 8.1 and of two drops in one ``clk_rx2`` cycle,
at 40 and 20 MHz and three phases between the clocks each, with one read at
the deciding edge per event and rate. Fault 1 is a header with a length of 0
or above 64. For fault 3, 64 segments without SOP are held in the scoreboard
behind an empty E, and every further segment finds no free slot. A short gap
timeout then skips E, and the reader discards the 64 segments. For fault 4,
a segment two laps ahead of E holds the core side after a receiver reset, so
the descriptor FIFO stays full and each marker is refused. Two drops meet
when a one-word frame is cut in the cycle in which a marker is refused. The
first of the pair must be in the read at N = 1 from the cutting word and
both at N = 2. Each late-variant patch delays one event by one ``clk_rx``
cycle in every receiver, and each was applied to a scratch copy of the RTL.

================================================  =======================================
Bench                                             ``+test=config``
================================================  =======================================
Unchanged RTL                                     pass
``tests/cases/counter_bound_late_length.patch``   6 errors, all on the length fault
``tests/cases/counter_bound_late_slot.patch``     6 errors, all on the slot fault
``tests/cases/counter_bound_late_refused.patch``  6 errors, all on the refused descriptor
``tests/cases/counter_bound_late_pair.patch``     6 errors, all on the pair
``tests/cases/counter_bound_late.patch``          54 errors, CRC and cut errors included
================================================  =======================================

A typical error line of the pair patch:

.. code-block:: text

   ERROR counter bound, refused marker and cut on carrier 2 at 40 MHz, phase 0.39 ns: a read 88.08 ns after the deciding edge reads 330, expected 331

The refused-descriptor patch does not fail the pair check, because the
delayed marker still reaches the counter by the pair's second bound. The
config run grows from 284 to 336 us of simulated time, about one second of
wall time. All ten runs of the unchanged RTL pass, in the sign-off command's
bench check (``--only lock,design,bench``) as well.

4 Not run
=========

The crossing was timed at the slow and fast corners only, on the database of
release 1.0, which is the database of the 1.0.1 sign-off run. The
metastability resolution time is not computed, and the slack of the first
synchronizer stage (6.694 ns at the slow corner) is the only figure for it.
The late-variant patches were run on ``+test=config`` alone. Receivers 0, 1
and 3 are not tested against the bound, and the drop events are tested at
three phases each, against six for the CRC errors and cut segments.
