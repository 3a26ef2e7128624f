================================
Ljutomer-MCB Integration Notes
================================

1 Block
=======

Ljutomer-MCB is one hard block, ``mcb``, implemented flat in IHP SG13G2 with
one instance per chip. It connects the switch on its west edge to four carrier
modems on its east edge. The outline is 2981.76 x 1988.28 um (5.929 mm2)
with ten SRAM macros inside, derived from the synthesis at 320 entries in the
Ljutomer-MCB Block Specification, section 8.1. It is fixed at RTL freeze and
stays within 7 mm2.
The ports, registers and behaviour are specified in the Ljutomer-MCB Interface
Specification.

These notes describe revision 2.0. It contains a memory BIST of the ten SRAM
macros (section 10), which is part of the RTL, and the whole block is laid
out from that RTL in one run of the flow. The outline, the macro placement
and the pins of release 1.0 are kept, and the twelve BIST pins are added on
the south edge.

2 Both ends of a link
=====================

The two chips of a split-mount link must both be built with ``SB_ENTRIES``
set to 320, because the sequence index wraps at ``SB_ENTRIES`` and the far end
classifies numbers by it. A far end built with another value is not
supported. The register settings of the two ends must also fit each other, as
listed below with the defaults.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Defaults at 320 entries
   * - GAP_TIMEOUT here exceeds the largest differential delay, which must
       stay within the bounds of the Ljutomer-MCB Interface Specification,
       section 8.7, counted in segments (60 segments of any one other
       carrier at 320 entries)
     - 65.0 us against 61.4 us, the bound with 64-byte segments at
       500 Mb/s per carrier
   * - SILENCE_TIMEOUT here exceeds MARKER_INTERVAL of the far end plus the
       largest differential delay plus one segment time
     - 126.0 us against 1.97 + 61.4 + 1.0 us
   * - Both ends enable and weight the same carriers
     - all four, weight 64

3 Clocks and resets
===================

3.1 Clocks
----------

The SoC must supply the clocks listed below. All are asynchronous to each
other, and the crossings are synchronized inside the block.

================  ===================================  ======================  ============
Clock             Source                               Functional frequency    Shift mode
================  ===================================  ======================  ============
``clk_core``      SoC PLL, south edge                  130 MHz                 50 MHz
``clk_rxN``       recovered clock of demodulator N,    20 to 40 MHz            50 MHz
                  east edge
================  ===================================  ======================  ============

Each ``clk_rxN`` must run between 20 and 40 MHz whenever ``rst_rxN_n`` is
released. The clock of a demodulator that loses lock may glitch or stop, so
``rst_rxN_n`` must be asserted while the demodulator is out of lock and
released once its clock is stable again. This matters most during a core
reset, which a running receiver must see through its own clock before the
core side accepts it again (section 3.2). A receiver held in reset falls
silent, the far end's data on that carrier is lost until it runs again, and
the other carriers are not affected.

3.2 Resets
----------

Each reset is active low, asserted asynchronously and synchronized inside the
block, and the SoC may assert and release it at any time. The resets may come
in any order, alone or together. Carrier N carries traffic once both
``rst_core_n`` and ``rst_rxN_n`` are released and its restart handshake has
completed, which takes at most 1 us with the egress ready. Each reset must last
at least the minimum listed below, which is four cycles of its clock at its
lowest frequency.

================  ============
Reset             Minimum
================  ============
``rst_core_n``    31 ns
``rst_rxN_n``     200 ns
================  ============

The release rules follow from the restart handshake of the Ljutomer-MCB
Interface Specification, section 9.3, and are listed below.

1. A domain leaves reset only after two edges of its clock, which must run for
   the release to complete. ``s_axis_tready`` rises at the third or fourth
   ``clk_core`` edge after ``rst_core_n`` is released.
2. After a core reset, the core side of each carrier waits until its receiver
   drops ``rx_up`` or until 64 ``clk_core`` cycles (492 ns) have passed. A
   running receiver at 20 MHz or more sees the core reset and restarts well
   within that time. A receiver whose clock is slower or stopped does not,
   so its reset must be held asserted as required in section 3.1.
3. A receiver reset alone restarts only its own carrier, after the reads of
   that carrier already issued on the egress are done. With ``m_axis_tready``
   held low this waits for the egress.
4. The resets may be released in any order. With ``m_axis_tready`` high a
   carrier runs within 1 us of the later of its two releases.

A core reset cuts a packet that is open on the egress without tlast. The
switch must discard that packet, and it must start the ingress on a packet
boundary after the reset. ``test_mode``, ``scan_en`` and ``mbist_start`` must
be held low in operation, apart from the tests of sections 7 and 10.

3.3 Core reset of one end of a link
-----------------------------------

A core reset restarts the block's numbering at {0, 0}, while the numbers it
gave out before the reset are still on their way to the far end. What this
costs each end is given in the Ljutomer-MCB Interface Specification,
section 9.5, and summarized below for the reset values of the registers and
320 entries.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - End
     - Cost of a core reset of one end
   * - The end that is reset
     - Its demapper sets E from the first number that arrives from the far
       end. A far-end packet whose segments lie below that number on slower
       carriers is lost, which takes at most the differential delay of the
       link.
   * - The far end
     - Its demapper still holds E in the old numbering. If E is in laps 0 to
       64 of the old numbering, every packet sent after the reset is lost
       until the far end declares its carriers lost and drains, at most
       16,712 ``clk_core`` cycles (128.6 us) after the last old number, or
       the first new one after it, reaches the far end. If E is in laps 65 to 127, E is skipped forward to the
       new numbers in up to 20,160 cycles (155 us) while the new segments
       wait, and a carrier under full load drops segments once its 64
       reorder slots are held.
   * - A looped-back block
     - As the far end, for every old number still in the loop after the
       restart.

The outage at the far end is avoided when its demapper starts again after
the last old number has arrived, so that the first arrival is a new number.
The far end does so by asserting every ``rst_rxN_n`` from the moment that it
learns of the reset until the largest channel delay has passed since the
resetting end asserted ``rst_core_n``, and at least for the minimum length
of section 3.2. With every carrier down its demapper drains, and the first
arrival after the release sets E. The packets that arrive while its
receivers are in reset or restarting are lost, and after the release it
loses at most what the first row of the table gives. A looped-back block
does the same
with its own ``rst_rxN_n``, which keeps the channel quiet for the receivers,
or it follows the core reset with a second one no earlier than the largest
channel delay after the first. The loss at the end that is reset needs no
action. It is limited to segments given out less than one segment time plus
the differential delay before the first arrival.

4 Port timing budgets
=====================

The external delays below are relative to the mean clock arrival at the
block's registers, with an ``sg13g2_buf_4`` driving each input and 10 fF on
each output. The minimum input and output delays are 0 ns. The internal budget
is the period less the external delay and the 230 ps setup uncertainty.

==============  ======  ============  ==============  ==============  ===============
Ports           Side    Clock         Input delay     Output delay    Internal budget
==============  ======  ============  ==============  ==============  ===============
``s_axis_*``    west    clk_core      3.1 ns          3.1 ns          4.36 ns
``m_axis_*``    west    clk_core      3.1 ns          3.1 ns          4.36 ns
``modN_*``      east    clk_core      3.8 ns          3.8 ns          3.66 ns
``demN_*``      east    clk_rxN       11.2 ns                         13.57 ns
``mbist_*``     south   clk_core      3.1 ns          3.1 ns          4.36 ns
==============  ======  ============  ==============  ==============  ===============

The demodulator delay is given at 40 MHz. Each ``demN`` port is timed on its
own ``clk_rxN``, which the demodulator also launches on. The BIST pins take
the switch side's budgets, because the SoC's test controller runs on
``clk_core``. Each output comes from a register, and ``s_axis_tready``,
``m_axis_tvalid`` and each ``modN_valid`` pass one gate that the BIST's
blocking register controls. Each data input is registered near its pin. The
BIST's start rule also takes ``mbist_start``, ``test_mode`` and the valid and
ready inputs of the streams into its own registers in the same cycle. No
combinational path runs through the block.

5 Keep-out
==========

An area of 769.92 x 771.12 um, a tenth of the outline, is reserved for the
SoC's process and temperature monitor. It lies in the north-west of the block
between the reorder macros and the west egress edge, at x 270.24 to 1040.16 um
and y 1186.92 to 1958.04 um from the lower left corner of the die. It is flush
with the north edge of the core, so 30.24 um of the block's margin lie between
it and the north edge of the die, and no block pin is on that edge. The SoC
reaches the monitor across this margin, and the LEF view of the routed block
shows what the block uses there. Inside the area the block places no cells and
routes nothing on Metal1 to Metal4. Block signals may cross it on Metal5, and
the TopMetal1 and TopMetal2 power straps of the block pass over it.

6 Power
=======

The block has one supply, VDD at 1.2 V nominal with VSS, and the macro array
supply is tied to VDD inside the block. The power pins are the horizontal
TopMetal2 straps listed below, 6.0 um wide, which run from x 30.24 um to
2951.52 um. The chip must join every strap at both its west and its east
end, and it must hold the drop of its own grid to 2% of the supply at those
ends. The block holds its own static drop to 1% from the strap ends, so the
two levels together stay within the specification's 3% per rail.

=======  ======  =====================================  ======================
Net      Straps  Center lines (y from the die origin)    Feed points
=======  ======  =====================================  ======================
``VDD``  20      50.24 um and every 100 um to 1950.24    40, one at each end
``VSS``  19      100.24 um and every 100 um to 1900.24   38, one at each end
=======  ======  =====================================  ======================

Sign-off's IR check feeds the straps at exactly these points, which
``signoff/mcb_power.toml`` lists (written by ``scripts/power_sources.tcl``
from the power grid). At the workload run's activity and the typical corner
the block draws 80.0 mW and
drops 0.19% on VDD and 0.21% on VSS from the
strap ends in run S35. These figures are estimates, because the SRAM power
comes from their Liberty views. The grid was sized for 150 mW, as derived in
the Ljutomer-MCB Block Specification, section 9. A BIST run draws more
(section 10).

7 Test
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
numbered as listed below. In scan shift the SoC drives ``test_mode`` and
``scan_en`` high and all five clocks at 50 MHz from their ports. The reset
synchronizers are then bypassed, and the resets act directly from their
ports. Every register of a clock is on that clock's chains, the BIST's
registers included, apart from the first stages of the synchronizers. The
twelve ``clk_core`` chains differ by one register at most. The lengths below
are those of the scan stage of the layout that sign-off run S35 rebuilt, and
``make scan-shift`` shifts a pattern through every chain of its netlist.

==========  =======================  ==========================================
Chains      Clock                    Registers
==========  =======================  ==========================================
0 to 11     ``clk_core``             1,588 or 1,589 (S35)
12 to 15    ``clk_rx0`` to           548 (S35)
            ``clk_rx3``, in order
==========  =======================  ==========================================

The ten SRAM macros are not on the chains. Scan covers the logic around them
only in part, as listed below.

=========================================  ==========================================================
Logic                                      Covered by scan
=========================================  ==========================================================
Registers that drive the macro pins        Yes. They are scan registers, and their own inputs are
(address, data, enables)                   tested like any other register's.
Wires from those registers to the macro    No. The macros do not capture their pins into a chain, so
pins                                       a fault there is not observed.
Macro read data into the capture           No. The macro outputs are unknown in capture, so the read
registers, and the carrier select          data, the bank and carrier selects on it and the macros
                                           themselves are not tested by scan.
Macro arrays                               No.
=========================================  ==========================================================

The macro arrays and their read data are tested in production by the
memory BIST of section 10. The functional address, data and enable wires of
the macros are tested by neither scan nor the BIST. Packet traffic at the
ingress passes through the two packet-buffer macros, and segments at the
demodulator inputs pass through the eight reorder macros, so a pattern test
at the ports that compares words at the egress reaches those wires. Such a
test is not a march test, and it is not generated by this project.

8 Hand-off views
================

The views below are built from the final database of revision 2.0
(``build/mcb``) by ``make handoff`` and read back by ``make check-handoff``,
as described in the Ljutomer-MCB Hand-off Views.

=====================  ========================================================
View                   Content
=====================  ========================================================
GDS                    Layout of the block with the macros merged
LEF                    Abstract with pins, the keep-out and obstructions
Liberty                Timing model of the block at the slow, typical and fast
                       corners, in functional mode
Netlist                Verilog netlist of the routed block
SPEF                   Parasitics of the routed block at three corners
SDC                    Constraints for each mode (``func`` and ``shift``)
Offset table           Each scheduled clock offset with its registers, value,
                       setup slack gained, hold slack lost and reason
=====================  ========================================================

The offsets are built inside the block's clock tree as delay on leaf clock
nets, and they appear in the insertion delay of each clock. The reorder
capture registers take about +0.4 ns, the packet-buffer capture register
+0.3 ns and the registers at the pins of all ten macros about +0.7 ns, and
the expected-sequence register takes none. The Ljutomer-MCB clock offsets
table lists each group with its registers and figures, timed with the
parasitics of sign-off run S35. The BIST's registers at the macro pins take
the offsets of the functional registers there. The clocks of that run have
the insertion delay and skew listed below, with its parasitics, midway
between the early and the late arrival. Skew counts the registers without an
offset, and the row of the receiver clocks gives the largest of the four.

==============  =================================================  ==========
Clock           Insertion and skew, slow (fast)                    Limit
==============  =================================================  ==========
``clk_core``    2.932 (1.246) ns, skew 0.308 (0.178) ns              3.0 ns
``clk_rxN``     1.910 (0.836) ns, skew 0.147 (0.114) ns              2.7 ns
==============  =================================================  ==========

The limits are the specification's: insertion delay 3.0 ns on ``clk_core``
and 2.7 ns on each ``clk_rxN``, and skew 0.6 ns. The block's Liberty views
include the insertion delay in their arcs, so the chip balances its tree to
the block's clock ports and needs no latency of its own for the block. The
read-back compares their setup, hold and clock-to-output arcs with flat
timing of the netlist and SPEF on a sample of ports, the BIST pins among
them, at every corner and at external loads of 0 to 200 fF. The Ljutomer-MCB
Hand-off Views, section 6, give the result.

The block's GDS holds filler cells but no metal fill. The chip adds metal
fill over the block and checks density, which the block's own checks leave
out.

9 Status
========

These notes belong to release 2.0, commit cde09cb. Its database is rebuilt
from a clean checkout by ``make signoff``, which runs the sign-off command
and the project's own checks on it. Sign-off run S35 gave
SIGNOFF PASS (29 checks passed, 4 not applicable), and the project's own
checks passed. The release run S36, from a clean clone of cde09cb with the
release bars, rebuilt the same final DEF and gave SIGNOFF PASS with the same
figures. The chain lengths, clock figures, offsets and power figures in
these notes come from the layout that S35 rebuilt. The release before it is
1.1.1, commit 5553783, whose database is the routed 1.0 layout with the BIST
added as an ECO (Ljutomer-MCB Release Notes). The repository's README lists
each target against its result, with the run and commit of each figure, and
what is still open.

10 Memory BIST
==============

The block contains a memory BIST of its ten SRAM macros, specified in the
Ljutomer-MCB Interface Specification, section 12. It was added in revision
1.1 as an ECO on the routed 1.0 database. From revision 2.0 it is part of
the RTL, and it is synthesized, placed, scanned and routed with the rest of
the block.

The BIST pins are listed below. They sit on the south edge beside the test
pins and are timed on ``clk_core`` with the switch side's budgets of
section 4 (3.1 ns input and output delay).

===================  =====  ======  =========================================
Pin                  Dir    Side    Use
===================  =====  ======  =========================================
``mbist_start``      in     south   A rising edge starts a run
``mbist_done``       out    south   High at the end of a run
``mbist_fail[9:0]``  out    south   One fail bit for each macro, read with
                                    ``mbist_done``
===================  =====  ======  =========================================

The chip's test controller drives ``mbist_start`` from a register on
``clk_core`` and runs the test as follows.

1. With ``test_mode``, ``scan_en``, ``s_axis_tvalid`` and ``mbist_start``
   low, assert ``rst_core_n`` and every ``rst_rxN_n``.
2. Release ``rst_core_n`` and raise ``mbist_start`` within 200 ``clk_core``
   cycles, before the block's first marker closes the start window.
3. Read ``mbist_fail`` when ``mbist_done`` rises, exactly 10,245
   ``clk_core`` cycles after the accepting edge (78.8 us at 130 MHz).
4. Assert ``rst_core_n`` and every ``rst_rxN_n`` before any traffic.

The chip must assert every reset after a run, because the contents of the
macros and the state of the block are then undefined and the data ports stay
blocked until the next core reset. A start is ignored in test mode, after a
port transfer since the last core reset, and while a word is offered on the
egress or a modulator stream. A start accepted after a finished run leaves
``mbist_done`` and ``mbist_fail`` at that run's values for one more edge,
and the edge after the accepting edge clears both. The exact cycle counts and
the acceptance rule are in the Interface Specification, sections 12.2 and
12.3.

A run tests the macros through their BIST pins: every word of each macro is
written and read back by a March C- sequence. The read data of a bank is
taken into the read registers of its BIST lane, and that of a reorder macro
into the existing capture registers. Scan and the BIST together cover the
logic around the macros as below.

=========================================  ==========================================================
Logic                                      Covered
=========================================  ==========================================================
Macro arrays, BIST pins and their wires    By the BIST
Read data of the macros (``A_DOUT`` of a   By the BIST, up to the read registers of a bank lane and
bank, ``B_DOUT`` of a reorder macro)       the capture registers of the reorder macros
Functional address, data and enable pins   No. A run drives the BIST pins, and the functional pins'
and their wires                            wires are observed neither by scan nor by the BIST
BIST registers and compare logic           By scan, as any other register and gate
=========================================  ==========================================================

The BIST's registers are scan registers on the twelve ``clk_core`` chains of
section 7, stitched with every other ``clk_core`` register, so the chain
lengths given there include them.

All ten macros are active in every cycle of a run, so a run draws more than
the workload. ``make ir-bist`` simulates the first BIST run of the bench on
the final netlist and solves the grid on its activity, with the typical
corner's Liberty views, the typical parasitics of sign-off run S35 and the
supply fed at the strap ends. It gives
108.5 mW for the block, 48.4 mW of it in the macros,
and a static IR drop of
0.41% (4.96 mV) on VDD and 0.43% (5.11 mV) on VSS (run R27).
These figures are estimates, because the macros' power comes from their
Liberty views. The script takes the power from the router's report, which
gave the registers about half of sign-off's internal power on the release
1.1 database (run R21).

A second chip reset during the restart of the first needs no spacing: the
block restarts within 1 us of the later release in every case of the bench's
sweep (run R14). Numbers given out before a chip reset still cost the far
end, or a looped-back block, the outage of section 3.3, which the spacing or
the quiet channel described there avoids.
