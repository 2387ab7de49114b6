# Scan stitch stage

source flow/common.tcl
load_stage 5_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Name a flop's clock tree by the first driver that is not a buffer or clock gate
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

# Order flops in bands from north to south, running east and west by turns
proc serpentine {flops} {
  set band [expr {round(2.7 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Collect the scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend trees [tree_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# Line the other trees up from west to east, each in its own serpentine
# Every chain ends on the tree of the level's own clock, against which the
# scan outputs are timed, so no functional mode sees a path from another
# clock there. The line of the other trees and the serpentine of the end
# tree are each cut into equal lengths, and each chain takes one of both.
if {![dict exists $trees $scan_end_tree]} {
  error "scan: no scan flop on the tree of $scan_end_tree"
}
set centres {}
dict for {root flops} $trees {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [$flop getLocation] 0]
  }
  if {$root ne $scan_end_tree} {
    lappend centres [list $root [expr {$sum / [llength $flops]}]]
  }
  puts "scan: tree $root has [llength $flops] flops"
}
set line {}
foreach centre [lsort -integer -index 1 $centres] {
  set root [lindex $centre 0]
  foreach flop [serpentine [dict get $trees $root]] {
    lappend line $flop
    set tree_of($flop) $root
  }
}
set ends [serpentine [dict get $trees $scan_end_tree]]
foreach flop $ends {
  set tree_of($flop) $scan_end_tree
}
set length [expr {int(ceil(double([llength $line]) / $scan_chains))}]
set end_length [expr {int(ceil(double([llength $ends]) / $scan_chains))}]
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend chains [concat \
    [lrange $line [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] \
    [lrange $ends [expr {$index * $end_length}] [expr {($index + 1) * $end_length - 1}]]]
}

# Give a pin a net, making one where it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Move a port onto a net, dropping a tie cell that only drove the port
proc connect_port {port net} {
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitch each chain, with a latch where it changes tree
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set index 0
foreach flops $chains {

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match $scan_first_stage [string map {\\ ""} [[lindex $flops $last] getName]]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    incr last -1
  }
  if {$last != [llength $flops] - 1} {
    puts "scan: chain $index moved a synchronizer's first stage off its end"
  }

  set bit [expr {$scan_first_bit + $index}]
  set previous [[$block findBTerm "$scan_port_in\[$bit\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    [$block findBTerm "$scan_port_in\[$bit\]"] connect $previous
  }
  set previous_flop {}
  foreach flop $flops {
    if {$previous_flop ne "" && $tree_of($previous_flop) ne $tree_of($flop)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [net_of [$latch findITerm Q] "scan_lockup_${index}_${latches}_q"]
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_[$flop getId]_qn"]
    set previous_flop $flop
  }
  connect_port "$scan_port_out\[$bit\]" $previous
  puts "scan: chain $index has [llength $flops] flops"
  incr index
}
puts "scan: $latches lockup latches"
global_connect

# Buffer the scan enable and the other wide nets
set_repair_limits
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_regions
detailed_placement

# Improve the legal placement, which lost slack in legalization
estimate_parasitics -placement
report_worst_slack -max
improve_placement

# Repair setup again on the legal placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin
join_regions
detailed_placement
check_placement
report_design_area

# Report the timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_stitch
