# Net activity onto cell pins

# Usage: tclsh scripts/saif_pins.tcl NET_SAIF SCOPE TOP PIN_SAIF NETLIST...
# The simulator writes the activity of each net of the netlist but none of
# the kit's cells, which it treats as primitives, while the timing tool takes
# activity by cell pin. Every pin of a net gets that net's counts, which holds
# in a run without delays. Blocks that the netlists define (the lanes in the
# quad) are followed into the scope's instances of the same name.
lassign $argv net_saif scope top pin_saif
set netlists [lrange $argv 4 end]
if {$pin_saif eq "" || [llength $netlists] == 0} {
  puts stderr "usage: tclsh scripts/saif_pins.tcl NET_SAIF SCOPE TOP PIN_SAIF NETLIST..."
  exit 2
}
foreach file [list $net_saif {*}$netlists] {
  if {![file exists $file] || [file size $file] == 0} {
    puts stderr "saif_pins: $file is missing or empty"
    exit 1
  }
}

# Read the modules of the netlists: each instance's master and its pins' nets
set modules {}
foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach body [lrange [split [string map [list "\nendmodule" \x01] $text] \x01] 0 end-1] {
    if {![regexp {(?:^|\n)module\s+(\S+)\s*\(} $body -> module]} {
      continue
    }
    set cells {}
    foreach {- master name pins} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\(([^;]*?)\);} $body] {
      if {$master in {input output wire inout assign}} {
        continue
      }
      set connections {}
      foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $pins] {
        if {$net ne "" && ![regexp {^[0-9]+'[bh]} $net]} {
          lappend connections $pin [string trimleft $net \\]
        }
      }
      lappend cells [list [string trimleft $name \\] $master $connections]
    }
    dict set modules $module $cells
    puts "saif_pins: module $module, [llength $cells] instances, from $netlist"
  }
}
if {![dict exists $modules $top]} {
  puts stderr "saif_pins: no module $top in $netlists"
  exit 1
}

# Read the net activity by instance path
set channel [open $net_saif]
set path {}
set kinds {}
set duration ""
set timescale ""
set activity {}
set nets 0
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend kinds instance
  } elseif {$line eq "(NET"} {
    lappend kinds net
  } elseif {$line eq ")"} {
    if {[lindex $kinds end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set kinds [lrange $kinds 0 end-1]
  } elseif {[regexp {^\(DURATION\s+([0-9]+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE\s+(.+)\)$} $line -> timescale]} {
  } elseif {[lindex $kinds end] eq "net" && [regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name counts]} {
    dict set activity [join $path /] [string map {\\ {}} $name] $counts
    incr nets
  }
}
close $channel
if {$duration eq "" || $timescale eq ""} {
  puts stderr "saif_pins: $net_saif has no DURATION or TIMESCALE"
  exit 1
}
if {![dict exists $activity $scope]} {
  puts stderr "saif_pins: $net_saif holds no nets under $scope"
  exit 1
}
puts "saif_pins: $nets nets over $duration ticks of $timescale"

# Write the cells of one module instance and the blocks below it
proc escape {name} {
  string map {[ \\[ ] \\] / \\/} $name
}

proc write_module {channel module scope depth} {
  global modules activity
  set pins 0
  set missing 0
  set nets [expr {[dict exists $activity $scope] ? [dict get $activity $scope] : {}}]
  set indent [string repeat " " $depth]
  foreach cell [dict get $modules $module] {
    lassign $cell name master connections
    if {[dict exists $modules $master]} {
      puts $channel "${indent}(INSTANCE [escape $name]"
      lassign [write_module $channel $master $scope/$name [expr {$depth + 1}]] below_pins below_missing
      incr pins $below_pins
      incr missing $below_missing
      puts $channel "${indent})"
      continue
    }
    set lines {}
    foreach {pin net} $connections {
      if {[dict exists $nets $net]} {
        lappend lines "${indent}  ($pin [dict get $nets $net])"
        incr pins
      } else {
        incr missing
      }
    }
    if {[llength $lines]} {
      puts $channel "${indent}(INSTANCE [escape $name]"
      puts $channel "${indent} (NET"
      puts $channel [join $lines \n]
      puts $channel "${indent} )"
      puts $channel "${indent})"
    }
  }
  return [list $pins $missing]
}

set channel [open $pin_saif w]
puts $channel "(SAIFILE"
puts $channel "(SAIFVERSION \"2.0\")"
puts $channel "(DIRECTION \"backward\")"
puts $channel "(DIVIDER / )"
puts $channel "(TIMESCALE $timescale)"
puts $channel "(DURATION $duration)"
set depth 0
foreach name [split $scope /] {
  puts $channel "[string repeat { } $depth](INSTANCE $name"
  incr depth
}
lassign [write_module $channel $top $scope $depth] pins missing
foreach name [split $scope /] {
  incr depth -1
  puts $channel "[string repeat { } $depth])"
}
puts $channel ")"
close $channel
puts "saif_pins: $pins pins given activity, $missing pins on nets without it, in $pin_saif"
if {$pins == 0} {
  puts stderr "saif_pins: no pin of $top is on a net of $net_saif"
  exit 1
}
