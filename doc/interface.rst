=====================================
Ljutomer-MCB Interface Specification
=====================================

1 Design
========

Ljutomer-MCB sits between the switch and four carrier modems. On the west edge
it takes Ethernet packets on an AXI4-Stream ingress and returns rebuilt packets
and configuration replies on an AXI4-Stream egress. On the east edge it sends
numbered segments to four modulators and receives segments from four
demodulators, each demodulator on its recovered clock. This document
specifies everything that is seen at the ports and registers. The architecture
behind it is in the Ljutomer-MCB Block Specification, and the timing budgets of
the ports are in the Ljutomer-MCB Integration Notes, section 4.

All lengths are in bytes, all times in cycles of the clock named, and a
number written {lap, index} is a sequence number (section 5). ``SB_ENTRIES``
is the build parameter of the block, 256 unless stated.

2 Ports
=======

The block has 343 ports, listed below. N runs from 0 to 3, and each port is a
scalar or a packed vector.

=====================  =====  =====  ============  ==================================================
Port                   Dir    Width  Clock         Description
=====================  =====  =====  ============  ==================================================
``clk_core``           in     1                    Core clock, 130 MHz
``rst_core_n``         in     1      async         Core reset, active low
``clk_rxN``            in     1                    Recovered clock of demodulator N, 20 to 40 MHz
``rst_rxN_n``          in     1      async         Reset of receiver N, active low
``s_axis_tdata``       in     64     clk_core      Ingress data, byte 0 in bits 7:0
``s_axis_tkeep``       in     8      clk_core      Ingress byte enables
``s_axis_tlast``       in     1      clk_core      Last word of an ingress packet
``s_axis_tvalid``      in     1      clk_core      Ingress word valid
``s_axis_tready``      out    1      clk_core      Ingress word accepted
``m_axis_tdata``       out    64     clk_core      Egress data, byte 0 in bits 7:0
``m_axis_tkeep``       out    8      clk_core      Egress byte enables
``m_axis_tlast``       out    1      clk_core      Last word of an egress packet
``m_axis_tuser``       out    1      clk_core      With tlast, 1 marks a truncated packet
``m_axis_tvalid``      out    1      clk_core      Egress word valid
``m_axis_tready``      in     1      clk_core      Egress word accepted
``modN_data``          out    16     clk_core      Segment word to modulator N
``modN_start``         out    1      clk_core      High with header word 0
``modN_valid``         out    1      clk_core      Word valid
``modN_ready``         in     1      clk_core      Word accepted by modulator N
``demN_data``          in     16     clk_rxN       Segment word from demodulator N
``demN_start``         in     1      clk_rxN       High with header word 0
``demN_valid``         in     1      clk_rxN       Word valid
``scan_en``            in     1      test          Scan shift enable, 0 in operation
``test_mode``          in     1      test          Test mode, 0 in operation
``scan_in``            in     16     test          Scan chain inputs
``scan_out``           out    16     test          Scan chain outputs
=====================  =====  =====  ============  ==================================================

3 Switch interfaces
===================

3.1 Ingress
-----------

The ingress is an AXI4-Stream slave. A word is transferred in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. Byte 0 of a packet is in
bits 7:0 of its first word. ``s_axis_tkeep`` must be all ones on all words but
the last, and on the last word it must be contiguous from bit 0. Other tkeep
patterns are not supported. A packet can have any length from one byte.

A packet is a configuration packet when it has at least 14 bytes and bytes 12
and 13 are 0x88 and 0xB5. Any other packet is a data packet. The block
drives ``s_axis_tready`` low in any cycle in which it cannot take the word,
including inside a packet. This happens when the packet buffer is full, when a
transmitter reads the bank that the word would be written to, and when a
configuration packet must wait for an earlier reply (section 6.2).

A data packet is dropped whole and counted in INGRESS_DROPS when no carrier is
enabled with a non-zero weight at the start of the packet. The words of a
dropped packet are accepted. Configuration packets are not dropped.

When a data word has been offered and refused for FULL_TIMEOUT consecutive
cycles, the ingress enters discard mode. It accepts and discards the rest of
the current packet through its tlast, drops the partly filled segment, and uses
up one sequence number so that the far end ends the packet with
``m_axis_tuser`` (section 8.5). The cut counts in TRUNCATED. If no word of the
packet had been taken yet, the packet counts in INGRESS_DROPS instead. Further
data packets are dropped whole and counted in INGRESS_DROPS until a segment
slot is free again.

3.2 Egress
----------

The egress is an AXI4-Stream master carrying rebuilt data packets and
configuration replies, which are not interleaved. Once ``m_axis_tvalid`` is
high it stays high, with the other outputs held, until the word is accepted.
``m_axis_tvalid`` does not depend on ``m_axis_tready`` in the same cycle.
``m_axis_tkeep`` is all ones on all words but the last. On the last word of a
packet it is contiguous from bit 0 and covers the bytes of the packet's last
segment in that word. Bytes outside tkeep are not specified.

``m_axis_tuser`` is meaningful only on the tlast word, where 1 marks a
truncated packet. A truncated packet ends with a whole word, because all
segments but a packet's last are 64 bytes. ``m_axis_tready`` may be held low for
any time. No data is lost inside the block while it is low, and the stall
reaches the receivers, which drop segments and count them once their reorder
buffers are full.

``m_axis_tvalid`` may fall inside a packet while its next segment has not
arrived. The gap lasts until the segment arrives or is skipped, which is at
most GAP_TIMEOUT cycles after a later segment has arrived, and at most
SILENCE_TIMEOUT cycles when nothing later arrives. Segments that are
present go out back to back with no idle cycle (section 8.6).

4 Carrier interfaces
====================

4.1 Modulator streams
---------------------

Each modulator stream is a valid and ready handshake on ``clk_core``. A word is
transferred in a cycle in which ``modN_valid`` and ``modN_ready`` are both
high, and ``modN_data`` and ``modN_start`` are held while ``modN_valid`` is high
and ``modN_ready`` is low. ``modN_start`` is high with header word 0 only. Once
word 0 of a segment has been transferred, ``modN_valid`` stays high until the
last word of that segment, and the modulator sees no gap inside a segment while
it is ready. Between segments ``modN_valid`` may be low for any time.

4.2 Demodulator inputs
----------------------

Each demodulator input is sampled on the rising edge of its ``clk_rxN``.
``demN_valid`` qualifies ``demN_data`` and ``demN_start``, and there is no
ready. The words of a segment may be separated by cycles with ``demN_valid``
low. A segment begins with a valid word that has ``demN_start`` high, and it
ends with its last payload word. Valid words outside a segment are ignored. A
segment that is interrupted by ``demN_start`` before its last word is dropped
and counted.

4.3 Segment format
------------------

A segment is a three-word header and a payload of 16-bit words, in the order
listed below.

==========  ===================================================================
Word        Contents
==========  ===================================================================
0           Sequence number: lap in bits 15:9, index in bits 8:0
1           SOP in bit 15, EOP in bit 14, MARKER in bit 13, zero in bits 12:7,
            length in bits 6:0 (1 to 64, or 0 for a marker)
2           CRC-16 over words 0 and 1
3 onwards   Payload, 4 x ceil(length/8) words
==========  ===================================================================

The CRC uses the polynomial 0x1021 with initial value 0xFFFF, takes word 0 and
then word 1 most significant bit first, and has no reflection and no final
XOR. Words 0x0203 and 0xC040 give 0x6E68, and words 0x0000 and 0x2000 give
0x8226.

The payload is sent in rows of 64 bits. Row r holds bytes 8r to 8r+7 with
byte 8r in bits 7:0, and word k of a row (k from 0 to 3) carries row bits
16k+15 to 16k. Bytes past the length are sent as zero and ignored on receipt.
A marker has MARKER set, SOP, EOP and length zero, and no payload.

The mapper sends a segment without EOP only with a length of 64. A received
segment without EOP and with a shorter length is not supported, and its egress
words are not specified.

5 Sequence numbers
==================

The index counts from 0 to ``SB_ENTRIES`` - 1, and the lap counts modulo 128
and increments when the index wraps. The number after {lap, ``SB_ENTRIES`` - 1}
is {lap + 1, 0}. Both ends of a link must be built with the same
``SB_ENTRIES``, and an index of ``SB_ENTRIES`` or more is not supported.

A received number s is classified against the expected number E by the lap
difference ld = (lap of s - lap of E) mod 128 and an index compare, as listed
below.

==========  =========================  ==============
ld          Index of s                 Class
==========  =========================  ==============
0           at or above index of E     in window
0           below index of E           late
1           below index of E           in window
1           at or above index of E     waiting
2 to 63     any                        waiting
64 to 127   any                        late
==========  =========================  ==============

So the window holds the ``SB_ENTRIES`` numbers from E upwards, waiting numbers
lie further ahead, and late numbers lie behind E. A number is "above E" when it
is in the window and not equal to E, or waiting. A number is "less than
``SB_ENTRIES`` behind E" when it is at or above E, or late with ld = 0, or late
with ld = 127 and an index above that of E.

6 Configuration
===============

6.1 Commands
------------

A configuration packet carries one command in the bytes listed below. Bytes
past 21 are ignored. A configuration packet shorter than 22 bytes gets no
reply and still counts in CONFIG_PACKETS.

=========  =========================================================
Bytes      Contents
=========  =========================================================
0 to 5     Destination address (returned in the reply)
6 to 11    Source address (returned in the reply)
12, 13     0x88, 0xB5
14         Opcode, 0x01 write or 0x02 read
15         Zero
16, 17     Register address, byte 16 holding bits 15:8
18 to 21   Write data, byte 18 holding bits 31:24
=========  =========================================================

A write sets the register bits of its width from the low bits of the data,
and higher data bits are ignored. The write takes effect no later than the
first word of its reply.

6.2 Replies
-----------

A command of 22 bytes or more gets one reply of eight words
(64 bytes) with tkeep all ones, tlast on word 7 and tuser 0, laid out as
listed below.

=========  =========================================================
Bytes      Contents
=========  =========================================================
0 to 5     Request bytes 6 to 11
6 to 11    Request bytes 0 to 5
12, 13     0x88, 0xB5
14         Opcode of the request with bit 7 set
15         Status: 0 ok, 1 unknown opcode, 2 unknown address or a write
           to a read-only address
16, 17     Register address of the request
18 to 21   Value of the addressed register after the command, or zero
           when the address is unknown, byte 18 holding bits 31:24
22 to 63   Zero
=========  =========================================================

A command with status 1 or 2 changes no register. A reply goes out on the
egress at the next packet boundary, that is when no egress packet is open. One
reply can wait. While it waits, the ingress holds the next configuration
packet with ``s_axis_tready`` low, from the word that shows its EtherType until
the reply has been sent, and the packets behind it wait too.

6.3 Register map
----------------

The registers are listed below. Addresses are 16 bits wide, and an address
not listed is unknown. Read-only counters are 32 bits and wrap at 2^32, except
MAX_WAIT. No register is cleared by a read.

====================  ====================================  =====  ======  =======
Address               Name                                  Bits   Access  Reset
====================  ====================================  =====  ======  =======
0x0000 to 0x0003      WEIGHT0 to WEIGHT3                    11:0   RW      64
0x0004                ENABLE (bit c enables carrier c)      3:0    RW      0xF
0x0005                GAP_TIMEOUT (clk_core cycles)         19:0   RW      8448
0x0006                SILENCE_TIMEOUT (clk_core cycles)     19:0   RW      16384
0x0007                MARKER_INTERVAL (clk_core cycles)     15:0   RW      256
0x0008                FULL_TIMEOUT (clk_core cycles)        19:0   RW      65535
0x0010 + 8c + k       Carrier c counter k (k from 0 to 5)   31:0   RO      0
0x0030                PACKETS_IN                            31:0   RO      0
0x0031                PACKETS_OUT                           31:0   RO      0
0x0032                SKIPS                                 31:0   RO      0
0x0033                TRUNCATED                             31:0   RO      0
0x0034                CONFIG_PACKETS                        31:0   RO      0
0x0035                MAX_WAIT (clk_core cycles)            15:0   RO      0
0x0036                INGRESS_DROPS                         31:0   RO      0
0x0037                NOSOP_DISCARDS                        31:0   RO      0
====================  ====================================  =====  ======  =======

The timeouts are specified for values of 16 and more. Lower values are stored
and read back, but their timing is not specified. An action that a timeout
starts happens no earlier than the programmed number of cycles and no later
than four cycles after it.

6.4 Counters
------------

Each counter counts the events listed below. The six carrier counters sit at
0x0010 + 8c + k for carrier c.

================  ===========================================================
Counter           Event
================  ===========================================================
k = 0, sent       Header word 0 of a segment or marker accepted on ``modc``
k = 1, received   Data segment of carrier c taken by the core side from its
                  receiver, late ones included
k = 2, CRC        Header of carrier c failing its CRC (segments and markers)
k = 3, drops      Segment or marker dropped by receiver c for a bad length
                  (0 without MARKER, above 64, or not 0 with MARKER), for a
                  cut by ``demN_start``, for no free slot, or for no FIFO space
k = 4, late       Data segment of carrier c discarded as late, and a write
                  refused as a duplicate (section 10)
k = 5, lost       Declaration of carrier c as lost
PACKETS_IN        Data packet accepted whole at the ingress (at its tlast)
PACKETS_OUT       Data packet whose tlast word was accepted on the egress,
                  truncated ones included and replies excluded
SKIPS             Advance of E over an empty entry
TRUNCATED         Egress packet ended with tuser, and ingress cut
CONFIG_PACKETS    Configuration packet received (at its tlast)
MAX_WAIT          Largest reorder wait of a segment since reset, from its
                  scoreboard write to its issue, saturating at 65,535
INGRESS_DROPS     Data packet dropped whole at the ingress
NOSOP_DISCARDS    Segment discarded by the reader for lacking SOP while no
                  packet was open
================  ===========================================================

The reorder wait saturates at 65,535 cycles even when the 16-bit arrival time
has wrapped. A wait of more than 504 us reads as 65,535 and not as a small
value. A receiver reset does not change the counters of its carrier.

7 Mapper
========

7.1 Segmentation and numbering
------------------------------

A data packet of L bytes is cut into ceil(L/64) segments. The first has SOP and
the last has EOP, and a packet of up to 64 bytes has both. All segments but the
last have a length of 64, and the last has the rest. Segments are numbered
consecutively in packet order at the moment the scheduler gives them to a
carrier, starting from {0, 0} after a core reset. Each number is given to
one carrier, and each carrier sends its segments in number order.

7.2 Scheduling
--------------

A carrier is eligible when its ENABLE bit is set, its weight is not zero and
its transmit queue of four segments is not full. The scheduler gives each
segment to the eligible carrier with the largest deficit, the lowest index
winning a tie, and subtracts the segment length from that deficit. When no
eligible carrier has a positive deficit, every eligible carrier adds its
weight, and this happens only while a segment waits. Deficits start at zero and
are clamped to the range -64 to 4095. Over any interval in which the same
carriers stay eligible, the bytes given to carrier c equal n x WEIGHTc within
4,160 bytes, where n is the same for every eligible carrier.

7.3 Markers
-----------

A carrier whose transmit queue has been empty and whose stream has been idle
for MARKER_INTERVAL cycles sends a marker. The marker carries the lowest
number not yet given to any carrier before the cycle in which the marker
starts. While
the carrier stays idle, the next marker follows MARKER_INTERVAL cycles after
the previous one has been sent. A marker tells the far end that this carrier will never deliver a
lower number.

7.4 Disabled and stalled carriers
---------------------------------

Clearing ENABLE bit c stops carrier c at once. Its queued segments are
discarded, a segment in progress ends after the word that is on the port, and
it sends no markers while disabled. The numbers of the discarded segments are
lost, and the far end skips them and truncates their packets. Setting the bit
again makes the carrier eligible.

A modulator that holds ``modN_ready`` low holds only the segments queued for its
carrier. The carrier becomes ineligible once its queue is full, and the other
carriers continue. Configuration packets still reach the block through the
ingress, and the carrier can be disabled by one.

8 Demapper
==========

8.1 Receivers
-------------

A receiver drops and counts a segment or marker whose header fails the CRC
(in the CRC counter), and one with a bad length, a cut by ``demN_start``, no free
slot or no FIFO space (in the drop counter). It stores any other data segment in
a free slot of its reorder buffer and passes its descriptor to the core side,
and it passes each good marker. A receiver that is in reset or restarting
ignores its inputs without counting (section 9).

The descriptor that a receiver passes to the core side is not seen at the
ports, but the reference model and the protocol models use its fields, which
are listed below.

==========  ======  =========================================================
Bits        Field   Contents
==========  ======  =========================================================
31          marker  1 for a marker
30          sop     SOP flag of the header
29          eop     EOP flag of the header
28:22       length  Length in bytes, 0 for a marker
21:16       slot    Reorder buffer slot of the payload, 0 for a marker
15:0        seq     Sequence number, lap in bits 15:9 and index in bits 8:0
==========  ======  =========================================================

8.2 Classification and floors
-----------------------------

The core side takes the descriptors of each carrier in order and classifies
each one against E (section 5). A segment in the window is written into the
scoreboard at its index. A late segment is discarded and counted as late. A
waiting segment stops that carrier's descriptors until E has moved close
enough for it to enter the window. A marker does not wait.

Each carrier has a floor, the lowest number it can still deliver. The floor
moves to one more than each segment written into the scoreboard, to the number
of each waiting segment and to the number of each marker at or above E, and it
does not move back. Late segments and late markers leave it unchanged.

8.3 Resequencer rules
---------------------

The expected number E advances by the rules below. A carrier is live when it
is up (section 9.3) and not lost.

1. When entry E is valid and the issue queue has room, the entry is issued and
   cleared and E advances, all in one cycle.
2. When entry E is empty and the issue queue has room, E is skipped in one
   cycle when the floor of every live carrier is above E, or when the gap timer
   reaches GAP_TIMEOUT. The gap timer counts while E is empty and a later
   segment is in the scoreboard or waiting, and it restarts after each
   advance. A skip is held off in any cycle in which a carrier writes entry E,
   and that entry is then issued.
3. A live carrier that delivers no segment or marker at or above E for
   SILENCE_TIMEOUT cycles is declared lost and counted, and it leaves rule 2.
   Late segments and late markers do not restart its silence timer. The timer
   is frozen while the issue queue is full or the carrier's receiver has no
   free slot, to avoid declaring healthy carriers lost in a long egress
   stall.
4. A lost carrier rejoins rule 2 with a fresh silence timer when it delivers
   any segment or marker less than ``SB_ENTRIES`` behind E.

8.4 Resynchronization
---------------------

When every carrier is lost or down, the demapper drains and resynchronizes.
E steps once round the whole window, issuing the valid entries in order and
skipping the empty ones, each empty entry counting in SKIPS. A packet that is
then still open is ended with tuser. Only then is E set again, by the first
descriptor or marker of any carrier that is up, which sets E to its own
number. All carriers then rejoin as live with a fresh silence timer and with
no floor, and no carrier is above E until it delivers. After a core reset the
demapper starts at this last step. Descriptors that
arrive during the drain wait in their receivers, which keep storing segments
and drop them when full.

8.5 Packet rebuild
------------------

The reader rebuilds packets from the issued segments by the rules below.

1. A segment with SOP while no packet is open starts a packet.
2. A segment without SOP while no packet is open is discarded and counted in
   NOSOP_DISCARDS. This covers a lost first segment and the start after a
   reset or a resynchronization.
3. The last word of a segment without EOP is held until the next number is
   issued or skipped. When the next segment continues the packet, the held
   word goes out as an ordinary word.
4. A skip while a packet is open sends the held word with tlast and tuser
   high. The packet is then truncated and counted in TRUNCATED. Later segments
   of that packet lack SOP and are discarded by rule 2.
5. A segment with SOP while a packet is open first ends the open packet as in
   rule 4 and then starts the new packet.
6. The last word of an EOP segment goes out with tlast high and tuser low.

8.6 Timing
----------

A segment that is next in order (E equals its number when it is written) has
its first word on the egress within 7 ``clk_core`` cycles of its descriptor
reaching the scoreboard, provided that ``m_axis_tready`` is high, no earlier
segment is still being sent and no reply is on the egress. Cycles in which a
reply occupies the egress do not count toward the bound. Seen from the ports,
the same conditions give at most 6 ``clk_rxN`` cycles plus 16 ``clk_core``
cycles from the sampling of the segment's last word on ``demN`` to its first
word on ``m_axis``, which adds the receiver pipeline and the clock crossing to
the bound. After a segment's first word, its words go out one per cycle while
``m_axis_tready`` is high, and the next segment's first word follows the
previous segment's last word with no idle cycle when it has been issued by
then.

With all four carriers at 40 MHz, 64-byte segments and ``m_axis_tready`` high,
the egress carries the payload at 2340.6 Mb/s, and the workload run must show
at least 2000 Mb/s.

8.7 Differential delay
----------------------

Packets are delivered intact and in order while the differential delay between
any two carriers stays below the lesser of two bounds, and GAP_TIMEOUT exceeds
it. The scoreboard bound is ``SB_ENTRIES`` x 512 bits over the aggregate
payload rate (65.5 us at 256 entries and 2 Gb/s). The reorder buffer bound is
63 x 512 bits over the rate of the fastest carrier (64.5 us at 500 Mb/s per
carrier, 55.1 us with one carrier at 40 MHz, 585 Mb/s). At 256 entries the
reorder buffer sets the bound.

9 Resets
========

9.1 Each reset alone
--------------------

Each reset is asserted asynchronously and may be released at any time. No
port accepts a transfer while the logic behind it is in reset. What each reset
does alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears all registers on ``clk_core`` to their reset values, including
       the configuration registers and all counters. ``s_axis_tready``,
       ``m_axis_tvalid`` and ``modN_valid`` are low during the reset. A
       packet partly accepted on the ingress is lost, and the first word
       accepted after the reset starts a packet. A packet open on the egress
       is abandoned without tlast. A segment in progress on a modulator stream
       ends, and the far end drops it as cut. Numbering restarts at {0, 0}, so
       the far end resynchronizes (section 8.4). All receivers restart, and
       the segments in the reorder buffers are abandoned. The demapper starts
       by setting E from the first arrival.
   * - ``rst_rxN_n``
     - Clears receiver N and the write side of its descriptor FIFO. A segment
       in progress is lost without counting. The core side flushes carrier N:
       its descriptors are discarded, its scoreboard entries are cleared and
       then skipped by the usual rules, its slots are all released, and the
       carrier leaves rule 2. The segments of carrier N that were issued
       before the flush are delivered intact. Packets that had segments in
       the cleared entries are truncated with tuser, or their later segments
       are discarded for lacking SOP. The other carriers continue unaffected,
       and the counters keep their values.

9.2 Resets together
-------------------

Any combination of the five resets, asserted and released in any order and at
any time, ends with every carrier running. Carrier N carries traffic only once
both ``rst_core_n`` and ``rst_rxN_n`` have been released and the restart of
section 9.3 has completed. With ``m_axis_tready`` high, the restart completes
within 1 us of the later of the two releases. A segment whose header word 0
arrives after that is received normally, and one that arrives earlier is
ignored.

9.3 Restart handshake
---------------------

Each carrier has a receiver side on ``clk_rxN`` and a core side on
``clk_core``, which exchange two levels, ``rx_up`` from the receiver and
``core_ack`` from the core, both 0 after reset. The receiver is up
when it runs, and the core side is up when it acknowledges.

The receiver side works as follows. After its reset it holds ``rx_up`` low,
clears its slot and FIFO write pointers and ignores its inputs. Once it has
seen ``core_ack`` low, it keeps ``rx_up`` low for four more of its cycles and
then raises it. Once it sees ``core_ack`` high, it runs. A running receiver
that sees ``core_ack`` low drops ``rx_up``, clears its pointers and starts
again.

The core side works as follows. After a core reset, and whenever it sees
``rx_up`` low while ``core_ack`` is high, it flushes the carrier as in
section 9.1 and waits until the reader holds no issued read of that carrier.
It then drives ``core_ack`` low and keeps it low for at least 32 ``clk_core``
cycles (246 ns, longer than the reaction of a receiver at 20 MHz through both
synchronizers). After that it waits for ``rx_up`` high and then raises
``core_ack``, and the carrier starts live with a fresh silence timer. The
receiver accepts no segment, and the core side takes no descriptor, until both
are up.

The hold time replaces a wait for ``rx_up`` to be seen low. Such a wait would
not end when a receiver has already raised ``rx_up`` during a long core
reset, and the hold time still lets a receiver that was running see the
acknowledgement fall after a short one.

9.4 Minimum lengths and the first cycle after a reset
-----------------------------------------------------

The minimum length of each reset is four cycles of its clock at its lowest
frequency, which covers the two-stage reset synchronizer and the spread of the
reset tree. The restart handshake makes shorter pulses safe as long as the
assertion reaches all registers, but only the lengths below are specified.

================  ==============================  ============
Reset             Clock at its lowest frequency   Minimum
================  ==============================  ============
``rst_core_n``    130 MHz                         31 ns
``rst_rxN_n``     20 MHz                          200 ns
================  ==============================  ============

In the first cycles after ``rst_core_n`` is released, ``s_axis_tready`` stays
low until the reset synchronizer has released the core, and a word offered
then is taken when ``s_axis_tready`` rises. The first egress packet after a
core reset starts with an SOP segment, and the registers read their reset
values. A segment that starts on ``demN`` in the first cycle after
``rst_rxN_n`` is released is ignored, because the restart has not completed.

10 Ordering
===========

The table below gives the outcome wherever two requests can meet on one
address or resource in one cycle. Where the outcome says the order is free,
either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Two carriers write scoreboard entries in one cycle
     - They write different entries by construction, because each number is
       given to one carrier.
   * - Two carriers write one entry in one cycle (a duplicated number)
     - The lower carrier index writes. The other descriptor is discarded as
       late and its slot is released.
   * - A carrier writes an entry that is already valid
     - The write is refused, and the descriptor is discarded as late with its
       slot released.
   * - A skip of E (floors or gap timeout) and a write to entry E
     - The skip is held off, the write wins, and the entry is issued in the
       next cycle.
   * - A flush of carrier N and the issue of an entry of carrier N
     - The issue happens and the segment is delivered. The flush
       acknowledgement waits for its read.
   * - A receiver reset and reads of that carrier in flight
     - The acknowledgement waits until the reads are done, and the receiver
       writes nothing before it. The segments are delivered intact.
   * - Two arrivals while E is being set (section 8.4)
     - The arrival of the lower carrier index sets E, and the other is then
       classified against that E.
   * - An ingress write and a transmitter read on one packet buffer bank
     - The read wins, and the ingress waits a cycle with ``s_axis_tready``
       low. Transmitters take turns among themselves.
   * - A reply and a packet at the egress
     - A reply goes out only when no packet is open. A waiting reply goes
       after the tlast of the open packet and before the next packet, and a
       packet that becomes ready while a reply is going waits until the
       reply's tlast has been accepted.
   * - A marker starting and a number given to a segment in one cycle
     - The marker carries the number given out in that cycle. That is a
       correct floor whichever carrier the segment goes to, and a higher
       number would not be when the segment goes to the marker's carrier.
   * - The silence timeout and a delivery at or above E on that carrier
     - The order is free. The carrier is either not declared lost, or
       declared lost, counted and rejoined at once.
   * - A counter event in the cycle in which the counter is read
     - The order is free. The event is either in the reply or only in the
       next read.
   * - Two events on one counter in one cycle (an egress truncation and an
       ingress cut)
     - Both are counted.
   * - A configuration write and traffic in flight
     - The new value applies to decisions from the cycle it takes effect.
       Segments already numbered or queued keep their carrier.
   * - A receiver write and a read of one reorder slot
     - They cannot meet, because a slot is read only after its descriptor is
       pushed and written only after the core has released it.

11 Test mode
============

In operation ``test_mode`` and ``scan_en`` must be low. With ``test_mode``
high the reset synchronizers are bypassed, and each reset acts directly from
its port. With ``scan_en`` high the clock gates pass their clocks and the
scan chains shift from ``scan_in`` to ``scan_out``. There are 16 chains,
twelve on ``clk_core`` and one on each ``clk_rxN``. ``scan_out`` is tied low
in the RTL, because the chains are stitched in the layout.
