# Units of a flat netlist

# Usage: tclsh scripts/power_units.tcl NETLIST UNITS_TSV
# Registers, clock gates and wrapper cells keep their RTL path in the routed
# netlist, so they name their unit. Every other cell takes the unit that most
# of the cells it drives belong to, and a cell that drives only ports or
# blocks takes the unit of the cells that drive it.
lassign $argv netlist units_file
if {$netlist eq "" || $units_file eq ""} {
  puts stderr "usage: tclsh scripts/power_units.tcl NETLIST UNITS_TSV"
  exit 2
}
if {![file exists $netlist]} {
  puts stderr "units: netlist $netlist is missing"
  exit 1
}

# Unit of a path: the receive side's parts one level down, the FEC's two more
proc unit_of {path} {
  set parts [split $path .]
  if {[llength $parts] < 2} {
    return rest
  }
  set first [lindex $parts 0]
  if {[regexp {^u_rx_side_[ab]$} $first]} {
    if {[lindex $parts 1] eq "u_fec" && [lindex $parts 2] in {u_syndrome u_chien} && [llength $parts] > 3} {
      return [join [lrange $parts 0 2] .]
    }
    if {[llength $parts] > 2} {
      return [join [lrange $parts 0 1] .]
    }
    return $first
  }
  if {[regexp {^u_} $first]} {
    return $first
  }
  return rest
}

# Read the instances and their pins
# Kit cells drive from these pins alone; a block's or an SRAM's pins are taken as neither source nor vote.
set output_pins {Y Q QN CON SN GCLK H L}
set channel [open $netlist]
set text [read $channel]
close $channel
set statements [regexp -all -inline -indices {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\(([^;]*?)\);} $text]
set cells {}
set masters {}
set drivers {}
set loads {}
foreach {whole master_range name_range pins_range} $statements {
  set master [string range $text {*}$master_range]
  if {$master in {module input output wire inout assign}} {
    continue
  }
  set name [string trimleft [string range $text {*}$name_range] \\]
  set kit [string match *_ASAP7_75t_* $master]
  dict set masters $name $master
  foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} [string range $text {*}$pins_range]] {
    if {$net eq ""} {
      continue
    }
    set net [string trimleft $net \\]
    if {!$kit} {
      continue
    }
    if {$pin in $output_pins} {
      dict lappend drivers $name $net
      dict set net_driver $net $name
    } else {
      dict lappend loads $net $name
      dict lappend inputs $name $net
    }
  }
  lappend cells $name
}
puts "units: [llength $cells] instances in $netlist"
if {[llength $cells] == 0} {
  puts stderr "units: no instance found in $netlist"
  exit 1
}

# Name the cells that carry their path
set unit {}
foreach name $cells {
  set master [dict get $masters $name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} {
    dict set unit $name [expr {[string match fakeram* $master] ? "sram" : $master}]
    continue
  }
  if {[regexp {^[A-Za-z0-9_]+$} $name] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
    continue
  }
  dict set unit $name [unit_of $name]
}
set named [dict size $unit]

# Let the most common unit among what a cell drives decide, from the registers back
proc vote {names} {
  global unit
  set tally {}
  foreach other $names {
    if {[dict exists $unit $other]} {
      set label [dict get $unit $other]
      if {$label ni {sram snt_lane}} {
        dict incr tally $label
      }
    }
  }
  set best ""
  set most 0
  foreach label [lsort [dict keys $tally]] {
    if {[dict get $tally $label] > $most} {
      set best $label
      set most [dict get $tally $label]
    }
  }
  return $best
}

set pending {}
foreach name $cells {
  if {![dict exists $unit $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} [dict get $masters $name]]} {
    lappend pending $name
  }
}
set pass 0
while {[llength $pending]} {
  incr pass
  set left {}
  set changed 0
  foreach name $pending {
    set driven {}
    set waiting 0
    if {[dict exists $drivers $name]} {
      foreach net [dict get $drivers $name] {
        if {[dict exists $loads $net]} {
          foreach other [dict get $loads $net] {
            if {![dict exists $unit $other]} {
              set waiting 1
            }
            lappend driven $other
          }
        }
      }
    }
    if {$waiting} {
      lappend left $name
      continue
    }
    set label [vote $driven]
    if {$label eq ""} {
      lappend left $name
      continue
    }
    dict set unit $name $label
    set changed 1
  }
  set pending $left
  if {!$changed} {
    break
  }
}
set forward [expr {[dict size $unit] - $named}]

# Take the cells that drive only ports or blocks from their drivers
set backward 0
while {[llength $pending]} {
  set left {}
  foreach name $pending {
    set feeding {}
    if {[dict exists $inputs $name]} {
      foreach net [dict get $inputs $name] {
        if {[dict exists $net_driver $net]} {
          lappend feeding [dict get $net_driver $net]
        }
      }
    }
    set label [vote $feeding]
    if {$label eq ""} {
      lappend left $name
    } else {
      dict set unit $name $label
      incr backward
    }
  }
  if {[llength $left] == [llength $pending]} {
    break
  }
  set pending $left
}
foreach name $pending {
  dict set unit $name rest
}
puts "units: $named cells by name, $forward by what they drive, $backward by what drives them, [llength $pending] left to rest"

# Write the map
set channel [open $units_file w]
puts $channel "instance\tunit"
dict for {name label} $unit {
  puts $channel "$name\t$label"
}
close $channel
puts "units: wrote $units_file"
