# Global placement stage

source flow/common.tcl
load_stage 4_scan_swap

# Place for timing with the scan flops in
global_placement -timing_driven -density $place_density
report_design_area

# Take out the placer's buffers, which stand outside the regions
# The timing-driven placer buffers into no region, so its buffers are left in
# the room between the regions, far from the logic they drive. Repair below
# buffers the placed logic again.
remove_buffers
join_regions

# Repair the limits, then setup, on the global placement
set_repair_limits
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_regions
report_design_area
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_regions
report_design_area

# Report the first timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_place
