# Routed ECO stage

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_route {SS FF}
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# Find the chains of repair buffers that each drive one other buffer
# Slew repair strings small buffers along wires that later repairs shortened, and each link of such a
# chain costs about 16 ps at SS. A link is a repair buffer whose only load is another buffer.
set links {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(load_slew|rebuffer|wire)\d+$} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1 || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {[regexp {^BUF} [[$load getMaster] getName]]} {
    lappend links $name
  }
}
puts "eco: [llength $links] buffers that drive one buffer"

# Find the clock outputs with no buffer of their own
set bare_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [llength [[$bterm getNet] getITerms]] > 1} {
      lappend bare_clocks $bterm
    }
  }
}

# Make the edits, then route what they touched
remove_fillers
global_route -start_incremental
if {[llength $links]} {
  remove_buffers {*}$links
}
foreach bterm $bare_clocks {
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set net [$bterm getNet]
  set own [odb::dbNet_create $block "port_${name}_net"]
  $bterm disconnect
  $bterm connect $own

  # Rename the tree's net if it bears the port's name, which the netlist would otherwise join to the port
  if {[$net getName] eq [$bterm getName]} {
    $net rename "${name}_tree"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_output_buffer] "port_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  puts "eco: buffer on clock output [$bterm getName]"
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

# Repair what the new routes show, and fill again
# A level may aim its ECO higher than its routing stage.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $routed_setup_margin
}
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules]
filler_placement $filler_cells
global_connect
check_placement

# Report the timing after the ECO
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
detailed_route -check_only -output_drc $build/10_eco_drc.rpt
set channel [open $build/10_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers markers at the end"

save_stage 10_eco
