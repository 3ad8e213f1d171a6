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
RM_IHPSG13_1P_512x64_c2_bm_bist behind the wrapper ``lb_sram`` (macro
instance ``u_macro``). Word address bit 9 selects the bank, and bits [8:0]
are the address within it. Only the selected bank is enabled for a read or a
write.

Every bank, its words and the read latency measured on it are listed below.
The latency is given in clk cycles with the words at which it was measured.

==========  ============  ===========================  ============================
Buffer      Line words    Bank instance                Read latency
==========  ============  ===========================  ============================
expected 0  0 to 511      u_exp_buffer.u_exp0_bank0    4 (words 0 and 511)
expected 0  512 to 1,023  u_exp_buffer.u_exp0_bank1    4 (words 512 and 1,023)
expected 1  0 to 511      u_exp_buffer.u_exp1_bank0    4 (words 0 and 511)
expected 1  512 to 1,023  u_exp_buffer.u_exp1_bank1    4 (words 512 and 1,023)
stimulus 0  0 to 511      u_stim_buffer.u_stim0_bank0  not measured
stimulus 0  512 to 1,023  u_stim_buffer.u_stim0_bank1  not measured
stimulus 1  0 to 511      u_stim_buffer.u_stim1_bank0  not measured
stimulus 1  512 to 1,023  u_stim_buffer.u_stim1_bank1  not measured
==========  ============  ===========================  ============================

2 Read latency
==============

The latency is counted from edge 0 to edge 4 of the read path in the
specification (csi2_pec packet emulator and checker, section 4.3). Edge 0 is
the clk edge at which the bank address register of the buffer's control
(``channel_address_q`` in ``u_exp_buffer.u_control``) takes the checker's
``exp_rd_addr``. Edge 4 is the edge at which the checker's compare flag
register (``compare_flag`` in ``u_packet_checker``) takes the compare of that
word. The limit is four cycles.

``make read-latency`` measures it in a simulation of the whole block RTL with
the kit's behavioural SRAM model. One expected line is filled into each
expected buffer and a matching D-PHY packet of 8,192 bytes is received for
each, so every word of both expected buffers is read once. Every word carries
a distinct value, and the word under compare is identified by the value that
the compare flag register takes, not by the checker's own word index. All
2,048 words measured 4 cycles, and no compare flag was set. A copy of the RTL
with one more read stage and a matching payload delay
(``tests/cases/read_extra_stage.patch``, run by ``make sim-cases``) measures
5 cycles and fails.

The stimulus buffers share the bank address, SRAM and bank output register
stages, but their read ends in the packet builder and was not measured. The
figures are RTL cycle counts, so they say nothing of the slow-corner timing of
the SRAM access, which sign-off covers.
