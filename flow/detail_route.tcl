# Detailed routing stage

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_grt {SS FF}
set rules $platform/rcx_patterns.rules

# Route on the tracks, and report what the router leaves
detailed_route -output_drc $build/9_route_drc.rpt -verbose 1
set markers [finish_route]
puts "route: $markers markers left"

# Time the extracted wires, and repair what they show
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules]

# Fill the rows, and connect the fillers' supplies
filler_placement $filler_cells
global_connect
check_placement

# Report the routed timing
extract_parasitics -ext_model_file $rules -for_timing
report_clock_latency -digits 1 -corner SS
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
detailed_route -check_only -output_drc $build/9_route_drc.rpt
set channel [open $build/9_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers markers at the end"

save_stage 9_route
