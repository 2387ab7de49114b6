# Layout set-up for every stage

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing views of one corner
proc read_corner {corner} {
  set lib_dir $::platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }

  # Keep repair away from flops with no scan twin and from the thinnest cells
  set_dont_use {DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL*}
}

# Read the constraints and the wire values
# Clock wires are estimated at M5 values, which the tree will use. A
# constraint that matches nothing stops the stage. The constraints set
# global variables of their own, so the settings are read again after them.
proc read_constraints {sdc} {
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found\.|does nothing} $messages]
  if {$unmatched} {
    error "constraints: $unmatched lines of $sdc match nothing"
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  uplevel #0 source flow/settings/$::level.tcl
}

# Load the database of an earlier stage
proc load_stage {stage} {
  read_corner SS
  read_db $::build/$stage.odb
  read_constraints $::env(FLOW_SDC)
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  puts "layout: loaded $stage"
}

# Save the stage's database and DEF
proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  puts "layout: saved $stage"
}
