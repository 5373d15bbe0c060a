read_db $::env(TILE_DB)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {eb_out_data[37]}] getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]

# MOVED OUTPUT
# Two M4 tracks north of its input's y, still in its bit band, which the floorplan check must refuse.
place_pin -pin_name {eb_out_data[37]} -layer M4 -location [list $x [expr { $y + 0.096 }]] \
  -pin_size {0.24 0.024} -force_to_die_boundary
write_db $::env(TILE_MOVED)
