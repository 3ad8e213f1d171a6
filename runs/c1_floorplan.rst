.. ----------------------------------------------------------------------------
.. c1_floorplan.rst    release 2.0 floorplan trials at 2.24 mm2
.. ----------------------------------------------------------------------------

=============================================
C0 and C1: release 2.0 floorplans at 2.24 mm2
=============================================

1 Release 1.4 read by unit and region (C0)
==========================================

Before any change, release 1.4's placement (run G7's ``3_4_place_resized.def``,
byte-equal to G6's) was read by ``scripts/floorplan_data.tcl``. Registers carry
their unit's name and the logic between them is unnamed, so each unnamed cell
takes the unit of the nearest named cell across its nets, which makes the
split by unit an estimate. The mouth of a channel is the square of the
centre region beside its opening, as deep as the channel. The routing use is
the script's own global route of the placement on the flow's layers (30
rounds), by global route cell (7.2 um).

The cell area of 1.4 by region is listed below.

=============  ===================  ==========  ===========  ===========  ==========================================
Region         Size (um)            Free (um2)  Cells (um2)  Utilization  Largest units (um2)
=============  ===================  ==========  ===========  ===========  ==========================================
south band     1,868.2 x 288.6      539,188     298,072      55.3 %       lane_deskew 109,683, packet_builder 47,099,
                                                                          packet_checker 44,551, cphy_decoder 42,553,
                                                                          dphy_aligner 23,101, cphy_mapper 16,678
centre         258.9 x 955.0        247,230     147,334      59.6 %       cdc_bridge 65,636, packet_checker 46,654,
                                                                          packet_builder 6,586, reg_file 6,463,
                                                                          ahb_slave 6,327
channel stim0  784.5 x 73.3         51,195      23,638       46.2 %       stim_buffer 15,528, frame_sequencer 4,175,
                                                                          cdc_bridge 3,367
channel stim1  784.5 x 73.3         51,195      21,979       42.9 %       stim_buffer 14,149, cdc_bridge 4,776
channel exp0   784.5 x 73.3         51,195      22,336       43.6 %       exp_buffer 19,188, packet_checker 3,110
channel exp1   784.5 x 73.3         51,195      22,071       43.1 %       exp_buffer 14,651, cdc_bridge 5,057
lower mouths   73.3 x 73.3          5,367       5,394 and    100.5 and    the mouth blocks (packet_checker and
                                                5,464        101.8 %      exp_buffer, packet_builder and stim_buffer)
=============  ===================  ==========  ===========  ===========  ==========================================

The routing use by region at 1.4's placement is listed below, in percent of
each cell's capacity.

=============  ========  ========  =======================
Region         Mean      Peak      Cells over capacity
=============  ========  ========  =======================
south band     32.7 %    90.0 %    0
centre         44.6 %    93.3 %    0
channels       51.1 to   103.3 to  11 to 28, at the SRAM
               64.9 %    106.7 %   pin rows
lower mouths   65.9 to   83.3 to   0
               68.3 %    86.7 %
=============  ========  ========  =======================

With 1.4's columns in the example outline of 3,780 sites by 317 rows, the
centre narrows to 205 um and the south band to 243 um, so 1.4's cells by
region would stand at 75 % in the centre and 68 % in the band. What must
move follows from the table. The channels are near their 50 % cap and the
centre holds cdc_bridge and the checker beside the east mouth, which the
read path and the north pins fix there. So the band has to grow and take the
rest, and the band's routing use (33 %) leaves room for it. The columns were
made shorter for this.

- The top bank meets the north core edge (1.4 kept a 10 um keep-out there).
  The north pins and their wires stand over the centre region, so nothing
  routes between the column and the core edge.
- The back sides of a column's two pairs stand 4 um apart (1.4: 20 um). No
  pin lies on a back side, and a wire there could not leave, since the core
  edge closes the strip.

The keep-outs that stay are set by the pins, rows and grid. The pin side
keeps 4 um, so that the two rows of bank output registers stand next to the
A_DOUT pins (0.26 um Metal2 pins on the bank edge) and their Metal2 escapes
are clear. The side towards the south band keeps 10 um. The side towards the
centre keeps 20 um, because the mouth block and the buses that turn out of
each channel stand there, and its edge must fall on the 0.48 um site grid
beside the 784.48 um SRAM (trial C). The channel stays 73.26 um (19 rows and
the rows' snap), for the 64 DOUT and 64 DIN escapes of each bank, its two
rows of output registers, the write stage and the bank mux. Together the
column spans 928.5 um against 1.4's 955.0 um, and the band gains 26.5 um.

2 Floorplan trials (C1)
=======================

Each floorplan was built from synthesis to global route with ``make
compact-grt`` in a build folder of its own (``COMPACT_WORK``,
``COMPACT_FLOORPLAN`` and ``COMPACT_CHANNEL_DENSITY`` set for the trial), on
the working tree of commit cfb158f. Synthesis gave 1.4's netlist (its cell
list has the same hash). Placement density was 0.66 and the spares were
placed from 1.4's slack table. The outlines are listed below.

=====  ===================  ======================  ===========  ===========  =================================
Plan   Sites x rows         Die (um)                Area (um2)   Aspect       Centre x band (um)
=====  ===================  ======================  ===========  ===========  =================================
A      3,780 x 317          1,834.56 x 1,220.94     2,239,888    1.50:1       205.1 x 269.7
B      3,852 x 311          1,869.12 x 1,198.26     2,239,710    1.56:1       239.7 x 247.0
C      3,780 x 317          1,834.56 x 1,220.94     2,239,888    1.50:1       224.3 x 269.7, keep-out to the
                                                                              centre 10.40 um
=====  ===================  ======================  ===========  ===========  =================================

The trials are listed below. Utilization is ``make utilization`` on the
placement before detailed placement, as 1.4's figure. Overflow counts the
global route cells in the flow's last congestion report after its repairs,
and slack is ``make compact-grt-timing`` on the flow's global routes in
functional mode with the test ports held, as sign-off times it (the flow's
own figure leaves them free).

=====  ====  =======  =======  =======  ============  ========  ========  ========
Trial  Plan  Channel  Whole    Centre   South band    Overflow  Setup     Hold
             cap                        / channels              (ns)      (ns)
=====  ====  =======  =======  =======  ============  ========  ========  ========
C1a    A     50 %     60.8 %   68.3 %   63.1 / 45.0   28        +0.184    +0.059
                                        to 47.6 %
C1b    B     50 %     61.0 %   67.9 %   63.7 / 45.0   17        -0.652    +0.101
                                        to 48.4 %
C1c    A     40 %     60.8 %   69.0 %   64.7 / 39.6   53        +0.166    +0.101
                                        to 43.6 %
C1d    B     40 %     60.8 %   68.3 %   64.6 / 41.4   0         +0.071    +0.094
                                        to 45.3 %
C1e    C     40 %     59.8 %   68.0 %   63.0 / 40.3   9         +0.026    +0.099
                                        to 45.3 %
C1f    A     40 %     61.3 %   69.5 %   65.2 / 40.5   108       +0.046    +0.099
                                        to 44.0 %
=====  ====  =======  =======  =======  ============  ========  ========  ========

C1f is C1c with the columns one row (3.78 um) lower. A first try of C with
a 10 um keep-out stopped in detailed placement. Sixteen cells of the stimulus
mouth block stood 0.08 um under the keep-out, whose edge (794.56 + 10 um) was
off the site grid, so C1e used 10.40 um.

Every overflow of the trials lay in the lower stimulus channel, at the two
rows of global route cells that hold the SRAM pins (y = 475.2 and 554.4 um
in A, 446.4 and 532.8 um in B), on nets of the fill write data
(``u_stim_buffer.u_control.port_data_q``) and top-level buffers, between
x = 100 and 770 um. The script's own map showed the same channel over
capacity in 8 to 25 cells in A and B at the 50 % cap, and none in B at 40 %.
The centre, the band and the mouths had no cell over capacity in any trial,
with the centre's mean use at 45 to 53 % and the band's at 34 to 37 %. The
overflow did not follow the channel's fill. C1c placed that channel at
39.6 % and overflowed in 53 cells, and C1d at 45.3 % with none. It changed
with the place of the pin rows on the 7.2 um route grid: moving A's columns
down one row doubled it (C1f). So the channel limit stays at 50 %, and any
later move of the columns must be judged at global route again.

C1b's setup miss is the packet builder's CRC-16 (``data_crc[5]``, -0.65 ns).
The flow's repair at global route spent its effort on a chain of 50
rebuffer cells on the scan enable, a path that no mode times, and left the
CRC paths unrepaired. C1d, the same outline with the cap at 40 %, repaired
them to +0.071 ns (``data_crc[9]`` of the builder). Release 1.4's own global
routes, timed the same way, give +0.128 ns, and its sign-off +0.320 ns.

3 Choice
========

Only C1d met every bar at global route: no overflow, setup and hold met, and
each region within the limits that the trials set. Floorplan B with a
channel cap of 40 % is release 2.0's floorplan (``flow/compact.mk``). Its
region limits are in ``flow/compact_layout_limits.tcl``: the centre at 70 %
and the south band at 66 %, where the trials showed no cell over capacity,
and the channels at 50 %. The trial near 2.30 mm2, the fallback, was not
needed.

Not checked in these trials: detailed routing, which only C2 and later runs
reached, and the placement of the spares from 2.0's own slack table.
