# Quad functional constraints

# PLL clocks
create_clock -name pll22_clk -period 888.889 [get_ports pll22_clk]
create_clock -name pll12_clk -period 1666.667 [get_ports pll12_clk]

# Core clock
# The glitch-free core mux passes the PLL of this mode, so core_clk is created on the mux output
# with that PLL as its master. The other PLL stops there. The clock is combinational, so that its
# late source latency is traced through the mux's gates alone and not through the enable registers
# behind them.
set core_root [get_pins u_clock_root.u_core_mux.u_leg_or.u_or/Y]
create_generated_clock -name core_clk -source [get_ports $core_pll] -master_clock $core_pll -combinational $core_root

# Configuration clock
# The tree builder fails on a clock that starts at a register output, so cfg_clk is created on
# the buffer after the divider flop.
set cfg_root [get_pins u_clock_root.u_cfg_clk_buf.u_buf/Y]
create_generated_clock -name cfg_clk -source $core_root -master_clock core_clk -divide_by 2 $cfg_root

# Forwarded configuration clock
# The fabric times every s_axi_* port to this copy of cfg_clk at the port.
create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

# Recovered clocks
foreach lane {0 1 2 3} {
  foreach side {a b} {
    create_clock -name rclk_$side$lane -period $rclk_period [get_ports lane${lane}_${side}_rclk]
  }
}

# Scan clock
if {!$test_pins_held} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  # Keep scan_clk apart from the functional clocks, because the test muxes pass one or the other
  set_clock_groups -physically_exclusive -group scan_clk -group {core_clk cfg_clk cfg_clk_out}
}

# Uncertainty
set_clock_uncertainty -setup 26.67 [get_clocks pll22_clk]
set_clock_uncertainty -setup 50 [get_clocks pll12_clk]
set_clock_uncertainty -setup $core_margin [get_clocks core_clk]
set_clock_uncertainty -setup $cfg_margin [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup $rclk_margin [get_clocks rclk_*]
if {!$test_pins_held} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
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
if {$test_pins_held} {
  # Hold test_mode and scan_en low, as in every functional mode
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Drop the scan input checks, because scan_en keeps every scan flop on its functional input here
  # and the shift mode times the chains
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  # Hold scan_clk low, since the tester drives it only in scan test
  set_case_analysis 0 [get_ports scan_clk]
} else {
  # Leave test_mode untimed, because it changes only while the clocks are stopped
  set_false_path -from [get_ports test_mode]
  # Drop the test enable checks of the clock gates for the same reason, since test_mode alone drives them
  set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gate_cells]} {
    set_disable_timing -from CLK -to SE $gate_cells
  }
  # Cut cfg_rst_n from the outputs. With test_mode free it also passes the reset synchronizers'
  # test bypass into the gating of the AXI handshake outputs, which acts only in scan test.
  set_false_path -from [get_ports cfg_rst_n] -to [all_outputs]
}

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

# PHY receive words
foreach lane {0 1 2 3} {
  foreach side {a b} {
    set receive [at_mean_arrival rclk_$side$lane]
    set_input_delay {*}$receive -max 355 [get_ports lane${lane}_${side}_rx_word*]
    set_input_delay {*}$receive -min 0 [get_ports lane${lane}_${side}_rx_word*]
  }
}

# PHY transmit words, idle and coefficients
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 400 [get_ports lane*_tx_*]
set_output_delay {*}$core -min 0 [get_ports lane*_tx_*]

# AXI4-Lite
# The fabric launches and captures on cfg_clk_out as it leaves the quad, so the 980 ps are counted
# from the clock edge at that port and not from the registers' mean clock arrival.
set fabric_inputs [get_ports -filter "direction == input" s_axi_*]
set fabric_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock cfg_clk_out -max 980 $fabric_inputs
set_input_delay -clock cfg_clk_out -min 0 $fabric_inputs
set_output_delay -clock cfg_clk_out -max 980 $fabric_outputs
set_output_delay -clock cfg_clk_out -min 0 $fabric_outputs

# Scan ports
# The chain ends carry nothing in the functional modes, and take half a core period as the lanes'
# north ports do.
set half [expr {0.5 * $core_period}]
set scan_inputs [get_ports scan_in*]
if {!$test_pins_held} {
  set scan_inputs [concat $scan_inputs [get_ports scan_en]]
}
set_input_delay {*}$core -max $half $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $half [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Drop the setup check of the chain ends on core_clk, because nothing outside the quad captures them
# while scan_en is 0. A lane's last chain flop already takes half a core period to its scan_out pin under
# the lane's own budget, so the quad's half period outside cannot be met as well. The shift mode times
# the chains on scan_clk, and the hold check stays.
set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]

# Asynchronous inputs
# The rate select, the resets, CDR locks and idle flags go straight to synchronizers in the quad or
# the lanes, so only their delay is bounded, to one period of the faster PLL.
set asynchronous [get_ports {rate_sel core_rst_n cfg_rst_n lane*_cdr_lock lane*_rx_idle}]
set_max_delay 888.889 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# Bound the part of these paths in the quad to half of that period where they enter a lane
# The lane's timing view folds its clock tree into the arc at the pin, which hides the lane's own share
# of the period: flat, the reset reached lane0's synchronizers 217 ps late after 970 ps in the quad.
set lane_inputs [get_pins {u_lane*/core_rst_n u_lane*/?_cdr_lock u_lane*/?_rx_idle}]
set_max_delay 444.444 -ignore_clock_latency -from $asynchronous -to $lane_inputs

# Core mux handshake
# The core mux hands over between the two PLLs, and reports the running leg to core_clk, through
# synchronizers. Bound every path into their first stages to one period of the faster PLL and
# drop its hold check ("Timing constraints for bus synchronizer circuits", option 3).
set first_stages [get_pins {u_clock_root.u_core_mux.*.sync_stage[0]*/D u_clock_root.u_rate_sync.sync_stage[0]*/D}]
set_max_delay 888.889 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Configuration requests, cfg_clk to core_clk
# u_axi_slave launches cfg_request_* on a rising cfg_clk edge. The bridge's core_request_*
# registers load only in the core cycle that cfg_phase marks, which ends on the next rising cfg_clk
# edge, so each path has two core periods. The capture clock is the faster one, so the setup check
# moves two core edges at the end and the hold check moves back one, to the launch edge
# ("set_multicycle_path on setup and hold", sections 2.3 and 3.2; "Personal understanding of
# multicycle constraints", sections 1 and 3, on the enable that a multicycle needs). The assertion
# cfg_phase_aligned in the bridge checks that pairing on every core edge of every bench run.
set requests [get_cells u_axi_slave.cfg_request_*]
set request_captures [get_cells u_cfg_core_bridge.core_request_*]
set_multicycle_path 2 -setup -end -from $requests -to $request_captures
set_multicycle_path 1 -hold -end -from $requests -to $request_captures

# Configuration responses, core_clk to cfg_clk
# The bridge's core_response_* registers change only at the end of a core cycle that cfg_phase
# marks, which falls on a rising cfg_clk edge, and u_axi_slave takes them on the next rising
# cfg_clk edge, two core periods later. The launch clock is the faster one, so the setup check
# moves two core edges at the start and the hold check moves back one, to the capture edge
# ("set_multicycle_path on setup and hold", section 3.3; "Personal understanding of multicycle
# constraints", section 2; "Timing constraints for bus synchronizer circuits", option 2). The same
# assertion covers these registers' enable.
set responses [get_cells u_cfg_core_bridge.core_response_*]
set_multicycle_path 2 -setup -start -from $responses -to [get_clocks cfg_clk]
set_multicycle_path 1 -hold -start -from $responses -to [get_clocks cfg_clk]
