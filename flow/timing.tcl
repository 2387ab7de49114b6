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

# Tell a functional path from one that starts or ends in the scan logic
# Scan ports and lockup latches carry nothing in the functional modes.
proc functional {path} {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $end]
    if {[string match scan_* $name] || [string match *scan_lockup_* $name]} {
      return 0
    }
  }
  return 1
}

# Give the worst and total negative slack of each clock, over all paths and
# over the functional ones
set summary [open $report w]
puts $summary [format "%-16s %10s %10s %9s   %10s %10s %9s" group wns_ps tns_ps failing \
  functional functional functional]
# Paths under a delay limit alone form groups of their own.
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group [concat [lsort $groups] {asynchronous {path delay}}] {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  set functional_worst -
  set functional_total 0.0
  set functional_failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set counted [functional $path]
    if {$counted && $functional_worst eq "-"} {
      set functional_worst [format %.1f $slack]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      if {$counted} {
        set functional_total [expr {$functional_total + $slack}]
        incr functional_failing
      }
    }
  }
  set clock [string map {" " _} $group]
  puts $summary [format "%-16s %10.1f %10.1f %9d   %10s %10.1f %9d" $clock $worst $total $failing \
    $functional_worst $functional_total $functional_failing]
  puts [format "timing: %s %s wns %.1f ps tns %.1f ps over %d endpoints, functional wns %s ps tns %.1f ps over %d" \
    $mode $clock $worst $total $failing $functional_worst $functional_total $functional_failing]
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
# A port that carries a generated clock out is no endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
foreach line [split $listing "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin] || $pin in $clock_sources} {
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
