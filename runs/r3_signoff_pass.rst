.. ----------------------------------------------------------------------------
.. r3_signoff_pass.rst    first whole sign-off run that passed
.. ----------------------------------------------------------------------------

=====================================
R3: clean make signoff, SIGNOFF PASS
=====================================

1 Run
=====

R3 is ``make signoff`` at commit eae3928 from an empty build folder, with 8
threads: synthesis to GDS, the whole sign-off run with ``--record``, and the
project's own checks on the same layout. The sign-off run took 1,099 s and
ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 633 s
   PASS  lvs          10 of 10 items passed, 721 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  crossings    7 of 7 items passed, 769 s
   PASS  slack        42 of 42 items passed, 983 s
   PASS  clocks       16 of 16 items passed, 1098 s
   SIGNOFF PASS csi2_pec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed all passed.

.. code-block:: text

   chain 7: 620 flops, 128 of 128 bits arrived after 620 edges, 0 wrong, 0 unknown: pass
   XCHECK PASS: 9 control outputs known from the assertion to 64 hclk periods after the release
   0 of 9 steps failed

2 What changed since R1
=======================

The crossings and the unread htrans[0] were listed with their reasons, port
buffers were kept through repair, and the bench gained the tests that caught
five more mutants (27 of 30, and 18 of 20 in control logic). Lines and
branches were covered to 100 %, with the frame number wrap excluded.

3 Figures
=========

The figures below are sign-off's, except the counts and the utilization,
which are the project's scripts on the same layout.

==============================  ==========================================
Figure                          R3
==============================  ==========================================
setup slack, slow / typ / fast  +0.554 / +2.390 / +3.131 ns (func)
hold slack, slow / typ / fast   +0.206 / +0.125 / +0.082 ns (func)
shift mode setup / hold         +2.549 / +0.082 ns
clock latency, clk / hclk       1.544 / 0.813 ns (slow)
clock skew, port skew           0.161 ns, 0.061 ns
clock slew at registers         55.4 ps (typical)
static IR drop                  0.082 % (0.98 mV)
power, workload                 65.1 mW (estimate, typical SRAM model)
wire length                     2.12 m, no router violation
placed instances                24,629 without fill (6,057 scan flops)
standard-cell area              569,382 um2
utilization, whole              44.5 %
south band / centre             38.2 % / 53.0 %
bank channels                   44.3 % to 58.8 %
==============================  ==========================================

drc ran the kit's main rules only (decks.extra_rules false, as a release run
does above 10,000 cells), and density was not checked.

4 Open
======

The starting utilization is 44.5 % of the free area against the target of
53 %, because the cells came out smaller than the plan's estimate while the
outline was drawn for it. The outline for the freeze is derived in the
README.

A first try of two outlines at 53 %, with cores of 1,896 x 1,263 um and
1,950 x 1,228 um and the same scripts, stopped at detailed placement with 96
overlaps around the cells that the channel script fixes in place.
The outline change therefore needs that script adapted to the narrower centre
before it can be judged at global route.
