=======================================
R09 Bench run time and mutant survivors
=======================================

1 Runs
======

The testbench has ten runs, which sign-off repeats for every mutant and on
every netlist, so their run time counts many times over. Sign-off allows
40 s for all runs together. The runs were timed before and after the changes
below, each run alone on one core, with the Verilator build that sign-off
uses. The machine has 15 cores (AMD EPYC). The four cores of the
measurement were idle (under 2% busy) and the other eleven carried other
work at a load average of 9 to 10. Each set of ten runs was repeated four
times, and the table gives the median wall time of each run.

Nearly all of the simulated time is traffic and the timeouts that the cases
program, not idle waiting. The DR15 stall of 66,000 ``clk_core`` cycles alone
takes 507 us of the 4,209 us of all runs, and the silence and gap timeouts
set most of the carrier run.

2 Changes
=========

The mapper run set the carriers to 40, 35, 25 and 20 MHz for the uneven
weights of DR12, so that their rates follow the weights. The clocks stayed
there for the rest of the run, and the R2-3, R2-4, full timeout and weight
bit cases then waited on the 20 MHz carrier. The run now returns to its own
clocks after DR12. The full timeout case held ten long packets behind a
stall that needs about 20 segments (the four transmit queues and the segment
queue) to hold the ingress. Four long packets, at least 64 segments, hold it
for the same 3,000 cycles.

In the models run, the clean phase after the DR3 sweep carried twelve long
packets, twice any other clean phase, and now carries six. The PM2 sweep
waited 2 us after each receiver reset, where the restart completes within
1 us of the release with ``m_axis_tready`` high (Interface Specification,
section 9.2), and now waits 1.2 us. The upper slot case runs carrier 0
alone, so carrier 0 runs at 40 MHz for it.

No case, check or run was removed. The throughput figure of the workload run
is unchanged (``FIGURE egress_mbps 2326``), since that run is unchanged.

One check was added. After every core reset, ``s_axis_tready`` must rise at
the third or fourth ``clk_core`` edge after the release (Interface
Specification, section 9.4), which shows that the core domain leaves reset
only after two edges of its clock. The check draws no random number, so every
run simulates the same cycles with it as without it. It passed in all runs,
and it failed at the first release in the resets run with the change of
mutant 15 applied to every reset synchronizer, the core's included, which
releases the core domain at the first edge (``s_axis_tready rose at clk_core
edge 2 after the release of rst_core_n``).

3 Figures
=========

The simulated time and the median wall time of each run are listed below.

=================  ============  ===========  ==========  =========
Run                Before (us)   After (us)   Before (s)  After (s)
=================  ============  ===========  ==========  =========
workload           237           237          1.61        1.31
loss               239           239          1.42        1.28
reorder            257           257          1.53        1.37
carrier            568           568          3.04        2.84
backpressure       727           727          3.65        3.52
mapper             697           611          3.85        3.29
config             260           260          1.44        1.38
resets             314           314          1.70        1.82
resets, seed 2     330           330          1.91        1.82
models             580           528          2.99        2.83
Total              4,209         4,071        23.13       21.47
=================  ============  ===========  ==========  =========

The eight runs without a change simulate the same cycles as before, so their
wall times show the spread of the measurement, about 10% for one run. The
simulated time fell by 3.3%, which at the runs' speed of about 180 us/s is
0.8 s, and the sets of ten runs took 22.7 to 24.4 s before and 19.9 to
22.6 s after. These figures were taken before the check of section 2 was
added, which simulates the same cycles. Four more sets with it, taken while
the other cores were busier, took 22.6 to 27.6 s against 24.6 to 26.9 s for
the testbench before the changes.

Sign-off's bench, coverage and mutant checks passed on the changed
testbench. Its bench, with four runs at a time on four cores, took 20.3 s for
the ten runs. Coverage stayed at 99.1% of lines and 98.4% of branches, with
the same points uncovered, and the mutant draws were caught at 26 of 30 and
19 of 20 in control, by the same mutants as before.

4 Mutant survivors
==================

Sign-off's draw leaves five survivors, which its mutant runs take through the
whole testbench. Mutants 15, 25 and 98 were also applied to copies of the
RTL, and directed runs traced what they change. None of the five has a test
at the ports, for the reasons below. The patches are
``tests/cases/mutant_NN.patch``, and each changes only the instance that
sign-off names.

======  ========================================  ===========================================================  =========================
Mutant  Change                                    Effect at the ports                                          Basis
======  ========================================  ===========================================================  =========================
11      Packet buffer write request while the     The waiting word is written again at its own row, or at      reasoning
        word waits for the segment queue          row 0 of a free slot, which every segment that takes the
                                                  slot writes before it is read. No read sees it.
15      Receiver 0's reset released after one     The restart of carrier 0 completes one ``clk_rx0`` cycle     reasoning, shift seen in
        ``clk_rx0`` edge instead of two           earlier (0.29 us instead of 0.33 us after the release).      simulation
                                                  The specification bounds the restart only by 1 us and by
                                                  the first cycle after the release (sections 9.2, 9.4).
16      Read pointer synchronizer of FIFO 2       The stale value lasts at most until the first ``clk_rx2``    reasoning
        without reset                             edge after the release, long before receiver 2 can push
                                                  a descriptor.
25      Receiver 2's CRC Gray count loads in      The count moves once after each receiver reset, while        reasoning, delay seen in
        every cycle                               ``rx_up`` is low and no move is counted. Each CRC error      simulation
                                                  then reaches the counter one ``clk_rx2`` cycle later.
                                                  Section 6.4 gives no port event to count the delay from.
98      Carrier 1's flush ends while descriptors  Only ENABLE set again within the flush would send rows of    reasoning and measurement
        are still to be released                  a discarded segment. The flush ends within about 12
                                                  ``clk_core`` cycles of the clear (7 at most in 58 trials),
                                                  and a second ENABLE write lands 14 cycles after the first
                                                  at the earliest, behind the first reply (section 6.2).
======  ========================================  ===========================================================  =========================

The change of mutant 15 is seen at the ports only where it hits the core's
reset synchronizer, and the new check of ``s_axis_tready`` catches it there.
Mutant 25 shows a gap in the specification. The bound of eight ``clk_core``
cycles from a receiver event to its counter cannot be checked at the ports:
measured from the ``clk_rx2`` edge that samples header word 2, the unmutated
design takes about 9 cycles at 40 MHz and 12 at 20 MHz, and the specification
does not say in which cycle a read takes the counter's value. For mutant 98
the margin is two cycles of the design's own timing, which the specification
does not fix. Back-to-back ENABLE writes with short commands, all four
carriers loaded and the egress idle, swept over 58 start cycles one
``clk_core`` cycle apart, passed on the mutant.

Each mutant was also put to a sequential proof by ``scripts/mutant_proof.sh``,
a miter of the unchanged and the mutated instance with its inputs free, from
reset, with each clock as a free input on one global step where the module has
two. The proof does not show any of the five unobservable. Each differs at the
outputs of its smallest enclosing instance within 13 to 35 s, as listed
below, and the proof of mutant 11 at the mapper was undecided after 900 s.
The reasons in the table above, that the ports can not see these changes, rest
on reasoning only.

======  ===========================  ==================================================================
Mutant  Instance                     Difference found at the instance's outputs
======  ===========================  ==================================================================
11      ``u_mapper.u_segmenter``     ``wr_valid`` high for a fifth word while the segment queue is full;
                                     undecided at ``u_mapper``
15      ``u_reset_rx0``              ``rst_out_n`` released one step earlier
16      ``u_fifo2.u_rd_gray_sync``   ``q`` keeps a stale pointer during a second reset; at ``u_fifo2``,
                                     ``wr_full`` high while the write side is in reset
25      ``u_rx2``                    ``crc_error_gray`` one count ahead from the first cycle after reset
98      ``u_mapper.u_tx1``           ``queue_full`` differs after ENABLE rises in the first quiet
                                     cycle of a flush
======  ===========================  ==================================================================

5 Not done
==========

The settle after power-on and the quiet time of the clean phases were left as
they were. Every ``clk_core`` cycle draws from the bench's one random
generator, so a change of timing anywhere re-draws the traffic for the rest of
the run. Trial builds with those two waits shortened moved the other runs by
-8% to +6% in simulated time, more than the waits saved, and re-drew the
stimulus that each mutant catch rests on, while the draw of all modules was
caught at exactly the bar of 26 of 30. The changes above sit late in the
mapper and models runs for the same reason. The DR15 stall, the timeouts and
the throughput window were not shortened, because each is a case of the
specification.
