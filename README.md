# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz. The
receive side aligns four D-PHY lanes or three C-PHY trios, merges them into
words and checks every packet against an expected line. The transmit side
builds packets from a stimulus line and maps them back onto the lanes. The
block is one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and
an AHB-Lite register slave.

![routed layout of R8](doc/layout.png)

## Targets and results

The table below lists the specification's targets against the figures of run
R8, the release run at commit 78e3473 (`runs/r8_release.rst`), where a clean
`make signoff` and `signoff run --release` both gave SIGNOFF PASS with every
project check passing. Run R7 at commit b902b00 gave the same figures. The
RTL and the outline are frozen at commit 8cd3386.

| Target                                  | Limit                   | Measured (R8, 78e3473)                    |
|-----------------------------------------|-------------------------|-------------------------------------------|
| Core clock clk, slow corner, 5 % OCV    | 8.333 ns, 250 ps setup  | setup slack +0.563 ns                     |
| Hold, every corner and mode             | 50 ps uncertainty       | hold slack +0.094 ns (fast corner)        |
| Fabric clock hclk                       | 16.667 ns, 500 ps setup | met in the same run                       |
| Scan shift                              | 40 ns                   | setup +2.78 ns, hold +0.094 ns            |
| Port budgets                            | 3.3 / 3.8 / 8.3 / 9.2 ns| met; port skew 0.071 ns                   |
| Static IR drop                          | 3 % a rail              | 0.147 % (1.76 mV, VDD)                    |
| Line-buffer read                        | 4 cycles at most        | 4 cycles at words 0, 511, 512, 1,023 of both expected buffers, on RTL and routed netlist |
| D-PHY throughput, transmit and receive  | 720 cycles a line       | 720 and 720                               |
| C-PHY throughput, transmit and receive  | 960 cycles a line       | 960 and 960                               |
| Only 512x64 macros                      | 1024x64 withdrawn       | 8 x 512x64; an instance of 1024x64 fails the build |
| Outline                                 | about 1.5:1, die at most 2.40 mm2 | 1,888.32 x 1,266.30 um die (2.391 mm2), core 1.50:1 |
| Starting utilization                    | 53 % of the free area   | 53.1 % (regions 43.6 to 59.7 %)           |
| Placed instances                        | about 31,000            | 25,312 without fill (estimate corrected, see below) |
| SRAM clock no later than its registers  | every bank, slow and fast | leads by 271 ps (slow) and 104 ps (fast) at least |
| Power, workload                         | none stated             | 64.9 mW, typical (estimate, see below)    |

The bench covers 99.8 % of the RTL's lines and 99.4 % of its branches, and
catches 28 of 30 drawn mutants (17 of 20 in control logic). The sign-off
command's drc ran the kit's main rules; the extra rules are left out above
10,000 cells, as at a release, and density was not checked.

## What is closed and open

Every target above is met on the frozen outline, and nothing stands in
`signoff/pending`. The notes below qualify some figures.

- **Size.** The cells came out smaller than the plan's estimate, so the
  placed count is 25,312 against about 31,000, with DESKEW_DEPTH at 16, the
  top of its range. No logic is added to reach a size; the specification
  states the measured count.
- **Power** is an estimate: the SRAM views give each access a fixed energy,
  and the activity comes from a simulation without delays.
- **Coverage.** The frame number's wrap from 0xFFFF to 1 is excluded, since
  it needs 65,535 frames and the bench may not set the counter; three other
  points of the deskew and checker are not reached (`doc/design_review.rst`,
  section 5).
- **Mutants.** Five survivors are judged indistinguishable from the design
  with legal stimulus, with the reasoning in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit 78e3473. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS on 29 checks with all 12 project steps passing, `make views`
wrote the hand-off set and passed its 7 checks, and `signoff run
signoff/csi2_pec.toml --release` gave SIGNOFF PASS on 30 checks (run R8). The
hand-off set, written to `build/csi2_pec/views/`, and the check that holds
each view to the final layout are listed below.

| View                              | Files                                     | Check                                      |
|-----------------------------------|-------------------------------------------|--------------------------------------------|
| GDS, SRAM layout merged           | `csi2_pec.gds`                            | equal to the signed-off GDS, 8 SRAMs, nothing on TopMetal2 |
| Abstract                          | `csi2_pec.lef`                            | 381 pins equal to the DEF, Metal1 to Metal5 closed, supplies on TopMetal1 |
| Pin order                         | `csi2_pec_pin_order.txt`                  | LEF order, sides and layers against the interface's table |
| Netlists                          | `csi2_pec.v`, `csi2_pec_physical.v`       | cell counts against the final DEF          |
| Parasitics                        | `csi2_pec_<corner>.spef`                  | byte-equal to the sign-off extraction      |
| Constraints, func and shift       | `csi2_pec_<mode>_<corner>.sdc`            | self-contained; slack equal to the project SDC's |
| Timing models, func and shift     | `csi2_pec_<mode>_<corner>.lib`            | one arc set per corner, equal across corners |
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
| `flow/`        | flow settings and hooks: floorplan, pins, grid, ties, scan, clock tree, routing |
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
| `make ci`      | the test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement; flow and layout checks; equivalence of the placed netlist; early sign-off |
| `make place`   | synthesis, floorplan and placement                                |
| `make gds`     | the layout to GDS                                                 |
| `make signoff` | the layout to GDS, a whole sign-off run and the project's checks  |
| `make views`   | after `make signoff`: the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, power) and their checks |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
