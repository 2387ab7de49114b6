# Placed lane netlist for the equivalence check

source flow/common.tcl
read_db $build/6_stitch.odb
set block [ord::get_db_block]

# Drop the scan outputs, which the reference leaves out too
foreach bterm [$block getBTerms] {
  if {[string match "${scan_port_out}\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $::env(EQ_NETLIST)
