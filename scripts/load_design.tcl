# Timing set-up for the checks

set corner $::env(CORNER)
set mode   $::env(MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "load: $::env(TOP) in $mode at $corner"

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

# Read the netlists and link the top
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    error "load: missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(TOP)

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
  error "load: no timing view for [dict keys $missing]"
}

# Read the parasitics, the top's first and then one file per block instance
# Each entry is an instance path (- for the top) and a SPEF file.
foreach {path spef} $::env(SPEFS) {
  if {![file exists $spef]} {
    error "load: missing parasitics $spef"
  }
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "load: parasitics of [expr {$path eq {-} ? {the top} : $path}] from $spef"
}

# Add each lane's receive-mux clocks as soon as the quad's clocks exist
# In the quad run each lane is a block, and its own constraints create a clock for each leg of its
# receive muxes. Flat, those clocks must exist before the quad's constraints measure the mean
# clock arrival for their port budgets, which they do right after they source the sign-off helper.
# The source command is wrapped to catch that moment.
set flat_lanes $::env(FLAT_LANES)
set lane_clocks_added [expr {[llength $flat_lanes] == 0}]
set sdc_helper /opt/signoff/sdc.tcl
rename source plain_source
proc source {args} {
  uplevel 1 [list plain_source {*}$args]
  if {!$::lane_clocks_added && [file normalize [lindex $args end]] eq $::sdc_helper} {
    uplevel #0 plain_source scripts/flat_lane_clocks.tcl
    set ::lane_clocks_added 1
  }
}

# Read the mode's constraints
# Port budgets count from the mean clock arrival once the tree is built.
set clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
rename source {}
rename plain_source source
if {!$lane_clocks_added} {
  error "load: $::env(SDC) never sourced $sdc_helper, so the lanes' receive clocks were not added"
}
if {[llength $flat_lanes] && [llength [get_clocks -quiet core_clk]]} {
  source scripts/flat_lane_paths.tcl
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "load: [llength [all_clocks]] clocks, [llength [all_registers]] registers"
