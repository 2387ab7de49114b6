# Global placement stage

source flow/common.tcl
load_stage 4_scan_swap

# Place for timing with the scan flops in
global_placement -timing_driven -density $place_density

# Report the first timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_place
