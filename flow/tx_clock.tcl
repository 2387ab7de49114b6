# Transmit clock insertion of the flat quad

source scripts/load_design.tcl
set pll $core_pll

# Propagate the clocks, which the constraints were read without
# Before the tree the port budgets count from the clock's edge, which spares
# their search for the mean arrival over every register. Only clock arrivals
# are read here, and they do not depend on the budgets.
set_propagated_clock [all_clocks]

# Take the on-chip variation off
# The die's tools add their own variation to the insertion they balance to,
# so a published figure that held the constraints' 5% would count it twice.
unset_timing_derate

# Find the lane registers that launch the transmit ports
set registers {}
foreach cell [get_fanin -to [get_ports lane*_tx_*] -flat -only_cells -startpoints_only] {
  set name [get_full_name $cell]
  if {![string match u_lane* $name]} {
    error "tx_clock: a transmit port starts at $name, outside the lanes"
  }
  dict set registers $name $cell
}
if {![dict size $registers]} {
  error "tx_clock: no register launches a transmit port"
}

# Take the earliest and the latest clock arrival over those registers
# Arrivals count from the PLL's edge at its port, without on-chip variation.
set figures {}
dict for {name cell} $registers {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$edge eq "fall"} {
      set period [get_property [get_clocks $pll] period]
      set early [expr {$early - $period / 2}]
      set late [expr {$late - $period / 2}]
    }
    if {![dict exists $figures min_$edge] || $early < [lindex [dict get $figures min_$edge] 0]} {
      dict set figures min_$edge [list $early $name]
    }
    if {![dict exists $figures max_$edge] || $late > [lindex [dict get $figures max_$edge] 0]} {
      dict set figures max_$edge [list $late $name]
    }
  }
}

# Write the figures, one per line
set out [open $::env(OUT) w]
puts $out "clock $pll"
puts $out "registers [dict size $registers]"
foreach key {min_rise max_rise min_fall max_fall} {
  lassign [dict get $figures $key] value name
  puts $out [format "%s %.2f %s" $key $value $name]
  puts [format "tx_clock: %s %s %s %.2f ps at %s" $mode $corner $key $value $name]
}
close $out
puts "tx_clock: [dict size $registers] transmit registers on $pll in $mode at $corner"
