# Block views of the routed level, from its final stage

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views
read_corner $corner
read_db $build/$::env(FINAL_STAGE).odb

# Write the constraints again without the driving cells
# A driving cell on the clock port would be counted into every arc of the
# model. The project's own sourced files are taken in, others stay sourced.
proc sdc_text {path} {
  set text [read [set channel [open $path]]]
  close $channel
  set lines {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file] && [file pathtype $file] eq "relative"} {
      lappend lines [sdc_text $file]
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}
set stripped $views/abstract.sdc
set channel [open $stripped w]
puts $channel [sdc_text $::env(FLOW_SDC)]

# Hold the test pins at their functional values and drop the shift checks
# With test_mode free, core_rst_n also runs through the reset synchronizer's
# test bypass into every synchronous reset, and the model turns that path into
# a setup arc of nearly a period against each clock. The flow's constraints
# are kept otherwise, because a functional mode's second clock on each
# receive mux would relate the receive words to core_clk as well.
puts $channel "set_case_analysis 0 \[get_ports test_mode\]"
puts $channel "set_case_analysis 0 \[get_ports $scan_enable\]"
puts $channel "set_disable_timing -from CLK -to SI \[get_lib_cells */SDF*\]"
close $channel

# Leave the receive muxes' core_clk legs out of the view
# Behind the tree the flow's constraints add a core_clk leg to each receive
# mux, which would give the receive word pins setup and hold arcs against
# core_clk. The PHY launches these words on the recovered clock alone, and
# the core leg runs only while the CDR is unlocked, when the words are not
# used. The lane's own sign-off times the core leg inside the lane.
set ::clock_tree_built 0
read_constraints $stripped
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the timing model of this corner
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"

# Write the abstract once, from the slow corner's session
# The quad mirrors every other lane, so the abstract allows both flips.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  set channel [open $views/$top.lef]
  set text [read $channel]
  close $channel
  set channel [open $views/$top.lef w]
  puts -nonewline $channel [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  close $channel
  puts "views: wrote $views/$top.lef"
}
