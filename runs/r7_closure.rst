.. ----------------------------------------------------------------------------
.. r7_closure.rst    sign-off of the frozen RTL on the 53 % outline
.. ----------------------------------------------------------------------------

======================================
F2 and R7: closure on the 53 % outline
======================================

1 Runs
======

F2 is ``make signoff`` at commit c68b612, the frozen RTL (8cd3386) on the
outline of F1, with three changes in the flow. Its bench was still the one
written for the earlier RTL, so bench, coverage, mutants and gatesim failed
on the errors run's old threshold, as expected, and every layout, timing and
project check passed. R7 is a clean ``make signoff SIGNOFF_FLAGS=--record``
at commit b902b00, with the new bench, in a fresh clone. It gave SIGNOFF PASS
on 28 checks, with every project step passing, and wrote runs/signoff.csv.
The layout of R7 is that of F2, since nothing that the flow reads changed
between them.

2 Changes since F1
==================

The changes that reached the layout are listed below.

=========================  ===============================================  ================================
Change                     Cause                                            Effect
=========================  ===============================================  ================================
RTL freeze (R3-5, R3-7)    review cases: a short bad-header long packet     bench: errors and reset_release
                           used no line; events after a reset were lost     runs pass, 28/30 and 17/20
                                                                            mutants
SRAM clock join            F1 led its earliest output register by only      154 to 271 ps lead at
                           4 ps at the fast corner (u_stim0_bank1)          placement, 104 ps at least in R7
Global routing kept to     the global router laid a 0.415 um Metal4 grid    0.0 % of the wire off the
the tracks                 over the die when a few edges stayed over,       tracks (22.5 % in R6)
                           and detailed routing used it
=========================  ===============================================  ================================

3 Figures
=========

The figures of R7 are listed below beside F1 and R6.

==============================  ==========  ==========  ==========
Figure                          R6          F1          R7
==============================  ==========  ==========  ==========
verdict                         PASS        FAIL        PASS
die (mm2)                       2.673       2.391       2.391
starting utilization            41.6 %      53.2 %      53.1 %
setup slack, worst (ns)         +0.595      +0.614      +0.563
hold slack, worst (ns)          +0.060      +0.066      +0.094
port skew (ns)                  0.109       n/a         0.071
static IR drop, VDD             0.097 %     n/a         0.147 %
power, typical (mW)             64.6        65.0        64.9
cell area (um2)                 574,867     576,360     575,820
placed instances                25,610      n/a         25,312
wire length (m)                 2.21        2.20        2.20
router violations               0           0           0
wire off the tracks             22.5 %      0.0 %       0.0 %
==============================  ==========  ==========  ==========

F1 failed only on record, against the R6 figures, and on the band height of
check-layout (runs/f1_outline.rst). The IR drop rose as the narrower die
holds 18 VDD straps on TopMetal1, where R6 had 20. F1's port skew and drop
were not kept.

Utilization at placement and after routing, from the utilization check, is
listed below.

=============  ======  ======
Region         Placed  Routed
=============  ======  ======
whole          53.1 %  57.4 %
south band     54.1 %  56.5 %
centre         59.7 %  63.0 %
channel exp0   43.8 %  53.2 %
channel exp1   42.5 %  49.1 %
channel stim0  46.2 %  58.8 %
channel stim1  43.6 %  56.7 %
=============  ======  ======

4 Clock trees
=============

The trees of R7 at the three corners in func mode, from the clock report,
are listed below. Insertion delay is the rising-edge arrival at the
registers' clock pins, and the largest slew is over every pin of the tree.

======  ======  =====  ==============  =====  =======  =====  ======  ============
Corner  Clock   Sinks  Insertion (ns)  Skew   Buffers  Gates  Levels  Largest slew
======  ======  =====  ==============  =====  =======  =====  ======  ============
slow    clk     5,463  1.346 to 1.577  0.231  1,320    110    6 to 8  0.241 ns
slow    hclk    620    0.866 to 0.922  0.056  109      4      5       0.140 ns
typ     clk     5,463  0.849 to 0.979  0.131  1,320    110    6 to 8  0.163 ns
fast    clk     5,463  0.568 to 0.664  0.096  1,320    110    6 to 8  0.133 ns
======  ======  =====  ==============  =====  =======  =====  ======  ============

The largest clk slew lies on the SRAM clock pins, which hang on upper tree
nets. The skew of clk by region at the slow corner is 0.162 ns in the south
band, 0.132 ns in the centre and 0.095 to 0.178 ns in the channels.

Each SRAM clock leads the earliest of its 64 output registers by the margins
listed below (sram-clock).

=============  ===========  ===========
Bank           Slow (ns)    Fast (ns)
=============  ===========  ===========
u_exp0_bank0   +0.362       +0.146
u_exp0_bank1   +0.348       +0.136
u_exp1_bank0   +0.409       +0.156
u_exp1_bank1   +0.297       +0.104
u_stim0_bank0  +0.371       +0.135
u_stim0_bank1  +0.271       +0.133
u_stim1_bank0  +0.330       +0.130
u_stim1_bank1  +0.367       +0.104
=============  ===========  ===========

The earlier SRAM clock costs the SRAM inputs nothing that matters: their
setup slack at the slow corner is 5.47 ns at least (A_MEN), and edge 2 keeps
1.11 ns.

5 Not checked
=============

drc ran the kit's main rules without the extra rules and without density.
The SRAM clock and clock tree figures use the arrival midway between early
and late, so they do not pair a late SRAM clock with an early register
under the 5 % derate; sign-off's slack check covers the paths themselves.
