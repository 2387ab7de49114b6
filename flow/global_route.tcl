# Global routing stage

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts {SS FF}

# Route on the gcell grid
# Each layer keeps a share of its tracks back for the detailed router.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $grt_adjustment
global_route -congestion_report_file $build/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed wires, and route the changes
global_route -start_incremental
set_repair_limits
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/8_congestion_final.rpt

# Report the timing on the global routes
estimate_parasitics -global_routing
report_clock_latency -digits 1 -corner SS
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 8_grt
