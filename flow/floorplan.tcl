# Floorplan stage

source flow/common.tcl

# Read the synthesized netlist
read_corner SS
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set site_width  0.054
set row_height  0.270

# Sum the standard cells and the area that scan adds
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $tree_allowance)}]
puts [format "floorplan: cells %.1f um2, scan adds %.1f um2, planned %.1f um2" $cell_area $scan_area $planned_area]

# Size and place the outline of the level
source flow/outline_$level.tcl

# Make the tracks, unless the outline made them to place its blocks, and the tap cells
if {![info exists tracks_made]} {
  source $platform/openRoad/make_tracks.tcl
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Group the logic into regions that follow the data flow
# The outline gives each region its box. Only registers keep their RTL
# names, so they seed the regions, and the logic around them joins the
# nearest seed through nets of low fanout.
set frontier {}
foreach {name patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $region_boxes $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $region addInst $inst
        lappend frontier $inst
        break
      }
    }
  }
}
for {set depth 0} {$depth < $region_depth && [llength $frontier]} {incr depth} {
  set next {}
  foreach inst $frontier {
    set region [$inst getRegion]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[$neighbour getRegion] eq "NULL" && ![$neighbour isFixed] && \
            ![regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} [[$neighbour getMaster] getName]]} {
          $region addInst $neighbour
          lappend next $neighbour
        }
      }
    }
  }
  set frontier $next
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "floorplan: region %s holds %d cells, %.0f um2 in %.0f um2" [$region getName] \
    [llength [$region getRegionInsts]] $area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]]
}

save_stage 1_floorplan
