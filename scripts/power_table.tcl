# Power tables

# Usage:
#   tclsh scripts/power_table.tcl --level lane|quad --run PREFIX --units TSV --lane-units TSV --sram-mw MW
#   tclsh scripts/power_table.tcl --summary DIR TABLE...
#   tclsh scripts/power_table.tcl --record DIR
set categories {clock register combinational hold_port sram leakage}

proc fail {message} {
  puts stderr "table: $message"
  exit 1
}

proc read_tsv {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc value_of {table row key} {
  if {[dict exists $table $row $key]} {
    return [dict get $table $row $key]
  }
  return 0.0
}

# Readable unit names
proc unit_label {unit} {
  if {[regexp {^u_rx_side_([ab])\.(.+)$} $unit -> side part]} {
    set names {u_front front u_gearbox gearbox u_fec {FEC decoder} u_fec.u_syndrome {FEC syndrome}
               u_fec.u_chien {FEC Chien} u_counters {FEC counters} u_decoder {8b/10b decoder}
               u_train {training detection}}
    if {[dict exists $names $part]} {
      return "$side [dict get $names $part]"
    }
    return "$side rest"
  }
  set lane_units {u_elastic_buffer {elastic buffer} u_event_queue {event queue} u_sn_timers timers
                  u_oob_detect {OOB detector} u_coef_mirror {coefficient mirror} u_rclk_mux {rclk mux}
                  u_tx_out {tx output}}
  if {[regexp {^(u_[a-z_]+)_([ab])$} $unit -> base side] && [dict exists $lane_units $base]} {
    return "$side [dict get $lane_units $base]"
  }
  foreach {pattern label} {
    {^u_event_arbiter[0-9]*$} {event arbiter}
    {^u_log[0-9]+$} {SRAM logs}
    {^u_(lane|quad)_regs[0-9]*$} {register file}
    {^u_axi_slave$} {AXI slave}
    {^u_cfg_core_bridge$} {cfg/core bridge}
    {^u_timestamp[0-9]*$} timestamp
    {^u_(clock_root|core_clock_mux)$} {clock root and core clock mux}
    {^lanes$} {four lanes}
  } {
    if {[regexp $pattern $unit]} {
      return $label
    }
  }
  return rest
}

proc format_row {values} {
  set cells {}
  foreach value $values {
    lappend cells [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
  }
  return [join $cells \t]
}

# Tables of one analysed run
proc run_tables {level prefix units_file lane_units_file sram_mw} {
  global categories
  set run {}
  foreach line [lrange [read_tsv $prefix.run.tsv] 1 end] {
    lassign [split $line \t] key value
    dict set run $key $value
  }
  foreach key {corner mode pins annotated_pins annotated_pct} {
    if {![dict exists $run $key]} {
      fail "$prefix.run.tsv has no $key"
    }
  }
  set unit_of {}
  foreach file [lsort -unique [list $units_file $lane_units_file]] {
    foreach line [lrange [read_tsv $file] 1 end] {
      lassign [split $line \t] name unit
      dict set unit_of $file $name $unit
    }
  }
  set lines [read_tsv $prefix.instances.tsv]
  if {[lindex $lines 0] ne "instance\tmaster\tcategory\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"} {
    fail "$prefix.instances.tsv does not start with its header"
  }

  # Add up each part, category and unit
  # The quad's parts are its own logic, each lane and the SRAMs; the lane has one part.
  set parts {}
  set unit_power {}
  set srams 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      fail "unparsed line in $prefix.instances.tsv: $line"
    }
    lassign $fields name master category internal switching leakage clock_pin
    set name [string map {\\ {}} $name]
    set part own
    set local $name
    set file $units_file
    if {[regexp {^(u_lane[0-9]+)/(.*)$} $name -> part local]} {
      set file $lane_units_file
    }
    set dynamic [expr {$internal + $switching}]
    set split {}
    switch $category {
      sram {
        incr srams
        dict set split sram $sram_mw
      }
      register {
        dict set split clock $clock_pin
        dict set split register [expr {$dynamic - $clock_pin}]
        dict set split leakage $leakage
      }
      clock - combinational - hold_port {
        dict set split $category $dynamic
        dict set split leakage $leakage
      }
      default {
        fail "unknown category $category in $prefix.instances.tsv"
      }
    }
    set unit [expr {[dict exists $unit_of $file $local] ? [dict get $unit_of $file $local] : "rest"}]
    if {$part ne "own" && $level eq "quad"} {
      set quad_unit lanes
    } else {
      set quad_unit $unit
    }
    dict for {key value} $split {
      dict set parts $part $key [expr {[value_of $parts $part $key] + $value}]
      set label [unit_label $quad_unit]
      if {$category eq "sram"} {
        set label SRAMs
      }
      dict set unit_power $label $key [expr {[value_of $unit_power $label $key] + $value}]
    }
  }

  # Write the machine table
  set channel [open $prefix.tsv w]
  puts $channel "level\tmode\tcorner\tpart\t[join $categories \t]\ttotal_mw"
  set rows {}
  foreach part [lsort [dict keys $parts]] {
    set values {}
    set total 0.0
    foreach key $categories {
      set value [value_of $parts $part $key]
      lappend values $value
      set total [expr {$total + $value}]
    }
    lappend rows [list $part {*}$values $total]
  }
  if {$level eq "quad"} {
    set sums [lrepeat [expr {[llength $categories] + 1}] 0.0]
    foreach row $rows {
      set sums [lmap sum $sums value [lrange $row 1 end] {expr {$sum + $value}}]
    }
    lappend rows [list quad {*}$sums]
  }
  foreach row $rows {
    puts $channel [format_row [list $level [dict get $run mode] [dict get $run corner] {*}$row]]
  }
  close $channel

  set channel [open $prefix.units.tsv w]
  puts $channel "unit\t[join $categories \t]\ttotal_mw"
  foreach label [lsort [dict keys $unit_power]] {
    set values {}
    set total 0.0
    foreach key $categories {
      set value [value_of $unit_power $label $key]
      lappend values $value
      set total [expr {$total + $value}]
    }
    puts $channel [format_row [list $label {*}$values $total]]
  }
  close $channel

  # Write the summary
  set channel [open $prefix.txt w]
  puts $channel [format "%s %s at %s: %s of %s pins annotated (%s%%), activity without delays, so no glitches" \
                   $level [dict get $run mode] [dict get $run corner] [dict get $run annotated_pins] \
                   [dict get $run pins] [dict get $run annotated_pct]]
  puts $channel [format "%-8s %8s %8s %8s %8s %8s %8s %8s" part clock register comb hold_port sram leakage total]
  foreach row $rows {
    puts $channel [format "%-8s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
  }
  close $channel
  foreach line [read_tsv $prefix.txt] {
    puts "table: $line"
  }
  puts "table: wrote $prefix.tsv and $prefix.units.tsv"
}

# Gather every run into one table
proc summary {dir tables} {
  set channel [open $dir/summary.tsv w]
  set header ""
  foreach table $tables {
    set lines [read_tsv $table]
    if {$header eq ""} {
      set header [lindex $lines 0]
      puts $channel $header
    }
    foreach line [lrange $lines 1 end] {
      puts $channel $line
    }
  }
  close $channel
  puts "table: wrote $dir/summary.tsv"
}

# Baseline tables in reStructuredText for a run record
proc simple_table {rows} {
  set widths {}
  foreach row $rows {
    set index 0
    foreach cell $row {
      set width [string length $cell]
      if {$index >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc record {dir} {
  set rows {{level mode corner clock registers logic {hold, port} SRAMs leakage total}}
  foreach line [lrange [read_tsv $dir/summary.tsv] 1 end] {
    set fields [split $line \t]
    lassign $fields level mode corner part clock register logic hold sram leakage total
    set label ""
    if {$level eq "lane"} {
      set label lane
    } elseif {$part eq "own"} {
      set label "quad logic"
      set total [expr {$total - $sram}]
      set sram 0.0
    } elseif {$part eq "quad"} {
      set label quad
    }
    if {$label eq ""} {
      continue
    }
    lappend rows [concat [list $label $mode $corner] \
                    [lmap value [list $clock $register $logic $hold $sram $leakage $total] {format %.2f $value}]]
  }
  puts ".. Tables written by scripts/power_table.tcl --record from $dir"
  puts ""
  puts [simple_table $rows]
  foreach level {lane quad} {
    set units {}
    foreach mode {func22 func12 shift} {
      set file $dir/${level}_${mode}_TT.units.tsv
      if {![file exists $file]} {
        fail "$file is missing"
      }
      foreach line [lrange [read_tsv $file] 1 end] {
        set fields [split $line \t]
        dict set units [lindex $fields 0] $mode [lindex $fields end]
        if {$mode eq "func22"} {
          dict set units [lindex $fields 0] clock [lindex $fields 1]
        }
      }
    }
    set rows {{unit {func22 clock} {func22 total} {func12 total} {shift total}}}
    foreach unit [lsort [dict keys $units]] {
      set row [list $unit]
      foreach key {clock func22 func12 shift} {
        lappend row [format %.2f [value_of $units $unit $key]]
      }
      lappend rows $row
    }
    puts ""
    puts "Units of the $level at TT, in mW:"
    puts ""
    puts [simple_table $rows]
  }
}

switch -- [lindex $argv 0] {
  --summary {
    summary [lindex $argv 1] [lrange $argv 2 end]
  }
  --record {
    record [lindex $argv 1]
  }
  --level {
    set options {}
    foreach {key value} $argv {
      dict set options $key $value
    }
    foreach key {--level --run --units --lane-units --sram-mw} {
      if {![dict exists $options $key]} {
        fail "$key is missing"
      }
    }
    run_tables [dict get $options --level] [dict get $options --run] [dict get $options --units] \
      [dict get $options --lane-units] [dict get $options --sram-mw]
  }
  default {
    puts stderr "usage: tclsh scripts/power_table.tcl --level lane|quad --run PREFIX --units TSV --lane-units TSV --sram-mw MW"
    puts stderr "       tclsh scripts/power_table.tcl --summary DIR TABLE... | --record DIR"
    exit 2
  }
}
