# Pin placement stage

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set layers {west M4 east M4 north M5 south M5}
suppress_message PPL 70

# Find the ports of one line of the pin file, bits in ascending order
# A range (bus[7:4]) gives those bits in the order written.
proc ports_of {block name} {
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    set ports {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend ports "$bus\[$bit\]"
    }
    return $ports
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [string map {\\ ""} [$bterm getName]]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  set ports {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ports [lindex $pair 1]
  }
  return $ports
}

# Give the extent along an edge of a span: the whole core, an instance,
# or the gap between two instances (FIRST-SECOND)
proc span_of {block side span} {
  set core [$block getCoreArea]
  set vertical [expr {$side in {west east}}]
  if {$span eq "all"} {
    return [expr {$vertical ? [list [$core yMin] [$core yMax]] : [list [$core xMin] [$core xMax]]}]
  }
  set boxes {}
  foreach name [split $span "-"] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
  }
  if {[llength $boxes] == 1} {
    return [lindex $boxes 0]
  }
  set low  [lindex [lsort -integer -index 1 $boxes] 0 1]
  set high [lindex [lsort -integer -index 0 $boxes] end 0]
  return [list $low $high]
}

# Read the pin file into groups
set groups {}
set pin_text [open $pin_file]
foreach line [split [read $pin_text] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lappend groups [list [lindex $line 1] [lindex $line 2] {}]
    continue
  }
  set ports [ports_of $block [lindex $line 0]]
  if {$ports eq ""} {
    error "pins: $line in $pin_file matches no port"
  }
  if {[lindex $line 1] eq "descending"} {
    set ports [lreverse $ports]
  }
  lset groups end 2 [concat [lindex $groups end 2] $ports]
}
close $pin_text

# Spread each group evenly over its span
set placed {}
foreach group $groups {
  lassign $group side span ports
  lassign [span_of $block $side $span] low high
  set step [expr {double($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {($low + ($index + 0.5) * $step) / $dbu}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer [dict get $layers $side] -location $location -force_to_die_boundary
    dict set placed $port $side
    incr index
  }
  puts "pins: [llength $ports] on the $side edge, span $span"
}

# Fail on a port that the pin file leaves out
foreach bterm [$block getBTerms] {
  set port [string map {\\ ""} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $port]} {
    error "pins: port $port is not in $pin_file"
  }
}

save_stage 2_pins
