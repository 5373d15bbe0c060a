set corner $::env(HANDOFF_CORNER)
set bound $::env(HANDOFF_SHIELD_BOUND)
set started [clock seconds]
source [file join [file dirname [info script]] wrapper.tcl]

# ONE CORNER
# The corner's libraries give the load pin capacitances. The wires come from the tile's own SPEF.
handoff_corner_libraries $corner
read_db $::env(HANDOFF_TILE_DB)
set inputs [lmap port [get_ports -filter "direction == input" *] { get_full_name $port }]

# SPEF
# Only the nets of input ports are kept: every node's ground and coupling capacitance, the resistors,
# and the load pins. Coupling capacitance counts as grounded at both ends, as the timer reads it.
set names {}
set nets {}
set section ""
set net ""
set stream [open $::env(HANDOFF_TILE_SPEF)]
proc spef_name { token } {
  upvar names names
  if { [regexp {^(\*\d+)(:.*)?$} $token -> index rest] && [dict exists $names $index] } {
    return "[dict get $names $index]$rest"
  }
  return [string map {\\ {}} $token]
}
while { [gets $stream line] >= 0 } {
  set fields [regexp -inline -all {\S+} $line]
  if { [llength $fields] == 0 } {
    continue
  }
  set head [lindex $fields 0]
  switch -- $head {
    *NAME_MAP { set section names; continue }
    *PORTS { set section ports; continue }
    *D_NET {
      set section net
      set net [spef_name [lindex $fields 1]]
      set port ""
      set loads {}
      set capacitance {}
      set resistors {}
      continue
    }
    *CONN - *CAP - *RES { set part $head; continue }
    *END {
      if { $section eq "net" && $port ne "" } {
        dict set nets $port [list $loads $capacitance $resistors]
      }
      set section ""
      continue
    }
  }
  if { $section eq "names" && [regexp {^\*\d+$} $head] } {
    dict set names $head [string map {\\ {}} [lindex $fields 1]]
  } elseif { $section eq "net" && $part eq "*CONN" } {
    if { $head eq "*P" && [lindex $fields 2] eq "I" } {
      set port [spef_name [lindex $fields 1]]
    } elseif { $head eq "*I" && [lindex $fields 2] eq "I" } {
      lappend loads [spef_name [lindex $fields 1]]
    }
  } elseif { $section eq "net" && $part eq "*CAP" } {
    set value [expr { [lindex $fields end] * 1000.0 }]
    foreach node [lrange $fields 1 end-1] {
      set node [spef_name $node]
      set before [expr { [dict exists $capacitance $node] ? [dict get $capacitance $node] : 0.0 }]
      dict set capacitance $node [expr { $before + $value }]
    }
  } elseif { $section eq "net" && $part eq "*RES" } {
    lappend resistors [spef_name [lindex $fields 1]] [spef_name [lindex $fields 2]] [lindex $fields 3]
  }
}
close $stream

# TIME CONSTANT
# The resistance from the pin to every node, and the sum of each node's capacitance times that
# resistance, load pins included. It is the Elmore delay of the net's charge as seen from the pin, and
# the part of the capacitance that sits behind the wire grows with it.
set rows {}
set missing {}
foreach pin $inputs {
  if { ![dict exists $nets $pin] } {
    lappend missing $pin
    continue
  }
  lassign [dict get $nets $pin] loads capacitance resistors
  set neighbours {}
  foreach {from to ohms} $resistors {
    dict lappend neighbours $from $to $ohms
    dict lappend neighbours $to $from $ohms
  }
  set distance [dict create $pin 0.0]
  set queue [list $pin]
  while { [llength $queue] > 0 } {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { ![dict exists $neighbours $node] } {
      continue
    }
    foreach {next ohms} [dict get $neighbours $node] {
      set through [expr { [dict get $distance $node] + $ohms }]
      if { ![dict exists $distance $next] || $through < [dict get $distance $next] } {
        dict set distance $next $through
        lappend queue $next
      }
    }
  }
  set wire 0.0
  set tau 0.0
  dict for {node farads} $capacitance {
    if { [dict exists $distance $node] } {
      set wire [expr { $wire + $farads }]
      set tau [expr { $tau + $farads * [dict get $distance $node] }]
    }
  }
  set load_capacitance 0.0
  set first ""
  foreach load $loads {
    lassign [split $load :] instance terminal
    set cell [get_property [get_cells $instance] ref_name]
    set farads [get_property [lindex [get_lib_pins */$cell/$terminal] 0] capacitance]
    if { ![dict exists $distance $load] } {
      puts "FAIL  $corner: load $load of $pin is not connected in the SPEF"
      exit 1
    }
    set ohms [dict get $distance $load]
    set load_capacitance [expr { $load_capacitance + $farads }]
    set tau [expr { $tau + $farads * $ohms }]
    if { $first eq "" || $ohms < $first } {
      set first $ohms
    }
  }
  if { $first eq "" } {
    puts "FAIL  $corner: input $pin has no load in the SPEF"
    exit 1
  }
  # fF times ohms is 1e-3 ps
  lappend rows [list $pin [format %.1f $first] [format %.3f $wire] [format %.3f $load_capacitance] \
    [format %.3f [expr { $tau / 1000.0 }]]]
}
if { [llength $missing] > 0 || [llength $rows] == 0 } {
  puts "FAIL  $corner: [llength $missing] of [llength $inputs] tile inputs have no net in the SPEF ([lrange $missing 0 4])"
  exit 1
}

# LIST
# Every input at or above the bound is a shielded pin. The whole table goes with it for reading.
set rows [lsort -real -decreasing -index 4 $rows]
set target [open $::env(HANDOFF_SHIELDED) w]
set table [open $::env(HANDOFF_TILE_INPUTS) w]
set shielded {}
foreach row $rows {
  puts $table [join $row \t]
  if { [lindex $row 4] >= $bound } {
    puts $target [join $row \t]
    lappend shielded [lindex $row 0]
  }
}
close $table
close $target
puts [format "PASS  %s: %d tile inputs, %d with a wire time constant of %.2f ps or more in %d s: %s" $corner \
  [llength $rows] [llength $shielded] $bound [expr { [clock seconds] - $started }] [join $shielded " "]]
