set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TILE
set tile [$db findMaster srf_tile]
if { $tile == "NULL" } {
  error "no srf_tile master: the tile abstract was not read"
}
set tile_width [expr { double([$tile getWidth]) / $dbu }]
set tile_height [expr { double([$tile getHeight]) / $dbu }]
set tile_count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tile } {
    incr tile_count
  }
}

# PLACEMENT GRID
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# The tile keeps its signal pins on the tracks of its own outline, so it is placed on a multiple of the
# M5 pitch in x (north pins) and of both the M4 and the M6 pitch in y (stream pins).
proc layer_pitch { layer_name } {
  return [[[[ord::get_db_block] getTech] findLayer $layer_name] getPitch]
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc up_to { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

set x_pitch [expr { double([layer_pitch M5]) / $dbu }]
set y_pitch [expr { double([layer_pitch M4] / [gcd [layer_pitch M4] [layer_pitch M6]] * [layer_pitch M6]) / $dbu }]

# CELL AREA BY STRIP
# A flop is counted at the area of its scan twin, and every port that the strip serves at the area of
# the port buffer, so the strips are sized for the netlist they will hold after scan and buffering.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr { double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu) }]

proc master_area { master } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

proc strip_area { cell_patterns port_patterns buffer_area } {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $cell_patterns {
      if { [string match $pattern [$inst getName]] } {
        set area [expr { $area + [master_area [$inst getMaster]] }]
        break
      }
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if { [string match $pattern [$bterm getName]] } {
        incr ports
        break
      }
    }
  }
  return [list [expr { $area + $ports * $buffer_area }] $ports]
}

set aon_ports {wb_out_* ring_in_* ring_out_* ring_rst_n pwr_* scan_in_aon scan_out_aon scan_en test_mode}
set west_ports {eb_in_* rst_n scan_in\[* scan_out\[*}
set east_ports {wb_in_* eb_out_*}
set north_ports {tap_*}
lassign [strip_area {u_aon/*} $aon_ports $buffer_area] aon_area aon_port_count
lassign [strip_area {u_edge_west/* u_fabric_reset/* u_relay_west/*} $west_ports $buffer_area] west_area west_port_count
lassign [strip_area {u_edge_east/*} $east_ports $buffer_area] east_area east_port_count
lassign [strip_area {gen_north* gen_relay* u_relay_east/*} $north_ports $buffer_area] north_area north_port_count

# SECTION HEIGHT
# The tiles sit on the core's south edge. Their south-west corner takes the first y on both the M4 and
# the M6 track pattern, and the north strip starts one halo above them on the row grid.
set margin $::env(SECTION_MARGIN)
set core_bottom [up_to $margin $row_height]
set tile_y [up_to $core_bottom $y_pitch]
set north_bottom [expr { $core_bottom + [up_to [expr { $tile_y + $tile_height + $::env(MACRO_ROWS_HALO_Y) - $core_bottom }] $row_height] }]
set north_height [expr { $::env(SECTION_NORTH_ROWS) * $row_height }]
set core_top [expr { $north_bottom + $north_height }]
set core_height [expr { $core_top - $core_bottom }]

# STRIP WIDTHS
# Each end strip spans the core's full height. Its width holds its cells at the strip utilization, plus
# the row halo that keeps it off the tile. PD_AON keeps the frozen outline's width, since a width taken
# from its synthesized area moved the tile row and the die by a site when synthesis gave it 2 um2
# more. Its cells must fill no more than its utilization limit, because they must all stay inside its
# fence as buffers are added, and it is kept apart from the switched rows by a well gap.
set strip_utilization [expr { $::env(SECTION_STRIP_UTILIZATION) / 100.0 }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set well_gap $::env(SECTION_WELL_GAP)
set aon_width $::env(SECTION_AON_WIDTH)
set aon_fill [expr { 100.0 * $aon_area / ($aon_width * $core_height) }]
if { $aon_fill > $::env(SECTION_AON_UTILIZATION) } {
  error [format "PD_AON cells fill %.1f%% of its %.3f um width, over the limit of %s%%" $aon_fill $aon_width \
    $::env(SECTION_AON_UTILIZATION)]
}
set west_width [up_to [expr { $west_area / ($strip_utilization * $core_height) + $halo_x }] $site_width]
set east_width [up_to [expr { $east_area / ($strip_utilization * $core_height) + $halo_x }] $site_width]

# TILE ROW
# The tile pitch keeps every tile's north pins on the M5 tracks, so the channel is the first width at or
# above its target that does.
set core_left [up_to $margin $site_width]
set aon_right [expr { $core_left + $aon_width }]
set west_left [expr { $aon_right + $well_gap }]
set tile_x [up_to [expr { $west_left + $west_width }] $x_pitch]
set tile_pitch [up_to [expr { $tile_width + $::env(SECTION_CHANNEL) }] $x_pitch]
set channel [expr { $tile_pitch - $tile_width }]
if { $channel > $::env(SECTION_CHANNEL_MAX) } {
  error [format "channel of %.3f um is over the limit of %.1f um" $channel $::env(SECTION_CHANNEL_MAX)]
}
set tiles_right [expr { $tile_x + ($tile_count - 1) * $tile_pitch + $tile_width }]
set core_right [up_to [expr { $tiles_right + $east_width }] $site_width]
set die_width [expr { $core_right + $core_left }]
set die_height [expr { $core_top + $core_bottom }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# Shared with the footprint script, which runs later in this session.
set ::section [dict create tile_x $tile_x tile_y $tile_y tile_pitch $tile_pitch tile_count $tile_count \
  aon_right $aon_right west_left $west_left north_bottom $north_bottom tiles_right $tiles_right]

# NORTH STRIP DEMAND
# Its rows hold the port buffers of the tap pins and the per-tile registers. Its M4 and M6 tracks carry
# the only east-west wires of the top: the reset and tap enables from the west strip, and the clock trunk.
set north_width [expr { $tiles_right - $tile_x }]
set north_utilization [expr { 100.0 * $north_area / ($north_width * $north_height) }]
set north_wires [expr { 1 + $tile_count * [llength [lsearch -all -glob [lmap mterm [$tile getMTerms] { $mterm getName }] hop_enable*]] }]
set north_tracks [expr { int($north_height * $dbu / [layer_pitch M4]) + int($north_height * $dbu / [layer_pitch M6]) }]

# REPORT
puts [format "Section: tile %.3f x %.3f um, %d tiles at a pitch of %.3f um, channels %.3f um (target %.1f, limit %.1f)" \
  $tile_width $tile_height $tile_count $tile_pitch $channel $::env(SECTION_CHANNEL) $::env(SECTION_CHANNEL_MAX)]
puts [format "Section: PD_AON strip %.3f um wide for %.1f um2 (%d port buffers), %.1f%% full (limit %s%%), well gap %.3f um" \
  $aon_width $aon_area $aon_port_count $aon_fill $::env(SECTION_AON_UTILIZATION) $well_gap]
puts [format "Section: west strip %.3f um wide for %.1f um2 (%d port buffers) at %s%% plus a %.3f um halo" \
  $west_width $west_area $west_port_count $::env(SECTION_STRIP_UTILIZATION) $halo_x]
puts [format "Section: east strip %.3f um wide for %.1f um2 (%d port buffers) at %s%% plus a %.3f um halo" \
  $east_width $east_area $east_port_count $::env(SECTION_STRIP_UTILIZATION) $halo_x]
puts [format "Section: north strip %.3f um tall (%d rows) over %.3f um: %.1f um2 (%d port buffers) fills %.1f%%,\
  %d east-west wires plus the clock trunk on %d M4 and M6 tracks" \
  $north_height $::env(SECTION_NORTH_ROWS) $north_width $north_area $north_port_count $north_utilization \
  $north_wires $north_tracks]
puts [format "Section: core %.3f x %.3f um, die %.3f x %.3f um, tiles at x = %.3f, y = %.3f" \
  [expr { $core_right - $core_left }] $core_height $die_width $die_height $tile_x $tile_y]
