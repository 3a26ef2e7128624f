====================================
Ljutomer-MCB Design Review Record
====================================

1 Scope
=======

Before design work, the plan was reviewed in one round of three independent
readings, each given only the requirements and the plan and each looking for
one kind of fault: ordinary operation, limits and mode changes, and budgets.
Each finding was worked through as a concrete case. The plan was then fixed,
and the Ljutomer-MCB Block Specification and the Ljutomer-MCB Interface
Specification carry the fixes. A second review of the revised plan found the
cases R2-1 to R2-5. Rows S1 and S2 were found when the interface and the
budgets were specified, row S3 when the testbench's mutant survivors were
traced, and rows S4 and S5 when the bench trials of run R14 were traced. The
protocol models add their findings as rows PM1 and PM2.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the testbench run or flow run that covers it. A run
written as ``+test=NAME`` is a run of the self-checking testbench in the
sign-off list of the Ljutomer-MCB Block Specification, section 10. A flow run
or model that has not been run yet is marked so, and it does not cover the
finding until it has.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - The EOP segment 102 is lost and traffic stops. The markers carry 102,
       so no carrier ever reports a number beyond E = 102, E sticks, and the
       open packet blocks the replies behind it.
     - serious
     - A marker carries the next number to be assigned, and E is skipped
       when the floor of every live carrier is above E.
     - ``+test=loss``
   * - DR2
     - The SOP segment 200 is lost and skipped with no packet open. Segments
       201 and 202 then go out as a packet without its header and unflagged. A core
       reset sets E in mid-packet with the same result.
     - serious
     - A segment without SOP while no packet is open is discarded and
       counted.
     - ``+test=loss``, ``+test=resets``
   * - DR3
     - The gap timer expires in the cycle in which carrier 2 writes entry E.
       E moves on and leaves a stale valid entry, which later blocks that
       carrier's slot release or sends stale data.
     - serious
     - A skip is held off in any cycle in which a carrier writes entry E,
       and skips take one cycle.
     - ``+test=loss`` and ``+test=models`` (arrival swept across the gap
       timeout), pipeline model (``make model``, with its broken variant)
   * - DR4
     - With slots written in order behind a release pointer, ``mod3_ready``
       stuck low stalls the ingress within 127 slots, and the configuration
       packet that would disable carrier 3 cannot enter. Clearing all
       weights or enables has the same effect.
     - serious
     - Any free slot is used, disabling a carrier flushes its queue, and
       with no carrier enabled and weighted the data packets are dropped at
       the ingress.
     - ``+test=mapper``
   * - DR5
     - Receiver 1 is reset while ``m_axis_tready`` is low. The issue queue
       still holds its old descriptors when it restarts at slot 0. New data
       goes out under the old descriptors, and their release frees live
       slots.
     - serious
     - The core side acknowledges a receiver restart only when no issued
       read of that carrier remains.
     - ``+test=backpressure``
   * - DR6
     - The far end is reset and numbers again from 0, which is behind E.
       Every segment is late, but late traffic keeps the silence timers
       alive. Resynchronization waits for up to 16,639 segments, or for ever
       on a lightly loaded link.
     - serious
     - Segments and markers ``SB_ENTRIES`` or more behind E do not restart
       the silence timer or move the floor. A late one less than
       ``SB_ENTRIES`` behind E restarts the timer only if E has advanced
       since the carrier's previous one, so late traffic behind an E that
       stands restarts it at most once. When every carrier is lost, the
       next arrival sets E (Ljutomer-MCB Interface Specification,
       sections 8.3 and 9.5).
     - ``+test=carrier`` (DR6 phase, numbers 64 laps behind E, and a phase
       in which E stands half a window above the numbering, which fails
       with ``tests/cases/sign_of_life_any_late.patch``, run R24)
   * - DR7
     - The reorder buffers, not the scoreboard, bound the differential
       delay. The 64 slots of a carrier hold 64.5 us at 500 Mb/s and 55.1 us
       at 585 Mb/s, and entries above 256 add no tolerance. A bound stated
       in time does not hold when short segments are among those held,
       because each one takes a whole slot.
     - serious
     - Both bounds are stated in the specification in segments of any
       length, the reorder buffer bound as 60 segments of another carrier,
       which allows for the slot check, the segment received with the late
       one, one short segment and the spread of numbers over the carriers.
       Its times (61.4 us, 52.5 us) hold for 64-byte segments. The slot
       scheme stays, and the macro count is fixed by the requirements.
     - ``+test=reorder`` (DR7 phase, every segment of one carrier held until
       another carrier has started 60 segments). It delivered every packet
       intact on 30 of 30 seeds, and with 61 segments a slot was refused on
       1 of 30 seeds (R22).
   * - DR8
     - Cut-through delivery meets the 7-cycle bound but drops
       ``m_axis_tvalid`` inside a packet while its next segment is still in
       flight, 82 cycles between groups of four segments at 40 MHz.
     - serious
     - The specification states that tvalid may fall inside a packet while
       the next segment is missing, and that present segments go out back to
       back.
     - ``+test=reorder``
   * - DR9
     - With the carrier select after the macros, the worst bit travels about
       2.7 mm around the blocked macros and the keep-out, and misses by 0.36
       to 0.5 ns even with a +1.0 ns offset.
     - serious
     - Each carrier's data is captured in its channel with a small late
       offset, and the four-way select is registered a cycle later (6 of 7
       edges). Channels of 80 um separate the pairs.
     - trial placement at 256 entries (setup slack +0.285 ns with ideal
       clocks and the planned offsets), routed timing and offset table (not
       yet run)
   * - DR10
     - Delay added to leaf clock nets only makes registers late. The early
       offset planned on the scoreboard valid bits cannot be built, and the
       insertion limit has no room for offsets.
     - serious
     - All offsets are late, and the tree latency plus the largest offset
       stays within 3.0 ns.
     - insertion-delay script and offset table of run R07 (clk_core
       2.611 ns at most with offsets)
   * - DR11
     - About 600 macro address and data inputs need about 0.85 ns of hold at
       the slow corner, about two delay cells each, which is half the
       hold-buffer budget.
     - serious
     - The bit masks and BIST inputs are tied constant, and the registers
       that drive the macro inputs take a late offset (see S2).
     - hold-buffer share script of run R07 (0.318% of the cell area)
   * - DR12
     - During an ingress burst the weights are added in each cycle. The
       deficits saturate or wrap, and the split is wrong afterwards.
     - minor
     - Weights are added only while a segment waits, and the deficits are
       clamped.
     - ``+test=mapper``
   * - DR13
     - An eight-word reply takes the egress while the next segment waits,
       so its first word comes later than 7 cycles.
     - minor
     - Cycles in which a reply occupies the egress are excluded from the
       bound, as the specification states.
     - ``+test=config`` (replies among data packets), latency assertion in
       the demapper
   * - DR14
     - In scan shift the hold fails at the entry hop of each late group, and
       at the slow corner as well as the fast one.
     - minor
     - Hold buffers are placed at the entry hop of each group and sized at
       both corners.
     - shift-mode slack at both corners in sign-off run S2 and in the
       route check of run R07
   * - DR15
     - The arrival time wraps after 504 us, and the maximum-wait counter
       aliases under long backpressure.
     - minor
     - The wait saturates at 65,535 cycles.
     - ``+test=backpressure``
   * - R2-1
     - Carrier 3 runs with a longer delay than the others and is declared
       lost. Everything it delivers afterwards is behind E. It does not
       restart its silence timer and does not rejoin while traffic flows.
     - serious
     - A lost carrier rejoins with a fresh silence timer when it gives a
       sign of life, which is anything at or above E, or a late delivery
       less than ``SB_ENTRIES`` behind E once E has advanced since the
       carrier's previous one. Every carrier rejoins when E is set again.
     - ``+test=carrier``
   * - R2-2
     - A long egress stall stops the issue queue, the carriers deliver
       nothing at or above E, and healthy carriers are declared lost. When
       all are lost, E is set afresh and jumps over the segments stored in
       the scoreboard.
     - serious
     - The silence timers are frozen while the issue queue is full or a
       receiver has no free slot, and E is set again only after the
       scoreboard has drained in order and an open packet has been closed
       with tuser.
     - ``+test=backpressure``
   * - R2-3
     - All modulators stall, the packet buffer fills with their queued
       segments, and the configuration packets that would disable the
       carriers cannot enter.
     - serious
     - After FULL_TIMEOUT cycles of refusal the ingress discards the current
       data packet, uses up one number, and drops data packets until a slot
       is free. Configuration packets are never discarded.
     - ``+test=mapper``
   * - R2-4
     - A carrier sends a marker with the next number while a segment that
       already holds that number has not yet been scheduled onto another
       carrier. The far end skips the number on an error-free link.
     - serious
     - Numbers are assigned in the scheduler when a segment is given to a
       carrier, and a marker carries the lowest number not yet given to any
       carrier.
     - ``+test=mapper`` and ``+test=models`` (single packets swept across
       the marker interval), segment model (``make model``)
   * - R2-5
     - A core reset shorter than a receiver clock period is not seen by the
       receivers, which keep their pointers while the core side restarts
       from zero.
     - serious
     - Each carrier starts only after both sides have flushed and
       acknowledged, and each reset has a specified minimum length.
     - ``+test=resets``, ``+test=resets +seed=2``
   * - S1
     - A core reset lasts longer than about seven receiver cycles. During it
       each receiver sees ``core_ack`` low, restarts and raises ``rx_up``.
       After the reset the core side waits to see ``rx_up`` low, which does
       not happen, and all four carriers hang.
     - serious
     - After a core reset the core side drives ``core_ack`` low and waits
       until it sees ``rx_up`` low or 64 ``clk_core`` cycles have passed,
       whichever comes first, and then waits for ``rx_up`` high.
     - not covered yet. The core resets of the testbench last 31 and 40 ns,
       and at power-on ``rst_core_n`` is released three core cycles after the
       receiver resets, before any receiver can raise ``rx_up``. No run holds ``rst_core_n`` low for more than seven receiver cycles while
       the receivers run.
   * - S2
     - With the planned +0.5 ns offset, the macro address and data pins
       still lack 0.19 to 0.34 ns of hold at the slow corner, which the
       offset alone does not close.
     - minor
     - One delay cell at each address and data pin (about 550 cells, 0.47%
       of the cell area) closes the rest, or the macro-input offset is raised
       to about +0.65 ns. The trial placement at 256 entries confirmed the
       shortfall on the write-data pins (about 0.13 ns at +0.5 ns), and the
       clock-tree stage makes the choice. The offset was raised to +0.7 ns.
     - routed hold timing and the hold-buffer share script of run R07
       (0.318% of the cell area)
   * - S3
     - A CRC error arrives on ``dem2`` and a read of carrier 2's CRC counter
       follows. The specification promised the count within eight
       ``clk_core`` cycles of the event, but named no port event to count
       from and no cycle in which a read takes its value. From the
       ``clk_rx2`` edge that samples header word 2 the count reaches its
       register after up to 9.3 ``clk_core`` cycles at 40 MHz and 12.5 at
       20 MHz, and a receiver that delays every CRC error by one ``clk_rx2``
       cycle (mutant 25) passed every run.
     - minor
     - The RTL is unchanged. The Interface Specification states when a read
       takes its value (section 6.2) and bounds each receiver event from the
       ``clk_rxN`` edge that samples its deciding word to the acceptance of
       the read's third word on ``s_axis`` (section 6.4). The core-side
       counters are bounded from their port events where a port shows one,
       and the demapper's own counters are stated to have no port bound.
     - ``+test=config`` (CRC errors and cut segments on carrier 2 at 40 and
       20 MHz, six phases each, and faults 1, 3 and 4 and two drops in one
       cycle at three phases each, reads at the bound and at the deciding
       edge), which fails with ``tests/cases/counter_bound_late.patch``, with
       mutant 25 and with the four ``counter_bound_late_*.patch`` cases, each
       on its own event. Run R12 times the count crossings on the routed
       database against the 2 ns allowance.
   * - S4
     - A core reset of a looped-back block leaves marker 0x2D, numbered
       before the reset, in a channel of 2.0 to 3.1 us. It arrives after the
       restart and sets E above the new numbering, which starts again at 0.
       The new numbers are late, and the traffic is lost until every carrier
       is declared lost and the drain sets E again, 128.6 us after the
       marker.
     - serious
     - None in the design, which cannot tell an old number from a new one.
       The Interface Specification states the outage, its bound of
       SILENCE_TIMEOUT + ``SB_ENTRIES`` + 8 cycles and its counts
       (section 9.5). The Integration Notes state what a core reset of
       either end costs and the receiver reset or reset spacing that avoids
       it (section 3.3).
     - ``+test=reset_sweep`` (a marker two laps above the new numbering
       after a core reset: the packets behind it lost and counted as late,
       each carrier lost once, SKIPS moved by ``SB_ENTRIES`` + 1, and the
       packets sent at the stated bound intact), runs R14 and R24
   * - S5
     - After a core reset the first two packets leave together, each as one
       segment. Number 1 reaches its receiver first and sets E, number 0 is
       late, and packet 0 is lost on a lossless link.
     - minor
     - None in the design, since the first arrival must set E. The
       Interface Specification states the loss and its counts
       (section 9.5).
     - ``+test=reset_sweep`` (a packet of two full segments and a short
       last one after a core reset: two late segments and one discard for
       lacking SOP counted, the packets after it intact), runs R14 and R24
   * - PM1
     - A carrier with little traffic sends markers that arrive a few numbers
       behind E, because the faster carriers have already delivered those
       numbers. When late markers do not restart the silence timer, the
       carrier is declared lost every SILENCE_TIMEOUT, and a segment that it
       has in flight is skipped on a lossless link.
     - serious
     - A segment or marker less than ``SB_ENTRIES`` behind E restarts the
       silence timer if E has advanced since the carrier's previous late
       one, which a moving E always has. Numbers ``SB_ENTRIES`` or more
       behind E, which only a far-end restart of the numbering sends, never
       restart it (row DR6). The rule holds while the differential delay
       times the aggregate rate stays below ``SB_ENTRIES`` numbers
       (Ljutomer-MCB Interface Specification, section 8.3). The segments
       model keeps the simpler rule in which every such delivery restarts
       the timer.
     - ``make model`` (segments model, with a broken variant in
       ``make model-bad``), ``+test=models`` (phases PM1, one carrier live
       on late markers for 3.2 silence timeouts, then its segments
       overtaken), ``+test=carrier``
   * - PM2
     - An entry at E that belongs to a carrier in flush after its receiver
       reset can be issued in the cycle in which the in-flight check reads
       the registers from before the issue. The carrier's acknowledge then
       falls, the receiver restarts and writes slot 0 again, and the reader
       reads a slot that holds another segment.
     - serious
     - The flush clears the carrier's entries in every cycle that it lasts,
       and its first cycle never lowers the acknowledge. An entry issued in
       that cycle is then counted as a read in flight before the
       acknowledge can fall, so the receiver restarts only after that read.
       The model's own rule (an entry in flush is never issued) is the
       stricter choice, and both keep the slot owned until it is read.
     - ``make model`` (pipeline model), ``+test=models`` (phase PM2, the
       egress released 0 to 8 cycles after the receiver 1 reset with its
       slot 0 entry at E), ``+test=backpressure`` (DR5 phases)

3 Revision 1.1: memory BIST
===========================

The plan of revision 1.1 (Ljutomer-MCB Block Specification, section 11) was
reviewed in one independent reading, given the requirements and the whole
plan and looking for faults where the new controller meets the 1.0 design.
Its findings are rows RB1 to RB6. Rows RB7 and RB8 were found when the
macro connections and the start rule were specified in detail, and they
changed the plan as section 11.9 of the Block Specification lists.

Each finding is listed below with its failing case, its severity, the fix and
the run that covers it. ``+test=mbist`` is the run of the self-checking
testbench on the patched RTL of revision 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RB1
     - In ``shift``, ``test_mode`` is high and the resets act from their
       ports. A start detector whose reset takes ``test_mode`` is held at its
       reset value, and the rest of its chain of about 1,588 registers
       shifts a constant.
     - serious
     - No register takes ``test_mode`` on its reset, and ``test_mode`` gates
       the start in the data path.
     - scan shift simulation of the ECO netlist (passed, run R16),
       ``+test=mbist`` (start edge refused with ``test_mode`` high in its
       cycle)
   * - RB2
     - An XOR and a 32-input OR tree do not fit on the reorder read path,
       which keeps 0.4 to 0.6 ns after the capture offset. The macros'
       Liberty views have no output arc from a BIST clock, so a gated BIST
       clock reads about 0.2 ns later than sign-off assumes.
     - serious
     - A bare register at each macro's outputs (the existing capture
       register of a reorder macro, a new read register at a bank), with the
       compare in the next cycle. Every BIST clock is connected ungated to
       the leaf net of the same macro's functional ``clk_core`` pin.
     - ECO sign-off timing, func slow (S13: six compare paths of the bank
       lanes missed setup by up to 0.33 ns; S19, S22 and S29, after the
       repair round on sign-off's parasitics: every compare path passed),
       and the offset table of the ECO database (runs R19 and R21)
   * - RB3
     - A start while traffic flows. ``m_axis_tvalid`` is high with
       ``m_axis_tready`` low, the run forces it low, and the switch joins the
       open packet to the next one.
     - serious
     - A start is accepted only while the block has made no transfer since
       its last core reset, and is ignored otherwise (Ljutomer-MCB Interface
       Specification, section 12.3).
     - ``+test=mbist`` (start in mid-traffic ignored with no valid
       withdrawn, start after reset accepted, egress word offered by the
       core during a run kept off the port)
   * - RB4
     - Gated BIST clocks arrive about 0.2 ns after the leaf, which takes
       0.2 ns off the input offset against 0.85 to 0.92 ns of macro input
       hold on about 600 BIST pins. A new, larger offset group instead takes
       the ``clk_core`` insertion delay to 2.969 ns of the 3.0 ns limit.
     - minor
     - Ungated BIST clocks on the functional leaf, BIST input registers in
       the existing input offset groups, and the BIST memory enables low for
       a cycle around each change of ``*_BIST_EN``.
     - hold-buffer share and insertion delay on the ECO database (run
       R19), enables at the macro pins around each
       change of ``*_BIST_EN`` checked by the macro models in
       ``+test=mbist``
   * - RB5
     - The 0.40 ns repair margin reaches 1.0 paths (+0.205 ns at sign-off in
       run S6), so repair resizes 1.0 cells and legalization moves them,
       which fails ``cells_moved`` = 0.
     - minor
     - Every 1.0 instance and net is kept from repair (``dont_touch``), and
       the margin applies to paths through new cells.
     - ``[frozen]`` check of the ECO sign-off (passed with
       ``cells_moved`` = 0, run S13)
   * - RB6
     - With the edge detector's previous-value register reset to 0, a start
       held across a reset starts a run on every reset. Reset to 1 without a
       stated earliest cycle, a start in the first cycles after a reset is
       lost.
     - minor
     - The register resets to 1, and the specification states the earliest
       accepted start edge (Ljutomer-MCB Interface Specification,
       section 12.3).
     - ``+test=mbist`` (start held across a reset, start at the earliest
       edge accepted and one edge earlier ignored)
   * - RB7
     - With every BIST clock on the leaf of the same port's functional
       clock, a reorder macro's ``A_BIST_CLK`` is on ``clk_rxN``. The BIST
       writes from the ``clk_core`` lane registers then reach port A's
       address, data and enables across an asynchronous crossing with no
       synchronizer.
     - serious
     - ``A_BIST_CLK`` of a reorder macro is on the ``clk_core`` leaf of
       ``B_CLK``, so every BIST input is on the clock of its registers.
     - ECO sign-off timing, func slow, and its clock-domain crossing check
       (crossings passed, run S13)
   * - RB8
     - Carrier 2 offers a marker with ``mod2_ready`` low and no transfer
       has been made since the reset, so the rule of RB3 accepts a start.
       The blocking then withdraws ``mod2_valid`` before the word is taken.
       The same holds for an egress word with ``m_axis_tready`` low.
     - serious
     - A start is also refused while ``m_axis_tvalid`` or any
       ``modN_valid`` is high (Ljutomer-MCB Interface Specification,
       section 12.3).
     - ``+test=mbist`` (start while a marker is offered)

The layout of revision 1.1 was built as an ECO and checked by its own sign-off
configuration in runs R16 to R19, where its timing,
clock-domain crossing and ``[frozen]`` checks, its scan shift simulation,
hold-buffer share, insertion delay and offset table were run. The review
did not check standard-cell delays, the free sites in the channels, the
fanout on the macros' leaf clock nets or the power of a run. The static IR
drop of a run is measured by the project's own script (run R18).
