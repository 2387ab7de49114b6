# Lane outline

# Size a 2:1 core at the planned utilization, on whole rows and sites
# An even row count puts the same rail on the north and south edges, so the
# mirrored and unmirrored lanes meet the quad's bands alike.
set core_area [expr {$planned_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set rows  [expr {int(ceil($core_width * $core_aspect / $row_height))}]
if {$rows % 2} {
  incr rows
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# Turn the regions' shares of the core into boxes
set core [[ord::get_db_block] getCoreArea]
set region_boxes {}
foreach {name shares} $region_shares {
  lassign $shares x0 y0 x1 y1
  dict set region_boxes $name [list \
    [expr {[$core xMin] + round($x0 * [$core dx])}] [expr {[$core yMin] + round($y0 * [$core dy])}] \
    [expr {[$core xMin] + round($x1 * [$core dx])}] [expr {[$core yMin] + round($y1 * [$core dy])}]]
}
