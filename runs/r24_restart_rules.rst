==================================================
R24 Sign of life and numbers from before a reset
==================================================

1 Report
========

The Ljutomer-MCB Interface Specification, section 8.3, counted every segment
or marker less than ``SB_ENTRIES`` behind E as a sign of life. The carrier
core counts a late one only if E has advanced since the carrier's previous
one (R14), and under the rule as written an E that stands above the traffic
would never be set again. Section 9 also did not state what numbers from
before a core reset do after the restart, nor that the first arrival makes
a lower number late. Rules 3 and 4 of section 8.3 and the matching row of
section 10 now give the carrier core's rule with its reason, the new
section 9.5 gives both outcomes of a core reset with the bound and the
counters, and the Ljutomer-MCB Integration Notes, section 3.3, give what a
core reset of either end costs and how the far end avoids the outage. The
RTL is unchanged.

2 Cases
=======

Three phases were added to existing runs, and the benches keep eleven and
twelve runs. Each ends with a strict phase checked against the reference
model and a check that every counter of the bench's counter set moved by
exactly what the bench expects.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Phase and what it checks
   * - ``+test=carrier``
     - The far end's numbering steps back by half a window on an idle link,
       and two packets follow. Every later segment and marker is late by less
       than ``SB_ENTRIES``, and E stands. Only each carrier's first late
       delivery restarts its silence timer. At the stated bound after the
       step (the channel, a marker interval and a full segment for the first
       late arrival, then SILENCE_TIMEOUT + ``SB_ENTRIES`` + 8 cycles) four
       packets are sent and must come out whole. The late and
       received counters move by the late segments, each lost counter by 1
       and SKIPS by ``SB_ENTRIES`` + 1.
   * - ``+test=reset_sweep``
     - After a core reset with a silent channel, one packet of two full
       segments and 1 to 8 more bytes leaves at once. The short last segment
       on carrier 2 arrives first and sets E. The two full segments are late
       and counted, the last is discarded for lacking SOP, and four later
       packets come out whole. Counters are checked from zero.
   * - ``+test=reset_sweep``
     - After a core reset, a marker two laps above the new numbering is
       injected on ``dem3`` as a number from before the reset. Three packets
       are then lost and counted as late. Four packets sent at the stated
       bound after the marker's last word must come out whole, with each
       lost counter at 1 and SKIPS at ``SB_ENTRIES`` + 1.

The committed bench printed these lines in Verilator:

.. code-block:: text

   [580.655 us] late packets while E stands: 2 packets in, 0 out as expected (0 skips, 0 without start)
   [621.807 us] after E stood on late deliveries: 4 packets in, 4 out as expected (0 skips, 0 without start)
   [624.645 us] late deliveries while E stands: counters moved as expected
   [394.385 us] short last segment first after a core reset: 1 packets in, 0 out as expected (0 skips, 1 without start)
   [404.754 us] short last segment first after a core reset: counters moved as expected
   [407.246 us] marker 04c9 (lap 2 index 201) from before the core reset on carrier 3
   [415.523 us] packets behind a number from before the core reset: 3 packets in, 0 out as expected (0 skips, 0 without start)
   [436.453 us] after the drain that follows a number from before the core reset: 4 packets in, 4 out as expected (0 skips, 0 without start)
   [439.291 us] number from before the core reset: counters moved as expected

The bound of section 9.5 is SILENCE_TIMEOUT + 4 cycles for the declaration
(section 6.3) and ``SB_ENTRIES`` + 4 for the extra skip, the drain, the close
and the candidate register. A monitor that is not part of the bench traced
the third phase in a scratch copy. E was set at core cycle 52,991, carriers 0
to 2 were declared lost at 55,300 and carrier 3 at 55,301 with a
SILENCE_TIMEOUT of 2,307, the drain began at 55,302 and E was set again at
55,625, which is SILENCE_TIMEOUT + ``SB_ENTRIES`` + 7 cycles. At the reset
values the bound gives 16,712 cycles (128.6 us), the time that R14 measured.
The packets of the third phase are sent 0.2 us before that return of E. Their
first segments are full ones and reach the core side at least 1.85 us later
(35 words at 20 MHz and the channel), and a segment that arrives during the
drain is held and sets E. The phase therefore shows that every carrier was
declared lost no later than about 2 us after the stated bound for the return
of E, and the counters show that the drain ran in full. The cycle of the
declaration itself is not seen at the ports (Interface Specification,
section 6.4).

The same monitor, with the injected marker in lap 100 instead of lap 2,
showed E skipped forward at one number per cycle (1,000 numbers in 7.692 us)
towards the new numbering, as section 9.5 states for laps 65 to 127. That
outcome has no case in the bench.

3 Failing variants
==================

``tests/cases/sign_of_life_any_late.patch`` makes every late delivery less
than ``SB_ENTRIES`` behind E a sign of life. Applied with ``patch -p1`` to a
scratch copy of the sources, the carrier run failed in the new phase and
nowhere else. The carriers were never declared lost and E never moved:

.. code-block:: text

   [580.655 us] late packets while E stands: 2 packets in, 0 out as expected (0 skips, 0 without start)
   [759.155 us] ERROR drain did not finish within 150 us (egress open 0, replies owed 0, phase  strict)
   [763.832 us] ERROR after E stood on late deliveries: packet 470 (92 bytes           ) did not come out
   [766.670 us] ERROR late deliveries while E stands: counter 0015 moved by 0 (0 to 0), expected 1
   [766.670 us] ERROR late deliveries while E stands: counter 0032 moved by 0 (0 to 0), expected 321
   BENCH FAIL 23 errors in test carrier

Each check was also seen to fail once on a wrong expectation, in a scratch
copy of the bench in which a plusarg selected one changed line at a time.
None of these copies was committed.

=====================================================  ========================  ==========================================================
Wrong expectation                                      Run                       Failing lines
=====================================================  ========================  ==========================================================
The first packet after the reset intact                ``reset_sweep``           ``drain did not finish within 40 us``, then ``packet 727
                                                                                 (134 bytes) did not come out``, BENCH FAIL 8 errors
E skipped to the short segment, not set from it        ``reset_sweep``           ``counter 0032 moved by 0 (0 to 0), expected 2``
Packets behind the old number intact                   ``reset_sweep``           ``drain did not finish within 40 us``, then ``packets
                                                                                 behind a number from before the core reset: packet 761
                                                                                 (149 bytes) did not come out``
Packets sent at half the bound intact                  ``reset_sweep``           ``drain did not finish within 40 us``, then ``after the
                                                                                 drain that follows a number from before the core reset:
                                                                                 packet 764 (89 bytes) did not come out``
No carrier declared lost after the old number          ``reset_sweep``           ``counter 0015 moved by 1 (0 to 1), expected 0``, one line
                                                                                 for each carrier
SKIPS by ``SB_ENTRIES`` after the old number           ``reset_sweep``           ``counter 0032 moved by 321 (0 to 321), expected 320``
No carrier declared lost while E stands                ``carrier``               ``counter 0015 moved by 1 (0 to 1), expected 0``, one line
                                                                                 for each carrier
=====================================================  ========================  ==========================================================

The phases of ``reset_sweep`` wait at most 40 us for their packets, so that
a failure ends in lines like these and not in the run's 500 us watchdog.

4 Figures
=========

The machine carried a load of 3 to 6 from other work during these runs, and
the bench time moved by several seconds between identical runs. The figures
below are therefore given with their load, and the cost of the new phases is
best read from their simulated time.

==============================================  ==============  ==============
Figure                                          Before          After
==============================================  ==============  ==============
Simulated time, ``+test=carrier``               568 us          625 us
Simulated time, ``+test=reset_sweep``           389 us          439 us
``rtl_simulation_s`` of ``make bench``          34.71 s (0.4)   36.00 s (3.3)
Same, two pairs run back to back                33.15 s (3.3)   38.12 s (4.6)
                                                44.45 s (5.2)   40.19 s (6.0)
Same, last two runs of the final bench          n/a             43.53 s (3.3)
                                                                41.62 s (3.1)
Least of five single runs, carrier              2.65 s          2.93 s
Least of five single runs, reset_sweep          1.83 s          1.86 s
Bench check items                               18 of 18        18 of 18
==============================================  ==============  ==============

The load average read beside each run is in parentheses. At the
simulation rates of the first baseline run, 119 us/s for the carrier run and
161 us/s for the reset sweep, the 107 us added come to about 0.8 s, and the
least single runs give about 0.3 s. The bench was not timed on a quiet
machine after the change, and under this load the whole bench took more
than 40 s before the change as well. No existing phase was shortened.

5 Open points
=============

* Coverage, mutants and the gate-level runs were not run with the new
  phases. The revision 1.1 bench carries them once ``eco/mbist.patch`` is
  regenerated from the changed bench, and it passed sign-off's bench check
  (``make eco-bench``, 19 of 19 items). Its 3 us wait between two chip
  resets now cites section 9.5: the wait exceeds the longest channel delay
  of that run, 2.6 us.
* The carrier run of the committed bench fails on seeds 9, 15 and 17 before
  and after this change, in the phase ``carrier 2 back``. In a trace of
  seed 9, carrier 2 was declared lost at 27.9 us, and its first segment after
  the silence (0x20) arrived after the other carriers' floors had skipped
  E past it (44.849 us). The carrier rejoined on that late segment and the
  packet came out cut. Rules 2 and 4 allow this, so the phase sends its
  traffic before the carrier has rejoined. The committed seed 1 passes.
* The gap timer of the RTL also counts cycles in which a late segment sits
  in a carrier's check stage, while section 8.3 counts only later segments
  in the scoreboard or waiting. The new carrier phase stays far below its
  GAP_TIMEOUT, and the specification was not changed on this point.
* The segments model of the protocol models keeps the rule in which every
  delivery less than ``SB_ENTRIES`` behind E restarts the silence timer. It
  was neither changed nor run.
