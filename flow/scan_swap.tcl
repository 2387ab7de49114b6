# Scan flop swap stage

source flow/common.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# Find or make the net of the scan enable port
set enable_term [$block findBTerm $scan_enable]
set enable_net  [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_term connect $enable_net
}

# Tell whether a flop stays out of the chains by its name
proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop by its scan twin under the same name
# The twin has the same drive and threshold, and its QN keeps the polarity.
set swapped 0
set excluded 0
set unscannable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      incr unscannable
    }
    continue
  }
  set name [$inst getName]
  if {[scan_excluded [string map {\\ ""} $name]]} {
    incr excluded
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped, $excluded left out by name, $unscannable with no scan twin"

# Open the inferred clock gates in test mode
# Synthesis ties their test enables low, which would stop the scan clock at
# every closed gate during shift. The clock gate wrappers of the RTL are a
# larger cell and keep their own test enables.
set test_net [[$block findBTerm $scan_test_mode] getNet]
set tie_nets {}
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net ne "NULL" && $old_net ne $test_net} {
    dict set tie_nets [$old_net getName] $old_net
  }
  $test_pin disconnect
  $test_pin connect $test_net
  incr opened
}
puts "scan: $opened inferred clock gates take their test enable from $scan_test_mode"

# Remove tie cells that drive nothing now
dict for {name net} $tie_nets {
  set loads [lsearch -all -inline -not [lmap term [$net getITerms] {$term isOutputSignal}] 1]
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
    foreach term [$net getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $net
    puts "scan: removed the tie cell of $name"
  }
}

# Connect the new cells' supplies
global_connect

save_stage 4_scan_swap
