Floorplan and clocking
======================

The quad is built in two levels. The lane partition ``snt_lane`` is laid out once and placed four times in
the top ``snt_quad``, which stacks the four lanes from north to south with a band of SRAMs and top logic
facing each pair of lane north edges. Every size below is derived by the floorplan stage from the netlist it
is given, so the figures move with the RTL. The sizes here are those of lane run 74 and quad run 75, the
layouts of commit 7aa71ef, read from their floorplan logs, their routed DEFs and the floorplan and layout
checks. A figure from another run names that run. You build a level through placement with
``make lane-place`` or ``make quad-place``, and ``tools/README.rst`` lists the stages.

Lane
----

Outline
~~~~~~~

The lane core is 2:1 wide and sized for 58% utilization once the clock tree is built. The floorplan stage
sums the synthesized cells, adds what scan costs (every plain flop becomes its scan twin, SDFHx1 at
0.3645 um2 in place of DFFHQNx1 at 0.2916 um2), adds 13% for the clock tree and timing repair, and divides by
the utilization. The core is then rounded up to whole sites (0.054 um) and to an even number of rows
(0.27 um). The allowance is larger than the quad's 10% because the lane contains clock gates. They take the
place of the enable multiplexers in synthesis, and the trees behind them are only built in layout.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells
     - 22,442 cells with 6,958 flops and 130 clock gates, 3,600.327 um2
   * - scan flops over plain flops
     - 6,918 x 0.0729 = 504.322 um2
   * - planned cell area, with 13% for the tree and repair
     - (3,600.327 + 504.322) x 1.13 = 4,638.25 um2
   * - core at 58%
     - 7,997.0 um2, built as 126.468 x 63.720 um (2,342 sites, 236 rows), 8,058.5 um2
   * - die, 1.08 um margin on each side
     - 128.628 x 65.880 um

Only the 6,918 plain flops are counted, because the 40 flops with an asynchronous clear have no scan twin.
A 2:1 core of 7,997.0 um2 is 126.47 x 63.23 um. This rounds up to 2,342 sites and 235 rows, and the row
count is then made even.

The cells and scan flops alone fill 50.9% of the core. Placement and its repair bring the placed lane to
53.8%, and the floorplan check accepts 48.3% to 58% at that point (58% divided by 1.13, less three points).
The clock tree and the routed repair take the routed lane to 57.3%, with a core of 1.985:1, which the layout
check accepts within two points of 58%.

Regions
~~~~~~~

The logic is grouped into regions that follow the data flow. Only registers keep their RTL names after
synthesis, so the registers named below seed each region, and the logic within twelve cells of a seed
through nets of up to 16 pins joins the nearest seed. A region holds its members inside its box, and
legalization keeps every other cell out of it.

.. list-table::
   :header-rows: 1

   * - region
     - share of the core (x, y)
     - registers
   * - ``side_a``
     - west third, 0 to 0.34 by 0 to 0.80
     - ``u_rx_side_a``, ``u_rclk_mux_a``, ``u_reset_sync_a``, ``u_sync_rate_a``
   * - ``side_b``
     - east third, 0.66 to 1 by 0 to 0.80
     - the same for side B
   * - ``control``
     - north strip, 0 to 1 by 0.80 to 1
     - ``u_event_queue_a``, ``u_event_queue_b``, the control and status registers, the timestamp capture

The core_clk units (buffer read sides, ``tx_out``, ``oob_detect``, ``sn_timers``, ``coef_mirror``) and the
buffer storage are free and settle in the middle, between the side that writes a buffer and the edge that
transmits its words.

Pins
~~~~

``flow/lane.pins`` gives the order. Side A sits on the west edge and side B on the east edge, both on M4,
and the top connection on the north edge on M5. Side A to B runs across the south half (``a_rx_word`` low on
the west edge, ``b_tx_word`` low on the east edge) and B to A across the north half. Each recovered clock
enters near the middle of its edge, next to its mux. The north edge carries, from west to east, the test
pins and scan inputs, the A events, ``lane_status``, ``core_rst_n``, ``core_clk``, ``rate_22g``,
``timestamp``, ``lane_ctrl``, the B events and the scan outputs. ``core_clk`` lands at x = 58.24 um.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - straps 0.12 um wide, pairs every 2.16 um
   * - M6
     - straps 0.288 um wide, pairs every 4.32 um, the block's supply pins
   * - taps
     - ``TAPCELL_ASAP7_75t_R`` every 25 um in each row, and at both row ends

The lane routes signals on M2 to M6 and ends its grid on M6, which the quad joins from M7.

Scan
~~~~

Every functional flop becomes its scan twin after the floorplan. Flops with an asynchronous clear have no
twin and stay out, and so do the reset synchronizers (``*reset_sync_stage*``) and the clock muxes' enable
and handshake flops (``*clkmux_*``). After global placement the flops of each clock tree are ordered in bands
of 2.7 um from north to south, run east and west by turns. The receive trees are lined up from west to east
(side A, then side B) and cut into four equal lengths, and the core_clk tree is cut into four more. Each
chain takes one length of each and ends on core_clk, the clock against which ``scan_out`` is timed, so no
functional mode sees a path from a receive clock at a scan output. A chain that passes from one tree to the
next has a ``DLLx1`` lockup latch there, clocked by the tree it leaves. No chain ends on the first stage of a
synchronizer. ``scan_en`` gets a buffer tree from the placement repair. The floorplan check walks every
chain and fails one that breaks, misses a lockup latch, or ends on another tree.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - trees
   * - 0
     - 1,730 (1,404 + 326)
     - side A, core_clk
   * - 1
     - 1,730 (1,404 + 326)
     - side A, core_clk
   * - 2
     - 1,730 (1,404 + 326)
     - side B, core_clk
   * - 3
     - 1,728 (1,404 + 324)
     - side B, core_clk

The receive trees hold 2,808 scan flops each and the core_clk tree 1,302. The chains hold all 6,918 scan
flops of the lane, each with one lockup latch (run 74, ``make lane-check``).

Quad
----

Stack
~~~~~

The lanes span the full width between two edge channels of about 5 um, which hold the port buffers. Lanes 0
and 2 are mirrored about the x axis (MX), so that every lane's north edge faces a band. Each block is placed
on the routing tracks (the lanes at x = 6.144 um, a few nanometres from the channel's edge), because the
router reaches no block pin that lies between tracks.

.. list-table::
   :header-rows: 1

   * - slot, north to south
     - height (um)
     - contents
   * - ``u_lane0``
     - 65.88
     - lane, MX
   * - ``band01``
     - 70.20
     - SRAMs of lanes 0 and 1, their arbiter slices and lane registers, the AXI slave, the bridge, the timestamp
   * - ``u_lane1``
     - 65.88
     - lane, R0
   * - centre channel
     - 10.80
     - clock root and repeaters
   * - ``u_lane2``
     - 65.88
     - lane, MX
   * - ``band23``
     - 70.20
     - SRAMs of lanes 2 and 3, their arbiter slices and lane registers, the second time base
   * - ``u_lane3``
     - 65.88
     - lane, R0

The core is 128.628 + 2 x 5.022 = 138.672 um wide and 4 x 65.88 + 2 x 70.20 + 10.80 = 414.720 um tall, and
the die with its 1.08 um margins is 140.832 x 416.880 um (58,710 um2). The edge channels are 93 sites
(5.022 um) each, and the centre channel is 40 rows (10.80 um), within the 12 um that a plain channel may take.
As placed, the edge channels are 5.064 um wide on the west and 4.980 um on the east, and the centre channel
10.776 um, because each lane sits on the routing tracks (``make check-quad``, run 75).

A band must hold its four SRAMs, each with a 1.08 um halo all round and 4.32 um of room west of its pins,
and half the top's logic at 55% density. The top's 1,778.3 um2 of cells come to 2,270.5 um2 with scan and its
10% allowance (run 75), which needs a band of 44.4 um, so the SRAMs set the band. They block M1 to M4, so a
wire that crosses a band from east to west passes each SRAM column on M6 or in the rows above and below it.
A band keeps 12.96 um (48 rows) of such rows on each side: 42.0 um plus two halos plus 2 x 12.96 um is
70.08 um, rounded to 260 rows (70.20 um). With 45.36 um bands and four rows, the first global route of the
quad overflowed by about 50,000 tracks, all of them horizontal and in the bands.

SRAMs
~~~~~

The eight ``fakeram_256x64`` macros (16.72 x 42.0 um) are found by their master, numbered by the log that
each serves, and spread evenly over each band, all R0 with their pins on the west edge, the last one flush
with the core's east edge. Each has 17.93 to 17.95 um to its west, of which the 4.32 um next to the halo is a
soft blockage that keeps logic out during placement and leaves room for the hold buffers that come later.
Each SRAM has 75 inputs, and five buffers an input take 27.3 um2. The floorplan check measures the free area
there, 162.0 to 175.4 um2 on the placed quad of run 75. The lanes and SRAMs are placed on the routing tracks,
up to 42 nm off the site and row grid, so the check holds each block's signal pins to their layers' tracks
instead of its corner to the grid. Every item of the check passes on run 75's placement.

.. list-table::
   :header-rows: 1

   * - band
     - SRAMs from west to east
     - x of their west edges (um)
     - y of their south edges (um)
   * - ``band01``
     - ``u_log0``, ``u_log2``, ``u_log1``, ``u_log3``
     - 19.008, 53.676, 88.344, 123.012
     - 293.760
   * - ``band23``
     - ``u_log4``, ``u_log6``, ``u_log5``, ``u_log7``
     - the same
     - 81.024

The A-direction logs of a band sit west of the B-direction logs, under the lanes' A and B event pins. Each
SRAM leaves 14.040 um to the lane south of it and 14.160 um to the lane north of it (run 75, from
``build/quad/final.def``).

Regions
~~~~~~~

``centre`` holds the clock root and the register stage of band23's accesses (``centre23_*``), ``band01`` the
AXI slave, bridge, quad registers, timestamp and the slices of lanes 0 and 1, and ``band23`` the slices of
lanes 2 and 3 and the second time base (``u_timestamp23``). The registers that carry the accesses, read data
and resets into each band (``band01_*``, ``band23_*``) belong to its region. Each region spans the core from
west to east and reaches the placed edges of the lanes beside it, so that no strip between a band and a lane
counts as a plain channel. The centre region also takes the repeaters between the bands (see Placement and
repair).

.. list-table:: Regions of run 75 (``build/quad/final.def``)
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``band01``
     - 1.080 to 139.752
     - 279.720 to 349.920
   * - ``centre``
     - 1.080 to 139.752
     - 203.064 to 213.840
   * - ``band23``
     - 1.080 to 139.752
     - 66.984 to 137.184

Pins
~~~~

``flow/quad.pins`` places each lane's PHY pins on the west (side A) and east (side B) edges within that
lane's own height, in the order of the lane's pins, so that each port buffer faces the lane pin it drives.
The order flips for the mirrored lanes. The AXI ports and the scan pins of lanes 0 and 1 are beside
``band01``, the scan pins of lanes 2 and 3 beside ``band23``, and the PLL clocks, ``rate_sel``, the resets,
the test pins, the top's own scan pins and ``cfg_clk_out`` beside the centre channel.

Power grid
~~~~~~~~~~

The quad repeats the lane's rails and M5 and M6 straps over its own cells and adds M7 straps 0.544 um wide,
in pairs every 10.8 um, across the whole die. The M7 straps join each lane's M6 straps through via arrays
with a cut pitch of 0.34 by 0.08 um, because the default arrays break the V6 spacing rule. The M5 straps
cross the SRAMs and join their M4 supply pins. The grid leaves each lane's area to the lane below M7. The
quad routes signals on M2 to M7.

Clocking plan
-------------

The core mux sits in the centre channel. A trunk of its own runs north and south from a buffer there to a
tap at the middle of each band, and each tap feeds the two lane ``core_clk`` pins beside it. Because every
lane is placed at the same x, the four lane clock pins share one x (64.38 um), and each tap lies half a band
(35.10 um) north or south of its two pins. The taps stand on the column between the second and third SRAMs
of their band (x = 83.1 um), the nearest column free of SRAMs, so each branch is 18.7 + 35.1 um long and the
trunk from the centre buffer to each tap about 106.4 um: the four pins are equally far from the mux. The
clock-tree stage builds this trunk itself (``flow/clock_quad.tcl``) and balances it so that the lanes'
registers arrive with the mean of the top's registers. Where the lanes are early it delays the trunk, and
where they are late it delays the top's own tree by buffers beside the root (two on run 75). The tree
builder clocks the top's registers, and each SRAM takes a buffer of its own fed like the register leaf
nearest to it. The column (``lane_trunk_x``, 83.1 um) and the lane's insertion that the balance aims at
(``lane_clock_insertion``, 264 ps at SS with the late derate) are settings. On run 75 the column still lies
between the SRAMs (70.40 to 88.34 um). On run 74 the lane's core_clk registers lie 240.6 to 263.1 ps after
its pin at SS without the derate (``make check-lane``).

.. list-table::
   :header-rows: 1

   * - budget at SS
     - lane
     - quad
     - run 42 at SS
   * - core_clk insertion
     - 300 ps from the lane pin
     - 295 ps from the mux to the lane pins, within 20 ps of each other
     - lane 260.5 ps, lane pins 135.1 ps and 0.9 ps apart
   * - core_clk skew
     - 50 ps
     - top sinks balanced to the lanes' mean, 100 ps across the quad
     - lane 32.1 ps, quad 67.1 ps

Inside the lane each recovered-clock mux sits near its west or east pins, and its tree covers that side's
region. The cfg_clk divider stays on an unbalanced branch at the root: it stands with the cfg_clk buffer
and test mux beside the core test mux, whose output net clocks it ahead of the tree, and it is kept out of
the scan chains as a clock generator. The clock trees themselves are built after placement, and clock wires are estimated at
M5 values until then.

Placement and repair
--------------------

Both levels are placed in the same way, from the flow constraints (``constraints/LEVEL/flow.sdc``). The
placer runs timing-driven, and its buffers are then taken out again, because it puts them in no region and
they would end up far from the logic they drive. Repair then buffers the placed logic, first for the limits
of slew, load and fanout and then for setup. After the scan chains are stitched, the placement is legalized,
improved for timing and wire length, repaired for setup once more and legalized again.

.. list-table::
   :header-rows: 1

   * - repair setting
     - lane
     - quad
   * - largest slew
     - 150 ps
     - 100 ps
   * - largest fanout
     - 20
     - 20
   * - margin on the slew and load limits
     - 10%
     - 10%
   * - setup margin
     - 0 ps
     - 10 ps

The library allows 320 ps of slew. The quad's 100 ps keeps long wires between the bands and lanes on strong
buffers. In the lane the same limit took about 6% more cell area, for which its core has no room.

A cell that repair adds, or a gate that it rebuilds, belongs to no region, and legalization would keep it out
of every region's box (in the quad only the edge channels are left). Before each legalization such a cell
therefore joins a region when most of the cells it connects, seen through buffers and inverters, lie in
regions, and it takes the region whose box is nearest to where repair put it. A rebuilt gate joins only if
every cell it connects lies in a region, so the lane's free core_clk units stay free. The repeaters between
the two bands land in the centre channel in this way.

Repair works on the functional setup paths. It leaves out the setup of paths from ``scan_en``, of the shift
paths through the scan flops' ``SI`` pins, and of paths through the test leg of each reset synchronizer's
bypass (``u_test_bypass``). In scan test one slow clock runs and the resets are held, and the functional
modes hold ``test_mode`` and ``scan_en`` low, so none of these paths has a functional setup to meet. They
keep their hold checks. The timing report reads each mode's constraints as they are.

``make LEVEL-timing`` writes ``build/LEVEL/timing_MODE.rpt`` for the flow constraints and for each functional
mode. Its table gives each path group's worst and total negative slack over all paths and over the
functional paths, which leave out the paths that start or end at a scan port or a lockup latch.

Lane views
----------

``make lane-views`` writes the lane's abstract (``build/lane/views/snt_lane.lef``) and its timing model at
each corner (``snt_lane_SS.lib``, ``snt_lane_TT.lib``, ``snt_lane_FF.lib``) from the placed lane, each corner
in a session of its own. The abstract allows both flips, because the quad mirrors lanes 0 and 2.

The model is written from the flow constraints without their ``set_driving_cell`` lines, with ``test_mode``
and ``scan_en`` held low and the shift checks dropped, as in the functional modes. With ``test_mode`` free,
``core_rst_n`` also runs through the reset synchronizer's test bypass into every synchronous reset, and the
model turns that path into a setup arc of nearly a period (880 ps against ``a_rclk``), which fails every path
from the quad's ``core_rst_n`` into a lane. Held low, ``core_rst_n`` reaches only the reset synchronizers, with
arcs of about 100 ps. The functional modes' own files are not used, because they also create a core_clk
clock on each receive mux, and the model would then relate the receive words to core_clk as well.

