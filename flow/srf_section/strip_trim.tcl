source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] routing_report.tcl]
set trim_script [info script]

set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(SECTION_TRIM_DIR)
file mkdir $work
set aim $::env(SECTION_TRIM_AIM)
set_propagated_clock [all_clocks]

proc elapsed { } {
  return [format "%.1f min" [expr { ([clock seconds] - $::started) / 60.0 }]]
}

proc shell_word { text } {
  return '[string map {' '\\''} $text]'
}

# SKEW READING
# Both corners side by side in flat timing, each in a session of its own, from the flow's extraction of
# the routed top and the tile's own SPEF. Only the crossings of tiles 0 and 7 are searched. Each
# candidate of the trim list is read in place of its buffer.
proc read_skew { label trims } {
  global work
  write_db $work/$label.odb
  write_verilog $work/$label.v -remove_cells [find_physical_only_masters]
  exec env TRIM_DB=$work/$label.odb TRIM_SPEF=$work/$label.spef openroad -no_init -no_splash -exit \
    [file join [file dirname $::trim_script] trim_extract.tcl] > $work/${label}_extract.log 2>@1
  if { ![file exists $work/$label.spef] } {
    error "no extraction of $label, see $work/${label}_extract.log"
  }
  file delete $work/$label.odb
  set tile_spefs {}
  foreach index {0 1 2 3 4 5 6 7} {
    lappend tile_spefs u_tile_$index $::env(TRIM_TILE_SPEF)
  }
  set commands {}
  foreach corner {slow fast} libraries [list $::env(WC_NLDM_LIB_FILES) $::env(BC_NLDM_LIB_FILES)] {
    set settings [list FLAT_CHECK=skew FLAT_MODE=func FLAT_CORNER=$corner FLAT_SDC=$::env(TRIM_SDC) \
      FLAT_LIBS=$libraries FLAT_TILE_NETLIST=$::env(TRIM_TILE_NETLIST) FLAT_TOP_NETLIST=$work/$label.v \
      FLAT_TOP_SPEF=$work/$label.spef FLAT_TILE_SPEFS=$tile_spefs FLAT_UNANNOTATED_LIMIT=0 \
      FLAT_SKEW_LIMIT=$::env(SECTION_TRIM_LIMIT) "FLAT_SKEW_TILES=u_tile_0 u_tile_7" FLAT_TRIM=$trims \
      FLAT_TRIM_CELLS=$::env(SECTION_TRIM_CELLS) "FLAT_LEAVES=clk_west_leaf_* clk_east_leaf_*"]
    lappend commands "env [join [lmap setting $settings { shell_word $setting }]] sta -no_init -no_splash -threads [expr { max(1, $::env(NUM_CORES) / 2) }] -exit\
      [shell_word $::env(TRIM_FLAT_SCRIPT)] > [shell_word $work/${label}_$corner.log] 2>&1 &"
  }
  exec sh -c "[join $commands \n]\nwait"

  set reading {}
  foreach corner {slow fast} {
    set file [open $work/${label}_$corner.log]
    set text [read $file]
    close $file
    if { ![regexp -line "^Flat skew, func at $corner: (PASS|FAIL)," $text] } {
      error "skew reading $label at $corner did not finish, see $work/${label}_$corner.log"
    }
    foreach line [split $text \n] {
      if { [regexp {^(PASS|FAIL)  (\S+) \| (\S+)\s+\d+\s+\S+ \(\s*\d+\)\s+\S+ \(\s*\d+\)\s+\S+\s+(\S+),\s+(\S+)$} $line \
             -> verdict west east low high] } {
        dict set reading $corner "$west | $east" now [list $low $high]
        puts "Trim: $label, $corner: $line"
      } elseif { [regexp {^TRIM  (\S+) \| (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> west east buffer cell low high] } {
        dict set reading $corner "$west | $east" $cell [list $low $high]
      } elseif { [regexp {^      (widest pair|registers about)} $line] } {
        puts "Trim: $label, $corner: [string trim $line]"
      } elseif { [regexp {^LEAF  (.*)$} $line -> leaf] } {
        puts "Trim: $label, $corner: $leaf"
      }
    }
  }
  return $reading
}

# The widest pair of a boundary over both corners, with the buffer's cell given or as it stands.
proc widest_pair { reading boundary cell } {
  set widest 0.0
  foreach corner {slow fast} {
    if { ![dict exists $reading $corner $boundary $cell] } {
      error "no skew reading of $boundary at $corner with $cell"
    }
    lassign [dict get $reading $corner $boundary $cell] low high
    set widest [expr { max($widest, abs($low), abs($high)) }]
  }
  return $widest
}

# STRIP CHAINS
# The last buffer of each end strip's chain, with the boundary that it sets.
set chains [list u_edge_west u_tile_0 clk_delay_west_[expr { $::env(SECTION_CLOCK_WEST_DELAY) - 1 }] \
  u_tile_7 u_edge_east clk_delay_east_[expr { $::env(SECTION_CLOCK_EAST_DELAY) - 1 }]]
foreach {west east buffer} $chains {
  if { [$block findInst $buffer] eq "NULL" } {
    error "no strip chain buffer $buffer"
  }
}

# ROUTING CHECK
# The router holds M4's end-of-line keep-out with its side extension rounded down to the grid (0.024
# for 0.02425 um). Its run in E4 ended with none of the three markers that sign-off's routing check
# reported there, and with the extension rounded up it flagged 2,611 places that sign-off did not and
# stopped. Sign-off's routing check is therefore run on the routed database beside the first reading,
# and the signal nets of each marker that it reports are routed again with the marker's layer blocked
# around it.
set routing_dir $work/routing
set project [file normalize [file join [file dirname $trim_script] .. ..]]
exec sh -c "cd [shell_word $project] && signoff run signoff/srf_section.toml --only routing\
  --out [shell_word $routing_dir] -j 2 -D database=[shell_word $::env(RESULTS_DIR)/5_2_route.odb]\
  > [shell_word $work/routing.log] 2>&1" &

puts "Trim: reading the routed layout ([elapsed])"
set before [read_skew before $chains]

while { [catch { exec pgrep -f -- "--out $routing_dir" }] == 0 } {
  after 5000
}
if { [catch { routing_markers $routing_dir } markers] } {
  error "trim: $markers, see $work/routing.log"
}
puts "Trim: sign-off's routing check on the routed database: [llength $markers] rule violations"

# HOLD SLACK AT THE STRIPS
# Slack of the flow's constraints at every data input of the strips' registers and of tiles 0 and 7.
set endpoints {}
foreach pin [sta::all_registers -data_pins] {
  if { [regexp {^u_edge_(west|east)/} [get_full_name [$pin instance]]] && [get_property $pin lib_pin_name] in {D SI} } {
    lappend endpoints $pin
  }
}
foreach tile {u_tile_0 u_tile_7} {
  foreach pin [get_pins -filter "direction == input" $tile/*] {
    if { [get_property $pin lib_pin_name] ne "clk" } {
      lappend endpoints $pin
    }
  }
}

proc hold_slacks { endpoints } {
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    lappend slacks [expr { $slack eq "" || $slack eq "INF" ? 1e9 : $slack }]
  }
  return $slacks
}

read_spef $work/before.spef
set hold_extracted [hold_slacks $endpoints]

# PLACEMENT ESTIMATES
# The flat reading gives each cell at the buffer's present place. The shift that a new place brings is
# taken from placement estimates, as the change of the strip root's output arrival against the same
# cell in place, with clock wires estimated as M5 as when the tree was built.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set hold_estimated [hold_slacks $endpoints]

proc corner_arrivals { pin } {
  sta::find_timing_cmd 0
  return [list [section_arrival $pin slow] [section_arrival $pin fast]]
}

# A point at a share of the way from one place to another, along the row first and then down the
# strip, as the chain was laid.
proc route_point { from to share } {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr { abs($x1 - $x0) }]
  set distance [expr { $share * ($across + abs($y1 - $y0)) }]
  if { $distance <= $across } {
    return [list [expr { $x0 + ($x1 > $x0 ? 1 : -1) * $distance }] $y0]
  }
  return [list $x1 [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across) }]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc put_cell { inst cell centre } {
  if { [[$inst getMaster] getName] ne $cell } {
    replace_cell [$inst getName] [lindex [get_lib_cells */$cell] 0]
  }
  lassign $centre x y
  $inst setLocation [expr { round($x - [[$inst getMaster] getWidth] / 2.0) }] \
    [expr { round($y - [[$inst getMaster] getHeight] / 2.0) }]
}

# TRIM
# A strip whose widest pair lies over the aim takes the cell and place (tenths of the way from the
# driver before it to the strip's root) whose widest pair over SS and FF comes out narrowest, when that
# gains at least 0.5 ps.
set shares {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9}
set trimmed {}
set held {}
foreach {west east buffer} $chains {
  set boundary "$west | $east"
  set inst [$block findInst $buffer]
  set own [[$inst getMaster] getName]
  set own_centre [inst_centre $inst]
  set now [widest_pair $before $boundary now]
  if { $now <= $aim } {
    puts [format "Trim: %s kept, widest pair %.1f ps within the %s ps aim" $boundary $now $aim]
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set root [$block findInst clk_[expr { $west eq "u_edge_west" ? "west" : "east" }]_root]
  if { $driver eq "" || $root eq "NULL" } {
    error "trim: no driver or strip root around $buffer"
  }
  set root_pin [get_pins [$root getName]/Y]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED

  set best [list $own $own_centre]
  set best_widest [widest_pair $before $boundary $own]
  set own_widest $best_widest
  foreach cell $::env(SECTION_TRIM_CELLS) {
    put_cell $inst $cell $own_centre
    estimate_parasitics -placement
    set reference [corner_arrivals $root_pin]
    foreach share [linsert $shares 0 own] {
      set centre [expr { $share eq "own" ? $own_centre : [route_point [inst_centre $driver] [inst_centre $root] $share] }]
      put_cell $inst $cell $centre
      estimate_parasitics -placement
      set shift [lmap arrival [corner_arrivals $root_pin] base $reference { expr { $arrival - $base } }]
      set widest 0.0
      set figures {}
      foreach corner {slow fast} delta $shift {
        lassign [dict get $before $corner $boundary $cell] low high
        # The strip is the west side of the west boundary and the east side of the east one.
        set sign [expr { $west eq "u_edge_west" ? 1 : -1 }]
        set low [expr { $low + $sign * $delta }]
        set high [expr { $high + $sign * $delta }]
        set widest [expr { max($widest, abs($low), abs($high)) }]
        lappend figures $low $high
      }
      puts [format "Trim: %s with %s at %s: widest pair %.1f ps (SS %+.1f..%+.1f, FF %+.1f..%+.1f)" $boundary $cell \
        [expr { $share eq "own" ? "its place" : "share $share" }] $widest {*}$figures]
      if { $widest < $best_widest } {
        set best [list $cell $centre]
        set best_widest $widest
      }
    }
  }
  put_cell $inst $own $own_centre
  if { $best_widest > $own_widest - 0.5 } {
    $inst setPlacementStatus $status
    puts [format "Trim: %s kept, %s stays %s (widest pair %.1f ps, best found %.1f ps)" $boundary $buffer $own $now $best_widest]
    continue
  }
  puts [format "Trim: %s: %s from %s to %s at %.2f %.2f um, widest pair %.1f ps to %.1f ps" $boundary $buffer $own \
    [lindex $best 0] {*}[lmap value [lindex $best 1] { expr { $value / double($dbu) } }] $now $best_widest]
  lappend trimmed $inst {*}$best
  if { $status eq "FIRM" } {
    lappend held $inst
  } else {
    $inst setPlacementStatus $status
  }
}

# HOLD REPAIR
# The trim's effect on each endpoint's slack is taken from the placement estimates, and added to the
# slack on the extraction. An endpoint that the trim takes from zero or more to below zero gets a delay
# cell of its own. The flow's hold margins include the loss from its repair to extraction, so an
# endpoint already below zero is left as the flow's repair left it.
# The global router follows every change from here on, so that the nets that the trim adds get routes.
set incremental [expr { [llength $trimmed] > 0 || [llength $markers] > 0 }]
if { $incremental } {
  global_route -start_incremental
}
set touched {}
set changes {}
foreach {inst cell centre} $trimmed {
  put_cell $inst $cell $centre
  lappend changes $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
estimate_parasitics -placement
set hold_trimmed [hold_slacks $endpoints]

set repaired 0
foreach pin $endpoints extracted $hold_extracted estimated $hold_estimated trimmed $hold_trimmed {
  set slack_after [expr { $extracted + $trimmed - $estimated }]
  if { $slack_after >= 0 || $extracted < 0 } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set load [sta::sta_to_db_pin $pin]
  set anchor $load
  if { [[[$load getInst] getMaster] isBlock] } {
    # A tile pin: the delay cell goes by the net's driver, outside the tile.
    foreach iterm [[$load getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set anchor $iterm
      }
    }
  }
  set location [lmap value [$anchor getAvgXY] { expr { $value / double($dbu) } }]
  incr repaired
  insert_buffer -buffer_cell $::env(SECTION_TRIM_HOLD_CELL) -net $net -load_pins [list $pin] -location [lrange $location 1 2] \
    -buffer_name trim_hold_$repaired -net_name trim_hold_${repaired}_net
  # insert_buffer may add a number to the names that it is given, so the cell is found from the load.
  set new_net [$load getNet]
  set inst ""
  foreach iterm [$new_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  if { $inst eq "" || [[$inst getMaster] getName] ne $::env(SECTION_TRIM_HOLD_CELL) } {
    error "trim: no delay cell ahead of [get_full_name $pin]"
  }
  $inst setPlacementStatus PLACED
  lappend changes $inst
  lappend touched $new_net [sta::sta_to_db_net $net]
  puts [format "Trim: hold at %s from %+.1f to %+.1f ps, delay cell %s" [get_full_name $pin] $extracted $slack_after \
    [$inst getName]]
}
puts "Trim: [llength $changes] cells changed or added, $repaired for hold ([elapsed])"

# LEGALIZATION
# Only the changed and added cells move. Every other placed cell is locked meanwhile.
if { [llength $changes] } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $changes } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  check_placement
}

# ROUTING
# One incremental route of every net that the trim touched, with the signal nets of each routing marker
# taken out and routed again away from a window of 0.1 um around the marker on its layer. The trees'
# own clock nets are left as routed.
set blockages {}
foreach marker $markers {
  lassign $marker rule layer names x y
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if { $tech_layer eq "NULL" } {
    error "trim: the routing report names a layer $layer that the technology does not have"
  }
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "trim: the routing report names a net $name that the database does not have"
    }
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    lappend touched $net
    puts "Trim: $rule on $layer at $x $y um, $name is routed again"
  }
  lappend blockages [odb::dbObstruction_create $block $tech_layer [expr { round(($x - 0.1) * $dbu) }] \
    [expr { round(($y - 0.1) * $dbu) }] [expr { round(($x + 0.1) * $dbu) }] [expr { round(($y + 0.1) * $dbu) }]]
}

set touched [lsort -unique $touched]
if { $incremental } {
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
if { [llength $touched] } {

  # The router can stop on a pin that it finds without an access point among the routed wires, on a
  # net that the trim did not touch (DRT-1231). That net's wire is taken away too and the route run
  # again.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trim_drc.rpt -droute_end_iter 64 -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $round > 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
      error "trim: detailed routing failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      error "trim: no instance for the pin $pin that the router names"
    }
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    puts "Trim: no access point at $pin, so [$net getName] is routed again too"
    lappend touched $net
    global_route -start_incremental
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  foreach net $touched {
    if { [$net getWire] eq "NULL" } {
      error "trim: [$net getName] left unrouted"
    }
  }
  puts "Trim: [llength $touched] nets routed again ([elapsed])"
  set after [read_skew after {}]
  set final after
} else {
  puts "Trim: no net touched, the reading before stands"
  set after $before
  set final before
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach {west east buffer} $chains {
  set boundary "$west | $east"
  puts [format "Trim: %s after the stage: widest pair %.1f ps, SS %+.1f..%+.1f, FF %+.1f..%+.1f, %s is %s" $boundary \
    [widest_pair $after $boundary now] {*}[dict get $after slow $boundary now] {*}[dict get $after fast $boundary now] \
    $buffer [[[$block findInst $buffer] getMaster] getName]]
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "Trim: done in [elapsed]"
