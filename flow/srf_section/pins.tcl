set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Layer and centre of a tile pin, in dbu of the placed section.
proc tile_pin { inst name } {
  set mterm [[$inst getMaster] findMTerm $name]
  if { $mterm == "NULL" } {
    error "srf_tile has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  return [list [[$box getTechLayer] getName] \
    [expr { $x + ([$box xMin] + [$box xMax]) / 2 }] [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]]
}

proc put_pin { name layer x y { length 0.24 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr { double([[[$block getTech] findLayer $layer] getWidth]) / $dbu }]
  if { [[[$block getTech] findLayer $layer] getDirection] == "VERTICAL" } {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size $size -force_to_die_boundary
}

# Top ports on the net of a tile pin.
proc ports_of { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return {}
  }
  return [lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }]
}

# STREAM EDGES
# Each stream port sits at the y and on the layer of the tile pin that its edge register serves: eb_in
# and wb_out at tile 0's west pins, eb_out and wb_in at tile 7's east pins. The scan chains and the scan
# enable enter and leave beside tile 0's own scan pins in the same way.
set west_tracks {}
foreach mterm [[$tile_west getMaster] getMTerms] {
  set name [$mterm getName]
  if { [regexp {^(eb_in_|wb_out_)} $name] } {
    set port $name
  } elseif { ![regsub {^(scan_in)_e(\[\d+\])$|^(scan_out)_w(\[\d+\])$|^(scan_en)_in$} $name {\1\2\3\4\5} port] } {
    continue
  }
  lassign [tile_pin $tile_west $name] layer x y
  put_pin $port $layer [$die xMin] $y
  lappend west_tracks $layer $y
}
foreach mterm [[$tile_east getMaster] getMTerms] {
  set name [$mterm getName]
  if { [regexp {^(eb_out_|wb_in_)} $name] } {
    lassign [tile_pin $tile_east $name] layer x y
    put_pin $name $layer [$die xMax] $y
  }
}

# NORTH EDGE
# Each tap port sits straight above the tile pin that it drives or is driven by, on the same M5 track.
foreach inst $tiles {
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if { ![string match tap_* $name] } {
      continue
    }
    lassign [tile_pin $inst $name] layer x y
    set ports [ports_of $inst $name]
    if { [llength $ports] != 1 } {
      error "[$inst getName]/$name reaches [llength $ports] ports, not one"
    }
    put_pin [lindex $ports 0] $layer $x [$die yMax]
  }
}

# WEST CONTROL PORTS
# Clocks, resets, the ring, the regulator and test mode share the west edge on M4 tracks that no
# stream pin uses, one track clear of each. clk takes the free track nearest the middle of the north
# strip, where its trunk runs east.
set m4 [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set taken {}
foreach {layer y} $west_tracks {
  if { $layer == "M4" } {
    dict set taken $y 1
  }
}
set free {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  if { $y < [$core yMin] || $y > [$core yMax] } {
    continue
  }
  if { [dict exists $taken $y] || [dict exists $taken [expr { $y - $m4_pitch }]] \
    || [dict exists $taken [expr { $y + $m4_pitch }]] } {
    continue
  }
  lappend free $y
}

set north_middle [expr { ([dbu $north_bottom] + [$core yMax]) / 2 }]
set clock_y [lindex $free 0]
foreach y $free {
  if { abs($y - $north_middle) < abs($clock_y - $north_middle) } {
    set clock_y $y
  }
}
put_pin clk M4 [$die xMin] $clock_y
set free [lsearch -all -inline -not -exact $free $clock_y]

set controls {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(rst_n|ring_|pwr_|scan_in_aon|scan_out_aon|test_mode)} $name] } {
    lappend controls $name
  }
}
set controls [lsort -dictionary $controls]
set count [llength $controls]
if { $count > [llength $free] } {
  error "[llength $free] free M4 tracks on the west edge for $count control ports"
}
for {set k 0} {$k < $count} {incr k} {
  put_pin [lindex $controls $k] M4 [$die xMin] [lindex $free [expr { int(($k + 0.5) * [llength $free] / $count) }]]
}

# EVERY PORT PLACED
set placed 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "Pins: $placed ports placed"
