# Floorplan and scan checks of a placed level

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

# Read the placed level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0
puts "check: $level from $::env(DEF)"

# Record one result
proc result {passed item detail} {
  if {$passed} {
    puts "check: pass  $item ($detail)"
  } else {
    puts "check: FAIL  $item ($detail)"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline and utilization
if {$level eq "lane"} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($aspect - 1.0 / $core_aspect) <= 0.05}] outline \
    [format "core %.3f x %.3f um, %.3f:1" [microns [$core dx]] [microns [$core dy]] $aspect]

  # The tree and repair still have to come, so the placed share lies below the target by about their allowance.
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set floor [expr {$core_utilization / (1.0 + $tree_allowance) - 0.03}]
  result [expr {$utilization <= $core_utilization && $utilization >= $floor}] utilization \
    [format "%.1f%% placed, target %.0f%% after the tree, at least %.1f%% now" \
      [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $floor}]]
} else {
  # Channels between the stacked lanes and the core's edges
  set lanes {}
  foreach {name orientation} $lane_stack {
    lappend lanes [$block findInst $name]
  }
  set centre [expr {[microns [[[lindex $lanes 1] getBBox] yMin]] - [microns [[[lindex $lanes 2] getBBox] yMax]]}]
  result [expr {$centre <= 12.0 + 1e-6}] "centre channel" [format "%.3f um, at most 12" $centre]
  foreach lane $lanes {
    set west [microns [expr {[[$lane getBBox] xMin] - [$core xMin]}]]
    set east [microns [expr {[$core xMax] - [[$lane getBBox] xMax]}]]
    result [expr {$west >= 4.5 && $west <= 6.0 && $east >= 4.5 && $east <= 6.0}] "edge channels of [plain_name $lane]" \
      [format "west %.3f um, east %.3f um, about 5" $west $east]
  }
}

# Tell whether every signal pin of a macro lies on its layer's routing tracks
# The floorplan moves each block onto the tracks, off the row grid by up to a
# track pitch, because the router finds no access to a pin between tracks.
proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  set missed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    # Take the pin's layer from its first shape and its place from the instance
    set layer "NULL"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {$layer eq "NULL" && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
          set layer [$box getTechLayer]
        }
      }
    }
    if {$layer eq "NULL"} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set shape [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
    } else {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    }
    if {[lsearch -exact -integer $tracks $centre] < 0} {
      incr missed
    }
  }
  return $missed
}

# Macros: inside the core, pins on the tracks, apart, and turned as planned and as their LEF allows
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set off_track [pins_on_tracks $inst]
  set orientation [$inst getOrient]
  set master [$inst getMaster]
  set allowed [expr {$orientation eq "R0" || \
                     ($orientation eq "MX" && [$master getSymmetryX]) || \
                     ($orientation eq "MY" && [$master getSymmetryY]) || \
                     ($orientation eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
  set planned R0
  if {[info exists lane_stack] && [dict exists $lane_stack $name]} {
    set planned [dict get $lane_stack $name]
  }
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && \
        min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) && \
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend overlaps [plain_name $other]
    }
  }
  result [expr {$inside && $off_track == 0 && $allowed && $orientation eq $planned && [llength $overlaps] == 0 && [$inst isFixed]}] \
    "macro $name" "$orientation, planned $planned, inside $inside, pin shapes off their tracks $off_track, fixed [$inst isFixed], overlaps {$overlaps}"
}

# Keep-outs around the SRAMs: no cell in the halo, room for hold buffers west of the pins
if {[info exists sram_master]} {
  set halo [expr {round($sram_halo * $dbu)}]
  set room [expr {round($sram_pin_room * $dbu)}]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    set in_halo 0
    set room_used 0.0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo && \
          [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
        incr in_halo
      } elseif {[$cell_box xMax] > [$box xMin] - $halo - $room && [$cell_box xMin] < [$box xMin] - $halo && \
                [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
        set room_used [expr {$room_used + [area_of $cell]}]
      }
    }
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    set room_free [expr {$sram_pin_room * [microns [expr {[$box yMax] - [$box yMin]}]] - $room_used}]
    set needed [expr {5 * $inputs * $buffer_area}]
    result [expr {$in_halo == 0 && $room_free >= $needed}] "keep-out of [plain_name $inst]" \
      [format "%d cells in the halo, %.1f um2 free west of the pins for %.1f um2 of hold buffers" $in_halo $room_free $needed]
  }
}

# Regions: every member inside its box
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$region getRegionInsts] {
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      incr outside
    }
  }
  result [expr {$outside == 0 && [llength [$region getRegionInsts]] > 0}] "region [$region getName]" \
    "[llength [$region getRegionInsts]] members, $outside outside"
}

# Pins: on the edge and span that the pin file gives, on that edge's layer
set layers {west M4 east M4 north M5 south M5}
set expected {}
set pin_text [open $pin_file]
foreach line [split [read $pin_text] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lassign [lrange $line 1 2] side span
    continue
  }
  set name [lindex $line 0]
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
      dict set expected "$bus\[$bit\]" [list $side $span]
    }
  } else {
    dict set expected $name [list $side $span]
  }
}
close $pin_text
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [plain_name $bterm]
  set bus [regsub {\[\d+\]$} $port ""]
  if {[dict exists $expected $port]} {
    lassign [dict get $expected $port] side span
  } elseif {[dict exists $expected $bus]} {
    lassign [dict get $expected $bus] side span
  } else {
    lappend misplaced "$port unlisted"
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch $side {
    west  { set on_edge [expr {[$pin_box xMin] == [$die xMin]}]; set along [$pin_box yCenter] }
    east  { set on_edge [expr {[$pin_box xMax] == [$die xMax]}]; set along [$pin_box yCenter] }
    north { set on_edge [expr {[$pin_box yMax] == [$die yMax]}]; set along [$pin_box xCenter] }
    south { set on_edge [expr {[$pin_box yMin] == [$die yMin]}]; set along [$pin_box xCenter] }
  }
  set vertical [expr {$side in {west east}}]
  if {$span eq "all"} {
    set low  [expr {$vertical ? [$die yMin] : [$die xMin]}]
    set high [expr {$vertical ? [$die yMax] : [$die xMax]}]
  } else {
    set bounds {}
    foreach name [split $span "-"] {
      set box [[$block findInst $name] getBBox]
      lappend bounds [expr {$vertical ? [$box yMin] : [$box xMin]}] [expr {$vertical ? [$box yMax] : [$box xMax]}]
    }
    set bounds [lsort -integer $bounds]
    lassign [expr {[llength $bounds] == 2 ? $bounds : [lrange $bounds 1 2]}] low high
  }
  if {!$on_edge || $along < $low || $along > $high || $pin_layer ne [dict get $layers $side]} {
    lappend misplaced "$port on $pin_layer"
  }
  incr pins
}
result [expr {[llength $misplaced] == 0}] "pin sides" "$pins pins, misplaced {[lrange $misplaced 0 9]}"

# Supplies: every supply pin of every instance on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $loose] == 0}] supplies "[llength $loose] supply pins off their net {[lrange $loose 0 4]}"

# Routing layers: nothing above the level's top layer
set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result [expr {$high_shapes == 0}] "routing layers" "$min_route_layer to $max_route_layer, $high_shapes supply shapes above"

# Follow a net forward through buffers and inverters to its loads
# Each load comes with the number of inversions on its way, and ports count
# as loads under their own names.
proc loads_of {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        set loads [concat $loads [loads_of [$out getNet] [expr {$inversions + [regexp {INV} $master]}]]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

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

# Scan chains: walk each from its scan input to its scan output
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set bit [expr {$scan_first_bit + $index}]
  set net [[$block findBTerm "$scan_port_in\[$bit\]"] getNet]
  set flops 0
  set last ""
  set last_tree ""
  set faults {}
  while {$net ne "NULL"} {
    set loads [loads_of $net]
    if {[lsearch -exact -index 0 $loads "$scan_port_out\[$bit\]"] >= 0} {
      break
    }
    set next ""
    foreach load $loads {
      set load [lindex $load 0]
      if {[string match *_p_odb__dbITerm $load]} {
        set pin [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          set next $load
          break
        }
      }
    }
    if {$next eq ""} {
      lappend faults "chain breaks after [expr {$last eq {} ? {the input} : [plain_name $last]}]"
      break
    }
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set last_tree ""
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set tree [tree_root [[$inst findITerm CLK] getNet]]
    if {$last_tree ne "" && $tree ne $last_tree} {
      lappend faults "no lockup latch before [plain_name $inst]"
    }
    set last_tree $tree
    set last $inst
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [string match $scan_first_stage [plain_name $last]]} {
    lappend faults "ends on the first stage [plain_name $last]"
  }
  if {$last ne "" && $last_tree ne $scan_end_tree} {
    lappend faults "ends on the tree of $last_tree"
  }
  incr on_chains $flops
  result [expr {[llength $faults] == 0 && $flops > 0}] "scan chain $bit" "$flops flops {[lrange $faults 0 2]}"
}
result [expr {$on_chains == $scan_flops}] "scan coverage" "$on_chains of $scan_flops scan flops on the chains"

# Scan enable: a buffer tree from the port to every scan flop, in its own polarity
set enable_net [[$block findBTerm $scan_enable] getNet]
set port_fanout [llength [$enable_net getITerms]]
set reached 0
set inverted 0
foreach load [loads_of $enable_net] {
  lassign $load iterm inversions
  if {[string match *_p_odb__dbITerm $iterm] && [[$iterm getMTerm] getName] eq "SE"} {
    incr reached
    incr inverted [expr {$inversions % 2}]
  }
}
result [expr {$reached == $scan_flops && $inverted == 0 && $port_fanout <= 16}] "scan enable" \
  "port drives $port_fanout pins, the tree reaches $reached of $scan_flops scan flops, $inverted inverted"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
