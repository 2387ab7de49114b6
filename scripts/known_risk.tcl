# Word, FEC and gearbox paths of the routed lane

set corner $::env(CORNER)
set check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
puts "risk: snt_lane func22 at $corner ($check_name) from $::env(DEF)"

# Read the cell views of the corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}

# Read the routed lane and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "risk: layout and parasitics read"

# Read the mode's constraints with the built tree
# The sign-off helper that the constraints source counts the port budgets from the
# mean clock arrival only while clock_tree_built is set.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "risk: [llength [all_clocks]] clocks, [llength [all_registers]] registers"

set part [open $::env(PART) w]
puts $part [list corner $corner $check_name]
set failures {}

# Record a failure
proc fail {text} {
  lappend ::failures $text
  puts "risk: FAIL $text"
}

proc centre {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list [format %.2f $x] [format %.2f $y]]
}

# Give the centre of a cell, or of a port's pin shape, in um
proc place {object} {
  if {[llength [get_ports -quiet [get_full_name $object]]]} {
    return [centre [[sta::sta_to_db_port $object] getBBox]]
  }
  return [centre [[sta::sta_to_db_inst $object] getBBox]]
}

# Give the routed length of a net in um, from its wire's path points
set wire_decoder [odb::dbWireDecoder]
proc wire_length {db_net} {
  set name [$db_net getName]
  if {[info exists ::wire_cache($name)]} {
    return $::wire_cache($name)
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    set ::wire_cache($name) -1
    return -1
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  set ::wire_cache($name) [expr {$total / double($::dbu)}]
  return $::wire_cache($name)
}

# Describe a path: slack, start, end, capture clock, cells, routed wire and distance
# A net on the path without a routed wire is counted, and fails the run.
proc describe {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set nets {}
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL"} {
      continue
    }
    set port [get_ports -quiet [get_full_name $pin]]
    if {[llength $port]} {
      set db_net [[sta::sta_to_db_port $port] getNet]
    } else {
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    dict set nets [$db_net getName] $db_net
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      incr cells
    }
  }
  set wire 0.0
  set unrouted {}
  foreach db_net [dict values $nets] {
    set length [wire_length $db_net]
    if {$length < 0} {
      lappend unrouted [$db_net getName]
      continue
    }
    set wire [expr {$wire + $length}]
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] nets on the path to [get_full_name $end] have no routed wire, first [lindex $unrouted 0]"
  }
  set from [owner $start]
  set to [owner $end]
  lassign [place $from] x0 y0
  lassign [place $to] x1 y1
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
  return [dict create slack [format %.1f [get_property $path slack]] start [get_full_name $from] \
    end [get_full_name $to] clock $clock_name cells [expr {$cells - 1}] \
    wire [format %.1f $wire] distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}

# Give the cell of a pin, or the port itself
proc owner {pin} {
  set port [get_ports -quiet [get_full_name $pin]]
  if {[llength $port]} {
    return $port
  }
  return [get_cells -of_objects $pin]
}

# Find the worst path into each endpoint cell or port, keyed by its name
# Paths captured by a clock that matches skip are left out.
proc worst_into {from to side {skip {}}} {
  set found {}
  set count [expr {4 * [llength $to] + 10}]
  foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count $count -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$skip ne "" && $clock ne "NULL" && [string match $skip [get_name $clock]]} {
      continue
    }
    set name [get_full_name [owner [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $path]
    }
  }
  return $found
}

# Give a figure of a summary, or a dash
proc value_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]
}

# Give the bit of a word register, from its index (bit b of buffer entry e is 20 e + b)
proc bit_of {name} {
  regexp {\[(\d+)\]} $name -> index
  return [expr {$index % 20}]
}

# Pass-through stages, in the specification's cycle order
# Between the buffer write and the read register the word waits its occupancy.
set stages {
  "input register"       u_rx_side_%s.u_front.input_word
  "aligned word"         u_rx_side_%s.u_front.word
  "buffer write"         u_elastic_buffer_%s.words
  "buffer read register" u_elastic_buffer_%s.rd_word
  "transmit stage"       u_tx_out_%s.stage_word
  "output register"      u_tx_out_%s.tx_word
}
set occupancy_after 2

# The constraints drop the hold check from the buffer storage to the read register,
# because a word is read only once the synchronized write pointer shows it written.
set hold_cut {"buffer read register"}

# Leave out the core_clk leg of each receive mux, which runs only while the CDR is
# unlocked, when no word is passed
set idle_legs core_clk_rx*

# The specification's bound, from the input register, occupancy aside
set latency_bound 6

foreach {direction rx tx} {A-to-B a b B-to-A b a} {
  puts "risk: $direction word path"
  set input_ports [get_ports ${rx}_rx_word*]
  set output_ports [get_ports ${tx}_tx_word*]
  if {[llength $input_ports] != 20 || [llength $output_ports] != 20} {
    fail "$direction: [llength $input_ports] input and [llength $output_ports] output word ports, not 20 each"
    continue
  }

  # Collect the registers of every stage
  set direction_failures [llength $failures]
  set stage_cells {}
  foreach {stage_name pattern} $stages {
    set cells [get_cells -quiet "[format $pattern $rx]\[*"]
    if {[llength $cells] == 0} {
      fail "$direction: no register matches [format $pattern $rx] ($stage_name)"
    }
    lappend stage_cells $cells
  }
  if {[llength $failures] > $direction_failures} {
    continue
  }

  # Time each stage from the one before it, the input ports first and the output ports last
  # Each row gives the worst path into the register from the stage before, with the
  # routed wire along it: the wire that the word crosses to reach that stage.
  set ends [list $input_ports {*}$stage_cells $output_ports]
  for {set stage 0} {$stage <= [llength $stage_cells]} {incr stage} {
    set stage_name [expr {$stage < [llength $stage_cells] ? [lindex $stages [expr {2 * $stage}]] : "output port"}]
    set from [lindex $ends $stage]
    set cells [lindex $ends [expr {$stage + 1}]]
    set into [worst_into $from $cells $check $idle_legs]
    if {[dict size $into] == 0 && $check eq "min" && $stage_name in $hold_cut} {
      puts $part [list cut $direction $stage]
      puts "risk: $direction stage $stage $stage_name has no hold check, as the constraints intend"
      continue
    }
    if {[dict size $into] == 0} {
      fail "$direction: no $check_name path into $stage_name from the stage before"
      continue
    }

    # Keep the worst register of each bit, which for the buffer is the worst of its entries
    set worst_bit {}
    dict for {name entry} $into {
      set bit [bit_of $name]
      if {![dict exists $worst_bit $bit] || [lindex $entry 0] < [lindex [dict get $worst_bit $bit] 1]} {
        dict set worst_bit $bit [list $name {*}$entry]
      }
    }
    set registers_per_bit [expr {[llength $cells] / 20}]

    # Describe every path found before the next search, which frees them
    set into_paths {}
    foreach bit [lsort -integer [dict keys $worst_bit]] {
      lassign [dict get $worst_bit $bit] name slack path
      dict set into_paths $bit [describe $path]
    }

    # Follow each bit to the next stage, from every buffer entry that holds it
    set next_stage [lindex $ends [expr {$stage + 2}]]
    foreach bit [dict keys $into_paths] {
      set name [lindex [dict get $worst_bit $bit] 0]
      set target [expr {$stage < [llength $stage_cells] ? [get_cells $name] : [get_ports $name]}]
      set onward_path {}
      if {$check eq "max" && [llength $next_stage]} {
        set bit_cells {}
        foreach cell $cells {
          if {[bit_of [get_full_name $cell]] == $bit} {
            lappend bit_cells $cell
          }
        }
        set onward [worst_into $bit_cells $next_stage max $idle_legs]
        if {[dict size $onward] == 0} {
          fail "$direction: no setup path from bit $bit of $stage_name to the next stage"
        } else {
          set onward_path [describe [lindex [lsort -real -index 0 [dict values $onward]] 0 1]]
        }
      }
      puts $part [list row $direction $stage $bit $name {*}[place $target] [dict get $into_paths $bit] $registers_per_bit $onward_path]
    }
    puts [format "risk: %s stage %d %-21s %4d ends, worst %s %.1f ps" $direction $stage $stage_name \
      [llength $cells] $check_name [tcl::mathfunc::min {*}[lmap entry [dict values $worst_bit] {lindex $entry 1}]]]
  }

  # Count the register stages that a word passes
  set hops [expr {[llength $stage_cells] - 1}]
  puts $part [list latency $direction $hops $latency_bound $occupancy_after]
  if {$hops > $latency_bound} {
    fail "$direction: $hops cycles from the input register to the output register, above $latency_bound"
  }
}

# Worst paths into the FEC decoder and the gearbox, by register group
# Only registers keep their RTL names after synthesis, so a unit is the set of
# registers under its instance name, and a path belongs to it by its endpoint.
set shown 10
foreach side {a b} {
  foreach unit {u_fec u_gearbox} {
    set cells [get_cells -quiet u_rx_side_$side.$unit.*]
    if {[llength $cells] == 0} {
      fail "no register under u_rx_side_$side.$unit"
      continue
    }
    puts "risk: u_rx_side_$side.$unit, [llength $cells] registers"
    set groups {}
    set members {}
    foreach path [find_timing_paths -path_delay $check -to $cells -group_path_count [expr {4 * [llength $cells]}] -endpoint_path_count 1] {
      set name [get_full_name [owner [get_property $path endpoint]]]
      regsub {(\[\d+\])?\$.*$} $name {} group
      set slack [get_property $path slack]
      dict set members $group $name 1
      if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $slack $path]
      }
    }
    if {[dict size $groups] == 0} {
      fail "no $check_name path into u_rx_side_$side.$unit"
      continue
    }
    set ranked [lsort -real -index 1 [lmap {group entry} $groups {list $group {*}$entry}]]
    foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
      lassign $entry group slack path
      puts $part [list unit $side $unit $group [dict size [dict get $members $group]] [describe $path]]
    }
    puts [format "risk: u_rx_side_%s.%s worst %s %.1f ps into %s" $side $unit $check_name [lindex $ranked 0 1] [lindex $ranked 0 0]]

    # Count the decoder's delay line and the gearbox's two stages
    if {$unit eq "u_fec"} {
      set delay_stages [expr {[llength [get_cells -quiet u_rx_side_$side.u_fec.delay_word*]] / 20}]
      puts $part [list depth $side $unit [expr {$delay_stages + 2}] "input register, $delay_stages delay stages, output register"]
    } else {
      set gearbox_stages [expr {[llength [get_cells -quiet u_rx_side_$side.u_gearbox.slot_word*]] > 0 ? 2 : 1}]
      puts $part [list depth $side $unit $gearbox_stages "word register and block register"]
    }
  }
}

foreach text $failures {
  puts $part [list fail $text]
}
puts $part "risk: [llength $failures] failed"
close $part
puts "risk: $corner part written to $::env(PART), [llength $failures] failed"

# Join the setup run at SS and the hold run at FF into the report
# The run that is given REPORT reads the other corner's part from JOIN.
if {[info exists ::env(REPORT)]} {
  set figures {}
  set part_failures 0
  foreach file [list $::env(JOIN) $::env(PART)] {
    if {![file exists $file]} {
      fail "part $file is missing"
      incr part_failures
      continue
    }
    set text [open $file]
    set lines [split [string trimright [read $text] "\n"] "\n"]
    close $text
    if {![regexp {^risk: (\d+) failed$} [lindex $lines end] -> failed]} {
      fail "part $file stopped before its end"
      incr part_failures
      continue
    }
    incr part_failures $failed
    set part_check [lindex $lines 0 2]
    foreach line [lrange $lines 1 end-1] {
      set kind [lindex $line 0]
      switch -- $kind {
        row {
          lassign $line kind direction stage bit name x y into per_bit onward_path
          dict set figures row $direction $stage $bit $part_check [list $name $x $y $into $per_bit $onward_path]
        }
        cut {
          dict set figures cut [lindex $line 1] [lindex $line 2] 1
        }
        latency {
          lassign $line kind direction hops bound occupancy_after
          dict set figures latency $direction [list $hops $bound $occupancy_after]
        }
        unit {
          lassign $line kind side unit group members path
          dict lappend figures unit_$part_check [list $side $unit $group $members $path]
        }
        depth {
          lassign $line kind side unit cycles detail
          dict set figures depth $side $unit [list $cycles $detail]
        }
        fail {
          dict lappend figures fail [lindex $line 1]
        }
      }
    }
  }

  set total [expr {$part_failures + [llength $failures]}]
  set out {}
  lappend out "layout $::env(DEF), parasitics $::env(SPEF)"
  lappend out "slack in ps, places and lengths in um; wire in and wire out are the routed length of every net on the worst setup path from the stage before and to the next stage"
  if {[dict exists $figures fail]} {
    foreach text [dict get $figures fail] {
      lappend out "FAIL  $text"
    }
  }

  # Write each word path, one row a register, and a line a stage
  set stage_names [dict keys $stages]
  foreach direction {A-to-B B-to-A} {
    if {![dict exists $figures row $direction]} {
      continue
    }
    lappend out ""
    lappend out "$direction word path"
    lappend out [format "%-6s %-5s %-52s %7s %7s %8s %8s %8s %8s  %s" stage cycle register x y "setup" "hold" "wire in" "wire out" "from, to"]
    set summary {}
    set xs {}
    dict for {stage bits} [dict get $figures row $direction] {
      set cycle [expr {$stage >= [llength $stage_names] ? "-" : ($stage > $occupancy_after ? "$stage+occ" : $stage)}]
      dict for {bit checks} $bits {
        set setup {}
        set hold {}
        set onward_path {}
        if {[dict exists $checks setup]} {
          lassign [dict get $checks setup] name x y setup per_bit onward_path
        } else {
          lassign [dict get $checks hold] name x y {} per_bit
        }
        if {[dict exists $checks hold]} {
          set hold [lindex [dict get $checks hold] 3]
        }
        if {$per_bit ne "" && $per_bit > 1} {
          set name "$name (worst of $per_bit)"
        }
        set setup_slack [expr {[dict size $setup] ? [dict get $setup slack] : "-"}]
        set hold_slack [expr {[dict size $hold] ? [dict get $hold slack] : ([dict exists $figures cut $direction $stage] ? "cut" : "-")}]
        set wire [expr {[dict size $setup] ? [dict get $setup wire] : "-"}]
        set wire_out [expr {[dict size $onward_path] ? [dict get $onward_path wire] : "-"}]
        set onward [expr {[dict size $onward_path] ? [dict get $onward_path end] : "-"}]
        set start [expr {[dict size $setup] ? [dict get $setup start] : "-"}]
        lappend out [format "%-6s %-5s %-52s %7s %7s %8s %8s %8s %8s  %s, %s" $stage $cycle $name $x $y $setup_slack $hold_slack $wire $wire_out $start $onward]
        foreach {key value better} [list setup $setup_slack min hold $hold_slack min wire $wire max wire_out $wire_out max] {
          if {![string is double -strict $value]} {
            continue
          }
          if {![dict exists $summary $stage $key] || ($better eq "min" ? $value < [dict get $summary $stage $key] : $value > [dict get $summary $stage $key])} {
            dict set summary $stage $key $value
          }
        }
        dict lappend xs $stage $x
      }
    }
    lappend out ""
    lappend out [format "%-6s %-22s %8s %8s %9s %9s %15s" stage name "setup" "hold" "wire in" "wire out" "x range"]
    dict for {stage stage_xs} $xs {
      set values [expr {[dict exists $summary $stage] ? [dict get $summary $stage] : {}}]
      set name [expr {$stage >= [llength $stage_names] ? "output port" : [lindex $stage_names $stage]}]
      lappend out [format "%-6s %-22s %8s %8s %9s %9s %7.1f-%.1f" $stage $name [value_of $values setup] [value_of $values hold] \
        [value_of $values wire] [value_of $values wire_out] \
        [tcl::mathfunc::min {*}$stage_xs] [tcl::mathfunc::max {*}$stage_xs]]
      foreach key {setup hold} {
        if {[dict exists $values $key] && [dict get $values $key] < 0} {
          lappend out "FAIL  $direction stage $stage $key slack [dict get $values $key] ps"
          incr total
        }
      }
    }
    if {[dict exists $figures latency $direction]} {
      lassign [dict get $figures latency $direction] hops bound
      lappend out [format "latency: %d cycles from the input register to the output register, plus occupancy, against %d plus occupancy: %d to spare" \
        $hops $bound [expr {$bound - $hops}]]
    }
  }

  # Write the worst register groups of the FEC decoder and the gearbox
  foreach check_name {setup hold} {
    if {![dict exists $figures unit_$check_name]} {
      continue
    }
    lappend out ""
    lappend out "FEC decoder and gearbox, worst $check_name paths by register group"
    lappend out [format "%-46s %5s %8s %5s %7s %7s  %s" "register group" regs slack cells wire reach "path starts at"]
    foreach entry [dict get $figures unit_$check_name] {
      lassign $entry side unit group members path
      lappend out [format "%-46s %5d %8s %5d %7s %7s  %s" $group $members [dict get $path slack] [dict get $path cells] \
        [dict get $path wire] [dict get $path distance] [dict get $path start]]
      if {[dict get $path slack] < 0} {
        lappend out "FAIL  $group $check_name slack [dict get $path slack] ps"
        incr total
      }
    }
  }
  if {[dict exists $figures depth]} {
    lappend out ""
    dict for {side units} [dict get $figures depth] {
      dict for {unit entry} $units {
        lappend out "depth: u_rx_side_$side.$unit [lindex $entry 0] cycles ([lindex $entry 1])"
      }
    }
  }
  set report [open $::env(REPORT) w]
  puts $report "[expr {$total ? "FAIL" : "PASS"}] known-risk paths of the lane in func22, setup at SS and hold at FF ($total items failed)"
  puts $report [join $out "\n"]
  puts $report "risk: $total failed"
  close $report
  puts "risk: report written to $::env(REPORT), $total failed"
  if {$total} {
    exit 1
  }
}
if {[llength $failures]} {
  exit 1
}
