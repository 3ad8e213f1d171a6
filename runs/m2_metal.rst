.. ----------------------------------------------------------------------------
.. m2_metal.rst    release 1.2 metal-only change, strict count, run M2
.. ----------------------------------------------------------------------------

==============================================
M2: release 1.2 on the strict spare count
==============================================

1 Run
=====

M2 rebuilt the metal-only change of release 1.2 on the same 1.2 base and
patch as M1 with ``make metal-layout NUM_CORES=4``, ran the quick project
steps on the result and then ``signoff run signoff/csi2_pec_metal.toml -j 4
--out build/signoff/csi2_pec_metal``.

The spare stage of this build still wrote one reach for every kind, so the
reach table that the count reads (one line ``KIND CLOCK REACH_UM`` for each
kind and clock) was written by hand for M2 and given to make as
``SPARE_REACH_FILE``. It holds 165 um on clk for the drive-2 kinds and
110 um for xor2 and o21ai. On hclk it holds 1,000 um and 725 um, from
``scripts/spare_reach_table.tcl`` run with hclk's worst setup slack of
release 1.1 (+2.944 ns, run E7) and the 0.1 ns margin of plan section 9.2.
The figures below hold for that table only.

2 Cause and fix
===============

The count of M1 measured the reach from every net that the patch reads, the
reset tree of the new registers included, and applied the 165 um of the clk
budget to every kind. Its reach therefore covered most of the die. The count
now measures from the cells on the patch's logic nets alone. Clock, reset and
scan-enable nets are found by the Liberty roles of the pins their buffer
trees reach, and left out. Each cell is held to the reach of its kind for
the clock of the registers that it feeds, and the assignment takes only
spares within that reach. With every kind held to 165 um the count stops,
as the review found:

.. code-block:: text

   [ERROR FLW-1312] too few spares within reach, nothing connected: o21ai on hclk:
     10 needed, 9 within 165 um; or2 on hclk: 10 needed, 9 within 165 um

Every cell of the patch feeds hclk registers only, and with the hclk reach
the count passes:

.. code-block:: text

   kind     clock   reach unused    patch connect within  short
   o21ai    hclk      725     55       10       0     27      0
   or2      hclk     1000     55       10       0     38      0
   Nets joined: 72, the fullest (_01720_) ending with 7 loads

The other review points changed the steps as follows.

- Every pin that the change joins is refused on a net that already has
  eight loads. The count shares the patch's pins out over the logic nets it
  reads before anything is connected, and counts one leaf buffer and two
  buffers for each new register.
- A new flop leaves the leaf that the base parked it on before any room
  test, and a spare leaf buffer is fed only from a net below the register's
  own clock source.
- The route never frees a supply net, and checks each routed net for
  antennas before it saves. ``make check-supply`` compares the VDD and VSS
  wiring of the final DEF with the base's.

3 Result
========

The change used 44 spares in eleven clusters (25, 26, 27, 30, 31, 33, 35,
50, 51, 52, 53), the 42 patch cells and two leaf buffers, with no reset or
scan-enable buffer. Four spares lie beyond 165 um of the patch's logic nets,
all on hclk paths: spare_50_or2_0 (358 um), spare_51_o21ai_0 (184 um),
spare_51_inv_0 (171 um) and spare_33_or2_0 (168 um).

The table below gives the leaf buffers of the new registers.

==========================  =================  ====================================
Register                    Leaf buffer        Fed from
==========================  =================  ====================================
IRQ_ENABLE[3] (spare_30)    spare_30_clkbuf_0  clknet_2_0__f__00541_, below the
                                               configuration clock gate, 120.1 um
IRQ_STATUS[3] (spare_53)    spare_53_clkbuf_0  clknet_2_0__f_hclk, 112.5 um
==========================  =================  ====================================

Of the 114 changed nets, one ends with eight loads (the leaf net that feeds
the first buffer), nine with seven, and the rest with six or fewer. The
route held 26,220 nets, left the 79 nets over used spares free and kept the
two supply nets fixed. It routed with no violation, and ``check_antennas``
found none on any of the 114 routed nets or in the whole layout. The flow
counted 131 nets rerouted: 44 new, 70 with changed pins and 17 moved aside.
The changed paths, 610 endpoints at the slow and fast corners, met setup by
2.777 ns and hold by 0.127 ns, with no slew, load or fanout violation.

The project steps below ran on the M2 layout, each with the layout settings
of ``make signoff``. The count also stopped, as it should, on a missing reach
table, on a table without the o21ai line for hclk, and on the spare stage's
present one-number file. The supply comparison failed on a missing DEF.
``metal-room-case`` was added after the sign-off run, and a rebuild with it
in place gave the same final DEF and netlist, byte for byte.

=====================  ==========  ======================================================
Step                   Time        Result
=====================  ==========  ======================================================
metal-layout           24 s        every stage from the count to the GDS, no error
mask-list              128 s       only Metal1 to Metal5 and Via1 to Via4 differ
mask-list-case         121 s       failed as expected
metal-count-case       2 s         stopped: inv on clk 100 needed, 18 within 165 um
metal-room-case        2 s         stopped: _01674_ would end with 12 loads
check-supply           2 s         VDD 11,206 and VSS 12,950 segments, equal
check-supply-case      3 s         failed as expected on the moved VDD stripe
check-layout           1 s         passed, 108 unused spare flops left out
scan-shift             3 s         8 chains, chain 7 with 628 flops, pass
xcheck                 1 s         pass
=====================  ==========  ======================================================

4 Sign-off
==========

The full run gave SIGNOFF PASS on 30 checks in 22 minutes 21 seconds. The
record check passed 19 of 19 items against the figures that M1 recorded, so
``runs/signoff.csv`` was not written again.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 93 s
   PASS  slack        42 of 42 items passed, 1266 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi2_pec_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The table below sets run M1 beside run M2.

==================================  ===============  ===============
Figure                              M1               M2
==================================  ===============  ===============
Setup slack, slow corner            +0.563 ns        +0.563 ns
Worst hclk setup slack, slow        +1.889 ns        +2.470 ns
Hold slack, every corner and mode   +0.083 ns        +0.083 ns
Power, workload, typical            65.4 mW          65.4 mW
Static IR drop                      0.144 %          0.151 %
Port skew                           0.078 ns         0.108 ns
Cells added, removed, moved,        0, 0, 0, 0       0, 0, 0, 0
resized
Nets rerouted                       130 (bound 456)  131 (bound 456)
Spares used, clusters               44, 10           44, 11
==================================  ===============  ===============

The worst hclk path of M2 runs from haddr[9] to u_ahb_slave.hrdata[3]
through spare_33_or2_0 and spare_35_o21ai_0. The path from hwdata[3]
through spare_51_o21ai_0, the worst of M1, now ends at u_reg_file.irq
through spare_50_or2_0 and meets setup by 3.137 ns.

5 Not checked
=============

The real reach table of the spare stage was not used, so the count's
figures on hclk stand for the hand-written table above. The kit's extra DRC
rules were not run on the 1.2 GDS. Of the project steps of ``make signoff``,
read-latency, sram-clock, clock-report, measure-cases, utilization,
count-cells and the TopMetal2 check and case were not run on M2.
