# Quad layout settings

set top snt_quad

# Floorplan
# Lanes are stacked from north to south with a band of SRAMs and top logic
# facing each pair of lane north edges. Heights and widths are derived in
# the floorplan document.
set lane_master       snt_lane
set lane_stack        {u_lane0 MX u_lane1 R0 u_lane2 MX u_lane3 R0}
set edge_channel      5.0
set centre_channel    10.8
set die_margin        1.08
set tree_allowance    0.10
set band_utilization  0.55
# The SRAMs block M1 to M4, so wires that cross a band from east to west
# pass their columns on M6 alone, or in the rows above and below them.
# These rows are kept at this height on each side.
set band_route_room   12.96

# SRAMs in each band from west to east by log number, all R0 with their
# pins on the west edge. Log 2N + side serves lane N, and the A-direction
# logs go west of the B-direction logs.
set sram_master       fakeram_256x64
set sram_bands {
  band01 {0 2 1 3}
  band23 {4 6 5 7}
}
# Rows stop this far from every macro, which keeps the halo free.
set sram_halo         1.08
set sram_pin_room     4.32

# Tap cells
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set macro_row_halo    [list $sram_halo $sram_halo]

# Placement regions by register name
set regions {
  centre   {u_clock_root.* centre23_*}
  band01   {band01_* u_axi_slave.* u_cfg_core_bridge.* u_quad_regs.* u_timestamp.* u_lane_regs0.* u_lane_regs1.* u_event_arbiter0.* u_event_arbiter1.* u_log0.* u_log1.* u_log2.* u_log3.*}
  band23   {band23_* u_timestamp23.* u_lane_regs2.* u_lane_regs3.* u_event_arbiter2.* u_event_arbiter3.* u_log4.* u_log5.* u_log6.* u_log7.*}
}
set region_depth      8
set region_fanout     16

# Pins
set pin_file          flow/quad.pins

# Power grid
# M7 straps run north to south over the lanes and join their M6 straps.
set grid_pin_layer    M7
set grid_stripes {
  M5 {width 0.12  spacing 0.072 pitch 2.16  offset 1.08}
  M6 {width 0.288 spacing 0.096 pitch 4.32  offset 1.08}
  M7 {width 0.544 spacing 0.096 pitch 10.8  offset 2.16}
}
set grid_connects     {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch {0.34 0.08}}}

# Routing layers
set min_route_layer   M2
set max_route_layer   M7

# Scan
# The cfg_clk divider is a clock generator and stays out of the chains with
# the reset synchronizers and the core mux's enable flops.
# Every chain ends on the tree that scan_end_tree names, the tree of the
# clock against which the scan outputs are timed.
set scan_chains       4
set scan_exclude      {*reset_sync_stage* *clkmux_* *cfg_divider*}
set scan_first_stage  {*sync_stage\[0\]*}
set scan_port_in      scan_in
set scan_port_out     scan_out
set scan_enable       scan_en
set scan_test_mode    test_mode
set scan_end_tree     u_clock_root.u_core_test_mux.u_mux/Y
set scan_first_bit    16

# Placement
set place_density     0.60

# Repair
# Slew is held to 100 ps (ps here, margins in percent of each limit), below
# the library's 320 ps, so that the wires between the bands and lanes get
# strong buffers.
set max_slew          100
set max_fanout        20
set slew_margin       10
set cap_margin        10
set setup_margin      10
