# Quad clock tree and routing settings
# The stages from the clock tree on read these, and only they depend on them.

# Port buffers, where repair left none
# Repair leaves them as they are, so they are sized for the wire to the pin.
set port_buffer       BUFx4_ASAP7_75t_R
set port_output_buffer BUFx6f_ASAP7_75t_R

# Clock trees
# Targets from the plan: the four lane clock pins within 20 ps of each other
# and 295 ps of the core mux, the top's registers and SRAM clock pins at the
# lanes' mean, cfg_clk within 420 ps of the mux.
set clock_route_layers M4-M7
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      40
set cts_max_slew      50
set cts_max_sink_slew 45
set cts_cluster_size  20
set cts_cluster_diameter 15
set cts_ndr           root_only
set hold_margin       10

# Steps around the tree builder (flow/clock_quad.tcl)
# cfg_clk's generator stands beside the core test mux, whose output net also
# clocks the divider, and the divider takes a stronger flop than synthesis
# gave it, in the fastest threshold. Each SRAM gets a buffer of its own,
# sram_clock_offset um west of its clock pin, fed like the nearest register
# leaf. The lane pins, listed in pairs that face one band, get a trunk of
# their own on the column between
# the second and third SRAMs of each band, and delay buffers ahead of it until
# the lanes' registers, lane_clock_insertion after the pin at SS with the
# late derate of 1.05 (make check-lane: 199.7 to 216.9 ps underated on run 52),
# land on the top's mean.
set core_root_pin      u_clock_root.u_core_test_mux.u_mux/Y
set core_mux_pin       u_clock_root.u_core_mux.u_leg_or.u_or/Y
set cfg_divider_cell   {u_clock_root.cfg_divider*}
set cfg_divider_master DFFHQNx2_ASAP7_75t_SL
set cfg_generator_cells {u_clock_root.u_cfg_clk_buf.u_buf u_clock_root.u_cfg_test_mux.*}
set lane_clock_pins    {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}
set sram_clock_pins    {u_log*.u_ram/clk}
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set sram_clock_offset  2.0
set lane_trunk_x       83.1
set lane_trunk_buffer  BUFx12f_ASAP7_75t_L
set lane_trunk_delay_buffer BUFx4_ASAP7_75t_L
set lane_trunk_step    20
set lane_clock_insertion 264
# The receive words go from the port buffer straight to the lane pin. The lane counts their budget
# from its pin with 50 ps left for this level's port buffer and wire, and delays them for hold itself,
# but its timing view credits its receive tree's insertion to these pins, so hold padding here took the
# lane's setup margin unseen (flat timing, func22 at SS: -24.7 ps on 9 words).
set cts_untouched_block_inputs {u_lane*/?_rx_word*}
# The receive clocks' first buffers stay at their ports for the same reason.
set cts_held_clock_ports {lane*_?_rclk}

# Routing
# A quarter of each layer's tracks is kept back from global routing.
# Routed repair aims a little above zero, for sign-off's own extraction.
set grt_adjustment      0.25
set routed_setup_margin 5
set routed_hold_margin  5

# Routed ECO
# Sign-off's own extraction read the quad's worst path 23 ps slower than the flow did, so the ECO's
# repair aims that much higher there.
set eco_setup_margin    30
set filler_cells        {DECAP* FILLER*}
