set side $::env(HANDOFF_CEFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set started [clock seconds]
source [file join [file dirname [info script]] wrapper.tcl]

# ONE CORNER
# Flat: both routed netlists with the hand-off parasitics of the top and of every copy, as in flat
# timing. View: the top's database and parasitics with the tile's late view, as the model is written.
handoff_corner_libraries $corner
if { $side eq "flat" } {
  read_verilog $::env(HANDOFF_TILE_NETLIST)
  read_verilog $::env(HANDOFF_SECTION_NETLIST)
  link_design srf_section
  read_spef $::env(HANDOFF_SECTION_SPEF)
  foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
  }
} else {
  read_liberty $::env(HANDOFF_TILE_LIB)
  read_db $::env(HANDOFF_SECTION_DB)
  read_spef $::env(HANDOFF_SECTION_SPEF)
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

set shielded {}
set stream [open $::env(HANDOFF_SHIELDED)]
while { [gets $stream line] >= 0 } {
  lappend shielded [lindex [split $line \t] 0]
}
close $stream

# DRIVERS
# The cell that drives each shielded pin of every copy, and the effective capacitance that the timer
# gives its output for each early arc, from the driver's reduced net.
set target [open $::env(HANDOFF_CEFF_OUT) w]
set rows 0
foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
  foreach pin $shielded {
    set tile_pin [get_pins -quiet $tile/$pin]
    if { $tile_pin eq "" } {
      puts "FAIL  $corner: no pin $tile/$pin"
      exit 1
    }
    set drivers {}
    foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $tile_pin]] {
      if { [get_property $net_pin direction] eq "output" && ![get_property $net_pin is_hierarchical] \
        && ![string match $tile/* [get_full_name $net_pin]] } {
        lappend drivers $net_pin
      }
    }
    if { [llength $drivers] != 1 } {
      puts "FAIL  $corner: $tile/$pin has [llength $drivers] drivers in the top"
      exit 1
    }
    set driver [lindex $drivers 0]
    set ports {}
    foreach start [get_fanin -to $tile_pin -startpoints_only -flat] {
      if { [get_ports -quiet [get_full_name $start]] ne "" } {
        lappend ports [get_full_name $start]
      }
    }
    set port [expr { [llength $ports] == 1 ? [lindex $ports 0] : "-" }]

    sta::redirect_string_begin
    report_dcalc -to $driver -min -digits 4
    set report [sta::redirect_string_end]
    set arc ""
    set found 0
    foreach line [split $report \n] {
      if { [regexp {^(\S+ [\^v] -> \S+ [\^v])$} [string trim $line] -> arc] } {
      } elseif { [regexp {Ceff=([-0-9.eE+]+)} $line -> ceff] && $arc ne "" } {
        puts $target [join [list $tile $pin $port [get_full_name $driver] $arc $ceff] \t]
        incr found
        set arc ""
      }
    }
    if { $found == 0 } {
      puts "FAIL  $corner: no effective capacitance in the delay report of [get_full_name $driver]"
      puts $report
      exit 1
    }
    incr rows $found
  }
}
close $target

# EARLY PIN CAPACITANCE
# The view side compares each driver arc with the same arc in flat timing. The driver sees the tile's
# lumped pin capacitance, less what the pin's wire shields in flat timing, so the early view takes the
# pin capacitance less the largest difference over the eight copies, for each output edge.
if { $side eq "view" } {
  set flat {}
  set stream [open $::env(HANDOFF_CEFF_FLAT)]
  while { [gets $stream line] >= 0 } {
    lassign [split $line \t] tile pin port driver arc ceff
    dict set flat [list $tile $pin $arc] $ceff
  }
  close $stream
  set worst {}
  set stream [open $::env(HANDOFF_CEFF_OUT)]
  while { [gets $stream line] >= 0 } {
    lassign [split $line \t] tile pin port driver arc ceff
    if { ![dict exists $flat [list $tile $pin $arc]] } {
      puts "FAIL  $corner: $tile/$pin, arc $arc of $driver has no flat figure"
      exit 1
    }
    set rf [expr { [string index $arc end] eq "^" ? "rise" : "fall" }]
    set shielded_part [expr { $ceff - [dict get $flat [list $tile $pin $arc]] }]
    if { ![dict exists $worst $pin $rf] || $shielded_part > [dict get $worst $pin $rf] } {
      dict set worst $pin $rf $shielded_part
    }
  }
  close $stream
  set target [open $::env(HANDOFF_PIN_CAPS) w]
  foreach pin $shielded {
    set lumped [get_property [get_lib_pins */srf_tile/$pin] capacitance]
    set row [list $pin [format %.4f $lumped]]
    foreach rf {rise fall} {
      if { ![dict exists $worst $pin $rf] } {
        puts "FAIL  $corner: no $rf arc measured at $pin"
        exit 1
      }
      set part [dict get $worst $pin $rf]
      if { $part < 0.0 || $part >= $lumped } {
        puts [format "FAIL  %s: %s shields %.3f fF of its %.3f fF on the %s edge" $corner $pin $part $lumped $rf]
        exit 1
      }
      lappend row [format %.4f [expr { $lumped - $part }]]
    }
    puts $target [join $row \t]
    puts [format "%-20s lumped %7.3f fF, effective %7.3f fF rise, %7.3f fF fall" $pin $lumped {*}[lrange $row 2 3]]
  }
  close $target
}

puts [format "PASS  %s: %s effective capacitance of %d driver arcs at %d shielded pins of 8 copies in %d s" \
  $corner $side $rows [llength $shielded] [expr { [clock seconds] - $started }]]
