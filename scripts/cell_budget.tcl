# Cell budget of a level

set level    $::env(LEVEL)
set top      $::env(TOP)
set platform $::env(PLATFORM_DIR)
set failures 0
puts "budget: $level ($top) from $::env(NETLIST) and $::env(DEF)"

# Record one fault, which fails the run
proc fault {text} {
  puts "budget: FAIL $text"
  lappend ::faults $text
  incr ::failures
}
set faults {}

# Read the cells, the macros and the routed level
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
puts "budget: read [llength [$block getInsts]] placed instances"

# Find the units of the RTL
# A unit is an instance of a module of the level's own folder, named by its
# path from the top. The shared modules (synchronizers, clock gates and
# wrappers) are counted in the unit that holds them, and the blocks that the
# level places (BLOCKS) are listed but not counted here.
set modules {}
set common {}
foreach file [lsort [glob $::env(RTL_DIR)/*.sv $::env(COMMON_DIR)/*.sv]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*module\s+(\w+)} $text -> name]} {
    dict set modules $name $text
    if {[file dirname $file] eq $::env(COMMON_DIR)} {
      lappend common $name
    }
  }
}
foreach name $::env(BLOCKS) {
  if {![dict exists $modules $name]} {
    dict set modules $name ""
  }
}
if {![dict exists $modules $top]} {
  error "budget: no module $top in $::env(RTL_DIR)"
}

# List the instances of the level's modules inside one module's text
proc children {text} {
  set found {}
  foreach module [dict keys $::modules] {
    set pattern "\\m$module\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?(\\w+)\\s*\\("
    foreach {match instance} [regexp -all -inline $pattern $text] {
      lappend found $instance $module
    }
  }
  return $found
}

# Walk the hierarchy from the top
set units [dict create]
set folded {}
set pending [list {} $top]
while {[llength $pending]} {
  set path [lindex $pending 0]
  set module [lindex $pending 1]
  set pending [lrange $pending 2 end]
  foreach {instance child} [children [dict get $modules $module]] {
    set child_path [expr {$path eq "" ? $instance : "$path.$instance"}]
    if {$child in $common} {
      lappend folded $child_path
    } else {
      dict set units $child_path $child
    }
    if {$child ni $::env(BLOCKS)} {
      lappend pending $child_path $child
    }
  }
}
set used_modules [lsort -unique [dict values $units]]
foreach module [dict keys $modules] {
  if {$module ne $top && $module ni $used_modules && $module ni $common} {
    fault "module $module of $::env(RTL_DIR) has no instance under $top"
  }
}
puts "budget: [dict size $units] units of [llength $used_modules] modules under $top"

# Name the unit that holds a cell, the deepest whose path leads its name
set unit_paths [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $units]]
proc unit_of {name} {
  foreach path $::unit_paths {
    if {[string match "$path.*" $name]} {
      return $path
    }
  }
  return ""
}

# Tell the direction of each pin of a master
proc outputs_of {master_name} {
  if {![info exists ::output_pins($master_name)]} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "budget: the netlist uses $master_name, which no LEF gives"
    }
    set ::output_pins($master_name) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend ::output_pins($master_name) [$mterm getName]
      }
    }
    set ::is_macro($master_name) [$master isBlock]
  }
  return $::output_pins($master_name)
}

# Read the synthesized netlist
# Each instance opens with its master and name on one line and lists one pin
# a line. Bus pins of blocks (concatenations) are left out of the graph.
set handle [open $::env(NETLIST)]
set instance ""
set synthesized {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\S+)\s+\($} $line -> master name]} {
    set instance [string trimleft $name \\]
    dict set synthesized $instance $master
    set outputs [outputs_of $master]
    set drives($instance) {}
    set reads($instance) {}
  } elseif {$instance ne "" && [regexp {^\s+\.(\w+)\(\s*\\?([^{},()]*?)\s*\),?$} $line -> pin net]} {
    if {[regexp {^\d+'} $net] || $net eq ""} {
      continue
    }
    if {$pin in $outputs} {
      set driver($net) $instance
      lappend drives($instance) $net
    } else {
      lappend loads($net) $instance
      lappend reads($instance) $net
    }
  } elseif {[regexp {^\s*\);} $line]} {
    set instance ""
  }
}
close $handle
if {[dict size $synthesized] == 0} {
  error "budget: no instances in $::env(NETLIST)"
}
puts "budget: read [dict size $synthesized] synthesized instances"

# Give each named cell its unit
# Synthesis keeps the hierarchical name of registers and of the cells that the
# RTL instantiates, and numbers the rest (_123_). A dotted name under no unit
# means the hierarchy above was read wrongly.
set own "($top)"
set unit_cell [dict create]
set frontier {}
dict for {name master} $synthesized {
  if {[regexp {^_\d+_$} $name]} {
    continue
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    set held 0
    foreach path $folded {
      if {[string match "$path.*" $name]} {
        set held 1
      }
    }
    if {!$held && [string first . [regsub -all {\[[^]]*\]} $name ""]] >= 0} {
      fault "cell $name lies under no unit of the RTL"
    }
    set unit $own
  }
  dict set unit_cell $name $unit
  if {!$is_macro($master)} {
    lappend frontier $name
  }
}
set named [dict size $unit_cell]

# Give each numbered cell the unit of the named cells it feeds
# Cells are taken in rings outwards from the named cells, and a cell that
# feeds several units at the same distance takes the one it feeds most.
proc spread {frontier direction} {
  while {[llength $frontier]} {
    set votes [dict create]
    foreach name $frontier {
      set unit [dict get $::unit_cell $name]
      if {$direction eq "back"} {
        set neighbours {}
        foreach net $::reads($name) {
          if {[info exists ::driver($net)]} {
            lappend neighbours $::driver($net)
          }
        }
      } else {
        set neighbours {}
        foreach net $::drives($name) {
          if {[info exists ::loads($net)]} {
            lappend neighbours {*}$::loads($net)
          }
        }
      }
      foreach neighbour $neighbours {
        if {![dict exists $::unit_cell $neighbour]} {
          dict incr votes $neighbour,$unit
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      set split [string last , $key]
      set cell [string range $key 0 [expr {$split - 1}]]
      set unit [string range $key [expr {$split + 1}] end]
      if {![dict exists $best $cell] || $count > [lindex [dict get $best $cell] 0] ||
          ($count == [lindex [dict get $best $cell] 0] && $unit < [lindex [dict get $best $cell] 1])} {
        dict set best $cell [list $count $unit]
      }
    }
    set frontier {}
    dict for {cell entry} $best {
      dict set ::unit_cell $cell [lindex $entry 1]
      lappend frontier $cell
    }
  }
}
spread $frontier back
set by_load [expr {[dict size $unit_cell] - $named}]

# Give the cells that feed only ports or blocks the unit of their drivers
spread [dict keys $unit_cell] forward
set by_driver [expr {[dict size $unit_cell] - $named - $by_load}]
set by_default 0
dict for {name master} $synthesized {
  if {![dict exists $unit_cell $name]} {
    dict set unit_cell $name $own
    incr by_default
  }
}
puts "budget: $named named cells; numbered cells placed by the cells they feed $by_load, by their drivers $by_driver, in the top module $by_default"

# Count the synthesized cells of each unit
# Flops and latches are counted apart from the combinational cells, clock
# gates and tie cells among these. Macros and blocks are listed, not counted.
proc sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}
set rows [concat [list $own] [lsort [dict keys $units]]]
foreach unit $rows {
  set flops($unit) 0
  set gates($unit) 0
  set macros($unit) 0
}
dict for {name master} $synthesized {
  set unit [dict get $unit_cell $name]
  if {$is_macro($master)} {
    set unit [expr {[dict exists $units $name] ? $name : $unit}]
    incr macros($unit)
  } elseif {[sequential $master]} {
    incr flops($unit)
  } else {
    incr gates($unit)
  }
}

# Sort the placed instances by kind
# Synthesized cells keep their names through the layout. The patterns below
# are the names that the flow gives its own cells (flow/*.tcl) and those that
# the placement, repair, tree and filler commands give theirs. Each kind also
# names the masters it may hold, and a cell outside them fails the run.
set kinds {
  synthesized   "synthesized logic"               {}                                      {.}
  tie           "tie cells"                       {}                                      {^TIE}
  scan          "scan lockup latches"             {^scan_lockup_\d+_\d+$}                 {^DLL}
  tree          "clock-tree buffers"              {^(clkbuf_|sram_clock_\d+$|lane_trunk_)} {^(BUF|INV|CK)}
  hold          "hold buffers"                    {^(hold|trim_hold)\d+$}                 {^BUF}
  setup         "setup repair buffers"            {^rebuffer\d+$}                         {^(BUF|INV)}
  rebuilt       "logic rebuilt by setup repair"   {^remap\d+$}                            {.}
  slew          "slew and fanout repair buffers"  {^(load_slew|fanout)\d+$}               {^(BUF|INV)}
  wire          "wire repair buffers"             {^(max_length|wire)\d+$}                {^(BUF|INV)}
  port          "port buffers and split outputs"  {^(port|split)_}                        {^(BUF|TIE)}
  physical      "taps, fillers and decaps"        {^(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)} {^(TAPCELL|FILLER|DECAP)}
  block         "SRAMs and blocks"                {}                                      {.}
}
foreach {kind title pattern masters} $kinds {
  set placed($kind) 0
}
set unclassified 0
set mismatched 0
set kind_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  set kind ""
  if {[[$inst getMaster] isBlock]} {
    set kind block
  } elseif {[dict exists $synthesized $name]} {
    set kind synthesized
  } elseif {[regexp {^(.*)_\d+$} $name -> load] && [dict exists $synthesized $load]} {
    # Tie cells that repair splits off a shared one take the name of their load
    set kind tie
  } else {
    foreach {candidate title pattern masters} $kinds {
      if {$pattern ne "" && [regexp $pattern $name]} {
        set kind $candidate
        break
      }
    }
  }
  if {$kind eq ""} {
    incr unclassified
    if {$unclassified <= 20} {
      fault "instance $name ($master_name) is of no kind"
    }
    continue
  }
  set allowed [lindex $kinds [expr {[lsearch -exact $kinds $kind] + 3}]]
  if {![regexp $allowed $master_name]} {
    incr mismatched
    if {$mismatched <= 20} {
      fault "instance $name is taken for [lindex $kinds [expr {[lsearch -exact $kinds $kind] + 1}]] but its master is $master_name"
    }
  }
  incr placed($kind)
  dict set kind_of $name $kind
}
if {$unclassified > 20} {
  fault "[expr {$unclassified - 20}] more instances of no kind"
}
if {$mismatched > 20} {
  fault "[expr {$mismatched - 20}] more instances of an unexpected master"
}
set logic 0
foreach {kind title pattern masters} $kinds {
  if {$kind ni {physical block}} {
    incr logic $placed($kind)
  }
}
set removed [expr {[dict size $synthesized] - $placed(synthesized) - $placed(block)}]

# Find the synthesized cells at the far ends of a net, through buffers and inverters
proc far_ends {net} {
  set ends {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]
      if {[dict exists $::unit_cell $name]} {
        lappend ends [dict get $::unit_cell $name]
      } elseif {[regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $ends
}

# Give each cell that the layout added the unit it serves
# A cell serves the unit of most of the synthesized cells that it drives,
# seen through buffers and inverters; one that drives none (port buffers
# and the buffers on block inputs) counts in the top module.
set added_kinds {tie scan tree hold setup rebuilt slew wire port}
foreach unit $rows {
  set kept($unit) 0
  foreach kind $added_kinds {
    set added($unit,$kind) 0
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $kind_of $name]} {
    continue
  }
  set kind [dict get $kind_of $name]
  if {$kind eq "synthesized"} {
    incr kept([dict get $unit_cell $name])
    continue
  }
  if {$kind ni $added_kinds} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ends {*}[far_ends [$iterm getNet]]
    }
  }
  set unit $own
  set most 0
  foreach end [lsort -unique $ends] {
    set count [llength [lsearch -all -exact $ends $end]]
    if {$count > $most} {
      set unit $end
      set most $count
    }
  }
  incr added($unit,$kind)
}

# Print and write the tables
set report [open $::env(REPORT) w]
proc out {text} {
  puts $::report $text
  puts "budget: $text"
}
out "$level ($top): synthesized $::env(NETLIST), routed $::env(DEF)"
out ""
out "Synthesized cells by unit (numbered cells by the cells they feed)"
out [format "%-36s %-16s %7s %7s %7s %6s" unit module cells flops comb macros]
set total_flops 0
set total_gates 0
foreach unit $rows {
  set module [expr {$unit eq $own ? $top : [dict get $units $unit]}]
  if {$module in $::env(BLOCKS)} {
    out [format "%-36s %-16s %7s %7s %7s %6d" $unit $module - - - $macros($unit)]
    continue
  }
  out [format "%-36s %-16s %7d %7d %7d %6d" $unit $module [expr {$flops($unit) + $gates($unit)}] $flops($unit) $gates($unit) $macros($unit)]
  incr total_flops $flops($unit)
  incr total_gates $gates($unit)
}
out [format "%-36s %-16s %7d %7d %7d" total "" [expr {$total_flops + $total_gates}] $total_flops $total_gates]
out ""
out "Routed cells by kind"
foreach {kind title pattern masters} $kinds {
  out [format "%-36s %7d" $title $placed($kind)]
}
out [format "%-36s %7d" "logic cells (taps, fillers, decaps and blocks left out)" $logic]
out [format "%-36s %7d" "synthesized cells removed by the layout" $removed]
out ""
out "Routed logic cells by unit"
out [format "%-36s %7s %5s %5s %5s %5s %5s %5s %5s %5s %5s %7s" unit kept tie scan tree hold setup rebuilt slew wire port total]
foreach unit $rows {
  if {$unit ne $own && [dict get $units $unit] in $::env(BLOCKS)} {
    continue
  }
  set line [format "%-36s %7d" $unit $kept($unit)]
  set sum $kept($unit)
  foreach kind $added_kinds {
    append line [format " %5d" $added($unit,$kind)]
    incr sum $added($unit,$kind)
  }
  out [format "%s %7d" $line $sum]
}

# Add the blocks that a quad places, from their own report
if {[info exists ::env(BLOCK_REPORTS)] && $::env(BLOCK_REPORTS) ne ""} {
  out ""
  set whole $logic
  foreach {master_name block_report} $::env(BLOCK_REPORTS) {
    set handle [open $block_report]
    set block_text [read $handle]
    close $handle
    if {![regexp -line {^logic cells \(taps, fillers, decaps and blocks left out\)\s+(\d+)$} $block_text -> block_logic]} {
      fault "no logic cell count in $block_report"
      continue
    }
    set instances 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        incr instances
      }
    }
    out [format "%-36s %7d x %d" "$master_name logic cells" $block_logic $instances]
    set whole [expr {$whole + $instances * $block_logic}]
  }
  out [format "%-36s %7d" "logic cells with the blocks" $whole]
}

out ""
out "$failures failed"
foreach text $faults {
  puts $report "FAIL $text"
}
close $report
if {$failures} {
  exit 1
}
