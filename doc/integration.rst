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
north edge. The figures below come from run R6 (runs table), and the power
is an estimate on the typical SRAM model.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die                    2,020.32 x 1,323.00 um, origin at the lower left
Core                   2,000.16 x 1,300.32 um, 10.08 um and 11.34 um margins
Macros                 8 x RM_IHPSG13_1P_512x64_c2_bm_bist, inside the block
Supplies               VDD and VSS, on TopMetal1 vertical straps
Routing                Metal1 to Metal5 for signals, TopMetal1 for supplies
TopMetal2              not used by the block; free for the chip
Power, workload        64.6 mW at the typical corner (estimate)
Static IR drop         0.097 % in the block, fed at its TopMetal1 pins
=====================  ======================================================

2 Pins and placement
====================

The pin order is fixed by the lane front end and the pattern controller and
is given in the interface (csi2_pec interface, section 2). The front end and
the pattern controller abut the south edge, and the AHB fabric reaches the
north edge. The scan pins sit on the west edge. Every signal port has its own
buffer inside the block, and every input is timed against the mean arrival
of its clock at the block's registers, so the chip needs no knowledge of the
block's clock tree to meet the budgets below.

===============  ===========  ============  ===========
Ports            Clock        Input (max)   Output (max)
===============  ===========  ============  ===========
cap_*, tx_*      clk          3.3 ns        3.3 ns
fill_*           clk          3.8 ns        3.8 ns
AHB-Lite, irq    hclk         8.3 ns        9.2 ns
scan_*, test     both, shift  10.0 ns       10.0 ns
===============  ===========  ============  ===========

3 Clocks and resets
===================

clk runs at 120 MHz and hclk at 60 MHz, asynchronous to each other. Both run
at 25 MHz in scan shift. The clock ports expect a driver no weaker than
sg13g2_buf_8. Inside the block clk reaches its registers after about 1.60 ns
and hclk after about 0.79 ns, at the slow corner.

rst_n is asynchronous and is synchronized inside the block. hresetn is the
AHB bus reset and must be released synchronously to hclk, as the fabric does.
Each reset must stay low for at least 8 hclk periods (133.3 ns) with both
clocks running. After rst_n the pattern controller must restart both fill
streams at the first word of a line.

4 Power
=======

The supply pins are the TopMetal1 straps of VDD and VSS, 20 pin shapes each.
The chip grid should join every strap from TopMetal2, by vias on the straps.
The static drop inside the block was 0.097 % of the supply when fed at all
of its pins, so almost all of the 3 % budget is left to the chip grid above
it. The drops of the two levels add, and the chip must keep its own share
below the rest. Where the chip draws wide TopMetal2 lines side by side over
the block, they must keep 5 um apart over runs longer than 50 um (the kit's
TM2.bR); the block itself draws nothing on TopMetal2.

5 Test
======

Full scan uses eight chains: chains 0 to 6 on clk and chain 7 on hclk, each
from scan_in[i] to scan_out[i]. scan_en and test_mode are both 1 in shift and
0 in functional mode. In test_mode the synchronized core reset follows rst_n
directly. The line-buffer SRAMs are not held during shift, so their contents
are lost in scan test.

6 Views
=======

``make views`` writes the views below into ``build/csi2_pec/views/``, from
the final database, and checks them against the final layout.

======================  ====================================================
View                    File
======================  ====================================================
Layout                  csi2_pec.gds
Abstract                csi2_pec.lef
Timing, three corners   csi2_pec_<corner>.lib
Netlist                 csi2_pec.v
Parasitics              csi2_pec_<corner>.spef
Constraints             csi2_pec_func.sdc, csi2_pec_shift.sdc, and
                        csi2_pec_scan.sdc, which either mode reads after its own
Pin order               csi2_pec_pin_order.txt, from the interface's table
======================  ====================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
timing model is written in a session of its own, in functional mode, with
the cell and SRAM Liberty of its corner and the parasitics extracted for it.
The SRAM has no -40 C view, so the fast model uses its fast_1p32V_m55C view.
The platform's extraction rules hold one nominal model, so the three SPEF
files carry the same RC. The abstract closes Metal1 to TopMetal1 over the
whole die and leaves TopMetal2 free. The netlist leaves out fill cells and
keeps the antenna diodes, which load their nets and stand in the GDS. The
constraints take their port delays from the sign-off command's helper
(at_mean_arrival), so the chip's timing sessions need that file or the
figures it gives. There is no timing model of the shift mode.

The bank map and the measured line-buffer read latency are given in the
csi2_pec line buffers document.
