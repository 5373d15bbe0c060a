set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set limit 10.0

foreach layer_name {M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }

  # STRAPS
  # A track is blocked when a minimum-width wire on it would break the spacing to a strap.
  set keepouts {}
  foreach net_name {VDD_SW VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer } {
          continue
        }
        if { [$layer getDirection] == "VERTICAL" } {
          set from [$wire xMin]
          set to [$wire xMax]
        } else {
          set from [$wire yMin]
          set to [$wire yMax]
        }
        set reach [expr { [$layer getSpacing [expr { $to - $from }]] + [$layer getWidth] / 2 }]
        lappend keepouts [list [expr { $from - $reach }] [expr { $to + $reach }]]
      }
    }
  }
  if { [llength $keepouts] == 0 } {
    error "no supply straps on $layer_name"
  }

  # SHARE OF THE TRACKS
  set total 0
  set blocked {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    incr total
    foreach keepout $keepouts {
      if { $track > [lindex $keepout 0] && $track < [lindex $keepout 1] } {
        dict set blocked $track 1
        break
      }
    }
  }
  set share [expr { 100.0 * [dict size $blocked] / $total }]
  puts [format "Strap share %s: %d of %d tracks blocked (%.1f%%, limit %.0f%%), %d straps" \
    $layer_name [dict size $blocked] $total $share $limit [llength $keepouts]]
  if { $share > $limit } {
    error "supply straps block [format %.1f $share]% of the $layer_name tracks"
  }

  # SIGNAL PINS OFF THE BLOCKED TRACKS
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] != $layer } {
          continue
        }
        if { [$layer getDirection] == "VERTICAL" } {
          set track [expr { ([$box xMin] + [$box xMax]) / 2 }]
        } else {
          set track [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        if { [dict exists $blocked $track] } {
          error "pin [$bterm getName] lies on a $layer_name track blocked by a strap"
        }
      }
    }
  }
}
