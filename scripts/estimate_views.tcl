# Netlist and estimated parasitics of a placed level

set platform $::env(PLATFORM_DIR)
set out      $::env(OUT)
puts "estimate: $::env(DEF)"

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {[regexp {_(RVT|LVT|SLVT)_SS_} $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# Estimate the wires as the layout flow does before routing
# Clock nets are taken at M5 values, where the tree will be routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
puts "estimate: wrote $out.v and $out.spef"
