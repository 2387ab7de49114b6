# Threshold mix, utilization and channels of a laid-out level

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

# Read the level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set report [open $::env(PART) w]
set failures 0
puts $report "layout: $level from $::env(DEF)"
puts "layout: $level from $::env(DEF)"

# Record one result
proc result {passed item detail} {
  set verdict [expr {$passed ? "pass" : "FAIL"}]
  puts $::report [format "%-5s %s %s" $verdict $item $detail]
  puts "layout: $verdict $item $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Count logic cells and SLVT cells among a list of masters
# Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) and
# blocks carry no logic and are not counted. A cell is SLVT when its master
# ends in _SL.
proc threshold_mix {masters} {
  set cells 0
  set slvt 0
  foreach master $masters {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Judge the SLVT share of the level's own cells
set slvt_limit 35.0
set masters [lmap inst [$block getInsts] {$inst getMaster}]
lassign [threshold_mix $masters] cells slvt
set share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$cells > 0 && $share <= $slvt_limit}] "SLVT share" \
  [format "%.1f%% (%d of %d logic cells, taps, fillers and decaps left out), at most %.0f%%" $share $slvt $cells $slvt_limit]

# Judge the SLVT share of the whole quad, the top's cells and every block's
# Each block's cells are counted from its own DEF, once for every instance.
if {[info exists ::env(BLOCK_DEFS)]} {
  set total_cells $cells
  set total_slvt $slvt
  foreach {master_name def} $::env(BLOCK_DEFS) {
    set instances 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        incr instances
      }
    }
    set text [open $def]
    set in_components 0
    set block_masters {}
    while {[gets $text line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          error "layout: $def places $name, which no LEF gives"
        }
        lappend block_masters $master
      }
    }
    close $text
    if {[llength $block_masters] == 0} {
      error "layout: no components in $def"
    }
    lassign [threshold_mix $block_masters] block_cells block_slvt
    puts $report [format "note  %s: %d logic cells, %d SLVT, %d instances" $master_name $block_cells $block_slvt $instances]
    set total_cells [expr {$total_cells + $instances * $block_cells}]
    set total_slvt [expr {$total_slvt + $instances * $block_slvt}]
  }
  set share [expr {100.0 * $total_slvt / max($total_cells, 1)}]
  result [expr {$share <= $slvt_limit}] "SLVT share with the blocks" \
    [format "%.1f%% (%d of %d logic cells), at most %.0f%%" $share $total_slvt $total_cells $slvt_limit]
}

# Judge the lane's utilization and outline
# Utilization counts logic cells and taps over the core, as sign-off's
# placement figure does, and leaves out fillers and decaps. The outline was
# sized for the target once the tree is built, from an estimate of the tree
# and repair (10% of the cell area). A share within 2 points of the target
# is accepted: beyond that the estimate was off by more than a third and the
# outline must be sized again from the new netlist.
if {$level eq "lane"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set target [expr {100.0 * $core_utilization}]
  result [expr {abs($utilization - $target) <= 2.0}] utilization \
    [format "%.1f%% of %.1f um2, target %.0f%% within 2 points" $utilization $core_area $target]

  set aspect [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($aspect - 1.0 / $core_aspect) <= 0.05}] outline \
    [format "core %.3f x %.3f um, %.3f:1, target %.0f:1" [microns [$core dx]] [microns [$core dy]] $aspect [expr {1.0 / $core_aspect}]]
}

# Judge the channels between the blocks and the core's edges
# A channel is the empty strip between two facing block edges, or between a
# block edge and the core's edge, with no block in it. A strip inside the box
# of a region that holds blocks belongs to a band, where logic is placed
# beside the SRAMs. Every other channel is plain and may be 12 um wide at most.
if {$level eq "quad"} {
  set channel_limit 12.0
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bands {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach entry $boxes {
      lassign $entry name x0 y0 x1 y1
      if {$x0 >= [lindex $region_box 0] && $y0 >= [lindex $region_box 1] && \
          $x1 <= [lindex $region_box 2] && $y1 <= [lindex $region_box 3]} {
        dict set bands [$region getName] $region_box
        break
      }
    }
  }
  puts $report "note  bands: [dict keys $bands]"

  # Tell whether a strip is free of blocks
  proc empty {x0 y0 x1 y1} {
    foreach entry $::boxes {
      lassign $entry name bx0 by0 bx1 by1
      if {min($x1, $bx1) > max($x0, $bx0) && min($y1, $by1) > max($y0, $by0)} {
        return 0
      }
    }
    return 1
  }

  # Collect the strips east and north of every block, and towards each core edge
  # Each strip is kept with the axis across which its width is taken.
  set strips {}
  set core_name "core edge"
  foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$ox0 >= $x1 && min($y1, $oy1) > max($y0, $oy0)} {
        dict set strips [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}] x] "$name east, $other_name west"
      }
      if {$oy0 >= $y1 && min($x1, $ox1) > max($x0, $ox0)} {
        dict set strips [list [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0 y] "$name north, $other_name south"
      }
    }
    dict set strips [list [$core xMin] $y0 $x0 $y1 x] "$name west, $core_name"
    dict set strips [list $x1 $y0 [$core xMax] $y1 x] "$name east, $core_name"
    dict set strips [list $x0 [$core yMin] $x1 $y0 y] "$name south, $core_name"
    dict set strips [list $x0 $y1 $x1 [$core yMax] y] "$name north, $core_name"
  }

  # Judge every plain channel
  set plain 0
  set band_gaps 0
  set widest_band_gap 0.0
  dict for {strip sides} $strips {
    lassign $strip x0 y0 x1 y1 across
    set width [microns [expr {$across eq "x" ? $x1 - $x0 : $y1 - $y0}]]
    if {$x1 <= $x0 || $y1 <= $y0 || ![empty $x0 $y0 $x1 $y1]} {
      continue
    }
    set band ""
    dict for {name box} $bands {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
        set band $name
      }
    }
    if {$band ne ""} {
      incr band_gaps
      set widest_band_gap [expr {max($widest_band_gap, $width)}]
      puts $report [format "note  in %s: %s, %.3f um" $band $sides $width]
      continue
    }
    incr plain
    result [expr {$width <= $channel_limit + 1e-6}] "channel" [format "%s, %.3f um wide, at most %.0f" $sides $width $channel_limit]
  }
  result [expr {$plain > 0}] "channels found" "$plain plain channels, $band_gaps gaps inside bands (widest [format %.3f $widest_band_gap] um)"
}

puts $report "layout: $failures failed"
close $report
puts "layout: $level, $failures failed"
if {$failures} {
  exit 1
}
