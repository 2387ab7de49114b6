# Flat timing of the quad with its routed lanes

source scripts/load_design.tcl
set report [open $::env(PART) w]
puts $report "flat: $::env(TOP) $mode $corner"

# Fail on a loaded net without parasitics
# An output that drives nothing (the unused carry of an adder) needs none, and
# neither does a net that the constraints hold constant. A lane drives its
# tied event bits from one net inside it, and the top's parts of those nets
# are not joined to it, so their loads are listed as unannotated drivers.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat: no annotation count in\n$annotation"
}
set unannotated {}
set constant 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
    continue
  }
  lappend unannotated $name
}
set verdict [expr {[llength $unannotated] ? "FAIL" : "pass"}]
set detail "$listed drivers without, $constant of them on constant nets, [llength $unannotated] loaded {[lrange $unannotated 0 4]}"
puts $report "$verdict  parasitics: $detail"
puts "flat: $verdict parasitics: $detail"

# Give the worst and total negative slack and the failing endpoints of each check
set failing_total 0
foreach {check side} {setup max hold min} {
  # Take the worst slack first, because it renews the search and frees the paths found before it.
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e6} {
    error "flat: no $check check in $mode"
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  incr failing_total $failing
  puts $report [format "%-5s %-6s wns %9.1f ps  tns %11.1f ps  failing %6d" \
    [expr {$failing ? "FAIL" : "pass"}] $check $worst $total $failing]
  puts [format "flat: %s %s %s wns %.1f ps tns %.1f ps over %d endpoints" $mode $corner $check $worst $total $failing]
}

# Write the worst paths of each check beside the run's report
set paths_file [file rootname $::env(PART)].paths
report_checks -path_delay max -group_path_count 3 -digits 1 -format end >> $paths_file
report_checks -path_delay min -group_path_count 3 -digits 1 -format end >> $paths_file
report_checks -path_delay max -digits 1 >> $paths_file
report_checks -path_delay min -digits 1 >> $paths_file

set failures [expr {$failing_total + ([llength $unannotated] > 0)}]
puts $report "flat: $failures failed"
close $report
puts "flat: $::env(TOP) $mode $corner, $failures failed"
if {$failures} {
  exit 1
}
