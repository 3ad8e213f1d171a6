.. ----------------------------------------------------------------------------
.. integration.rst    notes for placing csi2_pec in the chip
.. ----------------------------------------------------------------------------

==============================
csi2_pec integration notes
==============================

1 Block
=======

csi2_pec is delivered as one hardened block with its own power grid. The
tester carries two instances, one for each device-under-test port, and they
share nothing but the supplies. Each instance needs its own lane front end
and pattern controller at its south edge and a port of the AHB fabric at its
north edge. The figures below are those of release 1.1, from run E3 at
commit 43a9fe1 (runs table), which equal release 1.0's (run R8, commit
78e3473) but where stated. The power is an estimate, as section 5 explains.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die                    1,888.32 x 1,266.30 um (2.391 mm2), origin lower left
Core                   1,868.16 x 1,243.62 um, 10.08 um and 11.34 um margins
Macros                 8 x RM_IHPSG13_1P_512x64_c2_bm_bist, inside the block
Instances              25,400 placed, without fill cells (1.0: 25,312)
Supplies               VDD and VSS, on TopMetal1 vertical straps
Routing                Metal2 to Metal5 for signals, TopMetal1 for supplies
TopMetal2              not used by the block; free for the chip
Power, workload        65.0 mW at the typical corner (estimate; 1.0: 64.9)
Static IR drop         0.15 % in the block, fed at its TopMetal1 pins
=====================  ======================================================

2 Pins and placement
====================

The pin order is fixed by the lane front end and the pattern controller and
is given in the interface (csi2_pec interface, section 2). For each of the
two instances the front end and the pattern controller abut the south edge
in that order, lane slice 0 at the west end, and the AHB fabric reaches the
north edge. The scan pins sit on the west edge. South and north pins are on
Metal4 and west pins on Metal3. Every signal port has its own buffer inside
the block, and every input and output is timed against the mean arrival of
its clock at the block's registers. The budgets that the chip must meet at
the block's pins are listed below.

===============  ===========  ============  ============
Ports            Clock        Input (max)   Output (max)
===============  ===========  ============  ============
cap_*, tx_*      clk          3.3 ns        3.3 ns
fill_*           clk          3.8 ns        3.8 ns
AHB-Lite, irq    hclk         8.3 ns        9.2 ns
scan_*, test     both, shift  10.0 ns       10.0 ns
===============  ===========  ============  ============

An input budget is the latest time after the clock's mean arrival at the
block's registers by which the chip delivers the signal at the pin, and an
output budget the time that the chip may take from the pin. The minimum
delays are 0 ns, so the chip must hold each input until the clock has
reached the block's registers.

3 Clocks and resets
===================

clk runs at 120 MHz and hclk at 60 MHz, asynchronous to each other. Both run
at 25 MHz (40 ns) in scan shift. clk enters at the middle of the south edge
and hclk at the north edge. The clock ports expect a driver no weaker than
sg13g2_buf_8. Inside the block clk reaches its registers after 1.35 to
1.58 ns and hclk after 0.87 to 0.92 ns at the slow corner, and the chip's
trees must be balanced to these latencies where they time paths into the
block.

Each SRAM is clocked ahead of the registers that capture its read data. With
the 5 % derate, the late arrival at A_CLK leads the early arrival at the
bank's output registers by 143 ps at the slow corner (u_stim0_bank1) and by
49 ps at the fast corner (u_stim1_bank1) at least, with no credit taken for
the clock path that they share (``make sram-clock``).

rst_n is asynchronous and is synchronized inside the block. hresetn is the
AHB bus reset and must be released synchronously to hclk, as the fabric does.
Each reset must stay low for at least 8 hclk periods (133.3 ns) with both
clocks running. fill_*_ready rises from the third clk edge after rst_n rises,
and an AHB access in the first hclk cycle after hresetn rises is taken
normally (csi2_pec interface, section 3). After rst_n the pattern controller
must restart both fill streams at the first word of a line.

4 Power
=======

The supply pins are the TopMetal1 straps of VDD and VSS, 4 um wide, 18 pin
shapes of VDD and 19 of VSS. The chip grid should join every strap from TopMetal2, by vias
on the straps, and may route TopMetal1 between them. The static drop inside
the block was 0.15 % of the supply when fed at all of its pins, so almost
all of the 3 % budget is left to the chip grid. The drops of the two levels
add, and the chip must keep its own share below the rest. Where the chip
draws wide TopMetal2 lines side by side over the block, they must keep 5 um
apart over runs longer than 50 um (the kit's TM2.bR); the block itself draws
nothing on TopMetal2.

5 Power at the workload
=======================

The power below comes from the activity of the bench's sustained workload
run (32 RGB888 lines of 1,920 pixels each way), taken by the sign-off run of
R8 and read with the extracted parasitics of each corner (``make views``).
It is an estimate. The SRAM's views give each access a fixed energy and no
power on the data outputs, the fast corner uses the SRAM's -55 C view, and
the activity has no glitches, since it comes from a simulation without
delays. Sign-off's own power check gave 64.94 mW at the typical corner from
the same activity.

===============  ==============  ===============  ============  ==========  ===========
Corner           Internal (mW)   Switching (mW)   Leakage (mW)  Total (mW)  SRAMs (mW)
===============  ==============  ===============  ============  ==========  ===========
slow_1p08V_125C  44.12           9.25             0.053         53.43       21.29
typ_1p20V_25C    53.86           10.85            0.010         64.72       26.66
fast_1p32V_m40C  68.75           12.50            0.023         81.27       35.34
===============  ==============  ===============  ============  ==========  ===========

6 Test
======

Full scan uses eight chains: chains 0 to 6 on clk and chain 7 on hclk, each
from scan_in[i] to scan_out[i]. scan_en and test_mode are both 1 in shift and
0 in functional mode. In test_mode the synchronized core reset follows rst_n
directly. The line-buffer SRAMs are not held during shift, so their contents
are lost in scan test. The chip times shift with the shift models and
constraints below, at 40 ns, with 10 ns budgets on the scan ports.

7 Views
=======

``make views RELEASE=1.0`` writes the views below into
``build/csi2_pec/views/`` from the final database and the sign-off run on it
(so it follows ``make signoff``), and checks each against the final layout.
Each later release's views have the same files in its own build folder.

======================  ====================================================
View                    File
======================  ====================================================
Layout                  csi2_pec.gds, with the SRAM layout merged
Abstract                csi2_pec.lef
Netlist                 csi2_pec.v (logical), csi2_pec_physical.v (with
                        fill, antenna and supply connections)
Parasitics              csi2_pec_<corner>.spef
Constraints             csi2_pec_<mode>_<corner>.sdc, flat
Timing models           csi2_pec_<mode>_<corner>.lib
Pin order               csi2_pec_pin_order.txt, from the interface's table
Power                   csi2_pec_power.txt
======================  ====================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the
modes func and shift. Each timing model is written in a session of its own
with only its corner's cell and SRAM Liberty loaded, from its corner's SPEF
and flat constraints, without driving cells. The models leave out the
exceptions that end at a pin (the crossing bounds and the scan outputs). The
kit gives one set of extraction rules, so the wire resistance is the same at
every corner, and the capacitance is scaled by 1.12 at the slow and 0.88 at
the fast corner. The SPEF files are the sign-off extraction's, copied as they
are. The flat constraints have their port budgets as numbers against the mean
clock arrival of their corner, and every exception's reason as a comment,
and source no other file. The abstract closes Metal1 to Metal5 over the whole
die and leaves TopMetal2 free.

The models' setup and hold tables contain the 5 % derate, while their
clock-to-output arcs are written without it. The chip must therefore derate
the models' cell delays as it derates its own cells, and must not derate
their checks (``set_timing_derate`` without ``-cell_check``). Timed so, each
model is compared port by port with the block's own timing at its corner and
mode, from the same constraints and SPEF on the final database. The models
carry no reconvergence credit, so the block's figures are taken without it:
the earliest and latest arrival at each output and the largest setup and
hold margin at each input. Input setup and hold and the late and early
clock-to-output must agree within 1 % or 10 ps, whichever is more. The table
below gives the largest difference found on release 1.1's views
(``checks/arcs_<mode>_<corner>.tsv``), which equal release 1.0's but for
5.3 ps in shift at the slow corner. Ports that the block bounds by an
exception alone (rst_n, and the scan ports in func) are not compared.

===============  ===========  ============  ==============================
Corner           func (ps)    shift (ps)    Group
===============  ===========  ============  ==============================
slow_1p08V_125C  5.4          5.4           AHB inputs, setup against hclk
typ_1p20V_25C    6.3          6.3           AHB inputs, setup against hclk
fast_1p32V_m40C  5.0          5.0           AHB inputs, setup against hclk
===============  ===========  ============  ==============================

The views and their checks take the layout from ``VIEW_ODB``, ``VIEW_DEF``
and ``VIEW_FINAL_GDS``, the sign-off run from ``SIGNOFF_DIR`` and write to
``VIEWS``, so they can be made for another database of the block. ``make
check-views-cases`` must fail each of its faulty copies of the views, among
them a model with one late clock-to-output arc scaled by 1.05, which it did
on release 1.0 and on release 1.1's views of the ECO layout (run E4). A
nineteenth copy makes the early arc of tx_data[11] 3 % later.

8 Release 1.1
=============

Release 1.1 adds the receive VC filter (CTRL[3] RX_VC_FILTER and CTRL[7:6]
RX_VC, csi2_pec interface section 4.1). With RX_VC_FILTER at 0 every port and
register behaves as in release 1.0 but for the read-back of the new fields,
so a chip that never sets it sees release 1.0. Ports, pins, pin order, the
outline, the abstract's pin shapes and the supply pins are unchanged.

The change is an ECO on the routed 1.0 database, and every 1.0 cell stands
where it stood. Release 1.0 holds no spare cells, so the ECO is not a
metal-only change. The front-end layers (Activ, GatPoly and the implants)
and Metal1 change where the 101 new cells stand and fill gave way, and
Metal1 to Metal5 change along the 319 rerouted nets, about 90 of them 1.0
nets that the router moved aside to reach new pins. The grid on Metal5 and
TopMetal1 is unchanged, and nothing is drawn on TopMetal2. The GDS, netlist,
SPEF, timing models and power must therefore all be taken again from the
release 1.1 views.

The 17 new registers are scan flops in the chains of their own clocks:
scan chains 1 and 2 (clk) grow by 1 and 10 flops, and chain 7 (hclk) by 6,
to 6,100 flops in all. The chip's scan patterns must be generated again for
the new chain lengths.

``make views RELEASE=1.1`` writes release 1.1's views from the ECO database
into ``build/csi2_pec_eco/views/``.

9 Release 1.2
=============

Release 1.2 adds an interrupt self-test, so that the chip can test its
interrupt wiring without traffic. The register changes are listed below
(interface, sections 4.1 and 4.3). With IRQ_TEST never written and
IRQ_ENABLE[3] at 0, every port and register behaves as in release 1.1,
except that IRQ_ENABLE[3] reads back as written. Ports, pins, pin order, the
outline and the supply pins are unchanged.

===========  =====  ====  =====  ==============================================
Register     Bit    Type  Reset  Release 1.2
===========  =====  ====  =====  ==============================================
CMD          [4]    WO    0      IRQ_TEST: sets IRQ_STATUS[3] at the edge that
                                 completes the write with OKAY; starts no
                                 command, does not cross to the core
IRQ_STATUS   [3]    W1C   0      SOFTWARE; CLEAR does not clear it
IRQ_ENABLE   [3]    RW    0      enables SOFTWARE onto irq
===========  =====  ====  =====  ==============================================

A CMD write of bit 4 alone completes after one wait state with OKAY, also
while the core is in reset. A driver that tests the interrupt writes
IRQ_ENABLE[3], then CMD with 0x10, sees irq rise and clears it by writing 8
to IRQ_STATUS.

The change is made in metal alone on the release 1.2 base, whose spare cells
it uses. No cell is added, removed, moved or resized, and fill is unchanged.
The XOR of the two GDS files by layer (``make mask-list``) finds only the
layers below changed, so a chip built on the 1.2 base's front-end masks takes
new masks for these layers alone.

===========  ==========  ==========  =============  ===============
GDS layer    Name        XOR shapes  XOR area um2   Shapes in 1.2
===========  ==========  ==========  =============  ===============
19/0         Via1        103         3.397          2,809,489
10/0         Metal2      456         465.902        3,364,451
29/0         Via2        520         18.702         1,330,965
30/0         Metal3      384         910.623        1,348,968
49/0         Via3        270         9.747          682,775
50/0         Metal4      183         1,279.472      178,939
66/0         Via4        104         3.754          150,498
67/0         Metal5      50          264.741        46,350
===========  ==========  ==========  =============  ===============

Metal1 did not change in this release, since the router reached every
joined pin with a Via1 from Metal2. A later change may still need Metal1,
because every spare pin lies on it.

The grid on Metal5 and TopMetal1 is unchanged, and nothing is drawn on
TopMetal2. The abstract (``csi2_pec.lef``) and the pin order of release 1.2
are byte-equal to release 1.1's (runs E7 and E8), so the chip's floorplan
and routing need no change. The netlist, SPEF, timing models and power
change with the wiring, so they must be taken from the release 1.2 layout.

The two new registers are spare scan flops of the 1.2 base, stitched into
scan chain 7 (hclk), which grows by 2 flops. The chip's scan patterns must be
generated again for that chain. The other spare flops stay on no chain.

The 1.2 base holds 65 clusters of 17 spare cells (plan, section 9), placed
as ``doc/spares.png`` shows and listed with their places in
``build/csi2_pec_spare/spares.tsv``. Release 1.2 uses 43 of them, and the
metal-only stage's report ``build/csi2_pec_metal/reports/metal_assign.txt``
names each. A later change on the same front-end masks starts from the 1.2
database and its unused spares.

10 Release 1.3
==============

Release 1.3 has the function, ports, registers and limits of release 1.2, and
draws less power on the same workload. It is a new full-mask layout, built
from synthesis to GDS by the project's flow, that would replace 1.2 at the
next base-layer spin. The outline, macro places and orientations, pins, pin
order, supply pins and grid are those of 1.2. The pin order of release 1.3
is byte-equal to release 1.2's (runs L6 and E8), and so is the abstract
(``csi2_pec.lef``) but for the antenna figures of its pins (area, side area,
cut area, diffusion area and ratios), which follow the new wiring behind
each pin. The chip's floorplan and routing need no change, but its antenna
check must take the 1.3 abstract. Every other view is new: the GDS, the
netlists, the SPEF and the Liberty models of both modes at the three corners
must be taken from the release 1.3 layout. The 1.3 models agree with the
block's own timing within the tolerance of section 7. Run L6 reported their
early transmit arcs at the slow corner 54 ps faster than the block, which was
a fault of the check, since corrected.

Each bank's output registers have a clock gate of their own, so only the
banks being read take a clock (csi2_pec line buffers, section 1). No port
sees a difference, and the read latency stays four cycles. The power at the
workload by corner is given below, from the activity of run L6 and the
extracted parasitics of each corner (``make views``), an estimate as in
section 5. Sign-off's own power check gave 61.73 mW at the typical corner.

===============  ==============  ===============  ============  ==========  ===========
Corner           Internal (mW)   Switching (mW)   Leakage (mW)  Total (mW)  SRAMs (mW)
===============  ==============  ===============  ============  ==========  ===========
slow_1p08V_125C  41.90           8.81             0.055         50.77       21.29
typ_1p20V_25C    51.15           10.31            0.011         61.48       26.66
fast_1p32V_m40C  65.50           11.85            0.024         77.37       35.34
===============  ==============  ===============  ============  ==========  ===========

The clocks reach the registers later than in 1.2. At the slow corner clk
reaches them after 1.49 to 2.01 ns and hclk after 0.91 to 0.97 ns. The chip's
trees must be balanced to the latencies of the release 1.3 models where they
time paths into the block. Each SRAM clock pin is driven by a buffer of its
own from the ungated clk tree, and leads the bank's output registers by 127
ps at the slow corner and 7 ps at the fast one at least, late SRAM clock
against early registers with the 5 % derate.

Scan uses the same eight chains, each stitched again by place in the new
layout: chains 0 to 6 hold 783 or 784 clk flops, the eight new enable flops
of the bank gates among them, and chain 7 the 628 hclk flops. The chip's
scan patterns must be generated again. The 186 spare flops of 1.3's 93
clusters stay on no chain.

Release 1.3 carries spare clusters of its own, 93 clusters of 17 cells and
465 tie cells, by the method of the 1.2 base, so that a change after its
base layers are made can be done in metal alone. Every clock net keeps one
load free for such a change.

11 Release 1.3.1
================

Release 1.3.1 is a layout revision of release 1.3, with the function, ports,
registers, limits and power goal of 1.3, and it replaces 1.3 as the layout
for the next base-layer spin. Its clock network is rebuilt, so that every
clock edge in the block stays within 0.25 ns, and every pin switches within
1.0 ns (plan, section 12). The outline, macro places and orientations, pins,
pin order, supply pins and grid are those of 1.3. Sign-off holds the ports,
pins, pin order and outline to 1.3's final database, and
``check-view-pin-order`` holds the abstract's pins to the pin order file.
Sign-off's frozen check found the ports, pins, pin order and outline equal
to 1.3's in run N7. The abstract equals 1.3's but
for the antenna figures of its pins, which follow the new wiring behind each
pin, so the chip's floorplan and routing need no change and its antenna
check must take the 1.3.1 abstract. Every other view is renewed. The GDS,
the netlists, the SPEF and the Liberty models of both modes at the three
corners must be taken from the release 1.3.1 layout.

Each clock pin drives one sg13g2_buf_16 placed beside it, which drives the
block's tree. The chip's trees must be balanced to the latencies of the 1.3.1
models where they time paths into the block. At the slow corner clk reaches
the registers after 1.499 ns and hclk after 1.001 ns on average (run N7;
1.3: 1.683 and 0.935 ns). Each SRAM clock
pin is held to lead the bank's output registers by at least 40 ps at the
slow and fast corners, late SRAM clock against early registers with the 5 %
derate (``make sram-clock``).

The power at the workload by corner comes from the activity and extracted
parasitics of the 1.3.1 sign-off run (``make views``, run N7), an estimate as
in section 5, and is listed below.

==================  ===========  ===========  ==========
Corner              Total, mW    SRAMs, mW    1.3, mW
==================  ===========  ===========  ==========
slow_1p08V_125C     51.30        21.29        50.77
typ_1p20V_25C       62.10        26.66        61.48
fast_1p32V_m40C     78.09        35.34        77.37
==================  ===========  ===========  ==========

Sign-off's own typical figure is 62.35 mW.

The scan chains are stitched by place in the new layout, as in 1.3, so the
chip's scan patterns must be generated again. The spare clusters are placed
by the method and reach of 1.3, and every clock net keeps one load free. The
trunk nets are sized to take a spare leaf buffer at the spare flop's clk
reach within 0.25 ns, which the trial count checks on the final layout.

The early transmit arcs of 1.3's models failed the port arc check (section
10). Record N0 found the fault in the check rather than in the models, and it
is mended in the check. In run N7 the 1.3.1 views passed all eight view
checks. Their pin order file is byte-equal to 1.3's, and their abstract
equals 1.3's in every line but the pins' antenna figures.

12 Release 1.4
==============

Release 1.4 is the 140 MHz grade of the block: clk at 7.143 ns, so 2.24 Gb/s
a D-PHY lane and 980 Msym/s a C-PHY trio, and a lane skew of up to 114 ns
that the deskew absorbs (plan, section 13). hclk (60 MHz), scan shift
(25 MHz) and the port budgets in ns are those of 1.3.1, so the lane front
end, the pattern controller and the fabric keep their timing. The function,
ports and registers are those of 1.3 and 1.3.1.

It is a drop-in for 1.3.1. The outline, macro places and orientations,
pins, pin order, supply pins and grid are 1.3.1's, and sign-off's frozen
check held the ports, pins, pin order and outline to 1.3.1's final DEF in
run G6. The abstract's pins and the pin order file are those of 1.3.1, and
``check-view-pin-order`` holds them to the interface's table. The chip must
take every other view from the 1.4 layout: the GDS, the netlists, the SPEF,
the Liberty models of both modes at the three corners and the constraints,
which time clk at 7.143 ns and list each crossing's receiving pin.

At the slow corner clk reaches the registers after 1.479 ns and hclk after
0.961 ns on average (run G6; 1.3.1: 1.499 and 1.001 ns). Each SRAM clock
leads the bank's output registers by at least 0.35 ns at the slow corner and
40 ps at the fast corner, late SRAM clock against early registers with the
5 % derate (``make sram-clock``: 423 and 166 ps in G6). The read path from
the SRAMs keeps +0.320 ns at the slow corner, the least setup slack of the
block.

The power at the workload by corner comes from the activity and extracted
parasitics of the 1.4 sign-off run, an estimate as in section 5, and is
listed below.

==================  ===========  ===========  ============
Corner              Total, mW    SRAMs, mW    1.3.1, mW
==================  ===========  ===========  ============
slow_1p08V_125C     59.52        24.81        51.30
typ_1p20V_25C       72.05        31.07        62.10
fast_1p32V_m40C     90.60        41.19        78.09
==================  ===========  ===========  ============

Sign-off's own typical figure is 72.359 mW, against the goal of 75.0 mW.
The 1.3.1 figures are at 120 MHz.

In run G6 the 1.4 views passed all eight view checks (``make views
RELEASE=1.4``, which writes them to ``build/csi2_pec_140/views``).

The scan chains are stitched by place in the new layout, so the chip's scan
patterns must be generated again. The spare clusters (87) are placed by each
register's own reach, and every clock net keeps one load free.

13 Release 2.0
==============

Release 2.0 is release 1.4 in a smaller outline (plan, section 14): the
same function, ports, registers, constraints and 140 MHz grade, with a die
of 2.240 mm2 in place of 2.391 mm2. It is no drop-in for 1.4. The chip
places it anew, and the lane front end and the pattern controller still abut
its south edge in the same pin order. Its outline is listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die                    1,869.12 x 1,198.26 um (2,239,710 um2), origin lower
                       left
Core                   1,848.96 x 1,175.58 um, 10.08 um and 11.34 um margins
Macros                 8 x RM_IHPSG13_1P_512x64_c2_bm_bist, two columns of
                       four at the west and east core edges, the top banks at
                       the north core edge
Instances              28,518 placed, without fill cells (1.4: 27,956)
Supplies               VDD and VSS, on TopMetal1 vertical straps 100.8 um
                       apart
Power, workload        73.125 mW at the typical corner (estimate; 1.4:
                       72.359)
Static IR drop         0.256 % on VDD and 0.081 % on VSS
=====================  ======================================================

The pins keep the order of the interface on every edge, at new positions,
which are listed below (pin centres, in um from the die's lower left corner).
The abstract (``csi2_pec.lef`` of the views) and the pin order file give
every pin.

======  =====  ==================================  ==================================  ==========
Edge    Pins   First                               Last                                Pitch
======  =====  ==================================  ==================================  ==========
south   272    cap_data[0] at x = 20.16            fill_exp_ready at x = 1,848.96      6.72 to
                                                                                       7.20 um
north   89     hclk at x = 814.56                  irq at x = 1,054.08                 2.40 to
                                                                                       2.88 um
west    18     scan_en at y = 21.42                scan_out[7] at y = 258.30           13.86 to
                                                                                       14.28 um
======  =====  ==================================  ==================================  ==========

Pins stand on the 0.48 um tracks of Metal4 (south and north) and the
0.42 um tracks of Metal3 (west), so the pitch of an edge varies by one
track. Sign-off's frozen check held the ports and the pin order of each
edge to 1.4's final DEF in run C7.

At the slow corner clk reaches the registers after 1.629 ns and hclk after
0.950 ns on average (run C7; 1.4: 1.479 and 0.961 ns). Each SRAM clock leads
its bank's output registers by at least 493 ps at the slow corner and
202 ps at the fast one, late SRAM clock against early registers with the
5 % derate (1.4: 423 and 166 ps). The read path from the SRAMs keeps
+0.317 ns at the slow corner. The port skew is 0.265 ns at the slow corner
against the goal of 0.10 ns, within the limit of 0.5 ns that the port
budgets assume (plan, section 14), 0.120 ns at the fast corner.

The chip must take every view from the 2.0 layout: the GDS, the abstract,
the netlists, the SPEF, the Liberty models of both modes at the three
corners and the constraints, which are 1.4's. ``make views RELEASE=2.0``
writes them to ``build/csi2_pec_compact/views``. The scan chains are stitched by place in the new layout, so
the chip's scan patterns must be generated again. The spare clusters (89)
are placed by each register's own reach from 2.0's own slack.

14 Release 2.1
==============

Release 2.1 is release 2.0 with four receive and transmit faults of the RTL
mended (plan, section 15), laid out afresh in 2.0's outline. It is a drop-in
for 2.0: the die, core, macro places, pin positions and pin order, supplies,
constraints, clocks and port budgets are 2.0's, and sign-off's frozen check
held the ports, pin shapes, pin order and outline to 2.0's final DEF in run
D4. The abstract has 2.0's size and pins, with the antenna figures of the new
wiring behind each pin. Its figures are listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die, core, macros      as 2.0 (section 13)
Instances              28,515 placed, without fill cells (2.0: 28,518)
Power, workload        74.093 mW at the typical corner (estimate; 2.0:
                       73.125)
Static IR drop         0.178 % on VDD and 0.087 % on VSS
=====================  ======================================================

Releases 1.0 to 2.0 keep the four faults while they stay as laid out, and
2.1 is the release that mends them. A chip built with an earlier release
must avoid the cases of plan section 15.1: a CLEAR while mismatches are
counted, an APPLY of PHY_SEL or TX_EN in the last cycles of a transmit gap
or between bursts, and an APPLY of RX_EN while a burst arrives. At the ports
2.1 differs from 2.0 in those cases alone and in one cycle more from the
end of a blanking to a D-PHY burst.

At the slow corner clk reaches the registers after 1.466 ns and hclk after
0.936 ns on average (run D4; 2.0: 1.629 and 0.950 ns). Each SRAM clock
leads its bank's output registers by at least 413 ps at the slow corner
and 151 ps at the fast one, late SRAM clock against early registers with
the 5 % derate. The read path from the SRAMs keeps +0.244 ns at the slow
corner. The port skew is 0.147 ns at the slow corner against the goal of
0.10 ns, within the limit of 0.5 ns that the port budgets assume, and
0.080 ns at the fast corner.

A chip that takes release 2.1 takes every view from the 2.1 layout (``make
views RELEASE=2.1`` writes them to ``build/csi2_pec_repair/views``). The
scan chains are stitched by place in the new layout, so the chip's scan
patterns must be generated again. The spare clusters (83) are placed by
each register's own reach from 2.1's own slack.

Release 2.1 keeps the two receive faults of plan section 16.1 while it
stays as laid out, and release 2.2 is the release that mends them. A chip
built with 2.1 must not apply RX_EN while a lane runs more than one burst
ahead of a slower one, and must expect a burst with a lane missing to wait
for that lane's next burst when it began while two earlier bursts were
still collected.

15 Release 2.2
==============

Release 2.2 is release 2.1 with two receive faults of the RTL mended (plan,
section 16), laid out afresh in 2.0's outline. It is a drop-in for 2.1: the
die, core, macro places, pin positions and pin order, supplies,
constraints, clocks and port budgets are 2.1's, which are 2.0's, and
sign-off's frozen check held the ports, pin shapes, pin order and outline
to 2.1's final DEF in run H2. The abstract has 2.1's size and pins, with
the antenna figures of the new wiring behind each pin. Its figures are
listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die, core, macros      as 2.0 (section 13)
Instances              28,745 placed, without fill cells (2.1: 28,515)
Power, workload        73.674 mW at the typical corner (estimate; 2.1:
                       74.093)
Static IR drop         0.207 % on VDD and 0.081 % on VSS
=====================  ======================================================

At the ports 2.2 differs from 2.1 in the cases of plan section 16.1.

At the slow corner clk reaches the registers after 1.464 ns and hclk after
0.938 ns on average (run H2; 2.1: 1.466 and 0.936 ns). Each SRAM clock
leads its bank's output registers by at least 457 ps at the slow corner
and 181 ps at the fast one, late SRAM clock against early registers with
the 5 % derate. The worst setup path, in the checker's CRC-16, keeps
+0.292 ns at the slow corner. The port skew is 0.069 ns at the slow corner, within the goal of
0.10 ns and the limit of 0.5 ns that the port budgets assume, and 0.038 ns
at the fast corner.

A chip that takes release 2.2 takes every view from the 2.2 layout (``make
views RELEASE=2.2`` writes them to ``build/csi2_pec_receive/views``). The scan chains are stitched by
place in the new layout, so the chip's scan patterns must be generated
again. The spare clusters (80) are placed by each register's own reach
from the slack of 2.2's trial layout (run H1). Three CRC-16 data registers
of the checker lie beyond their reach at the release layout's slack, so a
change there must be timed after its route (plan, section 16.4).

Release 2.2 keeps one receive fault while it stays as laid out, and release
2.3 is the release that mends it. Its capture numbers the lanes' bursts
apart from the deskew after a dropped burst and at a C-PHY deadline, so an
APPLY of RX_EN after such a burst can give the lanes of one burst different
decisions, with bursts lost or counted as overruns for the rest of the
stream (plan, section 17.1).

16 Release 2.3
==============

Release 2.3 is release 2.2 with its receive RX_EN decision moved into the
deskew (plan, section 17), laid out afresh in 2.0's outline. It is a
drop-in for 2.2: the die, core, macro places, pin positions and pin order,
supplies, constraints, clocks and port budgets are 2.2's, which are 2.0's,
and sign-off's frozen check held the ports, pin shapes, pin order and
outline to 2.2's final DEF in run J3. Its figures are listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die, core, macros      as 2.0 (section 13)
Instances              29,235 placed, without fill cells (2.2: 28,745)
Power, workload        74.097 mW at the typical corner (estimate; 2.2:
                       73.674)
Static IR drop         0.248 % on VDD and 0.107 % on VSS
=====================  ======================================================

At the ports 2.3 differs from 2.2 in the cases of plan section 17.1. Every
lane burst takes the RX_EN of the burst it is merged into, which is taken
when the first word of the burst's first lane reaches the deskew, 4 clk
edges later than in 2.2 on D-PHY and 8 later on C-PHY for a burst with one
preamble word. A burst that began with RX_EN 0 changes no counter, flag,
FAIL register or event, and its drop counts only where it discards a later
burst that began with RX_EN 1. With RX_EN at 0 the lane units and the
deskew run on the capture traffic.

At the slow corner the worst setup path, in the checker's CRC-16, keeps
+0.285 ns, and the least hold slack is +0.059 ns at the fast corner. Each
SRAM clock leads its bank's output registers by at least 404 ps at the
slow corner and 157 ps at the fast one, with the 5 % derate. The port skew
is 0.309 ns at the slow corner, within the limit of 0.5 ns that the port
budgets assume and over the goal of 0.10 ns, and 0.151 ns at the fast
corner. Two clock nets miss the clock edge bound of 0.25 ns at the slow and
typical corners, 0.331 ns at sram_clock_buffer_7/A and 0.272 ns at
clkbuf_leaf_49_clk/A, within the 1.0 ns transition limit of sign-off; both
stand in ``signoff/pending``.

The chip must take every view from the 2.3 layout. ``make views`` writes
them to ``build/csi2_pec_decision/views``. The scan chains are stitched by
place in the new layout, so the chip's scan patterns must be generated
again. The spare clusters (70) are placed by each register's own reach
from the slack of 2.3's trial layout (run J1). Two CRC-16 data registers of
the checker lie beyond their reach at the release layout's slack, so a
change there must be timed after its route (plan, section 17.4).

17 Not checked
==============

The sign-off drc ran the kit's main rules without its extra rules. These
were run on the hand-off GDS by ``make check-view-drc``
(``signoff/csi2_pec_drc.toml``), which found no marker on release 1.0 in
39 minutes, the extra rules on one core, and none on release 1.1's GDS
(862 rules), on the layout of runs E3 and E4 in 48 minutes and on that of
the release run E7 in 42 minutes. On release 1.2's GDS of run E8 they found
none either, in 15 minutes on six cores, and on release 1.3's GDS of run L6
none, in 20 minutes on four cores. On release 1.3.1's GDS of run N7 and
on release 1.4's of run G6, release 2.0's of run C7, release 2.1's of
run D5 and release 2.2's of run H3 (862 rules each) they found none either.
They were not run on release 2.3's GDS, and 2.3's views were not built or
checked in its runs. No run checked the density rules, since
fill is left to the chip, or the inside of the SRAMs, which are the kit's. The physical netlist was not run through LVS of its own (sign-off's
LVS compares the GDS with the database). The models were compared with the
block's own timing but not with flat timing of a chip.

The bank map and the measured line-buffer read latency are given in the
csi2_pec line buffers document.
