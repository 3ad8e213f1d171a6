# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz. The
receive side aligns four D-PHY lanes or three C-PHY trios, merges them into
words and checks every packet against an expected line. The transmit side
builds packets from a stimulus line and maps them back onto the lanes. The
block is one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and
an AHB-Lite register slave.

![placed layout](doc/layout.png)

## Targets and results

The table below lists the specification's targets against the measured
figures, with the run and commit that gave each.

| Target                              | Limit                  | Measured                      | Run, commit      |
|-------------------------------------|------------------------|-------------------------------|------------------|
| Core clock clk, slow corner, OCV    | 8.333 ns               | +0.99 ns at placement         | P3, d1b85c6      |
| Fabric clock hclk                   | 16.667 ns              | +4.10 ns at placement         | P3, d1b85c6      |
| Placed instances                    | about 31,000           | 22,036 at placement           | P3, d1b85c6      |
| Utilization, free area              | 53 % at the start      | 41.3 % at placement           | P3, d1b85c6      |
| Line-buffer read                    | 4 cycles at most       | 4 (RTL assertion)             | bench            |
| D-PHY throughput each way           | 720 cycles a line      | open                          |                  |
| C-PHY throughput each way           | 960 cycles a line      | open                          |                  |
| Static IR drop                      | 3 % a rail             | open                          |                  |
| Only 512x64 macros                  | no 1024x64             | 8 x 512x64, 1024x64 removed   | P3, d1b85c6      |

The block is not signed off. What is open stands in `signoff/pending`, and
the runs are recorded in `runs/`.

## Layout of the repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file                              |
| `tb/`          | reference model and self-checking testbench                     |
| `tests/cases/` | BMP and RAW frames made by `scripts/make_cases.py`, bad inputs   |
| `constraints/` | SDC by mode (func, shift) and the scan ports                     |
| `flow/`        | flow settings and hooks: floorplan, pins, grid, ties, scan       |
| `scripts/`     | the project's own checks and counts                             |
| `signoff/`     | sign-off configuration, locked limits and pending items         |
| `doc/`         | specification, interface, design review                         |
| `runs/`        | run table and records                                            |
| `tools/`       | the tool-specific make include, scripts and notes               |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the installed `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are given in `tools/README.rst`.

## Use

| Command        | Does                                                              |
|----------------|-------------------------------------------------------------------|
| `make ci`      | the test command: sign-off of lock, design and bench, the flow through placement, flow and layout checks, equivalence and early sign-off |
| `make place`   | synthesis, floorplan and placement                                |
| `make signoff` | the whole level to GDS and a whole sign-off run                   |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
