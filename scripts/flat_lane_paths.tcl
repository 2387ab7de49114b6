# Lane crossings in the flat quad

# Bound every crossing inside the lanes as the lane's own constraints do
# The lane's periods are the quad mode's, since the quad drives every lane clock.
foreach lane $flat_lanes {
  set index [string index $lane end]

  # Bound the synchronizer inputs
  set first_stages [get_pins "$lane/*.sync_stage\[0\]*/D"]
  set_max_delay $rclk_period -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages

  foreach side {a b} {
    # Bound the side reset bit into the receive-domain reset synchronizer
    set_max_delay $rclk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $lane/u_reset_sync_$side.*]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells $lane/u_reset_sync_$side.*]

    # Bound the mux controls into the raw recovered-clock domain
    set_max_delay $rclk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk_$side$index]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk_$side$index]

    # Bound the receive words into the core_clk leg to one recovered period, and drop their hold there,
    # because that leg runs only while the CDR is unlocked and the words are not used then. The bound
    # counts the capture clock's arrival, as in the lane's own constraints.
    set words [get_ports lane${index}_${side}_rx_word*]
    set_max_delay $rclk_period -from $words -to [get_clocks core_clk_rx$side$index]
    set_false_path -hold -from $words -to [get_clocks core_clk_rx$side$index]

    # Drop the gating check on the force-low gate, which only ever cuts a recovered clock that has stopped high
    set_disable_inferred_clock_gating [get_pins $lane/u_rclk_mux_$side.u_rclk_force_gate.u_and/B]

    # Bound the buffer storage, read only below the synchronized write pointer
    set storage [get_cells "$lane/u_elastic_buffer_$side.words* $lane/u_elastic_buffer_$side.unit_first* $lane/u_elastic_buffer_$side.unit_last*"]
    set_max_delay $rclk_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
    set_false_path -hold -from $storage -to [get_clocks core_clk]

    # Bound the held status word, taken after its toggle has passed the synchronizer
    set held [get_cells $lane/u_status_sync_$side.held_word*]
    set taken [get_cells $lane/u_status_sync_$side.dst_word*]
    set_max_delay $core_period -ignore_clock_latency -from $held -to $taken
    set_false_path -hold -from $held -to $taken
  }
}
puts "load: lane crossings bounded in [llength $flat_lanes] lanes"
