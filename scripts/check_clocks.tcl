# Clock skew and insertion

source scripts/load_design.tcl
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1
source $::env(CLOCK_TARGETS)
set report [open $::env(PART) w]
set failures 0
puts $report "clocks: $::env(TOP) $mode $corner"

# Give a time in the libraries' unit, ps for ASAP7
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Record one result
proc result {passed item detail} {
  set verdict [expr {$passed ? "pass" : "FAIL"}]
  puts $::report [format "%-5s %s %s" $verdict $item $detail]
  puts "clocks: $verdict $item $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Give the early and late arrival of every clock at a pin, for one transition
# Arrivals are taken from the clock's edge, so a generated clock carries the
# delay from its master's source. The clock's name is read from the text of
# the timer's tag. Should that text change, no register finds its clock and
# every limit fails as reaching no register.
proc arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Find the edge of the clock pin that makes a register load
proc active_transition {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set transition ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

# Find the clock generators
# A register whose output reaches the source of a generated clock through
# logic (the cfg_clk divider, the flops that force a receive mux low) makes
# or gates a clock and is left out of the figures. SRAM clock pins count as
# registers, since their views model them as such.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set generators [get_full_name $cell] 1
    }
  }
}
puts $report "note  clock generators left out: [expr {[dict size $generators] ? [lsort [dict keys $generators]] : {none}}]"

# Collect the latency of every clock at every register clock pin
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $generators [get_full_name [$pin instance]]]} {
    continue
  }
  set transition [active_transition $pin]
  if {$transition eq ""} {
    error "clocks: no clock-to-output arc at [get_full_name $pin]"
  }
  set macro [expr {![string match *_ASAP7_* [get_property [$pin instance] ref_name]]}]
  dict for {clock times} [arrivals $pin $transition] {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict lappend sinks $clock [list [get_full_name $pin] [dict get $times min] [dict get $times max] $macro]
    }
  }
}

# Give each clock's spread over its registers
# Skew takes each register at the middle of its early and late arrival, so
# the 5% derates do not count as skew. Insertion takes the late arrival.
set clock_lines {}
dict for {clock entries} $sinks {
  set middles [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set lates   [lmap entry $entries {lindex $entry 2}]
  set earliest [lindex [lsort -real -index 1 $entries] 0]
  set latest   [lindex [lsort -real -index 2 $entries] end]
  dict set clock_lines $clock [list [llength $entries] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates] \
    [lindex $earliest 0] [lindex $latest 0]]
  puts $report [format "note  %-16s %6d registers, latency %7.1f to %7.1f ps, earliest at %s, latest %7.1f ps at %s" \
    $clock [llength $entries] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    [lindex $earliest 0] [tcl::mathfunc::max {*}$lates] [lindex $latest 0]]

  # Show the flops apart from the macros' clock pins, which often set the spread
  set flop_middles {}
  foreach entry $entries middle $middles {
    if {![lindex $entry 3]} {
      lappend flop_middles $middle
    }
  }
  set macro_pins [expr {[llength $entries] - [llength $flop_middles]}]
  if {$macro_pins && [llength $flop_middles]} {
    puts $report [format "note  %-16s %6d flops alone, latency %7.1f to %7.1f ps, beside %d macro clock pins" \
      $clock [llength $flop_middles] [tcl::mathfunc::min {*}$flop_middles] [tcl::mathfunc::max {*}$flop_middles] $macro_pins]
  }
}

# Judge the skew within each clock domain
foreach {clock limit} $skew_limits {
  if {![dict exists $clock_lines $clock]} {
    result 0 "skew $clock" "reaches no register"
    continue
  }
  lassign [dict get $clock_lines $clock] count low high
  result [expr {$high - $low <= $limit}] "skew $clock" [format "%.1f ps over %d registers, at most %s" [expr {$high - $low}] $count $limit]
}

# Give the arrival of a clock at its own source pin
proc source_arrival {clock} {
  set pin [lindex [get_property [get_clocks $clock] sources] 0]
  set times [arrivals $pin rise]
  if {![dict exists $times $clock]} {
    error "clocks: $clock does not arrive at its own source [get_full_name $pin]"
  }
  return [dict get $times $clock]
}

# Judge the insertion from a clock's source to every register of a domain
foreach {clock reference limit} $insertion_limits {
  if {![dict exists $clock_lines $clock]} {
    result 0 "insertion $clock" "reaches no register"
    continue
  }
  set start [dict get [source_arrival $reference] max]
  set latest [expr {[lindex [dict get $clock_lines $clock] 3] - $start}]
  set source [get_full_name [lindex [get_property [get_clocks $reference] sources] 0]]
  result [expr {$latest <= $limit}] "insertion $clock" [format "%.1f ps from %s, at most %s" $latest $source $limit]
}

# Judge the arrival at block clock pins, taken at the cells that each pin drives
foreach {clock reference pins limit budget} $pin_limits {
  set start [source_arrival $reference]
  set middles {}
  set lates {}
  foreach hier_pin $pins {
    set loads [get_pins -quiet -of_objects [get_nets $hier_pin] -filter "direction == input"]
    set loads [lsearch -all -inline -not [lmap load $loads {expr {[get_property $load is_hierarchical] ? "" : $load}}] ""]
    if {[llength $loads] == 0} {
      error "clocks: $hier_pin drives no cell"
    }
    set sum 0.0
    set late 0.0
    foreach load $loads {
      set times [dict get [arrivals $load rise] $clock]
      set sum [expr {$sum + ([dict get $times min] + [dict get $times max]) / 2}]
      set late [expr {max($late, [dict get $times max])}]
    }
    set middle [expr {$sum / [llength $loads] - ([dict get $start min] + [dict get $start max]) / 2}]
    lappend middles $middle
    lappend lates [expr {$late - [dict get $start max]}]
    puts $report [format "note  %-24s %7.1f ps from the source, late %7.1f ps" $hier_pin $middle [lindex $lates end]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  result [expr {$spread <= $limit}] "block pins $clock" [format "%.1f ps apart over %d pins, at most %s" $spread [llength $pins] $limit]
  set latest [tcl::mathfunc::max {*}$lates]
  puts $report [format "note  block pins $clock at most %.1f ps from the source, budget %s ps %s" \
    $latest $budget [expr {$latest <= $budget ? "met" : "missed"}]]
}

# Report the budgets that the levels share out
foreach {clock limit} $skew_budgets {
  if {![dict exists $clock_lines $clock]} {
    continue
  }
  lassign [dict get $clock_lines $clock] count low high
  puts $report [format "note  skew budget $clock %.1f ps, budget %s ps %s" [expr {$high - $low}] $limit \
    [expr {$high - $low <= $limit ? "met" : "missed"}]]
}

puts $report "clocks: $failures failed"
close $report
puts "clocks: $::env(TOP) $mode $corner, $failures failed"
if {$failures} {
  exit 1
}
