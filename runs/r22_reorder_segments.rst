===============================================
R22 Differential delay counted in segments
===============================================

1 Report
========

R15 found that the DR7 phase of ``+test=reorder`` cut one packet on 7 of 30
seeds (9, 10, 12, 16, 17, 22 and 26) in sign-off's simulator. The phase
delayed carrier 3 by 52.5 us, the reorder buffer bound of the Ljutomer-MCB
Interface Specification, section 8.7, at 585 Mb/s, and loaded the link for as
long. Seed 9, built as sign-off builds the bench:

.. code-block:: text

   [164.879 us] ERROR DR7 differential delay at the bound: egress packet 11 at 137.720 us:
   896 bytes tuser 1, expected packet 23 with 1359 bytes tuser 0 (first difference at byte 896)

2 Cause
=======

A reorder buffer slot holds one segment of any length, while the bound was
stated as 60 x 512 bits over the rate of the fastest carrier. Every short
last segment of a packet takes a whole slot, so 52.5 us of traffic can hold
more than 60 segments. A scratch copy of the committed bench counted, for
every data segment of carrier 3 in the phase, the data segments that each
other carrier started within 52.5 us of it. The highest count was 61 to 64
on every seed, so the phase ran beyond 60 segments on most seeds. The seven
seeds that cut a packet reached 63 or 64, and five others reached 63 without
a cut.

3 Fix
=====

The slot scheme and the RTL stay. Section 8.7 now states both bounds in
segments of any length: 60 segments of any one other carrier for the reorder
buffer, and ``SB_ENTRIES`` numbers given to all carriers for the scoreboard. The
times of 61.4 us, 52.5 us and 81.9 us are given for 64-byte segments. The
section derives the margin of four slots from the receiver's slot check, the
segment received with the late one, one short segment and the spread of
numbers over the carriers.

The DR7 phase no longer sets a fixed delay. Each data segment of carrier 3
waits in the bench's channel until another carrier has started 60 data
segments since it started, or until a segment numbered ``SB_ENTRIES`` above
it starts on another carrier, and it then reaches its demodulator together
with that segment. Every late segment that reaches the bound during the load
is therefore exactly at it. A segment for which neither happens before the
load ends leaves at the time bound for 64-byte segments plus one segment
time. The load and its packet
lengths are unchanged. The ``+dr7_percent`` setting is replaced by
``+dr7_extra``, a count of segments, and of numbers, beyond the bound.

The phase fails when no segment of carrier 3 was held up to the bound, when
a release is found after the segment was due at its demodulator, and when
carrier 3 still holds data 150 us after the load. Each was seen to fail once:
the first and the last with ``+dr7_extra=100``, where no carrier starts 160
segments within the load, and the second on a scratch copy that looked for
releases every 400 cycles instead of every 64:

.. code-block:: text

   [86.736 us] ERROR DR7: seq 0060 of carrier 3 was due at 85.476 us, before its release was found

4 Results
=========

The 30 seeds of ``+test=reorder +seed=N`` were run with the bench built as
sign-off builds it, before and after the fix. "Segments" before is the
highest count of section 2. After the fix, every late segment is held for
60 segments, and the table gives the range of its delay in time and the
number of segments of carrier 3 that reached the bound. "Most slots" is the
highest number of held slots in receivers 0 to 2, from a scratch copy with a
monitor inside the design, which the bench itself may not have.

=====  ========  ========  ========  ==============  ========  =====  ========
Seed   Before    Before    Before    After           Held to   Most   After
       delay us  segments  result    delay us        bound     slots  result
=====  ========  ========  ========  ==============  ========  =====  ========
1      52.5      63        pass      51.2 to 51.9    23        62     pass
2      52.5      62        pass      50.9 to 51.6    21        62     pass
3      52.5      62        pass      50.8 to 50.8    20        61     pass
4      52.5      62        pass      51.3 to 51.9    21        62     pass
5      52.5      62        pass      51.0 to 51.6    24        62     pass
6      52.5      63        pass      50.4 to 50.7    21        62     pass
7      52.5      62        pass      51.4 to 51.8    20        61     pass
8      52.5      62        pass      51.3 to 52.2    25        62     pass
9      52.5      64        1 cut     49.3 to 50.4    30        62     pass
10     52.5      63        1 cut     50.0 to 50.9    23        62     pass
11     52.5      61        pass      51.8 to 52.1    21        62     pass
12     52.5      63        1 cut     50.1 to 51.1    25        62     pass
13     52.5      62        pass      51.1 to 52.0    18        62     pass
14     52.5      63        pass      50.6 to 51.2    23        62     pass
15     52.5      62        pass      51.2 to 52.1    23        62     pass
16     52.5      63        1 cut     50.1 to 51.0    22        63     pass
17     52.5      63        1 cut     50.2 to 51.7    23        63     pass
18     52.5      62        pass      51.3 to 52.0    23        62     pass
19     52.5      62        pass      51.0 to 51.8    20        63     pass
20     52.5      62        pass      50.8 to 51.9    24        62     pass
21     52.5      61        pass      52.0 to 52.3    22        61     pass
22     52.5      63        1 cut     50.7 to 51.3    20        62     pass
23     52.5      62        pass      51.3 to 51.6    21        61     pass
24     52.5      61        pass      51.9 to 52.2    21        61     pass
25     52.5      62        pass      50.9 to 51.6    20        62     pass
26     52.5      64        1 cut     49.7 to 51.0    24        63     pass
27     52.5      61        pass      51.7 to 52.2    23        61     pass
28     52.5      62        pass      50.9 to 52.1    20        62     pass
29     52.5      63        pass      50.3 to 51.6    29        62     pass
30     52.5      63        pass      50.7 to 51.0    23        61     pass
=====  ========  ========  ========  ==============  ========  =====  ========

The committed seed (1) is one of the 30. Seed 9 after the fix:

.. code-block:: text

   [32.530 us] DR7: each segment of carrier 3 held for 60 segments of another carrier or 320 numbers
   [163.479 us] DR7: 30 segments of carrier 3 released at the bound, 49.3 to 50.4 us late
   [165.817 us] DR7 differential delay at the bound: 16 packets in, 16 out as expected (0 skips, 0 without start)

The same monitor found at most 63 slots held at any slot check (seeds 17 and
19), so the checked segment took the last free slot. On seed 16 the late
segment's last word was taken at 92.172 us, and the release count of
receiver 2 moved at 92.520 us, 14 ``clk_rx2`` cycles later, to which the
full flag adds one more. These are the figures used in section 8.7.

5 Beyond the bound
==================

Beyond the bound the specification promises no delivery. A segment that
finds 64 slots held is refused and counted in its carrier's drop counter
(section 8.1), and its packet is truncated or lost (section 8.5). Which
segment is refused depends on the traffic, so the bench does not predict it.
The variant expects intact delivery as the phase always does and must fail.
It was run on the same 30 seeds.

==============  ========  ==================  ===============================
``+dr7_extra``  Segments  Seeds failing       Refused slots (monitor)
==============  ========  ==================  ===============================
1               61        1 of 30 (seed 17)   1 on seed 17
2               62        22 of 30            1 to 3 on each failing seed
3               63        30 of 30            1 to 6 on every seed
==============  ========  ==================  ===============================

Every failing seed cut or lost packets in the DR7 phase. On 6 seeds at
``+dr7_extra=3`` the drain then timed out, and the counter reads that
followed show the refusals, for example on seed 2. On the other seeds the
refusals are not seen in the counters, because the run reads them only at
its end, after a relaxed phase has set the bench's counter model aside.

.. code-block:: text

   ERROR reply to command 29 (opcode 02 address 0011 data 00000000): counter 0011 reads 105, expected 107 to 107
   ERROR reply to command 31 (opcode 02 address 0013 data 00000000): counter 0013 reads 2, expected 0 to 0
   ERROR reply to command 43 (opcode 02 address 0023 data 00000000): counter 0023 reads 1, expected 0 to 0

The run in the simulator used for quick runs passed with the same DR7 lines
as sign-off's, and failed with ``+dr7_extra=3``
(``BENCH FAIL 2 errors in test reorder``).

6 Bench time
============

The bench check of sign-off (``make bench``, at most 4 cores) passed 18 of
18 items before and after. Its ``rtl_simulation_s`` was 31.87 s before the
change on a quiet machine. The load then rose to a load average of 3 to 4,
so both builds were run again under it, and the reorder run alone was timed
ten times each way, one run at a time on one core, alternating between the
two builds.

================================  ======================  ======================
Figure                            Before                  After
================================  ======================  ======================
``rtl_simulation_s``, quiet       31.87 s                 not measured
``rtl_simulation_s``, loaded      34.07 s, 39.35 s        30.33 s to 36.90 s
                                                          (five runs, 30.33 s
                                                          for the final bench)
Reorder run, mean CPU time        2.06 s                  1.91 s
Reorder run, simulated time       257 us                  248 us
================================  ======================  ======================

The change adds no time that these runs can resolve, and the reorder run
ends 9 us sooner in simulated time.

7 Open points
=============

The points below were not run or not closed.

* The margin allows for one short segment and a spread of one segment.
  The phase's traffic has packets of 1024 to 1518 bytes, so short segments
  are rare. A scratch run with the bench's general packet mix (1 to 1518
  bytes) passed 30 of 30 seeds at 60 segments, and 28 of 30 at 61 and none
  at 63. Several short segments on the early carrier while a long late
  segment is received were not tried, and section 8.7 states that the bound
  does not cover them.
* Every carrier ran at 40 MHz. Carriers at different rates were not run in
  the DR7 phase.
* The scoreboard bound was run only in a scratch build at 64 entries, where
  it sets the bound: 30 of 30 seeds passed. Three numbers beyond it still
  passed on 30 of 30 seeds, because a segment beyond the window waits rather
  than being lost, so the variant shows nothing at that size.
* Coverage, mutants and the netlist runs were not run. Only the DR7 phase
  changed. The later phases of the run printed the same packet counts on
  seed 1, but their traffic was not compared.
* The revision 1.1 bench carries the same phase once ``eco/mbist.patch`` is
  regenerated from the changed bench, and it passed sign-off's bench check
  (``make eco-bench``, 19 of 19 items). Its seeds were not swept.
* The reorder run reads its counters only at its end, after a relaxed phase.
  A relaxed phase sets the bench's counter model aside until the counters
  are next cleared, so that read checks only the SENT counters. This was
  found by reading the bench and was not changed.
* Run R15 quotes ``+dr7_percent=105`` as a quick run that fails. The bench
  no longer takes that setting, and ``+dr7_extra=3`` fails in its place.
