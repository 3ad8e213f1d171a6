# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz. The
receive side aligns four D-PHY lanes or three C-PHY trios, merges them into
words and checks every packet against an expected line. The transmit side
builds packets from a stimulus line and maps them back onto the lanes. The
block is one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and
an AHB-Lite register slave.

![routed layout of release 1.1 (run E3)](doc/layout.png)

The current release is 1.1, which adds a receive virtual-channel filter to
release 1.0 as an ECO on its routed database (section "Release 1.1" below).

## Targets and results

The table below lists the specification's targets against the figures of
release 1.1, from run E7 at commit 952349a (`runs/e7_release.rst`): from a
clean checkout, `make signoff` gave SIGNOFF PASS for release 1.0
(`signoff/csi2_pec.toml`, 30 checks) and for the ECO
(`signoff/csi2_pec_eco.toml`, 31 checks) with all 28 project steps passing,
and `signoff run signoff/csi2_pec_eco.toml --release` gave SIGNOFF PASS.
Runs E3 to E6 gave the same figures on the same layout. Commits after
952349a change documents only.

| Target                                  | Limit                   | Measured, release 1.1                     | Run      |
|-----------------------------------------|-------------------------|-------------------------------------------|----------|
| Core clock clk, slow corner, 5 % OCV    | 8.333 ns, 250 ps setup  | setup slack +0.563 ns                     | E7       |
| Hold, every corner and mode             | 50 ps uncertainty       | hold slack +0.085 ns (fast corner, shift path) | E7       |
| Fabric clock hclk                       | 16.667 ns, 500 ps setup | met in the same run                       | E7       |
| Port budgets                            | 3.3 / 3.8 / 8.3 / 9.2 ns| met; port skew 0.070 ns                   | E7       |
| Static IR drop                          | 3 % a rail              | 0.147 % (1.76 mV, VDD)                    | E7       |
| Line-buffer read                        | 4 cycles at most        | 4 cycles at words 0, 511, 512, 1,023 of both expected buffers, on RTL and routed netlist | E7 |
| D-PHY throughput, transmit and receive  | 720 cycles a line       | 720 and 720                               | E7       |
| C-PHY throughput, transmit and receive  | 960 cycles a line       | 960 and 960                               | E7       |
| Only 512x64 macros                      | 1024x64 withdrawn       | 8 x 512x64; an instance of 1024x64 fails the build | E7       |
| Outline                                 | about 1.5:1, die at most 2.40 mm2 | 1,888.32 x 1,266.30 um die (2.391 mm2), core 1.50:1, as 1.0 | E7       |
| Starting utilization                    | 53 % of the free area   | 53.1 % (regions 43.6 to 59.7 %), 1.0's placement | E7 |
| Placed instances                        | about 31,000            | 25,400 without fill (1.0: 25,312)         | E7       |
| SRAM clock no later than its registers  | every bank, slow and fast | late SRAM clock against early registers, 5 % derate: leads by 143 ps (slow) and 49 ps (fast) at least | E7 |
| Power, workload                         | none stated             | 65.0 mW, typical (estimate, see below)    | E7       |
| ECO: cells added                        | twice the 94 synthesized | 101                                      | E7       |
| ECO: 1.0 cells moved                    | none                    | 0 (13 dead 1.0 gates removed)             | E7       |
| ECO: nets rerouted                      | 860                     | 319                                       | E7       |

The release 1.1 bench covers 99.8 % of the patched RTL's lines and 99.4 % of
its branches, and catches 28 of 30 drawn mutants (19 of 20 in control logic).
The sign-off command's drc ran the kit's main rules, and the kit's extra rules
ran on the 1.1 layout in a run of their own (see below).

## What is closed and open

Every target above is met, and nothing stands in `signoff/pending`. The
notes below qualify some figures.

- **Size.** The cells came out smaller than the plan's estimate, so the
  placed count is 25,400 against about 31,000, with DESKEW_DEPTH at 16, the
  top of its range. No logic is added to reach a size.
- **Power** is an estimate: the SRAM views give each access a fixed energy,
  and the activity comes from a simulation without delays.
- **Coverage.** The frame number's wrap from 0xFFFF to 1 is excluded, since
  it needs 65,535 frames and the bench may not set the counter; three other
  points of the deskew and checker are not reached (`doc/design_review.rst`,
  section 5).
- **Mutants.** The survivors are judged indistinguishable from the design
  with legal stimulus, with the reasoning in `doc/design_review.rst`.
- **Release 1.1 limits.** The filter judges an untrusted header by the VC as
  it arrived, and the deskew keeps the received VC for two bursts; both
  limits are stated in the specification (section 4.4). One case of the
  review, a dropped burst of another VC whose lane 0 starts two or more
  cycles late, is not sent by the bench (`doc/design_review.rst`, section 6).

## Release 1.2 base

The release 1.2 base is the final 1.1 database with spare cells added, so
that a later change can be made in metal alone (plan, section 9). `make
spare-layout` builds it under `build/csi2_pec_spare` in four steps that each
save a database (`flow/spare.mk`, `flow/spare_*.tcl`): the clusters are
placed in free fill sites with every 1.1 cell locked, their inputs are tied
and the spare flops clocked from leaves with room, only the tie nets and
those leaves are routed with every other wire held, and the rows are filled
again.

- 55 clusters of 17 spares (935 cells, 3.7 % of the placed cells) and 275
  tie cells lie in all six row regions, as `doc/spares.png` shows, and
  `build/csi2_pec_spare/spares.tsv` lists them.
- Each kind of spare has a reach for each clock, derived from the worst
  1.1 slack of the clock's registers (+0.563 ns on clk, +2.944 ns on hclk)
  less a 0.1 ns margin (`make spare-reach-table`, plan section 9.2). The clk
  reaches run from 100 um (OAI21) to 290 um (the flop), and the clusters are
  spaced by the NAND2 reach of 165 um. `make spare-reach` holds every
  register to its clock's reach of each kind, and `make spare-reach-case`
  sees it fail with one cluster removed. The check fails on the base for 31
  clk registers, which lie beyond the shorter NOR2, MUX2 or A21OI reach.
- `signoff/csi2_pec_spare.toml` freezes the 1.1 placement, ports, pins and
  outline, and bounds the cells added at 1,210 and the nets rerouted at 360.
  Run S4 gave SIGNOFF PASS on 30 checks, the record included
  (`runs/s1_spare.rst`): setup +0.563 ns, hold +0.083 ns, IR drop 0.144 %,
  65.4 mW, 0 cells moved, 360 nets rerouted and none moved aside. Every
  project step of `make signoff` passed on the base, run one by one.

![spare clusters of the release 1.2 base](doc/spares.png)

## Release 1.1

Release 1.1 is commit 952349a (run E7). It adds CTRL[3] RX_VC_FILTER and
CTRL[7:6] RX_VC: with the filter on, the checker ignores packets of other virtual channels (specification, section
4.4). It is made as an ECO on the routed 1.0 database (section 8), because
`rtl/` and `tb/` of release 1.0 stay as released:

- `eco/rtl.patch` and `eco/tb.patch` are applied by `make eco-source` to a
  copy under `build/eco/src`, which `make eco-synth` synthesizes with the 1.0
  script as the equivalence reference.
- `make eco-patch` derives the netlist patch, 17 registers and 77 gates,
  against the routed 1.0 netlist (`scripts/eco_netlist.py`), and the size of
  the change, 94 cells, against the synthesized one.
- `make eco-layout` applies it to the 1.0 database in steps that each save a
  database (`flow/eco.mk`, `flow/eco_*.tcl`): new cells in free sites with
  every 1.0 cell locked, clock leaves and scan chains of each register's own
  clock, incremental routing of the touched nets, repair, fill, and the
  final database, DEF, netlist and GDS under `build/csi2_pec_eco`.
- `signoff/csi2_pec_eco.toml` includes the same locked limits, freezes ports,
  pins, pin order, outline and the placement of every 1.0 cell, and bounds
  the cells added, moved and removed and the nets rerouted.

`make signoff` rebuilds release 1.0 to GDS, applies the ECO and runs both
sign-off configurations and every project check on each layout, and `make
views` writes release 1.1's hand-off views from the ECO database into
`build/csi2_pec_eco/views/`. The kit's DRC with its extra rules ran on the
1.1 layout in a run of its own (`make check-view-drc`, 862 rules in 42
minutes in run E7) and found no marker. In run E7, `make views` passed its 8 checks
and the 18 faulty views of `make check-views-cases` each failed on release
1.1's views as expected.

## Release 1.2

Release 1.2 adds an interrupt self-test: a CMD write with bit 4 (IRQ_TEST)
sets IRQ_STATUS[3], enabled by IRQ_ENABLE[3]. It is made in metal alone on
the spare cells of the release 1.2 base (plan section 10), with the second
pair of patches in `eco/` applied after the 1.1 pair:

- `make metal-synth-spare` synthesizes the patched copy with every logic cell
  that no spare cluster holds barred, and the patch against the 1.2 base
  netlist adds 40 gates and 2 registers, all of spare kinds (14 INV, 10 OR2,
  10 OAI21, 3 NAND2, 1 NOR2, 1 AND2, 1 AOI21, 2 flops).
- `make metal-layout` counts the patch by kind against the unused spares
  within the reach of each kind for the clock of the registers that each
  cell feeds, measured from the patch's logic nets and read from
  `build/csi2_pec_spare/reach.txt`. It then assigns each cell to a spare,
  joins the two new flops to hclk and the configuration clock gate through
  spare leaf buffers, to the reset tree and to scan chain 7, routes only the
  114 changed nets, and writes the final database, DEF, netlist and GDS
  under `build/csi2_pec_metal`. It uses 44 spares in eleven clusters, and
  no joined net ends with more than eight loads.
- `make mask-list` XORs the 1.2 base and 1.2 GDS by layer: only Metal1 to
  Metal5 and Via1 to Via4 differ. `make check-supply` holds the VDD and VSS
  wiring of the 1.2 DEF equal to the base's, segment by segment.

In run M2 (`runs/m2_metal.rst`), `signoff run signoff/csi2_pec_metal.toml`
gave SIGNOFF PASS on 30 checks, the record included, with setup slack
+0.563 ns, hold slack +0.083 ns, 65.4 mW, no cell added, removed, moved or
resized and 131 nets rerouted against a bound of 456. Its count read a reach
table written by hand for the run, because the spare stage of that build
still wrote one reach for every kind. The layout check, scan shift, X check,
mask list, supply comparison and the planted cases of the mask list, count
and supply comparison passed on the M2 layout. Run M1 (`runs/m1_metal.rst`)
was the first layout of release 1.2, on a count that took in the reset tree. The bench cases of IRQ_TEST
came after M1: with their patch applied to the build copy, the bench and the
gate-level runs on the final netlist passed.

## Release 1.0

Release 1.0 is commit 78e3473. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS on 29 checks with all 12 project steps passing, `make views`
wrote the hand-off set and passed its 7 checks, and `signoff run
signoff/csi2_pec.toml --release` gave SIGNOFF PASS on 30 checks (run R8). The
1.0 layout is still rebuilt exactly by `make gds` from the released RTL and
scripts, and `make views RELEASE=1.0` writes its views.

## Hand-off views

`make views` writes the hand-off set of release 1.1 to
`build/csi2_pec_eco/views/`, and `make views RELEASE=1.0` that of release 1.0
to `build/csi2_pec/views/`. The views and the check that holds each to its
final layout are listed below.

| View                              | Files                                     | Check                                      |
|-----------------------------------|-------------------------------------------|--------------------------------------------|
| GDS, SRAM layout merged           | `csi2_pec.gds`                            | equal to the signed-off GDS, 8 SRAMs, nothing on TopMetal2 |
| Abstract                          | `csi2_pec.lef`                            | 381 pins equal to the DEF, Metal1 to Metal5 closed, supplies on TopMetal1 |
| Pin order                         | `csi2_pec_pin_order.txt`                  | LEF order, sides and layers against the interface's table |
| Netlists                          | `csi2_pec.v`, `csi2_pec_physical.v`       | cell counts against the final DEF          |
| Parasitics                        | `csi2_pec_<corner>.spef`                  | byte-equal to the sign-off extraction      |
| Constraints, func and shift       | `csi2_pec_<mode>_<corner>.sdc`            | self-contained; slack equal to the project SDC's |
| Timing models, func and shift     | `csi2_pec_<mode>_<corner>.lib`            | one arc set per corner, equal across corners; port arcs within 1 % or 10 ps of the block's own timing |
| Power by corner                   | `csi2_pec_power.txt`                      | against sign-off's typical figure          |
| Bank map and read latency         | `doc/bank_map.rst`                        | `make read-latency` on RTL and routed netlist |
| Integration notes                 | `doc/integration.rst`                     |                                            |

## Repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file                              |
| `tb/`          | reference model and self-checking testbench                     |
| `tests/`       | harnesses of the project's own checks; `cases/` holds the BMP and RAW frames made by `scripts/make_cases.py` and the bad inputs |
| `constraints/` | SDC by mode (func, shift) and the scan ports                    |
| `eco/`         | the release 1.1 and 1.2 patches of the locked 1.0 RTL and bench |
| `flow/`        | flow settings and hooks: floorplan, pins, grid, ties, scan, clock tree, routing; the release 1.1 ECO steps, the release 1.2 base's spare steps and the release 1.2 metal-only steps |
| `scripts/`     | the project's own checks, counts and pictures                   |
| `signoff/`     | sign-off configuration, locked limits and pending items         |
| `doc/`         | specification, interface, design review, bank map, integration notes |
| `runs/`        | run table, run records and the recorded sign-off figures        |
| `tools/`       | the tool-specific make include, scripts and notes               |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and the installed
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are given in `tools/README.rst`.

## Use

| Command        | Does                                                              |
|----------------|-------------------------------------------------------------------|
| `make ci`      | the test command: sign-off of lock, design, bench, coverage and mutants; the ECO configuration's lock, design and bench on the patched copy; the flow through placement; flow and layout checks; equivalence of the placed netlist; early sign-off |
| `make place`   | synthesis, floorplan and placement                                |
| `make gds`     | the layout to GDS                                                 |
| `make signoff` | release 1.0 to GDS, the release 1.1 ECO on it, the release 1.2 metal-only change on the 1.2 base, a whole sign-off run of each and the project's checks on each layout |
| `make views`   | after `make signoff`: release 1.1's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, power) and their checks; `RELEASE=1.0` for release 1.0's |
| `make eco-layout` | the release 1.1 ECO: patched sources, their synthesis, the netlist patch and the layout steps |
| `make metal-layout` | the release 1.2 metal-only change: patched sources, synthesis in spare kinds, the netlist patch and the layout steps on the 1.2 base |
| `make mask-list` | the GDS layers that differ between the 1.2 base and 1.2     |
| `make check-supply` | the VDD and VSS wiring of 1.2 against the 1.2 base's, segment by segment |
| `make check-view-drc` | the kit's DRC with its extra rules on the hand-off GDS (over half an hour) |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
