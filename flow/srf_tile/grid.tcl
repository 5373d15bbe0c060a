# POWER STRAPS
# Pairs of VDD_SW and VSS straps on M5 and M6, in um. Each strap is centred on a routing track and
# the pair spacing is a whole number of tracks, so the straps block the fewest tracks. The M6 pairs
# are spread evenly over the core height. The M5 pairs start 1 um in from the core edge, because the
# port buffers in the edge columns draw the most current and a rail fed from 4 um away dropped 0.6%.
set ::strap_geometry {
  M5 {width 0.120 spacing 0.072 pitch 5.376 start 1.0}
  M6 {width 0.288 spacing 0.096 pitch 8.704 start 4.0}
}

# Offset of the first strap's centre from the core edge, moved onto the first track past its start.
proc strap_offset { layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if { [[[$block getTech] findLayer $layer] getDirection] == "VERTICAL" } {
    set edge [$core xMin]
    set tracks [$grid getGridX]
  } else {
    set edge [$core yMin]
    set tracks [$grid getGridY]
  }
  set start [expr { $edge + round([dict get $::strap_geometry $layer start] * $dbu) }]
  foreach track $tracks {
    if { $track >= $start } {
      return [expr { double($track - $edge) / $dbu }]
    }
  }
  error "no $layer track past the strap start"
}

# Intervals in dbu, across the strap direction, in which a minimum-width wire on the layer's tracks
# would be too close to a strap.
proc strap_keepouts { layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tech_layer [[$block getTech] findLayer $layer]
  if { [$tech_layer getDirection] == "VERTICAL" } {
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set low [$core yMin]
    set high [$core yMax]
  }
  set width [expr { round([dict get $::strap_geometry $layer width] * $dbu) }]
  set spacing [expr { round([dict get $::strap_geometry $layer spacing] * $dbu) }]
  set pitch [expr { round([dict get $::strap_geometry $layer pitch] * $dbu) }]
  set reach [expr { $width / 2 + [$tech_layer getSpacing $width] + [$tech_layer getWidth] / 2 }]
  set keepouts {}
  for {set centre [expr { $low + round([strap_offset $layer] * $dbu) }]} {$centre <= $high} {incr centre $pitch} {
    set second [expr { $centre + $width + $spacing }]
    lappend keepouts [list [expr { $centre - $reach }] [expr { $second + $reach }]]
  }
  return $keepouts
}
