.. ----------------------------------------------------------------------------
.. bank_map.rst    line buffer banks and measured read latency
.. ----------------------------------------------------------------------------

======================
csi2_pec line buffers
======================

1 Bank map
==========

The block holds four line buffers of 1,024 words of 64 bits, two for expected
lines in ``u_exp_buffer`` and two for stimulus lines in ``u_stim_buffer``.
Each buffer is built from two banks, and each bank is one
RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um) behind the wrapper
``lb_sram``, macro instance ``u_macro``. Word address bit 9 selects the bank
and bits [8:0] drive A_ADDR. Only the selected bank is enabled for a read or
a write.

The banks are listed below with their place in the final layout of run R8
(commit 78e3473). The release 1.1 ECO moved no macro, so release 1.1 has the
same places (run E5), as do the 1.2 base, release 1.2 and release 1.3, whose
floorplan script places the macros by the same query (run L6).
The position is the lower left corner of the macro in the block's
coordinates, in um, and R0 has the pins down, MX the pins up.

==========  ============  =====  ===========================  ==================  ===========
Buffer      Line words    Bit 9  Bank instance                Position (um)       Orientation
==========  ============  =====  ===========================  ==================  ===========
expected 0  0 to 511      0      u_exp_buffer.u_exp0_bank0    1,093.44, 574.56    R0
expected 0  512 to 1,023  1      u_exp_buffer.u_exp0_bank1    1,093.44, 309.96    MX
expected 1  0 to 511      0      u_exp_buffer.u_exp1_bank0    1,093.44, 1,050.84  R0
expected 1  512 to 1,023  1      u_exp_buffer.u_exp1_bank1    1,093.44, 786.24    MX
stimulus 0  0 to 511      0      u_stim_buffer.u_stim0_bank0  10.08, 574.56       R0
stimulus 0  512 to 1,023  1      u_stim_buffer.u_stim0_bank1  10.08, 309.96       MX
stimulus 1  0 to 511      0      u_stim_buffer.u_stim1_bank0  10.08, 1,050.84     R0
stimulus 1  512 to 1,023  1      u_stim_buffer.u_stim1_bank1  10.08, 786.24       MX
==========  ============  =====  ===========================  ==================  ===========

The two banks of a buffer face each other across a channel of 73.26 um that
holds their output registers, bank mux and last write stage. The expected
banks form the east column and the stimulus banks the west column.

In release 1.3 each bank's 64 output registers (dout_q) have a clock gate of
their own, u_output_clock_gate in ``lb_sram``. The flop macro_read_q takes the
bank's enable and read strobe at edge 1, so the gate passes edge 2 alone, and
an unread bank's registers hold their word with no clock. The SRAM clock pin
is driven by a buffer of its own (sram_clock_buffer_0 to 7) from the ungated
clk tree.

2 Read latency
==============

The latency is counted in clk cycles from edge 0 to edge 4 of the read path
in the specification (csi2_pec packet emulator and checker, section 4.3).
Edge 0 is the clk edge at which the buffer's bank address register takes the
read address, and edge 4 the edge at which the checker's compare flag
register takes the compare of that word. The limit is four cycles. The
stimulus read ends at edge 3, when the packet builder's read data register
holds the word.

``make read-latency`` measures both reads in a simulation of the whole block,
once on the RTL and once on the routed netlist of run R8 with the kit's cell
models, each with the SRAM's behavioural model. Run E5 measured release
1.1's patched RTL and ECO netlist the same way, and run L6 release 1.3's
patched RTL and final netlist, with the same figures. One line is filled into each
buffer and read back, so every word of every bank is read once, and
single-byte errors at words 0, 511, 512 and 1,023 of both expected buffers
make the compare flag rise where it is timed. The figures are listed below.

===========================  ============  =============  ===  =======  =====
Bank instance                Read ends at  Words          RTL  Netlist  Limit
===========================  ============  =============  ===  =======  =====
u_exp_buffer.u_exp0_bank0    compare flag  0 and 511      4    4        4
u_exp_buffer.u_exp0_bank1    compare flag  512 and 1,023  4    4        4
u_exp_buffer.u_exp1_bank0    compare flag  0 and 511      4    4        4
u_exp_buffer.u_exp1_bank1    compare flag  512 and 1,023  4    4        4
u_stim_buffer.u_stim0_bank0  read data     0 and 511      3    3        3
u_stim_buffer.u_stim0_bank1  read data     512 and 1,023  3    3        3
u_stim_buffer.u_stim1_bank0  read data     0 and 511      3    3        3
u_stim_buffer.u_stim1_bank1  read data     512 and 1,023  3    3        3
===========================  ============  =============  ===  =======  =====

Every other word of the buffers read in the same number of cycles. A copy of
the RTL with one more read stage, and netlist copies with a held bank output
or a late compare flag register, measure five cycles and fail (``make
sim-cases``). The figures are cycle counts without delays, so the slow-corner
timing of the SRAM access is left to sign-off, where edge 2 has 1.11 ns of
setup slack at the slow corner in run R7.
