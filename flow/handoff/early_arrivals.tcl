set corner $::env(HANDOFF_CORNER)
set started [clock seconds]
source [file join [file dirname [info script]] wrapper.tcl]

# ONE CORNER
handoff_corner_libraries $corner

# The tile's early view serves the min paths through the tiles, its late view the max paths.
read_liberty -max $::env(HANDOFF_TILE_LIB)
read_liberty -min $::env(HANDOFF_TILE_EARLY_LIB)
read_db $::env(HANDOFF_SECTION_DB)

# CONSTRAINTS
# The functional mode's clocks, case analysis, derates and port loads, without its crossing
# exceptions. The hold exception on the clamps would otherwise leave wb_out with no early arrival
# from ring_clk, and a chip that times that crossing reads one. Loads go on before the parasitics.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins u_tile_*/scan_en_out]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_load 10 [all_outputs]

# Each output is captured by its own interface's clock alone, so that every launch is at the clock's
# first edge and the arrival counts from zero.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set_output_delay 0 -clock [expr { [string match ring_* $name] || [string match pwr_* $name] ? "ring_clk" : "clk" }] $port
}
read_spef $::env(HANDOFF_SECTION_SPEF)

# ARRIVALS
# Each edge of every output from each clock, the earliest and the latest, with the derates of the
# functional constraints, at 10 fF and again at 30 fF. The second load gives each table the load slope
# of the output net as well as that of its driver. The parasitics are read again after the load change.
set arrivals {}
foreach load {10 30} {
  if { $load != 10 } {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_SECTION_SPEF)
  }
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach clock {clk ring_clk} {
      foreach rf {rise fall} {
        set late [handoff_arrival $clock $name $rf max]
        set early [handoff_arrival $clock $name $rf min]
        if { $late eq "" && $early eq "" } {
          continue
        }
        if { $late eq "" || $early eq "" } {
          puts "FAIL  $corner: $name from $clock ($rf) at $load fF has only one of its early and late arrivals"
          exit 1
        }
        dict lappend arrivals [list $name $clock $rf] [format %.3f $early] [format %.3f $late]
      }
    }
  }
}

set target [open $::env(HANDOFF_EARLY_ARRIVALS) w]
dict for {key values} $arrivals {
  if { [llength $values] != 4 } {
    puts "FAIL  $corner: [join $key { }] measured at only one of the two loads"
    exit 1
  }
  puts $target [join [concat $key $values] \t]
}
close $target

if { [dict size $arrivals] == 0 } {
  puts "FAIL  $corner: no clocked output found"
  exit 1
}
puts "PASS  $corner: early and late arrivals of [dict size $arrivals] output edges at 10 and 30 fF in [expr { [clock seconds] - $started }] s"
