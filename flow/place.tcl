# Global placement stage

source flow/common.tcl
load_stage 4_scan_swap

# Place for timing with the scan flops in
global_placement -timing_driven -density $place_density
report_design_area

# Move the registers of the edge ports beside their pins
# A register that drives one of these output ports, directly or through
# buffers and inverters, is moved inside the core edge level with the pin,
# with the buffers and inverters between them, and each cell takes the region
# whose box holds that spot, so that legalization keeps it there. The placer
# had left the transmit registers 55 to 74 um inside the lane, beside the
# logic that feeds them.
if {[info exists edge_register_ports]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set registers 0
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern $edge_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }

    # Walk back from the port to its register
    set path {}
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB\d)} $name]} {
        lappend path $inst
        set net [[$inst findITerm A] getNet]
      } else {
        if {[regexp {^(DFF|SDF)} $name]} {
          lappend path $inst
          incr registers
        }
        break
      }
    }

    # Give the register the strongest scan flop of its threshold
    # Its output drives the next scan flop as well as the port, and the chain's
    # next flop can stand far from the edge: from an x1 flop that wire took
    # 132 ps at SS. Later repairs size the flop down again where its paths
    # allow it.
    set register [lindex $path end]
    if {$register ne "" && [regexp {^SDFHx\d+_ASAP7_75t_(R|L|SL)$} [[$register getMaster] getName] -> vt]} {
      replace_cell [get_cells [$register getName]] SDFHx4_ASAP7_75t_$vt
    }

    # Move the path beside the pin
    set pin [$bterm getBBox]
    foreach inst $path {
      if {[lsearch -exact $moved $inst] >= 0} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      set home "NULL"
      foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set home $region
        }
      }
      if {[$inst getRegion] ne $home} {
        if {[$inst getRegion] ne "NULL"} {
          [$inst getRegion] removeInst $inst
        }
        if {$home ne "NULL"} {
          $home addInst $inst
        }
      }
      lappend moved $inst
    }
  }
  puts "layout: $registers edge port registers moved beside their pins, [llength $moved] cells in all"
}

# Take out the placer's buffers, which stand outside the regions
# The timing-driven placer buffers into no region, so its buffers are left in
# the room between the regions, far from the logic they drive. Repair below
# buffers the placed logic again.
remove_buffers
join_regions

# Repair the limits, then setup, on the global placement
set_repair_limits
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_regions
report_design_area
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_regions
report_design_area

# Report the first timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_place
