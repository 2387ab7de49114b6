# Hand-off timing views of one mode

source flow/common.tcl
source flow/retitle.tcl
set out $::env(HANDOFF_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
file mkdir $out
read_corner $corner
read_db $build/$::env(FINAL_STAGE).odb
read_spef $build/final.spef

# Write the integrator's constraints of the mode, as sign-off reads them
# The sourced files and the port budgets' reference pins are resolved into
# plain SDC, so that it reads without the project's files.
if {$::env(VIEW) eq "sdc"} {
  set ::clock_tree_built 1
  read_constraints constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  retitle $out/${top}_$mode.sdc "# Constraints of $top in mode $mode, written by make handoff"
  puts "handoff: wrote $out/${top}_$mode.sdc"
  exit
}

# Write the constraints again without the driving cells
# A driving cell on the clock port would be counted into every arc of the
# model. The lane's functional modes also leave out the core_clk legs of
# the receive muxes, as the lane's views for the quad do: these legs run only
# while the CDR is unlocked and the words are not used, and with them the
# receive word pins would get arcs against core_clk.
proc sdc_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file] && [file pathtype $file] eq "relative"} {
      lappend lines [sdc_text $file]
    } elseif {[regexp {^\s*set\s+leg_clocks\M} $line]} {
      lappend lines "set leg_clocks 0"
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}
file mkdir $out/work
set stripped $out/work/${top}_${mode}_$corner.sdc
set channel [open $stripped w]
puts $channel [sdc_text constraints/$level/$mode.sdc]
close $channel

# Write the timing model of this mode and corner
# The clock is propagated, so the model's arcs include the level's own tree.
set ::clock_tree_built 0
read_constraints $stripped
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_${mode}_$corner $out/${top}_${mode}_$corner.lib
retitle $out/${top}_${mode}_$corner.lib "/* Timing model of $top in mode $mode at $corner, written by make handoff */"
puts "handoff: wrote $out/${top}_${mode}_$corner.lib"
