set corner $::env(HANDOFF_CORNER)
set started [clock seconds]
source [file join [file dirname [info script]] wrapper.tcl]

# ONE CORNER
handoff_corner_libraries $corner
read_db $::env(HANDOFF_TILE_DB)
read_spef $::env(HANDOFF_TILE_SPEF)

# CONSTRAINTS
# The views' own constraints and clock slew, as the tile's view script sets them for this corner.
set ::clock_tree_built 1
set ::env(TILE_SDC_DIR) $::env(HANDOFF_SDC_DIR)
read_sdc [file join $::env(HANDOFF_SDC_DIR) srf_tile_views.sdc]
set_propagated_clock [all_clocks]
set_input_transition $::env(HANDOFF_CLOCK_SLEW) [get_ports clk]
set_output_delay 0 -clock clk [all_outputs]

# The released views carry no derates on their clocked output and feedthrough arcs, because the top
# derates them when it reads a view. The early arcs are the plain earliest arrivals to match.
unset_timing_derate
read_spef $::env(HANDOFF_TILE_SPEF)

# FEEDTHROUGHS
# Every combinational arc of the late view is measured from its input, launched at the clock edge.
set feedthroughs {}
set stream [open $::env(HANDOFF_TILE_LIB)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*pin\("(.*)"\)} $line -> pin] } {
  } elseif { [regexp {related_pin : "(.*)";} $line -> related] } {
  } elseif { [regexp {timing_type : combinational;} $line] } {
    lappend feedthroughs $related $pin
  }
}
close $stream
foreach {input output} $feedthroughs {
  set_input_delay 0 -clock clk [get_ports $input]
}

# ARRIVALS
set target [open $::env(HANDOFF_EARLY_ARRIVALS) w]
set rows 0
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set origins [list clk]
  foreach {input output} $feedthroughs {
    if { $output eq $name } {
      set origins [list $input]
    }
  }
  foreach from $origins {
    foreach rf {rise fall} {
      set early [handoff_arrival $from $name $rf min]
      set late [handoff_arrival $from $name $rf max]
      if { $late eq "" && $early eq "" } {
        continue
      }
      if { $late eq "" || $early eq "" } {
        puts "FAIL  $corner: $name from $from ($rf) has only one of its early and late arrivals"
        exit 1
      }
      puts $target [join [list $name $from $rf [format %.3f $early] [format %.3f $late]] \t]
      incr rows
    }
  }
}
close $target

if { $rows == 0 } {
  puts "FAIL  $corner: no clocked output found"
  exit 1
}
puts [format "PASS  %s: plain early and late arrivals of %d tile output edges (%d feedthroughs) at %s ps clock slew in %d s" \
  $corner $rows [expr { [llength $feedthroughs] / 2 }] $::env(HANDOFF_CLOCK_SLEW) [expr { [clock seconds] - $started }]]
