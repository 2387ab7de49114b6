# Lane receive clocks in the flat quad

# Create both legs of every receive mux, as each lane's own constraints do
# The shift mode runs every register on scan_clk through the test muxes and has no core_clk.
if {[llength [get_clocks -quiet core_clk]]} {
  set core_source [get_property [get_clocks core_clk] sources]
  foreach lane $flat_lanes {
    set index [string index $lane end]
    foreach side {a b} {
      set mux_out [get_pins $lane/u_rclk_mux_$side.u_test_mux.u_mux/Y]
      create_generated_clock -name rclk_$side${index}_mux -source [get_ports lane${index}_${side}_rclk] \
        -master_clock rclk_$side$index -combinational $mux_out
      create_generated_clock -name core_clk_rx$side$index -source $core_source -master_clock core_clk \
        -combinational -add $mux_out
      # Keep the two legs apart, because the mux passes one of them at a time
      set_clock_groups -physically_exclusive -group rclk_$side${index}_mux -group core_clk_rx$side$index
      set_clock_uncertainty -setup $rclk_margin [get_clocks rclk_$side${index}_mux]
      set_clock_uncertainty -setup $core_margin [get_clocks core_clk_rx$side$index]
      set_clock_uncertainty -hold 8 [get_clocks "rclk_$side${index}_mux core_clk_rx$side$index"]
    }
  }

  # Count the receive-word budgets from the recovered clock at its pin
  # In the quad the lane's clock pin is the only register of these ports, and each lane counts its own
  # budget from its pin and delays the words by its receive tree's insertion. Flat, the raw recovered
  # clock reaches only the mux's own flops, so the mean over the registers would count from there.
  rename at_mean_arrival quad_at_mean_arrival
  proc at_mean_arrival {clock} {
    if {[regexp {^rclk_[ab]\d$} $clock]} {
      return [list -clock $clock]
    }
    return [quad_at_mean_arrival $clock]
  }
  puts "load: receive clocks added in [llength $flat_lanes] lanes"
} else {
  puts "load: no core_clk in this mode, so the lanes get no receive clocks"
}
