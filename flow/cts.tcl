# Clock tree stage

source flow/common.tcl
load_stage 6_stitch {SS FF}

# Hold cells on the nearest free sites to where they stand
# The edge channels beside the blocks fill with repair buffers, and legalizing had moved a port
# buffer up to 28 um along the channel, which took the wire past what the block leaves for it. The
# cells stay firm until the cells around them are legalized, and so keep their places after. A
# site is free of fixed cells (taps) and of the cells held before it. Returns how many were held.
proc hold_near {insts} {
  set block [ord::get_db_block]
  if {![info exists ::held_sites]} {
    set ::held_sites {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::held_sites [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set count 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set choices {}
    foreach row $rows {
      lassign $row x0 row_y x1 site orient
      if {$x1 - $x0 < $width} {
        continue
      }
      set row_x [expr {min(max($x, $x0), $x1 - $width)}]
      set row_x [expr {$x0 + (($row_x - $x0) / $site) * $site}]
      lappend choices [list [expr {abs($row_x - $x) + abs($row_y - $y)}] $row_x $row_y $x0 $x1 $site $orient]
    }
    set placed 0
    foreach choice [lrange [lsort -integer -index 0 $choices] 0 19] {
      lassign $choice distance row_x row_y x0 x1 site orient
      foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        set cx [expr {$row_x + $step * $site}]
        if {$cx < $x0 || $cx + $width > $x1} {
          continue
        }
        set free 1
        foreach span [expr {[dict exists $::held_sites $row_y] ? [dict get $::held_sites $row_y] : {}}] {
          if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $cx $row_y
          $inst setPlacementStatus FIRM
          dict lappend ::held_sites $row_y [list $cx [expr {$cx + $width}]]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    incr count $placed
  }
  return $count
}

# Give each output port its own net, and buffer the ports that still meet logic directly
split_shared_outputs
buffer_bare_ports

# Keep repair off the nets into the block pins that the level's settings name
# and off the nets ahead of the buffers that drive them, up to the ports.
if {[info exists cts_untouched_block_inputs]} {
  set nets {}
  set held {}
  foreach net [get_nets -of_objects [get_pins $cts_untouched_block_inputs]] {
    while {$net ne ""} {
      lappend nets $net
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set next ""
      if {[llength $driver] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
        lappend held [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      }
      set net $next
    }
  }
  set_dont_touch $nets
  puts "layout: [llength $nets] nets into block pins kept from repair"

  # Hold their buffers on the nearest free sites to where they stand, at the ports
  set count [hold_near $held]
  puts "layout: $count of [llength $held] port buffers held at their ports"
}

# Take the quad's lane and SRAM clock pins from the tree builder, and move
# cfg_clk's generator beside the core root (flow/clock_quad.tcl)
if {[info exists lane_clock_pins]} {
  source flow/clock_quad.tcl
  quad_clock_before_tree
}

# Size the gates of each receive mux alike, ahead of the tree
# The gates between the clock ports and a mux output are data gates to the
# tree builder unless it traces a clock through them, which it did for side A
# and not for side B: side A's were sized up and side B's kept their
# synthesized size, 20 ps slower at SS. Each gate on such a path takes the
# strongest low-threshold cell of its function here, on both sides.
if {[info exists mux_clocks]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized 0

  # Find the cells that a clock port reaches before any register
  set reached {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $reached $inst] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set reached $inst 1
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }

  foreach clock $mux_clocks {
    set output [$block findITerm [get_full_name [get_property [get_clocks $clock] sources]]]

    # Walk back from the mux output through those cells, and size the gates
    set pending [list [$output getInst]]
    set seen {}
    while {[llength $pending]} {
      set inst [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
          continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {[dict exists $reached $driver]} {
          lappend pending $driver
        }
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_} $name -> function] || [string match ICG* $name]} {
        continue
      }
      set strongest ""
      set drive 0
      foreach library [$db getLibs] {
        foreach master [$library getMasters] {
          if {[regexp "^${function}x(\\d+)_ASAP7_75t_SL\$" [$master getName] -> size] && $size > $drive} {
            set strongest [$master getName]
            set drive $size
          }
        }
      }
      if {$strongest ne "" && $strongest ne $name} {
        replace_cell [get_cells [$inst getName]] $strongest
        incr sized
      }
    }
  }
  puts "layout: $sized gates on the mux clocks' paths sized"
}

# Take the regions off while the tree builder runs
# The tree builder keeps its buffers out of every region's box, so the receive
# trees had their leaves in a column beside their region, about 25 um from the
# registers each one drives. The regions are put back once the trees are
# built, and each tree buffer joins the region whose box it stands in.
if {[info exists clock_tree_in_regions] && $clock_tree_in_regions} {
  set block [ord::get_db_block]
  set lifted_regions {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend lifted_regions [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$region getRegionInsts]]
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Build the trees
# Clock nets above the leaves go on M4 and up, whose resistance the estimates use
# (M5, read_constraints). Skew is bounded for each clock, and the slew at
# the register pins is held under the typical corner's 60 ps with room for
# the slow corner. Small leaf clusters keep the slew at the registers
# within that aim: with clusters of 64 sinks it reached 154 ps.
set_routing_layers -clock $clock_route_layers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -max_sink_slew $cts_max_sink_slew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr $cts_ndr
report_clock_latency -digits 1 -corner SS
if {[info exists lane_clock_pins]} {
  quad_clock_after_tree
}

# Put the regions back, with the tree buffers that stand in their boxes
if {[info exists lifted_regions]} {
  set joined 0
  foreach entry $lifted_regions {
    lassign $entry name box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $members {
      $region addInst $inst
    }
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || \
          $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        $region addInst $inst
        incr joined
      }
    }
  }
  puts "layout: regions put back, $joined tree buffers joined them"
}

# Give each small clock gate a single buffer to its registers
# The tree builder gives every gated net a tree of its own below the gate, two
# buffers deep even for one elastic buffer entry of 22 flops, so a gated
# register's clock arrived about 55 ps after a free one's and set the receive
# trees' insertion. Below a gate whose tree ends on at most
# cts_gate_single_sinks registers, the first buffer now drives them all, in
# the size that cts_gate_single_buffer names. A gate that drove them without
# any buffer was either too slow at their clock pins (ICGx4, 72 ps of slew at
# TT) or loaded the tree above it too much (ICGx6p67DC).
if {[info exists cts_gate_single_sinks]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set shortened 0
  set removed 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }

    # Walk the buffers below the gate down to their sinks
    set buffers {}
    set sinks {}
    set pending [list $gated_net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
          lappend buffers $inst
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {$net ne $gated_net} {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] < 2 || [llength $sinks] > $cts_gate_single_sinks} {
      continue
    }

    # Keep the first buffer, move the sinks onto its output and drop the rest
    set first [lindex $buffers 0]
    set first_net [[$first findITerm Y] getNet]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $first_net
    }
    set nets {}
    foreach inst [lrange $buffers 1 end] {
      lappend nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    $first swapMaster [$db findMaster $cts_gate_single_buffer]
    incr shortened
  }
  puts "layout: $shortened clock gates drive their registers through one buffer, $removed tree buffers removed"
}

# Hold the tree's first buffer after each clock port that the settings name at its port
# Legalizing had moved a receive clock's first buffer 93 um along the edge channel from
# its port, which took 40 ps from the receive words' hold at the lane, where repair may
# not mend it.
if {[info exists cts_held_clock_ports]} {
  set firsts {}
  foreach port [get_ports $cts_held_clock_ports] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      lappend firsts [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  set count [hold_near $firsts]
  lappend held {*}$firsts
  puts "layout: $count of [llength $firsts] first clock buffers held at their ports"
}

# Read the constraints again, now that the tree is built
# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, and the flow creates the second leg of each
# receive mux only now (two generated clocks on one pin stop the tree
# builder).
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists lane_clock_pins] && [quad_clock_balance]} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_latency -digits 1 -corner SS
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner with a margin
# The margin covers the few picoseconds that a block loses to hold in flat
# timing at the top.
set_repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
if {[info exists held]} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement
report_design_area

# Report the timing behind the tree
estimate_parasitics -placement
report_clock_latency -digits 1 -corner SS
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_cts
