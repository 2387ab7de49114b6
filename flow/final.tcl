# Final stage: the routed level's DEF, netlist, parasitics and GDS

source flow/common.tcl
read_corner SS
read_db $build/$::env(FINAL_STAGE).odb

# The DEF and netlist for sign-off, the checks and the quad
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Parasitics, for flat timing at the top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Stream the layout with the cells' own layouts and the blocks'
# The SRAM model has no drawn layout, nor have the flops that the flow never uses.
set cells [lsort [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]]
set blocks {}
foreach {name gds} $::env(BLOCK_GDS) {
  lappend cells $gds
  lappend blocks $name
}
set options [list -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fakeram.*|DFFHQN[VH][24].*}]
if {[llength $blocks]} {
  lappend options -blocks $blocks
}
write_gds {*}$options $build/final.gds
puts "final: wrote $build/final.gds"
