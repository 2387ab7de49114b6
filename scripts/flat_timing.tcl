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

# Read a clock pin's published insertion from a timing view
# The view must give exactly one min and one max clock tree path on the pin,
# each a single value for the rising edge.
proc published_insertion {library pin} {
  set channel [open $library]
  set text [regsub -all -line {^\s+} [read $channel] ""]
  close $channel
  set pattern [string map [list PIN $pin] {\npin\("?PIN"?\)\s*\{}]
  if {![regexp -indices $pattern $text found]} {
    error "flat: $library has no pin $pin"
  }
  set start [lindex $found 1]
  set end [string first "\npin(" $text $start]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type\s*:\s*BOUND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    set values [regexp -all -inline $pattern $body]
    if {[llength $values] != 2} {
      error "flat: $library gives [expr {[llength $values] / 2}] single $bound clock tree paths on $pin, not one"
    }
    dict set insertion $bound [lindex $values 1]
  }
  return $insertion
}

# Time the transmit ports against the PHY's clock, balanced to the published insertion
# The PHY's transmit clock comes from the die's tree on the PLL of this mode,
# balanced to the insertion that the quad's timing view publishes for that
# PLL pin. A virtual clock with that insertion as its latency captures the
# ports, so that setup meets the earliest and hold the latest PHY edge. The
# published figures carry no on-chip variation, so the die tree's own 5% is
# put on them here, early for setup and late for hold. The output delays are
# the specification's, and the uncertainty is 3% of the period for setup and
# 8 ps for hold, as for every clock.
set transmit_failing 0
if {[info exists ::env(TX_LIBRARY)] && $::env(TX_LIBRARY) ne ""} {
  set pll $::env(TX_CLOCK)
  set insertion [published_insertion $::env(TX_LIBRARY) $pll]
  set period [get_property [get_clocks $pll] period]
  set ports [get_ports $::env(TX_PORTS)]
  create_clock -name phy_tx_clk -period $period
  set_clock_latency -min [expr {0.95 * [dict get $insertion min]}] [get_clocks phy_tx_clk]
  set_clock_latency -max [expr {1.05 * [dict get $insertion max]}] [get_clocks phy_tx_clk]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks phy_tx_clk]
  set_clock_uncertainty -hold 8 [get_clocks phy_tx_clk]
  unset_output_delay $ports
  set_output_delay -clock phy_tx_clk -max $::env(TX_OUTPUT_DELAY) $ports
  set_output_delay -clock phy_tx_clk -min 0 $ports
  puts $report [format "flat: transmit ports %d, PHY clock on %s, published insertion %.1f to %.1f ps from %s, %.1f to %.1f ps with 5%% variation" \
    [llength $ports] $pll [dict get $insertion min] [dict get $insertion max] [file tail $::env(TX_LIBRARY)] \
    [expr {0.95 * [dict get $insertion min]}] [expr {1.05 * [dict get $insertion max]}]]

  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "flat: no transmit $check path in $mode"
    }
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    incr transmit_failing $failing
    puts $report [format "%-5s transmit %-6s wns %9.1f ps  tns %11.1f ps  failing %6d" \
      [expr {$failing ? "FAIL" : "pass"}] $check $worst $total $failing]
    puts [format "flat: %s %s transmit %s wns %.1f ps tns %.1f ps over %d ports" $mode $corner $check $worst $total $failing]
  }
  report_checks -to $ports -path_delay max -digits 1 >> $paths_file
  report_checks -to $ports -path_delay min -digits 1 >> $paths_file
}

set failures [expr {$failing_total + $transmit_failing + ([llength $unannotated] > 0)}]
puts $report "flat: $failures failed"
close $report
puts "flat: $::env(TOP) $mode $corner, $failures failed"
if {$failures} {
  exit 1
}
