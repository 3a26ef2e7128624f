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
Sizing parameter                       ``SB_ENTRIES``, 64 to 320, set to 320
Throughput line of the workload run    ``FIGURE egress_mbps N`` (at least 2000)
=====================================  ===========================================

2 Units
=======

Each unit is one module in one file. The units are listed below with the
registers that each one holds in the trial synthesis at 320 entries, where
register names are kept, so the counts are exact for that netlist.

=======================  ==========  ==========================================================  =========
Unit                     Clock       Function                                                    Registers
=======================  ==========  ==========================================================  =========
``mcb``                  all         Top level, reset synchronizers, the eight reorder macros    10
``mcb_mapper``           core        Groups the mapper units below
``mcb_ingress``          core        AXI4-Stream slave, skid buffer, packet type, drops, cuts    254
``mcb_pktbuf``           core        Two 1P 512x64 banks, 128 slots, free-slot bitmap            383
``mcb_segmenter``        core        Cuts packets into segments, segment queue                   96
``mcb_scheduler``        core        Deficit counters, carrier choice, sequence numbers          106
``mcb_tx`` (x4)          core        Header and CRC, row prefetch, 64-to-16 serializer, markers  606 each
``mcb_rx`` (x4)          rx          Delineation, header CRC, reorder writes, descriptor push    294 each
``mcb_desc_fifo`` (x4)   rx to core  Descriptor FIFO of 8 entries and an output register         323 each
``mcb_demapper``         core        Groups the demapper units below
``mcb_carrier_core`` x4  core        Classification, floor, silence timer, write port, release   209 each
``mcb_scoreboard``       core        ``SB_ENTRIES`` entries, four write ports, clear ports        11,216
``mcb_resequencer``      core        Expected sequence, skip rules, gap timer, control FSM       459
``mcb_reader``           core        Issue queue, reorder reads, capture, select, skid FIFO      1,002
``mcb_egress``           core        Output register, replies merged at packet boundaries        78
``mcb_config``           core        Command parser, registers, replies                          381
``mcb_counters``         core        Statistics counters                                         1,308
Wrappers                 any         ``mcb_sram_1p_512x64``, ``mcb_sram_2p_512x32``,
                                     ``mcb_clock_gate``, ``mcb_sync``, ``mcb_reset_sync``
Total                                                                                            21,021
=======================  ==========  ==========================================================  =========

2.1 Size
--------

Trial synthesis of the first version of the RTL gives the counts below, with
the ten macros and the synthesis buffers included. They are synthesis
estimates, because the layout removes the synthesis buffers, adds its own in
placement and repair, and swaps every register for a scan flip-flop.

==============  =======  =========  ===========  ============================
``SB_ENTRIES``  Cells    Registers  Clock gates  Cell area without macros
==============  =======  =========  ===========  ============================
256             80,479   18,717     272          1.492 mm2
320             91,065   21,021     336          1.683 mm2
==============  =======  =========  ===========  ============================

Trial synthesis of the demapper alone at 256 entries counted 50,625 cells, of
which the scoreboard took 42,052 (164 cells per entry), and the mapper counts
about 13,200 cells. These unit figures are estimates from separate runs. The
block grows by 10,586 cells from 256 to 320 entries, which is 165 cells per
entry and agrees with the scoreboard figure.

At 165 cells per entry, the 105,000 cells of the requirements would need about
256 + (105,000 - 80,479) / 165 = 405 entries, which lies beyond the accepted
range of 64 to 320. ``SB_ENTRIES`` is therefore set to 320, the top of the
range, and the planned size is corrected to the 91,065 cells that synthesis
gives at 320. Nothing is added to reach 105,000. At 2 Gb/s the reorder
buffers still set the differential-delay bound (section 4.2), and the 320
entries widen the scoreboard window from 65.5 us to 81.9 us.

3 Data flow
===========

3.1 Mapper
----------

The ingress accepts a word per cycle while the packet buffer has a free slot.
Its port feeds only registers, and ``s_axis_tready`` comes from a register, so
a skid register absorbs the word that arrives in a cycle in which the ingress
cannot pass one on. Each 64-byte segment of a data packet is written into any
free slot of eight rows, with even slots in bank 0 and odd slots in bank 1.
One transmitter read is granted per cycle, reads win over ingress writes on a
bank, and a new slot is taken from the bank that is not being read. A read
reaches its transmitter five cycles after the request. The EtherType (bytes
12 and 13, in word 1) is known before the first segment is released, and a
configuration packet goes to ``mcb_config`` instead of a carrier.

The scheduler gives each segment to the eligible carrier with the largest
deficit and assigns its sequence number at that moment. The next number to
be assigned therefore lives in one place. Deficits are refilled by the carrier
weights only while a segment waits, and they stay within -63 to 4095 without a
clamp, because a segment is taken only from a positive deficit and a weight is
added only to a deficit at or below zero. Each transmitter prefetches four
rows so that its stream has no gap inside a segment while ``modN_ready`` is
high, and a slot is freed when the read of its last row is granted.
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
SOP, EOP, arrival time (16-bit core cycle count) and a 2-bit age, and the
entry fields are clock-gated per entry. The age counts the 32,768-cycle
boundaries that the entry has waited through, up to 3, so that a wait of
65,536 cycles or more is still seen after the arrival time has wrapped. The expected number is held both as a one-hot vector of
``SB_ENTRIES`` bits and as binary lap and index. The lookup of entry E is then
an AND-OR tree. The resequencer rules are given in the Ljutomer-MCB Interface
Specification, section 8.3. Each carrier core keeps one flag that records
whether E has advanced since the carrier's last late delivery, and a late
delivery restarts the silence timer only with that flag set. Late traffic
behind an E that stands then cannot keep the carriers live, and the drain
sets E again after a restart of the numbering (Interface Specification,
section 9.5).

The expected-sequence advance, including its lookup, closes in one
``clk_core`` cycle. The first-order estimate below assumes the one-hot form,
comparisons against E prepared one cycle ahead in registers, and slow-corner
gate delays from the cell Liberty, and it was made for 256 entries.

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
classification of a popped descriptor through the index decode. Timing of the
trial synthesis at 256 entries, with ideal clocks and no parasitics, gives the
E loop an arrival of 3.66 ns and a slack of 3.60 ns, and the path into the
registered floor decision a slack of 2.79 ns. These are estimates, and 320
entries add one level to the lookup tree.

3.4 Resequencer control state machine
-------------------------------------

The control state machine sits in the E loop and has four states. SYNC waits
for the first arrival to set E. RUN applies the issue and skip rules. DRAIN is
entered when every carrier is lost, and E steps once round the whole window,
issuing the valid entries in order and skipping the empty ones. CLOSE queues
the end of an open packet, which the reader sends with ``m_axis_tuser`` behind
the segments already issued. In SYNC, DRAIN and CLOSE each carrier core holds
the one descriptor that it has taken, to avoid writes behind a drain in
progress, and in SYNC these descriptors are the candidates that set E. DRAIN
makes exactly ``SB_ENTRIES`` advances.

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
(Ljutomer-MCB Design Review Record, row R2-2) forbids it. The edge would also add a fifth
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

A counter read is timed from the third word of its command, which holds the
address. The ingress registers the word at the ``clk_core`` edge T that
accepts it on ``s_axis``. When the ingress holds no earlier word of the
packet, ``mcb_config`` captures the command at T + 1, the counter value is
registered at T + 2 and loaded into the reply at T + 3. The reply therefore
holds the counter as it stands after edge T + 1.

Each receiver counts its CRC failures and drops in binary and sends each count
to the core as an 8-bit Gray code (section 6.1). The path of one event is
listed below, where R is the ``clk_rxN`` edge that samples the deciding word
and C is the first ``clk_core`` edge that captures the new count.

======  ==========  =========================================================
Edge    Clock       Register loaded
======  ==========  =========================================================
R       clk_rxN     Port register, with the deciding word
R + 1   clk_rxN     Gray count
C       clk_core    First synchronizer stage
C + 1   clk_core    Second synchronizer stage
C + 2   clk_core    Binary value
C + 3   clk_core    Single step against the previous value
C + 4   clk_core    Step, qualified by ``rx_up`` as the carrier core sees it
C + 5   clk_core    Counter
======  ==========  =========================================================

A descriptor that finds no room towards the core is refused two ``clk_rxN``
edges later than the parse faults, because the push waits one cycle behind
the last row write and is refused in the cycle after that, so its Gray count
is loaded at R + 3. A second drop in the same cycle is owed to the next one.

The reply holds the event when C + 5 is at or before T + 1, that is when T is
at or after C + 4. C is the first ``clk_core`` edge that comes at least a
crossing time after R + 1, and in the RTL the first edge after it. Static
timing of the hand-off netlist with its extracted parasitics, from the routed
database of R10 and S6, with both clocks taken from their ports and no OCV,
gives a crossing time of at most 0.79 ns. A ``clk_core`` edge that comes that
long after the ``clk_rxN`` edge still meets the setup time of the first stage.
The figure is that of receiver 2's CRC count at the slow corner, and the fast
corner gives 0.24 ns. With 2 ns allowed for the crossing, every ``clk_core``
edge at or after R plus one ``clk_rxN`` cycle plus four ``clk_core`` cycles
plus 2 ns is at or after C + 4. That is the bound of the Ljutomer-MCB
Interface Specification, section 6.4, which comes to 57.8 ns at 40 MHz and
82.8 ns at 20 MHz. Where C comes 2 ns or more after R + 1, about three
quarters of the phases between the clocks, the bound falls exactly on C + 4,
so a further register on the path makes a read at the bound miss the event.
From R to the counter register the RTL takes at most one ``clk_rxN`` cycle and
six ``clk_core`` cycles, which is 71.2 ns (9.3 ``clk_core`` cycles) at 40 MHz
and 96.2 ns (12.5 cycles) at 20 MHz.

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
segment of 512 bits lasts 0.256 us at 2 Gb/s.

The reorder buffer of the early carrier fills while another carrier is late.
Each slot holds one segment of any length, so this bound is counted in
segments. Of the 64 slots, one must be free at each slot check, and three
more go to the segment received with the late one, one short segment and the
spread of numbers over the carriers. That leaves 60 segments that another
carrier may start within the delay (Ljutomer-MCB Interface Specification,
section 8.7, derives the margin). Only with 64-byte segments does this equal
60 segment times, and shorter segments reach it sooner. The bounds are listed
below for two carrier rates and 64-byte segments.

==================================  ====================  ====================
Bound                               500 Mb/s per carrier  585 Mb/s per carrier
==================================  ====================  ====================
Aggregate payload rate              2000 Mb/s             2340.6 Mb/s
Scoreboard, 64 entries              16.4 us               14.0 us
Scoreboard, 256 entries             65.5 us               56.0 us
Scoreboard, 320 entries             81.9 us               70.0 us
Reorder buffer, 60 segments         61.4 us               52.5 us
Absorbed at 320 entries             61.4 us               52.5 us
==================================  ====================  ====================

The rate of 585 Mb/s is one carrier at 40 MHz with 64-byte segments
(640 x 32/35 Mb/s). From 256 entries up, the reorder buffer sets the bound,
so the entries above 256 widen the window but add no tolerance. The macro
count is fixed by the requirements. The default gap timeout of 8448 cycles
(65.0 us) covers the 61.4 us bound.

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
estimate, and the synthesis at 320 entries puts it at -0.06 ns by its layout
estimate. The capture register launches later by its offset, and the next stage
has the whole cycle for the four-way select or the serializer. The reorder select path
keeps 5.85 ns for its wire around the keep-out after the offset, the clock to
output, the select and the setup are taken out.

The macro inputs need hold at the slow corner, which is listed below from the
same Liberty at a data slew of 0.1 ns, against the minimum clock to output of
the driving register (0.338 ns, derated to 0.321 ns) and 0.15 ns of hold
uncertainty and skew.

=========================  ==========  =======================  ======================
Macro input                Hold (ns)   Offset that covers it    Slack at +0.7 ns
=========================  ==========  =======================  ======================
Address                    0.848       0.69                     +0.01
Write data, 1P             0.994       0.84                     -0.14
Write data, 2P             0.980       0.82                     -0.12
MEN, WEN, REN              0.408       0.25                     +0.45
=========================  ==========  =======================  ======================

The registers that drive the macro inputs take a late offset of +0.7 ns, in
placement as ideal latency and in the built tree (section 7). One
``sg13g2_dlygate4sd3_1`` (0.61 ns at the slow corner, 0.28 ns at the fast
corner) at a data pin closes the rest, and hold repair adds such cells only
where the routed hold slack still falls short. The offset is not +0.5 ns,
because a trial placement at 256 entries timed with +0.5 ns left the
write-data pins about 0.13 ns short of hold, since with the uncertainty they
need 0.92 to 0.98 ns. A larger offset would move the same delay cells to the
inputs of those registers, where there is usually no logic either, and would
use insertion budget. At the fast corner the macros need 0.34 ns of hold on
address and 0.35 ns on data, which the delay cell with the shrunken offset
still covers. The setup side of these pins is not critical, because the
address and data setup of the macros is negative and the enable setup is
0.45 ns. The offset table of the routed run lists the built values.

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
in its source domain and enters an ``mcb_sync`` of two stages, or of four where
listed below.

====================================  ============  =====  =========================
Signal                                Direction     Bits   Form
====================================  ============  =====  =========================
Descriptor FIFO write pointer         rx to core    4      Gray count, four stages
Descriptor FIFO write-side open flag  rx to core    1      level
Descriptor FIFO read pointer          core to rx    4      Gray count
Descriptor FIFO entry data            rx to core    32     qualified by the pointer
Slot release count                    core to rx    7      Gray count
``rx_up``, ``slots_full``             rx to core    1      level
``core_ack``                          core to rx    1      level
CRC error and drop counts             rx to core    8      Gray count
====================================  ============  =====  =========================

A pointer clear makes a Gray count jump by more than one step. The clears
happen only while the restart handshake holds both sides of that carrier, and
the synchronized copies settle before either side runs again. A receiver reset
clears the write pointer at once, so the write side also sends an open flag.
The flag crosses in two stages and the pointer in four, so the read side is
closed before the jump arrives and loads no stale entry. The FIFO output
register loads an entry only after the synchronized pointer has passed it,
which adds up to two ``clk_core`` cycles to a descriptor's crossing. The
counters take only single steps of the receivers' event counts, so the jump
of those counts at a receiver reset is not counted.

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

There are 16 scan chains (``scan_in[15:0]`` and ``scan_out[15:0]``). Chains 0
to 11 run on ``clk_core``, and chains 12 to 15 on ``clk_rx0`` to ``clk_rx3`` in
that order. No chain crosses a domain or ends on the first stage of a
synchronizer, and the 145 first stages stay plain flip-flops. Each chain is
ordered along columns of the placement, and the registers of each offset group
sit together in it. The scan stage at 320 entries swaps 21,251 registers, the
BIST's among them, and builds the chains listed below (run S35).

==========  ============  ==========  ================
Chains      Clock         Registers   Shift at 50 MHz
==========  ============  ==========  ================
0 to 11     ``clk_core``  1,588 or    31.8 us
                          1,589
12 to 15    ``clk_rxN``   548 each    11.0 us
==========  ============  ==========  ================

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
Macro inputs            address, data and enable registers at the       +0.7 ns  0.68 ns hold at the macro pins        hold on the paths into them, and 0.7 ns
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
hold-buffer budget and the planned use are estimated below against a cell
area of about 1.92 mm2 at 320 entries. That is the area of section 8.1 with
the scan swap, which adds 14.5 um2 to each of 20,876 registers (0.303 mm2),
and before the repair buffers of placement.

=========================================================  ===============  ===========  ==========
Use                                                        Cells            Area (um2)   Share
=========================================================  ===============  ===========  ==========
Budget, 2% of 1.92 mm2                                                      38,400       2.00%
Delay cells at the address and data pins of the macros     550 delay cells  8,980        0.47%
Buffers into macro-input registers with no logic before    600 buffers      4,360        0.23%
Delay cells at the hops into offset groups in shift        100 delay cells  1,630        0.08%
Planned total (estimate)                                                    14,970       0.78%
=========================================================  ===============  ===========  ==========

8 Floorplan
===========

8.1 Area and outline
--------------------

The outline follows from the synthesized cell area at 320 entries. The
synthesis buffers are chosen before the cells have places, and placement and
repair buffer again from real distances, so the floorplan removes them and
counts the cells without them. Utilization is counted as these cells and the
macros over the core less the keep-out, the keep-out is a tenth of the die,
and the core is 30.24 um inside the die on each side. That margin is a whole
number of both track pitches (63 x 0.48 um and 72 x 0.42 um). With die height
h, width 1.5 h and margin m, the core less the keep-out is
(1.5 h - 2 m)(h - 2 m) - 0.15 h², and the height is solved for 62% and then
rounded to whole rows and sites. The outline is derived below.

=============================================================  ===========================
Quantity                                                       Value
=============================================================  ===========================
Standard cells at 320 entries, without synthesis buffers       1.618 mm2 (1,618,200 um2)
Standard cells with the synthesis buffers                      1.684 mm2
Macros (2 x 0.1501 + 8 x 0.1507)                               1.505 mm2
Cells and macros                                               3.124 mm2
Core less keep-out needed at 62%                               5.038 mm2
Core, 6086 sites of 0.48 um by 510 rows of 3.78 um             2921.28 x 1927.80 um
Die                                                            2981.76 x 1988.28 um, 5.929 mm2
Aspect                                                         1.500
Keep-out, a square of 769.92 um snapped to rows                769.92 x 771.12 um, 0.594 mm2
Keep-out share of the die                                      10.0%
Core less keep-out                                             5.038 mm2
Starting utilization                                           62.0%
Density of cells on the core less the keep-out and macros      45.8%
Largest cell area within 7 mm2 at 62%                          2.20 mm2, 36% above
=============================================================  ===========================

The utilization is a starting figure. The scan swap then adds 0.303 mm2
(section 7), and placement repair adds its own buffers, so the placed design
is denser than 62%. The outline is fixed at RTL freeze from this derivation
and then held by the floorplan check. The earlier trial placement at 256
entries used an 80,326-cell netlist with 1,424,416 um2 of cells without
synthesis buffers, which the same derivation turned into a die of
2890.56 x 1927.80 um (5.572 mm2). Its placed setup slack was +0.285 ns at the
slow corner, timed with ideal clocks, the planned offsets and placement
parasitics, which is an estimate before the clock tree.

8.2 Placement of the macros
---------------------------

Each carrier's two reorder macros face each other across a pair channel, the
upper one (``_lo``) unflipped and the lower one (``_hi``) mirrored, so that
both pin edges face the channel. The channel holds that carrier's write logic,
its address registers and its capture register. The two packet buffer banks
are paired in the same way, bank 0 on top. The pairs stand apart by group
channels, because the macros block Metal1 to Metal4 and Metal5 carries power
straps over them. The macros sit on the row and site grid, so the channels
come out slightly wider than their settings, as listed below.

==========================================  ==========  ==========
Gap                                         Setting     Built
==========================================  ==========  ==========
Pair channel, reorder pairs                 140 um      143.11 um
Pair channel, packet buffer                 140 um      141.30 um
Group channel between the two columns       80 um       80.11 um
Group channel between reorder rows          80 um       82.63 um
Group channel above the packet buffer       80 um       80.82 um
Keep-out to the west reorder column         80 um       80.16 um
East strip for the carrier logic            380 um      380.11 um
==========================================  ==========  ==========

Pairs 0 and 1 form the east column and pairs 2 and 3 the west column, with
pairs 0 and 2 at the north edge of the core. The packet buffer pair sits under
the east column, aligned with its east side. The macro corners are listed
below in um from the lower left corner of the die.

====================================  ==================  ======================
Macros                                Lower left corner   Orientation
====================================  ==================  ======================
``u_reorder0_lo``, ``u_reorder0_hi``  1885.92, 1735.02    R0
                                      1885.92, 1372.14    MX
``u_reorder1_lo``, ``u_reorder1_hi``  1885.92, 1069.74    R0
                                      1885.92, 706.86     MX
``u_reorder2_lo``, ``u_reorder2_hi``  1120.32, 1735.02    R0
                                      1120.32, 1372.14    MX
``u_reorder3_lo``, ``u_reorder3_hi``  1120.32, 1069.74    R0
                                      1120.32, 706.86     MX
``u_pktbuf.u_bank0``, ``u_bank1``     1786.56, 434.70     R0
                                      1786.56, 102.06     MX
====================================  ==================  ======================

The keep-out spans x 270.24 to 1040.16 um and y 1186.92 to 1958.04 um. It is
flush with the north edge of the core, off center in the north-west, between
the reorder macros and the west egress edge, and it leaves a strip of 240 um
for the egress logic west of it. It carries a placement blockage and routing
obstructions on Metal1 to Metal4, and the rows stop 2 um short of it. Signals
may cross it on Metal5 only, and the select output detours south of it. The
sketch below has north at the top and is not to scale.

::

    +------------------------------------------------------------------------+
    | m_axis |               |  | reorder 2   | | reorder 0   |  carriers    |
    | egress |   keep-out    |  | (pair)      | | (pair)      |  0 and 1     |
    | logic  |   769.92 x    |  +-------------+ +-------------+  rx, tx      |
    |        |   771.12      |  | reorder 3   | | reorder 1   |  mod, dem    |
    |        |   no cells,   |  | (pair)      | | (pair)      |--------------|
    |--------+---------------+  +-------------+ +-------------+  carriers    |
    | s_axis | ingress, scoreboard, resequencer,  | packet      |  2 and 3     |
    | ingress| reader, config, counters           | buffer pair |  rx, tx      |
    +------------------------------------------------------------------------+
      south: clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out

8.3 Pins
--------

Pins are placed by script from the port table of the Ljutomer-MCB Interface
Specification, section 2, at least 4 um apart and 40 um from the corners. The
sides and ranges are listed below in um along each edge from the south or
west end.

=======================================================  =====  ===================  =====
Ports                                                    Side   Range                Pins
=======================================================  =====  ===================  =====
``s_axis_*``                                             west   40.00 to 994.14      75
``m_axis_*``                                             west   994.14 to 1948.28    76
``mod0_*``, ``dem0_*``, ``clk_rx0``, ``rst_rx0_n``       east   1496.21 to 1948.28   39
``mod1_*``, ``dem1_*``, ``clk_rx1``, ``rst_rx1_n``       east   999.14 to 1486.21    39
``mod2_*``, ``dem2_*``, ``clk_rx2``, ``rst_rx2_n``       east   502.07 to 989.14     39
``mod3_*``, ``dem3_*``, ``clk_rx3``, ``rst_rx3_n``       east   40.00 to 492.07      39
``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``  south  270.24 to 1786.56    48
and ``mbist_*``
Total                                                                                355
=======================================================  =====  ===================  =====

The east bands stop 5 um short of each other, because the pin placer rounds to
its track grid. The south range runs from the west side of the keep-out to the
west side of the packet buffer.

8.4 Layers and grids
--------------------

Signals route on Metal2 to Metal5, and Metal1 serves only for the pins of the
cells. The signal pins are on Metal3 on the west and east edges and on Metal2
on the south edge. The routing tracks of Metal1 to Metal5 have a pitch of
0.48 um across and 0.42 um along the rows, because the platform's own pitches
miss the pin grid of the cells. These pitches put a vertical track on every
site and a horizontal one on every pin row. The power grid uses Metal1,
Metal5, TopMetal1 and TopMetal2 (section 9).

9 Power grid
============

The grid has the layers listed below. The Metal5 straps cross the vertical
Metal4 supply pins of each macro (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the
TopMetal2 straps end at both the east and the west edge as the block's power
pins.

==========  ================================================  =======  ===============
Layer       Use                                               Width    Pitch per net
==========  ================================================  =======  ===============
Metal1      Rails along every row                             0.44 um  one row
Metal5      Horizontal straps over the macros                 2.0 um   20 um
TopMetal1   Vertical straps over the whole core               4.0 um   50 um
TopMetal2   Horizontal straps, the block's power pins         6.0 um   100 um
==========  ================================================  =======  ===============

The static IR drop must stay within 3% on each rail (VDD and VSS), which is
32.4 mV at 1.08 V. In the chip the block's drop adds to that of the chip's
grid above it, so the 3% is shared out between the two levels. The block
takes 1%, which is 10.8 mV at 1.08 V, measured from the ends of its TopMetal2
straps, and the chip's grid takes the other 2% up to those ends. The chip
joins every TopMetal2 strap at its east and its west end (Ljutomer-MCB
Integration Notes, section 6), so the straps are fed from both ends and not
along their length.

The estimate below assumes 150 mW (an estimate between 100 and 200 mW until
the workload run gives the activity), which is 139 mA at 1.08 V drawn evenly
over the core, with each strap fed from both ends. The sheet resistances are
those of the technology LEF.

==================================================  =====================================  ==========
Part                                                Basis                                  Drop (mV)
==================================================  =====================================  ==========
TopMetal2 strap, 2982 um, 0.0145 ohm/sq (7.2 ohm)   19 straps per net, 7.3 mA each, IR/8   6.6
TopMetal1 segment, 100 um, 0.021 ohm/sq             0.12 mA per segment, IR/8              0.01
Via stack Metal1 to TopMetal1                       4.6 uA through about 42 ohm            0.19
Metal1 rail segment, 50 um, 0.135 ohm/sq            4.6 uA per segment, IR/8               0.01
Even load                                                                                  6.8
Block's share of the limit (1%)                                                            10.8
Limit of the chip (3%)                                                                     32.4
==================================================  =====================================  ==========

These figures are a calculation, not a run. A local hot spot at three times
the mean density would come to about 20 mV, above the block's share, and the
measured drop below shows no such spot. The power-grid analysis of the
trial placement at 256 entries, at the typical corner with an activity of 0.1
and no clock tree, gave 128 mW and a worst drop of 0.54% on VDD and 0.27% on
VSS, which is also an estimate.

Sign-off's IR check on the routed database of run R08 is listed below. Both
runs use the workload run's activity at the typical corner (1.2 V), which
gives 78.4 mW, and the SRAM power comes from their Liberty views, so the
figures are estimates. Run S4 fed each net over the whole length of its
TopMetal2 pins. Run T1 feeds them at the strap ends only, at the 40 VDD and
38 VSS points that ``scripts/power_sources.tcl`` finds in the grid, as the
chip does. The clean rebuild of run S6 gave the same figures.

=====================================  ============  ============  ==============
Feed                                   VDD drop      VSS drop      Block's share
=====================================  ============  ============  ==============
Whole TopMetal2 straps (run S4)        0.07%         0.08%         1%
Both ends of each strap (run T1)       0.19%         0.21%         1%
=====================================  ============  ============  ==============

10 Verification
===============

A transaction-level reference model in SystemVerilog comes before the RTL. The
resequencer's ordering rules are a link protocol's, so two small Murphi models
cover them, one of the segment messages over the carriers and one of the
resequencer pipeline cycle by cycle. Their results and the cases drawn from
them are recorded in the Ljutomer-MCB Design Review Record, rows PM1 and PM2.
The self-checking testbench is written from
the interface specification by someone other than the RTL's author. The
sign-off bench runs it eleven times, as listed below, and the Design Review
Record names the run that covers each finding.

=============================  ================================================================
Run                            Content
=============================  ================================================================
``+test=workload``             Sustained load on all four carriers at 40 MHz, prints
                               ``FIGURE egress_mbps``
``+test=loss``                 Lost, corrupted and cut segments, core reset in mid-packet,
                               gap timeout against a late write
``+test=reorder``              Back-to-back delivery, differential delay at the bound of 60 segments,
                               late copies, numbering jumps at the window edges
``+test=carrier``              Carrier silence, loss and rejoin, far-end renumbering, E
                               standing on late deliveries
``+test=backpressure``         Every port throttled, receiver reset under a stalled egress,
                               egress stall past 65,536 cycles
``+test=mapper``               Stuck modulator, disabled carriers, weights, full timeout,
                               single packets swept across the marker interval
``+test=reset_sweep``          A second reset of every domain in each cycle of the restart,
                               first arrival after a core reset, a number from before it
``+test=config``               Registers, counters, bad commands, replies among data packets,
                               port latency, counter read bound at 40 and 20 MHz
``+test=resets``               Each reset alone and together at minimum length, resets swept
                               across a crossing
``+test=resets +seed=2``       The same with another seed
``+test=models``               Directed cases for the protocol models' counterexamples
=============================  ================================================================

The testbench also has a run ``+test=wrap`` (index and lap wrap, other entry
counts), which is not in the sign-off list. Project scripts cover the scan
shift simulation through all chains, a four-state simulation after reset, and
the targets that the sign-off command does not measure (skew, insertion delay,
hold-buffer share, utilization, keep-out, pin sides, macro orientation, chains
and routing layers).

11 Memory BIST
==============

From revision 2.0 the memory BIST is part of the RTL, bench and constraints,
and it is laid out with the rest of the block in one run of the flow
(section 11.11). Sections 11.1 to 11.7 and 11.9 give the design of the BIST,
which revision 2.0 keeps. Where they speak of the ECO (its tie cells, its
synthesis and cell estimates, the restitched chains), and in sections 11.8
and 11.10, they describe how releases 1.1 and 1.1.1 were built and the
unreleased attempt with the 1.0 wiring held. The Revision 1.1 BIST ECO notes
in the ``eco`` folder list the commit at which each of them runs.

Release 1.0 ties the BIST inputs of the ten macros inactive, so the chip has
no production test of its SRAMs.
Revision 1.1 adds a memory BIST controller inside the block. It is made as an
all-layer ECO on the routed 1.0 database. The 1.0 RTL and flow stay as they
are and still rebuild release 1.0. The RTL change is a patch in ``eco/``,
which make applies to a copy of the RTL, and an ECO script applies the
resulting netlist change to the routed 1.0 database without moving any 1.0
cell. The ECO has its own sign-off configuration with the same limits, a
``[frozen]`` table against the 1.0 database and its own targets. The sections
above describe release 1.0, which revision 1.1 leaves unchanged except as
stated here. The ports and the behaviour of a run are specified in the
Ljutomer-MCB Interface Specification, section 12.

Everything new lives under the instance ``u_mbist`` of the top, in the units
listed below.

=======================  ==========  ==========================================================
Unit                     Clock       Function
=======================  ==========  ==========================================================
``mcb_mbist``            core        Start and transfer watch, port blocking, March sequence,
                                     expected-data pipeline, done, ten lanes
``mcb_mbist_lane`` x10   core        BIST input registers of one macro, its compare and fail
                                     bit, and for a packet buffer bank its read register
=======================  ==========  ==========================================================

The SRAM wrappers gain the BIST ports of their macros. ``mcb_reader`` exports
its existing capture registers and ``mcb_pktbuf`` the read data of both
banks, and ``mcb_mapper`` and ``mcb_demapper`` pass them through. No 1.0
register or its logic changes.

11.1 Algorithm
--------------

The controller runs March C- on all ten macros in lock step, on the same
address and data, with the elements listed below. Addresses run from 0 to 511,
or from 511 to 0 where the order is down.

=======  =====  ==========  =================
Element  Order  Operations  Operation cycles
=======  =====  ==========  =================
M0       up     w0          512
M1       up     r0, w1      1,024
M2       up     r1, w0      1,024
M3       down   r0, w1      1,024
M4       down   r1, w0      1,024
M5       up     r0          512
Total                       5,120
=======  =====  ==========  =================

One operation takes one ``clk_core`` cycle. An element with a read and a
write reads an address in one cycle and writes it in the next, and then moves
to the next address. The run repeats the elements with two backgrounds. In the
solid background each data bit equals the value of the operation. In the
checkerboard background data bit i at address a is the value XOR (i odd) XOR
a[0], so the data alternates by bit and by address. A data word is therefore
given by two bits, the value of its even bits and that of its odd bits. A run
takes 2 x 5,120 = 10,240 operation cycles.

11.2 Macro connections
----------------------

Each macro is driven through its own BIST inputs, so no mux is added on the
functional inputs, which stay as in 1.0. A reorder macro is written through
port A and read through port B, and a packet buffer bank is written and read
through port A. The bit masks of the written ports are all ones in a run, as
in function. Port B of a reorder macro only reads, so its BIST bit mask keeps
the 1.0 tie of zero. The BIST inputs are driven from the registers of the
macro's lane as listed below.

=============================  ==================================  ===============================
Lane register                  Reorder macro (2P 512x32)           Packet buffer bank (1P 512x64)
=============================  ==================================  ===============================
``en_q``                       ``A_BIST_EN``, ``B_BIST_EN``        ``A_BIST_EN``
``wr_q``                       ``A_BIST_MEN``, ``A_BIST_WEN``      ``A_BIST_WEN``
``rd_q``                       ``B_BIST_MEN``, ``B_BIST_REN``      ``A_BIST_REN``
``men_q`` (``wr_q | rd_q``)                                        ``A_BIST_MEN``
``addr_q[8:0]``                ``A_BIST_ADDR``, ``B_BIST_ADDR``    ``A_BIST_ADDR``
``din_even_q``, ``din_odd_q``  even and odd bits of                even and odd bits of
                               ``A_BIST_DIN[31:0]``                ``A_BIST_DIN[63:0]``
Constant                       ``A_BIST_REN``, ``B_BIST_WEN``,     ``A_BIST_BM`` all ones
                               ``B_BIST_DIN`` and ``B_BIST_BM``
                               low, ``A_BIST_BM`` all ones
=============================  ==================================  ===============================

The ECO removes the 1.0 tie cells on the BIST inputs that a register or a
clock net now drives (section 11.6) and keeps those on the inputs that stay
constant.

11.3 Read path and compare
--------------------------

Read data is first taken into a bare register at the macro outputs, with no
logic ahead of it, because the reorder read keeps only about 0.45 ns with
its capture offset (table below). For a reorder macro this is the existing
capture register of ``mcb_reader`` (``capture_q``), whose low and high halves
hold the ``_lo`` and ``_hi`` macros of the carrier. For a packet buffer bank it
is a new 64-bit read register at the bank's outputs, ahead of the bank select.
The comparison with the expected word and its OR reduction take the next
cycle, and a mismatch in a cycle that checks a read sets the macro's sticky
fail bit. The expected word follows the operation through a delay line in the
controller, whose last stage is in the lane. The pipeline of one operation is
listed below, in ``clk_core`` edges from the load of the controller's
operation register.

======  ==========================================================================
Edge    Event
======  ==========================================================================
0       Operation register of the controller loaded
1       Lane input registers loaded at the macro pins
2       Macro samples its BIST inputs (read or write)
3       Read data taken into the capture register or the bank's read register
4       Compare, fail bit updated
======  ==========================================================================

The read budgets below repeat the terms of section 5.2 for the BIST read. The
reorder read is the functional path itself, so its budget is unchanged. The
bank's read register has no bank select ahead of it.

=========================================  ====================  ====================
Term (ns)                                  Reorder read          Packet buffer read
=========================================  ====================  ====================
Clock to output derated by 5%              6.934                 6.788
Wire to the register, derated              0.021                 0.021
Local skew allowance                       0.100                 0.100
Arrival                                    7.055                 6.909
Required (7.692 - 0.230 - 0.342)           7.120                 7.120
Slack without an offset                    +0.065                +0.211
Offset group                               ``reorderN_capture``  ``pktbuf_capture``
Offset (0.95 of +0.4 or +0.3)              +0.380                +0.285
Slack with the offset                      +0.445                +0.496
=========================================  ====================  ====================

Sign-off of release 1.0 (run S6, Ljutomer-MCB clock offsets, section 2) gives
the reorder read +0.290 to +0.550 ns. The compare stage starts from a
register with a late offset and ends at a fail register without one, so it
keeps 7.692 - 0.4 - 0.230 - 0.342 = 6.72 ns for the clock to output, an XOR
per bit, an OR tree of 32 or 64 inputs and the wire. The compare gates add
one load to each output of the reorder capture registers, which slows the
1.0 paths from those registers to the carrier select by a small amount
against the 5.85 ns that they keep (section 5.2).

11.4 Controller and run time
----------------------------

A rising edge on ``mbist_start`` starts a run when the acceptance rule of the
Ljutomer-MCB Interface Specification, section 12.3, holds. The accept edge
blocks the ports, and a register (``accept_q``) carries the acceptance to the
sequence, the ten lanes, ``active_q`` and ``mbist_done`` one cycle later. The
start rule reads the streams' ports, whose input budget leaves about 3.6 ns of
the cycle, and the lanes stand up to 2 mm apart, so the acceptance drives only
the few registers beside the ports in its own cycle. The first layout ECO of
revision 1.1 set ``active_q`` and ``mbist_done`` from the acceptance itself.
Both registers sit near the middle of the die, and these two paths missed
setup at the slow corner (sign-off run S22, record R19). No second start can
be taken before ``active_q`` rises, because an accepted edge has
``mbist_start`` high, and the previous-value register then shows no rising
edge at the next edge. In the cycle after ``accept_q`` the lanes take ``en_q``
high with ``wr_q`` and ``rd_q`` low, then the 10,240 operations follow, then
one more cycle with ``en_q`` high and ``wr_q`` and ``rd_q`` low, and then
``en_q`` falls. The BIST memory enables are therefore low in the cycles before
and after each change of ``*_BIST_EN``. ``mbist_done`` rises in the cycle
after the last compare. A run takes 10,240 operation cycles and the cycles of
the pipeline above, and the exact count from the accept edge to ``mbist_done``
is stated in the Ljutomer-MCB Interface Specification, section 12.2. At 130
MHz the operation cycles take 10,240 x 7.692 ns = 78.8 us. The earlier
estimate of about 160 us in the reviewed plan counted the two backgrounds
twice.

From the accept edge until the next core reset, ``s_axis_tready``,
``m_axis_tvalid`` and ``mod0_valid`` to ``mod3_valid`` are forced low by an
AND gate ahead of each port's 1.0 output buffer. Each of these 1.0 output
paths thus gains one gate, and the buffer still drives the port alone.

11.5 Size
---------

The registers of revision 1.1 are listed below. The lane input registers and
the read registers follow from the macro pins. The compare state is the last
stage of the expected word (two bits), the check flag and the fail bit. The
controller's count is planned from its functions (start edge, transfer watch,
active, blocked and done flags 5, element, background, address and phase 14,
start and end cycles 2, operation register 14, expected-data stages 6, end of
run 4) and is an estimate until the ECO synthesis.

=========================  =====  ===========  =======  ========  ========
Part                       Input  Read         Compare  Per unit  Total
=========================  =====  ===========  =======  ========  ========
Reorder lane (x8)          14                  4        18        144
Packet buffer lane (x2)    15     64           4        83        166
Lanes                                                             310
Controller (estimate)                                             45
Total (estimate)                                                  355
=========================  =====  ===========  =======  ========  ========

A reorder lane's 14 input registers are ``en_q``, ``wr_q``, ``rd_q``, nine
address bits and the two data bits, and a bank lane adds ``men_q``. The
cells are estimated below. They are an estimate until the ECO synthesis and
the ECO's placement and repair.

===============================================  ======  ==========================================
Cells                                            Count   Basis
===============================================  ======  ==========================================
Scan registers                                   355     table above
XOR per compared bit                             384     8 x 32 + 2 x 64
OR trees of four-input gates                     130     8 x 11 + 2 x 21
Check, fail and expected-word logic              40      about 4 a lane
Controller logic                                 250     counters, sequence, acceptance, data
Port blocking                                    6       ``s_axis_tready``, ``m_axis_tvalid``,
                                                         four ``modN_valid``
Fanout buffers                                   250     operation register to ten lanes, data
                                                         bits to 16 or 32 pins each
Hold delay cells at BIST address and data pins   546     at most one a pin, 8 x (18 + 32) +
                                                         2 x (9 + 64)
Clock buffers on leaf nets                       30      355 new clock loads
Repair buffers to the 0.40 ns margin             200     section 11.8
Total                                            2,191
===============================================  ======  ==========================================

The ECO synthesis of the patched RTL (``make eco-changes``) gives 354 new
registers, 44 of them in the controller, and 852 cells more than the 1.0
netlist, against 1,165 estimated for the first six rows. With the layout's
rows as estimated above, the ECO adds about 1,900 cells. The plan carries
1,500 to 2,500 cells, because the count of buffers and delay cells can only be
known after placement and repair, and the ECO's sign-off bounds the added
cells to 1,000 to 3,000.

11.6 Clocks and offsets
-----------------------

Every BIST clock pin is connected ungated to the ``clk_core`` leaf net that
clocks the same macro's functional ``clk_core`` pin. For a reorder macro this
is the leaf of ``B_CLK``, which takes both ``A_BIST_CLK`` and ``B_BIST_CLK``,
and for a packet buffer bank the leaf of ``A_CLK``. Each macro is thus
clocked at the same arrival in function and in a run, and sign-off's launch
of the read data from the functional clock pin holds in a run too, because
the macros' Liberty views have no output arc from a BIST clock. The macros
draw no internal power on an idle BIST clock while the BIST enables are low.
The insertion delay of ``clk_core`` does not change, and each leaf net takes
one or two more clock pins.

``A_BIST_CLK`` of a reorder macro is on ``clk_core`` and not on the
``clk_rxN`` leaf of ``A_CLK``. Port A's functional clock is the carrier's
recovered clock, and BIST writes driven from ``clk_core`` registers into a
port clocked by ``clk_rxN`` would be an asynchronous crossing.

The new registers take the offsets listed below, each with its reason.

=====================================  ==========================  =======  ============================================
Registers                              Group                       Offset   Reason
=====================================  ==========================  =======  ============================================
Reorder lane input registers           ``reorderN_inputs``         +0.7 ns  Macro input hold of up to 0.99 ns at the slow
                                                                            corner, met by the offset and not by delay
                                                                            cells, as for the 1.0 registers at the pins
Packet buffer lane input registers     ``pktbuf_inputs``           +0.7 ns  The same
Packet buffer read registers           ``pktbuf_capture``          +0.3 ns  Raises the read slack from +0.211 to
                                                                            +0.496 ns, above the 0.40 ns repair
                                                                            margin, because repair can't shorten a
                                                                            macro's access
Compare, fail and controller           none                        none     Ordinary ``clk_core`` leaves
=====================================  ==========================  =======  ============================================

The input registers join the existing groups, so no new offset group is
built, and the new registers' offsets lie within the groups' tolerance
(Ljutomer-MCB revision 1.1 clock offsets). The paths
from the controller's operation register to the lane input registers gain the
+0.7 ns offset, which leaves 7.692 + 0.7 - 0.230 - 0.342 = 7.82 ns for up to
about 1.8 mm of wire from the controller to the farthest lane.

11.7 Scan
---------

Every new register is a scan register on one of the twelve ``clk_core``
chains, which are restitched so that they stay balanced within one register.
With R new registers the chains hold (18,704 + R) / 12 registers each, and
the estimate of 355 gives nine chains of 1,588 and three of 1,589, which shift
in 31.8 us at 50 MHz. No register takes ``test_mode`` on its reset, because a
register held in reset in ``shift`` would break its chain. A run can't start
in test, because ``test_mode`` gates the start in the data path. In
``shift`` the offsets of the new input and read registers become hold
requirements at the hops into them, which hold repair covers as at the 1.0
hops into offset groups (section 7).

11.8 Layout of the ECO
----------------------

The twelve new ports are placed on the south edge beside the test ports,
within the south range of section 8.3, without moving any 1.0 pin. No 1.0
cell moves or is removed except the tie cells on the BIST inputs that a
register or a clock net now drives, which the ECO lists. The new cells take
the sites of the 1.0 filler nearest their start points, the mean of the pins
that they connect to with macro pins weighted eightfold, registers first.
The new registers stand in clusters of up to eight within 120 um (half
perimeter), each on a ``sg13g2_buf_8`` leaf at its centre, because the free
sites spread a lane over up to a millimetre and a leaf that reaches that far
breaks the clock slew limit of 150 ps. Up to eight leaves of one offset
group hang on a ``sg13g2_buf_8`` branch that stands in for the parent of
the nearest 1.0 leaf buffer of that group: it hangs on the parent's input
net, beside the parent, so that branch and leaf take the time of the 1.0
parent and leaf. Where the parent is the last delay cell of an offset
chain, a ``sg13g2_buf_2`` goes ahead of the branch, since branch and leaf
alone came up to 0.13 ns short of that cell and the group's driver. A scan
run of new registers never starts at ``scan_in``, where its first register
would be timed against the port in ``shift``.

The start rule of section 11.4 reads ports on the east, west and south edges
in one cycle, with 3.8 ns of input delay on the modulator streams. Its gates
and the registers that it loads (``accept_q``, ``blocked_q``, ``seen_q``)
start at one point, the mean of their start points, so that the
legalization packs them together. Placed one by one they had spread over
550 x 300 um and put about 3.5 mm of wire on the path from ``mod3_ready``
(run R21). A blocking gate starts beside the 1.0 cells that it drives, and
the start rule reads the 1.0 nets ahead of the blocking gates through read
buffers beside their drivers, since those nets keep their 1.0 wires. Each
new port keeps the buffer that the insertion gives it, beside the port, and
repair leaves the twelve port buffers alone.

The lanes' binding path is the packet buffer read, from ``A_DOUT`` through a
buffer beside the pin to the bare read register. Of the +0.496 ns that the
table of section 11.3 gives it with 0.021 ns of wire, the 0.40 ns margin
leaves 0.117 ns for the buffer and the wire. A small buffer takes about
0.08 ns, so the read register may stand some 50 um of routed wire from its
pin at most. The free sites do not allow that: a scan register is 16.8 um
wide, and the free runs of 13 um or more in the packet buffer's pair channel
hold only 5,031 um2 against the 128 read registers' 8,100 um2. The read
registers therefore stand 403 and 417 um from their pins on average (up to
1.04 mm, run R16), and the router gives them +0.30 and +0.37 ns, which is
under the margin and is judged by sign-off. The reorder lanes compare the
existing capture registers and have no such path; their input registers
keep more than 3 ns of setup at any distance on the die.

The router's setup timing was up to 0.385 ns more optimistic than sign-off's
on the 1.0 database (Ljutomer-MCB timing record, section 4). The ECO
therefore repairs the paths through new cells to a setup margin of 0.40 ns,
while every 1.0 instance and net is kept from repair (``dont_touch``), so that
repair can't resize or move a 1.0 cell. A 1.0 path that the new loads make
fail is fixed on the new side, by the place or size of the new cell, or
listed with its figure. New nets and changed nets (the BIST clock pins on the
leaf nets, the restitched scan connections and the blocked port outputs) are
routed incrementally.

New wires beside a 1.0 net add coupling that no repair of the ECO may take
back, and a weak 1.0 driver on a long net turns a few fF into tenths of a
ns (run R16: 0.75 ns on a path from ``u_config`` to ``u_counters``). While
the ECO routes, the free tracks within two pitches of every sensitive 1.0
net on Metal3 to Metal5 are therefore blocked, and freed after the detailed
route. A 1.0 net is sensitive when it lies on a setup path with less than
1.2 ns of slack in the router's own timing (0.8 ns with sign-off's
parasitics) and its driver's edge is slower than 0.4 ns at the slow corner.
The limits cover the 0.385 ns by which the router's timing ran ahead of
sign-off on the 1.0 database, and the 0.75 ns that coupling took.

The router's extraction timed the long new wires of the lanes up to 0.6 ns
faster than sign-off. The routed repair therefore runs a second round on a
draft of the final views, with the sign-off command's own parasitics of that
draft, to a setup margin of 0.15 ns in the func mode, and routes the
changed nets again before the final views are written.

The ECO is a sequence of scripted stages on the routed 1.0 database, each of
which saves a database. The functional patch is the netlist of ``u_mbist``
synthesized alone, with its registers named as in the synthesis of the whole
patched RTL, so that equivalence pairs them. Each port of ``u_mbist`` is
joined to a 1.0 net found by query: the reset tree of ``rst_core_sync_n``,
``test_mode``, the capture registers' outputs, the banks' ``A_DOUT`` pins, the
nets that drive the six blocked ports (whose ports then take the blocking
gates' outputs) and the macros' BIST pins, whose tie cells go. The change
list of the two synthesized netlists gives 620 BIST pin bits that go from a
constant to a signal, so 620 tie cells are removed, and 384 bit-mask bits that
go from 0 to 1, whose tie cells turn over in place. The stages (``eco/flow``,
run by ``make eco-finish``) are: insertion of ports, cells and macro pins;
placement with clock leaves; scan; repair with placement parasitics;
incremental routing and filler; repair with extracted parasitics and a
second incremental route; and the 1.0 finish for the DEF, netlist and GDS.

All ten macros are active in every cycle of a run. Their typical Liberty
views give 80.0 pJ for a write and 68.9 pJ for a read of a bank, and
42.3 pJ and 36.0 pJ for a reorder macro. Half the operations of March C- are
writes, so the macros draw about 462 pJ a cycle, which is 60 mW at 130 MHz.
Added to the 78.4 mW of the workload run (run S6), a run stays below the
150 mW for which the grid was sized (section 9). Over the 1.505 mm2 of the
macros the 60 mW is about 1.3 times the mean density of that estimate, well
below the threefold density at which section 9 puts a local drop above the
block's share. These figures are a calculation. The static IR drop of a run
is measured by the ECO's sign-off on the ECO database with the run's own
activity, against the 3% per rail of the specification.

11.9 Design decisions
---------------------

The decisions below refine the reviewed plan of revision 1.1, each with its
reason.

1. A reorder macro's ``A_BIST_CLK`` is on the ``clk_core`` leaf of ``B_CLK``,
   not on the ``clk_rxN`` leaf of ``A_CLK``. Port A's functional clock is the
   carrier's recovered clock, and BIST writes from ``clk_core`` registers
   into a port on ``clk_rxN`` would be an asynchronous crossing
   (Ljutomer-MCB Design Review Record, row RB7).
2. Only the BIST memory enables are held low around a change of
   ``*_BIST_EN``, not the functional ones. The macro selects its clock by
   ``*_BIST_EN``, and a change launched just after a ``clk_core`` edge finds
   the BIST clock high, so the only clock edge that the change can make is
   taken with the BIST inputs selected and their enable low. The functional
   enables of port A are on ``clk_rxN`` and can't be held low without a
   crossing.
3. The ports stay blocked from an accepted start until the next core reset,
   not only while the run is active, because the state of the block after a
   run is undefined.
4. A start is also refused while a word is offered on ``m_axis`` or a
   modulator stream (valid high and not yet taken), because blocking would
   withdraw it, which is the hazard of row RB3 on the modulator streams
   (Ljutomer-MCB Design Review Record, row RB8).

11.10 Release 1.2: the ECO with the 1.0 wiring held
---------------------------------------------------

Release 1.2 keeps the function, the netlist change and the placement rule
of revision 1.1 and changes how the ECO routes and times. The 1.1 layout
rerouted 2,149 1.0 nets whose connections it did not change, 151 of them
clock nets, and one of them, moved beside a clock net, cost the worst 1.0
path 0.152 ns (run R23). Its timing ran on the router's nominal extraction,
which is up to 0.385 ns more optimistic than sign-off's, and its second
round timed the func mode alone.

Routing. Only the ECO's new nets and the 1.0 nets whose connections differ
from the 1.0 final DEF are routed. Every other 1.0 net keeps its 1.0
wires, vias and patches through every stage. A stage that routes writes a
DEF in which only the nets to route lack wires; a separate routing session
makes every other routed net special wiring with its shapes as they lie,
which no router rips up or moves, routes the rest without the full route's
layer adjustments, and only the routed nets' statements, with any cells that
routing adds, are spliced back into the stage's DEF. A changed 1.0 net that
only gained connections keeps its wires, and the router adds the new
branches. A 1.0 net may move only where it is named, with its reason, in
``eco/released_nets.txt``, and its slack in both modes is recorded; the aim
is none. ``make eco-wiring`` fails when a 1.0 net with unchanged connections
has changed wiring and is not on that list, and shows that sign-off's
``nets_rerouted`` equals the removed, reconnected, released and new nets.

Sites. With the 1.0 wiring held, a new cell is routable only where each of
its signal pins has a Metal2 track over a part of its Metal1 that holds a
Via1 cut, with no held wire or via on Metal1 or Metal2 within the layer's
spacing, and where no held Metal1 wire crosses the cell. The placement
searches such sites, repair and the legalizer run with the shut spans of the
free rows blocked, and a cell still put on one moves to the nearest clear
site.

Timing. Each timing and repair round times both modes at the slow and the
fast corner, on the router's extraction with the nominal rules scaled by
1.12 at the slow corner and 0.88 at the fast one (the factors of sign-off's
parasitics), or on sign-off's own parasitics of a draft of the final
database. Each corner's parasitics are given by name to the scenes of both
modes. The repair margin of new paths follows from the gap that
``make eco-timing-gap`` measures between the ECO's timing and sign-off,
scene by scene and for new and 1.0 paths (run R26, section 4): on the scaled
extraction the gap reached 0.352 ns for new paths, so a round on it repairs
to 0.50 ns; on sign-off's own parasitics the timer's gap stays under
0.005 ns, and the round repairs to 0.15 ns for what the route of the
repaired nets changes. The 0.40 ns margin of section 11.8 applies to the
repair stage, which times placement estimates only.

A 1.0 path that only held nets carry keeps its 1.0 slack. A 1.0 path through
a net that the ECO loads (a bank's ``A_DOUT``, a capture register's output)
is judged as a new path: the load that the ECO puts on it is the read
buffer's input and the branch to it, so the read buffers keep their
inserted size through repair, and repair buffers their outputs instead.

Reset. The new registers on the unit's core reset take it from the 1.0
reset tree beside them, not from one buffer at the unit's input: in
clusters of up to eight within 100 um, each on a ``sg13g2_buf_2`` leaf hung
on the nearest net of the 1.0 tree of the same signal (the nets that 1.0
buffers alone join to the driver of the unit's reset input) that has room
for one more load. From one buffer, repair strung up to 30 buffers across
the die, and with the 1.0 wiring held the recovery check of the farthest
registers failed by 1.2 ns (run R26).

11.11 Revision 2.0: layout from the RTL
---------------------------------------

Revision 2.0 applies ``eco/mbist.patch`` to the RTL, the bench, the
constraints and the file list, and ``make finish`` lays the whole block out
from that RTL in one run, in ``build/mcb``. The stages and settings are
those of release 1.0, and so are the outline of section 8.1, the macro
placement of section 8.2, the power grid of section 9 and the pins of
section 8.3. The twelve BIST ports join the south row of section 8.3 beside
the test ports, which then holds 48 pins, 355 in all. Both mode constraints
give them the switch side's 3.1 ns of input and output delay, because the
SoC's test controller runs on ``clk_core``.

None of the ECO's layout of sections 11.8 and 11.10 is used. The BIST's cells
are placed, clocked, repaired and routed with the rest of the block, and no
cell or wire of 1.0 is held. The offset groups are found by walking from the
macro pins (section 7), and the BIST pins match the same pin patterns, so the
lane input registers join the ``reorderN_inputs`` and ``pktbuf_inputs``
groups and the banks' read registers join ``pktbuf_capture``, as section 11.6
plans. Placement plans each group at the offset that the clock tree builds,
taken from the one table of offsets that both stages read (+0.7 ns at the
macro inputs, +0.4 ns and +0.3 ns at the reorder and packet buffer capture).
Each BIST clock pin is on the same ``clk_core`` net as the macro's
functional ``clk_core`` pin in the SRAM wrapper, so the tree balances it as
an ordinary sink.

The scan stage takes every ``clk_core`` register but the first stages of
the synchronizers, the BIST's registers included, onto the twelve
``clk_core`` chains, which it balances within one register. The chain
lengths are therefore those of the scan stage rather than the estimate of
section 11.7, and no chain is restitched.

The main figures of the layout are listed below, from sign-off run S35 on the
database that it rebuilt and from the project's scripts in the same run
(R27). The chain lengths, clock figures and the BIST
run's power and IR drop stand in the Ljutomer-MCB Integration Notes,
sections 7, 8 and 10.

====================================  ================================================  ======
Figure                                Revision 2.0                                      Run
====================================  ================================================  ======
Cells after synthesis, 320 entries    92,576                                            S35
Setup slack, slow corner, both modes  +0.238 ns                                         S35
Hold slack, both corners and modes    +0.064 ns (fast corner), +0.241 ns (slow)         S35
Hold buffers, share of cell area      0.438%                                            R27
====================================  ================================================  ======
