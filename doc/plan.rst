=================================
Ljutomer-MCB Block Specification
=================================

1 Design
========

Ljutomer-MCB bonds four microwave carriers into one link for the baseband SoC
of a split-mount radio. The mapper takes Ethernet packets from the switch on a
64-bit AXI4-Stream ingress, stores them in a packet buffer, cuts them into
numbered 64-byte segments and sends each segment on one of four 16-bit
modulator streams. The demapper receives segments from four demodulators on
their recovered clocks, keeps them in one reorder buffer per carrier, puts them
back in sequence order and rebuilds the packets on a 64-bit AXI4-Stream egress.
Configuration packets under EtherType 0x88B5 set weights and timeouts, and
their replies return on the egress. The aggregate carrier rate is 2 Gb/s.

The block is one level, implemented flat in IHP SG13G2 with a 130 MHz core
clock. A flat level is chosen because the scoreboard loop and the reorder read
path cross all unit boundaries. What is seen at the ports and registers is
specified in the Ljutomer-MCB Interface Specification, and this document gives
the architecture, floorplan and clocking behind it.

The names below are fixed, because the sign-off limits and the flow use them.

=====================================  ===========================================
Item                                   Name
=====================================  ===========================================
Level and top module                   ``mcb``
Sign-off configuration                 ``signoff/mcb.toml`` with ``signoff/mcb.limits.toml``
Modes                                  ``func``, ``shift``
Clocks (SDC name equals port name)     ``clk_core``, ``clk_rx0`` to ``clk_rx3``
Resets (active low)                    ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``
Sizing parameter                       ``SB_ENTRIES``, 64 to 320, planned 256
Throughput line of the workload run    ``FIGURE egress_mbps N`` (at least 2000)
=====================================  ===========================================

2 Units
=======

Each unit is one module in one file. The cell counts are estimates made before
trial synthesis and are listed in the table below.

=======================  ==========  ==========================================================  ==========
Unit                     Clock       Function                                                    Cells
=======================  ==========  ==========================================================  ==========
``mcb``                  all         Top level, reset synchronizers, the eight reorder macros    0.1k
``mcb_mapper``           core        Groups the mapper units below
``mcb_ingress``          core        AXI4-Stream slave, EtherType check, drops and cuts          2k
``mcb_pktbuf``           core        Two 1P 512x64 banks, 128 slots, free-slot bitmap            3k
``mcb_segmenter``        core        Cuts packets into segments                                  1k
``mcb_scheduler``        core        Deficit counters, carrier choice, sequence numbers          1.5k
``mcb_tx`` (x4)          core        Header and CRC, 64-to-16 serializer, markers                1.5k each
``mcb_rx`` (x4)          rx          Delineation, header CRC, reorder writes, descriptor push    2k each
``mcb_desc_fifo`` (x4)   rx to core  Descriptor FIFO of 8 entries, Gray pointers                 0.6k each
``mcb_demapper``         core        Groups the demapper units below
``mcb_carrier_core`` x4  core        Classification, floor, silence timer, write port, release   1k each
``mcb_scoreboard``       core        ``SB_ENTRIES`` entries, four write ports, clear ports        35k at 256
``mcb_resequencer``      core        Expected sequence, skip rules, gap timer, control FSM       2k
``mcb_reader``           core        Issue queue, reorder reads, capture, select, skid FIFO      3k
``mcb_egress``           core        Output register, replies merged at packet boundaries        1k
``mcb_config``           core        Command parser, registers, replies                          3k
``mcb_counters``         core        Statistics counters                                         6k
Wrappers                 any         ``mcb_sram_1p_512x64``, ``mcb_sram_2p_512x32``,
                                     ``mcb_clock_gate``, ``mcb_sync``, ``mcb_reset_sync``
=======================  ==========  ==========================================================  ==========

The estimate sums to roughly 78,000 cells at 256 entries, against the
105,000 cells of the requirements. Trial synthesis counts the cells, and
``SB_ENTRIES`` is then set within 64 to 320 to come nearest 105,000. If 320
entries still fall short, the planned size is corrected here and nothing is
padded.

3 Data flow
===========

3.1 Mapper
----------

The ingress accepts a word per cycle while the packet buffer has a free slot.
Each 64-byte segment of a data packet is written into any free slot of eight
rows, with even slots in bank 0 and odd slots in bank 1. The EtherType (bytes
12 and 13, in word 1) is known before the first segment is released, and a
configuration packet goes to ``mcb_config`` instead of a carrier.

The scheduler gives each segment to the eligible carrier with the largest
deficit and assigns its sequence number at that moment. The next number to
be assigned therefore lives in one place. Deficits are refilled by the carrier
weights only while a segment waits, and they are clamped. Each transmitter
prefetches payload words so that its stream has no gap inside a segment while
``modN_ready`` is high, and it releases a slot when it has read the last row.
Slots free out of order into a bitmap, and a stalled modulator holds only the
slots queued for it. A carrier that has been idle for the marker interval sends
a marker carrying the lowest number not yet given to any carrier.

3.2 Receivers
-------------

Each ``mcb_rx`` runs on its ``clk_rxN``. It delineates segments on
``demN_start``, checks the header CRC, packs four words into a 64-bit row and
writes the row through port A of its two reorder macros (bits 31:0 and 63:32
at one address). One carrier holds 64 slots of eight rows, used as a ring. The
descriptor is pushed into ``mcb_desc_fifo`` after the last row is written, so
a slot is not read and written at one address in the same cycle.

3.3 Scoreboard and resequencer
------------------------------

``mcb_carrier_core`` pops descriptors, classifies each one against the
expected number E and writes in-window entries at their ``index`` through its
own write port. Each entry holds valid, carrier (2 bits), slot (6), length (7),
SOP, EOP and arrival time (16-bit core cycle count), and the entry fields are
clock-gated per entry. The expected number is held both as a one-hot vector of
``SB_ENTRIES`` bits and as binary lap and index. The lookup of entry E is then
an AND-OR tree. The resequencer rules are given in the Ljutomer-MCB Interface
Specification, section 8.3.

The expected-sequence advance, including its lookup, closes in one
``clk_core`` cycle. The first-order estimate below assumes the one-hot form,
comparisons against E prepared one cycle ahead in registers, and slow-corner
gate delays from the cell Liberty. It is an estimate until trial synthesis.

=====================================================  ==========
Step of the E loop                                     Delay (ns)
=====================================================  ==========
Clock to output of the E register                      0.41
Lookup of entry E (256 inputs, four AND-OR levels)     1.00
Issue, skip and state decision (two levels)            0.50
Advance fanout to 272 registers (three buffer levels)  0.60
One-hot rotate select                                  0.27
Wire across the scoreboard (about 1 mm)                0.40
Sum with 5% late derate                                3.34
Setup 0.34 and uncertainty 0.23                        0.57
Slack of 7.692 ns                                      3.78
=====================================================  ==========

The slack that remains is for the paths into E, in particular a carrier write
to entry E that holds off a skip in the same cycle, which runs from the
classification of a popped descriptor through the index decode.

3.4 Resequencer control state machine
-------------------------------------

The control state machine sits in the E loop and has four states. SYNC waits
for the first arrival to set E. RUN applies the issue and skip rules. DRAIN is
entered when every carrier is lost, and E steps once round the whole window,
issuing the valid entries in order and skipping the empty ones. CLOSE queues
the end of an open packet, which the reader sends with ``m_axis_tuser`` behind
the segments already issued. In DRAIN and CLOSE the carrier cores hold their
descriptors, to avoid writes behind a drain in progress.

The transitions form one ring, as listed below. Each state holds while its exit
condition is false. The core reset puts the machine in SYNC.

=======  =======  ==========================================================
From     To       Condition
=======  =======  ==========================================================
SYNC     RUN      A carrier that is up holds a descriptor or marker (a)
RUN      DRAIN    Every carrier is lost or down (l)
DRAIN    CLOSE    E has stepped once round the window (d)
CLOSE    SYNC     No packet is open, or its end has been queued (k)
=======  =======  ==========================================================

No transition from RUN straight to SYNC is provided. The rule that E is set
again only after the scoreboard has drained and an open packet has been closed
(the second review, case R2-2) forbids it. The edge would also add a fifth
condition to the next-state logic in the loop and gain nothing.

The codes are chosen by the methods of chapters II and III of *Genetic
Algorithm Applied to State Assignment in Markovian Machines* (C. E. da Silva
Santos, master's dissertation, UNESP Ilha Solteira, 2005, in Portuguese as
*Algoritmo Genético Empregado na Alocação de Estados em Máquinas Markovianas*).
Chapter II gives Kohavi's method, which assigns one state variable to each
two-block partition with the substitution property, so that the variable
depends on few inputs. A partition that has the property only when some inputs
are ignored gives a variable that is independent of those inputs (partial
dependence, section 2.1). Chapter III gives Nichols' method, which forms output
sets of two states on an edge of the square of codes, costs the Boolean
function of each set, and picks the cheapest compatible pair (section 3.3).

A four-state machine has three two-block partitions, which are listed below
with the exit conditions that move a state across their blocks.

=================================  ====================  ==================
Partition                          Conditions it needs   Chosen
=================================  ====================  ==================
{SYNC, RUN} and {DRAIN, CLOSE}     l, k                  y1
{RUN, DRAIN} and {SYNC, CLOSE}     a, d                  y0
{SYNC, DRAIN} and {RUN, CLOSE}     a, l, d, k            no
=================================  ====================  ==================

The first partition keeps every state in its block under the conditions a and
d. It has the substitution property when l and k are disregarded, and its
variable needs only l and k. The second does the same with the roles swapped.
Their product separates all four states, which is Kohavi's case I with two
variables. The third partition needs all four conditions, and Nichols' cost
ranks it last. The chosen variables give the codes SYNC 00, RUN 01,
DRAIN 11 and CLOSE 10, which is the Gray ring. Each transition of the ring
changes one bit, which is the adjacency that both methods aim at. The
next-state functions are two-level functions of two state bits and two
conditions each::

    y1' = y0 & l  |  y1 & y0  |  y1 & ~k
    y0' = ~y1 & a  |  y0 & ~(y1 & d)

The outputs fall on the same partitions, which Kohavi's consistent-output
property rewards. E can advance only in RUN and DRAIN (y0 = 1), and the
carrier cores take arrivals only in SYNC and RUN (y1 = 0). Both decisions take
one state bit and no decode. The binary codes 00, 01, 10, 11 would put the
third partition on y0 and need all four conditions in one next-state function.

3.5 Reassembly reader
---------------------

The reader keeps an issue queue of four descriptors, and the next segment's
first address follows the current segment's last with no bubble. Each
carrier's 64-bit read data is captured in a register at its macro pins,
and the four-way carrier select is registered one cycle later. The cycle budget
from the scoreboard write to the first egress word is listed below, with each
edge counted in ``clk_core`` rising edges from the write.

======  =========================================================
Edge    Event
======  =========================================================
0       Descriptor written into the scoreboard
1       E advances and the entry fields enter the issue register
2       Reorder address register loaded at the carrier's channel
3       Macro samples the address
4       Macro data captured at the carrier's channel (late offset)
5       Four-way carrier select registered
6       Egress output register loaded, ``m_axis_tvalid`` high
======  =========================================================

Six edges are used of the seven that the requirements allow, and the spare
edge is kept for placed timing. A six-entry skid FIFO absorbs the reads in
flight when ``m_axis_tready`` falls, because the stall cannot reach the address
registers in the cycle it arrives.

3.6 Configuration
-----------------

Commands are eight bytes after the Ethernet header. ``mcb_config`` holds the
registers and builds one reply at a time, and ``mcb_egress`` sends it at the
next packet boundary while the reader is stalled. ``mcb_counters`` holds the
statistics counters and accumulates the Gray-coded receiver counts.

4 Performance
=============

4.1 Throughput
--------------

Each carrier carries 16 bits per symbol at up to 40 MHz, which gives a raw
carrier rate of 4 x 16 x 40 MHz = 2560 Mb/s. A segment of L bytes occupies a
three-word header and 4 x ceil(L/8) payload words. The payload rates that
result are listed below for some packet lengths.

===============  ==================  =============  ====================
Packet (bytes)   Segments            Words          Payload rate (Mb/s)
===============  ==================  =============  ====================
64               1 of 64             35             2340.6
128              2 of 64             70             2340.6
1500             23 of 64, 1 of 28   824            2330.1
65               1 of 64, 1 of 1     42             1981.0
===============  ==================  =============  ====================

At 64-byte segments the payload rate is 2560 x 32/35 = 2340.6 Mb/s, which
exceeds the 2000 Mb/s that the workload run must show by 17%. A stream of
packets one byte longer than a segment falls below 2000 Mb/s, and the workload
therefore uses mostly long packets. The ingress and egress carry 64 bits at 130 MHz
(8320 Mb/s) and are not limiting.

4.2 Differential delay
----------------------

The differential delay that the demapper absorbs is the lesser of two bounds.
The scoreboard window holds ``SB_ENTRIES`` segments ahead of E, and one
segment of 512 bits lasts 0.256 us at 2 Gb/s. The reorder buffer of the early
carrier fills while another carrier is late. It holds 64 slots, of which one
may be in the middle of a write. That leaves 63 x 512 bits at the rate of the
fastest carrier. The bounds are listed below for two carrier rates.

==================================  ====================  ====================
Bound                               500 Mb/s per carrier  585 Mb/s per carrier
==================================  ====================  ====================
Aggregate payload rate              2000 Mb/s             2340.6 Mb/s
Scoreboard, 64 entries              16.4 us               14.0 us
Scoreboard, 256 entries             65.5 us               56.0 us
Scoreboard, 320 entries             81.9 us               70.0 us
Reorder buffer, 63 x 512 bits       64.5 us               55.1 us
Absorbed at 256 entries             64.5 us               55.1 us
==================================  ====================  ====================

The rate of 585 Mb/s is one carrier at 40 MHz with 64-byte segments
(640 x 32/35 Mb/s). At 256 entries and above, the reorder buffer sets the
bound. Entries above 256 widen the window but add no tolerance. The
macro count is fixed by the requirements. The default gap timeout of 8448
cycles (65.0 us) covers the 64.5 us bound.

5 Memories
==========

5.1 Macros
----------

The ten SRAMs are the kit's macros, each behind a wrapper. The sizes below are
taken from their LEF views.

===============================  ====================================  ===============  ============  ============
Instance                         Macro                                 Size (um)        Port A        Port B
===============================  ====================================  ===============  ============  ============
``u_pktbuf.u_bank0``, ``1``      ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34  read, write
``u_reorderN_lo``, ``_hi``       ``RM_IHPSG13_2P_512x32_c2_bm_bist``   685.49 x 219.77  write, rx     read, core
===============================  ====================================  ===============  ============  ============

The single-port macro covers 0.1501 mm2, as the requirements state. The
two-port macro covers 0.1507 mm2 rather than the 0.1 mm2 of the requirements,
so the ten macros take 1.5054 mm2. All signal pins lie on the bottom edge on
Metal2, and the supply pins are vertical on Metal4. ``A_DLY`` and ``B_DLY``
are tied high, the bit masks are tied to all ones and the BIST inputs are tied
inactive.

5.2 Access budgets
------------------

The read budgets below use the slow-corner Liberty of each macro (1.08 V,
125 C) at a clock slew of 0.1 ns and a load of 5 fF, a 5% late derate on the
data path, 230 ps of setup uncertainty, the 0.34 ns setup of the scan flip-flop
``sg13g2_sdfrbpq_1`` and 0.10 ns of local skew between a macro clock pin and a
register beside it. Each macro output is captured in a register at its pins.

=========================================  ================  ================
Term (ns)                                  Reorder read      Packet buffer
=========================================  ================  ================
Clock to output (Liberty, rise)            6.604             6.465
Clock to output derated by 5%              6.934             6.788
Bank select (``sg13g2_mux2_1``), derated                     0.216
Wire to the capture register, derated      0.021             0.021
Local skew allowance                       0.100             0.100
Arrival                                    7.055             7.126
Required (7.692 - 0.230 - 0.342)           7.120             7.120
Slack without an offset                    +0.065            -0.006
Planned late offset of the capture         +0.4              +0.3
Slack with the offset (0.95 of it)         +0.445            +0.279
=========================================  ================  ================

The first trial synthesis at 256 entries, with ideal clocks, reports the
packet buffer capture path at -0.028 ns before any offset, close to this
estimate. The capture register launches later by its offset, and the next stage
has the whole cycle for the four-way select or the serializer. The reorder select path
keeps 5.85 ns for its wire around the keep-out after the offset, the clock to
output, the select and the setup are taken out.

The macro inputs need hold at the slow corner, which is listed below from the
same Liberty at a data slew of 0.1 ns, against the minimum clock to output of
the driving register (0.338 ns, derated to 0.321 ns) and 0.15 ns of hold
uncertainty and skew.

=========================  ==========  =======================  ======================
Macro input                Hold (ns)   Offset that covers it    Slack at +0.5 ns
=========================  ==========  =======================  ======================
Address                    0.848       0.70                     -0.19
Write data, 1P             0.994       0.86                     -0.34
Write data, 2P             0.980       0.84                     -0.32
MEN, WEN, REN              0.408       0.24                     +0.25
=========================  ==========  =======================  ======================

The registers that drive the macro inputs take a late offset of +0.5 ns, and
one ``sg13g2_dlygate4sd3_1`` (0.61 ns at the slow corner, 0.28 ns at the fast
corner) at each address and data pin closes the rest. A larger offset would
move the same delay cells to the inputs of those registers, where there is
usually no logic either, and would use insertion budget. At the fast corner the
macros need 0.34 ns of hold on address and 0.35 ns on data, and the delay cell
with the shrunken offset still covers it. The setup side of these pins is not
critical, because the address and data setup of the macros is negative and the
enable setup is 0.45 ns.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The five clocks are listed below. The tree column is the budget of the tree
itself, which is the insertion limit less the largest planned offset on that
clock (section 7).

====================  =================  =================  =========  ======  ===============================================
Clock                 Source, pin side   Functional period  Insertion  Tree    Registers
====================  =================  =================  =========  ======  ===============================================
``clk_core``          SoC PLL, south     7.692 ns           3.0 ns     2.5 ns  all but the receivers, reorder port B
``clk_rx0`` to ``3``  demodulator, east  25 ns (20-40 MHz)  2.7 ns     2.2 ns  one receiver, its FIFO write side, port A
====================  =================  =================  =========  ======  ===============================================

All clocks are asynchronous to each other. Each crossing leaves a register
in its source domain and enters a two-stage ``mcb_sync``, as listed below.

====================================  ============  =====  =========================
Signal                                Direction     Bits   Form
====================================  ============  =====  =========================
Descriptor FIFO write pointer         rx to core    4      Gray count
Descriptor FIFO read pointer          core to rx    4      Gray count
Descriptor FIFO entry data            rx to core    32     qualified by the pointer
Slot release count                    core to rx    7      Gray count
``rx_up``, ``slots_full``             rx to core    1      level
``core_ack``                          core to rx    1      level
CRC error and drop counts             rx to core    8      Gray count
====================================  ============  =====  =========================

A pointer clear makes a Gray count jump by more than one step. The clears
happen only while the restart handshake holds both sides of that carrier, and
the synchronized copies settle before either side runs again.

6.2 Resets
----------

Each reset is asserted asynchronously and released through ``mcb_reset_sync``
in its domain. What each reset does alone and together, its minimum length
and the restart handshake between the receivers and the core are specified in
the Ljutomer-MCB Interface Specification, section 9. Every register that
drives control has a reset. The storage of the descriptor FIFOs, the scoreboard
entry fields and the datapath registers behind a valid bit have none.

6.3 Modes and scan
------------------

The ``func`` mode runs the clocks of section 6.1. The ``shift`` mode sets
``test_mode`` and ``scan_en`` high, drives all five clocks at 20 ns from their
ports, and bypasses the reset synchronizers so that the resets come from
their ports. The clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``, and each gated clock runs in shift.

There are 16 scan chains (``scan_in[15:0]`` and ``scan_out[15:0]``), twelve
on ``clk_core`` and one on each ``clk_rxN``. No chain crosses a domain or ends
on the first stage of a synchronizer. The registers of each offset group sit
together in their chains. With about 14,700 core registers and 530 per
receiver (estimates), a core chain holds about 1,230 registers and shifts in
24.6 us at 50 MHz.

7 Scheduled skew
================

Offsets are late only, because they are built by adding delay on leaf clock
nets after the tree, and the insertion limit counts the offset. Placement is
timed with the offsets as ideal clock latencies on their registers. The
planned groups are listed below. The values are set from placed timing, and
the offset table of the final routed run lists each offset with its registers,
value, setup slack gained and hold slack lost.

======================  ==============================================  =======  ====================================  ========================================
Group                   Registers                                       Offset   Gains                                 Costs
======================  ==============================================  =======  ====================================  ========================================
Reorder capture         each carrier's 64-bit capture register in       +0.4 ns  0.38 ns setup on macro to capture     0.42 ns on the select path, which keeps
                        ``mcb_reader``, at its macro pins                                                              5.85 ns
Packet buffer capture   capture register after the bank select in       +0.3 ns  0.29 ns setup on macro to capture     0.32 ns on the path into the serializers
                        ``mcb_pktbuf``
Macro inputs            address, data and enable registers at the       +0.5 ns  0.48 ns hold at the macro pins        hold on the paths into them, and 0.5 ns
                        pins of all ten macros (core and rx)                                                           setup on paths with over 5 ns spare
Expected sequence       E register, then the issue register             none     set from placed timing if the paths   the loop of E takes no offset
                                                                                 into or out of E miss
======================  ==============================================  =======  ====================================  ========================================

The capture registers take no hold cost at their inputs, because the macros'
minimum clock to output is 2.34 ns at the fast corner. The hold cost of the
macro-input group falls on the paths into it, which are about 0.1 ns short
where no logic precedes the register and then take one buffer. Skew among registers without an offset stays
within 0.6 ns.

In ``shift`` the offsets become hold violations at the first register of each
group in a chain. Because the groups sit together, only the hop into each group
needs a hold buffer, and it is sized at both the slow and the fast corner. The
hold-buffer budget and the planned use are estimated below against the cell
area of section 8.1.

=========================================================  ===============  ===========  ==========
Use                                                        Cells            Area (um2)   Share
=========================================================  ===============  ===========  ==========
Budget, 2% of 1.955 mm2                                                     39,100       2.00%
Delay cells at the address and data pins of the macros     550 delay cells  8,980        0.46%
Buffers into macro-input registers with no logic before    600 buffers      4,360        0.22%
Delay cells at the hops into offset groups in shift        100 delay cells  1,630        0.08%
Planned total (estimate)                                                    14,970       0.77%
=========================================================  ===============  ===========  ==========

8 Floorplan
===========

8.1 Area and outline
--------------------

The standard-cell area is estimated from 105,000 cells with the mix below,
which follows from the register count of the units (about 8,700 in the
scoreboard entries at 256 x 34 bits and about 8,100 elsewhere). The mean cell
area of 18.6 um2 is an estimate until trial synthesis.

===================================================  ===========  ==============  ============
Cells                                                Count        Area (um2)      Sum (mm2)
===================================================  ===========  ==============  ============
Scan flip-flops with reset (``sg13g2_sdfrbpq_1``)    16,800       63.50           1.067
Clock gates (``sg13g2_slgcp_1``)                     300          30.84           0.009
Logic, buffers and delay cells (mean)                87,900       10.0            0.879
Total                                                105,000      18.6 (mean)     1.955
===================================================  ===========  ==============  ============

The first trial synthesis at 256 entries, before scan insertion and repair,
counted 80,316 standard cells with 18,540 registers in 1.483 mm2 (18.5 um2 mean).
Swapping the registers for scan flip-flops adds 14.5 um2 each and gives
1.752 mm2. The estimate of 1.955 mm2 therefore stands until ``SB_ENTRIES`` is
chosen, and the outline is fixed from the synthesis at that size.

Utilization is counted as standard cells and macros over the core less the
keep-out, and the keep-out is a tenth of the outline. The core is 30 um inside
the die on each side. The keep-out reaches the north edge of the die, where
the SoC can route to the monitor from outside the block, and 30 um of its
height lies outside the core. The outline is derived below.

==========================================================  ===================
Quantity                                                    Value
==========================================================  ===================
Standard cells                                              1.955 mm2
Macros (2 x 0.1501 + 8 x 0.1507)                            1.505 mm2
Cells and macros                                            3.460 mm2
Core less keep-out needed at 62%                            5.581 mm2
Die for a 3:2 outline, solved                               about 3126 x 2084 um
Die chosen                                                  3126 x 2084 um, 6.515 mm2
Core (30 um inside)                                         3066 x 2024 um, 6.206 mm2
Keep-out (a tenth of the outline)                           807 x 807 um, 0.651 mm2
Keep-out inside the core                                    807 x 777 um, 0.627 mm2
Core less keep-out                                          5.579 mm2
Starting utilization                                        62.0%
Density of cells on the free core area                      48.0%
Largest cell area within 7 mm2 at 62%                       2.217 mm2 (21.1 um2 mean)
==========================================================  ===================

The outline stays within 7 mm2 unless the mean cell area exceeds 21.1 um2,
which is 13% above the estimate. The die is fixed at RTL freeze from the cell
area of trial synthesis and then held by the floorplan check.

8.2 Placement of the macros
---------------------------

Each carrier's two reorder macros face each other across a channel of 140 um,
the upper one unflipped and the lower one mirrored, so that both pin edges face
the channel. The channel holds that carrier's write logic, its address
registers and its capture register. The two packet buffer banks are paired in
the same way. The four reorder pairs stand in two columns and two rows, apart
by channels of 80 um, because the macros block Metal1 to Metal4 and Metal5
carries power straps over them. The sizes of the groups follow.

===========================  ===================================  ================
Group                        Arrangement                          Size (um)
===========================  ===================================  ================
Reorder pair                 219.77 + 140 + 219.77                685.5 x 579.5
Reorder block, four pairs    2 x 685.5 + 80, 2 x 579.5 + 80       1451.0 x 1239.1
Packet buffer pair           191.34 + 140 + 191.34                784.5 x 522.7
===========================  ===================================  ================

Pairs 0 and 1 form the east column of the reorder block and pairs 2 and 3 the
west column, with pairs 0 and 2 to the north. The block sits north-east of the
centre, the packet buffer pair in the south-east, and the keep-out in the
north-west between the reorder block and the west egress edge. Across the
core width of 3066 um this leaves about 300 um of logic west of the keep-out,
60 um between the keep-out and the reorder block, and 448 um for the carrier
logic on the east side. The keep-out is off-center and carries a placement
blockage and routing obstructions on Metal1 to Metal4. Signals may cross it on
Metal5 only, and the select output detours south of it. The sketch below has
north at the top and is not to scale.

::

    +----------------------------------------------------------------------+
    | m_axis |               | reorder 2      | reorder 0      |  carriers  |
    | egress |   keep-out    | (pair)         | (pair)         |  0 and 1   |
    | logic  |   807 x 807   +----------------+----------------+  rx, tx    |
    |        |   no cells,   | reorder 3      | reorder 1      |  mod, dem  |
    |        |   no M1-M4    | (pair)         | (pair)         |------------|
    |--------+---------------+---------+------+----------------+  carriers  |
    | s_axis | ingress, scoreboard,    | reader | packet buffer |  2 and 3   |
    | ingress| resequencer, config,    | select | (pair)        |  rx, tx    |
    |        | counters                |        |               |  mod, dem  |
    +----------------------------------------------------------------------+
      south: clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out

8.3 Pins
--------

Pins are placed by script from the port table of the Ljutomer-MCB Interface
Specification, section 2. The sides and counts are listed below.

=======================================================  ======================  =====
Ports                                                    Side                    Pins
=======================================================  ======================  =====
``s_axis_*``                                             west, south half        75
``m_axis_*``                                             west, north half        76
``modN_*``, ``demN_*``                                   east, beside carrier N  148
``clk_rxN``, ``rst_rxN_n``                               east, beside carrier N  8
``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``  south                   36
Total                                                                            343
=======================================================  ======================  =====

Carriers 0 and 1 have their pins on the upper half of the east edge and
carriers 2 and 3 on the lower half.

8.4 Layers
----------

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps over the macros, vertical TopMetal1 straps and horizontal TopMetal2
straps. The signal pins are planned on Metal3 on the west and east edges and
on Metal2 on the south edge, which are the layers that run across those edges,
and the power pins are the TopMetal2 straps.

9 Power grid
============

The grid has Metal1 rails along each row, Metal5 straps over each macro
crossing its vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``),
TopMetal1 straps running north to south, and TopMetal2 straps running east to
west that end at both edges as the block's power pins. The static IR drop must
stay within 3% on each rail (VDD and VSS), which is 32.4 mV at 1.08 V. The estimate below
assumes 150 mW (an estimate between 100 and 200 mW until the workload run gives
the activity), which is 139 mA at 1.08 V drawn evenly over the core, with
each rail fed from both ends of its straps. It assumes TopMetal2 straps of
10 um every 100 um per net and TopMetal1 straps of 5 um every 100 um per net.
The grid script may choose other values of no greater resistance per unit
height.

==================================================  ===================================  ==========
Part                                                Basis                                Drop (mV)
==================================================  ===================================  ==========
TopMetal2 strap, 3126 um, 0.0145 ohm/sq             6.9 mA per strap, IR/8                3.9
TopMetal1 segment, 100 um, 0.021 ohm/sq             0.22 mA per segment, IR/8             0.01
Via stack Metal1 to TopMetal1                       8.4 uA through about 42 ohm           0.35
Metal1 rail segment, 100 um, 0.135 ohm/sq           8.4 uA per segment, IR/8              0.03
Even load                                                                                 4.3
Local hot spot at three times the mean density                                            13
Limit                                                                                     32.4
==================================================  ===================================  ==========

The figures are estimates from sheet resistances in the technology LEF, not a
run. The sign-off analysis on the routed database decides. In the SoC the
block's drop adds to the drop of the grid above it, and the 3% is the block's
share from its TopMetal2 pins.

10 Verification
===============

A transaction-level reference model in SystemVerilog comes before the RTL. The
resequencer's ordering rules are a link protocol's. Two small Murphi models
(the segment messages over the carriers, and the resequencer pipeline cycle by
cycle) are therefore checked before its RTL, and each counterexample becomes a
testbench case. The self-checking testbench is written from the interface specification
by someone other than the RTL's author, and its runs are named in the
Ljutomer-MCB Design Review Record. Its workload run sends all four carriers at
40 MHz and prints ``FIGURE egress_mbps``. Project scripts cover the scan shift
simulation through all chains, a four-state simulation after reset, and the
targets that the sign-off command does not measure (skew, insertion delay,
hold-buffer share, utilization, keep-out, pin sides, macro orientation, chains
and routing layers).
