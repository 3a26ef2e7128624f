=========================================
R15 Bench order between the simulators
=========================================

1 Report
========

The testbench run ``+test=reorder`` of 1.0 failed in the four-state simulator
used for quick runs and passed in Verilator, the simulator of sign-off's bench
check. The quick run ended with one error in the DR7 phase, and the simulator
still exited with 0:

.. code-block:: text

   [158.764 us] ERROR DR7 differential delay at the bound: egress packet 15 at 154.651 us:
   192 bytes tuser 1, expected packet 27 with 1414 bytes tuser 0 (first difference at byte 192)
   BENCH FAIL 1 errors in test reorder

2 Diagnosis
===========

Both simulators ran the ten runs of ``design.json`` with ``+verbose=109``,
which traces every modulator, ingress and egress word, every stall and every
command, and the traces were compared line by line. Nine runs parted within
their first 3.3 us and the workload run at 69.7 us, long before any check
that failed. In the reorder run the fourth packet
was taken at 2.634 us in the quick simulator and at 2.641 us in Verilator,
one ``clk_core`` cycle later, with the same data.

The main sequence waited for ``clk_core`` with ``@(negedge clk_core)``, and
the core clock loop, which drives the design's inputs and draws from the
bench's one random generator, wakes at the same edge. The language leaves the
order of the two open. A probe counted the order at every edge where the main
sequence resumed in the reorder run. Verilator ran the core loop first at
31,870 of 31,870 edges, and the quick simulator ran the main sequence first at
31,581 of 31,582. A packet that the main sequence queued was therefore offered
a cycle earlier in the quick simulator, and from then on the draws of the two
processes interleaved differently, so each simulator ran different traffic.

With that order fixed, the reorder traces still parted at 228.071 us, where
``drain`` compares ``now_ps()`` with the time of the last egress word.
Verilator truncates ``$realtime`` to the time unit (1 ns) wherever it stands
in an integer expression such as ``longint'($realtime * 1000.0)``, which
``now_ps()`` used, while the quick simulator keeps the picoseconds. A quiet
time then ended 16 cycles apart in the two.

A third order was found by the same probe. Where a receiver clock falls at
the same time as ``clk_core``, the demodulator driver of that carrier and the
core loop both draw random numbers. This happened at 20 edges of the reorder
run, and both simulators ran the demodulator driver first at every one, so it
made no difference, but nothing in the bench fixed that order.

No unknown value was involved. The cut packet is a slot refusal in receiver 1
at 101.742 us, after its reorder buffer reached 64 held slots. Verilator's
run of the same phase peaked at 63.

3 Fix
=====

The bench now fixes all three orders, each as Verilator already ran it, so
that its runs in Verilator are unchanged.

* ``wait_core`` waits until the core loop has counted its cycle as driven
  (``driven_cycle``), and the core loop waits for its inputs to be driven
  before the main sequence can resume.
* ``now_ps()`` reads ``$realtime`` into a real variable and truncates it to
  whole nanoseconds in every simulator. ``exact_ps()``, which keeps the
  picoseconds for the counter bound checks, moved beside it.
* Each receiver clock states its next falling edge (``rx_fall_ps``), and the
  core loop waits at a shared edge until that carrier's demodulator driver has
  run.

``eco/mbist.patch`` still applies to the changed bench.

4 Results
=========

The ten runs before and after the fix are listed below. "Same trace" compares
the ``+verbose=109`` trace of the run in the two simulators.

======================  ================  ================  ==========  ================  ================  ==========
Run                     Before, quick     Before, Verilator Same trace  After, quick      After, Verilator  Same trace
======================  ================  ================  ==========  ================  ================  ==========
workload                pass              pass              no          pass              pass              yes
loss                    pass              pass              no          pass              pass              yes
reorder                 1 error           pass              no          pass              pass              yes
carrier                 pass              pass              no          pass              pass              yes
backpressure            pass              pass              no          pass              pass              yes
mapper                  pass              pass              no          pass              pass              yes
config                  pass              pass              no          pass              pass              yes
resets                  pass              pass              no          pass              pass              one note
resets, seed 2          pass              pass              no          pass              pass              one note
models                  pass              pass              no          pass              pass              yes
======================  ================  ================  ==========  ================  ================  ==========

In both resets runs one printed note differs only in the padding of the word
``core``, which the two simulators pad differently in a conditional between
two string literals. The Verilator traces of all ten runs after the fix are
byte for byte those of the committed bench, built as sign-off builds it.

The bench check of sign-off is compared below.

========================  =================  =================
Figure                    Before             After
========================  =================  =================
Bench check items         17 of 17 passed    17 of 17 passed
``bench_egress_mbps``     2326               2326
Ten runs, one at a time   29.1 s             29.8 s
========================  =================  =================

The run times were taken with both builds of sign-off's bench, two sets of
ten runs each, alternated run by run on a loaded machine, so the difference
lies within the spread. ``make sizes`` passed at 64 and 320 entries with the
changed bench, and sign-off's bench check of the revision 1.1 copy, made by
``make eco-src`` from the changed bench, passed 19 of 19 items.

5 Quick runs and their verdict
============================

The quick simulator exits with 0 after ``BENCH FAIL``, so only the verdict
line can tell a failed run. ``make quick-bench TEST=NAME`` (with ``PLUSARGS``
for more plusargs) runs one run of the bench as sign-off gives it and passes
only when the last line is ``BENCH PASS`` and no line says ``BENCH FAIL``.
A crash, a time-out and a run without a verdict fail. It was seen to fail on
a run beyond the stated bound, where the bench expects delivery intact:

.. code-block:: text

   bash tools/quick_bench.sh reorder +dr7_percent=105
   ...
   BENCH FAIL 5 errors in test reorder
   quick_bench: FAIL test=reorder,dr7_percent=105: BENCH FAIL 5 errors in test reorder
   make: *** [Makefile:184: quick-bench] Error 1

It also failed on an unknown test name, on a time limit of 1 s, on a copy of
the bench without its verdict line (``no verdict, the last line is ...``) and
on the reorder run of the committed bench, and passed the reorder run of the
changed bench.

The other scripts that run a simulation already judge the verdict line. The
four-state reset check needs ``XCHECK PASS``, and failed on a copy of the RTL
without the reset of ``out_valid_q`` in the egress, where the simulator again
exited with 0. The scan shift check needs its pass line and one line for
each chain, the size check needs ``BENCH PASS`` as the last line, and the
protocol models need ``No error found``.

6 Open points
=============

The reorder failure in the quick simulator was the bench's order, but the
traffic that it drew is legal, and the DR7 phase fails on it. The committed
bench, built as sign-off builds it, fails the same phase in 7 of 30 seeds
(``+test=reorder +seed=N`` for N from 1 to 30: seeds 9, 10, 12, 16, 17, 22
and 26), each with one cut packet. A probe on the refused slot of the quick
run found 64 held slots holding 3,849 bytes, which is 60.1 full segments and
matches the 52.5 us delay at 585 Mb/s (3,840 bytes). Six of the 64 were the
short last segments of packets. The buffer therefore runs out of slots, not
of time. The stated bound of 60 x 512 bits over the fastest carrier's rate
counts full segments, while every short segment takes a whole slot, so the
bound of the Interface Specification, section 8.7, does not hold for every
packet mix, even with long packets only. The half-segment margin of R06 was
measured on one draw. Neither the specification nor the RTL was changed.

The points below were not run or not closed.

* Coverage and mutants were not run again. They rest on the Verilator runs,
  whose traces are unchanged.
* The scan shift check was read but not run, since this build has no netlist.
* The main sequence may still resume from a delay (``wait_us`` or a reset
  length) at a receiver clock edge. A probe found no draw of the main
  sequence at such an edge in the ten runs, but the order is not fixed there.
