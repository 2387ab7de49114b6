# Quad constraints in scan shift

# Scan clock
# test_mode passes scan_clk to the core and configuration trees and to every lane.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Forwarded scan clock
# cfg_clk_out carries scan_clk while shifting.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports cfg_clk_out]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the log SRAMs by 10%, because the kit gives them one timing view for every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test pins
# Hold test_mode and scan_en high for shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the PLL and recovered clocks low. The test muxes block the PLLs, and the core mux's own
# flops are timed in the functional modes. The PHY does not run during scan test.
set_case_analysis 0 [get_ports {pll22_clk pll12_clk lane*_rclk}]

# Hold both resets released, because the tester keeps them high while shifting
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# Lane event bits
# Every lane ties its unused event payload bits (27:8) and the top bit of the event code (the codes
# run from 1 to 5) low. Hold them low here, because the lane's timing view gives a constant output
# no arc and would leave the log registers behind them untimed.
set tied_pins [list {u_lane*/evt_?_data[31]}]
for {set bit 8} {$bit <= 27} {incr bit} {
  lappend tied_pins [format {u_lane*/evt_?_data[%d]} $bit]
}
set_case_analysis 0 [get_pins $tied_pins]

# Port drivers
# Timing views are written from this file without the set_driving_cell lines, so keep them here alone.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# Port loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Outside the quad each port takes 30% of the scan period.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {lane*_rx_word* s_axi_* scan_in*}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set data_outputs [get_ports -filter "direction == output" {lane*_tx_* s_axi_* scan_out*}]
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# Asynchronous inputs
# The CDR locks and idle flags go straight to synchronizers in the lanes, so only their delay is bounded.
set asynchronous [get_ports {lane*_cdr_lock lane*_rx_idle}]
set_max_delay 10000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
