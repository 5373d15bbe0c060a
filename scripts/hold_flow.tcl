source $::env(SCRIPTS_DIR)/load.tcl

proc require { name } {
  if { ![file readable $name] } {
    puts "FAIL  input: cannot read $name"
    exit 1
  }
  return $name
}

# DATABASE AS THE FLOW LOADS IT
# The tile's Liberty views join each corner through SLOW_LIB_FILES and FAST_LIB_FILES of config.mk.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [require $::env(HOLD_FLOW_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl
# The clock tree hook estimates clock wires on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# CONSTRAINTS
# Sign-off's own constraints, not the flow's with its repair margins, so that the slack differs from
# sign-off's only by the flow's placement and parasitic estimates.
set ::clock_tree_built 1
source [require $::env(HOLD_FLOW_SDC)]
set parasitics $::env(HOLD_FLOW_PARASITICS)
if { $parasitics ni {placement global_routing} } {
  puts "FAIL  input: parasitics $parasitics is neither placement nor global_routing"
  exit 1
}
if { $parasitics eq "global_routing" && ![grt::have_routes] } {
  puts "FAIL  input: $::env(HOLD_FLOW_DB) holds no global routes"
  exit 1
}
estimate_parasitics -$parasitics

# HOLD BY ENDPOINT AT FF
set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint\tstartpoint\thold_slack_ps"
set count 0
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000] {
  set start [get_full_name [[[$end path] start_path] pin]]
  puts $table [format "%s\t%s\t%.4f" [get_full_name [$end pin]] $start [sta::time_sta_ui [$end slack]]]
  incr count
}
close $table
set worst [lindex [find_timing_paths -path_delay min -scenes fast] 0]
puts [format "Hold in the flow at FF (%s): %d endpoints, worst %+.4f ps at %s" $parasitics $count \
  [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
