.. ----------------------------------------------------------------------------
.. p1_first_placement.rst    first placements of the full RTL
.. ----------------------------------------------------------------------------

=====================================
P1 to P3: first placement of the RTL
=====================================

1 Runs
======

P1 was the first placement of the whole RTL at DESKEW_DEPTH = 8, with every
unit in place but before the crossing fix below (units as committed up to
7fdd486's parent, built from the working tree). P3 is the same flow at
commit d1b85c6. Both ran the flow through detailed placement with 6 and 4
threads.

2 Crossing outside cdc_bridge
=============================

P1 missed hclk by 1.23 ns. Every failing endpoint was a status copy register
in the register file, captured from the snapshot register of cdc_bridge on
clk. The crossing constraints bound only receivers inside cdc_bridge, so the
path was timed as an ordinary clk-to-hclk path.

.. code-block:: text

   Startpoint: u_cdc_bridge.snapshot[135]$_DFF_P_ (clocked by clk)
   Endpoint: u_reg_file.status_copy[135]$_DFF_P_ (clocked by hclk)
                                    17.023   data arrival time
                                    15.790   data required time
                                    -1.233   slack (VIOLATED)

The plan puts every crossing inside cdc_bridge, so the status copy moved
there rather than the constraint being widened. In the same change the
fabric reset level now crosses from an hclk register, since hresetn itself
arrives 8.3 ns into the hclk cycle and could not meet the one-period bound.

3 Scan chain end and open supplies
==================================

The layout check found the hclk chain ending on a register that captures the
snapshot bus from clk. The stitcher now ends each chain on a register that
captures in its own domain. The flow check found 737 instances with open
supply pins (tie cells rebuilt during placement and the scan port buffers),
since the flow joins supplies only at its final report. Both scripts now run
global_connect where they add cells.

4 Deskew depth
==============

The plan sets DESKEW_DEPTH within 4 to 16 to bring the placed instance count
nearest 31,000. The placed counts by class are listed below.

=================  ======  ======
Class              P1      P3
=================  ======  ======
DESKEW_DEPTH       8       16
scan flops         5,505   6,055
clock gates        81      114
ties               737     805
buffers/inverters  4,713   5,148
logic              9,306   9,906
macros             8       8
all                20,350  22,036
=================  ======  ======

Depth 16 is the nearest to 31,000 that the range allows. The design stays
below the planned size because its units came out smaller than the plan's
estimates (the lane layer about 4,800 cells before scan and buffering
against 7,500 planned). No logic was added to reach a size.

5 Figures
=========

The placed figures are listed below.

======================  ========  ========
Figure                  P1        P3
======================  ========  ========
clk worst setup (ns)    +0.73     +0.99
hclk worst setup (ns)   -1.23     +4.10
clk worst hold (ns)     n/a       -0.61
utilization, whole      37.9 %    41.3 %
south band              35.2 %    37.9 %
centre                  42.2 %    47.7 %
bank channels           23-53 %   32-53 %
======================  ========  ========

Utilization is the plan's definition (standard-cell area over the core not
covered by macros and halos). The hold miss is at the SRAM A_DIN pins, which
need about 1 ns of hold at the slow corner, and is left to repair after the
clock tree. The worst clk setup paths end in the CRC state registers and at
the bank output registers, 0.99 ns inside the period with ideal clocks.

At 41 % the outline is larger than the 53 % target needs. It is recomputed
for the RTL freeze from the routed area.
