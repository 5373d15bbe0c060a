if { ![info exists ::env(TARGET_DB)] } {
  puts "usage: TARGET_DB=final.odb openroad -exit scripts/check_targets.tcl"
  exit 2
}

# LIMITS
set slvt_limit 32.0
set hold_limit 8.0

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set failures 0

proc result { ok what } {
  global failures
  if { $ok } {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# CELL CENSUS
# Fill, decap, taps and end caps are left out: they carry no logic and have no Vt choice that matters.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [string match {*ENDCAP*} $name] } {
    continue
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [string match {*_SL} $name] } {
    incr slvt
  }

  # The repair step names every buffer that it adds for hold after the hold prefix.
  if { [string match {hold*} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $cell_area }]
  }
}
if { $cells == 0 } {
  puts "FAIL  no standard cells in $::env(TARGET_DB)"
  exit 1
}

# VT MIX
set slvt_share [expr { 100.0 * $slvt / $cells }]
result [expr { $slvt_share <= $slvt_limit }] \
  [format "SLVT cells %d of %d, %.1f%% (limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

# HOLD BUFFERS
set hold_share [expr { 100.0 * $hold_area / $area }]
result [expr { $hold_share < $hold_limit }] \
  [format "hold buffers %d, %.1f um2 of %.1f um2 of cell area, %.2f%% (limit under %.0f%%)" \
     $hold_cells [expr { $hold_area / 1e6 }] [expr { $area / 1e6 }] $hold_share $hold_limit]

if { $failures > 0 } {
  puts "Target check failed: $failures of the checks above"
  exit 1
}
puts "Target check passed"
