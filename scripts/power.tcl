# Power from simulated activity

source scripts/load_design.tcl
set scene [sta::cmd_scene]
set out $::env(POWER_OUT)
set sram_mw $::env(SRAM_MW)
set min_annotated_pct $::env(MIN_ANNOTATED_PCT)
file mkdir [file dirname $out]

# Read the activity of the simulated run
set activity $::env(ACTIVITY)
if {![file exists $activity] || [file size $activity] == 0} {
  error "power: activity file $activity is missing or empty"
}
read_saif -scope $::env(ACTIVITY_SCOPE) $activity
puts "power: activity from $activity, scope $::env(ACTIVITY_SCOPE)"

# Count the annotated pins
# The report lists a count for each source of activity. Pins that no source
# covers are unannotated, and only the file's counts as annotated.
report_activity_annotation > $out.annotation.txt
set counts {}
set channel [open $out.annotation.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([a-z ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
close $channel
if {![dict exists $counts unannotated] || ![dict exists $counts saif]} {
  error "power: the annotation report has no saif or unannotated count, see $out.annotation.txt"
}
set pins 0
dict for {source count} $counts {
  incr pins $count
}
set annotated [dict get $counts saif]
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "power: %d of %d pins annotated (%.2f%%), at least %.0f%% needed" $annotated $pins $annotated_pct \
        $min_annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  error [format "power: only %.2f%% of the pins have activity, so %s does not fit this netlist" $annotated_pct $activity]
}

# Count the file's pins that found a pin of the netlist
# A netlist whose names mostly match, such as the synthesized one, can still
# take most of its pins from the file, so the file's side is held too.
set channel [open $activity]
set entries [regexp -all {\(T0 } [read $channel]]
close $channel
set matched_pct [expr {100.0 * $annotated / max($entries, 1)}]
puts [format "power: %d of the file's %d pin entries found in the netlist (%.2f%%)" $annotated $entries $matched_pct]
if {$matched_pct < $min_annotated_pct} {
  error [format "power: only %.2f%% of the pins in %s are in this netlist, so it comes from another" $matched_pct \
           $activity]
}

# Report the design's power by group
report_power -digits 4
report_power -digits 4 -format json > $out.groups.json

# Sort every leaf instance into a category
# A cell is in the clock network when a clock reaches one of its outputs. Hold
# and port cells are the repair's hold buffers, the ECO's hold trims, and the
# port and split buffers of the layout, all found by instance name.
set hold_names {^(u_lane[0-9]+/)?(hold[0-9]+|trim_hold[0-9]*|port_.*|split_.*)$}
set instances {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set master [get_property $inst ref_name]
  if {[get_lib_cells -quiet */$master] eq ""} {
    continue
  }
  set name [get_full_name $inst]
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} {
      set clock 1
    }
  }
  if {[string match fakeram* $master]} {
    set category sram
  } elseif {$master eq "snt_lane"} {
    set category lane
  } elseif {$clock || [string match ICG* $master]} {
    set category clock
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set category register
  } elseif {[regexp $hold_names $name]} {
    set category hold_port
  } else {
    set category combinational
  }
  lappend instances [list $inst $name $master $category]
}
puts "power: [llength $instances] cells sorted"

# Take each instance's power
set powers {}
foreach entry $instances {
  lassign $entry inst name master category
  lappend powers [sta::instance_power $inst $scene]
}

# Take the registers' clock pins alone
# Their internal power is the difference that a stopped clock pin makes, and
# it moves from the registers to the clock network. Where a pin sees a single
# clock the timing tool keeps that clock's own activity and the pin cannot be
# stopped, so such a register takes the mean energy per clock edge of the
# stopped registers of its function and size, or of all where none of
# them could be stopped.
set clock_pins {}
set densities {}
foreach entry $instances {
  lassign $entry inst name master category
  set pin ""
  set density 0.0
  if {$category eq "register"} {
    set pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
    if {[llength $pin] == 1} {
      set density [lindex [get_property $pin activity] 0]
      lappend clock_pins $pin
    }
  }
  lappend densities $density
}
set_power_activity -pins $clock_pins -density 0 -duty 0
set shares {}
set energy {}
set stuck 0
foreach entry $instances power $powers density $densities {
  lassign $entry inst name master category
  set share 0.0
  if {$category eq "register" && $density > 0} {
    set share [expr {[lindex $power 0] - [lindex [sta::instance_power $inst $scene] 0]}]
    if {$share > 0} {
      dict lappend energy [regsub {_ASAP7_75t_.*} $master {}] [expr {$share / $density}]
    }
  }
  lappend shares $share
}
set all_energy [concat {*}[dict values $energy]]
if {[llength $all_energy] == 0} {
  error "power: no register clock pin could be stopped, so the clock pins have no share"
}
set from_all 0
set index 0
foreach entry $instances density $densities share $shares {
  lassign $entry inst name master category
  if {$category eq "register" && $density > 0 && $share <= 0} {
    set base [regsub {_ASAP7_75t_.*} $master {}]
    if {[dict exists $energy $base]} {
      set values [dict get $energy $base]
    } else {
      set values $all_energy
      incr from_all
    }
    set mean [expr {$density * [tcl::mathop::+ {*}$values] / [llength $values]}]
    lset shares $index [expr {min($mean, [lindex [lindex $powers $index] 0])}]
    incr stuck
  }
  incr index
}
puts "power: clock pins of [llength $clock_pins] registers taken apart, $stuck of them at a mean energy, $from_all of\
  those at the mean of every register"

# Write every instance
set channel [open $out.instances.tsv w]
puts $channel "instance\tmaster\tcategory\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
foreach entry $instances power $powers clock_pin $shares {
  lassign $entry inst name master category
  lassign $power internal switching leakage
  if {$category eq "sram"} {
    set internal $sram_mw
    set switching 0.0
    set leakage 0.0
    set clock_pin 0.0
    puts $channel [format "%s\t%s\t%s\t%.6g\t%.6g\t%.6g\t%.6g" $name $master $category $internal $switching $leakage $clock_pin]
    continue
  }
  puts $channel [format "%s\t%s\t%s\t%.6g\t%.6g\t%.6g\t%.6g" $name $master $category \
                   [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $clock_pin}]]
}
close $channel

# Write the run's own figures
set channel [open $out.run.tsv w]
puts $channel "key\tvalue"
puts $channel "corner\t$::env(CORNER)"
puts $channel "mode\t$::env(MODE)"
puts $channel "activity\t$activity"
puts $channel "pins\t$pins"
puts $channel "annotated_pins\t$annotated"
puts $channel [format "annotated_pct\t%.2f" $annotated_pct]
puts $channel "activity_pins\t$entries"
puts $channel [format "matched_pct\t%.2f" $matched_pct]
close $channel
puts "power: wrote $out.instances.tsv and $out.run.tsv"
