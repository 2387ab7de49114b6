# Netlist of a stitched level for the scan simulation

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
