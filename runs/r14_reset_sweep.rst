=====================================================
R14 Second reset of every domain during the restart
=====================================================

1 Runs
======

A trial of the revision 1.1 bench lost every packet that followed two resets
of every domain 14 ``clk_core`` cycles apart, and the first data packet after
a single reset of every domain was lost too. The Ljutomer-MCB Interface
Specification, section 9.2, requires that any combination of the five resets
ends with every carrier running, and that the restart completes within 1 us
of the later release. R14 adds the run ``+test=reset_sweep`` to the 1.0 bench
to check this, and traces both losses to their cause. The RTL is unchanged.

In each case of the run, every reset is asserted at its minimum length of
section 9.4 (31 ns for ``rst_core_n``, 200 ns for each ``rst_rxN_n``). A
second reset of every domain is then asserted at each ``clk_core`` falling
edge from the first one after the later release up to twelve receiver
cycles later. Data starts 1 us after the later release of the second reset,
and every packet is compared with the reference model. Every carrier must
carry a segment. Every receiver runs at 40 MHz in the first pass (41 cases)
and at 20 MHz in the second (80 cases). The two release orders take turns
from case to case. In one order all five resets are asserted together and
the core is released first. In the other the core's reset is asserted
169 ns after the receivers' and all five are released together, as the
revision 1.1 bench does it.

2 Cause
=======

Neither loss comes from the restart. The restart completed in every case,
and each loss comes from the number that sets E when the demapper starts
(section 8.4).

The stuck E comes from markers in the bench's channel. The bench loops
each modulator back to its demodulator, with 2.0 to 3.1 us of delay in
that trial, so markers numbered before the reset are still on their way
when the receivers come up again. The first of them sets E above the new
numbering, which restarts at {0, 0}. Every new segment is then late. The
carrier core counts a late delivery as a sign of life only once E has moved
since the previous one, so the carriers are declared lost after the silence
timeout (16,384 cycles after a core reset), and the drain of section 8.4
sets E again. In a trial with that timeout, E was set again 128.6 us after
the stale marker had set it.

The revision 1.1 bench without its 3 us wait was traced in the simulator
used for quick runs, with a monitor of the receivers and of E that is not
part of the bench (its lines begin with DBG). E is taken from carrier 3's
marker 0x2D, numbered before the first reset, 0.28 us after every receiver
runs:

.. code-block:: text

   [124.946 us] DBG rx run_q 1111 rx_up 1111
   [125.223 us] DBG jump E <= 002d (cand valid 1000)
   [283.859 us] ERROR drain did not finish within 150 us (egress open 0, replies owed 0, phase strict)
   [288.289 us] ERROR start in the cycle of the first ingress transfer: packet 19 (1360 bytes) did not come out

A single reset has the same exposure. With the 3 us wait, the first of the
two resets ends the same way (``[124.738 us] DBG jump E <= 002d``), and the
second reset, 3 us later, clears that E before any data is sent
(``[128.600 us] DBG jump E <= 0000``).

The first packet is lost when data starts before any marker. The first
marker after a core reset goes out about one MARKER_INTERVAL (256 cycles at
reset) after the release, so the first data segments set E, and a short
segment on another carrier can arrive before segment 0:

.. code-block:: text

   [66.010 us] DBG core1 pop 60800001
   [66.018 us] DBG core0 pop 61c00000
   [66.025 us] DBG jump E <= 0001 (cand valid 0011)
   [71.498 us] ERROR second reset 26 cycles into the restart at clk_rx 25 ns, core released first: egress packet 0 at 66.093 us: 2 bytes tuser 0, expected packet 157 with 7 bytes tuser 0 (first difference at byte 2)

Both follow from sections 8.2 and 8.4, and the design cannot tell a number
from before the reset from a current one, so the fault is the bench's. Its
cases expected every packet after a reset while numbers from before the
reset were still in the channel, and sent the first packets together.

3 Fix
=====

The new run keeps the channel silent from before the first reset until the
later release of the second. Its delay is 0.1 us, shorter than the two
resets, so no number from an earlier reset reaches a receiver after the
restart. The first packet of each case is sent alone and sets E, and the
other five follow once it has left its modulator. Traced with a monitor
that is not part of the bench, every carrier was up 29 or 30 ``clk_core``
cycles after the later release at 40 MHz and 56 to 59 cycles at 20 MHz. The
sweep runs to 40 and 79 cycles.

4 Figures
=========

Each trial below ran the sweep in the simulator used for quick runs. The
two failing trials are the run with one change each. The last is an earlier
form of the run, with a 0.3 us channel and nine packets a case, which swept
offsets 0 to 130 at both rates in one order at a time. None of the trials
but the first was committed.

=====================================  ===========  =======  =====================
Trial                                  Cases        Failed   Verdict
=====================================  ===========  =======  =====================
Run as committed                       121          0        BENCH PASS
Channel open, 2.5 us delay             64           7        watchdog at 500 us
All six packets sent together          121          8        BENCH FAIL, 50 errors
Offsets 0 to 130, each order alone     262 + 262    0        BENCH PASS, both
=====================================  ===========  =======  =====================

Sign-off's bench (``--only lock,design,bench -j 3``) passed all eleven runs,
with 18 of 18 items, in 88 s at a load average of about 10. The run's last
line was:

.. code-block:: text

   [388.532 us] second reset 79 cycles into the restart at clk_rx 50 ns, core released last: 6 packets in, 6 out as expected (0 skips, 0 without start)
   BENCH PASS

The bench's run time is compared below. Both columns come from that
sign-off run. The first leaves out the new run.

=======================  ============  ============
Figure                   Ten runs      Eleven runs
=======================  ============  ============
Simulated time           4,147 us      4,536 us
Verilator wall time      22.6 s        24.6 s
=======================  ============  ============

Each check of the run was seen to fail once on a wrong expectation. With
the first packet expected to be dropped, the model check failed
(``3 more egress packets than expected``, BENCH FAIL with 1007 errors). With
two segments expected of every carrier, the carrier check failed
(``carrier 2 carried no segment``, BENCH FAIL with 258 errors).

5 Open points
=============

* The revision 1.1 sources hold twelve bench runs, and this run makes
  thirteen, which sign-off's design check refuses (``bench/runs: 13 runs
  (at most 12)``). The ECO's bench cannot run until one run is merged.
* The 3 us and 2 us waits of the revision 1.1 bench stay correct as
  workarounds, but its comment gives the restart as their reason.
* After a core reset, a loopback or a far end loses data for up to the
  silence timeout whenever numbers from before the reset arrive after the
  restart. Section 9 does not say so. The first data after a core reset can
  also lose segments to a later number that arrives first. Both were seen
  in the bench only.
* Section 8.3, rule 3, and the section 10 table count every delivery less
  than ``SB_ENTRIES`` behind E as a sign of life. The carrier core counts a
  late one only once E has moved since the previous one. Under the rule as
  written, the stuck E of section 2 would never be released, since the new
  segments keep arriving.
* Coverage, mutants and the netlist runs were not run with the new run.
  The release orders take turns, so each order meets every other cycle of
  the sweep. Both orders met every cycle only in the earlier form of
  section 4.
