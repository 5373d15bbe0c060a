# SCAN FLOPS
source $::env(SCAN_SWAP_TCL)
swap_scan_flops scan_en_in

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# PLACEMENT GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# CORE AND DIE
# The core is sized from the scan netlist, so that the utilization holds once scan is in.
# Its width is a whole number of sites in each hop stripe.
set core_area [expr { $cell_area * 100.0 / $::env(TILE_UTILIZATION) }]
set rows [expr { round(sqrt($core_area / $::env(TILE_ASPECT_RATIO)) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set stripe_sites [expr { round($core_area / $core_height / $site_width / $::env(TILE_HOPS)) }]
set core_width [expr { $stripe_sites * $::env(TILE_HOPS) * $site_width }]

set margin $::env(TILE_CORE_MARGIN)
foreach step [list $site_width $row_height] {
  if { abs($margin / $step - round($margin / $step)) > 1e-6 } {
    error "TILE_CORE_MARGIN $margin is not a multiple of $step"
  }
}
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Tile outline: cell area %.1f um2 after scan swap, core %.3f x %.3f um (%d rows),\
  utilization %.1f%%, aspect %.3f, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows \
  [expr { 100.0 * $cell_area / ($core_width * $core_height) }] \
  [expr { $die_width / $die_height }] $die_width $die_height]
