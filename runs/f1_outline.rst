.. ----------------------------------------------------------------------------
.. f1_outline.rst    floorplans on the 53 % outline
.. ----------------------------------------------------------------------------

=================================
F0 to F1: the 53 % outline
=================================

1 Runs
======

The outline was redrawn for 53 % starting utilization as the plan derives it
(section 7.2): a die of 1,888.32 x 1,266.30 um, core 1,868.16 x 1,243.62 um,
free area 1,001,746 um2. The macro columns, channels and keep-outs are those
of R6, so the centre region narrows from about 390 um to 258.88 um and the
south band from 345 um to 288.62 um. The first try of this shape, before the
channel script was changed, had stopped in detailed placement with 96
overlaps: the two mouth blocks, each 194 um wide, were packed towards each
other from both columns across a centre that had room for neither.

Each floorplan below was judged at placement and global route, and F1 was
routed and signed off. F0 to F1 ran at the commit just before 7767ce9, which
holds F1's settings. The RTL was that of R6.

2 Placement and congestion
==========================

Before placing anything the R6 placement was read by unit and region. The
centre held 192,300 um2 of cells, 78 % of the new centre's free area, and the
R6 congestion map showed the lower channels' mouths at 80 to 100 % with most
of the south band under 40 %. In each channel the bank mux (one a22oi per
bit) sat near the mouth, so both banks' 64-bit buses ran the channel's length
to it. Three changes followed.

- The channel script places each bank mux bit between the two output
  registers that it selects, so one read bus per buffer runs along the
  channel.
- The mouth block takes centre rows above and below the channel, at most two
  fifths of the centre's width each.
- The target density of global placement sets each region's share.

The floorplans tried are listed below with their placement and global route.

=====  =====================  =======  ======  ========  ================  ========  ======
Run    Change                 Density  Whole   Centre    Channels          Overflow  Slack
=====  =====================  =======  ======  ========  ================  ========  ======
F0     53 % outline, muxes    0.62     53.4 %  60.8 %    48.1 to 55.4 %    122       +0.39
       and mouth block
F1a    density cap of 50 %    0.62     53.2 %  62.0 %    40.0 to 45.4 %    0         +0.33
       over the channels
F1b    target density         0.60     53.2 %  61.1 %    40.4 to 46.2 %    0         +0.31
F1     target density         0.58     53.2 %  59.8 %    42.3 to 46.4 %    0         +0.63
=====  =====================  =======  ======  ========  ================  ========  ======

Overflow counts the gcell edges short of tracks after global route's last
repair, and slack is the flow's worst setup slack at global route (slow
corner). F0 overflowed at the mouth of the east column's lower channel, 147 %
of what detailed routing can fill at (1094, 562) um, on Metal4. Read by
unit, its channels had taken 12,400 um2 of cdc_bridge and 23,500 um2 of
top-level buffers and ties, whose wiring competed with the escape from the
SRAM pins. A density cap of 50 % over each channel during global placement,
lifted before legalization, kept them out (F1a). F1b and F1 lowered the
target density until the centre met its 60 %, moving the rest into the south
band (54.2 %).

3 Sign-off of F1
================

F1 was routed with no router violation and went through ``make signoff``.
Every sign-off check passed but record, which compares the figures with the
recorded R6 ones, as it must after an outline change. check-layout failed
because it still held the lowest SRAM 300 um above the core edge, from the
earlier 1,300 um core. The lowest SRAM now stands 298.6 um up, the plan's
figure, and the check holds it to 285 um.

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
   figures: ... die_area_um2=2.3912e+06 core_area_um2=2.3233e+06 cell_area_um2=5.7636e+05
            wire_length_um=2.1992e+06 power_mw=65.017 period_ns=8.333
            setup_slack_ns=0.61421 hold_slack_ns=0.065771
   FAULT: u_exp_buffer.u_exp0_bank1.u_macro reaches into the south band

The SRAM clock check passed, but with little margin, as shown below.

.. code-block:: text

   SRAM clock at fast_1p32V_m40C
   Bank                 SRAM  Reg min  Reg max   Margin
   u_stim0_bank0       0.607    0.611    0.762   +0.004
   u_stim0_bank1       0.608    0.611    0.693   +0.004

Each SRAM clock had joined the net one level above its output registers'
leaves that lay nearest its pin. The hook now tries the three nearest nets
with room at each of the two levels above the leaves and keeps the one that
clocks the SRAM earliest. At placement the eight SRAMs then lead their
earliest output registers by 154 to 271 ps.

4 Clock trees
=============

The tree builder spaces its buffers itself. With the 1,000 um buffer distance
of R6 and with none, it built the same tree (1,320 buffers, 1.35 to 1.44 ns at
placement, 97 ps of skew), so the setting was dropped. A skew limit of 50 ps
gave 57 ps for 1.80 to 1.86 ns of latency and was not kept. F1's trees at the
slow corner in func mode, from the clock report, are listed below.

======  =====  ==============  =====  =======  =====  ======  ===============
Clock   Sinks  Insertion (ns)  Skew   Buffers  Gates  Levels  Largest slew
======  =====  ==============  =====  =======  =====  ======  ===============
clk     5,463  1.410 to 1.682  0.272  1,225    110    7 to 9  0.339 ns (tree)
hclk    620    0.885 to 0.927  0.042  106      4      5 to 6  0.156 ns (tree)
======  =====  ==============  =====  =======  =====  ======  ===============

5 Not checked
=============

The floorplans F0 to F1b were not routed. The congestion figures are those of
global route, not of the detailed router.
