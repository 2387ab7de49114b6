# Lane functional constraints

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rclk_a -period $rclk_period [get_ports a_rclk]
create_clock -name rclk_b -period $rclk_period [get_ports b_rclk]

# Receive clock roots
# Each side's receive logic runs on its recovered-clock mux, which passes core_clk until the CDR
# locks and the recovered clock after that. A clock is created on the mux output for each leg, so
# that the receive logic is timed at both and its crossings into core_clk stay crossings.
# Two generated clocks on one pin stop the tree builder, so the core_clk leg waits for the built
# tree where the flow reads this file. Both legs are combinational: traced only through the
# mux's gates, the late source latency does not run through the enable registers behind them,
# which would add a clock-to-output delay and a data path to every leg's latency.
foreach side {a b} {
  set mux_out [get_pins u_rclk_mux_$side.u_test_mux.u_mux/Y]
  # Create the recovered leg on the mux output
  create_generated_clock -name rclk_${side}_mux -source [get_ports ${side}_rclk] -master_clock rclk_$side \
    -combinational $mux_out
  if {$leg_clocks} {
    # Create the core_clk leg on the same mux output
    create_generated_clock -name core_clk_rx$side -source [get_ports core_clk] -master_clock core_clk \
      -combinational -add $mux_out
    # Keep the two legs of the mux apart, because the mux passes one of them at a time
    set_clock_groups -physically_exclusive -group rclk_${side}_mux -group core_clk_rx$side
  }
}

# Uncertainty
set_clock_uncertainty -setup $core_margin [get_clocks core_clk*]
set_clock_uncertainty -setup $rclk_margin [get_clocks rclk_*]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
if {$test_pins_held} {
  # Hold test_mode and scan_en low, as in every functional mode
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Drop the scan input checks, because scan_en keeps every scan flop on its functional input here
  # and the shift mode times the chains
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
} else {
  # Leave test_mode untimed, because it changes only while the clocks are stopped
  set_false_path -from [get_ports test_mode]
  # Drop the test enable checks of the clock gates for the same reason, since test_mode alone drives them
  set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gate_cells]} {
    set_disable_timing -from CLK -to SE $gate_cells
  }
  # Cut the side reset bits from the recovered legs. With test_mode free they also pass the reset
  # synchronizers' test bypass, which acts only in scan test, where a single clock runs.
  set_false_path -from [get_cells {ctrl[0]* ctrl[1]*}] -to [get_clocks {rclk_a_mux rclk_b_mux}]
  if {$leg_clocks} {
    set_false_path -from [get_cells {ctrl[0]* ctrl[1]*}] -to [get_clocks {core_clk_rxa core_clk_rxb}]
  }
}

# Port drivers
# Timing views are written from this file without the set_driving_cell lines, so keep them here alone.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# Port loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY receive words
# The quad's 355 ps after the recovered clock, plus 50 ps for the quad's port buffer and wire, counted
# from the recovered clock at the lane pin. The quad sees the lane's clock pin as the register of these
# ports and counts its own budget from there, so the lane itself delays the words by its receive tree's
# insertion; counted from the mean arrival inside the lane, the quad and the lane each added that delay.
foreach side {a b} {
  set_input_delay -clock rclk_$side -max 405 [get_ports ${side}_rx_word*]
  set_input_delay -clock rclk_$side -min 0 [get_ports ${side}_rx_word*]
  if {$leg_clocks} {
    # Bound the words into the core_clk leg to one recovered period, because that leg runs only while the
    # CDR is unlocked and the words are not used then. The bound counts the capture clock's arrival, as the
    # recovered leg's own check does. Without it, the hold delay that the recovered leg needs at FF, which
    # follows that leg's insertion, had to fit under the bound at SS, and the margin depended on the tree.
    set_max_delay $rclk_period -from [get_ports ${side}_rx_word*] -to [get_clocks core_clk_rx$side]
    # Drop the hold check of the words on the core_clk leg, for the same reason
    set_false_path -hold -from [get_ports ${side}_rx_word*] -to [get_clocks core_clk_rx$side]
  }
}

# PHY transmit words, idle and coefficients
# The quad's 400 ps, plus 50 ps for the quad's port buffer and wire, plus 100 ps because the quad's tree
# puts the lanes' registers about that much after the mean that the quad's budgets count from.
set core [at_mean_arrival core_clk]
set transmit [get_ports {a_tx_* b_tx_*}]
set_output_delay {*}$core -max 550 $transmit
set_output_delay {*}$core -min 0 $transmit

# North edge
# The quad's registers in the band take half of each core period on their side of the edge.
set north [expr {0.5 * $core_period}]
set north_inputs [get_ports {rate_22g timestamp* lane_ctrl* evt_?_ready scan_in*}]
if {!$test_pins_held} {
  set north_inputs [concat $north_inputs [get_ports scan_en]]
}
set north_outputs [get_ports {lane_status* evt_?_valid evt_?_data* scan_out*}]
set_input_delay {*}$core -max $north $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Asynchronous inputs
set asynchronous [get_ports {core_rst_n ?_cdr_lock ?_rx_idle}]
# Bound only the delay of the resets, CDR locks and idle flags, because they go straight to synchronizers
set_max_delay $core_period -ignore_clock_latency -from $asynchronous
# Drop their hold check, because they change at any time against every clock of the lane
set_false_path -hold -from $asynchronous

# Synchronizer inputs
# Every path into a first synchronizer stage crosses between unrelated clocks (the core and
# recovered legs of a receive domain count apart here). Bound it to one period of the faster
# clock and drop its hold check, as in "Timing constraints for bus synchronizer circuits", option 3.
# The Gray-coded write pointers of the elastic buffers are among these paths.
set first_stages [get_pins {*.sync_stage[0]*/D}]
set_max_delay $rclk_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

foreach side {a b} {
  # Bound the side reset bit into the receive-domain reset synchronizer, which it clears at any time
  set_max_delay $rclk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_reset_sync_$side.*]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_reset_sync_$side.*]

  # Bound the mux controls (request, force and reset) into the flops and gates that the raw
  # recovered clock runs, since the mux handshake qualifies each of them
  set_max_delay $rclk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk_$side]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk_$side]

  # Drop the gating check on the force-low gate. Its force changes two core cycles after the hold
  # gate has closed, so only a recovered clock that has stopped high is ever cut there.
  set_disable_inferred_clock_gating [get_pins u_rclk_mux_$side.u_rclk_force_gate.u_and/B]

  # Bound the buffer storage, written on the receive clock and read on core_clk only where the
  # synchronized write pointer shows it full
  set storage [get_cells "u_elastic_buffer_$side.words* u_elastic_buffer_$side.unit_first* u_elastic_buffer_$side.unit_last*"]
  set_max_delay $rclk_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
  set_false_path -hold -from $storage -to [get_clocks core_clk]

  # Bound the held status word to one core period, since it is taken only after its toggle has
  # passed two synchronizer stages ("Timing constraints for bus synchronizer circuits", option 3)
  set held [get_cells u_status_sync_$side.held_word*]
  set taken [get_cells u_status_sync_$side.dst_word*]
  set_max_delay $core_period -ignore_clock_latency -from $held -to $taken
  set_false_path -hold -from $held -to $taken
}
