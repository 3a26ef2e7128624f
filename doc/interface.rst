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
is the build parameter of the block, 320 unless stated.

2 Ports
=======

The block has 343 ports in release 1.0, listed below. Revision 1.1 adds the
three BIST ports at the end of the table, which are 12 bits and bring the
count to 355 (section 12). N runs from 0 to 3, and each port is a scalar or a
packed vector.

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
``mbist_start``        in     1      clk_core      Rising edge starts a BIST run, revision 1.1
``mbist_done``         out    1      clk_core      BIST run finished, revision 1.1
``mbist_fail``         out    10     clk_core      BIST fail bit of each macro, revision 1.1
=====================  =====  =====  ============  ==================================================

3 Switch interfaces
===================

3.1 Ingress
-----------

The ingress is an AXI4-Stream slave. A word is transferred in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. Byte 0 of a packet is in
bits 7:0 of its first word. ``s_axis_tkeep`` must be all ones on every word but
the last, and on the last word it must be contiguous from bit 0. Other tkeep
patterns are not supported. A packet can have any length from one byte.

``s_axis_tready`` is driven from a register and does not depend on
``s_axis_tvalid`` in the same cycle. When the ingress cannot pass a word on, it
takes one more word and holds it, and ``s_axis_tready`` is low from the next
cycle until there is room again, inside a packet as well as between packets.
No word is lost. This happens when the packet buffer or the segment queue is
full, when transmitter reads take the bank that the word would be written to,
and when a configuration packet waits for an earlier reply (section 6.2).

A packet is a configuration packet when its second word carries bytes 12 and
13 (``s_axis_tkeep`` bit 5 set) and they are 0x88 and 0xB5. Every other packet
is a data packet, among them every packet of one word and every packet of 9 to
13 bytes.

A data packet is dropped whole and counted in INGRESS_DROPS when no carrier is
enabled with a non-zero weight. The choice is made once for each packet, when
its second word (or its only word) is examined, and it holds for the whole
packet. The words of a dropped packet are accepted. Configuration packets are
never dropped.

The full timeout counts consecutive cycles in which the ingress holds a data
word that it cannot pass on, whatever the cause. A cycle with no such word
restarts the count. When the count reaches FULL_TIMEOUT, the ingress enters
discard mode and ends the packet in progress in one of two ways.

1. When at least one whole segment of 64 bytes of the packet has been passed
   on, the ingress uses up one sequence number, so that the far end ends the
   packet with ``m_axis_tuser`` (section 8.5), and the cut counts in
   TRUNCATED.
2. Otherwise the packet uses no number and counts in INGRESS_DROPS.

In both cases the rest of the packet is accepted and discarded through its
tlast, together with the partly filled segment, and the packet does not count
in PACKETS_IN. Further data packets are dropped whole and counted in
INGRESS_DROPS until the packet buffer has a free slot and the segment queue has
room again. Configuration packets are never discarded.

3.2 Egress
----------

The egress is an AXI4-Stream master carrying rebuilt data packets and
configuration replies, which are not interleaved. Once ``m_axis_tvalid`` is
high it stays high, with the other outputs held, until the word is accepted.
``m_axis_tvalid`` does not depend on ``m_axis_tready`` in the same cycle.

``m_axis_tkeep`` is all ones on every word without tlast. On the tlast word of
a packet that ends with its EOP segment, it is contiguous from bit 0 and covers
the bytes of that segment in the word. A truncated packet and a reply end with
tkeep all ones. Bytes outside tkeep are not specified.

``m_axis_tuser`` is meaningful only on the tlast word, where 1 marks a
truncated packet. ``m_axis_tready`` may be held low for any time. No data is
lost inside the block while it is low, and the stall reaches the receivers,
which drop segments and count them once their reorder buffers are full or
their descriptors find no room towards the core side (section 8.1).

``m_axis_tvalid`` may fall inside a packet while its next segment has not
arrived. The gap ends when the segment arrives or its number is skipped by the
rules of section 8.3. Segments that are present go out back to back with no
idle cycle (section 8.6).

4 Carrier interfaces
====================

4.1 Modulator streams
---------------------

Each modulator stream is a valid and ready handshake on ``clk_core``. A word is
transferred in a cycle in which ``modN_valid`` and ``modN_ready`` are both
high, and ``modN_data`` and ``modN_start`` are held while ``modN_valid`` is high
and ``modN_ready`` is low. ``modN_start`` is high with header word 0 only. Once
word 0 of a segment has been transferred, the modulator sees no gap inside the
segment while it is ready, unless the carrier is disabled (section 7.4).
Between segments ``modN_valid`` may be low for any time.

4.2 Demodulator inputs
----------------------

Each demodulator input is sampled on the rising edge of its ``clk_rxN``.
``demN_valid`` qualifies ``demN_data`` and ``demN_start``, and there is no
ready. The words of a segment may be separated by cycles with ``demN_valid``
low. A segment begins with a valid word that has ``demN_start`` high, and it
ends with its last payload word, or with word 2 for a marker. Valid words
outside a segment are ignored.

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
A marker is sent with word 1 equal to 0x2000 and has no payload. On receipt,
bits 12:7 of word 1 are ignored, and so are SOP and EOP of a marker.

The mapper sends a segment without EOP only with a length of 64. A received
segment without EOP and with a shorter length is not supported, and its egress
words are not specified.

5 Sequence numbers
==================

The index counts from 0 to ``SB_ENTRIES`` - 1, and the lap counts modulo 128
and increments when the index wraps. The number after {lap, ``SB_ENTRIES`` - 1}
is {lap + 1, 0}. Both ends of a link must be built with the same
``SB_ENTRIES``. A received segment whose index is ``SB_ENTRIES`` or more is
discarded and counted as late, and a marker with such an index is ignored.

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
past 21 are ignored, and byte 15 is not checked. A configuration packet
shorter than 22 bytes gets no reply, changes no register and still counts in
CONFIG_PACKETS.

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
15         Status: 0 ok, 1 unknown opcode at any address, 2 unknown address
           or a write to a read-only address
16, 17     Register address of the request
18 to 21   Value of the addressed register after the command, byte 18
           holding bits 31:24
22 to 63   Zero
=========  =========================================================

The value in bytes 18 to 21 is given for every opcode, the unknown ones
included, whenever the address is listed in section 6.3, and it is zero for an
unknown address. A command with status 1 or 2 changes no register.

A command acts on the third word of its packet (bytes 16 to 23), which holds
its address and data. A read of a counter returns the count that the counter
holds after the first ``clk_core`` edge that follows the acceptance of this
word on ``s_axis`` when the word is accepted three or more cycles after the
second word. The count is taken after the second edge when the third word is
accepted two cycles after the second, and after the third edge when it is
accepted in the next cycle, as in a packet sent back to back. When
``s_axis_tready`` is low in the cycle after the second word is accepted, these
cycles are counted from the edge at which ``s_axis_tready`` rises again. When
the packet waits behind an earlier reply, the count is taken only after that
reply has been sent.

A reply goes out on the egress at the next packet boundary, so its first word
follows the tlast word of the packet that is open when it is ready.
From the cycle in which a command is complete until the last word of its reply
has been accepted, the next configuration packet waits at the ingress, even
one that needs no reply. The ingress takes at most three words in all, of it
and of the packets behind it, and then holds ``s_axis_tready`` low.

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

The timeouts and the marker interval are specified for values of 16 and more.
An action that one of them starts happens no earlier than the programmed
number of cycles and no later than four cycles after it. Lower values are
stored and read back, and two of them have a defined use. A GAP_TIMEOUT of 0
skips an empty E at once whenever a later segment is held (section 8.3). A MARKER_INTERVAL of 0 sends markers with one idle cycle
between them (section 7.3). The timing of the other low values is not
specified.

6.4 Counters
------------

Each counter counts the events listed below. The six carrier counters sit at
0x0010 + 8c + k for carrier c.

================  ===========================================================
Counter           Event
================  ===========================================================
k = 0, sent       Header word 0 of a segment or marker accepted on ``modc``
k = 1, received   Data segment of carrier c taken by the core side from its
                  receiver, late ones included, but not a descriptor that a
                  flush (section 9.1) discards before the core side takes it
k = 2, CRC        Header of carrier c failing its CRC (segments and markers)
k = 3, drops      Segment or marker dropped by receiver c (section 8.1)
k = 4, late       Data segment of carrier c discarded as late (section 8.2),
                  and a write refused as a duplicate (section 10)
k = 5, lost       Declaration of carrier c as lost
PACKETS_IN        Data packet accepted whole at the ingress (at its tlast),
                  except one that the ingress drops or cuts (section 3.1)
PACKETS_OUT       Data packet whose tlast word was accepted on the egress,
                  truncated ones included and replies excluded
SKIPS             Advance of E over an empty entry, in operation and in the
                  drain of section 8.4
TRUNCATED         Egress packet ended with tuser, and ingress cut that used
                  up a sequence number (section 3.1)
CONFIG_PACKETS    Configuration packet received (at its tlast)
MAX_WAIT          Largest reorder wait since reset (below)
INGRESS_DROPS     Data packet dropped whole at the ingress, and a packet cut
                  by the full timeout that used no number
NOSOP_DISCARDS    Segment discarded by the reader for lacking SOP while no
                  packet was open
================  ===========================================================

The reorder wait of a segment is the number of ``clk_core`` cycles from its
scoreboard write to its issue, and MAX_WAIT holds the largest one, limited to
65,535. A wait of 65,536 cycles (504 us) or more reads as 65,535 and never as
a small value, however long it is.

The CRC and drop counts of each receiver reach the core as 8-bit Gray counts.
A move of exactly one step is counted while the core side sees ``rx_up`` of
that receiver high (section 9.3), and any other change is taken as the new
reference without counting. Moves are not counted while the core side sees
``rx_up`` low, nor in the first four ``clk_core`` cycles after a core reset.
A receiver reset clears both counts, and a count of 255 then falls to 0 in
what looks like one step. Because the reset lowers ``rx_up`` in the same
instant, the move is not counted, and a receiver reset leaves the counters of
its carrier unchanged. A receiver makes no new event until it runs again, so
no event is lost to its reset. Note that a drop which a running receiver
counts as it stops for the restart after a core reset can go uncounted.

A receiver event is in the reply of every read whose third word is accepted
on ``s_axis`` at least N ``clk_rxN`` cycles plus four ``clk_core`` cycles plus
2 ns after the rising edge of ``clk_rxN`` that samples the word deciding the
event. A read whose third word is accepted earlier may or may not show it.
The 2 ns covers the crossing of the count into ``clk_core``, because a
``clk_core`` edge that comes less than 2 ns after the ``clk_rxN`` edge that
loads the count may not capture it. The deciding word and N of each event are
listed below, with the faults numbered as in section 8.1.

==================================  =======  =========================================  ===
Event                               Counter  Deciding word on ``demN``                  N
==================================  =======  =========================================  ===
Header failing its CRC              CRC      Header word 2                              1
Fault 1, length out of range        drops    Header word 2                              1
Fault 2, cut short                  drops    The word with ``demN_start`` that cuts it  1
Fault 3, no free slot               drops    First payload word                         1
Fault 4, no room towards the core   drops    Last payload word, or word 2 of a marker   3
==================================  =======  =========================================  ===

When two drops fall in one ``clk_rxN`` cycle, the second is counted one
``clk_rxN`` cycle after the first, and its N is one larger.

The other counters count on ``clk_core``. Where a port shows the event, the
reply includes it as listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Counter
     - The reply includes the event when the read's third word is accepted
   * - sent
     - At or after the ``clk_core`` edge that transfers header word 0 on
       ``modc``
   * - PACKETS_OUT, and TRUNCATED for an egress packet
     - At or after the edge that transfers the packet's tlast word on
       ``m_axis``
   * - PACKETS_IN, CONFIG_PACKETS, INGRESS_DROPS, and TRUNCATED for an
       ingress cut
     - After the packet's tlast word, the read being a later packet on
       ``s_axis``

The received, late and lost counters, SKIPS, NOSOP_DISCARDS and MAX_WAIT count
decisions inside the demapper, which no port shows in a known cycle. Each
decision reaches its counter two ``clk_core`` cycles after it is made, but
that cannot be checked at the ports, and no bound from a port event is
specified for these counters.

7 Mapper
========

7.1 Segmentation and numbering
------------------------------

A data packet of L bytes is cut into ceil(L/64) segments. The first has SOP and
the last has EOP, and a packet of up to 64 bytes has both. All segments but the
last have a length of 64, and the last has the rest. Segments are numbered
consecutively in packet order at the moment the scheduler gives them to a
carrier, starting from {0, 0} after a core reset. Each number is given to one
carrier, except a number used up by a cut (section 3.1), which goes to none.
Each carrier sends its segments in number order.

7.2 Scheduling
--------------

A carrier is eligible when its ENABLE bit is set, its weight is not zero and
its transmit queue of four segments is not full. The scheduler gives each
segment to the eligible carrier with the largest deficit, the lowest index
winning a tie, and subtracts the segment length from that deficit. When no
eligible carrier has a positive deficit, every eligible carrier adds its
weight, and this happens only while a segment waits. Deficits start at zero
after a core reset, are kept while a carrier is not eligible, and stay within
-63 to 4095. Over any interval in which the same carriers stay eligible, the
bytes given to carrier c equal n x WEIGHTc within 4,160 bytes, where n is the
same for every eligible carrier.

7.3 Markers
-----------

A carrier with no segment queued sends a marker after an idle spell. Carrier
N offers word 0 of the marker MARKER_INTERVAL + 3 cycles after the cycle in
which the word before the last word of its previous segment or marker is first
offered, or in the cycle after that last word is accepted if this is later.
With ``modN_ready`` held high this leaves exactly MARKER_INTERVAL + 1 cycles
with ``modN_valid`` low, and each cycle in which one of those two words waits
for ``modN_ready`` removes one idle cycle. While the carrier stays idle,
markers follow one another at that spacing. A disabled carrier sends no
markers.

A segment counts as ready from the cycle after the scheduler gives it to the
carrier, and no marker starts from then on. The segment starts only when its
first four rows (all its rows, if it has fewer) have been read from the packet
buffer, so it can start later than the marker that it replaced would have.

The marker carries the lowest number not yet given to any carrier, taken in
the cycle in which its word 0 is formed. That is the cycle before the word is
presented on ``modN``, or an earlier one when the last word before the marker
is still waiting for ``modN_ready``. A number given out in that cycle can
therefore equal the marker's number, on this carrier or another. A marker
tells the far end that this carrier will never deliver a lower number.

7.4 Disabled and stalled carriers
---------------------------------

Clearing ENABLE bit c stops carrier c. Its queued segments are discarded and
their slots freed, and a segment in progress stops after the words already
passed to the modulator port, at most two, each of which is held until it is
accepted. The far end drops the cut segment when the next segment starts on
that carrier. The numbers of the discarded segments are lost, and their
packets are truncated or lost at the far end. Setting the bit again makes the
carrier eligible once its queue has been cleared.

The far end keeps the silent carrier live, with its floor at or below the lost
numbers, until SILENCE_TIMEOUT has passed since its last segment or marker
(section 8.3, rule 3). Until then E waits up to GAP_TIMEOUT at each lost
number. At the reset value of 8448 cycles (65 us) this is longer than the
reorder buffer bound of section 8.7, so under load the other receivers fill
their reorder buffers and drop segments (section 8.1, fault 3), and more
packets are lost. To stop a carrier without losing a segment, set its weight
to 0, and clear its ENABLE bit once its queued segments, at most four, have
been sent.

A modulator that holds ``modN_ready`` low holds only the segments queued for
its carrier. The carrier becomes ineligible once its queue is full, and the
other carriers continue. Configuration packets still reach the block through
the ingress, and the carrier can be disabled by one.

8 Demapper
==========

8.1 Receivers
-------------

A receiver checks each segment and marker as it arrives. It drops and counts
in the CRC counter one whose header fails the CRC. It drops and counts in the
drop counter one with any of the faults listed below.

1. A data segment with length 0 or above 64, or a marker with a length other
   than 0.
2. A segment or marker cut short by ``demN_start`` before its last word.
3. A data segment that finds all 64 slots of its reorder buffer held. The
   slot check is made at its first payload word.
4. A segment or marker whose descriptor finds no room towards the core side.
   A receiver keeps up to nine descriptors that the core side has not taken,
   eight in its crossing FIFO and one at the FIFO output.

Every other data segment is stored in a slot, and its descriptor is passed to
the core side one ``clk_rxN`` cycle after its last row has been written. Every
other marker is passed on without a slot. A slot stays held from the
descriptor until the core side has read or discarded the segment and freed
the slot, which it does in slot order. A receiver that is in reset or
restarting ignores its inputs without counting (section 9).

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
scoreboard at its index. A segment is discarded, counted as late and its slot
freed when it is late, when its index is ``SB_ENTRIES`` or more, or when its
number equals E in a cycle in which E advances. A waiting segment stops that
carrier's descriptors until E has moved close enough for it to enter the
window. A marker never waits.

A descriptor with an index of ``SB_ENTRIES`` or more has no scoreboard entry.
It is taken and dropped in every state of the demapper, while E is unset as
well as in operation, so a segment with such an index is counted as late with
its slot freed, and a marker with one is ignored. Such a descriptor never sets
E (section 8.4), never moves a floor and never restarts a silence timer.

Each carrier has a floor, the lowest number it can still deliver. The floor is
set to one more than the number of each segment less than ``SB_ENTRIES``
behind E, whether that segment is written, refused as a duplicate or
discarded as late, to the number of a waiting segment in every cycle that it
waits, and to the number of each marker less than ``SB_ENTRIES`` behind E.
Descriptors farther behind, which only a far-end restart of the numbering
sends, leave it unchanged. A carrier has no floor after E is set
(section 8.4) and after its own restart. A lost carrier that rejoins (rule 4
of section 8.3) has no floor until the descriptor that rejoins it sets one, a
marker in the same cycle and a segment in the next.

8.3 Resequencer rules
---------------------

The expected number E advances by the rules below. A carrier is live when it
is up (section 9.3) and not lost.

1. When entry E is valid and the issue queue has room, the entry is issued and
   cleared and E advances, all in one cycle.
2. When entry E is empty and the issue queue has room, E is skipped in one
   cycle when every live carrier has a floor above E, or when the gap timer
   reaches GAP_TIMEOUT. A live carrier with no floor holds off the first of
   these until it has a floor or is declared lost. The gap timer counts the
   cycles since the last advance in which E is empty and a later segment is
   in the scoreboard or waiting, and it restarts at each advance. A skip is held off in any cycle in which a carrier writes entry E,
   and that entry is then issued.
3. A live carrier that gives no sign of life for SILENCE_TIMEOUT cycles is
   declared lost and counted, and it leaves rule 2. A segment or marker at or
   above E is a sign of life, and a waiting segment is one in every cycle
   that it waits. A late segment or marker less than ``SB_ENTRIES`` behind E
   is a sign of life only if E has advanced since E was last set and since
   the carrier last started, and in or after the cycle of the carrier's
   previous late delivery of this kind. Segments and markers farther behind
   never are. The rule keeps a slow idle carrier live on markers that arrive
   a few numbers behind a moving E, while late traffic cannot keep an E that
   stands from being set again (section 9.5). The silence timer runs only
   while E is in operation, not during the drain and the wait for E of
   section 8.4. It is frozen while the issue queue is full or the carrier's
   receiver has no free slot, to avoid declaring healthy carriers lost in a
   long egress stall.
4. A lost carrier rejoins rule 2 with a fresh silence timer when it gives a
   sign of life as defined in rule 3.

8.4 Resynchronization
---------------------

When every carrier is lost or down, the demapper drains and resynchronizes.
E makes exactly ``SB_ENTRIES`` advances, issuing the valid entries in order and
skipping the empty ones without waiting for floors or the gap timer. Each skip
counts in SKIPS. Note that in the cycle in which the last live carrier is
declared lost, rule 2 already holds with no live carrier left, so an empty
entry E is skipped once more before the drain, and SKIPS then moves by
``SB_ENTRIES`` + 1. Every advance needs room in the issue queue, and a skip is
held off by a write to entry E as in rule 2. A packet that is then still open
is ended with tuser. Only then is E set again, by the first descriptor or
marker with an index below ``SB_ENTRIES`` of any carrier that is up, which sets
E to its own number, the lowest carrier index winning when several arrive
together. All carriers then rejoin as live with a fresh silence timer and
with no floor. After a core reset the demapper starts at this last step.

From the start of the drain until E is set, the core side takes no descriptor
beyond the one it holds for each carrier, except that one with an index of
``SB_ENTRIES`` or more is dropped as in section 8.2 and the next one is taken
in its place. Descriptors that arrive meanwhile wait in their receivers, which
keep storing segments and drop them when full.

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
cycles from the ``clk_rxN`` edge that samples the segment's last word on
``demN`` to its first word on ``m_axis``, which adds the receiver pipeline and
the clock crossing to the bound. After a segment's first word, its
words go out one per cycle while ``m_axis_tready`` is high, and the next
segment's first word follows the previous segment's last word with no idle
cycle when it has been issued by then.

With all four carriers at 40 MHz, 64-byte segments and ``m_axis_tready`` high,
the egress carries the payload at 2340.6 Mb/s, and the workload run must show
at least 2000 Mb/s.

8.7 Differential delay
----------------------

Packets are delivered intact and in order while the differential delay of
every late segment stays within the two bounds below, and GAP_TIMEOUT exceeds
that delay in time. Counted in segments, the delay of a late segment is the
number of data segments started on the other modulator streams from the
start of the late segment on its own stream until the delay has passed.
Segments of any length count alike, and markers do not count. The reorder
buffer bound counts the segments of each other carrier alone, and the
scoreboard bound counts the numbers given to all carriers from the late
segment on. The delay counts from the start of each segment on its modulator
stream, so when the carriers run at different rates, the wait of a segment
in its transmit queue of four adds to the delay of its channel.

The bounds are listed below, with the times that they give when every
segment is 64 bytes long.

==============  ===========================================  ==============================================
Bound           Limit                                        Time with 64-byte segments
==============  ===========================================  ==============================================
Reorder buffer  60 segments of any one other carrier         61.4 us at 500 Mb/s per carrier, 52.5 us at
                                                             585 Mb/s (one carrier at 40 MHz)
Scoreboard      ``SB_ENTRIES`` numbers of all carriers       81.9 us at 320 entries and 2 Gb/s
==============  ===========================================  ==============================================

With equal weights, 60 segments of one carrier come with about 240 of all
four, so at 320 entries the reorder buffer sets the bound.

The reorder buffer bound follows from the 64 slots of a receiver. A data
segment needs a free slot at its first payload word (section 8.1), so at most
63 may be held when a segment is checked. While E waits for the late segment,
the receiver of another carrier holds every segment numbered above it that it
has completed. Besides the 60 segments started within the delay, the bound
allows for three more:

1. The segment that the carrier starts as the late segment arrives. With
   both carriers at the same rate and 64-byte segments, it is complete when
   the late segment is. The first of the carrier's slots that is freed once E
   passes the late segment reaches the receiver's slot check about 15
   ``clk_rxN`` cycles after the late segment's last word, after the
   descriptor push, the crossing to ``clk_core``, the issue, the reads and
   the crossing of the release count back. The next segment is checked three
   cycles after its start and still finds the completed segment's slot held.
2. One short segment among those that the carrier completes before the
   release arrives, which lets one more segment complete in that time.
3. One segment numbered above the late segment that starts before it,
   because consecutive numbers go to carriers whose transmit queues drain at
   their own pace.

More short segments in that span, or a wider spread of numbers, are not
covered by the bound. Beyond it, a segment that finds 64 slots held is
refused and counted (section 8.1), and its packet is truncated or lost
(section 8.5).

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
       ends, and the far end drops it as cut. Numbering restarts at {0, 0},
       and the far end's E reaches the new numbering as section 9.5
       describes. All receivers restart, and the segments in the reorder
       buffers are abandoned. The demapper starts by setting E from the first
       arrival, with the outcomes of section 9.5.
   * - ``rst_rxN_n``
     - Clears receiver N and the write side of its descriptor FIFO. A segment
       in progress is lost without counting. The core side flushes carrier N:
       its descriptors are discarded, its scoreboard entries are cleared and
       then skipped by the usual rules, its slots are all freed, and the
       carrier leaves rule 2. The segments of carrier N that were issued
       before the flush are delivered intact. Packets that had segments in
       the cleared entries are truncated with tuser, or their later segments
       are discarded for lacking SOP. The other carriers continue unaffected,
       and the counters keep their values.

9.2 Resets together
-------------------

Any combination of the five resets, asserted and released in any order and at
any time, ends with every carrier running, provided each ``clk_rxN`` runs at
20 MHz or more. Carrier N carries traffic only once both ``rst_core_n`` and
``rst_rxN_n`` have been released and the restart of section 9.3 has
completed. With ``m_axis_tready`` high, the restart completes within 1 us of
the later of the two releases. A segment whose header word 0 arrives after
that is received normally, and one that arrives earlier is ignored.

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
``rx_up`` low while it runs, it flushes the carrier as in section 9.1.
``core_ack`` stays high during the flush until the reader holds no issued read
of that carrier, so a running receiver cannot restart before those reads are
done. The core side then drives ``core_ack`` low and waits until it sees
``rx_up`` low or until 64 ``clk_core`` cycles (492 ns) have passed, whichever
comes first. After that it waits for ``rx_up`` high and then raises
``core_ack``, and the carrier starts live with a fresh silence timer and no
floor. The receiver accepts no segment, and the core side takes no
descriptor, until both are up.

The 64-cycle limit covers a receiver that raised ``rx_up`` again during a long
core reset and will not drop it, and it is longer than a running receiver at
20 MHz needs to see ``core_ack`` fall after a short core reset and drop
``rx_up``.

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

After ``rst_core_n`` is released, ``s_axis_tready`` rises at the third or
fourth rising edge of ``clk_core``, and a word offered earlier is taken when
it rises. The first egress packet after a core reset starts with an SOP
segment, and the registers read their reset values. A segment that starts on
``demN`` in the first cycle after ``rst_rxN_n`` is released is ignored,
because the restart has not completed.

9.5 Numbering across a core reset
---------------------------------

After a core reset the mapper numbers from {0, 0} again, and the demapper
sets E from the first number that arrives (section 8.4). Numbers given out
before the reset can still be in the channels. The outcomes below follow
from sections 5, 8.3 and 8.4, for a core reset of either end of a link and
for a block whose modulators are looped back to its own demodulators.

A number that arrives after the one that set E, and is lower than it, is
late. After a core reset of the receiving end, the far end's segments can
reach the block out of number order, for example a short last segment on one
carrier ahead of the full segments of its packet on others. Each late
segment is discarded and counted in the late counter of its carrier, and its
packet is lost. The segments of that packet at or above E are issued and
then discarded for lacking SOP (section 8.5, rule 2), each counted in
NOSOP_DISCARDS. SKIPS does not move, and the packets that follow are
delivered.

E can also lie in the numbering from before a core reset of the sending end.
The first arrival after a core reset of a looped-back block, or of both ends
of a link, can be such an old number, and after a core reset of the far end
alone E stays where the old numbering left it. The new numbers are then
classified against that E as in section 5. With E in laps 65 to 127 they are
waiting or in the window, and rule 2 of section 8.3 skips E forward to them,
one number per cycle once every live carrier has a floor above E. That takes
up to 63 x ``SB_ENTRIES`` skips (20,160 at 320 entries), each counted in
SKIPS. The new segments wait in their receivers meanwhile, and a receiver
whose 64 slots are held drops segments as in section 8.1, fault 3.

With E in laps 0 to 64 the new numbers are late. Every segment numbered after
the reset is then discarded and counted as late until the new numbering
reaches E, which it can do only when E is in lap 0, or until E is set again.
While E stands, at most one late delivery of each carrier is a sign of life
(section 8.3, rule 3), so each carrier is declared lost SILENCE_TIMEOUT cycles
after E was set or after its last sign of life, whichever came later. That
sign of life is its last old number at or above E, or its first late delivery
after E last advanced. The drain and the close of section 8.4 then set E again
from the next arrival, ``SB_ENTRIES`` + 4 cycles after the last carrier is
declared lost, provided the scoreboard holds no valid entry, the issue queue
has room and a carrier holds a descriptor. When a single old number sets E and
no other follows it, E stands for at most SILENCE_TIMEOUT + ``SB_ENTRIES`` + 8
``clk_core`` cycles, which is 16,712 cycles (128.6 us) at the reset value of
SILENCE_TIMEOUT and 320 entries. The counters move as listed below.

==========================  ==================================================
Counter                     Moves by
==========================  ==================================================
lost, each live carrier     1
late, each carrier          Its segments numbered after the reset that arrive
                            while E stands
SKIPS                       ``SB_ENTRIES`` + 1, less the entries that the
                            drain issues
TRUNCATED                   1 if the drain ends an open packet, otherwise 0
==========================  ==================================================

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
     - The lower carrier index writes. The other descriptor is discarded and
       counted as late, and its slot is freed.
   * - A carrier writes an entry that is already valid
     - The write is refused, and the descriptor is discarded and counted as
       late with its slot freed.
   * - A descriptor equal to E arrives in the cycle in which E advances
     - The descriptor is late, and it is discarded and counted as late.
   * - A skip of E (floors or gap timeout) and a write to entry E
     - The skip is held off, the write wins, and the entry is issued once the
       issue queue has room.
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
     - The read wins, and the ingress holds its word for a cycle. Transmitters
       take turns among themselves.
   * - A reply and a packet at the egress
     - A reply goes out only when no packet is open. A waiting reply goes
       after the tlast of the open packet and before the next packet, and a
       packet that becomes ready while a reply is going waits until the
       reply's tlast has been accepted.
   * - A marker starting and a number given to a segment in one cycle
     - The marker carries the number given out in that cycle. That is a
       correct floor whichever carrier the segment goes to, and a higher
       number would not be when the segment goes to the marker's carrier.
   * - A carrier disabled between the choice and the number of a segment
     - The carrier takes nothing, no number is used, and the segment is
       given out again.
   * - The silence timeout and a sign of life on that carrier (section 8.3,
       rule 3)
     - The sign of life wins, and the carrier is not declared lost. A late
       delivery that is not a sign of life leaves the timeout to act.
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
       passed on and written again only after the core side has freed it.

11 Test mode
============

In operation ``test_mode`` and ``scan_en`` must be low. With ``test_mode``
high the reset synchronizers are bypassed, and each reset acts directly from
its port. With ``scan_en`` high the clock gates pass their clocks and the
scan chains shift from ``scan_in`` to ``scan_out``. There are 16 chains.
Chains 0 to 11 run on ``clk_core``, and chains 12 to 15 run on ``clk_rx0`` to
``clk_rx3`` in that order. ``scan_out`` is tied low in the RTL, because the
chains are stitched in the layout.

12 Memory BIST (revision 1.1)
=============================

Revision 1.1 tests the ten SRAM macros with a memory BIST inside the block.
A run writes and reads every word of every macro by March C-, once with a
solid and once with a checkerboard background (Ljutomer-MCB Block
Specification, section 11.1), and reports one fail bit for each macro. With
``mbist_start`` held low the block behaves as release 1.0.

12.1 Ports
----------

The BIST ports sit on the south edge beside the test ports and are sampled
and driven on ``clk_core``, as listed below. A start edge is a ``clk_core``
edge at which ``mbist_start`` is sampled high after it was sampled low at the
edge before. A start edge that section 12.3 accepts is called the accept
edge.

=================== ===== ====== ============ ==============================================
Port                Dir   Side   Clock        Meaning
=================== ===== ====== ============ ==============================================
``mbist_start``     in    south  clk_core     A start edge starts a run, if it is accepted
``mbist_done``      out   south  clk_core     High from the end of a run until the edge
                                              after the next accept edge, or a core reset
``mbist_fail[9:0]`` out   south  clk_core     One sticky fail bit for each macro, valid while
                                              ``mbist_done`` is high
=================== ===== ====== ============ ==============================================

The bits of ``mbist_fail`` belong to the macros listed below.

=====  =====================================  ==========================================
Bit    Macro                                  Contents
=====  =====================================  ==========================================
0      ``u_mapper.u_pktbuf.u_bank0``          Packet buffer bank 0
1      ``u_mapper.u_pktbuf.u_bank1``          Packet buffer bank 1
2      ``u_reorder0_lo``                      Carrier 0 reorder buffer, row bits 31:0
3      ``u_reorder0_hi``                      Carrier 0 reorder buffer, row bits 63:32
4      ``u_reorder1_lo``                      Carrier 1, row bits 31:0
5      ``u_reorder1_hi``                      Carrier 1, row bits 63:32
6      ``u_reorder2_lo``                      Carrier 2, row bits 31:0
7      ``u_reorder2_hi``                      Carrier 2, row bits 63:32
8      ``u_reorder3_lo``                      Carrier 3, row bits 31:0
9      ``u_reorder3_hi``                      Carrier 3, row bits 63:32
=====  =====================================  ==========================================

12.2 Run
--------

All ten macros are tested in lock step. A run takes 10,245 ``clk_core``
cycles: one cycle in which the acceptance reaches the sequence, one cycle
with ``*_BIST_EN`` raised and the memory enables low, 10,240 operation
cycles, and three cycles for the pin register, the read register and the
compare. ``mbist_done`` rises at the 10,245th ``clk_core`` edge after the
accept edge, 78.8 us at 130 MHz, and the count is the same in every run.

The edge after the accept edge clears ``mbist_done`` and every bit of
``mbist_fail``, so that after a finished run both keep their values at the
accept edge and change together one edge later. A fail bit is set when a read
of its macro returns a word that differs from the expected word in any bit,
and it stays set until the edge after the next accept edge, or a core reset.
During a run the fail bits may already show errors, but they are the result of
the run only while ``mbist_done`` is high. A run on good macros ends with
``mbist_fail`` all zero.

A start edge during a run is ignored, and the run goes on. After a run the
contents of every macro and the state of the block are undefined, and the
ports stay blocked (section 12.4) until the next core reset. A start edge
accepted after a run and before that reset begins another run.

12.3 Starting a run
-------------------

A start edge is accepted when all of the conditions below hold. Any other
start edge is ignored, and it leaves ``mbist_done`` and ``mbist_fail`` as they
were.

1. ``test_mode`` is low.
2. No run is active.
3. Either the ports have been blocked by an earlier run since the last core
   reset, or the three conditions below hold together.

   a. No transfer has been made on ``s_axis``, ``m_axis`` or any modulator
      stream since ``rst_core_n`` was released, including the cycle that
      ends with the start edge.
   b. ``m_axis_tvalid`` is low in the cycle that ends with the start edge.
   c. Every ``modN_valid`` is low in that cycle.

A transfer is a cycle in which valid and ready are both high at the ports.
The demodulator inputs have no ready and make no transfer. Conditions b and
c refuse a start while a word is offered and not yet taken, because the
blocking would withdraw it.

``mbist_start`` is first sampled at the ``clk_core`` edge at which
``s_axis_tready`` rises after a core reset (section 9.4). The earliest
accepted start edge is the next one, which is the fourth rising edge of
``clk_core`` after ``rst_core_n`` is released, or the fifth when the release
comes too close to the first edge. ``mbist_start`` must be sampled low at
least once after the release, so a start held high across a reset starts no
run.

After a core reset each enabled carrier offers its first marker after
MARKER_INTERVAL + 1 idle cycles (section 7.3). ENABLE resets to 0xF and
MARKER_INTERVAL to 256, and neither can be changed before a start without an
ingress transfer. A start is therefore accepted only in the window from the
earliest start edge to the cycle in which the first marker is offered, about
257 cycles after the core leaves reset, whether ``modN_ready`` is high or
low. With ``rst_core_n`` released between two edges, the last accepted start
edge is the 260th rising edge after the release. An egress word also closes the window, and it can come only from
traffic on the demodulator inputs.

12.4 Ports during and after a run
---------------------------------

From the accept edge until the next core reset the ports behave as listed
below. A run does not change any other port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Behaviour
   * - ``s_axis_tready``
     - Low, so the ingress accepts nothing. The other ingress inputs are
       ignored.
   * - ``m_axis_tvalid``
     - Low, so the egress sends nothing. ``m_axis_tready`` is ignored, and
       the other egress outputs are not specified.
   * - ``modN_valid``
     - Low on all four streams. ``modN_ready`` is ignored, and ``modN_data``
       and ``modN_start`` are not specified.
   * - ``demN_*``
     - Sampled as in release 1.0. The receivers run, and their writes to the
       reorder macros are ignored while a run is active.
   * - ``mbist_done``, ``mbist_fail``
     - As in sections 12.1 and 12.2.
   * - Configuration and counters
     - Not reachable, because the ingress accepts nothing, and undefined
       after a run.

12.5 Resets
-----------

A core reset stops a run at once, returns the macros to their functional
inputs, clears ``mbist_done`` and ``mbist_fail`` and ends the blocking of the
ports. The block then starts as after any core reset (section 9.1). The
minimum length of ``rst_core_n`` is that of section 9.4.

A receiver reset does not touch the BIST. A run during which ``rst_rxN_n`` is
asserted goes on and ends with the same ``mbist_done`` and ``mbist_fail`` as
without the reset.

12.6 Chip's sequence
--------------------

The chip runs the BIST by the steps below.

1. Hold ``test_mode``, ``scan_en``, ``s_axis_tvalid`` and ``mbist_start``
   low, and assert ``rst_core_n`` and every ``rst_rxN_n``. Holding the
   receiver resets until step 5 keeps the egress idle.
2. Release ``rst_core_n`` and raise ``mbist_start`` in the window of
   section 12.3, with ``mbist_start`` low at the edge at which
   ``s_axis_tready`` rises and high at a later edge. Raising it within 200
   ``clk_core`` cycles of the release keeps a margin to the first marker.
3. Wait for ``mbist_done`` to rise (section 12.2).
4. Read ``mbist_fail`` while ``mbist_done`` is high.
5. Assert ``rst_core_n`` and every ``rst_rxN_n`` for at least their minimum
   lengths before any traffic, because the state of the block after a run is
   undefined.
