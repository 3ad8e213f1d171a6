.. ----------------------------------------------------------------------------
.. m1_metal.rst    release 1.2 metal-only change, runs M0 and M1
.. ----------------------------------------------------------------------------

=======================================
M0 and M1: release 1.2 metal-only change
=======================================

1 Runs
======

Both runs started from the release 1.2 base database (6_final of the spare
stage, taken as built), applied the netlist patch in spare kinds with
``make metal-layout NUM_CORES=4`` and signed off the result with
``signoff run signoff/csi2_pec_metal.toml -j 4``.

=====  =========  =============================================  ==========================================
Run    Commit     Change                                         Outcome
=====  =========  =============================================  ==========================================
M0     f6b413a    first whole run of the 1.2 configuration       28 checks passed; frozen failed on every
                                                                 wire of the change; record had no row
M1     15a2d7d    [frozen] layers names the layers above the     SIGNOFF PASS, 29 checks (--record,
                  change (TopVia1 to TopMetal2)                  figures written to runs/signoff.csv)
=====  =========  =============================================  ==========================================

2 Route to the spares
=====================

The first route held every unchanged net and stopped before routing, since
five used spares (four OR2 and one inverter) stand under Metal2 wires of
other nets that shut their output pins in. The route step now leaves the 79
nets with a Metal1, Via1 or Metal2 shape over a used spare free, and the
router moved 16 of them aside, one clock leaf of hclk among them. The
change then routed in 22 seconds with no violation and no antenna.

3 Frozen layers
===============

M0 listed Metal1 to Metal5 and Via1 to Via4 under [frozen] layers, as the
layers that change. Sign-off reads that list as layers that must stay
unchanged, and failed 9 items on the new wires:

.. code-block:: text

   FAIL  frozen       5 of 14 items passed, 192 s
         fail layer/Metal4: 76 changes: _00823_ (Via3_XY new at 853.92 400.68), ...

M1 lists TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers above the
change, which hold the grid and belong to the chip. Every other figure of
M0 and M1 is the same.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 136 s
   PASS  slack        42 of 42 items passed, 1632 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS csi2_pec_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

4 Before and after
==================

The table below sets release 1.1 (run E7) beside release 1.2 (run M1).

==================================  ===============  ===============
Figure                              Release 1.1      Release 1.2
==================================  ===============  ===============
Setup slack, slow corner            +0.563 ns        +0.563 ns
Hold slack, every corner and mode   +0.085 ns        +0.083 ns
Power, workload, typical            65.0 mW          65.4 mW
Static IR drop                      0.147 %          0.144 %
Port skew                           0.070 ns         0.078 ns
Cells added, removed, moved,        n/a              0, 0, 0, 0
resized
Nets rerouted                       319              130 (bound 456)
==================================  ===============  ===============

The worst hold path of release 1.2 is a clk scan path in the deskew
(``stored[8]`` to ``cfg_phy_sel``/SCD, fast corner), which the change does
not touch. The changed paths, timed by the route step with their own
extraction, meet setup by 2.467 ns and hold by 0.127 ns.

5 Project checks
================

The project checks ran on the 1.2 layout with ``METAL_LAYOUT`` after M1.
Fourteen of fifteen passed: the planted mixed chain failed the chain check,
scan shift passed on all 8 chains (chain 7 has 628 flops, two more than in
1.1), the X check, read latency, SRAM clock and clock report passed, the mask
list passed with only Metal1 to Metal5 and Via1 to Via4 changed, and its
Activ case and the spare count case failed as expected. ``check-layout``
failed on the 108 unused spare flops, which are on no chain and which no
scan enable reaches:

.. code-block:: text

   scan chain 7: 628 flops on hclk
   FAULT: 108 scan flops are in no chain
   FAULT: scan enable reaches 6102 of 6210 scan flops

The layout check of this branch does not yet leave out unused spare flops.
With the check of the release 1.2 base, which leaves them out, the same
layout passed (``scan checks leave out 108 unused spare flops``).

A clean rebuild of the patch and the five stages in other folders gave the
same DEF and netlist, byte for byte, in 37 seconds.

6 Spares beyond the reach
=========================

The count passed with the places of every net that the patch reads, the
reset nets of the new registers included. Counted again after M1 against
the nets of the patch's logic alone, it is short by one OR2 (9 within
165 um) and one OAI21 (9), and two of the spares used stand beyond the
reach of those nets: spare_51_o21ai_0 at 184 um and spare_33_or2_0 at
168 um. The first drives the changed path with the least slack, from
hwdata[3] to u_ahb_slave.hrdata[3] on hclk, with 0.10 pF and a slew of
1.57 ns, and the path meets setup by 2.47 ns. A patch synthesized without
OAI21 needed 10 AND2 and 7 OR2, against 4 and 5 within reach, so no choice
of spare kinds fits the stricter count in this area.

7 Bench of release 1.2
======================

M1's bench was the 1.1 bench on the 1.2 RTL, since the bench cases of
IRQ_TEST were not yet in ``eco/``. A later run applied the release 1.2 bench
patch (``eco/tb_1.2.patch``, as first written, with IRQ_TEST, SOFTWARE and
IRQ_ENABLE[3] cases in the registers, resets and reset_scan runs) to the
build copy and ran ``signoff run signoff/csi2_pec_metal.toml --only
design,bench,gatesim -j 4`` on the M1 layout. The bench passed 16 of 16
items and gatesim 24 of 24, which runs the bench on the synthesized netlist
and on the final netlist of the metal-only change.

8 Not checked
=============

The kit's extra DRC rules were not run on the 1.2 GDS.
