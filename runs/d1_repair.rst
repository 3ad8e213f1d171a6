.. ----------------------------------------------------------------------------
.. d1_repair.rst    release 2.1 repair runs D1 to D4
.. ----------------------------------------------------------------------------

==========================================
D1 to D4: release 2.1, the repaired RTL
==========================================

1 Runs
======

Each run built the 2.1 patched copy from synthesis with ``make repair-gds``
on 8 cores in floorplan B of release 2.0, with 2.0's constraints, flow and
settings. The runs are listed below.

====  ===============================================  ==========================================
Run   Change                                           Result
====  ===============================================  ==========================================
D1    2.0's settings and spare slack table             stopped in spare placement: more than
                                                       100 clusters (FLW-1862), 256 registers
                                                       on their unit's least budget
D2    spare names of three digits from cluster 100     stopped after the tree: port_group_capture_0
                                                       drove an inverter pair, so the port trim
                                                       found none of its 64 registers
D3    the tree of buffers alone (``-no_inverters``)    routed, 0 DRC; 106 clusters; global route
      (the trial layout)                               overflow 8 Metal4 edges; setup +0.348,
                                                       hold +0.058 ns (parasitics and slack)
D4    2.1's own spare slack table from D3's sign-off   SIGNOFF FAIL on the port skew goal
      (``make repair-spare-slack``), with the caps'    (0.147 ns, pending) and the missing
      bins in the reach file (the release layout)      record row alone; 29 checks pass; setup
                                                       +0.244, hold +0.062 ns, 74.093 mW
====  ===============================================  ==========================================

D1 to D4 were made on the working tree of commit 835712d.

2 Spare slack table
===================

The repair adds 252 registers (6,362 against 6,110), among them the copy of
the compared word in the checker and the second D-PHY lane stage, which
2.0's table lacks. Each took the least budget of its unit and clock in the
table (0.155 ns in the checker, 0.183 ns in the builder), whose reach is
short, and D1 stopped at cluster 100, where the spare names ran out of
two digits.

D3 placed 106 clusters from 2.0's table with three-digit names. Its sign-off
parasitics and slack timed it at +0.348 ns setup and +0.058 ns hold, and
``make repair-spare-slack REPAIR_SLACK_SIGNOFF=build/signoff/repair_d3``
wrote ``flow/repair_spare_slack.txt`` from it (6,362 registers, 512 bank
output and 32 CRC-16 state registers left out). Its least clk budget is
0.533 ns, above the 0.40 ns cap of 1.4's spare settings. The reach file
holds only the table's own bins, so every clk register found no reach at
the capped budget and the first D4 build stopped (FLW-1859, 5,190 registers
within 20 um). The reach file of 2.1 now holds the caps' bins (0.40 and
3.40 ns) as well, and D4 placed 83 clusters.

3 Clock tree
============

In D2 the tree builder built the subtree of the capture port group with two
sg13g2_inv_4 under its buffer::

    DEBUG port_group_capture_0 0 port_group_capture_0_net loads 2 A _00638_
    DEBUG   clkbuf_1_0__f_port_group_capture_0_net sg13g2_inv_4
    DEBUG   clkbuf_1_1__f_port_group_capture_0_net sg13g2_inv_4

The port group trim, the SRAM feeds and the edge repairs of 1.4 trace the
tree through buffers, and 2.0's tree holds none but buffers (buf_1 to
buf_16). ``flow/repair.mk`` adds ``-no_inverters`` to the tree builder's
arguments, and D3 and D4 built trees of buffers alone.

4 Release layout
================

D4's figures at sign-off are listed below beside release 2.0's (run C7).

==============================================  ==================  ==================
Figure                                          2.0 (C7)            2.1 (D4)
==============================================  ==================  ==================
Setup, hold slack                               +0.317, +0.062 ns   +0.244, +0.062 ns
Port skew (goal 0.10 ns)                        0.265 ns            0.147 ns
Power, typical (estimate)                       73.125 mW           74.093 mW
Cell area                                       611,560 um2         626,760 um2
Wire length                                     2,197,000 um        2,275,100 um
Spare clusters                                  89                  83
Global route overflow (flow)                    none                none
==============================================  ==================  ==================

Every sign-off check passed on D4 but the port skew goal and the record,
which had no row for the new configuration:

::

    FAIL  goals        9 of 10 items passed, 0 s
            fail port_skew_ns: 0.14681 (at most 0.1)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL csi2_pec_repair (not signed off): 29 passed; failed: goals, record

The figures were then recorded with ``signoff run
signoff/csi2_pec_repair.toml --record``. The port skew stands in
``signoff/pending``: 2.1 keeps 2.0's clock methods, and the late register is
u_cphy_mapper0.out_symbols[1] at 1.612 ns against the clk mean of 1.466 ns.
The power rose by 0.97 mW with the 252 registers and the longer wires, within
the 75.0 mW goal.
