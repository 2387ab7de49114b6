# Layout set-up for every stage

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)
source flow/settings/$level.tcl
source flow/settings/${level}_route.tcl

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing views of one corner, or of several
# With several corners each library is read for its own corner, so that
# repair and reports see setup at the slow corner and hold at the fast one.
proc read_corner {corner} {
  read_corners [list $corner]
}
proc read_corners {corners} {
  set lib_dir $::platform/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs {}
    foreach vt {RVT LVT SLVT} {
      lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      foreach group {AO INVBUF OA SIMPLE} {
        lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
      }
    }
    foreach lib [concat $libs $::env(MACRO_LIBS_$corner)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }

  # Keep repair away from flops with no scan twin and from the thinnest cells
  set_dont_use {DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL*}
}

# Read the constraints and the wire values
# Clock wires are estimated at M5 values, which the tree will use. A
# constraint that matches nothing stops the stage. The constraints set
# global variables of their own, so the settings are read again after them.
proc read_constraints {sdc} {
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found\.|does nothing} $messages]
  if {$unmatched} {
    error "constraints: $unmatched lines of $sdc match nothing"
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  uplevel #0 source flow/settings/$::level.tcl
  uplevel #0 source flow/settings/${::level}_route.tcl
}

# Load the database of an earlier stage
# The stages up to placement repair at the slow corner alone; the clock
# tree and the stages after it load the fast corner too, for hold.
proc load_stage {stage {corners SS}} {
  read_corners $corners
  read_db $::build/$stage.odb
  read_constraints $::env(FLOW_SDC)
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_routing_layers -clock $::clock_route_layers
    set_propagated_clock [all_clocks]
  }
  puts "layout: loaded $stage at [join $corners {, }]"
}

# Save the stage's database and DEF
proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  puts "layout: saved $stage"
}

# Hold the repairs to tighter limits than the library's
# The library allows 320 ps of slew, which lets placement drive long wires
# from the smallest buffers. These limits bind layout only.
proc set_repair_limits {} {
  set_max_transition $::max_slew [current_design]
  set_max_fanout $::max_fanout [current_design]
}

# Find the cells at the far ends of a net, looking through buffers and inverters
proc net_ends {net direction} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "in") != $output} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} {
        set pin [expr {$output ? "A" : "Y"}]
        set next [[$inst findITerm $pin] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend ends $inst
      }
    }
  }
  return $ends
}

# Give the cells that repair and placement add a region
# New buffers and rebuilt gates belong to no region, and legalization keeps
# them out of every region's box, which in the quad leaves only the edge
# channels. A cell outside the regions joins one when most of the cells it
# connects, seen through buffers and inverters, lie in regions (for a gate,
# all of them), and it takes the region whose box lies nearest to where
# repair put it, so that repeaters between the bands go to the centre
# channel. Blocks and fixed cells do not count.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }

    # Count the cells it connects inside and outside the regions
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [net_ends $net [expr {[$iterm isOutputSignal] ? "out" : "in"}]] {
        if {[$other isFixed] || [[$other getMaster] isBlock]} {
          continue
        }
        if {[$other getRegion] eq "NULL"} {
          incr outside
        } else {
          incr inside
        }
      }
    }
    set buffer [regexp {^(BUF|INV|HB\d)} [$master getName]]
    if {$inside <= $outside || (!$buffer && $outside)} {
      continue
    }

    # Join the nearest region and move into its box
    lassign [$inst getLocation] x y
    set best {}
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      set inner_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set inner_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      set distance [expr {abs($inner_x - $x) + abs($inner_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $region $inner_x $inner_y]
      }
    }
    lassign $best distance region x y
    $region addInst $inst
    $inst setLocation $x $y
    incr joined
  }
  puts "layout: $joined new cells joined a region"
}

# Put a buffer on each port whose net meets logic directly
# Repair buffers most ports, but leaves nets that end on a register or a
# gate near the pin. Clock ports are left to the tree builder, and constant
# outputs to their tie cells.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    set port_buffers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} {
        set bare 1
      } elseif {[regexp {^BUF} $master]} {
        lappend port_buffers [$iterm getInst]
      }
    }

    # Keep the buffers that placement's repair already put on the port, since
    # timing repair may remove one and hang its loads on the port again
    if {!$bare} {
      foreach inst $port_buffers {
        $inst setDoNotTouch 1
        incr kept
      }
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $::port_output_buffer : $::port_buffer}]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_$name -net_name port_${name}_net \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    incr count
  }

  # Keep the port buffers through the repairs, which remove buffers they find of no use for timing
  set buffers [get_cells -quiet port_*]
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  puts "layout: $count ports buffered, $kept buffers kept on other ports"
}

# Give each output port a net of its own
# Synthesis and buffer removal put outputs of equal value, such as constant
# bits, on one net.
# Inside a block that joins the pins in metal, and the level above, which
# wires them apart, then has them shorted together. Each further port gets
# its own tie cell, or a buffer where a gate drives the net.
proc split_shared_outputs {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach net [$block getNets] {
    set outputs {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs $bterm
      }
    }
    if {[llength $outputs] < 2 && [llength [$net getBTerms]] < 2} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set tie [expr {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
    set keep [expr {[llength [$net getBTerms]] > [llength $outputs] ? 0 : 1}]

    # Name the net after the port that stays on it, so that no net keeps the name of a port it left
    if {$keep} {
      set name [[lindex $outputs 0] getName]
      if {[$net getName] ne $name && [$block findNet $name] eq "NULL"} {
        $net rename $name
      }
    }
    foreach bterm [lrange $outputs $keep end] {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      set own [odb::dbNet_create $block "${name}_own"]
      $bterm disconnect
      $bterm connect $own
      if {$tie} {
        set inst [odb::dbInst_create $block [[$driver getInst] getMaster] "split_$name"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $own
          }
        }
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $::port_buffer] "split_$name"]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $own
      }
      set box [$bterm getBBox]
      $inst setLocation [$box xCenter] [$box yCenter]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "layout: $count output ports given a net of their own"
}
