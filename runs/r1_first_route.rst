.. ----------------------------------------------------------------------------
.. r1_first_route.rst    first routed layout and first whole sign-off run
.. ----------------------------------------------------------------------------

==========================================
R1 and R2: first route and whole sign-off
==========================================

1 Runs
======

R1 took the placed block through the clock trees, timing repair at the slow
and fast corners, global and detailed routing, antenna repair, fill and the
GDS merge, from synthesis in about one minute with 8 threads. A whole
sign-off run on it took 1,090 s. R2 is the same flow at ca46132, after the
port buffer fix below, checked by sign-off for slack and electrical rules
only.

2 Global route overflow
=======================

The first global routes overflowed by 1,662 to 5,560 tracks. The congestion
map showed the overflow where nets pass the SRAM columns through the strips
between the column and the die edge, and at the lower channel mouths. The
upper buffer's last write stage had been placed in the lower channel, and the
ping-pong read merge deep inside the lower channels, so 421 nets had to get
past a column. A script now places the write stage in its own channel and the
read merge with the shared channel registers at the lower channel mouth. That
cut the nets crossing a column to 183.

The figures below are the router's global route of each placement, in tracks
over the adjusted capacity.

================================  ============================  ========  ===========
Placement                         Adjustment, Metal2 to Metal5  Overflow  Nets across
================================  ============================  ========  ===========
as first placed                   0.65 0.50 0.15 0.15           4,215     n/a
as first placed                   0.20 on each                  1,662     n/a
write stage in its channel        0.65 0.50 0.15 0.15           5,560     421
write stage in its channel        0.00 on each                  0         n/a
write stage, merge at the mouth   0.65 0.50 0.15 0.15           4,227     183
write stage, merge at the mouth   0.00 on each                  0         n/a
================================  ============================  ========  ===========

Every derated route reported its overfull edges as having free tracks, so
the adjustment is 0 on every layer. With it the detailed route ended with no
violation, and sign-off's routing and drc checks passed. About 23 % of the
wire length lies off the routing tracks of the upper layers.

3 Clock trees
=============

The SRAM clock pins are taken off the clock net before the tree is built and
joined one level above the leaf buffers of their bank output registers, so
the macro clock is not early by a whole tree. Buffers may stand up to 1,000 um
apart, which took the first trial tree from 28 levels to 7.

.. code-block:: text

   Latency 1546.3 - 1626.9 ps, skew 80.6 ps, largest slew at a register 84.2 ps  (clk, 1252 buffers)
   Latency 819.4 - 842.3 ps, skew 22.8 ps, largest slew at a register 66.4 ps    (hclk, 101 buffers)

Under OCV, A_CLK arrives at 1.30 to 1.40 ns against 1.35 to 1.40 ns at the
capture registers. One bank (u_exp1_bank1) is clocked 19 ps after its worst
capture register, so the plan's rule that the SRAM clock is never later holds
only within that margin. The read path keeps 0.98 to 1.07 ns of slack.

4 Sign-off of R1
================

The whole run gave SIGNOFF FAIL with 25 checks passed. The failing items are
quoted below.

.. code-block:: text

   FAIL  structure    fail unread_input: htrans[0]
   FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
   FAIL  crossings    fail unlisted/func: 472 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[7]
   ERROR record       error run: runs/signoff.csv has no row for csi2_pec

Timing repair after the tree had removed two scan port buffers, so R2 keeps
every port buffer untouchable. The crossings and the unread htrans[0] are
now listed with their reasons in the sign-off configuration. The mutant
survivors get better tests. The record is written once the run passes.

5 Figures
=========

The main figures of both runs are listed below, from sign-off where it ran.

==============================  =========  =========
Figure                          R1         R2
==============================  =========  =========
setup slack, worst (ns)         +0.159     +0.554
hold slack, worst (ns)          +0.087     +0.082
func slow setup / hold (ns)     0.159      n/a
                                / 0.208
func fast setup / hold (ns)     3.118      n/a
                                / 0.087
clock latency (ns)              1.544      n/a
clock skew (ns)                 0.169      n/a
port skew (ns)                  0.062      n/a
clock slew at registers (ps)    58.6       n/a
static IR drop                  0.083 %    n/a
power, workload (mW)            65.2       n/a
wire length (m)                 2.13       n/a
standard-cell area (um2)        570,550    n/a
instances without fill          n/a        24,629
utilization, whole              n/a        44.5 %
south band / centre             n/a        38.2 / 53.0 %
bank channels                   n/a        44.3 to 58.8 %
==============================  =========  =========

drc ran the kit's main rules only (decks.extra_rules false, as a release run
does above 10,000 cells), and density was not checked. The power figure rests
on the typical SRAM model and the workload's activity without cell delays, so
it is an estimate. R1's IR figure feeds each rail over its 20 TopMetal1 pin
shapes, which the chip grid will feed in practice.
