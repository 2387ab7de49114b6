# Timing report at placement

source flow/common.tcl
read_corner SS
read_db $build/6_stitch.odb
set mode $::env(TIMING_MODE)
read_constraints $::env(TIMING_SDC)
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
set report $build/timing_$mode.rpt
puts "timing: $mode from $::env(TIMING_SDC)"

# Give the worst and total negative slack of each clock
set summary [open $report w]
puts $summary [format "%-16s %10s %10s %9s" clock wns_ps tns_ps failing]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-16s %10.1f %10.1f %9d" $clock $worst $total $failing]
  puts [format "timing: %s %s wns %.1f ps tns %.1f ps over %d endpoints" $mode $clock $worst $total $failing]
}
close $summary

# Append the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Fail on an endpoint that no constraint reaches
# An endpoint under a delay limit alone is listed by the check, so a path
# to it with a limit counts as constrained.
with_output_to_variable listing {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $listing "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $pin]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $pin
  }
}
foreach pin $unconstrained {
  puts "timing: unconstrained endpoint $pin"
}
if {[llength $unconstrained]} {
  error "timing: [llength $unconstrained] unconstrained endpoints in $mode"
}
