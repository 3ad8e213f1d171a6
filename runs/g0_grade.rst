.. ----------------------------------------------------------------------------
.. g0_grade.rst    release 1.3.1 timed at 7.143 ns, before any change
.. ----------------------------------------------------------------------------

=============================================
G0: what limits release 1.3.1 at 140 MHz
=============================================

1 Run
=====

Release 1.3.1's layout (run N7) was timed at the slow corner with the
parasitics of its release sign-off run and the effective constraints that
sign-off wrote, with only the clk period changed. ``make period-probe``
(scripts/period_probe.tcl) does this and groups the clk setup endpoints by
class. It was run at 7.143, 7.5 and 8.333 ns before any 1.4 file but the
locked limits and the constraints was written (24c2436). The endpoint counts
are data pins, so each scan flop counts its D and SCD pins.

.. code-block:: text

   make period-probe PROBE_SIGNOFF=<N7 build>/build/signoff/release_lpb PROBE_PERIOD=7.143

2 Endpoint classes at 7.143 ns
==============================

The table below gives each class at 7.143 ns with the slack at the two
other periods.

===============================  =========  ===========  =======  ==========  ==========  ==========
Class                            Endpoints  Below 0.2    Failing  7.143 ns    7.5 ns      8.333 ns
===============================  =========  ===========  =======  ==========  ==========  ==========
CRC-16 of checker and builder    183        53           32       -0.236      +0.121      +0.954
Bank output registers (512)      1,024      192          0        +0.090      +0.447      +1.280
Fill input to ready_q            3          1            0        +0.153      +0.510      +1.343
packet_checker lines_owed        48         1            0        +0.188      +0.545      +1.378
Configuration gate enable        1          0            0        +0.810      -0.886      +3.304
Every other clk endpoint         11,676     0            0        +0.439      +0.796      +1.629
===============================  =========  ===========  =======  ==========  ==========  ==========

At 8.333 ns the gate enable's least slack comes from the core reset
synchronizer. The path from held_command[0] has +6.262 ns there
(``make gate-enable-slack``).

3 Causes
========

CRC-16. The worst path runs from u_packet_checker.u_crc16_unit.stage_start
through an inverter pair, a NOR3 and an A21OI into 17 levels of XOR2 and
XNOR2 of drive 1, each 0.26 to 0.50 ns with edges of 0.26 to 0.39 ns, to
out_crc[1]. The netlist was built for area at 8.333 ns and the power
recovery of 1.3 kept the small cells, so the tree is deep and weak.

Bank outputs. u_exp0_bank0's clock reaches its SRAM at 1.192 ns through
sram_feed_repeater_1 and sram_clock_buffer_0, and its output registers at
1.416 ns through the bank's output gate and three levels below it. The
SRAM's clock-to-DOUT is 6.769 ns with the 5 % derate and the scan flop's
setup 0.314 ns, so with 0.25 ns of uncertainty the path needs 7.333 ns less
the lead of 0.224 ns. The class is set by the SRAM, and only an earlier SRAM
clock lets it close.

Fill ready. fill_exp_last arrives at 5.594 ns (3.8 ns of input delay after
the mean clock arrival) on a 97 fF net to the ready logic in the channel of
the expected banks. The input net and the logic behind it are long, not
deep.

lines_owed. A 16-bit down counter that ripples from cfg_rx_vc through 17
cells, built for area at 8.333 ns.

Gate enable. The path from the hclk register held_command[0] to the enable
of u_cdc_bridge.u_config_gate is not under the crossing exceptions, which
cover register pins of cdc_bridge alone. It is timed between the nearest
edges of two asynchronous clocks: hclk at 33.334 ns against clk at
35.715 ns at 7.143 ns, 2.381 ns apart, and 1.667 ns apart at 7.5 ns.

4 What follows
==============

Synthesis at 7.143 ns for the CRC-16 and lines_owed classes, the SRAM clocks
advanced from an earlier point of the tree for the bank outputs, and the
gate enable under the crossing exceptions by name, checked by
``make crossing-coverage``. The fill ready path is left to placement and
repair, whose slack it keeps.
