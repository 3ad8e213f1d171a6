.. ----------------------------------------------------------------------------
.. plan.rst    csi2_pec specification, floorplan and clocking
.. ----------------------------------------------------------------------------

====================================
csi2_pec packet emulator and checker
====================================

1 Design
========

csi2_pec is the protocol engine of a camera and display tester. On the
receive side it aligns the lanes of a MIPI CSI-2 link, merges them into words
and checks every packet against an expected line held in a line buffer. On the
transmit side it builds packets from a stimulus line and maps them back onto
lanes. The link is either four D-PHY lanes or three C-PHY trios, selected by
register. A tester carries two instances, one for each device-under-test port.

The block is one flat hardened level on IHP SG13G2. Its main figures are
listed below.

=======================  ===================================================
Item                     Value
=======================  ===================================================
Core clock clk           120 MHz, 8.333 ns, or 140 MHz, 7.143 ns in the
                         grade of releases 1.4 and 2.0 to 2.3 (sections
                         13 to 17)
Fabric clock hclk        60 MHz, 16.667 ns, asynchronous to clk
Scan shift               25 MHz, 40 ns, on both clock ports
Modes                    func, shift
Throughput               one 64-bit payload word per clk cycle each way
                         on D-PHY, 48 bits on C-PHY
Line buffers             4 x 1,024 x 64 bits, as 8 RM_IHPSG13_1P_512x64
Deskew depth             DESKEW_DEPTH entries (package constant, 4 to 16)
Skew tolerated           DESKEW_DEPTH clk periods between lanes (section
                         13.1 gives it in ns for each grade)
Size                     25,312 placed instances (run R7), planned 31,000
Bus                      AHB-Lite slave, 32 bits, 12-bit address
=======================  ===================================================

The RTL and the outline of section 7.1 are frozen at commit 8cd3386. After
it, an RTL change needs a reason from a report, a review case or a failing
test, named in its commit message. Release 2.0 (section 14) is a derivative
in a smaller outline, which departs on purpose from that outline and from
the 53 % starting utilization of section 7.2. Release 2.1 (section 15) is
2.0 with four faults of the RTL mended, which every earlier release keeps.
Releases 2.2 and 2.3 (sections 16 and 17) mend faults of the receive path
in the same outline.

The ports, the pin order and the registers are given in the interface
description (csi2_pec interface, sections 1 to 4). This document defines the
function, the packet formats, the resets and the physical plan.

2 Data flow
===========

The units are listed below in data-flow order. Each is one module.
Memories, clock gates and synchronizers are reached only through the
wrappers lb_sram, clock_gate, sync_2ff and reset_sync.

=====================  ======  =================================================
Unit                   Domain  Function
=====================  ======  =================================================
rx_capture             clk     port registers for cap_data and cap_valid
dphy_aligner x4        clk     sync byte search at 16 bit offsets, lane shift
cphy_decoder x3        clk     sync word search at 7 symbol alignments, demap
lane_deskew            clk     lane FIFOs, merge into 64-bit or 48-bit words
packet_checker         clk     header ECC or CRC, gearbox, payload CRC, compare
exp_buffer             clk     two expected ping-pong buffers of two banks
stim_buffer            clk     two stimulus ping-pong buffers of two banks
frame_sequencer        clk     frame and line timing of the emulator
packet_builder         clk     header, payload, footer, 64-to-48 gearbox
dphy_lane_tx           clk     byte distribution over four lanes
cphy_mapper x3         clk     16 bits to seven symbols, preamble and sync
ahb_slave, reg_file    hclk    AHB-Lite slave, registers, interrupt
cdc_bridge             both    command, status and event crossings
=====================  ======  =================================================

3 Packet formats
================

3.1 Common fields
-----------------

Every packet starts with a data identifier DI = {VC[1:0], DT[5:0]} and a
16-bit field WC. A packet whose DT is below 0x10 is a short packet, and WC
then carries data. Otherwise it is a long packet, and WC is its payload length
in bytes. The short packets that the block sends and acts on are listed below.

=====  ============  ===================================================
DT     Name          Use
=====  ============  ===================================================
0x00   frame start   WC holds the frame number: 1 after reset, then 2, 3,
                     and 1 again after 0xFFFF
0x01   frame end     WC holds the same frame number as the frame start
0x02   line start    not sent; ignored when received
0x03   line end      not sent; ignored when received
=====  ============  ===================================================

A long packet carries WC payload bytes and a 16-bit footer. The footer is the
CRC-16 of the payload, low byte first. The CRC-16 has the polynomial
x^16 + x^12 + x^5 + 1, processes each byte least significant bit first, starts
from 0xFFFF and is not inverted at the end. Its value over the ASCII bytes
"123456789" is 0x6F91. Over the bytes 0x00 to 0x07 it is 0x9DFD.

3.2 Byte stream of a burst
--------------------------

One burst carries one packet. Its bytes form a stream that is laid on the
lanes in order. On D-PHY the stream is four sync bytes (0xB8), the four header
bytes, the payload and the footer. On C-PHY it is the six header bytes, the
payload and the footer, and the sync is carried as a separate symbol word.

The header bytes are listed below for each PHY.

=====  ==========================  ==========================================
Byte   D-PHY                       C-PHY
=====  ==========================  ==========================================
0      DI                          DI
1      WC[7:0]                     0x00
2      WC[15:8]                    WC[7:0]
3      ECC                         WC[15:8]
4      (payload)                   header CRC[7:0]
5      (payload)                   header CRC[15:8]
=====  ==========================  ==========================================

The C-PHY header CRC is the CRC-16 of section 3.1 over header bytes 0 to 3.
For DI = 0x24 and WC = 5,760 it is 0x07E5. On receipt, byte 1 of a C-PHY
header is checked only through the header CRC.

3.3 Header ECC (D-PHY)
----------------------

The ECC byte protects the 24 bits D[23:0] = {WC, DI}. Its bits [5:0] are the
parity bits P[5:0], and bits [7:6] are sent as 0 and ignored on receipt. Each
data bit D[i] has the 6-bit column C[i] listed below, and P is the XOR of the
columns of all data bits that are 1.

=======  ====  ====  ====  ====  ====  ====  ====  ====
Bits     +0    +1    +2    +3    +4    +5    +6    +7
=======  ====  ====  ====  ====  ====  ====  ====  ====
D0-D7    0x07  0x0B  0x0D  0x0E  0x13  0x15  0x16  0x19
D8-D15   0x1A  0x1C  0x23  0x25  0x26  0x29  0x2A  0x2C
D16-D23  0x31  0x32  0x34  0x38  0x1F  0x2F  0x37  0x3B
=======  ====  ====  ====  ====  ====  ====  ====  ====

For DI = 0x24 and WC = 5,760 the ECC is 0x2D. For a frame start with frame
number 1 it is 0x1A.

The receiver computes the syndrome S as the received P XOR the P of the
received data. S = 0 passes. S equal to a column C[i] is a single error in
D[i], which is corrected. S with one bit set is a single error in the parity,
and the data is used as received. Both single cases count as corrected. Any
other S is uncorrectable, which counts as a header error.

3.4 D-PHY lane layer
--------------------

Lane k carries cap_data[16k+15:16k] and tx_data[16k+15:16k] in each cycle,
with the earlier byte in bits [7:0]. Bits go least significant first, so bit 0
of the 16-bit word is the earliest. Stream byte n goes to lane n mod 4. The
lane's first byte is therefore its sync byte, and lane k's first word is
{header byte k, 0xB8}.

Merged word m is the concatenation of the four lanes' m-th words, reordered
into stream order: byte i of merged word m (bits [8i+7:8i]) is stream byte
8m + i, which is byte i div 4 of lane i mod 4. Merged word 0 is
{ECC, WC[15:8], WC[7:0], DI, 0xB8, 0xB8, 0xB8, 0xB8}, and payload word k is
merged word k + 1.

A burst sends, on all four lanes at once with tx_valid[3:0] high, the header
word, the payload and footer words, and one trail word. Bytes after the footer
in the last data word, and every byte of the trail word, are 0xFF. tx_valid
is low between bursts.

On receive, each lane is searched for the sync byte at the start of its burst.
The aligner looks at a 32-bit window of the previous and the current word
(previous in the low half) and finds the lowest offset o in 0 to 15 at which
bits [o+7:o] equal 0xB8. The bits ahead of the sync byte are the zeros of the
HS leader. Aligned word j of the lane is bits [o+15:o] of the window whose low
half is the lane's word j, so the sync byte sits in bits [7:0] of the first
aligned word. A lane burst must end with the word that holds the last bit of
the trail word. A burst of n words on a lane then holds n whole aligned words
at o = 0 and n - 1 at any other offset, and the last of them is the trail
word. The aligner delivers every aligned word before the trail word, one a
cycle, and drops the trail word and the bits after it. Every lane therefore
delivers exactly its header word and its payload and footer words, whatever
its offset, and a short packet is one word on each lane. A lane searches only
from the start of a burst, and stays locked until cap_valid falls. After
reset no burst is taken before the condition of section 4.1.

3.5 C-PHY lane layer
--------------------

Trio t carries bits [21t+20:21t] of cap_data and tx_data: seven 3-bit symbols
a cycle, symbol j in bits [21t+3j+2:21t+3j], symbol 0 the earliest. Bit 63 is
unused and sent as 0. A symbol's bits are {flip, rotation, polarity}. The
values 0 to 3 are the four rotation and polarity codes, 4 is a flip, and 5 to
7 never occur.

Each trio carries one 16-bit word a cycle. Merged word m is
{trio 2, trio 1, trio 0}, so byte i of the 48-bit word is stream byte 6m + i
and trio t carries stream bytes 6m + 2t (low) and 6m + 2t + 1 (high).

A burst sends, on all three trios at once with tx_valid[2:0] high: one
preamble word of seven symbols 3, the sync word 3444443 (symbol 0 first), the
header word, the payload and footer words, and one trail word of seven
symbols 4. Bytes after the footer in the last data word are 0x00. tx_valid[3]
is always low in C-PHY mode.

The block maps a 16-bit word D to seven symbols s0 to s6 as follows. Each
symbol that is not a flip carries two bits {rotation, polarity}, filled from
the low bits of the remainder R in order of increasing symbol position.

=====================  ==========================  ============================
Range of D             Flips                       R (bits placed)
=====================  ==========================  ============================
0x0000 to 0x3FFF       none                        D[13:0]
0x4000 to 0xAFFF       one, at position            (D - 0x4000)[11:0]
                       (D - 0x4000)[14:12]
0xB000 to 0xFFFF       two, at pair                (D - 0xB000)[9:0]
                       (D - 0xB000)[14:10]
=====================  ==========================  ============================

The pairs are numbered in the order (0,1), (0,2) to (0,6), (1,2) to (1,6) and
so on to (4,6), which is pair 19. Pair (5,6) is not used. Some examples are
listed below, with s0 first.

======  =======
D       Symbols
======  =======
0x0000  0000000
0x1234  0130201
0x3FFF  3333333
0x4000  4000000
0x5A5A  2421122
0xB000  4400000
0xFFFF  3333434
======  =======

A data word holds at most two flips, so any seven consecutive symbols of
preamble, header and data hold at most four. The sync word holds five and
therefore appears at exactly one alignment. A received word with a symbol
above 4, more than two flips or the pair (5,6) is a code error. It is counted
and demapped as 0x0000.

On receive, the decoder looks at the 14 symbols of the previous and the
current cycle and finds the alignment a in 0 to 6 at which symbols a to a+6
are the sync word. From the next cycle it demaps symbols a to a+6 of the
window each cycle. The sync word itself is not passed on, so the first word of
each trio is its header word. A received trail word ends the trio's words. It
is neither passed on nor counted as a code error. As on D-PHY, a trio searches
only from the start of a burst and stays locked until cap_valid falls.

3.6 Frame on the transmit side
------------------------------

A frame starts when a TX_START command arrives with TX_EN set. It is a frame
start burst, TX_LINES long packet bursts and a frame end burst, each followed
by HBLANK cycles with tx_valid low. HBLANK values below 8 act as 8. Each long
packet has the data type TX_DT, virtual channel TX_VC and WC = TX_WC, and its
payload is the first TX_WC bytes of one stimulus line. The stimulus line
must hold TX_WC bytes; bytes beyond its words are whatever the buffer holds.
A line waits until its stimulus buffer is complete, which lengthens the gap
before it and counts as a transmit stall. TX_LINES is compared with the lines
sent at the end of each blanking, so a change during a frame acts from the
next burst, and a count at or below the lines sent ends the frame with its
frame end burst. The blanking after a burst takes HBLANK as it stands when the
burst's trail is issued, 9 cycles before the burst ends on either PHY. A frame
is being sent until its TX_FRAME_DONE event, 10 cycles before the blanking
after its frame end burst ends (as that burst ends where HBLANK is below 10),
and a TX_START taken after it starts the next frame once that blanking has
ended. Clearing TX_EN stops a frame at the end of the blanking after the burst
under way, with no frame end burst and no TX_FRAME_DONE. Lines not yet sent
stay in their buffers, and the frame number advances.

The per-line overhead O is the number of cycles between the last payload word
of one line and the first payload word of the next, at the minimum blanking.
For a line of 5,760 bytes these figures are listed below.

=======  ===================================  =================================
PHY      Overhead cycles                      O at HBLANK = 8
=======  ===================================  =================================
D-PHY    footer word, trail word, HBLANK,     11
         header word
C-PHY    footer word, trail word, HBLANK,     13
         preamble, sync, header word
=======  ===================================  =================================

A 1,920-pixel RGB888 line (5,760 bytes) is then 720 payload cycles on D-PHY
and 960 on C-PHY, and a frame of back-to-back lines repeats every 731 or 973
cycles.

4 Receive path
==============

4.1 Deskew
----------

Each used lane writes its aligned words, starting with its first word, into
its own FIFO of DESKEW_DEPTH x 16 bits. The first word of each burst is
tagged, and each lane's bursts are counted, so that the n-th burst of every
lane is merged with the n-th burst of the others. A merged word leaves when
every used lane (four on D-PHY, three on C-PHY) has a word of the current
burst. A word that arrives at an empty FIFO goes straight into the merge, so
the last lane to arrive bypasses its FIFO, and a full FIFO may be written in
the cycle in which it is read. A lane may therefore arrive up to DESKEW_DEPTH
cycles after the first and the burst still passes.

A burst begins with the first word of the first lane. Every used lane must
deliver its first word of the burst within DESKEW_DEPTH cycles after that
word. A lane that has not is missing, and a lane that would write into a full
FIFO is an overrun. In either case the burst is dropped and counted in
RX_OVERRUNS. The first lane is any lane that delivered its first word in the
burst's first cycle. A dropped burst whose first lane had delivered two or
more words before the drop was a long packet on either PHY, because a short
packet is one word on every lane (sections 3.4 and 3.5). It uses one expected
line, released unchecked, or counted as a missing line when no expected
buffer is complete. A dropped burst of one word uses no line. When a burst is
dropped, every lane discards its words up to the first word of a burst that
begins after the drop, and all lanes count their bursts from there together.
A lane whose first word of a dropped burst comes after the drop is discarded
with it, or taken as a burst of its own, which is dropped and counted again.
A lane burst that no other used lane joins within DESKEW_DEPTH cycles is
dropped and counted in RX_OVERRUNS, and a burst that follows it within
4 x DESKEW_DEPTH idle cycles may be dropped with it.

Each burst takes RX_EN as it stands at the clk edge at which the deskew takes
the first word of its first lane (release 2.3, section 17.1). A burst that
began with RX_EN 0 is merged, dropped or passed over by the rules above, and
gives the checker nothing: no word, no count, no event and no expected line.
A drop counts in RX_OVERRUNS when the dropped burst, or a later burst that
it discards, began with RX_EN 1.

The burst ends when a lane whose burst has ended has no more words of it. The
FIFOs and the burst counts are cleared after 4 x DESKEW_DEPTH cycles in which
no lane is active. After rst_n, and after PHY_SEL changes, no lane takes a
burst until every used lane has had cap_valid low in the same cycle.

4.2 Packet check
----------------

The checker takes merged word 0 as the header. On D-PHY it corrects the
header by its ECC. On C-PHY it checks the header CRC. The checker decides on
a header 7 cycles (D-PHY) or 11 cycles (C-PHY) after cap_valid of the burst's
last lane rises. A short packet frame start clears the line index, and a
frame end counts in RX_FRAMES and raises the receive frame event.

Every long packet uses up one expected line, whether it is checked or not.
Because every lane delivers exactly its packet's words (sections 3.4 and
3.5), a short packet's burst is one merged word on either PHY, and a long
packet's burst is 1 + ceil((WC + 2) / 8) merged words on D-PHY and
1 + ceil((WC + 2) / 6) on C-PHY, two at the least (WC = 0). A packet whose
header is uncorrectable (D-PHY) or fails its header CRC (C-PHY) is therefore
taken as long when its burst has two or more merged words, whatever its WC or
lane offsets, and its line is released unchecked. With one merged word it is
taken as short and uses no line. When a long packet
arrives and no expected buffer is complete, RX_MISSING_LINES counts it and
one line is owed. Owed lines are counted up to 65,535 and served first: each
buffer that completes while a line is owed is released unchecked, so the
following packets still meet their own lines. A frame start does not clear
the count. Nor does CLEAR.

The payload, after the 48-to-64 gearbox on C-PHY, forms 64-bit words in
stream order. Payload word k is compared with expected word k over the bytes
below min(WC, RX_WC), and only words 0 to 1,023 are compared. The expected
line must hold at least that many bytes, since words beyond the filled ones
hold whatever an earlier line left. Each word with at least one differing byte counts in
RX_MISMATCH. The first such word since the last CLEAR is held in the FAIL
registers with its line index, word index, received word and expected word,
with received bytes outside the compared range shown as 0. A packet whose WC
differs from RX_WC, or whose burst ends before its footer, counts in
RX_LENGTH_ERRORS. The CRC-16 of the WC received bytes is compared with the
footer, and a difference counts in RX_CRC_ERRORS. A burst that ends before
its footer has no CRC check. A checked line counts in
RX_LINES.

4.3 Read latency
----------------

The read path from the line-buffer address register to the registered
compare flag takes four clk cycles. The stages are listed below.

====  ================================  =========================================
Edge  Register                          Logic before it
====  ================================  =========================================
0     bank address register             address counter, owner select
1     SRAM address latch                wire to A_ADDR, A_MEN and A_REN
2     bank output register              SRAM access only, at the DOUT pins
3     read data register (checker)      bank mux, ping-pong mux, long wire
4     compare flag register             XOR, byte mask, 64-bit OR-reduce
====  ================================  =========================================

The received payload is delayed to meet its expected word at edge 3, so the
latency is not visible at the ports. An assertion in the RTL checks the four
cycles in every simulation.

4.4 Virtual-channel filter (release 1.1)
----------------------------------------

From release 1.1 the checker can ignore the packets of other virtual
channels, which a camera sends for embedded data or a second stream between
the lines under test. CTRL[3] RX_VC_FILTER turns the filter on and CTRL[7:6]
RX_VC names the channel under test. Both are RW with reset 0, lie in the hclk
domain and reach the core at APPLY with the rest of the configuration. With
RX_VC_FILTER at 0 the block behaves as release 1.0 at every port and
register, except that CTRL[3] and CTRL[7:6] read back as written.

A header is trusted when the D-PHY ECC finds no error or corrects one, or
the C-PHY header CRC passes. With RX_VC_FILTER at 1 each burst is handled as
listed below. The VC of a trusted header is its corrected DI[7:6]. The
received VC is DI[7:6] as it arrived in the first aligned word of lane 0
(bits [15:14], beside the sync byte) or in the first demapped word of trio 0
(bits [7:6]), also where that word held a code error. A burst is dropped
only before its first merged word leaves the deskew (section 4.1), so the
rows for a header and the rows for a drop never meet in one burst.

====================================  ====================================  ==========================================
Burst                                 VC                                    Outcome
====================================  ====================================  ==========================================
Trusted header                        equal to RX_VC                        as in release 1.0
Trusted header                        other than RX_VC                      ignored whole (see below)
Untrusted header                      received VC equal to RX_VC            as in release 1.0
Untrusted header                      received VC other than RX_VC          RX_HEADER_ERRORS counts and RX_ERROR is
                                                                            raised, and no line is used
Dropped burst, lane 0 or trio 0 gave  received VC equal to RX_VC            as in release 1.0
its first word before the drop
Dropped burst, lane 0 or trio 0 gave  received VC other than RX_VC          RX_OVERRUNS counts and RX_ERROR is raised,
its first word before the drop                                              and no line is used
Dropped burst, no word from lane 0    none                                  as in release 1.0
or trio 0
====================================  ====================================  ==========================================

An ignored packet uses no expected line and changes no line index or FAIL
register, and no counter but RX_OVERRUNS and RX_CODE_ERRORS. It raises no
frame event, and no RX_ERROR but that of a code error. A frame start on
another VC does not clear the line index, and a frame end on another VC is
not counted in RX_FRAMES. RX_ECC_CORRECTED does not count a corrected header
of another VC. The checker skips the burst to its end.

Two counts are taken before the header is known, and stay as in release 1.0
whatever the VC. RX_OVERRUNS counts every drop that section 4.1 counts.
RX_CODE_ERRORS counts the C-PHY code errors, with their RX_ERROR event, as
the words reach the deskew, up to DESKEW_DEPTH cycles ahead of the header. A
word's code error counts when the burst that the deskew writes the word under
began with RX_EN 1, whether that burst merges or drops, and a trio that
discards its words after a drop keeps the decision of the burst it was in.

The corrected DI[7:6] is registered with the header's DT. RX_VC_FILTER,
RX_VC and RX_WC are all taken at one clk edge, the checker's decision, which
is the edge at which release 1.0 takes RX_WC, one cycle after the header
word is registered. For these three fields the decision edge is the start
of the packet, while PHY_SEL and the deskew take the configuration at the
start of the burst. A packet is therefore taken or ignored whole, and is
checked against one configuration, also when an APPLY lands beside its
header. An APPLY that reaches the core at the decision edge or later acts
from the next packet. For an untrusted header the filter is taken at the
same edge. For a dropped burst it is taken at the edge of the drop, with
the received VC of lane 0's first word if that word came in an earlier
cycle than the drop. A first word in the drop's own cycle counts as none,
which keeps the merge decision out of the filter's timing path.

The new fields reset with the rest of the configuration. hresetn clears
CTRL[3] and CTRL[7:6], and the core keeps filtering with its applied values.
rst_n clears the core's copy, so the filter is off until the next APPLY,
whatever CTRL holds. The held copy in cdc_bridge is loaded with the other
held fields, so an APPLY carries all of them or none.

Two limits follow from the received VC. The VC of an untrusted header is
only what arrived, so an error inside DI[7:6] can send a packet to the wrong
row, and the expected lines then slip by one, as they can in release 1.0
for any untrusted header. The deskew keeps the received VC for the current
burst and the next one only. A burst whose first word on lane 0 comes while
two earlier bursts are still being collected keeps none, and a drop of it is
handled as in release 1.0.

The filter adds 17 registers. Three CTRL bits lie in the register file,
three held bits and three core bits in cdc_bridge, where they cross with the
existing APPLY handshake, two registers hold the header's VC in the checker,
and six in the deskew hold the received VC and its presence for the current
and the next burst. The presence bits of the next burst clear with a drop,
the idle clear and rst_n. The transmit side and the deskew timing are
unchanged. In scan shift the new registers lengthen the chains that they
join (section 8.1).

5 Line buffers
==============

Each of the four buffers holds 1,024 words of 64 bits in two banks of one
RM_IHPSG13_1P_512x64_c2_bm_bist each. Word address bit 9 selects the bank,
and only that bank is enabled. The BIST inputs are tied off, A_DLY is tied to
1 and A_BM to all ones. The instances are u_exp0_bank0, u_exp0_bank1,
u_exp1_bank0 and u_exp1_bank1 in u_exp_buffer, and the same four stim names
in u_stim_buffer.

A fill stream writes word n of a line to address n of the buffer that its
consumer does not hold, one word each cycle in which valid and ready are both
high. fill_*_last marks the final word of a line. The buffers are filled and
consumed alternately, buffer 0 first after reset. A buffer is complete only
when its last word has left the final write stage in the bank channel, 2
cycles after the clk edge that takes that word. The
consumer takes the next buffer when it is complete, and releases it at the end
of its line. fill_*_ready is high while the buffer being filled is free, and
low while both buffers are full or the core is in reset. A bank is therefore
never read and written in the same cycle. Words after the 1,024th of a line
are dropped and set the sticky FILL_*_OVERFLOW flag.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

clk and hclk are asynchronous. The SRAMs are clocked by clk without a gate.
Every unit has at least one clock gate (sg13g2_slgcp_1 behind clock_gate),
enabled by the unit's enable and its activity, with SCE driven by scan_en.

6.2 Crossings
-------------

All crossings sit in cdc_bridge. They are listed below.

============  ===========  ===============================================
Crossing      Direction    Scheme
============  ===========  ===============================================
command       hclk to clk  toggle request, held command and configuration
                           bus, toggle acknowledge back
status        clk to hclk  held snapshot bus, qualified by the acknowledge
events        clk to hclk  one toggle per event (tx frame, rx frame, rx error)
resets        both         each domain's reset level, two-flop synchronized
============  ===========  ===============================================

Each toggle is detected after two synchronizer flops and two further
register stages, while each far reset level passes two synchronizer flops
only. Every crossing path, the reset levels included, is bounded to one clk
period, so a far reset blocks the receiving half at least one cycle before
any toggle that it changed can be seen. An event toggle holds each level for
at least six clk cycles, and events in that time merge into its next change,
so an error in every cycle still reaches IRQ_STATUS. Only the acknowledge of a
command with SNAPSHOT set loads the status registers. The held buses have no
reset and keep their contents while their own domain is in reset, so a
capture that is already under way loads whole, valid data.

Either reset returns the command handshake to its reset state. While the
fabric half sees the core in reset, it blocks acknowledge and event detection
and returns its request toggle to 0. While the core half sees the fabric in
reset, it blocks request detection and returns its acknowledge toggle to 0.
The event toggles are cleared by rst_n only. The fabric half's event
synchronizers and detection stages, and its copy of the core reset level,
have no reset and keep sampling while hresetn is low. They are therefore up
to date in the first hclk cycle after hresetn, so neither an event nor a
command is lost to a reset that has ended. What the ports show after each
reset is given in the interface description (section 3.4).

Each bus is bounded by set_max_delay of one clk period (8.333 ns, or
7.143 ns in release 1.4) -ignore_clock_latency with a hold false path.

6.3 Resets
----------

rst_n is asynchronous and passes reset_sync in the clk domain (asynchronous
assertion, release after two clk edges). In test_mode the synchronized reset
follows rst_n directly. hresetn is asserted asynchronously and released
synchronously to hclk by the fabric, so it is timed as an AHB input and
clears the hclk domain directly. What each reset does alone is listed below.

===========  ==================================  ==================================
Reset        Clears                              While asserted
===========  ==================================  ==================================
rst_n        core domain and the core half of    fill_*_ready and tx_valid low,
             cdc_bridge. Buffer contents are     capture bus ignored, the active
             kept and marked empty. The active   configuration back to its reset
             configuration returns to its        values. hclk registers work, and
             reset values.                       a command gets ERROR.
hresetn      hclk domain and the hclk half of    hreadyout high and hresp OKAY,
             cdc_bridge, but for the event and   the core keeps its applied
             core reset synchronizers (section   configuration and keeps running
             6.2)
===========  ==================================  ==================================

Each reset must be held low for at least 8 hclk periods (133.3 ns), with both
clocks running. The needs that set this length are listed below. The longest
is four hclk periods, so the minimum holds twice that. Each synchronizer is
counted with one more edge for a metastable first sample.

=====================================================  ================
Need                                                   Length
=====================================================  ================
the fabric half sees rst_n through its two-flop        4 hclk periods
synchronizer and returns its request toggle to 0
the core half sees hresetn through its registered      4 clk periods
level and two-flop synchronizer and returns its
acknowledge toggle to 0
from any start state, the fabric half's event          4 hclk periods
synchronizers and detection stages (four flops) and
its copy of the core reset level take known values
=====================================================  ================

The first transfer that each port takes after a reset ends, counted in clock
edges from the reset pin's rising edge, is given in the interface
description (section 3.4). After rst_n no burst is taken until every used
lane has had cap_valid low in the same cycle (section 4.1).

7 Floorplan
===========

7.1 Outline
-----------

The die is 1,888.32 x 1,266.30 um (2.391 mm2) and the core 1,868.16 x
1,243.62 um (3,892 sites by 329 rows, 1.50:1), 10.08 um inside the die at the
sides and 11.34 um at the south and north edges. The long edge is south. The
outline is fixed with the RTL.

The eight macros (784.48 x 191.34 um each) stand in two columns of four
against the west and east core edges, in the north part of the core. The west
column holds the stimulus buffers and the east column the expected buffers.
The two banks of one buffer face each other across a channel of 73.26 um, the
upper bank in R0 with its pins down and the lower bank in MX with its pins
up. Buffer 0 is the lower pair of each column. Each SRAM has a keep-out of
4 um on its pin side, 10 um on its back, 20 um towards the centre and none
along the core edge.

7.2 Sizes
---------

Utilization is the standard-cell area of the placed design before the clock
tree, over the core area that the macros and their keep-outs leave free. It
is 53 % at the start, with each region at or below 60 %.

The placements on the earlier 2,000 x 1,300 um core gave about 533,000 um2
of cells before the clock tree, at DESKEW_DEPTH 16, the top of its range
(25,610 instances after routing, against the estimate of about 31,000, since
the cells came out smaller than planned and no logic is added to reach a
size). At 53 % they need 1,005,700 um2 of free core. The eight macros with their
keep-outs take 1,321,600 um2, so the core needs 2,327,300 um2, which is
1,868 x 1,246 um at 1.5:1. Rounded to whole sites and rows this gives the
core of section 7.1, whose free area of 1,001,700 um2 puts the placement of
the frozen RTL at 53.2 %. The die, with its ring, stays under 2.40 mm2.

The regions that the macros leave are listed below, with their utilization at
placement in run F1.

=============  ==================  ==========  ===========  ===========
Region         Size (um)           Free (um2)  Cells (um2)  Utilization
=============  ==================  ==========  ===========  ===========
south band     1,868.16 x 288.62   539,200     292,300      54.2 %
centre         258.88 x 955.00     247,200     147,900      59.8 %
each channel   784.48 x 73.26      51,200      21,700 to    42.3 to
                                               23,700       46.4 %
=============  ==================  ==========  ===========  ===========

7.3 Placement of the logic
--------------------------

Each channel holds the logic of its own buffer. The two rows next to each
SRAM's pins take its 64 bank output registers, one under or over each A_DOUT
pin. The middle rows take the last write stage, each register at the mean of
the pins it drives, and the bank mux, each bit between the two output
registers that it selects. One 64-bit read bus and one 64-bit write bus per
buffer therefore run along the channel, with about 15 address and control
wires. A density cap of 50 % over each channel during global placement keeps
other logic out, since the wiring to the SRAM pins needs most of the
channel's vertical tracks. The cap is lifted before legalization.

The two read buses of a column meet at the mouth of its lower channel, in the
centre region. The ping-pong merge, the read data registers of edge 3 and the
fill registers that feed both write stages of the column are placed there as
one block, at most two fifths of the centre's width wide, on the channel's
rows and on the centre rows above and below it. The two blocks leave the
middle fifth of the centre to global placement, and the buses that run north
and south cross it on Metal2 and Metal4 over the placed cells.

The rest is placed by global placement at a target density of 0.58, which
holds the centre region at 60 %. Compared with the earlier outline, about
44,000 um2 left the centre, mostly for the south band: repair buffers and tie
cells (23,000 um2), part of the packet builder (6,000), part of the packet
checker with its CRC unit (7,000), the frame sequencer's counters (4,000) and
part of cdc_bridge (4,000). None of it is on the read path. The south band holds the lane layer under its pin slices, the
deskew, the fill input stages under the fill pins and that logic. The packet
checker stays beside the east column's mouth, the frame sequencer beside the
west column, and the register block under the north pins.

7.4 Read path across the floorplan
----------------------------------

The SRAM's clock to A_DOUT delay at the slow corner is 6.42 to 6.67 ns, so
edge 2 registers its data at the pins and nothing else. Edge 3 carries the
bank mux in the channel, the wire to the channel's mouth (at most 784 um
along the channel and 20 um across the keep-out), the wire from the upper
channel's mouth down to the lower one (about 480 um), the ping-pong merge
and the read data register in the mouth block (up to 100 um wide). The
farthest bank bit is therefore about 1,400 um of wire from its read data
register, about 1.5 ns with repeaters at the slow corner against the
8.333 ns period. Edge 4 is local to the checker, which stands
beside the east column's lower mouth. The stimulus read has the same first
three edges at the west column, and the packet builder takes its data at the
west lower mouth.

7.5 Clock entry and trees
-------------------------

The pin order of the interface puts clk at the middle of the south edge
(x = 947.5 um), between the lane slices and the fill streams, and hclk at the north edge over the west end of
the centre region (x = 814.6 um), next to the register block. Each tree is
built from clusters of at most eight sinks, since the kit's fanout limit of 8
binds clock nets too. The tree builder spaces the buffers itself. The eight SRAM clock pins are
taken off clk before its tree is built and joined one or two levels above
the leaf buffers of their own bank output registers, on the net with fewer
than eight loads that clocks the SRAM earliest against those registers
(150 to 270 ps at placement), so that each SRAM is clocked no later than the
registers that take its data. An early SRAM clock only helps, since edge 2
gains the time and the SRAM inputs keep over 5 ns of setup slack. The
join takes a net with room for the pin, and the bank output registers load every cycle
without a clock gate, so the SRAM clock is never gated. Whether every SRAM
clock pin arrives no later than each of its 64 output registers is measured
at the slow and fast corners on the final layout, and the setup of edge 2
and the hold at the SRAM inputs are part of the sign-off timing. No clock
slew limit is set beyond the Liberty limits, which sign-off checks at every
pin, and the largest clock slew is reported by corner.

7.6 Layers and power
--------------------

Signals route on Metal2 to Metal5, and Metal1 serves cell pins. The grid uses
Metal1 followpins, Metal5 horizontal straps across the core and the macros,
which cross and join the SRAMs' Metal4 supply pins, and TopMetal1 vertical
straps, which carry the block's supply pins. The Metal5 straps are 1.6 um
wide, one VDD and one VSS every ten rows (37.8 um), so every 37.8 um band of
an SRAM holds a strap of each net, also over the VDD! pins that cover only
the 38.8 um periphery band at the pin edge. The SRAM inputs need up to
0.43 ns of hold at the fast corner, so each channel also takes about 140
hold buffers, which keep it under 60 % after repair. Nothing is drawn on TopMetal2.
At the typical corner the SRAMs draw 69 pJ a read and 80 pJ a write, about
36 mW at two reads and two writes a cycle. The logic adds about 30 mW, about
55 mA in all. The static drop limit is 3 % of the supply on each rail.

8 Release 1.1 ECO
=================

8.1 Method
----------

Release 1.1 adds the filter of section 4.4 as an ECO on the routed database
of release 1.0, which stays buildable exactly as released. The RTL and the
testbench of release 1.0 are not edited. Their changes stand as patches,
which the build applies to a copy. The patched copy is synthesized with the
1.0 synthesis script and settings, and that netlist is the reference for the
equivalence check of the ECO.

No tool computes a functional patch, so the netlist change is derived by
cone. Every register, clock-gate enable, SRAM input and output port of the
patched netlist is compared by function with the same point of the netlist
of the final 1.0 database, over its register outputs and inputs, with scan
enable and test mode held at their functional values. Where a point differs, its
cone is copied from the patched netlist, gate by gate, until it meets a net
that the 1.0 netlist already carries with the same function. Only the gates
without such a net are added, and 1.0 gates that are left without a load are
removed. The equivalence checks of the result, against the patched netlist
and against the patched RTL, are the proof, not the matching.

The layout step starts from the final 1.0 database and finds every object
by query. New cells are placed next to the pins they connect, in free sites,
and fill is taken out only where a new cell needs the sites. Every 1.0 cell
stays where it is. A new register is a scan flop, clocked from a leaf net of
the tree below its own clock source (the clock port, or the clock gate that
clocks it in the patched netlist) near it that has fewer than eight loads,
and stitched into the nearest scan chain of its own clock, since shift mode
has no hold check between the clk and hclk trees. The scan shift simulation
traces the chains again, with their new lengths. The nets whose pins changed
are routed again, incrementally, with the 1.0 routing settings, and the
router moves the neighbours it must. Setup, hold and slew repair, if needed,
is a scripted step of the same stage and adds buffers and antenna diodes
only. The rows are filled again at the end.

8.2 Budgets and limits
----------------------

The ECO keeps every limit of release 1.0, with no change to a constraint,
uncertainty, derate or budget. Its own bounds are listed below. The size of
the change is counted on the synthesized netlists, as the gates that the
patched netlist needs beyond the 1.0 netlist, so that the bound follows the
RTL change and not the layout.

=========================  ==================================================
Item                       Bound
=========================  ==================================================
Cells added                at most twice the synthesized count of the change,
                           fill, taps and decaps not counted
1.0 cells moved            none
1.0 cells removed          only logic left without a load, and fill
Nets rerouted              at most four times the nets of the changed pins,
                           neighbours moved by the router included
Ports, pins, pin order     unchanged
Outline                    unchanged
=========================  ==================================================

The new layout changes the front-end layers and Metal1 where cells are added
or fill is removed, and Metal1 to Metal5 along the rerouted nets, because
release 1.0 holds no spare cells. The grid on Metal5 and TopMetal1 is
unchanged, and nothing is drawn on TopMetal2.

9 Release 1.2 base
==================

9.1 Spare clusters
------------------

The release 1.2 base is the final 1.1 database with spare cells added, so
that a later change can be made in metal alone. The spares stand in clusters,
each of the cells below, of the kinds that the netlist uses most. Gates are of
drive 2 and buffers of drive 4, because a metal-only change cannot resize
them. The kit has XOR2 and OAI21 only at drive 1, so those two spares are of
drive 1. The flop is the design's own scan flop with asynchronous reset, and
the clock buffer is the cell that drives the most register clock pins in the
1.1 tree (3,570 of 6,100).

======  ===================  =====
Kind    Cell                 Count
======  ===================  =====
dff     sg13g2_sdfrbpq_1     2
clkbuf  sg13g2_buf_4         1
inv     sg13g2_inv_2         2
buf     sg13g2_buf_4         2
nand2   sg13g2_nand2_2       2
nor2    sg13g2_nor2_2        2
and2    sg13g2_and2_2        1
or2     sg13g2_or2_2         1
xor2    sg13g2_xor2_1        1
mux2    sg13g2_mux2_2        1
a21oi   sg13g2_a21oi_2       1
o21ai   sg13g2_o21ai_1       1
======  ===================  =====

The metal-only change finds the spares by name, as the table below gives
them. NN is the two-digit cluster number and I the index within the cluster,
counted from 0. ``build/csi2_pec_spare/spares.tsv`` lists every spare and tie
cell with its cluster, region, cell and place.

==================  =======================  ==================================
Object              Name                     Example
==================  =======================  ==================================
Spare cell          spare_NN_KIND_I          spare_07_nand2_1
Tie cell            spare_NN_tie_I           spare_07_tie_3
Tie net             spare_NN_tie_I_net       spare_07_tie_3_net
==================  =======================  ==================================

A tie net cannot take its cell's name, since a Verilog netlist cannot give a
cell and a net one name.

Every spare input is held low by the cluster's own sg13g2_tielo cells. Each
tie net has at most eight loads, the kit's fanout limit, so the 36 tied
inputs of a cluster take five tie cells. RESET_B is tied low too, which holds
each spare flop in reset with Q at 0 from power-up. A flop with a tied clock
pin is an unclocked register to the timer's setup check, which sign-off's
constrained check does not pass, so each spare flop's clock pin joins the
nearest clock leaf that has fewer than eight loads. D, SCD and SCE stay tied,
so the flop joins no scan chain and captures nothing. Outputs are left open.

9.2 Reach
---------

A spare serves a change of a register only within a reach, because its
distance adds delay that a metal-only change cannot buffer. The change is
modelled as a drive-1 gate (sg13g2_nand2_1) beside the register that drives
a wire of length d out to the spare, and a wire of length d from the spare
back to the register's D pin. Every input pin of the spare is timed with
every setting of its other inputs that lets the pin through, and the slowest
pin, setting and edge give the figure of the kind. A spare flop splits the
path in two, so each half has one wire of length d, and the slower half
counts. The paths are timed at the slow corner with the flow's wire RC for
signal layers (2.07 ohm and 0.173 fF per um). Each wire loads its driver with
its whole capacitance and adds its Elmore delay, and the source gate sees a
slew of 0.3 ns. The added delay is the arrival at D against that with the
spare beside the register, derated by the 5 % OCV of sign-off.
``make spare-reach-table`` prints it in steps of 5 um up to 2,000 um. The
wires of the distances quoted below are as follows.

==========  =======  =======
Distance    Wire R   Wire C
==========  =======  =======
50 um       104 ohm  8.7 fF
100 um      207      17.3
165 um      342      28.6
200 um      415      34.6
300 um      622      51.9
==========  =======  =======

The table below gives the added delay of each kind at these distances, in ns.
The clock buffer and the buffer are the same cell.

======  ================  =====  ======  ======  ======  ======
Kind    Cell              50 um  100 um  165 um  200 um  300 um
======  ================  =====  ======  ======  ======  ======
dff     sg13g2_sdfrbpq_1  0.092  0.185   0.286   0.335   0.471
clkbuf  sg13g2_buf_4      0.138  0.269   0.418   0.489   0.695
inv     sg13g2_inv_2      0.138  0.284   0.458   0.553   0.825
buf     sg13g2_buf_4      0.138  0.269   0.418   0.489   0.695
nand2   sg13g2_nand2_2    0.141  0.288   0.460   0.553   0.824
nor2    sg13g2_nor2_2     0.166  0.343   0.543   0.646   0.943
and2    sg13g2_and2_2     0.152  0.299   0.469   0.551   0.783
or2     sg13g2_or2_2      0.153  0.303   0.479   0.564   0.800
xor2    sg13g2_xor2_1     0.207  0.420   0.669   0.799   1.172
mux2    sg13g2_mux2_2     0.156  0.309   0.488   0.576   0.819
a21oi   sg13g2_a21oi_2    0.162  0.329   0.526   0.633   0.944
o21ai   sg13g2_o21ai_1    0.225  0.457   0.737   0.881   1.291
======  ================  =====  ======  ======  ======  ======

The budget of a clock is the worst setup or recovery slack of the registers
that it captures, in the release 1.1 sign-off at the slow corner, less a
margin of 0.1 ns. The slacks are read from that sign-off's timing of every
endpoint, and a register belongs to the clock that reaches its clock pin.
The two budgets are given below.

=====  ===========  ============================================  =========
Clock  Worst slack  Endpoint                                      Budget
=====  ===========  ============================================  =========
clk    +0.563 ns    u_packet_builder.u_crc16_unit.out_crc[9], D   0.463 ns
hclk   +2.944 ns    u_ahb_slave.hrdata[20], D                     2.844 ns
=====  ===========  ============================================  =========

The margin stands for the detour of a metal-only route around the held
wires. A route 20 % longer than the distance costs 0.075 to 0.096 ns at the
clk reaches below (0.088 ns for NAND2 at 165 um), so the margin covers it
with 4 to 25 ps to spare and leaves nothing for a source slower than
modelled. At the hclk reaches the same detour costs 0.59 to 0.66 ns, which
the margin does not cover, so a change that uses an hclk spare far beyond
the clusters' spacing must be timed after its route.

The reach of a kind on a clock is the longest distance, in steps of 5 um, at
which the added delay stays within the clock's budget and no pin of the path
breaks the Liberty limits of slew (max_transition, 2.507 ns) or load
(max_capacitance). The slew at the far end of a wire is the driver's slew
widened by ln 4 times the wire's Elmore delay. The reaches are given below.

======  ===========  ===========
Kind    clk reach    hclk reach
======  ===========  ===========
dff     290 um       1,540 um
clkbuf  185          1,255
inv     165          1,005
buf     185          1,255
nand2   165          1,005
nor2    135          885
and2    160          1,150
or2     155          1,140
xor2    110          725
mux2    155          1,120
a21oi   140          885
o21ai   100          660
======  ===========  ===========

The delay decides every reach but that of the flop on hclk, where the slew
limit is broken at 1,545 um. ``build/csi2_pec_spare/reach.txt`` holds one
line ``KIND CLOCK REACH_UM`` for each kind and clock, and the metal-only
count reads it.

The clusters are spaced by the NAND2 clk reach of 165 um. With 32 clusters,
about 2 % of the placed cells, the farthest register would lie about 200 um
from a cluster. Clusters are therefore shared out over the row regions until
every register lies within 145 um of a cluster's site, which leaves 20 um
for the spread of a cluster's cells. Once the cells are placed, a further
cluster goes to the register that lies farthest beyond the reach of some kind
on its own clock, one at a time, until none is beyond. The drive-1 kinds are
left out on clk there, as in the check below. The share-out gave 52
clusters, and 13 more were added after placement, 9 of them for the AOI21,
whose clk reach of 140 um is the shortest of the drive-2 kinds. The table
below gives the clusters of each region, those added included.

=============  ========  ===============================
Region         Clusters  Of these, added after placement
=============  ========  ===============================
South band     28        3
Centre         19        8
Channel exp0   5         1
Channel exp1   4         0
Channel stim0  4         0
Channel stim1  5         1
Total          65        13
=============  ========  ===============================

The base holds 1,105 spare cells, 4.4 % of the 25,400 placed cells, and 325
tie cells. That is about twice the 2 % first planned, because the reach
derived above is shorter than the 200 um that the plan assumed. ``make
spare-reach`` checks every register against the nearest unused
spare of each kind, within the reach of the register's own clock for that
kind. Every kind but XOR2 and OAI21 must lie within reach of every register
of either clock, and the check fails otherwise. XOR2 and OAI21 exist only at
drive 1, so their clk reach is shorter than the clusters' spacing. For them
the check prints the worst distance and the number of clk registers beyond
their reach, and does not fail on those, because a clk change beyond that
distance is synthesized with that kind barred too. The metal-only count
stops on a shortfall, and NAND2, NOR2 and INV build both functions. The
figures on the base are given below, for 5,474 clk and 626 hclk registers.

======  ============  ==============  =============
Kind    clk, worst    clk, beyond     hclk, worst
======  ============  ==============  =============
dff     149.2 um      0               122.8 um
clkbuf  150.5         0               135.8
inv     139.6         0               140.2
buf     139.8         0               132.4
nand2   139.1         0               122.5
nor2    134.6         0               119.1
and2    144.6         0               137.0
or2     148.3         0               138.5
xor2    145.4         444             149.6
mux2    145.7         0               141.0
a21oi   139.7         0               129.2
o21ai   141.7         949             140.5
======  ============  ==============  =============

The budgets come from ``flow/spare_slack.txt``, which ``make spare-slack``
writes from a 1.1 sign-off run, so that the base builds before any sign-off
run. ``make check-spare-slack`` holds the file to each new 1.1 sign-off run.

9.3 Placement and routing
-------------------------

No 1.1 cell moves. Every 1.1 cell is locked, the fill is taken out, the
spares are legalized into the free sites, and fill is put back wherever no
spare stands. Only the tie nets and the clock leaves that spare flops join are
routed. Every other net is held during that route as a special net, with its
shapes copied to special wires and its own wire set aside, and gets its wire
back afterwards, because the router otherwise moves neighbouring wires to make
room. A held wire can shut a spare's pin, so a spare is legalized only where a
Via1 can stand on each of its pins clear of the Metal2 wires and the Via1 and
Via2 of other nets. A spare with a shut pin is legalized again with that site
blocked.

9.4 Bounds
----------

The base keeps every limit of release 1.1. Its own bounds are listed below.

=========================  ==================================================
Item                       Bound
=========================  ==================================================
Cells added                1,105 spares and 325 tie cells, fill not counted
1.1 cells moved            none
1.1 cells removed          none, fill aside
Nets rerouted              325 tie nets and a clock leaf for each of the 130
                           spare flops at most, no neighbour
Spare reach                every register within its clock's reach (9.2)
                           of an unused spare of each kind, XOR2 and OAI21
                           on clk counted only
Ports, pins, pin order     unchanged
Outline                    unchanged
=========================  ==================================================

The base changes the front-end layers and Metal1 where spares replace fill,
and Metal1 to Metal5 along the routed nets. The grid on Metal5 and
TopMetal1 is unchanged, and nothing is drawn on TopMetal2.

10 Release 1.2 metal-only change
================================

10.1 Method
-----------

Release 1.2 adds IRQ_TEST (CMD[4]) with IRQ_STATUS[3] and IRQ_ENABLE[3] as a
change of wires and vias alone on the release 1.2 base of section 9. Its RTL
and bench changes are a second pair of patches, applied after the 1.1 pair
to a copy of the released sources. That copy, synthesized with the 1.0
script and settings, is the reference of the equivalence check.

The function is given in the interface description (sections 3.3, 4.1 to
4.3 and 5). It adds two registers, IRQ_STATUS[3] on hclk and IRQ_ENABLE[3]
on the gated configuration clock, beside their bits [2:0]. The slave marks
the last data-phase cycle of a CMD write that ends with OKAY and has bit 4
set with a sixth value of its 3-bit state register, so the status bit needs
no register of its own to find the completing edge. Nothing of IRQ_TEST
crosses to the core. The rest is gates in the slave's next state, the
status and enable bits, irq and the read data.

The netlist patch is derived as in section 8.1, with three differences. The
patched copy is synthesized a second time with every logic cell of the kit
that no spare cluster holds barred, so that each gate of the patch has a
spare of its kind. The list of barred cells is read from the kit's Liberty
(42 cells), and registers map as in the normal synthesis. The unused spares
are left out of the base netlist before it is compared. No cell of the base
is removed: logic that the patch leaves without a load stays in place with
its inputs connected, because a free input would float and a tied one would
need new wires, and its output net keeps only its driver. Where the new
function of an endpoint only adds to the old one, the old net is kept behind
one OR gate if that copies fewer gates than the whole new cone.

The layout change finds every object by query and saves a database after
each step. The steps are described below in their order.

1. The count. Each patch cell is held to the reach of its kind for the clock
   of the registers that it feeds (section 9.2), and a gate that feeds
   registers of both clocks takes the shorter reach. The reach is measured
   from the places of the cells on the layout's logic nets that the patch
   reads, and from the cells whose pins it moves. Clock, reset and
   scan-enable nets are left out, because their trees span the die. They
   are found by the roles of the pins that their buffer trees reach in the
   Liberty (clock pins, pins with recovery checks and scan-enable pins).
   Each new register may take a spare leaf buffer and a spare buffer each
   for its reset and scan enable, so one clkbuf and two buf spares per
   register are counted with the patch. The count also shares the patch's
   pins out over the logic nets that it reads, and every one of them must
   end with at most eight loads. The change stops before any connection if
   a kind falls short or a net is full.
2. The assignment. Each patch cell goes to a spare of its kind that the
   count held within its reach, chosen to keep the summed distance to the
   pins it joins short, and the spare's inputs are cut from their tie nets
   and joined to the nets of the change. A choice of equal base nets goes to
   the nearest one with fewer than eight loads.
3. The connection of the two new registers, which are spare flops. Each
   flop is first taken off the leaf that the base parked its clock on, so
   that no room test counts the flop itself. Its clock pin joins a leaf net
   (one that drives register clock pins and no buffer, since a trunk net
   clocks early and would break hold into the next link of the chain)
   with fewer than eight loads within 40 um, below the same clock source as
   the registers of the same name (hclk for IRQ_STATUS, the configuration
   clock gate's output for IRQ_ENABLE). Otherwise a spare leaf buffer is
   placed on it, fed from a net of the tree below that source with room,
   preferably the net that feeds a sibling's leaf buffer. The buffer is
   therefore never fed from the ungated clock. Reset pins join a net of the
   same reset tree with room, and both flops join chain 7 (hclk) together,
   before a flop that is or follows one of those registers, with scan
   enable from the enable tree. Buffers come only from the spares that the
   count held within reach.
4. The route of the changed nets alone, on Metal1 to Metal5. Every other net
   is held as a special net during the route, except the signal nets with
   Metal1, Via1 or Metal2 shapes over a used spare, which the router may
   move aside to reach the spare's pins. Supply nets are never freed.
   Antennas are cured by metal bridges alone, and a bridge cannot rise above
   Metal5, so a long Metal5 run into a spare input cannot be cured. Each
   routed net and then the whole layout are checked for antennas before the
   database is saved, and the change stops on any violation.
5. The timing of every endpoint on a changed path, with the route's own
   extraction, at the slow and fast corners. It fails on any negative setup
   or hold slack and on any slew, load or fanout violation, and the routed
   database is then removed. The flow's constraints leave scan enable and
   test mode free, so the functional paths and the scan paths into chain 7
   (SCD and SCE of the new flops and of the flop after them) are timed at
   the functional period. Shift adds no other check, since its clocks run
   at 40 ns with the same hold uncertainty, and sign-off times both modes.

Every pin that the change joins is refused on a net that already has eight
loads, so no joined net can end over the kit's fanout limit.

10.2 Patch and spares
---------------------

Against the 1.2 base netlist the patch changes six endpoints
(u_ahb_slave.state[0] and state[2], u_ahb_slave.hrdata[3] through one moved
pin, u_reg_file.irq and the two new registers). It adds the cells below, and
one 1.1 gate (eco_g9) is left without a load. Every cell of the patch feeds
only hclk registers, so each kind is held to its hclk reach of section 9.2.
The count of run M3 is given below against the 115 cells on the logic nets
that the patch reads.

======  ================  ==========  =====  ==========  ============
Kind    Cell              Reach hclk  Patch  Connection  Within reach
======  ================  ==========  =====  ==========  ============
dff     sg13g2_sdfrbpq_1  1,540 um    2      0           125
clkbuf  sg13g2_buf_4      1,255       0      2           54
buf     sg13g2_buf_4      1,255       0      4           109
inv     sg13g2_inv_2      1,005       14     0           90
nand2   sg13g2_nand2_2    1,005       3      0           89
nor2    sg13g2_nor2_2     885         1      0           79
and2    sg13g2_and2_2     1,150       1      0           49
or2     sg13g2_or2_2      1,140       10     0           50
a21oi   sg13g2_a21oi_2    885         1      0           40
o21ai   sg13g2_o21ai_1    660         10     0           29
======  ================  ==========  =====  ==========  ============

The change uses 43 spares in ten clusters (25, 26, 30, 31, 33, 35, 53, 59,
63 and 64): the 42 patch cells and one leaf buffer. No reset or scan-enable
buffer was needed. The farthest spare, the OR2 of cluster 33, stands 168 um
from the nets it joins. IRQ_ENABLE[3] joins a leaf of the configuration
clock gate 6 um away. No hclk leaf within 40 um of IRQ_STATUS[3] had room, so
its flop is clocked through the leaf buffer of cluster 59, fed from
clknet_2_0__f_hclk. The fullest joined net ends with seven loads. The
changed paths meet setup by 2.762 ns and hold by 0.143 ns in the stage's own
timing.

On the earlier base of 55 clusters (runs M1 and M2), the same patch was one
OR2 and one OAI21 short when each kind was held to 165 um on hclk, and the
count stopped there. A change of a clk register in this area is held to the
clk reaches, 100 um for OAI21, and would need a patch without OAI21 or more
spares near the register file.

10.3 Bounds
-----------

The change keeps every limit of release 1.0. Its own bounds are below, and
``signoff/csi2_pec_metal.toml`` holds them.

=========================  ==================================================
Item                       Bound
=========================  ==================================================
Cells added                none
Cells removed, moved,      none
resized
Base layers                unchanged, fill included
Nets rerouted              at most four times the 110 nets whose pins change
                           (440), neighbours moved by the router included
Ports, pins, pin order     unchanged
Outline                    unchanged
=========================  ==================================================

Only Metal1 to Metal5 and Via1 to Via4 may differ from the 1.2 base.
``make mask-list`` compares the two GDS files by an XOR of each layer and
fails if any other layer differs. The grid lies partly on those layers, so
``make check-supply`` also compares the VDD and VSS special wiring of the
final DEF with the 1.2 base's, segment by segment, and fails on any
difference.

11 Release 1.3 power recovery
=============================

11.1 Budget
-----------

Release 1.3 keeps the function, the abstract and the limits of release 1.2
and draws less power on the same workload. It is a full-mask implementation
that would replace 1.2 at the next base-layer spin, built from synthesis to
GDS by the same flow with its own settings (``flow/lp.mk``) in its own build
folder (``build/csi2_pec_lp``). Its outline, macro places and orientations,
pins, pin order, grid and constraints are those of 1.2, so its pin order
comes out byte-equal to 1.2's, and its abstract too but for the antenna
figures of its pins, which follow the new wiring behind each pin. Release 1.2 draws 65.5 mW at the
typical corner, and the goal is 62.0 mW or less, with sign-off's workload
of the same length (485,766.758 ns).

The budget was set from release 1.2's instance table, split by category
(``make power-split``). The SRAMs' 26.7 mW follow from the accesses that the
function needs. The levers below act on the rest, and their sum is the
margin to the goal.

=================================  ========  =======================================
Lever                              Planned   Source in 1.2
                                   mW
=================================  ========  =======================================
Bank output register gates         2.2       512 dout_q on the ungated clk at 5.0 uW
                                             each, 384 of them idle in the workload,
                                             and their 81 leaf buffers
Clock tree by gating domain        0.8       1,499 clock buffers, 282 of them on the
                                             ungated root
Spare flops behind closed gates    0.6       130 spare flops on live leaves
=================================  ========  =======================================

The hold cells and repair buffers are no lever. Most hold cells drive SRAM
inputs and scan data inputs, so they follow the macros' hold times and shift
mode rather than the tree. The repair margins of 1.2 stay: hold 0.1 ns and
load 10 %.

11.2 Bank output register gates
-------------------------------

Each bank's 64 output registers are behind a clock gate of their own in
``lb_sram``, in the third RTL patch (``eco/rtl_1.3.patch``), applied after
the 1.1 and 1.2 pairs. A read's address and enable are registered at edge 0,
the macro samples them at edge 1, and dout_q loads at edge 2. The gate is
enabled by a new flop, macro_read_q, that takes the bank's enable and read
strobe at edge 1, so the gate passes edge 2 and no other. A gated dout_q
holds its word between reads, where 1.2's took the macro's output at every
edge, which the macro held. The read path keeps its four cycles. In scan
shift the gates are open (test enable scan_en). macro_read_q has no reset, so
that a read whose word arrives after rst_n falls still loads dout_q. The bank
enable is held low in reset, so the flop clears at the first edge.

No other gate is added. The line buffers of 1.3 are proved equal to those of
1.2 at their ports (``make buffer-proof``): every output in every cycle, and
rd_data whenever its read-valid is high, where read-valid is each release's
own registered bank read carried to the rd_data cycle and is itself proved
equal. The SRAM macros are cut out, and their outputs are shared between the
two releases and free. The proof is unbounded (abc pdr in SBY), and it fails
on a copy whose gates open one edge early (``make buffer-proof-case``). The
bench of 1.3 is 1.2's, byte for byte (``make check-lp-bench``), so power is
taken on the same activity.

11.3 Clock tree
---------------

The tree is built by gating domain, with scripts that only 1.3's settings
select.

1. Before the tree, each of the 122 clock gates moves to the centroid of its
   sinks, which it stood 174 um from on average. Each gated subtree then
   starts at its own sinks, and the ungated tree reaches each gate with one
   pin. Detailed placement after the tree makes the gates legal.
2. Leaves take at most seven sinks. The builder's slew aim is raised by half
   (``-load_ratio 0.9``), so that large groups get fuller leaves from fewer
   and smaller buffers. The largest register clock slew stays near 130 ps at
   the slow corner, against sign-off's 150 ps at the typical one. No gate is
   copied, so each bank keeps exactly one.
3. Every clock net keeps one load free, so that a later metal-only change
   can join a register or a spare leaf buffer. A net above the leaves that
   the builder filled to eight gives its nearest load to a sibling under the
   same parent net. Setting the fanout limit itself to seven filled the
   leaves too, but with larger buffers, and cost more power (run records,
   runs L0 to L5).
4. The SRAM clocks cannot follow their bank gates, since an SRAM is read and
   written while its gate is closed. Each SRAM clock pin gets a buffer of
   its own (sram_clock_buffer_0 to 7) beside the pin, fed from the nearest
   net of the ungated clk tree that gives the SRAM a lead of at least 0.2 ns
   over its output registers and an edge of at most 0.12 ns at the slow
   corner, on the placement's parasitics.
5. The builder's balance stays. Setup at the slow corner with OCV, hold, port
   skew and the SRAM clock lead are all held by it, and the tree's saving is
   counted net of the hold cells that the layout needs.

From global routing on, 1.3's flow raises the signal layers' wire capacitance
by 1.2, the median that sign-off's extraction gave over the flow's figures on
nets of 300 um and more, and repairs setup with a 0.3 ns margin. Without it,
a frame sequencer path of three long nets passed the flow at +0.7 ns and
sign-off at +0.06 ns.

11.4 Spare cells
----------------

The spare clusters are those of the 1.2 base (section 9.1), placed by the
same method after the cells are legal and before the tree, in the free sites
of every row region. The reach of each kind on each clock comes from 1.3's
own worst register slack (``flow/lp_spare_slack.txt``), by the derivation of
section 9.2. The table is generated from a 1.3 sign-off run (``make
lp-spare-slack``, from run L2). The spares move the slack a little, so ``make
lp-spare-reach`` derives the reach again from the latest run's own slack and
holds every register to that, and its case removes every cluster within the
clk reach of one centre register.

Each spare flop joins a clock net before the tree is built, so the tree gives
it a leaf. Where a register of one of the 64 deskew entry gates lies within
the flop's clk reach, the flop joins that gate, which the workload keeps
closed (``flow/lp_closed_gates.txt``, from the workload activity of a 1.3
sign-off run, held to the latest by ``make check-lp-closed-gates``).
Otherwise it joins the clock of its nearest register, as in the 1.2 base.
The unused spare flops join no scan chain.

A trial count for a metal-only change (``make lp-trial-count``) takes, in
each row region and for each clock, the register nearest the region's centre
as the place of a new register. It finds an unused spare flop within the
dff reach, a leaf of that clock with at most six loads (or a spare clock
buffer and a net with room), and a reset and a scan-enable net with room (or
a spare buffer). ``make check-clock-room`` counts the loads of every clock
net and fails on a net with eight.

11.5 Bounds
-----------

Release 1.3 keeps every limit of release 1.2. Its own bounds are below, and
``signoff/csi2_pec_lp.toml`` holds them.

=========================  ==================================================
Item                       Bound
=========================  ==================================================
Power, workload, typical   at most 62.0 mW
Workload length            485,766.758 ns, release 1.2's
Ports, pins, pin order     as release 1.2, which are release 1.0's
Outline                    as release 1.2, which is release 1.0's
Clock nets                 at most seven loads each
Earlier releases           final DEFs that ``make signoff`` builds equal to
                           those of their release runs
=========================  ==================================================

Release 1.2 and its base are changes on release 1.0's routed database, so
sign-off's frozen check of 1.3 starts from 1.0's final DEF, whose pins and
outline are 1.2's, since ``make signoff`` no longer builds 1.2 (section
16.4).

12 Release 1.3.1 clock network and data transitions
===================================================

12.1 Purpose and bounds
-----------------------

Release 1.3.1 is a layout revision of release 1.3. It keeps the function,
the patched RTL, the bench, the outline, macros, pins, pin order and power
goal of 1.3, and it is the layout that would replace 1.2 at the next
base-layer spin in place of 1.3. Its clock network is rebuilt so that every
clock edge stays within 0.25 ns, and its data nets are repaired to a
transition of 1.0 ns. Release 1.3 stays released, buildable and signed off
with its open row.

The bounds of 1.3.1 are listed below beside the figures of 1.2 and 1.3, at
the slow corner unless named.

==================================  ==============  =================  ============================
Figure                              1.2 (E8)        1.3 (L6)           1.3.1 bound
==================================  ==============  =================  ============================
Slowest clock network edge          0.241 ns        0.555 ns           0.25 ns at every pin, both
                                                                       modes, every corner
View checks (``make views``)        8 of 8 pass     7 of 8, port arcs  8 of 8 pass
                                                    fail
Port skew (sign-off)                0.077 ns        0.161 ns           0.10 ns in both modes
Least SRAM clock lead, 5 % derate   47 ps, fast     7 ps, fast         40 ps at slow and fast
Slowest data transition             2.334 ns        2.493 ns           1.0 ns at every pin, every
                                                                       corner
Power, typical, 1.2's workload      65.496 mW       61.733 mW          62.0 mW at most
Clock skew, clock latency           0.236,          0.519, 1.683 ns    reported, no bound
                                    1.446 ns
==================================  ==============  =================  ============================

12.2 Causes
-----------

The causes were read from 1.3's sign-off reports before anything was
changed (record N0). The slow edge lies in the wire of the ungated root net
clknet_0_clk. Its buffer stood near the middle of the core, 724 um from the
clk pin, and drove a 3.7 mm star of minimum width (0.583 pF) to seven loads
up to 1,067 um away, one of them an SRAM clock feed. The only other net over
the bound, clknet_leaf_4_clk, hung the feeds of u_stim0_bank0 and
u_stim0_bank1 and two clock gates on stubs of 430 to 500 um. The tree had
been built and repaired on the platform's wire figures, which put 2.5 ohm/um
on Metal2 where sign-off's extraction has 0.44, and 0.09 fF/um on Metal5
where it has 0.15.

Port skew is set at every corner and in both modes by fill_pointer of the
expected buffer, a register of the expected fill stream, which sits on the
trunk branch nearest the root and arrives 0.161 ns ahead of the mean at the
slow corner. The hclk registers stay within 0.021 ns.

The view miss is no fault of the clock network. The timing model gives each
output's earliest arrival within 2.3 ps, but the port arc check took the
block's figure from another path than the earliest. It is mended in the
check.

12.3 Wire figures
-----------------

From the first stage on, the flow takes the resistance and capacitance of
each routing layer from a fit to sign-off's slow extraction of the 1.3
layout, in place of the platform's figures. ``make lpb-layer-rc`` writes them
to ``flow/lpb_layer_rc.tcl``. The fit takes the routed length on each layer
of the 11,018 nets of 50 um or more in 1.3's final DEF and solves by least
squares for the figures that give each net's extracted capacitance, and its
extracted resistance less 20 ohm a cut. One figure a layer cannot follow
each net's neighbours, so the median error of a net's fitted capacitance is
21.5 %. The two sets of figures are compared below.

======  =================  =================  =================  =================
Layer   Platform           Fitted             Platform           Fitted
        ohm/um             ohm/um             fF/um              fF/um
======  =================  =================  =================  =================
Metal2  2.535              0.445              0.169              0.176
Metal3  1.543              0.448              0.183              0.243
Metal4  0.631              0.440              0.166              0.185
Metal5  0.684              0.443              0.086              0.153
======  =================  =================  =================  =================

Each of Via1 to Via4 is set to 20 ohm, where the platform has 2 ohm. By the
layers' shares of the routed length, a signal wire takes 0.444 ohm/um and
0.191 fF/um and a clock wire 0.443 ohm/um and 0.182 fF/um. Global routing and
the repair after it use the same figures with no further scale, where 1.3
raised the signal capacitance by 1.2. ``make correlation`` sets the flow's
global-route timing beside sign-off's (the slowest clock edges and the slack
of the 100 worst endpoints).

12.4 Clock network
------------------

The tree builder runs as in 1.3, with each clock gate at its sinks' centroid,
leaves of at most seven sinks and no gate copies. Its slew aim is 1.83 times
its own (``-load_ratio 1.1``), taken from the trials of ``make
lpb-tree-probe`` as the setting of least clock power among those that built.
The steps below follow in ``flow/lpb_clock_repair.tcl``.

1. Root buffers. An sg13g2_buf_16 is placed at each of the clk and hclk pins
   and drives every load of the pin's net, so the long wire to the tree is
   driven from inside the block.
2. SRAM clock feeds. Each SRAM clock pin keeps a buffer of its own
   (sg13g2_buf_4) beside it. Its feed is the nearest net of the ungated clk
   tree with room, counting only pins on the SRAM's clock pin side, since a
   feed from the far side would cross the macro. The feed must give a lead
   of 0.25 ns over the bank's output registers on the placement's
   estimates, midway between the slow and fast arrivals. 1.3 asked 0.2 ns
   there and got 7 ps at the fast corner with the derate. Where the nearest
   pin of the feed net lies farther than 100 um, a repeater (sg13g2_buf_4)
   beside that pin drives the feed, so that the trunk net sees a short stub
   and keeps its free load. Every pin of the chosen net, the feed's own
   input included, is then held to the edge aim with the rest of the tree.
3. One free load. As in 1.3, a net that the builder filled to eight gives
   the load nearest to a sibling under the same parent, so every clock net
   has at most seven loads.
4. Trunk layers. A trunk net is a net that a buffer drives, with two loads
   or more and no register among them. Trunk nets are routed on Metal4 and
   Metal5. No wider rule is used, because the extraction gives about
   0.44 ohm/um on every layer and the edges follow the load that a net
   carries.
5. Edge repair. Every clock net is driven to an edge of 0.22 ns at the slow
   corner, 30 ps inside the bound. Each round routes the whole design
   globally and judges every net twice, with the free load on each trunk
   net and without it, and takes the slower edge, since a route can change
   with the free load alone. The free load is the input of a spare leaf
   buffer (sg13g2_buf_4) placed at the spare flop's clk reach from the net's
   driver, off the macros and their halos. Leaves keep their free load for a
   register and are judged as they stand, and so are nets of one load, such
   as the gate outputs and the SRAM feeds. A net over the aim first takes the
   next size of buffer. A driver already at the largest size is copied on
   its own input net, where a buffer drives that net and it has room, and
   the copy takes the farther half of the loads. Otherwise a repeater
   (sg13g2_buf_8) takes the farthest group of loads. Up to ten rounds are
   made, with detailed placement between them. Placement estimates and
   incremental global routes misread the long clock nets by up to a factor
   of two (record N1), so each round routes in full.
6. Port registers at the tree. The registers on port paths are traced from
   every port but the clock, scan-enable and test-mode ports, with scan_en
   and test_mode held low. They are those of capture, transmit, both fill
   streams, fill ready, the reset synchronizer and the AHB side. In three
   rounds on full global routes, a register whose clock arrives more than
   0.05 ns from its clock's mean at the slow corner moves to a leaf of the
   same gate's subtree within 120 um that has room and whose registers lie
   within 0.04 ns of the mean. No cell is added at this stage. Clock cells
   left with no load are removed, and the edges are judged again in up to
   four rounds, since a moved register loads its new leaf.
7. Timing repair. Every cell that drives a clock net is then held, the
   constraints are read again with propagated clocks, and setup and hold
   are repaired at both corners.
8. Port registers after routing. The global routes' estimates put some port
   registers' clocks up to 0.15 ns from the extraction. After detailed
   routing the layout is therefore extracted as sign-off extracts it (the
   kit's rules, sign-off's cut resistances and its capacitance factor of
   1.12 at the slow corner), and the port registers are trimmed in up to
   three rounds. The early registers of a leaf get a delay buffer
   (sg13g2_buf_4, about 0.08 ns at the slow corner), and a second one
   (sg13g2_buf_2) where they are more than 0.12 ns early. The leaf driver of
   a late register takes the next size. No register moves, since a moved one
   loads its new leaf and did not settle in run N3. Only the changed nets are
   routed again.

12.5 Data transitions
---------------------

The constraints of 1.3.1 (``constraints/csi2_pec_lpb.sdc``) are those of 1.3
with a maximum transition of 1.0 ns on the whole design, so the repair holds
every pin to it from placement on. In 1.3 at the slow corner, 717 input pins
saw more than 1.0 ns, most of them on bank read-data nets driven by drive-1
gates across a channel, and the worst, 2.493 ns at _16552_/B, lay 15 ps from
the end of the Liberty tables. The bound also removes the crowbar current of
slow inputs. Sign-off's electrical check holds the same bound through
``max_slew_ns = 1.0``. The constraints of the earlier releases do not change.

12.6 Power
----------

The goal stays at 62.0 mW on 1.2's workload, and no hold-cell saving is
counted. The repair's cost was first put at about 0.2 mW, from the added
buffers at 1.3's average of 20.6 uW for a buffer of the ungated root. On the
fitted wire figures, though, the builder sized the leaves up, and a tree
built as in 1.3 drew 0.58 mW more clock power than 1.3's in the probe's
estimate (record N1). Two levers on the data path pay for it.

1. The setup margin of the repair at global routing is 0.1 ns instead of
   1.3's 0.3 ns, which covered 1.3's single capacitance factor. With the
   fitted figures, run N1 closed setup at +0.93 ns at sign-off, and the
   rebuffering for the wider margin drew 1.1 mW in inverters.
2. After the repair at global routing, the spare slack of every path with
   slack buys smaller cells (``LPB_RECOVER_POWER = 100``), and the changed
   nets are routed again.

The transition bounds, the SRAM lead and port skew are not traded for power.
Should 62.0 mW be missed after three well-founded attempts, the best figure
and its cause stand in the pending list and the README.

12.7 Build and determinism
--------------------------

1.3.1 is built from synthesis to GDS by the project's flow with its own
settings (``flow/lpb.mk``, which includes 1.3's and overrides them) in its
own build folder (``build/csi2_pec_lpb``), stage by stage with ``make
lpb-<stage>``. Its hooks are new files that only those settings select. The
final DEFs of the earlier releases that ``make signoff`` builds must stay
byte-equal to those of their release runs, whose hashes are kept in
``runs/release_defs.sha256``. ``make check-release-defs`` compares them in
``make signoff``, and its case changes one byte.

An incremental rerun of 1.3's placement in a used folder had given another
placement than a clean build (run L6). The placement stage read the
floorplan's constraints from 2_floorplan.sdc, which the scan stitch after
global placement writes again with the scan ports in, so a rerun placed by
the stitched constraints of the run before. The stage now restores the
floorplan's own copy before it runs and stamps it among its inputs (commit
9ce5be0). The spare reach table, which placement reads, was remade by date
and now follows the content of its inputs and settings (commit 6295005). A
changed spare margin remade the table and the placement, and the default
then gave the clean build's table and placement again.

The tree setting is chosen by a committed probe. ``make lpb-tree-probe``
builds the tree and the global routes from a copy of the 1.3.1 placement for
each line of ``flow/lpb_tree_probe.txt``, and reports the clock network's
edges, port register spread, SRAM lead, slack and power on the workload's
activity, all on the global routes' estimates.

12.8 Sign-off and checks
------------------------

``signoff/csi2_pec_lpb.toml`` includes the locked limits. It signs off the
layout in ``build/csi2_pec_lpb``, and equiv and rtl compare with the same
patched RTL as 1.3. Its [frozen] table starts from 1.3's final DEF and keeps
ports, pins, pin order and outline, and its [timing] table sets
``max_slew_ns = 1.0``. Sign-off asks the SDC of every mode to carry that
bound, so 1.3.1 reads its own modes (``signoff/csi2_pec_lpb_modes.toml``),
the shared constraints with the bound, while the earlier releases read the
shared ones as before (``signoff/csi2_pec_modes.toml``). Its goals are
listed below.

==================  ===========================================
Goal                Bound
==================  ===========================================
power_mw            at most 62.0
workload_ns         485,766.758, release 1.2's
port_skew_ns        at most 0.10
==================  ===========================================

Sign-off reads clock slew only at register clock pins at the typical
corner, and its timer applies a clock-path transition limit only to ideal
clocks, so the project measures the clock bounds itself. The checks below
run in ``make signoff`` on 1.3.1's layout with sign-off's parasitics, and
each has a case that fails on 1.3's layout.

=========================  ======================================  ===================================
Check                      Bound                                   Case on 1.3's layout
=========================  ======================================  ===================================
``clock-edges``            0.25 ns at every pin of the clk and     ``clock-edges-case`` fails at
                           hclk networks (ports, buffers, gate     clkbuf_2_0__f_clk/A (0.555 ns) and
                           pins, SRAM and register clock pins),    on a clock net left without
                           both modes, three corners               parasitics
``sram-clock``             each SRAM clock leads its output        ``sram-lead-case`` fails on
                           registers by 40 ps                      u_stim0_bank1 (7 ps, fast)
                           (``SRAM_MIN_LEAD = 0.040``), late SRAM
                           clock against early registers, 5 %
                           derate, slow and fast
``lp-trial-count``         the trial metal-only count, and with    ``lp-trial-edge-case`` fails on
                           ``TRIAL_EDGE=1`` the free load joined   clknet_0_clk at clkbuf_2_0__f_clk/A
                           to every trunk net of the extracted     and on a net within the limit
                           layout, 0.25 ns at every pin and at     before the load is joined
                           the new pin
=========================  ======================================  ===================================

The clock room, spare reach and closed-gate checks of 1.3, the power split
by category beside 1.3 (``make lpb-power-split``), the correlation report and
the DEF hashes run on 1.3.1 as well. ``make views RELEASE=1.3.1`` writes
1.3.1's views, and ``RELEASE=1.3`` those of 1.3.

13 Release 1.4 140 MHz grade
============================

13.1 Grade
----------

Release 1.4 is a faster speed grade of the same block, with clk at 140 MHz
(7.143 ns). It drops into the tester in place of 1.3.1. The function, the
patched RTL and the bench of 1.3 and 1.3.1 stay, and so do the outline, the
macro places, the pins, the pin order and the port budgets in ns, because
the lane front end, the pattern controller and the fabric keep their own
timing. Releases 1.0 to 1.3.1 stay buildable and as signed off.

The lane front end delivers 16 bits a lane, or seven symbols a trio, in each
core cycle, so the lane rates follow clk, and so does the skew tolerated
between lanes, which is DESKEW_DEPTH clk periods. The figures of the 120 MHz
grade (releases 1.0 to 1.3.1) and the 140 MHz grade (release 1.4) are listed
below, with DESKEW_DEPTH at 16.

=====================  ============  ============
Figure                 120 MHz       140 MHz
=====================  ============  ============
clk period             8.333 ns      7.143 ns
D-PHY lane rate        1.92 Gb/s     2.24 Gb/s
C-PHY trio rate        840 Msym/s    980 Msym/s
Lane skew tolerated    133 ns        114 ns
hclk                   60 MHz        60 MHz
Scan shift             25 MHz        25 MHz
=====================  ============  ============

Everything else that verification counts is counted in cycles and does not
change: the deskew depth, the line cycle bounds and the four-cycle read. The
reset lengths are counted in hclk periods. The bench takes the clk period from
``+period_ns`` and rounds each half period to its 1 ps precision, so
``+period_ns=7.143`` runs it at 7.144 ns, slower than the grade. Every bench
run of 1.4, on the RTL, the netlists and the workload, and the project's own
harnesses (``SIM_PERIOD_NS``) run at ``+period_ns=7.1429``, which the bench
applies as 7.142 ns. At 7.144 ns the first trial of the reset_release run lets
rst_n rise on a clk edge and fails (run G1). The scan shift simulation keeps
its 40 ns.

13.2 Why 140 MHz
----------------

The grade is set by the line-buffer macro. Its read is one cycle from the
address latch to the bank output register at the DOUT pins (edge 2 of
section 4.3). The datasheet gives a one-cycle data access and no cycle time,
so no grade is planned in which the access takes more of the cycle than the
Liberty timing allows with a designed SRAM clock lead.

At the slow corner the macro's clock to DOUT is 6.42 to 6.67 ns in the
Liberty views, and 6.77 ns with the 5 % derate on the 1.3.1 layout. The bank
output register adds 0.32 ns of setup (a scan flop) and the clock 250 ps of
uncertainty, so the path needs 7.34 ns less the lead of the SRAM clock over
that register, and the lead must be at least 0.35 ns at the slow corner. 150 MHz would need a lead of about 0.7 ns and would put the
access at 97 % of the cycle. A faster grade needs two-cycle macro access,
with the banks interleaved by word, which changes the read path and is not
part of this release.

13.3 Sign-off
-------------

``signoff/csi2_pec_140.limits.toml`` holds the limits of the 120 MHz block
with the clk period and the one-period crossing bound at 7.143 ns.
``signoff/csi2_pec_140.toml`` includes it with the block file and its own
modes (``signoff/csi2_pec_140_modes.toml``, with 1.4's constraints). Its
design description is ``build/g140/src/design.json``, which ``make
g140-source`` writes with the RTL and bench of 1.3 byte for byte, clk timed
at 7.143 ns and the bench run at 7.1429 ns. Its [frozen] table starts from 1.3.1's final DEF and keeps ports,
pins, pin order and outline, and its [timing] table sets ``max_slew_ns =
1.0``. Its goals are listed below.

==================  ====================================================
Goal                Bound
==================  ====================================================
power_mw            at most 75.0 (1.3.1's 62.35 mW scales to about
                    72.7 mW at 140 MHz)
workload_ns         416,677.898 ns, the figure of 1.4's first sign-off run
                    with the bench at 7.1429 ns (run G2)
port_skew_ns        at most 0.10
==================  ====================================================

13.4 Constraints and crossings
------------------------------

``constraints/csi2_pec_140.sdc`` and ``csi2_pec_140_shift.sdc`` take the core
period from one variable, from which every one-period bound is set, carry
the 1.0 ns transition bound, and keep the port budgets and loads of 1.3.1.
Both read ``constraints/csi2_pec_140_crossings.sdc``, which names each
receiving pin of a crossing. Every crossing gets one core period without
clock latency and no hold check. The receiving pins are listed below.

=========  ======================================  ===========================================
From, to   Receiving pins                          Reason
=========  ======================================  ===========================================
hclk, clk  u_request_sync and u_hclk_running_sync  toggle and reset level, first stage of two
           stage1 D
hclk, clk  cfg_* D, action_snapshot,               held_command and held_config, held from the
           core_tx_start, core_clear D             request to the acknowledge, taken on the
                                                   synchronized request
hclk, clk  u_config_gate GATE                      apply_load = request_seen and
                                                   held_command[APPLY], qualified as above
clk, hclk  u_acknowledge_sync, u_event_sync and    toggles and core reset level, first stage
           u_core_running_sync stage1 D            of two
clk, hclk  status_hclk D                           snapshot, held from its capture to the next
                                                   command, copied on the acknowledge
=========  ======================================  ===========================================

In releases 1.0 to 1.3.1 the exceptions cover the register pins of
cdc_bridge found by a query, and the configuration gate's enable is timed
as a synchronous path between the two clocks. Their constraints stay as
signed off, and their records give that path's slack. ``make
crossing-coverage`` walks the netlist from every clk and hclk register to
the first register, gate, macro or port and asks the timer whether each
crossing it finds is bounded. It does not read the exceptions.

13.5 Implementation
-------------------

Release 1.4 is built by 1.3.1's flow with the settings of
``flow/g140.mk`` in ``build/csi2_pec_140``. The changes are listed below.

1. Synthesis at 7.143 ns, at the high effort. At the default effort
   synthesis put the CRC-16 loop of the builder 0.06 ns short of the period.
   No RTL change was needed, so there is no fourth patch.
2. Placement density 0.57, which holds the centre below 60 %.
3. Spares by each register's own reach (section 13.6).
4. SRAM clocks. Each SRAM clock buffer is fed first from the net that
   clocks the bank's output gate, then from the nets above it up to the
   root, until the estimate midway between the corners shows a lead of
   0.42 ns over the bank's earliest output register. The output registers'
   clocks are not delayed for it.
5. Port register groups. Before the tree, the port registers of each bus
   (capture, transmit, fill and the AHB-Lite fabric) get a buffer of their
   own on each clock net they share, at their centroid, and the tree is
   built below each as a subtree at one depth. After the tree each group is
   brought within 30 ps of the mean arrival of its clock's port registers,
   an early group by a delay buffer ahead of its buffer, a late one by
   feeding it from the net above. After routing, on wires extracted as
   sign-off extracts them, a port register outside the groups (the reset
   synchronizers and the ends of the scan chains) that stands late moves up
   its own subtree, and an early one gets a buffer beside it. No other port
   trim is made.
6. Everything else as 1.3.1: root buffers at the clock pins, one free load
   on every clock net, trunk layers, the edge repair to 0.22 ns, the fitted
   layer figures, the power recovery at global routing and the hold repair
   on the routed wires. A net with no sibling with room takes a copy of its
   driver.

13.6 Spare reach
----------------

Each register's reach comes from its own worst setup slack, into it and out
of it, less 0.1 ns, from the sign-off timing of the layout
(``flow/g140_spare_slack.txt``, ``make g140-spare-slack``). The bank output
registers (512) and the CRC-16 state registers (32) are left out and named
in that table, since they are datapath that a metal-only change would not
touch. Each clock's budget is capped at 1.3.1's (0.40 ns on clk and
3.40 ns on hclk, the bins below 0.44 and 3.45 ns), so that the clusters
stand as far apart as in 1.3.1 and the free load keeps its reach. Without
the cap most registers reach 800 um and more, and 34 clusters stood where
1.3.1 had 71. ``make g140-spare-reach`` derives the reach again from a
layout's own sign-off timing and lists by unit the registers that no spare
reaches.

14 Release 2.0 compact derivative
=================================

14.1 Derivative
---------------

Release 2.0 is release 1.4 in a smaller outline. The function, the patched
RTL and the bench of 1.3 and 1.4, the eight 512x64 banks, the clocks and
modes, the port names, the pin order on each edge, the port budgets in ns
and the 140 MHz grade stay, and so does every check of 1.4. The outline, the
macro places, the pin positions, the grid and the abstract are new, so 2.0
is no drop-in for 1.4. The ASIC places it anew, and the lane front end and
the pattern controller still abut the south edge in the same pin order.

Two items of this specification are left on purpose: the 53 % starting
utilization of section 7.2 and the outline frozen with the RTL (section
7.1). Releases 1.0 to 1.4 keep both, stay buildable and stay as signed off.

14.2 Outline
------------

1.4 placed 540,700 um2 of cells in 1,001,746 um2 of free core (54.0 %). The
die of 2.0 is at most 2.24 mm2, 6.3 % below 1.4's 2.391 mm2. The ring stays
10.08 um at the sides and 11.34 um south and north, and the core is whole
sites (0.48 um) and rows (3.78 um). The outline is listed below beside 1.4's.

==================  =======================  =======================
Figure              1.4                      2.0
==================  =======================  =======================
Sites x rows        3,892 x 329              3,852 x 311
Core (um)           1,868.16 x 1,243.62      1,848.96 x 1,175.58
Die (um)            1,888.32 x 1,266.30      1,869.12 x 1,198.26
Die area (um2)      2,391,169                2,239,710
Aspect              1.49:1                   1.56:1
Free core (um2)     1,001,746                889,618
Centre x band (um)  258.9 x 288.6            239.7 x 247.0
==================  =======================  =======================

Three floorplans were tried at 2.24 mm2 and judged at placement and global
route (runs C1a to C1f): 1.4's arrangement at 1.50:1 (A), the same columns
at 1.56:1 (B), and A with the keep-out towards the centre halved (C). Only B
with a channel density cap of 40 % routed globally with no overflow and met
setup and hold. At 1.50:1 the lower stimulus channel overflowed at its SRAM
pin rows in every trial.

14.3 Floorplan
--------------

The data flow of section 7 holds: stimulus banks in the west column and
expected banks in the east, the two banks of a buffer facing across their
channel, the read-bus consumers in the centre, the lane layer and the fill
input stages in the south band under their pins, and the fabric logic under
the north pins. The macro columns are 26.5 um shorter than 1.4's, so that the
south band keeps more of its height. The top bank meets the north core edge,
because the north pins and their wires stand over the centre, and the two
pairs of a column stand back to back 4 um apart, because no pin lies on a
back side and no wire could leave that strip. The keep-outs and the channel
are listed below.

========================  ========  ============================================
Item                      Width     Reason
========================  ========  ============================================
Keep-out, pin side        4 um      the two rows of bank output registers beside
                                    the A_DOUT pins, Metal2 escapes clear
Keep-out, towards band    10 um     as 1.4
Keep-out, towards centre  20 um     mouth block and the buses turning out of the
                                    channel; its edge on the 0.48 um site grid
Keep-out, core edges      none      no pin and no wire there
Back gap between pairs    4 um      no pin on a back side
Bank channel              73.26 um  64 DOUT and 64 DIN escapes a bank, two rows
                                    of output registers, write stage, bank mux
========================  ========  ============================================

Global placement runs at a target density of 0.66 with a density cap of
40 % over each channel, lifted before legalization. At 50 % the channels
took top-level buffers and shared logic whose wiring met the SRAM pin
escapes of the lower stimulus channel (runs C1a and C1b). The utilization
is measured by ``make utilization`` against 2.0's own limits
(``flow/compact_layout_limits.tcl``), which the trials set. They are listed
below.

=============  ========  =====================================================
Limit          Value     Reason
=============  ========  =====================================================
Starting       61 % +/-  1.4's cells over the 889,618 um2 of free core
utilization    1 %
Centre region  70 %      placed at 67.9 to 69.5 % in the trials with no global
                         route cell over capacity
South band     66 %      placed at 63.0 to 65.2 % in the trials, routing use
                         34 to 37 %
Bank channels  50 %      the cap of section 7.3. The overflow at the pin rows
                         followed their place on the route grid, not the fill
Lowest SRAM    250 um    257.0 um in floorplan B, over a band of 247.0 um
Channel span   60 to     73.26 um
               80 um
=============  ========  =====================================================

14.4 Grid, pins and clocks
--------------------------

The grid of section 7 is refitted to the outline with its layers and
directions: Metal1 followpins, Metal5 straps across the core and the SRAMs
every ten rows, and TopMetal1 straps 100.8 um apart that carry the supply
pins. Nothing is drawn on TopMetal2. The pin order of every edge is that of
the interface description. The 272 south pins stand 6.75 um apart over the
core's width, the 89 north pins 2.72 um apart over the centre region, and
the 18 west pins 13.94 um apart in the south band (section 13 of the
integration notes gives the positions).

The constraints of 1.4 name no coordinates and stand unchanged, crossings
included. The clock network keeps 1.4's methods and bounds (section 13.5):
the SRAM clocks fed from the tree for a lead of at least 0.35 ns at the slow
corner and 40 ps at the fast one with the 5 % derate, 0.25 ns edges at every
clock network pin, one free load on every net, a buffer at each clock pin,
port registers grouped by bus with port skew at most 0.10 ns in both modes,
and data transitions at most 1.0 ns. The layer figures of section 12.3 stand.

14.5 Hold cells and spares
--------------------------

1.4 holds 941 hold cells, 608 of them one on each timed input of every macro
(64 A_DIN, 9 A_ADDR, A_MEN, A_WEN and A_REN), because the macro asks 0.8 to
1.05 ns of hold at the slow corner. The SRAM clock's lead already adds to
that margin, so the registers that drive the macros stay on the register
tree, and the channels are budgeted with these cells. Release 2.0 came out
with 1,533 hold cells, 917 of them on SRAM inputs (run C7). The spares
follow 1.4's per-register reach (section 13.6) with the slack table of a
2.0 layout with its own spares (run C3, ``make compact-spare-slack``): 89
clusters, and every register reached.

After detailed routing each bank's SRAM clock lead is measured on wires
extracted as sign-off extracts them, and a bank below 0.40 ns at the slow
corner has its SRAM clock buffer fed from higher up its chain. Then the
port registers are trimmed as in 1.4. Port skew stands at 0.265 ns against
the goal of 0.10 ns (run C7), an open goal. Sign-off takes it against the
mean of every register on the clock, and the port registers of 2.0 stand
later than the rest of its tree.

14.6 Sign-off
-------------

``signoff/csi2_pec_compact.toml`` includes the locked 140 MHz limits, the
block file and 1.4's modes, and uses 1.4's design description. Its [frozen]
table starts from 1.4's final DEF and keeps the ports and the pin order, and
its [timing] table sets ``max_slew_ns = 1.0``. Its goals are listed below.

==================  ====================================================
Goal                Bound
==================  ====================================================
die_area_um2        at most 2,240,000
power_mw            at most 75.0, on 1.4's workload
workload_ns         416,677.898 ns, 1.4's, in min and max
port_skew_ns        at most 0.10
==================  ====================================================

``make signoff`` runs every project check of 1.4 on 2.0's layout, with its
own layout limits. The bench of 2.0 is 1.4's byte for byte.

15 Release 2.1 repair
=====================

15.1 Repair
-----------

Release 2.1 is release 2.0 with four faults of the RTL mended. The faults are
in the RTL of release 1.0, so every release up to 2.0 carries them. Releases
1.0 to 2.0 stay as laid out and build from their own sources, faults
included. Release 2.1 keeps 2.0's outline, pins, pin order, macro places,
grid, constraints and clock methods, so it is a drop-in for 2.0. The faults
and their mends are listed below.

====  ==============================  ==============================  ==============================
No.   Case                            Seen at the ports in 2.0        Mend in 2.1
====  ==============================  ==============================  ==============================
1     CLEAR within a cycle of a       the FAIL registers hold a word  the checker takes the FAIL
      mismatch                        from before the CLEAR, or stay  record at the edge at which
                                      0 while RX_MISMATCH counts      RX_MISMATCH counts the word,
                                                                      from a copy of the compared
                                                                      word, with one CLEAR rule
2     APPLY of PHY_SEL or TX_EN in    a burst of one PHY on the       the sequencer takes the PHY
      the last cycles of a gap        other's lanes, or a line        with the burst's other fields
                                      counted and released but not    at the end of the blanking,
                                      sent                            and the builder sends it with
                                                                      every word to the lane
                                                                      enables and the output merge.
                                                                      TX_EN acts in the sequencer
                                                                      alone.
3     APPLY of PHY_SEL between        the gap is HBLANK + 1 cycles    the D-PHY lane layer has two
      bursts                          from D-PHY to C-PHY and         register stages, as the C-PHY
                                      HBLANK - 1 the other way        mapper has
4     APPLY of RX_EN while a burst    a skewed burst dropped as an    the capture takes RX_EN once a
      arrives                         overrun, a long burst cut with  burst, at the first word of
                                      a length error                  its first lane, and the
                                                                      aligners and decoders take
                                                                      the PHY at each lane burst's
                                                                      start
====  ==============================  ==============================  ==============================

Every transmit burst now starts 10 cycles before tx_valid rises on both
PHYs, so a D-PHY burst leaves one cycle later than in 2.0. Nothing else
changes at the ports or registers. The deskew and the checker still take
PHY_SEL as it stands, so the rule of the interface description (section 4.2)
that the PHY is changed only while no burst is under way still applies on
receive.

15.2 Sources and tests
----------------------

The repair is a fourth RTL patch, ``eco/rtl_2.1.patch``, applied after the
three of sections 8, 10 and 11, with a bench patch ``eco/tb_2.1.patch``
after those of releases 1.1 and 1.2. rtl/, tb/ and the earlier patches stay
as released. The copy is graded to 7.143 ns as 1.4's is, and the bench runs
at 7.1429 ns. The patch adds 252 registers (6,362 against 6,110).

Each fault has a test of its own in the bench, judged at the ports, which
sweeps the command's timing over the window in which 2.0 fails. The tests
are listed below.

=================  ===========  ================================================
Check              Run          Sweep
=================  ===========  ================================================
clear_fail_record  byte_errors  CLEAR over +/-4 cycles around word 100's count
                                in a line with wrong bytes in words 3 and 100
tx_config_change   dphy_frame   PHY_SEL flipped 0 to 47 cycles into a 48-cycle
                                gap both ways, TX_EN cleared across a 40-cycle
                                gap on both PHYs, and either during a stimulus
                                wait
tx_phy_gap         cphy_frame   PHY_SEL flipped between bursts at HBLANK 150
                                and 48, both ways
rx_enable_change   skew         RX_EN set and cleared in half-cycle steps over
                                a frame end burst with one lane 8 cycles late,
                                and cleared 56 to 116 cycles into long packets
                                on both PHYs
=================  ===========  ================================================

The registers run accepts a line that waits for its stimulus when TX_EN is
cleared being sent whole, as section 3.6 now states. ``make
repair-bench-faults`` runs the four runs on 2.0's RTL with the 2.1 bench,
and each must fail under its own check name. Its case,
``repair-bench-faults-case``, runs them on 2.1's RTL, where every test
passes and the check must fail.

15.3 Layout
-----------

Release 2.1 is laid out afresh by 2.0's flow with ``flow/repair.mk``, in
floorplan B of section 14.3 with 2.0's macro places, pins, grid and clock
methods. Two settings differ from 2.0's. The spares follow a slack table
of 2.1's own trial layout (run D3, ``make repair-spare-slack``), since the
repair's registers are missing from 2.0's table, whose reach file also
holds the bins of the budget caps. The tree builder uses buffers alone,
because the port trims, the SRAM feeds and the edge repairs of 1.4 trace
the tree through buffers.

The repaired RTL places about 19,000 um2 more cells in 2.0's outline.
Release 2.1 therefore misses the starting utilization of section 7.2
(53 %, each region at most 60 %) by more than 2.0's departure does, and
lies outside the limits listed for that departure (section 14.3). The
figures are listed below.

=============================  ==============  ===============  ================
Figure at placement            Section 7.2     2.0 (run C7)     2.1 (run D4)
=============================  ==============  ===============  ================
Starting utilization           53 %            60.8 %, missed   62.9 %, missed
Centre region                  at most 60 %    68.3 %, missed   70.2 %, missed
South band                     at most 60 %    64.6 %, missed   67.2 %, missed
=============================  ==============  ===============  ================

The utilization and layout checks hold 2.1 to bounds set around its own
release layout (run D4, ``flow/repair_layout_limits.tcl``), which routed
with no global route overflow and no violation. These bounds catch a
placement that moves from D4's, and they are not targets. They are listed
below.

=============  ========  =====================================================
Bound          Value     Reason
=============  ========  =====================================================
Starting       63 % +/-  2.1's 559,900 um2 of cells over 2.0's 889,618 um2 of
utilization    1 %       free core (62.9 % in D4)
Centre region  71 %      placed at 70.2 % in D4
South band     68 %      placed at 67.2 % in D4
Bank channels  50 %      2.0's cap, placed at 43.0 to 44.6 %
Lowest SRAM    250 um    2.0's macro places
Channel span   60 to     2.0's 73.26 um
               80 um
=============  ========  =====================================================

15.4 Sign-off
-------------

``signoff/csi2_pec_repair.toml`` includes the locked 140 MHz limits, the
block file and 1.4's modes, and uses the graded 2.1 copy. Its [frozen] table
starts from 2.0's final DEF and keeps the ports, the pin shapes, the pin
order and the outline, and its goals are 2.0's: die_area_um2 at most
2,240,000, power_mw at most 75.0, workload_ns at 1.4's 416,677.898 ns and
port_skew_ns at most 0.10. The workload run is unchanged by the bench
patch. ``make signoff`` runs every project check of 2.0 on 2.1's layout,
with 2.1's own layout limits, its power beside 2.0's and the bench tests
against 2.0's RTL. Port skew stands at 0.147 ns against the goal of 0.10 ns
(run D4), an open goal, for the cause given in section 14.5.

CI runs sign-off's lock, design and bench checks on 2.1's configuration
(section 17.4).

16 Release 2.2 receive repair
=============================

16.1 Repair
-----------

Release 2.2 is release 2.1 with two faults of the receive path mended. Both
appear when a lane runs several bursts ahead of a slower one, which the
interface description allows (section 3.1): with short packets one idle
cycle apart and one lane 14 to 16 cycles late, four to six bursts are in
flight. Release 2.1 stays as laid out and keeps both faults. The second is
in the RTL of release 1.0, so every release up to 2.1 carries it. Release
2.2 keeps 2.1's outline, pins, pin order, macro places, grid, constraints
and clock methods, so it is a drop-in for 2.1. The faults and their mends
are listed below.

====  ==============================  ==============================  ==============================
No.   Case                            Seen at the ports in 2.1        Mend in 2.2
====  ==============================  ==============================  ==============================
1     APPLY of RX_EN while more than  the late lane's bursts take     the capture keeps one RX_EN
      two bursts are in flight        the decision of a later burst:  decision for each burst number,
                                      bursts lost without a count,    up to DESKEW_DEPTH / 2 bursts,
                                      or an overrun and the rest of   and each lane counts its own
                                      the stream lost                 bursts, so that its n-th burst
                                                                      takes the decision of burst n
2     a lane missing in a burst that  the burst waits for the lane's  the deskew keeps a record for
      began while two earlier bursts  next burst and merges two       each of DESKEW_DEPTH / 2 + 1
      were collected                  packets, or vanishes uncounted  bursts, its age from its own
                                      at the idle clear               first word and whether its
                                                                      first lane gave a second word
====  ==============================  ==============================  ==============================

A lane begins a burst at most every second cycle, and a burst that has not
merged within DESKEW_DEPTH cycles of its first word is dropped (section
4.1), so these numbers of decisions and records hold every burst that can
be in flight. The capture restarts its burst numbers when the deskew drops a
burst, as the deskew restarts its counts. A capture decision closes when
every used lane has begun its burst or DESKEW_DEPTH cycles after its first
lane, and a lane still missing then skips that burst.

Release 2.2's capture still numbers each lane's bursts apart from the
deskew. After a drop, and at a C-PHY deadline, the two numberings can part,
and an APPLY of RX_EN then gives the lanes of one burst different decisions.
Release 2.2 stays as laid out and keeps this fault, which release 2.3 mends
(section 17.1).

Three outcomes of release 1.0's deskew stay, since the repair changes
neither how a drop discards the lanes' words nor how the lanes count their
bursts. They are listed below.

- After a drop the lanes count their bursts together from the first burst
  that begins after it. When the stream goes on without a gap, a lane that
  missed the dropped burst, or whose burst was under way at the drop, stays
  one burst apart from the others, and its bursts are merged with the
  others' neighbours until the lanes next stop for DESKEW_DEPTH cycles.
- A lane that skips a burst and begins its next one within DESKEW_DEPTH
  cycles of the skipped burst's first word delivers that next burst as the
  skipped one, so its bursts are merged one apart with no drop.
- A lane burst of one capture cycle gives the deskew no word. With such
  bursts on every lane and one lane 4 to 15 cycles late, the next burst
  that carries words is dropped as an overrun in release 2.1 and lost
  without a count in 2.2, where it should be merged.

The received VC is still kept for two bursts (section 4.4).

16.2 Sources and tests
----------------------

The repair is a fifth RTL patch, ``eco/rtl_2.2.patch``, applied after the
four of sections 8, 10, 11 and 15, with a bench patch ``eco/tb_2.2.patch``
after that of release 2.1. rtl/, tb/ and the earlier patches stay as
released. It changes rx_capture and lane_deskew and adds one signal between
them, the deskew's drop. The copy is graded to 7.143 ns as 2.1's is, and
the bench runs at 7.1429 ns. The patch adds 62 registers (6,424 against
6,362).

Each fault has a test in the bench, judged at the ports. The tests are
listed below.

================  ======  ======================================================
Check             Run     Sweep
================  ======  ======================================================
rx_enable_bursts  skew    30 frame end bursts with one lane or trio 12 to 16
                          cycles late, an APPLY of RX_EN both ways swept in half
                          cycles so that it falls between bursts 7 and 12, on
                          both PHYs, and RX_FRAMES counting exactly the bursts
                          that began with RX_EN 1
burst_deadline    errors  12 frame end bursts with one lane 12 to 16 cycles late
                          and one lane sending nothing in an early, a middle or
                          the last burst, every lane late in turn, on both PHYs,
                          with RX_FRAMES 11 and RX_OVERRUNS 1 and nothing else;
                          then long packets (two words to 64 bytes) and frame
                          ends dropped behind one to four bursts in flight,
                          every lane first, late or missing in turn, each
                          dropped long packet counted in RX_MISSING_LINES or
                          releasing a complete line unchecked; and a burst
                          begun by one lane alone while the burst ahead waits
                          for a late lane, every lane alone in turn, dropped
                          and counted once
================  ======  ======================================================

``make receive-bench-faults`` runs the two runs on 2.1's RTL with the 2.2
bench, and each must fail under its own check name. Its case,
``receive-bench-faults-case``, runs them on 2.2's RTL, where both pass and
the check must fail.

16.3 Layout
-----------

Release 2.2 is laid out afresh by 2.1's flow with ``flow/receive.mk``, in
floorplan B of section 14.3 with 2.0's macro places, pins, grid and clock
methods. The one setting that differs from 2.1's is the spare slack table,
which comes from 2.2's own trial layout (run H1, ``make
receive-spare-slack``), since the repair's registers are missing from 2.1's
table.

The repaired RTL places about 11,300 um2 more cells than 2.1 in the
same outline, so release 2.2 misses the starting utilization of section 7.2
(53 %, each region at most 60 %) by more than releases 2.0 and 2.1 do. The
figures are listed below.

=============================  ==============  ===============  ===============  ===============
Figure at placement            Section 7.2     2.0 (run C7)     2.1 (run D4)     2.2 (run H2)
=============================  ==============  ===============  ===============  ===============
Starting utilization           53 %            60.8 %, missed   62.9 %, missed   64.2 %, missed
Centre region                  at most 60 %    68.3 %, missed   70.2 %, missed   71.8 %, missed
South band                     at most 60 %    64.6 %, missed   67.2 %, missed   68.7 %, missed
=============================  ==============  ===============  ===============  ===============

The utilization and layout checks hold 2.2 to bounds set around its own
release layout (run H2, ``flow/receive_layout_limits.tcl``), which routed
with no global route overflow and no violation. These bounds catch a
placement that moves from H2's, and they are not targets. They are listed
below.

=============  ========  =====================================================
Bound          Value     Reason
=============  ========  =====================================================
Starting       64 % +/-  2.2's 571,226 um2 of cells over 2.0's 889,618 um2 of
utilization    1 %       free core (64.2 % in H2)
Centre region  72 %      placed at 71.8 % in H2
South band     69 %      placed at 68.7 % in H2
Bank channels  50 %      2.0's cap, placed at 43.7 to 44.9 %
Lowest SRAM    250 um    2.0's macro places
Channel span   60 to     2.0's 73.26 um
               80 um
=============  ========  =====================================================

16.4 Sign-off
-------------

``signoff/csi2_pec_receive.toml`` includes the locked 140 MHz limits, the
block file and 1.4's modes, and uses the graded 2.2 copy. Its [frozen]
table starts from 2.1's final DEF and keeps the ports, the pin shapes, the
pin order and the outline, and its goals are 2.1's. ``make signoff`` runs
every project check of 2.1 on 2.2's layout, with 2.2's own layout bounds,
its power beside 2.1's and the bench tests against 2.1's RTL. Port skew
comes to 0.069 ns in the release layout (run H2) and meets its goal of
0.10 ns, where 2.0 and 2.1 miss it, while the trial layout H1 gave
0.290 ns with the same clock methods. Every register on a port path is
grouped and trimmed as in section 14.5, and the figure follows the spare
clusters and the tree built around them.

The spare reach check of section 13.6 finds three CRC-16 data registers of
the checker beyond their own reach at H2's slack (0.219 to 0.299 ns). The
spares follow the slack table of H1, where these registers had 0.46 to
0.49 ns, and their paths lost up to 0.27 ns between the two layouts, more
than the table's 0.1 ns margin. The miss stands in ``signoff/pending``, and
a clk change at these registers must be timed after its route.

Releases 1.1 and 1.2 and the 1.2 base, the layout ECO, the spare cells and
the metal-only change made on the routed database of release 1.0, are
built by no later release. ``make signoff`` and CI no longer build or judge
them, and their scripts and make targets stay in the tree. They were last
built and signed off with the other releases at commit c6a86e7 (run D5).

17 Release 2.3 RX_EN decision
=============================

17.1 Repair
-----------

Release 2.3 is release 2.2 with its RX_EN decision moved from the capture
into the deskew. Release 2.2's capture numbers each lane's bursts itself,
and in two cases with legal input its numbers part from the deskew's. A
lane's n-th burst then takes the decision of another burst for the rest of
the stream, and the next RX_EN change gives the lanes of one burst different
decisions. Release 2.2 stays as laid out and keeps this fault. Release 2.3
keeps 2.2's outline, pins, pin order, macro places, grid, constraints and
clock methods, so it is a drop-in for 2.2. The cases are listed below.

====  ==============================  ==============================  ==============================
No.   Case                            Seen at the ports in 2.2        Mend in 2.3
====  ==============================  ==============================  ==============================
1     a lane burst that begins just   RX_OVERRUNS 2 where one burst   the deskew takes RX_EN at the
      after a dropped burst's         was dropped, and bursts lost    first word of each burst's
      deadline, with lanes 11 and 14  after an APPLY of RX_EN 55 to   first lane and keeps it in the
      cycles apart, on either PHY     80 cycles later                 burst's record, so every lane
                                                                      burst takes the decision of
                                                                      the burst it is merged into
2     a trio whose first word comes   RX_OVERRUNS 1 in a stream with  as case 1; the deadline of
      DESKEW_DEPTH cycles after the   no drop, and the bursts after   each burst is the deskew's,
      first trio's while its          an APPLY of RX_EN merged from   timed from first words
      cap_valid rose DESKEW_DEPTH +   the wrong lane bursts
      1 cycles late (C-PHY)
====  ==============================  ==============================  ==============================

The capture now passes every lane burst once it is armed (section 4.1) and
no longer looks at RX_EN. The deskew records RX_EN beside each burst's age
in each of its DESKEW_DEPTH / 2 + 1 burst records. A burst that began with
RX_EN 0 is merged, dropped or passed over as any other, but gives the
checker no word, so it changes no counter, flag, FAIL register or event and
uses no expected line. The rules are those of sections 4.1 and 4.4, and a
review of the change added two of them (design review, section 13). A drop
counts in RX_OVERRUNS when the dropped burst, or a later burst that it
discards, began with RX_EN 1. A trio's code error counts with the decision
of the burst that the deskew writes its word under, and a trio that discards
its words after a drop keeps the decision of the burst it was in.

The decision is taken later than in release 2.2, when the first word
reaches the deskew. Release 2.2 took RX_EN as it stood at the clk edge that
samples cap_valid of the burst's first lane high. The bench's turn of a lone
burst with the lanes together (skew run) moved by 4.0 cycles on D-PHY, at
bit offsets 0 and 5, and by 7.9 cycles on C-PHY, for the burst of section
3.5 with one preamble word and the sync word at alignment 0. A burst
therefore takes RX_EN as it stands 4 clk edges after that edge on D-PHY.
On C-PHY the decision follows the first trio's first word, so it moves with
the trio's preamble and alignment, and it is 8 edges after that edge for
the burst measured.

With RX_EN at 0 the lane units and the deskew now run on the capture
traffic, where release 2.2 kept them idle. The workload of the power goal
runs with RX_EN at 1, so its figure does not show this.

The outcomes of release 1.0's deskew that section 16.1 lists stay, now with
every burst's decision the deskew's. For the discard of section 4.1 a lane
burst is under way at a drop from the cycle in which its cap_valid rises.
With the dropped burst's lanes rising in cycle 0 and its missing lane
missing from its deadline, a lane burst that rises by cycle DESKEW_DEPTH +
2 (D-PHY) or DESKEW_DEPTH + 4 (C-PHY) is under way at the drop, and its
words are discarded. A burst whose lanes all rise by then is lost without
a count, and a lane that rises by then while the others rise later stays
one burst apart from them until the lanes next stop for DESKEW_DEPTH
cycles. A burst whose lanes rise later begins after the drop. These cycles
were measured with the streams of the 2.3 bench tests (D-PHY bit offsets 0
and 5, C-PHY alignments 0 and 2 to 5), and release 2.2 gives the same. The received
VC is still kept for two bursts (section 4.4), and a burst that began with
RX_EN 0 takes one of them.

17.2 Sources and tests
----------------------

The repair is a sixth RTL patch, ``eco/rtl_2.3.patch``, applied after the
five of sections 8, 10, 11, 15 and 16, with a bench patch
``eco/tb_2.3.patch`` after that of release 2.2. rtl/, tb/ and the earlier
patches stay as released. It changes rx_capture and lane_deskew and removes
the drop signal between them. The copy is graded to 7.143 ns as 2.2's is,
and the bench runs at 7.1429 ns. The design holds 6,380 registers, 44 fewer
than 2.2's 6,424.

Each case has a test in the bench, judged at the ports, and so has each
rule that the review added. The tests are listed below.

===================  ======  ====================================================
Check                Run     Sweep
===================  ======  ====================================================
rx_enable_restart    skew    a frame end dropped for a silent lane, then 24
                             frame ends whose first lane rises 1 to 4 cycles
                             after the cycle from which the silent lane is
                             missing, the next lane 11 and the others 14 cycles
                             later, the silent lane first or another, on both
                             PHYs; an APPLY of RX_EN swept both ways in half
                             cycles 55 to 80 cycles after that cycle, and each
                             stream once with RX_EN held at 1 (RX_OVERRUNS 1,
                             RX_FRAMES 24)
rx_enable_deadline   skew    C-PHY, 30 frame ends, the first trio with 8 to 13
                             preamble symbols and a late trio rising
                             DESKEW_DEPTH + 1 cycles after it with 1 to 6, so
                             that its first word comes DESKEW_DEPTH cycles
                             late, every trio first and late in turn; an APPLY
                             swept both ways 40 to 85 cycles after the first
                             rise, with RX_OVERRUNS 0
rx_enable_drop       errors  24 frame ends with one lane silent in the first
                             four or six, so that the first is dropped and the
                             others discarded, every lane in turn on both PHYs;
                             an APPLY swept both ways over the dropped burst
                             and the first burst after it, with RX_OVERRUNS 1
                             exactly when a dropped or discarded burst began
                             with RX_EN 1
code_error_decision  errors  C-PHY code errors in a first trio, a late trio, a
                             dropped burst and a long packet discarded behind
                             a drop, before and after the drop, with RX_EN held
                             at 0 and at 1 and swept both ways
===================  ======  ====================================================

In every test a burst must be received or ignored whole by the RX_EN at
its first word, judged from the turn of a lone burst with the lanes
together, with half a cycle either way. ``make decision-bench-faults`` runs
the skew and errors runs on 2.2's RTL with the 2.3 bench, where each test
fails under its own name, and its case ``decision-bench-faults-case`` runs
them on 2.3's RTL, where they pass and the check must fail. The two tests
of the review also fail on the first 2.3 RTL, before the review's fixes.

17.3 Layout
-----------

Release 2.3 is laid out afresh by 2.2's flow with ``flow/decision.mk``, in
floorplan B of section 14.3 with 2.0's macro places, pins, grid and clock
methods. The one setting that differs from 2.2's is the spare slack table,
which comes from the trial layout J1 of the first 2.3 RTL (``make
decision-spare-slack``). The three registers that the review added are
missing from it and take the smallest budget of their unit.

The RTL places about 8,500 um2 fewer cells than 2.2 in the same outline,
and release 2.3 still misses the starting utilization of section 7.2. The
figures are listed below.

=============================  ==============  ===============  ===============  ===============
Figure at placement            Section 7.2     2.1 (run D4)     2.2 (run H2)     2.3 (run J3)
=============================  ==============  ===============  ===============  ===============
Starting utilization           53 %            62.9 %, missed   64.2 %, missed   63.3 %, missed
Centre region                  at most 60 %    70.2 %, missed   71.8 %, missed   70.7 %, missed
South band                     at most 60 %    67.2 %, missed   68.7 %, missed   67.7 %, missed
=============================  ==============  ===============  ===============  ===============

The global route of J3 left 49 gcells over capacity on the lower stimulus
channel, 48 of them on its SRAM pin rows with no capacity, which section
14.3's floorplan leaves to detailed routing, and the detailed route ended
with no violation. The utilization and layout checks hold 2.3 to bounds
set around J3 (``flow/decision_layout_limits.tcl``): 63 % +/- 1 % whole,
the centre at most 71 %, the south band at most 68 % and the channels at
most 50 %, with 2.0's macro places and channel span. These bounds catch a
placement that moves from J3's, and they are not targets.

17.4 Sign-off
-------------

``signoff/csi2_pec_decision.toml`` includes the locked 140 MHz limits, the
block file and 1.4's modes, and uses the graded 2.3 copy. Its [frozen]
table starts from 2.2's final DEF and keeps the ports, the pin shapes, the
pin order and the outline, and its goals are 2.2's. ``make signoff`` runs
every project check of 2.2 on 2.3's layout, with 2.3's own layout bounds,
its power beside 2.2's and the bench tests against 2.2's RTL.

Port skew comes to 0.309 ns in the release layout (run J3) against the
goal of 0.10 ns, which 2.2's release layout met with the same clock
methods (0.069 ns) and its trial did not (0.290 ns). The goal is open in
``signoff/pending``. The spare reach check of section 13.6 finds two CRC-16
data registers of the checker beyond their reach at J3's slack, whose paths
lost about 0.6 ns from J1's table. The miss stands in ``signoff/pending``,
and a clk change at these registers must be timed after its route.

The clock edge check of section 12.4 finds two clock nets over 0.25 ns at
the slow and typical corners in J3: the root net at
sram_clock_buffer_7/A (0.331 ns) and a leaf net at clkbuf_leaf_49_clk/A
(0.272 ns) in the lower stimulus channel, whose global route overflowed.
The tree stage meets 0.22 ns on global routes, and no repair after detailed
routing was made. The free-load check fails on the same nets, and the miss
stands in ``signoff/pending``.

CI judges the delivered release: sign-off's lock, design, bench, coverage
and mutants checks on 2.3's configuration, 2.3's flow through placement,
the flow check with the 140 MHz constraints, the layout check with 2.3's
own bounds, the equivalence of the placed netlist with the repaired RTL and
the early sign-off on 2.3's configuration. Releases 1.0 and 1.3 to 2.2 run
sign-off's lock and design checks, and their bench where it differs from
another's.
