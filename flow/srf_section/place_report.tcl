source [file join [file dirname [info script]] aon.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LEGALITY
# check_placement stops the script on any violation. It does not look at inclusive regions, so their
# members are checked here.
check_placement -verbose
aon_check 1
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" || [$region getRegionType] != "INCLUSIVE" } {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set bbox [$inst getBBox]
    if { [$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax] } {
      error "[$inst getName] lies outside its region [$region getName]"
    }
  }
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "srf_tile" } {
    if { [$inst getPlacementStatus] != "LOCKED" || [$inst getOrient] != "R0" } {
      error "[$inst getName] is [$inst getPlacementStatus] in [$inst getOrient], not fixed in R0"
    }
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }}} $tiles]
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  set channel [expr { double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu }]
  if { $channel > $::env(SECTION_CHANNEL_MAX) || [[$west getBBox] yMin] != [[$east getBBox] yMin] } {
    error [format "channel of %.3f um between %s and %s" $channel [$west getName] [$east getName]]
  }
}
puts [format "Tiles: %d in R0, fixed, channels of %.3f um" [llength $tiles] $channel]

# STRIP UTILIZATION
# Cells are counted in the strip that holds their centre, against the row area of the strip.
proc strip_box { name } {
  return [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
}
set first [[lindex $tiles 0] getBBox]
set last [[lindex $tiles end] getBBox]
set aon [strip_box PD_AON]
set strips [dict create \
  PD_AON [list [$aon xMin] [$core yMin] [$aon xMax] [$core yMax]] \
  west [list [$aon xMax] [$core yMin] [$first xMin] [$core yMax]] \
  east [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]] \
  north [list [$first xMin] [$first yMax] [$last xMax] [$core yMax]]]

proc inside { box x y } {
  lassign $box x_low y_low x_high y_high
  return [expr { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high }]
}

dict for {name box} $strips {
  dict set cell_area $name 0.0
  dict set cell_count $name 0
  dict set row_area $name 0.0
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {name box} $strips {
    lassign $box x_low y_low x_high y_high
    set width [expr { min([$row_box xMax], $x_high) - max([$row_box xMin], $x_low) }]
    if { $width > 0 && [inside $box $x_low [expr { ([$row_box yMin] + [$row_box yMax]) / 2 }]] } {
      dict set row_area $name [expr { [dict get $row_area $name] + double($width) * [$row_box dy] / ($dbu * $dbu) }]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict for {name strip} $strips {
    if { [inside $strip $x $y] } {
      dict set cell_area $name [expr { [dict get $cell_area $name] + double([$box getDX]) * [$box getDY] / ($dbu * $dbu) }]
      dict incr cell_count $name
      break
    }
  }
}
set placed 0
dict for {name box} $strips {
  lassign $box x_low y_low x_high y_high
  set placed [expr { $placed + [dict get $cell_count $name] }]
  puts [format "Strip %-6s %8.3f x %6.3f um: %5d cells, %7.1f um2 of %7.1f um2 of rows, utilization %.1f%%" $name \
    [expr { double($x_high - $x_low) / $dbu }] [expr { double($y_high - $y_low) / $dbu }] \
    [dict get $cell_count $name] [dict get $cell_area $name] [dict get $row_area $name] \
    [expr { 100.0 * [dict get $cell_area $name] / [dict get $row_area $name] }]]
}
set cells [expr { [llength [$block getInsts]] - [llength $tiles] }]
if { $placed != $cells } {
  error "[expr { $cells - $placed }] cells lie outside every strip"
}
puts "Cells: $cells besides the tiles, all inside the strips"

# SCAN CHAINS
# The tile's released views carry a table of its segments, which gives each chain's parity.
scan_report $::env(SECTION_SCAN_CHAINS) [file join $::env(REPORTS_DIR) scan_chains.tsv] \
  [file join [file dirname $::env(TILE_LEF)] srf_tile_chains.tsv]
