# Lane constraints in scan shift

# Scan clock
# scan_clk arrives on the core_clk port, and test_mode passes it to every register.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold test_mode and scan_en high for shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the recovered clocks low, since the PHY does not run during scan test and the test muxes
# route scan_clk to the receive logic
set_case_analysis 0 [get_ports {a_rclk b_rclk}]

# Hold the core reset released, because the tester keeps it high while shifting
set_case_analysis 1 [get_ports core_rst_n]

# Port drivers
# Timing views are written from this file without the set_driving_cell lines, so keep them here alone.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# Port loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Outside the lane each port takes 30% of the scan period.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports {?_rx_word* rate_22g timestamp* lane_ctrl* evt_?_ready scan_in*}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Asynchronous inputs
# The CDR locks and idle flags go straight to synchronizers, so only their delay is bounded.
set asynchronous [get_ports {?_cdr_lock ?_rx_idle}]
set_max_delay 10000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
