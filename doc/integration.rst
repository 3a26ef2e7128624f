================================
Ljutomer-MCB Integration Notes
================================

1 Block
=======

Ljutomer-MCB is one hard block, ``mcb``, implemented flat in IHP SG13G2 with
one instance per chip. It connects the switch on its west edge to four carrier
modems on its east edge. The planned outline is 3126 x 2084 um (6.515 mm2)
with ten SRAM macros inside. The outline is fixed at RTL freeze and stays
within 7 mm2, as derived in the Ljutomer-MCB Block Specification, section 8.1.
The ports, registers and behaviour are specified in the Ljutomer-MCB Interface
Specification.

2 Both ends of a link
=====================

The two chips of a split-mount link must be built with the same
``SB_ENTRIES``, because the sequence index wraps at ``SB_ENTRIES`` and the far
end classifies numbers by it. The planned value is 256. The register settings
of the two ends must also fit each other, as listed below with the defaults.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Defaults at 256 entries
   * - GAP_TIMEOUT here exceeds the largest differential delay
     - 65.0 us against 64.5 us
   * - SILENCE_TIMEOUT here exceeds MARKER_INTERVAL of the far end plus the
       largest differential delay plus one segment time
     - 126.0 us against 1.97 + 64.5 + 0.9 us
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

A receiver whose recovered clock stops simply falls silent, and the far end's
data on that carrier is lost until the clock returns. The clock of a
demodulator that loses lock may glitch. To avoid a corrupted receiver state,
``rst_rxN_n`` should be asserted while the demodulator is out of lock and
released once its clock is stable again. The other
carriers are not affected.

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

A domain leaves reset only after two edges of its clock, which must run for
the release to complete. A core reset cuts a packet that is open on the egress
without tlast. The switch must discard that packet, and it must start the
ingress on a packet boundary after the reset. ``test_mode`` and
``scan_en`` must be held low in operation.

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
==============  ======  ============  ==============  ==============  ===============

The demodulator delay is given at 40 MHz. Each ``demN`` port is timed on its
own ``clk_rxN``, which the demodulator also launches on. Each input is
registered near its pin and each output comes from a register, and no
combinational path runs through the block.

5 Keep-out
==========

An area of 807 x 807 um, a tenth of the outline, is reserved for the SoC's
process and temperature monitor. It lies in the north-west of the block between
the reorder macros and the west egress edge. It reaches the north edge of the
block, where the SoC can route to the monitor from outside on Metal1 to Metal4.
The planned position is x 330 to 1137 um and y 1277 to 2084 um from the lower
left corner of the die, and the LEF view gives the final one. Inside it the
block places no cells and routes nothing on Metal1 to Metal4. Block signals may
cross it on Metal5, and the TopMetal1 and TopMetal2 power straps of the block
pass over it.

6 Power
=======

The block has one supply, VDD at 1.2 V nominal with VSS, and the macro array
supply is tied to VDD inside the block. The power pins are the horizontal
TopMetal2 straps, which end at both the east and the west edge, and the SoC
must connect both ends of each strap. The static IR drop inside the block is
held to 3% of the supply from those pins. The SoC grid adds its drop above that,
and the SoC must share out its IR budget with the block's 3% counted.
The estimated power is 150 mW (an estimate between 100 and 200 mW until the
workload run gives the activity), and the derivation is in the Ljutomer-MCB
Block Specification, section 9.

7 Test
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
twelve on ``clk_core`` and one on each ``clk_rxN``. In scan shift the SoC
drives ``test_mode`` and ``scan_en`` high and all five clocks at 50 MHz from
their ports. The reset synchronizers are then bypassed, and the resets act
directly from their ports. The chain lengths come from the scan report of the
final run. The SRAM macros are not on the chains, and their BIST inputs are
tied inactive.

8 Hand-off views
================

The views below are built from the final routed database by the Makefile of
the repository.

=====================  ========================================================
View                   Content
=====================  ========================================================
GDS                    Layout of the block with the macros merged
LEF                    Abstract with pins, the keep-out and obstructions
Liberty                Timing model of the block at the slow and fast corners
Netlist                Verilog netlist of the routed block
SPEF                   Parasitics of the routed block
SDC                    Constraints for each mode (``func`` and ``shift``)
Offset table           Each scheduled clock offset with its registers, value,
                       setup slack gained, hold slack lost and reason
=====================  ========================================================

The offset table matters at SoC level, because the offsets are built inside
the block's clock tree and appear in the insertion delay of ``clk_core``
(3.0 ns at most) and of each ``clk_rxN`` (2.7 ns at most).

9 Status
========

The block is not yet signed off. The sizes and budgets in these notes are
derived from the kit's LEF and Liberty views and from cell estimates made
before trial synthesis, and they are not results of a run. The current state
of each target against its result is in the repository's README, and until
sign-off passes the views of the best routed database are handed over with the
misses listed there.
