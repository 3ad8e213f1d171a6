# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz. The
receive side aligns four D-PHY lanes or three C-PHY trios, merges them into
words and checks every packet against an expected line. The transmit side
builds packets from a stimulus line and maps them back onto the lanes. The
block is one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and
an AHB-Lite register slave.

![routed layout of R6](doc/layout.png)

## Targets and results

The table below lists the specification's targets against the figures of run
R6, a clean `make signoff` at commit a757680 (`runs/r4_deskew_fix.rst`),
which gave SIGNOFF PASS with every project check passing.

| Target                                  | Limit                   | Measured (R6, a757680)                    |
|-----------------------------------------|-------------------------|-------------------------------------------|
| Core clock clk, slow corner, 5 % OCV    | 8.333 ns, 250 ps setup  | setup slack +0.595 ns                     |
| Hold, every corner and mode             | 50 ps uncertainty       | hold slack +0.060 ns (fast corner)        |
| Fabric clock hclk                       | 16.667 ns, 500 ps setup | met in the same run                       |
| Scan shift                              | 40 ns                   | setup +2.44 ns, hold +0.060 ns            |
| Port budgets                            | 3.3 / 3.8 / 8.3 / 9.2 ns| met; port skew 0.109 ns                   |
| Static IR drop                          | 3 % a rail              | 0.097 % (1.17 mV)                         |
| Line-buffer read                        | 4 cycles at most        | 4 cycles at words 0, 511, 512, 1,023 of both expected buffers |
| D-PHY throughput, transmit and receive  | 720 cycles a line       | 720 and 720                               |
| C-PHY throughput, transmit and receive  | 960 cycles a line       | 960 and 960                               |
| Only 512x64 macros                      | 1024x64 withdrawn       | 8 x 512x64; an instance of 1024x64 fails the build |
| Outline                                 | about 1.5:1             | 2,020 x 1,323 um die (1.53:1)             |
| Starting utilization                    | 53 % of the free area   | 44.9 %, open (see below)                  |
| Placed instances                        | about 31,000            | 25,610 without fill                       |
| Power, workload                         | none stated             | 64.6 mW (estimate, typical SRAM model)    |

The bench covers 99.8 % of the RTL's lines and 99.6 % of its branches, and
catches 90 % of the drawn mutants (85 % in control logic). The sign-off
command's drc ran the kit's main rules; the extra rules are left out above
10,000 cells, as at a release, and density was not checked.

## What is open

- **Starting utilization.** The cells came out smaller than the plan's
  estimate (574,867 um2 routed against about 0.6 mm2 planned), so the outline
  drawn for the plan is at 44.9 %. At 53 % the free area is 1.08 mm2 and the
  core 2.40 mm2. At 1.5:1 that is a core of about 1,896 x 1,264 um, which
  narrows the centre region between the SRAM columns from 390 to about 286 um
  and puts it over the 60 % region limit unless logic moves into the south
  band (38 %). A first try stopped at detailed placement, since the channel
  placement script needs adapting. The outline is to be recomputed and frozen
  with the RTL; the item stands in `signoff/pending`.
- **Short long packets with a bad header.** Review case R3-5
  (`doc/design_review.rst`): a long packet of a few bytes with an
  uncorrectable header can be taken as a short packet and use no expected
  line.
- The placed count stays below the planned 31,000 with DESKEW_DEPTH at 16,
  the top of its range; no logic was added to reach a size.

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
| `make views`   | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC         |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
