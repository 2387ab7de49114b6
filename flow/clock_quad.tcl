# Clock steps of the quad around the tree builder
# The plan brings core_clk to the four lane pins within 20 ps of each other and
# 295 ps of the core mux, balances the top's registers and SRAM clock pins to
# the lanes' mean, and keeps cfg_clk within 420 ps of the mux. The tree builder
# balances the lane pins as macro sinks against the top's registers, which had
# left them 55 ps apart and the lanes' registers up to 110 ps after the top's,
# and hung the divider that makes cfg_clk 65 um from the root. These steps
# take the lane pins and SRAM clock pins out of the builder's hands: each SRAM
# gets a buffer of its own beside its clock pin, fed like the register tree's
# nearest leaf, and the lane pins get a trunk of their own, symmetric about
# the centre channel, delayed so that the lanes' registers land on the top's
# mean. Sourced by the clock tree stage.

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The centre of an instance terminal, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The region whose box holds a point, or else the nearest
proc region_at {x y} {
  set best {}
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $region]
    }
  }
  return [lindex $best 1]
}

# Add a clock buffer at a point, in the region there, from a net; return its output net
proc add_clock_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [region_at $x $y] addInst $inst
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  return $out
}

# Before the tree: move cfg_clk's generator beside the core root and take the
# lane and SRAM clock pins off the clock net
proc quad_clock_before_tree {} {
  set block [ord::get_db_block]

  # The divider, its feedback gates, the cfg_clk buffer and test mux stand
  # in a row just east of the core test mux, in the order the clock runs.
  set root [$block findInst [file dirname $::core_root_pin]]
  lassign [$root getLocation] x y
  set x [expr {$x + [[$root getMaster] getWidth] + [dbu 0.54]}]
  set divider [$block findInst [get_full_name [get_cells $::cfg_divider_cell]]]
  set cells [list $divider]
  foreach iterm [$divider getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $divider && [lsearch $cells $inst] < 0 && [llength [$inst getITerms]] <= 6
          && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend cells $inst
      }
    }
  }
  foreach pattern $::cfg_generator_cells {
    foreach cell [get_cells $pattern] {
      set inst [$block findInst [get_full_name $cell]]
      if {[lsearch $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  replace_cell [get_cells $::cfg_divider_cell] $::cfg_divider_master
  puts "clock: [llength $cells] cells of cfg_clk's generator moved beside the core root, divider now $::cfg_divider_master"

  # Take the lane and SRAM clock pins off the clock net
  foreach kind {lane sram} {
    set ::held_${kind}_pins {}
    foreach pattern [set ::${kind}_clock_pins] {
      foreach pin [get_pins $pattern] {
        set iterm [$block findITerm [get_full_name $pin]]
        lappend ::held_${kind}_pins $iterm
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $::held_lane_pins] lane and [llength $::held_sram_pins] SRAM clock pins kept from the tree builder"
}

# After the tree, before timing: clock the divider from the root, hang the
# SRAMs on the nearest register leaf, and build the lanes' trunk
proc quad_clock_after_tree {} {
  set block [ord::get_db_block]
  set root_net [[$block findITerm $::core_root_pin] getNet]

  # The divider on the root net itself, a generator on its own branch
  set divider [$block findInst [get_full_name [get_cells $::cfg_divider_cell]]]
  set clk [$divider findITerm CLK]
  $clk disconnect
  $clk connect $root_net

  # No tree between the divider and cfg_clk's buffer: the builder had put a
  # buffer on the divider's output, 38 ps at SS, ahead of cfg_clk's own tree.
  set out_net [[$divider findITerm QN] getNet]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^clkbuf_} [$inst getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      foreach load [$next getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
          $load connect $out_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
      incr removed
      set again 1
      break
    }
  }
  puts "clock: divider on the root net, $removed tree buffers taken off its output"

  # The register tree's leaves: buffers whose net reaches a register
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^clkbuf_} [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks && $net ne $root_net} {
      lappend leaves $net
    }
  }

  # Each SRAM on a buffer of its own beside its clock pin, fed from the net
  # that feeds the register leaf standing nearest, so that it arrives with
  # that leaf. An SRAM's clock pin takes 25 fF: hung on the leaf itself, it
  # slowed the leaf's edges at the registers past sign-off's 60 ps at TT.
  set index 0
  foreach iterm $::held_sram_pins {
    lassign [iterm_centre $iterm] px py
    set best {}
    foreach net $leaves {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $driver]
      }
    }
    set parent [[[lindex $best 1] findITerm A] getNet]
    set net [add_clock_buffer sram_clock_$index $::sram_clock_buffer [expr {$px - [dbu $::sram_clock_offset]}] $py $parent]
    $iterm connect $net
    puts [format "clock: %s beside its clock pin, fed with %s" [[$iterm getInst] getName] [[lindex $best 1] getName]]
    incr index
  }

  # The lanes' trunk: one buffer beside the root, one between each pair of lane
  # pins, at the same distance from the first
  set pairs {}
  foreach {first second} $::held_lane_pins {
    lappend pairs [list $first $second]
  }
  set x [dbu $::lane_trunk_x]
  set mids {}
  foreach pair $pairs {
    set ys [lmap iterm $pair {lindex [iterm_centre $iterm] 1}]
    lappend mids [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  }
  set centre [expr {([lindex $mids 0] + [lindex $mids 1]) / 2}]
  set ::lane_trunk_root [add_clock_buffer lane_trunk_root $::lane_trunk_buffer $x $centre $root_net]
  set index 0
  foreach pair $pairs mid $mids {
    set net [add_clock_buffer lane_trunk_$index $::lane_trunk_buffer $x $mid $::lane_trunk_root]
    foreach iterm $pair {
      $iterm connect $net
    }
    incr index
  }
  global_connect
  puts [format "clock: lane trunk at x %.2f um, root at y %.2f um, pair buffers at y %s um" $::lane_trunk_x \
    [microns $centre] [join [lmap mid $mids {format %.2f [microns $mid]}] {, }]]
}

# Mean arrival at the top's core_clk registers and SRAMs, and at the lane pins, from the mux
proc quad_clock_arrivals {} {
  set ref [get_property [get_pins $::core_mux_pin] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    if {[regexp {^u_lane\d+/} [get_full_name $pin]] || [regexp {cfg_divider} [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival - $ref}]
      incr count
    }
  }
  set lanes [lmap pin [get_pins $::lane_clock_pins] {expr {[get_property $pin arrival_max_rise] - $ref}}]
  return [list [expr {$sum / $count}] $lanes]
}

# Delay the trunk until the lanes' registers land on the top's mean
# The lane's registers sit lane_clock_insertion after its pin (make check-lane).
proc quad_clock_balance {} {
  set block [ord::get_db_block]
  set added 0
  while {1} {
    estimate_parasitics -placement
    lassign [quad_clock_arrivals] mean lanes
    set target [expr {$mean - $::lane_clock_insertion}]
    set latest [tcl::mathfunc::max {*}$lanes]
    set earliest [tcl::mathfunc::min {*}$lanes]
    puts [format "clock: top registers' mean %.1f ps, lane pins %s ps, aim %.1f ps" $mean \
      [join [lmap lane $lanes {format %.1f $lane}] {, }] $target]
    if {$latest >= $target - $::lane_trunk_step / 2 || $added >= 12} {
      break
    }
    # One more buffer between the root net and the trunk's first buffer
    set first [$block findInst lane_trunk_root]
    set input [$first findITerm A]
    set net [$input getNet]
    lassign [$first getLocation] x y
    set delay_net [add_clock_buffer lane_trunk_delay$added $::lane_trunk_delay_buffer \
      [expr {$x - [dbu [expr {0.54 * ($added + 1)}]]}] $y $net]
    $input disconnect
    $input connect $delay_net
    global_connect
    incr added
  }
  puts [format "clock: %d delay buffers ahead of the lane trunk; pins %.1f ps apart, latest %.1f ps from the mux" \
    $added [expr {$latest - $earliest}] $latest]

  # Delay the top's own tree when the lanes' registers land after its mean
  # With the lanes' clock gates the lane's own tree is longer than the trunk
  # can make up for, since the trunk has no buffer to remove. The top's tree
  # then waits instead, by buffers between the root net and its first buffers.
  set delayed 0
  set feed_net [[$block findITerm $::core_root_pin] getNet]
  while {1} {
    estimate_parasitics -placement
    lassign [quad_clock_arrivals] mean lanes
    set target [expr {$mean - $::lane_clock_insertion}]
    set earliest [tcl::mathfunc::min {*}$lanes]
    puts [format "clock: top registers' mean %.1f ps, earliest lane pin %.1f ps, aim %.1f ps" $mean $earliest $target]
    if {$earliest <= $target + $::lane_trunk_step / 2 || $delayed >= 12} {
      break
    }
    set firsts {}
    foreach iterm [$feed_net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^clkbuf_0_} [[$iterm getInst] getName]]} {
        lappend firsts $iterm
      }
    }
    if {[llength $firsts] == 0} {
      break
    }
    # Place the delay beside the root, so that the root net keeps only one long
    # wire, the lane trunk's. At the tree's first buffer, 75 um away, it had
    # slowed the root's edge at cfg_clk's divider past 60 ps at TT.
    set root [$block findInst [file dirname $::core_root_pin]]
    lassign [$root getLocation] x y
    set delay_net [add_clock_buffer top_tree_delay$delayed $::lane_trunk_delay_buffer \
      [expr {$x - [dbu [expr {0.54 * ($delayed + 1)}]]}] [expr {$y - [dbu 0.27]}] $feed_net]
    foreach iterm $firsts {
      $iterm disconnect
      $iterm connect $delay_net
    }
    set feed_net $delay_net
    global_connect
    incr delayed
  }
  puts [format "clock: %d delay buffers ahead of the top's own tree" $delayed]
  return [expr {$added + $delayed}]
}
