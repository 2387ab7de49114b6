# Power grid stage

source flow/common.tcl
load_stage 2_pins

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer stripe} $grid_stripes {
  add_pdn_stripe -grid core -layer $layer -width [dict get $stripe width] \
    -spacing [dict get $stripe spacing] -pitch [dict get $stripe pitch] \
    -offset [dict get $stripe offset] -extend_to_core_ring
}
foreach connect $grid_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# Join the macros to the grid
source flow/macro_grid_$level.tcl

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
