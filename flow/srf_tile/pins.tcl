source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.24

# Tracks of a layer between two coordinates, leaving out those next to a power strap.
proc free_tracks { layer low high } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if { [[[$block getTech] findLayer $layer] getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set keepouts {}
  if { $layer in {M5 M6} } {
    set keepouts [strap_keepouts $layer]
  }
  set free {}
  foreach track $tracks {
    if { $track < $low || $track >= $high } {
      continue
    }
    set blocked 0
    foreach keepout $keepouts {
      if { $track > [lindex $keepout 0] && $track < [lindex $keepout 1] } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      lappend free $track
    }
  }
  return $free
}

# Spread pins evenly over the given tracks and return their coordinates, in the order of the names.
proc spread { names tracks } {
  set count [llength $names]
  if { $count > [llength $tracks] } {
    error "[llength $tracks] tracks for $count pins: [lindex $names 0] ..."
  }
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    lappend positions [lindex $tracks [expr { int(($k + 0.5) * [llength $tracks] / $count) }]]
  }
  return $positions
}

proc put_pin { name layer x y size } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size $size -force_to_die_boundary
}

# BIT BANDS
# Band b holds bit b of every stream and operand and band 32 the valid bits, from south to north.
# Bands follow whole rows.
set rows [llength [$block getRows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bands $::env(TILE_BIT_BANDS)
set band_bottom {}
for {set band 0} {$band <= $bands} {incr band} {
  lappend band_bottom [expr { [$core yMin] + ($band * $rows / $bands) * $row_height }]
}

# SCAN SEGMENTS
# Chain c crosses the tile in band 4c+2, beside the streams. The enable crosses in the valid band.
set scan_band {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set scan_band [expr { 4 * $chain + 2 }] $chain
}

# WEST AND EAST EDGES
# Eastbound pins use M4 and westbound pins M6. Each output sits at the y of its input on the other
# edge, so neighbouring tiles join by straight wires.
set horizontal_size(M4) [list $pin_length 0.024]
set horizontal_size(M6) [list $pin_length 0.032]
for {set band 0} {$band < $bands} {incr band} {
  set eastbound_in {}
  set eastbound_out {}
  set westbound_in {}
  set westbound_out {}
  for {set lane 0} {$lane < 16} {incr lane} {
    if { $band < 32 } {
      set bit [expr { 32 * $lane + $band }]
      lappend eastbound_in "eb_in_data\[$bit\]"
      lappend eastbound_out "eb_out_data\[$bit\]"
      lappend westbound_in "wb_in_data\[$bit\]"
      lappend westbound_out "wb_out_data\[$bit\]"
    } else {
      lappend eastbound_in "eb_in_valid\[$lane\]"
      lappend eastbound_out "eb_out_valid\[$lane\]"
      lappend westbound_in "wb_in_valid\[$lane\]"
      lappend westbound_out "wb_out_valid\[$lane\]"
    }
  }
  if { [dict exists $scan_band $band] } {
    set chain [dict get $scan_band $band]
    lappend eastbound_in "scan_in_e\[$chain\]"
    lappend eastbound_out "scan_out_e\[$chain\]"
    lappend westbound_in "scan_in_w\[$chain\]"
    lappend westbound_out "scan_out_w\[$chain\]"
  }
  if { $band == 32 } {
    lappend eastbound_in scan_en_in
    lappend eastbound_out scan_en_out
  }

  set low [lindex $band_bottom $band]
  set high [lindex $band_bottom [expr { $band + 1 }]]
  set m4 [spread $eastbound_in [free_tracks M4 $low $high]]
  foreach west $eastbound_in east $eastbound_out y $m4 {
    put_pin $west M4 [$die xMin] $y $horizontal_size(M4)
    put_pin $east M4 [$die xMax] $y $horizontal_size(M4)
  }
  set m6 [spread $westbound_out [free_tracks M6 $low $high]]
  foreach west $westbound_out east $westbound_in y $m6 {
    put_pin $west M6 [$die xMin] $y $horizontal_size(M6)
    put_pin $east M6 [$die xMax] $y $horizontal_size(M6)
  }
}

# NORTH EDGE
# Each hop's requests, write data and operands sit above its own quarter of the core on M5.
# A guard of 1 um at each quarter's edges keeps the clock and reset clear at the centre.
set vertical_size [list 0.024 $pin_length]
set hops $::env(TILE_HOPS)
set guard [expr { round(1.0 * $dbu) }]
set stripe_width [expr { ([$core xMax] - [$core xMin]) / $hops }]
for {set hop 0} {$hop < $hops} {incr hop} {
  set data_low {}
  set data_high {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr { 32 * $hop + $bit }]
    set group [expr { $bit < 16 ? "data_low" : "data_high" }]
    lappend $group "tap_wr_data\[$index\]" "tap_rd0_data\[$index\]" "tap_rd1_data\[$index\]"
  }
  set control [list "hop_enable\[$hop\]" "tap_rd0_en\[$hop\]" "tap_rd1_en\[$hop\]" "tap_wr_en\[$hop\]"]
  for {set bit 0} {$bit < 5} {incr bit} {
    set index [expr { 5 * $hop + $bit }]
    lappend control "tap_rd0_stream\[$index\]" "tap_rd1_stream\[$index\]" "tap_wr_stream\[$index\]"
  }
  lappend control "tap_rd0_valid\[$hop\]" "tap_rd1_valid\[$hop\]"

  set low [expr { [$core xMin] + $hop * $stripe_width + $guard }]
  set high [expr { [$core xMin] + ($hop + 1) * $stripe_width - $guard }]
  set names [concat $data_low $control $data_high]
  foreach name $names x [spread $names [free_tracks M5 $low $high]] {
    put_pin $name M5 $x [$die yMax] $vertical_size
  }
}

# CLOCK AND RESET
# clk takes the free M5 track nearest the centre of the north edge, rst_n the fourth free track east of it.
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set near [free_tracks M5 [expr { $centre - $guard }] [expr { $centre + $guard }]]
set clock_x [lindex $near 0]
foreach x $near {
  if { abs($x - $centre) < abs($clock_x - $centre) } {
    set clock_x $x
  }
}
put_pin clk M5 $clock_x [$die yMax] $vertical_size
set reset_x [lindex $near [expr { [lsearch -exact $near $clock_x] + 4 }]]
put_pin rst_n M5 $reset_x [$die yMax] $vertical_size

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    error "port [$bterm getName] has no pin"
  }
}
