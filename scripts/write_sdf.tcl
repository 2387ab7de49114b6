# Delays of one level for netlist simulation

set top $::env(TOP)
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "sdf: $top at $corner from $::env(NETLIST)"

# Read the cell views of the corner, as the layout flow reads them
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Read the netlist and link the top
if {![file exists $::env(NETLIST)]} {
  error "sdf: missing netlist $::env(NETLIST)"
}
read_verilog $::env(NETLIST)
link_design $top

# Allow black boxes only for cells that carry no logic
set missing {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical] || [get_lib_cells -quiet */$cell] ne ""} {
    continue
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    dict incr missing $cell
  }
}
if {[dict size $missing]} {
  error "sdf: no timing view for [dict keys $missing]"
}

# Read the routed parasitics, and stop on a net with loads that they leave out
# The full adders' unused carry and sum outputs drive nets with no load,
# which the extraction skips.
if {![file exists $::env(SPEF)]} {
  error "sdf: missing parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set report {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
if {![regexp $report $annotation -> unannotated names partial]} {
  error "sdf: no parasitic annotation report"
}
if {$partial} {
  error "sdf: $partial drivers have partial parasitics"
}
set dangling 0
set loaded {}
foreach name [string trim $names] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "sdf: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $loaded] != $unannotated} {
  error "sdf: $unannotated unannotated drivers reported, [expr {$dangling + [llength $loaded]}] listed"
}
puts "sdf: parasitics on every loaded net, $dangling drivers without load left out"
if {[llength $loaded]} {
  error "sdf: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
}

# Write minimum and maximum delays of the corner
write_sdf -divider . -digits 3 -no_timestamp -no_version $::env(SDF)
puts "sdf: wrote $::env(SDF)"
