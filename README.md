# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz. The
receive side aligns four D-PHY lanes or three C-PHY trios, merges them into
words and checks every packet against an expected line. The transmit side
builds packets from a stimulus line and maps them back onto the lanes. The
block is one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and
an AHB-Lite register slave.

![routed layout of release 1.2 (run E8)](doc/layout.png)

The current release is 1.2. It adds an interrupt self-test, made in metal
alone on spare cells that the release 1.2 base adds to the routed 1.1
layout (sections "Release 1.2" and "Release 1.2 base" below).

## Targets and results

The table below lists the specification's targets against the figures of
release 1.2, from run E8 (`runs/e8_release.rst`): from a clean checkout of
bfa0c82, `make signoff` gave SIGNOFF PASS for release 1.0, release 1.1, the
release 1.2 base and release 1.2, with all 65 project steps passing, and
`signoff run signoff/csi2_pec_metal.toml --release` gave SIGNOFF PASS.
Commit 14f50c2 adds the figures that E8 recorded, and later commits change
documents only.

| Target                                  | Limit                   | Measured, release 1.2                     | Run      |
|-----------------------------------------|-------------------------|-------------------------------------------|----------|
| Core clock clk, slow corner, 5 % OCV    | 8.333 ns, 250 ps setup  | setup slack +0.563 ns                     | E8       |
| Hold, every corner and mode             | 50 ps uncertainty       | hold slack +0.084 ns (fast corner) | E8       |
| Fabric clock hclk                       | 16.667 ns, 500 ps setup | met in the same run                       | E8       |
| Port budgets                            | 3.3 / 3.8 / 8.3 / 9.2 ns| met; port skew 0.077 ns                   | E8       |
| Static IR drop                          | 3 % a rail              | 0.146 % (VDD)                             | E8       |
| Line-buffer read                        | 4 cycles at most        | 4 cycles at words 0, 511, 512, 1,023 of both expected buffers, on RTL and routed netlist | E8 |
| D-PHY throughput, transmit and receive  | 720 cycles a line       | 720 and 720                               | E8       |
| C-PHY throughput, transmit and receive  | 960 cycles a line       | 960 and 960                               | E8       |
| Only 512x64 macros                      | 1024x64 withdrawn       | 8 x 512x64; an instance of 1024x64 fails the build | E8       |
| Outline                                 | about 1.5:1, die at most 2.40 mm2 | 1,888.32 x 1,266.30 um die (2.391 mm2), core 1.50:1, as 1.0 | E8       |
| Starting utilization                    | 53 % of the free area   | 53.1 % (regions 42.5 to 59.7 %), 1.0's placement | E8 |
| Placed instances                        | about 31,000            | 26,830 without fill, of which 1,430 spare and tie cells | E8 |
| SRAM clock no later than its registers  | every bank, slow and fast | late SRAM clock against early registers, 5 % derate: leads by 141 ps (slow) and 47 ps (fast) at least | E8 |
| Power, workload                         | none stated             | 65.5 mW, typical (estimate, see below)    | E8       |
| Metal-only change: cells added, removed, moved, resized | none    | 0, 0, 0, 0                               | E8       |
| Metal-only change: nets rerouted        | 440                     | 124                                       | E8       |
| Metal-only change: layers changed       | Metal1 to Metal5 and their vias | Metal2 to Metal5, Via1 to Via4; supply wiring unchanged | E8 |
| Spares: cells added, nets rerouted      | 1,430 and 455           | 1,430 and 429; no 1.1 cell moved          | E8       |

The release 1.2 bench covers 99.8 % of the patched RTL's lines and 99.4 % of
its branches, and catches 28 of 30 drawn mutants (19 of 20 in control logic).
The sign-off command's drc ran the kit's main rules on each layout, and the
kit's extra rules (`make check-view-drc`, 862 rules) found no marker on
release 1.2's GDS in run E8. Density was not checked, and the SRAMs were
read as black boxes.

The figures of the last three layouts are compared below.

| Figure                         | 1.1 (E7)   | 1.2 base (E8) | 1.2 (E8)   |
|--------------------------------|------------|---------------|------------|
| Setup slack                    | +0.563 ns  | +0.563 ns     | +0.563 ns  |
| Hold slack                     | +0.085 ns  | +0.084 ns     | +0.084 ns  |
| IR drop                        | 0.147 %    | 0.146 %       | 0.146 %    |
| Power (typical, estimate)      | 65.0 mW    | 65.5 mW       | 65.5 mW    |
| Cells placed, without fill     | 25,400     | 26,830        | 26,830     |
| Spares used and left           | none       | 0 and 1,105   | 43 and 1,062 |
| Nets rerouted                  | 319        | 429           | 124        |
| Masks changed                  | all        | all           | Metal2 to Metal5, Via1 to Via4 |

## What is closed and open

Every target above is met, and nothing stands in `signoff/pending`. The
notes below qualify some figures.

- **Size.** The cells came out smaller than the plan's estimate, so the
  placed count is 25,400 without the spares against about 31,000, with
  DESKEW_DEPTH at 16, the top of its range. No logic is added to reach a
  size.
- **Spares.** The base holds 65 clusters, 4.4 % of the placed cells, about
  twice the 2 % first planned, because the reach derived from the clk slack
  (plan, section 9.2) is shorter than the 200 um that the plan assumed.
  XOR2 and OAI21 exist only at drive 1 and reach 110 and 100 um on clk, less
  than the clusters' spacing; a clk change beyond that is synthesized
  without them.
- **Power** is an estimate: the SRAM views give each access a fixed energy,
  and the activity comes from a simulation without delays.
- **Coverage.** The frame number's wrap from 0xFFFF to 1 is excluded, since
  it needs 65,535 frames and the bench may not set the counter; three other
  points of the deskew and checker are not reached (`doc/design_review.rst`,
  section 5).
- **Mutants.** The survivors are judged indistinguishable from the design
  with legal stimulus, with the reasoning in `doc/design_review.rst`. The
  draw holds no mutant of the IRQ_TEST logic, which 21 faults planted in
  copies of the 1.2 RTL cover instead (section 7). `make irq-test-faults`
  runs them, and the bench catches all 21.
- **Release 1.1 limits.** The filter judges an untrusted header by the VC as
  it arrived, and the deskew keeps the received VC for two bursts; both
  limits are stated in the specification (section 4.4). One case of the
  review, a dropped burst of another VC whose lane 0 starts two or more
  cycles late, is not sent by the bench (`doc/design_review.rst`, section 6).
- **Release 1.2 review.** The spare placement checks via access on each pin
  but not other nets' Metal1 over a spare (review case R-4); sign-off's
  routing, drc and lvs on the base stand in. IRQ_TEST at the same edge as a
  frame event is not sent by the bench.

## Release 1.2

Release 1.2 is commit 14f50c2 (run E8). It adds an interrupt self-test: a CMD
write with bit 4 (IRQ_TEST) sets IRQ_STATUS[3] at the edge that completes
the write with OKAY, and IRQ_ENABLE[3] lets it raise irq (interface,
sections 3.3 and 4.1 to 4.3). It is made in metal alone on the spare cells
of the release 1.2 base (plan, section 10), with the second pair of patches
in `eco/` applied after the 1.1 pair, which stays locked with `rtl/` and
`tb/`:

- `make metal-source` applies `eco/rtl_1.2.patch` and `eco/tb_1.2.patch`
  after the 1.1 pair to a copy under `build/metal/src`, and `make
  metal-synth` synthesizes it with the 1.0 script as the equivalence
  reference.
- `make metal-synth-spare` synthesizes the copy again with every logic cell
  that no spare cluster holds barred, and the patch against the 1.2 base
  netlist adds 40 gates and 2 registers, all of spare kinds (14 INV, 10 OR2,
  10 OAI21, 3 NAND2, 1 NOR2, 1 AND2, 1 AOI21, 2 flops).
- `make metal-layout` counts the patch by kind against the unused spares
  within the reach of each kind for the clock of the registers that each
  cell feeds, and stops before connecting anything on a shortfall or a full
  net (`metal-count-case`, `metal-room-case`). It then assigns each cell to
  a spare, joins the new flops' clocks to a leaf of their own clock source
  or through a spare leaf buffer, their resets and scan enables to nets
  with room and both to scan chain 7, routes only the changed nets with
  every other net held, checks antennas and times the changed paths, and
  writes the final database, DEF, netlist and GDS under
  `build/csi2_pec_metal`. It uses 43 spares in ten clusters.
- `make mask-list` XORs the 1.2 base and 1.2 GDS by layer and passes only
  when metal and via layers alone differ (`mask-list-case` plants an Activ
  shape). `make check-supply` holds the VDD and VSS wiring equal to the
  base's (`check-supply-case` moves a stripe).
- `signoff/csi2_pec_metal.toml` includes the locked limits, freezes ports,
  pins, pin order, outline and the base layers, and bounds the cells added,
  removed, moved and resized at 0 and the nets rerouted at 440.

The bench cases of the change sit in the registers, resets and reset_scan
runs, written from the interface description, and run on the patched RTL,
its synthesized netlist and the 1.2 final netlist.

## Release 1.2 base

The release 1.2 base is the final 1.1 database with spare cells added, so
that a later change can be made in metal alone (plan, section 9). `make
spare-layout` builds it under `build/csi2_pec_spare` in four steps that each
save a database (`flow/spare.mk`, `flow/spare_*.tcl`): the clusters are
placed in free fill sites with every 1.1 cell locked, their inputs are tied
and the spare flops clocked from leaves with room, only the tie nets and
those leaves are routed with every other wire held, and the rows are filled
again.

- 65 clusters of 17 spares (1,105 cells) and 325 tie cells lie in all six
  row regions, as `doc/spares.png` shows, and
  `build/csi2_pec_spare/spares.tsv` lists them.
- The reach of each kind on each clock is derived from 1.1's worst setup
  slack of that clock less 0.1 ns (`flow/spare_slack.txt`, `make
  spare-reach-table`). `make spare-reach` holds every register to it for
  each kind, and `make spare-reach-case` sees it fail with one cluster
  removed.
- `signoff/csi2_pec_spare.toml` freezes the 1.1 placement, ports, pins and
  outline, and bounds the cells added at 1,430 and the nets rerouted at 455.

![spare clusters of the release 1.2 base](doc/spares.png)

## Release 1.1

Release 1.1 is commit 952349a (run E7), and `make views RELEASE=1.1` still
writes its views. It adds CTRL[3] RX_VC_FILTER and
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

## Release 1.0

Release 1.0 is commit 78e3473. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS on 29 checks with all 12 project steps passing, `make views`
wrote the hand-off set and passed its 7 checks, and `signoff run
signoff/csi2_pec.toml --release` gave SIGNOFF PASS on 30 checks (run R8). The
1.0 layout is still rebuilt exactly by `make gds` from the released RTL and
scripts, and `make views RELEASE=1.0` writes its views.

## Hand-off views

`make views` writes the hand-off set of release 1.2 to
`build/csi2_pec_metal/views/`, `make views RELEASE=1.1` that of release 1.1
to `build/csi2_pec_eco/views/`, and `make views RELEASE=1.0` that of release 1.0
to `build/csi2_pec/views/`. In run E8, `make views` passed its 8 checks on
release 1.2, the 18 faulty views of `make check-views-cases` each failed as
expected, and the abstract and pin order came out byte-equal to release
1.1's. The views and the check that holds each to its final layout are
listed below.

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
| `make ci`      | the test command: sign-off of lock, design, bench, coverage and mutants; the lock, design and bench of the 1.1, 1.2 base and 1.2 configurations on their patched copies; the flow through placement; flow and layout checks; equivalence of the placed netlist; early sign-off |
| `make place`   | synthesis, floorplan and placement                                |
| `make gds`     | the layout to GDS                                                 |
| `make signoff` | release 1.0 to GDS, the release 1.1 ECO on it, the 1.2 base's spares on that, the release 1.2 metal-only change on the base, then a whole sign-off run of each and the project's checks on each layout, four releases side by side |
| `make views`   | after `make signoff`: release 1.2's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, power) and their checks; `RELEASE=1.1` or `1.0` for those releases |
| `make eco-layout` | the release 1.1 ECO: patched sources, their synthesis, the netlist patch and the layout steps |
| `make spare-layout` | the release 1.2 base: spare clusters on the routed 1.1 database |
| `make metal-layout` | the release 1.2 metal-only change: patched sources, synthesis in spare kinds, the netlist patch and the layout steps on the 1.2 base |
| `make mask-list` | the GDS layers that differ between the 1.2 base and 1.2     |
| `make check-supply` | the VDD and VSS wiring of 1.2 against the 1.2 base's, segment by segment |
| `make check-view-drc` | the kit's DRC with its extra rules on the hand-off GDS (over half an hour) |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
