# Hand-off abstract, pin order and scan chains

source flow/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out
read_corner SS
read_db $build/$::env(FINAL_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract
# Every layer that the level uses is blocked whole, so the pins and supply
# pins are the only openings. The quad mirrors every other lane, so the
# lane's abstract allows both flips.
write_abstract_lef -bloat_occupied_layers $out/$top.lef
if {$level eq "lane"} {
  set channel [open $out/$top.lef]
  set text [read $channel]
  close $channel
  set channel [open $out/$top.lef w]
  puts -nonewline $channel [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  close $channel
}
puts "handoff: wrote $out/$top.lef"

# Write the pin order, edge by edge
# West and east edges run from south to north, north and south edges from
# west to east, as in the level's own pin order.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        [list west [expr {$x - [$die xMin]}] $y] \
        [list east [expr {[$die xMax] - $x}] $y] \
        [list south [expr {$y - [$die yMin]}] $x] \
        [list north [expr {[$die yMax] - $y}] $x]]
      lassign [lindex [lsort -integer -index 1 $gaps] 0] side gap along
      lappend pins [list $side $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set channel [open $out/$top.pins w]
puts $channel "# Pin order of $top, read from the routed database"
puts $channel [format "%-6s %5s  %-28s %-7s %-5s %10s %10s" edge order port dir layer x_um y_um]
foreach side {west east south north} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side along name direction layer x y
    puts $channel [format "%-6s %5d  %-28s %-7s %-5s %10.3f %10.3f" $side $order $name \
      [string tolower $direction] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr order
  }
  puts "handoff: $order pins on the $side edge"
}
close $channel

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

# Read the chains of the lane, which the quad's chains pass through
set block_chains {}
if {[info exists ::env(BLOCK_SCAN)] && $::env(BLOCK_SCAN) ne ""} {
  set channel [open $::env(BLOCK_SCAN)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+\d+\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)} $line -> in chain_out length latches polarity]} {
      set current $in
      dict set block_chains $in [list $chain_out $length $latches $polarity {} {}]
    } elseif {[regexp {^\s+tree\s+(\S+)\s+(\d+)} $line -> root count]} {
      set entry [dict get $block_chains $current]
      lset entry 4 [concat [lindex $entry 4] [list $root $count]]
      dict set block_chains $current $entry
    } elseif {[regexp {^\s+lockup\s+(\S+)} $line -> name]} {
      set entry [dict get $block_chains $current]
      lset entry 5 [concat [lindex $entry 5] [list $name]]
      dict set block_chains $current $entry
    }
  }
  close $channel
}

# Find the next link of a chain from a net, through buffers and inverters
# A flop's output also feeds its function, so only scan inputs, lockup
# latches and scan outputs count as links.
proc next_link {net} {
  set links {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net invert
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB\d)} [$master getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] $invert]
      } elseif {[regexp {^INV} [$master getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$invert}]]
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend links [list flop $inst $invert]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend links [list latch $inst $invert]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend links [list block $inst $pin $invert]
      }
    }
  }
  if {[llength $links] != 1} {
    error "handoff: the chain at net [$net getName] has [llength $links] next links: $links"
  }
  return [lindex $links 0]
}

# Trace every chain from its scan input
set channel [open $out/$top.scan w]
puts $channel "# Scan chains of $top, traced in the routed database"
puts $channel "# Every chain shifts on scan_clk with test_mode and scan_en at 1. A chain line gives the"
puts $channel "# scan input, the scan output, the flops, the lockup latches and the output's polarity;"
puts $channel "# the lines below it give the flops on each clock tree and each lockup latch."
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend inputs $bit
  }
}
foreach bit [lsort -integer $inputs] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set invert 0
  set trees {}
  set latches {}
  while {1} {
    set link [next_link $net]
    set invert [expr {$invert ^ [lindex $link end]}]
    switch [lindex $link 0] {
      port {
        set chain_out [lindex $link 1]
        break
      }
      flop {
        set inst [lindex $link 1]
        incr length
        dict incr trees [tree_root [[$inst findITerm CLK] getNet]]
        set invert [expr {!$invert}]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set inst [lindex $link 1]
        lappend latches [$inst getName]
        set net [[$inst findITerm Q] getNet]
      }
      block {
        lassign $link kind inst pin
        if {![dict exists $block_chains $pin]} {
          error "handoff: no chain of [[$inst getMaster] getName] starts at $pin"
        }
        lassign [dict get $block_chains $pin] block_out block_length block_latches polarity block_trees block_names
        incr length $block_length
        set invert [expr {$invert ^ ($polarity eq "inverted")}]
        foreach {root count} $block_trees {
          dict incr trees "[$inst getName]/$root" $count
        }
        foreach name $block_names {
          lappend latches "[$inst getName]/$name"
        }
        set net [[$inst findITerm $block_out] getNet]
      }
    }
  }
  set polarity [expr {$invert ? "inverted" : "true"}]
  puts $channel [format "chain %2d  %-12s %-13s %5d %2d  %s" $bit "scan_in\[$bit\]" $chain_out $length \
    [llength $latches] $polarity]
  dict for {root count} $trees {
    puts $channel "  tree $root $count"
  }
  foreach latch $latches {
    puts $channel "  lockup $latch"
  }
  puts "handoff: chain $bit from scan_in\[$bit\] to $chain_out, $length flops, [llength $latches] lockup latches"
}
close $channel
