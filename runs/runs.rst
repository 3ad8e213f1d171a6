.. ----------------------------------------------------------------------------
.. runs.rst    table of the layout runs
.. ----------------------------------------------------------------------------

==============
csi2_pec runs
==============

Each run below was made from a clean build of the commit named (a minus sign
marks the working tree just before it, a plus sign the commit with changes
not committed). Slack is from the flow's own timing
at the slow corner (1.08 V, 125 C) with 5 % derates and the specification's
uncertainty, and from sign-off's extracted timing over all corners and modes
where a sign-off run was made (R1 to R8, F1, F2, E1 to E8, S2 to S5, M0 to
M2, M4, L1 to L7, N1, N2, N4, N6, N7, G1, G2, G5 to G7, C2 to C7, D3 to D5,
H1 to H3, J1 and J3). The E runs are the release 1.1 ECO on the
routed 1.0 database, the S runs the release 1.2 base, spare cells on the
routed 1.1 database, the M runs the release 1.2 metal-only change on the 1.2
base, the L runs release 1.3, a new layout of the power recovery, and the N
runs release 1.3.1, a layout revision of 1.3 that mends its clock network
and data transitions, and the G runs release 1.4, the 140 MHz grade, whose
slack is at 7.143 ns. The power of the L and N runs is given in their
records. Runs N1 to N6, G1 to G6 and C1 to C7 were made on a working build, not a clean one,
and N7, G7 and C8 from a clean clone. The C runs are release 2.0, the compact
derivative of 1.4, whose C1 trials are judged at global route in
functional mode with the test ports held (``make compact-grt-timing``) and
whose C3 to C6 sign-off runs judged parasitics, clocks and slack alone. The D runs are release 2.1, 2.0 with
its RTL repaired, D1 to D4 made on a working build and D5 from a clean clone;
D3's sign-off run judged parasitics and slack alone. The H runs are release
2.2, 2.1 with its receive path repaired, H1 and H2 made on a working build
and H3 from a clean clone. The J runs are release 2.3, 2.2 with its RX_EN
decision moved into the deskew, J1 to J3 made on a working build and J4
from a clean clone; J1's sign-off run judged slack and transitions alone,
and J4's sign-off runs did not finish. Before the clock tree, clocks are ideal and hold is shown for reference only. Area is the standard-cell
area without macros and fill, after routing where the run was routed and at
placement otherwise.

====  ===========  ==========  ===========  ===========  ===========  ===========  ===========  ===========
Run   Commit       Stage       WNS (ns)     TNS (ns)     Hold (ns)    Overflow     DRC          Area (um2)
====  ===========  ==========  ===========  ===========  ===========  ===========  ===========  ===========
P1    2fd59a8+     placement   -1.23        -458.6       n/a          n/a          n/a          484,918
P3    d1b85c6      placement   0.00         0.00         -0.61        n/a          n/a          528,961
R1    ca46132-     GDS         +0.159       0.00         +0.087       0            0            570,550
R2    ca46132      GDS         +0.554       0.00         +0.082       0            0            n/a
R3    eae3928      sign-off    +0.554       0.00         +0.082       0            0            569,382
R4    652194a      sign-off    +0.551       0.00         +0.078       0            0            571,422
R5    a5ca244      sign-off    +0.455       0.00         +0.033       0            0            576,878
R6    a757680      sign-off    +0.595       0.00         +0.060       0            0            574,867
F0    7767ce9-     global rt.  +0.39        0.00         n/a          122          n/a          535,237
F1a   7767ce9-     global rt.  +0.33        0.00         n/a          0            n/a          532,586
F1b   7767ce9-     route       +0.31        0.00         n/a          0            0            532,750
F1    7767ce9      sign-off    +0.614       0.00         +0.066       0            0            576,360
F2    c68b612      sign-off    +0.563       0.00         +0.094       0            0            575,820
R7    b902b00      sign-off    +0.563       0.00         +0.094       0            0            575,820
R8    78e3473      release     +0.563       0.00         +0.094       0            0            575,820
E0    9e2394c      edit        n/a          n/a          n/a          n/a          n/a          n/a
E1    4c274aa      sign-off    -0.292       -0.318       +0.066       0            0            578,070
E2    f303c67-     slack       +0.555       0.00         +0.044       0            0            n/a
E3    43a9fe1      sign-off    +0.563       0.00         +0.085       0            0            577,640
E4    fd1e5da      record      +0.563       0.00         +0.085       0            0            577,640
E5    4994c0e      release     +0.563       0.00         +0.085       0            0            577,640
E6    5c0b2dc      release     +0.563       0.00         +0.085       0            0            577,640
E7    952349a      release     +0.563       0.00         +0.085       0            0            577,640
S0    bb3ada6      GDS         n/a          n/a          n/a          n/a          0            n/a
S1    55c176f      sign-off    n/a          n/a          n/a          n/a          n/a          n/a
S2    bb9e717      sign-off    +0.563       0.00         +0.083       0            0            596,600
S3    088459c      record      +0.563       0.00         +0.083       0            0            596,600
S4    c92fd6f      sign-off    +0.563       0.00         +0.083       0            0            596,600
M0    f6b413a      sign-off    +0.563       0.00         +0.083       0            0            596,600
M1    15a2d7d      sign-off    +0.563       0.00         +0.083       0            0            596,600
M2    33ede21      sign-off    +0.563       0.00         +0.083       0            0            596,600
S5    95fce82      sign-off    +0.563       0.00         +0.084       0            0            600,047
M3    f36a881      timing      n/a          n/a          -0.060       n/a          0            n/a
M4    c0fcf6d      sign-off    +0.563       0.00         +0.084       0            0            600,047
E8    bfa0c82      release     +0.563       0.00         +0.084       0            0            600,047
L0    b84bc48+     power       n/a          n/a          n/a          n/a          n/a          n/a
L1    c9687ad+     slack       +0.497       0.00         +0.071       n/a          n/a          n/a
L2    78aade4+     slack       +0.472       0.00         +0.061       n/a          n/a          n/a
L3    eae1b9a+     slack       +0.480       0.00         +0.047       n/a          n/a          n/a
L4    6e7d06a      slack       +0.060       0.00         +0.005       n/a          n/a          n/a
L5    844f5b1-     slack       +0.541       0.00         +0.077       n/a          n/a          611,915
L6    844f5b1      release     +0.541       0.00         +0.077       0            0            611,915
L7    96ae30e      sign-off    +0.541       0.00         +0.077       0            0            611,915
N1    4f1b6ab      sign-off    +0.925       0.00         +0.058       n/a          n/a          n/a
N2    4f1b6ab+     sign-off    +0.948       0.00         +0.060       n/a          n/a          n/a
N4    930e569      sign-off    +0.942       0.00         -0.018       n/a          n/a          n/a
N5    79b6376      power       n/a          n/a          n/a          n/a          n/a          n/a
N6    369af42      sign-off    +0.954       0.00         +0.062       n/a          n/a          n/a
N7    303320e      release     +0.954       0.00         +0.062       0            0            601,475
G1    170f815-     sign-off    +0.307       0.00         +0.062       n/a          0            606,360
G2    97c02aa      sign-off    +0.314       0.00         +0.050       n/a          0            605,545
G5    7e2ed8d      sign-off    +0.320       0.00         +0.065       n/a          0            605,351
G6    0ba6c6b      sign-off    +0.320       0.00         +0.065       n/a          0            605,376
G7    106b691      release     +0.320       0.00         +0.065       0            0            605,376
C1a   cfb158f+     global      +0.184       0.00         +0.059       28           n/a          541,123
                   route
C1b   cfb158f+     global      -0.652       -7.07        +0.101       17           n/a          542,643
                   route
C1c   cfb158f+     global      +0.166       0.00         +0.101       53           n/a          540,844
                   route
C1d   cfb158f+     global      +0.071       0.00         +0.094       0            n/a          540,740
                   route
C1e   cfb158f+     global      +0.026       0.00         +0.099       9            n/a          541,551
                   route
C1f   cfb158f+     global      +0.046       0.00         +0.099       108          n/a          541,617
                   route
C2    56558af-     sign-off    +0.204       0.00         +0.071       0            0            613,300
C3    56558af+     sign-off    +0.087       0.00         +0.053       0            0            n/a
C3a   56558af+     sign-off    +0.091       0.00         +0.053       n/a          n/a          n/a
C4    56558af+     sign-off    +0.114       0.00         +0.041       n/a          n/a          n/a
C5    5c15440-     sign-off    +0.091       0.00         +0.053       n/a          n/a          n/a
C6    5c15440      sign-off    +0.091       0.00         +0.053       0            0            608,310
C7    ef91256      sign-off    +0.317       0.00         +0.062       0            0            611,560
C8    74b5d96      release     +0.317       0.00         +0.062       0            0            611,560
D1    835712d+     placement   n/a          n/a          n/a          n/a          n/a          n/a
D2    835712d+     clock tree  n/a          n/a          n/a          n/a          n/a          n/a
D3    835712d+     sign-off    +0.348       0.00         +0.058       8            0            n/a
D4    835712d+     sign-off    +0.244       0.00         +0.062       0            0            626,760
D5    c6a86e7      release     +0.244       0.00         +0.062       0            0            626,760
H1    b225c2d-     sign-off    +0.231       0.00         +0.063       n/a          0            635,876
H2    b225c2d-     sign-off    +0.292       0.00         +0.065       0            0            629,911
H2b   b225c2d-     sign-off    +0.089       0.00         n/a          0            0            n/a
H3    fbaa060      release     +0.292       0.00         +0.065       0            0            629,911
J1    a475827+     sign-off    +0.317       0.00         +0.059       0            0            n/a
J2    e8d6aec+     route       -0.490       -9.47        +0.101       75           10           n/a
J3    3f8999a-     sign-off    +0.285       0.00         +0.059       49           0            630,660
J4    aa9d11e      layouts     n/a          n/a          n/a          49           0            630,660
====  ===========  ==========  ===========  ===========  ===========  ===========  ===========  ===========

The record of each run that decided something is listed below.

=====  ==================================================================
Run    Record
=====  ==================================================================
P1-P3  first placement, crossing fix and deskew depth (p1_first_placement)
R1-R2  first route and the first whole sign-off run (r1_first_route)
R3     clean make signoff, SIGNOFF PASS (r3_signoff_pass)
R4-R6  deskew change and load repair (r4_deskew_fix)
F0-F1  floorplans on the 53 % outline (f1_outline)
F2-R7  closure of the frozen RTL on the 53 % outline (r7_closure)
R8     release 1.0: sign-off, views and the release run (r8_release)
E0-E4  release 1.1 ECO: first layouts, setup at the deskew's drop, record (e1_eco)
E5     release 1.1: make signoff of both releases, release run (e5_release)
E6     release 1.1 rebuilt from a clean clone, views and their cases (e6_rebuild)
E7     release 1.1 with the longer filter tests: sign-off, views, CI (e7_release)
S0-S4  release 1.2 base: spare clusters, pins under held wires, tie net names (s1_spare)
M0-M1  release 1.2 metal-only change on the spares: route, frozen layers (m1_metal)
M2     release 1.2 on the strict spare count by kind and clock, supply check (m2_metal)
S5-M4  1.2 base by each kind's own reach, 65 clusters; trunk net taken as a leaf (s5_reach)
E8     release 1.2 and its base from a clean clone: four releases, views, CI (e8_release)
L0-L5  release 1.3 power recovery: budget, levers, tree probes, SRAM clocks, wire capacitance (l1_power)
L6-L7  release 1.3 from a clean clone: five releases, views, CI, the two steps mended (l6_release)
N0     causes of release 1.3's clock network figures and view miss (n0_cause)
N1-N6  release 1.3.1: tree probes, edges on full global routes, port register trims, power (n1_clock_network)
N7     release 1.3.1 from a clean clone: six releases, its release run, views, DRC and CI (n7_release)
G0     release 1.3.1 timed at 7.143, 7.5 and 8.333 ns: endpoint classes and causes (g0_grade)
G1-G6  release 1.4: bench period, port register groups, SRAM feeds, repeaters round the macros (g1_layout)
G7     release 1.4 from a clean clone: seven releases, its release run, views and CI (g7_release)
C0-C1  release 2.0: 1.4 read by unit and region, floorplans at 2.24 mm2 (c1_floorplan)
C2-C7  release 2.0 routed: spare table, port skew attempts, SRAM lead (c2_layout)
C8     release 2.0 from a clean clone: eight releases, its release run, views and CI (c8_release)
D1-D4  release 2.1: the repaired RTL in 2.0's floorplan, spare table, tree of buffers (d1_repair)
D5     release 2.1 from a clean clone: nine releases, its release run, views and CI (d5_release)
H1-H2  release 2.2: the receive repair in 2.0's floorplan, spare table, port skew, spare reach (h1_receive)
H3     release 2.2 from a clean clone: seven releases, its release run, views and CI (h3_release)
J1-J3  release 2.3: the RX_EN decision in the deskew, spare table, stimulus channel overflow, port skew (j1_decision)
J4     release 2.3 from a clean clone: eight layouts and CI; its sign-off runs stopped unfinished (j4_release)
=====  ==================================================================
