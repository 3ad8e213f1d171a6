.. ----------------------------------------------------------------------------
.. interface.rst    csi2_pec ports, pin order and registers
.. ----------------------------------------------------------------------------

==================
csi2_pec interface
==================

1 Ports
=======

All ports are listed below. Input and output delays are budgets against the
mean clock arrival at the registers. Minimum delays are 0 ns.

====================  ===  =====  =====  ===================================
Port                  Dir  Clock  Edge   Function
====================  ===  =====  =====  ===================================
cap_data[63:0]        in   clk    south  lane words from the front end, 3.3 ns
cap_valid[3:0]        in   clk    south  lane k in HS burst, 3.3 ns
tx_data[63:0]         out  clk    south  lane words to the front end, 3.3 ns
tx_valid[3:0]         out  clk    south  lane k in HS burst, 3.3 ns
fill_exp_data[63:0]   in   clk    south  expected line word, 3.8 ns
fill_exp_valid        in   clk    south  word valid, 3.8 ns
fill_exp_last         in   clk    south  last word of the line, 3.8 ns
fill_exp_ready        out  clk    south  word accepted, 3.8 ns
fill_stim_data[63:0]  in   clk    south  stimulus line word, 3.8 ns
fill_stim_valid       in   clk    south  word valid, 3.8 ns
fill_stim_last        in   clk    south  last word of the line, 3.8 ns
fill_stim_ready       out  clk    south  word accepted, 3.8 ns
clk                   in          south  core clock, 120 or 140 MHz
rst_n                 in          south  core reset, asynchronous, low
hclk                  in          north  fabric clock, 60 MHz
hresetn               in   hclk   north  bus reset, low, 8.3 ns
hsel                  in   hclk   north  AHB-Lite select, 8.3 ns
haddr[11:0]           in   hclk   north  byte address, 8.3 ns
htrans[1:0]           in   hclk   north  transfer type, 8.3 ns
hwrite                in   hclk   north  write, 8.3 ns
hsize[2:0]            in   hclk   north  transfer size, 8.3 ns
hwdata[31:0]          in   hclk   north  write data, 8.3 ns
hready                in   hclk   north  previous transfer done, 8.3 ns
hreadyout             out  hclk   north  transfer done, 9.2 ns
hresp                 out  hclk   north  ERROR when high, 9.2 ns
hrdata[31:0]          out  hclk   north  read data, 9.2 ns
irq                   out  hclk   north  interrupt, high, 9.2 ns
scan_en               in   both   west   scan shift enable
test_mode             in   both   west   test mode
scan_in[7:0]          in   both   west   scan chain inputs
scan_out[7:0]         out  both   west   scan chain outputs
====================  ===  =====  =====  ===================================

clk runs at 120 MHz, or at 140 MHz in the grade of release 1.4
(specification, section 13). hclk, the scan shift clocks and every port
budget in ns are the same in both grades. In func mode scan_en and test_mode
are 0. In shift mode both are 1, and both clocks run at 40 ns.

2 Pin order
===========

The pin order is the lane front end's and the pattern controller's, so the
floorplan takes it as given. The table below lists it row by row, west to
east on the south and north edges and south to north on the west edge. Within
a row the bits are placed in ascending order in the same direction.

=====  =====  ====================  ========================
Edge   Pins   Ports                 Group
=====  =====  ====================  ========================
south     16  cap_data[15:0]        lane slice 0 capture
south      1  cap_valid[0]
south     16  tx_data[15:0]         lane slice 0 transmit
south      1  tx_valid[0]
south     16  cap_data[31:16]       lane slice 1 capture
south      1  cap_valid[1]
south     16  tx_data[31:16]        lane slice 1 transmit
south      1  tx_valid[1]
south     16  cap_data[47:32]       lane slice 2 capture
south      1  cap_valid[2]
south     16  tx_data[47:32]        lane slice 2 transmit
south      1  tx_valid[2]
south     16  cap_data[63:48]       lane slice 3 capture
south      1  cap_valid[3]
south     16  tx_data[63:48]        lane slice 3 transmit
south      1  tx_valid[3]
south      1  clk                   core clock
south      1  rst_n                 core reset
south     64  fill_stim_data[63:0]  stimulus fill
south      1  fill_stim_valid
south      1  fill_stim_last
south      1  fill_stim_ready
south     64  fill_exp_data[63:0]   expected fill
south      1  fill_exp_valid
south      1  fill_exp_last
south      1  fill_exp_ready
north      1  hclk                  fabric clock
north      1  hresetn               bus reset
north      1  hsel
north      2  htrans[1:0]
north      1  hwrite
north      3  hsize[2:0]
north      1  hready
north     12  haddr[11:0]
north     32  hwdata[31:0]
north     32  hrdata[31:0]
north      1  hreadyout
north      1  hresp
north      1  irq                   interrupt
west       1  scan_en
west       1  test_mode
west       8  scan_in[7:0]
west       8  scan_out[7:0]
=====  =====  ====================  ========================

3 Port behaviour
================

3.1 Capture and transmit
------------------------

A lane's words are valid while its cap_valid bit is high, and one burst is one
packet. The formats on the lanes are those of the specification (csi2_pec
packet emulator and checker, sections 3.4 and 3.5). The front end must keep
cap_valid low for at least one cycle between bursts of a lane. Each used
lane's first word of a burst must come within DESKEW_DEPTH cycles after the
first lane's first word (specification, section 4.1). On transmit, all used
lanes rise and fall together.

3.2 Fill streams
----------------

A word is taken at each rising clk edge at which valid and ready are both
high. ready does not wait for valid. fill_*_last marks the last word of a
line, and a line holds 1 to 1,024 words. ready falls after the last word of a
line when the other buffer is not free, and stays low in reset. After rst_n
the pattern controller must start again at the first word of a line.

3.3 AHB-Lite slave
------------------

The slave takes a transfer when hsel, hready and htrans[1] are high. Reads and
writes of registers other than CMD complete with no wait state and OKAY. A
write to CMD always has at least one wait state, because its data arrives
only in the data phase. A command is started only by a write of byte lane 0
of CMD with any of bits [3:0] set. Any other write to CMD completes after one
wait state with OKAY, also while the core is in reset. Writes of byte and
halfword size change only the addressed bytes. Reads of unused addresses
return 0, and writes to them or to read-only registers are ignored. Reserved
bits, and CMD, read 0. A write
that starts a command holds hreadyout low until the core has acted on it, and
completes with OKAY. If STATUS.CORE_RESET is 1 in its data phase before its
last cycle, it completes with a two-cycle ERROR response. In the last cycle
the core has already acted, and a CORE_RESET that turns 1 there leaves the
OKAY.
No other transfer gets ERROR. (Up to release 1.1 this paragraph said that
every write of a nonzero value to CMD waits for the core. Only bits [3:0]
start a command, in every release.) A read of STATUS returns CORE_RESET as it
stands in the read's address phase.

3.4 Reset release
-----------------

Both resets assert asynchronously, and each must be held low for at least
8 hclk periods with both clocks running (specification, section 6.3). No port
takes a transfer while the logic behind it is in reset. Under rst_n,
fill_*_ready and tx_valid are low and the capture bus is ignored. Under
hresetn, hreadyout is high with OKAY and no transfer is taken.

The first transfers after each reset are listed below. Clk edge 1 is the
first rising clk edge after rst_n rises. hresetn rises synchronously to hclk,
and hclk edge 1 is the first rising hclk edge at which it is high. A figure
in parentheses applies when a synchronizer's first flop samples the change
within its setup or recovery window and takes it one edge later. In
test_mode the core reset follows rst_n directly, and every clk edge number
in the rst_n column is two less. When both resets end together, each column
applies to its own ports.

=====================  ===================================  ===================================
Port or register       After rst_n                          After hresetn
=====================  ===================================  ===================================
fill_exp_ready,        low until clk edge 3 (4), then high  not affected
fill_stim_ready        while the buffer being filled is
                       free. The first word taken, at clk
                       edge 4 (5) or later, is word 0 of a
                       line.
cap_valid, cap_data    no burst is taken until an APPLY     not affected
                       sets RX_EN, and then only one that
                       starts after every used lane has
                       had cap_valid low at one clk edge
                       from edge 3 (4) on
tx_valid, tx_data      low until a TX_START after an APPLY  not affected
                       that sets TX_EN
AHB read or write      not affected                         an address phase that ends at hclk
                                                            edge 1 is taken and answered as at
                                                            any other time
STATUS.CORE_RESET      1 from hclk edge 2 (3) after rst_n   shows the core reset from hclk
                       falls. The core reset ends at clk    edge 1, so it is 0 at once while
                       edge 2 (3), and CORE_RESET is 0      the core runs
                       from hclk edge 2 (3) after that, at
                       most five hclk periods after rst_n
                       rises.
CMD write that starts  ERROR while CORE_RESET is 1 in its   taken at hclk edge 1 and completed
a command              data phase, unless CORE_RESET turns  with OKAY when the core has acted
                       1 only in the write's last cycle,    on it, if the core runs
                       and taken once it is 0
CMD write of IRQ_TEST  not affected: OKAY after one wait    taken at hclk edge 1, OKAY after
alone                  state, and IRQ_STATUS[3] set         one wait state, and IRQ_STATUS[3]
                                                            set (release 1.2)
IRQ_STATUS             every event after the core reset     every event after hresetn rises
                       ends sets its bit                    sets its bit. An event in the last
                                                            eight hclk periods before the rise
                                                            may set it too, since the event
                                                            crossing runs on through hresetn.
=====================  ===================================  ===================================

4 Registers
===========

4.1 Map
-------

The registers are listed below. Configuration registers lie in the hclk
domain and take effect in the core when an APPLY command copies them there.
Status registers show the last snapshot.

=======  ==============  ====  ==========  ====================================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  ====================================
0x000    ID              RO    0x43504543  block identifier
0x010    CTRL            RW    0x00000000  [0] PHY_SEL (1 = C-PHY), [1] RX_EN,
                                           [2] TX_EN, [3] RX_VC_FILTER,
                                           [5:4] TX_VC, [7:6] RX_VC
0x014    TX_PACKET       RW    0x16800024  [5:0] TX_DT, [31:16] TX_WC.
                                           TX_DT must be 0x10 or more.
0x018    TX_FRAME        RW    0x00000001  [15:0] TX_LINES
0x01C    TX_BLANK        RW    0x00000008  [15:0] HBLANK
0x020    RX_PACKET       RW    0x16800000  [31:16] RX_WC
0x028    IRQ_ENABLE      RW    0x00000000  [3:0] one bit per IRQ_STATUS bit
0x02C    IRQ_STATUS      W1C   0x00000000  [0] TX_FRAME_DONE, [1] RX_FRAME_DONE,
                                           [2] RX_ERROR, [3] SOFTWARE
0x030    CMD             WO    0x00000000  [0] APPLY, [1] SNAPSHOT,
                                           [2] TX_START, [3] CLEAR,
                                           [4] IRQ_TEST
0x034    STATUS          RO    0x00000001  [0] CORE_RESET
0x040    RX_COUNT0       RO    0x00000000  [15:0] RX_LINES, [31:16] RX_FRAMES
0x044    RX_COUNT1       RO    0x00000000  [15:0] RX_MISMATCH,
                                           [31:16] RX_MISSING_LINES
0x048    RX_COUNT2       RO    0x00000000  [15:0] RX_ECC_CORRECTED,
                                           [31:16] RX_HEADER_ERRORS
0x04C    RX_COUNT3       RO    0x00000000  [15:0] RX_CRC_ERRORS,
                                           [31:16] RX_LENGTH_ERRORS
0x050    RX_COUNT4       RO    0x00000000  [15:0] RX_OVERRUNS,
                                           [31:16] RX_CODE_ERRORS
0x054    TX_COUNT0       RO    0x00000000  [15:0] TX_LINES, [31:16] TX_FRAMES
0x058    TX_COUNT1       RO    0x00000000  [15:0] TX_STALLS,
                                           [16] FILL_EXP_OVERFLOW,
                                           [17] FILL_STIM_OVERFLOW
0x060    FAIL_POSITION   RO    0x00000000  [15:0] line index, [25:16] word
                                           index, [31] valid
0x064    FAIL_RX_LO      RO    0x00000000  received word [31:0]
0x068    FAIL_RX_HI      RO    0x00000000  received word [63:32]
0x06C    FAIL_EXP_LO     RO    0x00000000  expected word [31:0]
0x070    FAIL_EXP_HI     RO    0x00000000  expected word [63:32]
=======  ==============  ====  ==========  ====================================

The reset values are those after both resets. STATUS follows the core reset
alone, so hresetn does not set it (section 3.4).

RX_VC_FILTER and RX_VC are new in release 1.1. With RX_VC_FILTER at 1 the
checker ignores packets of other virtual channels than RX_VC (specification,
section 4.4). With it at 0 every port and register behaves as in release 1.0.
In release 1.0, CTRL[3] and CTRL[7:6] read 0.

CMD[4] IRQ_TEST, IRQ_STATUS[3] SOFTWARE and IRQ_ENABLE[3] are new in
release 1.2 (section 4.3). With IRQ_TEST never written and IRQ_ENABLE[3] at
0, every port and register behaves as in release 1.1, except that
IRQ_ENABLE[3] reads back as written. In release 1.1, CMD[4] has no effect and
IRQ_ENABLE[3] and IRQ_STATUS[3] read 0. Release 1.3 changes no port or
register: it behaves as release 1.2 in every cycle.

The counters are 16 bits wide and stop at 0xFFFF. TX_LINES in TX_COUNT0
counts line bursts sent. The line index counts long packets from 0 after each
frame start. It wraps from 0xFFFF to 0. The word index is the payload word
within the line. The flags and FAIL registers are held until CLEAR.

4.2 Commands
------------

The bits [3:0] of one CMD write act together at one clk edge in the core. SNAPSHOT
copies every counter, flag and FAIL register into the status registers as
they stand before that edge, so SNAPSHOT with CLEAR reads and clears at once.
CLEAR sets every counter, flag and FAIL register to 0. APPLY copies CTRL,
TX_PACKET, TX_FRAME, TX_BLANK and RX_PACKET into the core. TX_START starts one
frame with the configuration in force after that edge, and is ignored while
a frame is being sent or TX_EN is 0. A frame is being sent until its
TX_FRAME_DONE event, 10 cycles before the blanking after its frame end burst
ends (as that burst ends where HBLANK is below 10), and a TX_START taken after
it starts the next frame once that blanking has ended. The units take the
configuration at the start of each burst, so a change applied in mid-burst
acts from the next one. A receive burst starts with the first word of its
first lane, and every lane's burst of that number takes the burst's RX_EN,
however many bursts a lane has begun ahead of a slower one. A burst that
began with RX_EN 0 reaches no counter, flag, FAIL register or event, and its
drop counts only where it discards a later burst that began with RX_EN 1
(specification, sections 4.1 and 17.1). A transmit burst starts when the
blanking before it ends, 10 cycles before tx_valid rises on either PHY, and
a line that then waits for its stimulus buffer keeps that configuration.
The checker takes RX_WC, RX_VC_FILTER and RX_VC at its decision on a
header, which is the start of the packet for these fields (specification,
section 4.4).
The PHY should be changed only while no burst is under way.

IRQ_TEST (bit 4) is not a command and does not cross to the core. A CMD write
with bit 4 and none of bits [3:0] set starts nothing in the core, completes
after one wait state with OKAY, also while the core is in reset, and sets
IRQ_STATUS[3]. With any of bits [3:0] set as well, the command acts exactly
as it would without bit 4, and IRQ_STATUS[3] is set only if the write
completes with OKAY. Bit 4 lies in byte lane 0, so a byte or halfword write
that leaves out byte 0 neither starts a command nor sets the bit.

4.3 Interrupt
-------------

An event sets its bit in IRQ_STATUS. irq is high while any bit is set whose
IRQ_ENABLE bit is set. TX_FRAME_DONE follows the frame end burst of a sent
frame, RX_FRAME_DONE a received frame end, and RX_ERROR any increment of
RX_MISMATCH, RX_MISSING_LINES, RX_HEADER_ERRORS, RX_CRC_ERRORS,
RX_LENGTH_ERRORS, RX_OVERRUNS or RX_CODE_ERRORS.

SOFTWARE (bit 3, release 1.2) lets the chip test its interrupt wiring without
traffic. It is set at the hclk edge that completes, with OKAY, a CMD write
whose bit 4 is set, which is the edge at which hreadyout is sampled high in
the write's data phase. From that edge the bit reads 1, also in a read whose
address phase ends at that edge, and irq is high from the same edge if
IRQ_ENABLE[3] is 1. A CMD write that ends with ERROR sets nothing. Like the
other bits, SOFTWARE is cleared by writing 1 to it and by hresetn, and CLEAR
does not change it. irq is a register output in the hclk domain.

5 Requests that meet
====================

The outcome where two requests meet on one address or resource is listed
below.

===========================================  ===================================
Case                                         Outcome
===========================================  ===================================
CLEAR and a counter increment at one edge    CLEAR wins, the increment is lost
SNAPSHOT and a counter increment             the snapshot holds the value before
                                             the increment
W1C of IRQ_STATUS and a new event on the     the bit stays set
same bit in one hclk cycle
IRQ_TEST and an event on another bit at      both bits are set
one hclk edge (release 1.2)
W1C of IRQ_STATUS[3] and a CMD write with    cannot meet: the two are separate
IRQ_TEST                                     transfers, and the W1C acts in its
                                             own data phase
CMD write with IRQ_TEST and a command that   the command gets ERROR as in 1.1,
meets STATUS.CORE_RESET (release 1.2)        and IRQ_STATUS[3] is not set
hresetn falling during a CMD write with      the transfer is abandoned, and
IRQ_TEST (release 1.2)                       IRQ_STATUS[3] is 0 after hresetn
APPLY during a burst                         the burst finishes with the old
                                             configuration, but for RX_WC and
                                             the filter, which the checker
                                             takes at its decision
APPLY that changes RX_VC_FILTER, RX_VC or    the packet is taken or ignored whole,
RX_WC beside a header                        with the three values in force at
                                             the checker's decision (release 1.1)
TX_START while a frame is being sent         ignored
Fill word and consumer read on one bank      cannot occur: the consumer holds
                                             only complete buffers
A long packet with no complete expected      counted as a missing line, the
buffer                                       next buffer to complete is released
                                             unchecked
Both expected buffers complete               the older line is taken first
CMD write while STATUS.CORE_RESET is 1       ERROR response, unless CORE_RESET
                                             turns 1 only in the write's last
                                             cycle
rst_n falling during a CMD write             ERROR response, unless CORE_RESET
                                             turns 1 only in the write's last
                                             cycle
hresetn falling during a CMD write           the transfer is abandoned; the core
                                             either acts on the command whole or
                                             not at all
===========================================  ===================================
