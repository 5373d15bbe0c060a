source [file join [file dirname [info script]] aon.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aon [lindex [[aon_region] getBoundaries] 0]
set m8 [[$block getTech] findLayer M8]

proc layer_shapes { net_name layer } {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer } {
        lappend shapes $wire
      }
    }
  }
  return $shapes
}

# JOINS ACROSS THE DOMAIN EDGE
# pdngen builds the PD_AON grid apart from the core grid. Each VSS and VDD_AON strap of PD_AON on M8
# is extended east along its own track to the core grid's strap of the same net: VSS to the nearest
# one, VDD_AON to the straps of its second bump. The slots are shared by both grids, so nothing else
# lies on those tracks in between.
set joins 0
foreach net_name {VSS VDD_AON} {
  set core_shapes {}
  set aon_shapes {}
  foreach wire [layer_shapes $net_name $m8] {
    if { [$wire xMax] <= [$aon xMax] } {
      lappend aon_shapes $wire
    } elseif { [$wire xMin] >= [$aon xMax] } {
      lappend core_shapes $wire
    }
  }
  foreach wire $aon_shapes {
    set target ""
    foreach other $core_shapes {
      if { [$other yMin] == [$wire yMin] && [$other yMax] == [$wire yMax] \
        && ($target == "" || [$other xMin] < [$target xMin]) } {
        set target $other
      }
    }
    if { $target == "" } {
      error "no core $net_name strap on M8 at y [expr { double([$wire yMin]) / $dbu }] to join"
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m8 [$wire xMin] [$wire yMin] [expr { [$target xMin] + [$wire yMax] - [$wire yMin] }] \
      [$wire yMax] STRIPE
    incr joins
  }
}
puts "PD_AON: $joins M8 straps joined to the core grid"

# SUPPLY CHECKS
aon_check
foreach net_name {VDD_SW VDD_AON VSS} {
  check_power_grid -net $net_name
}

# BUMP SOURCES
# Sign-off feeds each supply at points on the M9 straps under its bumps, one point on each strap under
# the bump's pad, at the bump's y.
set sites [bump_sites]
print_bump_sites $sites
set m9 [[$block getTech] findLayer M9]
set reach [expr { round($::env(SECTION_BUMP_PAD) * $dbu / 2) }]
set sources {}
foreach site $sites {
  lassign $site column row x y net_name
  set points 0
  foreach wire [layer_shapes $net_name $m9] {
    set centre [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
    if { abs($centre - $x) <= $reach && [$wire yMin] <= $y && [$wire yMax] >= $y } {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr { double($centre) / $dbu }] \
        [expr { double($y) / $dbu }]]
      incr points
    }
  }
  if { $points == 0 } {
    error "bump $column,$row ($net_name) lands on no $net_name strap"
  }
}
dict for {net_name points} $sources {
  puts "power.sources.$net_name = \[[join $points {, }]\]"
}
