# Lane clock tree and routing settings
# The stages from the clock tree on read these, and only they depend on them.

# Port buffers, where repair left none
# Repair leaves them as they are, so they are sized for the wire to the pin.
set port_buffer       BUFx4_ASAP7_75t_R
set port_output_buffer BUFx6f_ASAP7_75t_R

# Clock trees
# Targets from the plan: core_clk within 300 ps of its pin and 50 ps of skew,
# each recovered clock within 350 ps of its pin and 80 ps. The tree is built
# from the low-threshold buffers, which the flops share.
set clock_route_layers M4-M6
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      40
set cts_max_slew      50
set cts_max_sink_slew 45
set cts_cluster_size  20
set cts_cluster_diameter 15
set cts_ndr           root_only
# A gate of up to 24 registers (one elastic buffer entry is 22) drives them through one buffer
set cts_gate_single_sinks  24
set cts_gate_single_buffer BUFx12f_ASAP7_75t_L
set hold_margin       10

# Receive muxes, whose gates are sized alike before the tree
set mux_clocks        {rclk_a_mux rclk_b_mux}

# Build the trees with the regions lifted, so that leaves stand by their registers
set clock_tree_in_regions 1

# Routing
# A quarter of each layer's tracks is kept back from global routing.
# Routed repair aims a little above zero, for sign-off's own extraction.
set grt_adjustment      0.25
set routed_setup_margin 5
set routed_hold_margin  5
set filler_cells        {DECAP* FILLER*}

# Receive words, whose hold chains the routed ECO trims to this hold at FF
# The margin covers flat timing at the quad, which found hold inside a block 4
# to 6 ps worse than the block's own run, and the quad's receive clock wire to
# the lane pin, 6.2 to 8.3 ps at FF that the lane's constraints do not see
# (make check-quad, runs 42 and 53).
set receive_word_ports  {a_rx_word* b_rx_word*}
set receive_hold_target 14
