proc require { name } {
  if { ![file readable $name] } {
    puts "FAIL  input: cannot read $name"
    exit 1
  }
  return $name
}

# LIBRARIES, LAYOUT AND PARASITICS
# The session follows the top's sign-off at one corner: the layout, then the SPEF, then the SDC.
if { [llength $::env(HOLD_LIBS)] == 0 } {
  puts "FAIL  input: no Liberty files"
  exit 1
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty [require $lib]
}
read_db [require $::env(HOLD_TOP_DB)]
read_spef [require $::env(HOLD_TOP_SPEF)]
set ::clock_tree_built 1
source [require $::env(HOLD_SDC)]

# HOLD BY ENDPOINT
set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint\tstartpoint\thold_slack_ps"
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 10000000] {
  set start [get_full_name [[[$end path] start_path] pin]]
  puts $table [format "%s\t%s\t%.4f" [get_full_name [$end pin]] $start [sta::time_sta_ui [$end slack]]]
  incr count
}
close $table
set worst [lindex [find_timing_paths -path_delay min] 0]
puts [format "Hold on the views: %d endpoints, worst %+.4f ps at %s" $count \
  [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]

# HOLD BUFFERS BY SINK
# Each hold buffer is followed through buffers, inverters and other hold buffers to the first pins that
# are not, which are register inputs, tile pins, output ports or logic.
if { [info exists ::env(HOLD_BUFFERS)] && $::env(HOLD_BUFFERS) ne "" } {
  set block [ord::get_db_block]
  set buffers [open $::env(HOLD_BUFFERS) w]
  puts $buffers "buffer\tsinks"
  set total 0
  foreach inst [$block getInsts] {
    if { ![regexp {^hold\d+$} [$inst getName]] } {
      continue
    }
    incr total
    set sinks {}
    set waiting [list [$inst findITerm Y]]
    while { [llength $waiting] } {
      set output [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      set net [$output getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        set cell [get_lib_cells -quiet */[$master getName]]
        set through 0
        if { ![$master isBlock] && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter]) } {
          set through 1
        }
        if { $through } {
          foreach next [$sink getITerms] {
            if { [$next isOutputSignal] } {
              lappend waiting $next
            }
          }
        } else {
          lappend sinks "[$sink getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    puts $buffers "[$inst getName]\t[join [lsort -unique $sinks] { }]"
  }
  close $buffers
  puts "Hold buffers: $total"
  if { $total == 0 } {
    puts "FAIL  no hold buffer found"
    exit 1
  }
}
