# Synthesis of one level

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
puts "synthesis: $top into $out"

set_thread_count $::env(THREADS)

# Read the slow corner in three thresholds
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}

# Read the macros' views last, because the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar flops with no scan twin, the thinnest cells and the cells that layout adds
# The scan flops and lockup latches come from layout, and the clock gates
# from the RTL's wrappers or from clock gating below.
set_dont_use {DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DLL* DHL*}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on request, for groups of the level's smallest width
# The width follows how often the level's enables are active (scripts/gate_width.py
# on the TT library): 14 bits at nine cycles in ten, 8 bits or fewer below 82%.
# Up to 64 bits go behind one gate. Left to itself, synthesis splits a group into
# gates of about the smallest width, and in the quad the 187 gates of 8-bit groups
# took 887 clock buffers and did not route.
if {$::env(CLOCK_GATING)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(GATE_MIN_BITS) -max_bits 64
}

# Read the RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir [file normalize constraints] -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/synth_stages
if {$::env(CLOCK_GATING)} {
  write_hints $out/synth_stages
}
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

# Report the enables of the clock gates, wrappers and inferred alike
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  report_checks -path_count 20 -to [get_pins -quiet -of_objects $gates -filter "name == ENA"] > $out/synth_gate_paths.txt
  puts "synthesis: [llength $gates] clock gates"
}
write_netlist $out/synth.v
puts "synthesis: wrote $out/synth.v"

# Hold the threshold mix to the SLVT ceiling
set cells 0
set slvt 0
set usage [open $out/synth_cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $usage
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > $::env(SLVT_MAX_PCT)} {
  puts "synthesis: SLVT share over $::env(SLVT_MAX_PCT)%"
  exit 1
}
