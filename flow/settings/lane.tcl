# Lane layout settings

set top snt_lane

# Floorplan
# The core is sized from the synthesized cells, the scan flops that replace
# plain ones, and an allowance for the clock tree and timing repair. The
# lane's clock gates leave synthesis with fewer cells, where the enable
# multiplexers went, and the trees behind them come back in layout, so the
# allowance is 13%: at 10% the routed lane used 60.0% of its core.
set core_utilization  0.58
set core_aspect       0.5
set tree_allowance    0.13
set die_margin        1.08

# Tap cells
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set macro_row_halo    {2.0 2.0}

# Placement regions by register name, and their shares of the core {x0 y0 x1 y1}
# Each side's receive logic fills its third, the core_clk units take the
# middle, and the event queues and control registers run along the north edge.
set regions {
  side_a   {u_rx_side_a.* u_rclk_mux_a.* u_reset_sync_a.* u_sync_rate_a.*}
  side_b   {u_rx_side_b.* u_rclk_mux_b.* u_reset_sync_b.* u_sync_rate_b.*}
  control  {u_event_queue_a.* u_event_queue_b.* ctrl* lane_status* time_now*}
}
set region_shares {
  side_a   {0.00 0.00 0.34 0.80}
  side_b   {0.66 0.00 1.00 0.80}
  control  {0.00 0.80 1.00 1.00}
}
set region_depth      12
set region_fanout     16

# Pins
set pin_file          flow/lane.pins

# Power grid
# The lane ends its grid in M6 straps, which the quad joins from M7.
set grid_pin_layer    M6
set grid_stripes {
  M5 {width 0.12  spacing 0.072 pitch 2.16 offset 1.08}
  M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
}
set grid_connects     {{M1 M2} {M2 M5} {M5 M6}}

# Routing layers
set min_route_layer   M2
set max_route_layer   M6

# Scan
# Flops with an asynchronous clear have no scan twin. The name patterns
# catch reset synchronizers and clock mux enable flops that synthesis
# might build otherwise.
# Every chain ends on the tree that scan_end_tree names, the tree of the
# clock against which the scan outputs are timed.
set scan_chains       4
set scan_exclude      {*reset_sync_stage* *clkmux_*}
set scan_first_stage  {*sync_stage\[0\]*}
set scan_port_in      scan_in
set scan_port_out     scan_out
set scan_enable       scan_en
set scan_test_mode    test_mode
set scan_end_tree     core_clk
set scan_first_bit    0

# Placement
set place_density     0.64

# Output ports whose registers are placed beside their pins
set edge_register_ports {a_tx_* b_tx_*}

# Repair
# Slew is held to 150 ps (ps here, margins in percent of each limit), below
# the library's 320 ps. The quad holds 100 ps, which in the lane took about
# 6% more cell area, for which its core has no room.
set max_slew          150
set max_fanout        20
set slew_margin       10
set cap_margin        10
set setup_margin      0
