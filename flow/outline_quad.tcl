# Quad outline

# Measure the blocks
set lane [$db findMaster $lane_master]
set lane_width  [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set sram [$db findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Size the core: the lanes' width plus an edge channel on each side
set edge_sites  [expr {round($edge_channel / $site_width)}]
set edge_width  [expr {$edge_sites * $site_width}]
set core_width  [expr {$lane_width + 2 * $edge_width}]

# Size each band to hold its SRAMs and half the top's logic
# An SRAM takes its own area, a halo all round and the room for hold
# buffers west of its pins. The band is at least tall enough to leave the
# routing rows above and below the SRAMs.
set sram_footprint [expr {($sram_width + $sram_pin_room + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set srams_per_band [llength [lindex $sram_bands 1]]
set band_height [expr {($planned_area / (2 * $band_utilization) + $srams_per_band * $sram_footprint) / $core_width}]
set band_height [expr {max($band_height, $sram_height + 2 * $sram_halo + 2 * $band_route_room)}]
set band_rows   [expr {int(ceil($band_height / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
set centre_rows [expr {int(round($centre_channel / $row_height))}]
set centre_height [expr {$centre_rows * $row_height}]
set core_height [expr {4 * $lane_height + 2 * $band_height + $centre_height}]
set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: lane %.3f x %.3f um, band %.3f um, centre %.3f um, edge channels %.3f um" \
  $lane_width $lane_height $band_height $centre_height $edge_width]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# Make the tracks, which the block placement below follows
source $platform/openRoad/make_tracks.tcl
set tracks_made 1

# Stack the lanes and bands from north to south
# The placer moves each block by up to a track pitch, so that its pins lie
# on the routing tracks; the router finds no access to pins between tracks.
set slot_heights [list $lane_height $band_height $lane_height $centre_height $lane_height $band_height $lane_height]
set slot_names   {u_lane0 band01 u_lane1 centre u_lane2 band23 u_lane3}
set top_edge [expr {$die_margin + $core_height}]
set slots {}
foreach name $slot_names height $slot_heights {
  dict set slots $name [list [expr {$top_edge - $height}] $top_edge]
  set top_edge [expr {$top_edge - $height}]
}
set lane_x [expr {$die_margin + $edge_width}]
foreach {name orientation} $lane_stack {
  set bottom [lindex [dict get $slots $name] 0]
  place_macro -macro_name $name -location [list $lane_x $bottom] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Take the bands and the centre channel from the lanes as placed
# A lane can sit a few nanometres above its slot, and a band's region must
# reach the lane's edge, or the strip between them counts as a plain channel.
foreach {slot north south} {band01 u_lane0 u_lane1 centre u_lane1 u_lane2 band23 u_lane2 u_lane3} {
  set south_top [expr {[[[$block findInst $south] getBBox] yMax] / double($dbu)}]
  set north_bottom [expr {[[[$block findInst $north] getBBox] yMin] / double($dbu)}]
  dict set slots $slot [list $south_top $north_bottom]
}

# Find the SRAMs and number them by their log
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_log(\d+)\.} [$inst getName] -> log]} {
    dict set srams $log [$inst getName]
  }
}
if {[dict size $srams] != [llength [concat {*}[dict values $sram_bands]]]} {
  error "floorplan: found [dict size $srams] $sram_master instances, the bands hold [llength [concat {*}[dict values $sram_bands]]]"
}

# Spread each band's SRAMs evenly, each with its pin room to the west
set endcap_width [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set region_boxes {}
set core_left  $die_margin
set core_right [expr {$die_margin + $core_width}]
foreach {band logs} $sram_bands {
  lassign [dict get $slots $band] bottom top
  set gap   [expr {($core_width - [llength $logs] * $sram_width) / [llength $logs]}]
  set sram_y [expr {$bottom + round(($band_height - $sram_height) / 2 / $row_height) * $row_height}]
  set index 0
  foreach log $logs {
    set name [dict get $srams $log]
    set sram_x [expr {$core_left + round((($index + 1) * $gap + $index * $sram_width) / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
    set sram [$block findInst $name]
    $sram setPlacementStatus FIRM
    lassign [$sram getLocation] sram_x sram_y
    set sram_x [expr {$sram_x / double($dbu)}]
    set sram_y [expr {$sram_y / double($dbu)}]

    # Keep the pin room free of logic, for the hold buffers that come later
    # The rows stop at the halo around the SRAM, and the room lies beyond it.
    set room_right [expr {$sram_x - $sram_halo - $endcap_width}]
    create_blockage -region [list [expr {$room_right - $sram_pin_room}] $sram_y $room_right [expr {$sram_y + $sram_height}]] -soft
    incr index
  }
  dict set region_boxes $band [lmap value [list $core_left $bottom $core_right $top] {expr {round($value * $dbu)}}]
}
lassign [dict get $slots centre] bottom top
dict set region_boxes centre [lmap value [list $core_left $bottom $core_right $top] {expr {round($value * $dbu)}}]
