set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set started [clock seconds]
set failures 0
set checks 0

# VERDICTS
proc verdict { pass text } {
  global failures checks
  incr checks
  if { $pass } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc require { name } {
  if { ![file readable $name] } {
    puts "FAIL  input: cannot read $name"
    exit 1
  }
  return $name
}

# The group of a path's start or end: a top port, a north strip copy, or the instance that heads its name.
proc side_of { pin } {
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] } {
    if { [string match tap_* $name] } {
      return "tap ports"
    }
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  if { [regexp {^(gen_north\[\d+\])} $name -> copy] } {
    return $copy
  }
  return [lindex [split $name /] 0]
}

proc format_ps { seconds } {
  return [format %+.1f [sta::time_sta_ui $seconds]]
}

# LIBRARIES AND NETLISTS
if { [llength $::env(FLAT_LIBS)] == 0 } {
  puts "FAIL  input: no Liberty files for $corner"
  exit 1
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty [require $lib]
}
read_verilog [require $::env(FLAT_TILE_NETLIST)]
read_verilog [require $::env(FLAT_TOP_NETLIST)]
link_design srf_section

# TILE INSTANCES
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile_$index]
  if { $cell eq "" || [get_property $cell ref_name] ne "srf_tile" || ![get_property $cell is_hierarchical] } {
    puts "FAIL  netlist: u_tile_$index is not an instance of the tile netlist's srf_tile"
    exit 1
  }
  lappend tiles u_tile_$index
}

# CELLS WITHOUT TIMING
set cells 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if { ![$cell is_leaf] } {
    continue
  }
  incr cells
  if { [$cell liberty_cell] eq "NULL" } {
    lappend black_boxes [get_full_name $cell]
  }
}
if { [llength $black_boxes] } {
  puts "FAIL  netlist: [llength $black_boxes] cells without a Liberty cell, first [lindex $black_boxes 0]"
  exit 1
}

# PARASITICS
proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {path spef} $::env(FLAT_TILE_SPEFS) {
    read_spef -path $path $spef
  }
}

require $::env(FLAT_TOP_SPEF)
foreach {path spef} $::env(FLAT_TILE_SPEFS) {
  require $spef
}
read_parasitics

# CONSTRAINTS
# The SDC takes its port budgets against the mean register arrival only once the tree is built. Its
# warnings are kept, because a name that matches nothing drops a constraint without stopping the run.
set sdc [require $::env(FLAT_SDC)]
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch { source $sdc } sdc_error]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if { $sdc_failed } {
  puts "FAIL  constraints: $sdc_error"
  exit 1
}
set_propagated_clock [all_clocks]

# Port loads set after the parasitics are timed wrongly until they are read again. The top's SPEF
# alone is not enough, because it drops the tiles' side of every net that crosses a tile's edge.
read_parasitics
set loaded [clock seconds]

puts "Flat $check, $mode at $corner: $cells cells, [llength $tiles] tiles, read in [expr { $loaded - $started }] s"

set sdc_warnings [lsearch -all -inline -regexp [split $sdc_report \n] {^(Warning|Error)}]
verdict [expr { [llength $sdc_warnings] == 0 }] [format "sdc: %s read with %d warnings%s" [file tail $sdc] \
  [llength $sdc_warnings] [expr { [llength $sdc_warnings] ? " ([lindex $sdc_warnings 0])" : "" }]]

# ANNOTATION
# The dummy loads of the clock trees have no net on their outputs, and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation] } {
  puts "FAIL  parasitics: no count in the annotation report"
  exit 1
}
set missing {}
set unconnected 0
foreach line [split $annotation \n] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    puts "FAIL  parasitics: the annotation report names $name, which is no pin"
    exit 1
  }
  if { [$pin net] eq "NULL" } {
    incr unconnected
    continue
  }
  dict incr missing [expr { [regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top" }]
}
set count [tcl::mathop::+ 0 {*}[dict values $missing]]
set where [join [lmap {owner number} [lsort -stride 2 -integer -index 1 -decreasing $missing] { string cat "$owner $number" }] ", "]
verdict [expr { $count <= $unannotated_limit }] [format "parasitics: %d drivers not or partly annotated%s,\
  limit %d, %d unconnected outputs left out" $count [expr { $where eq "" ? "" : " ($where)" }] \
  $unannotated_limit $unconnected]

# CONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift the registers
# behind every clock gate are unclocked here although the gate is open. Endpoints clocked by such a
# register, or fed by one through buffers, are counted apart, and any other unconstrained endpoint
# fails the check.
proc leaf_driver { pin } {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_leaf] && [$other is_driver] } {
      set driver $other
    }
  }
  $iterator finish
  return $driver
}

proc behind_open_gate { pin } {
  set driver [leaf_driver $pin]
  while { $driver ne "" } {
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if { $cell eq "NULL" } {
      return 0
    }
    if { [string match ICG* [$cell name]] } {
      return [expr { [sta::pin_sim_logic_value [$instance find_pin SE]] eq "1" }]
    }
    if { [$cell is_buffer] || [$cell is_inverter] } {
      set driver [leaf_driver [$instance find_pin A]]
    } elseif { [$instance find_pin CLK] ne "NULL" } {
      set driver [leaf_driver [$instance find_pin CLK]]
    } else {
      return 0
    }
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $setup_report \n] {^(Warning|Error)}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set gated 0
set loose {}
foreach line [split $endpoint_report \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    continue
  }
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    puts "FAIL  constraints: check_setup names $name, which is no pin"
    exit 1
  }
  set clock_pin [expr { [$pin is_top_level_port] ? "NULL" : [[$pin instance] find_pin CLK] }]
  if { [behind_open_gate $pin] || ($clock_pin ne "NULL" && [behind_open_gate $clock_pin]) } {
    incr gated
  } else {
    lappend loose $name
  }
}
if { [llength $loose] } {
  lappend warnings "[llength $loose] unconstrained endpoints, first [lindex $loose 0]"
  foreach name [lrange $loose 0 19] {
    puts "      unconstrained $name"
  }
}
verdict [expr { [llength $warnings] == 0 }] [format "constraints: check_setup %s, %d endpoints behind clock gates held open\
  left unclocked by OpenSTA" [expr { [llength $warnings] ? [join $warnings "; "] : "clean" }] $gated]

# WORST PATH PER GROUP
# A group without paths passes, except clk, which holds every hop register.
if { $check eq "timing" } {
  foreach group [sta::path_group_names] {
    if { $group eq "unconstrained" } {
      continue
    }
    set figures {}
    set pass 1
    foreach side {max min} name {setup hold} {
      set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
      if { [llength $ends] == 0 } {
        set pass [expr { $pass && $group ne "clk" }]
        lappend figures [format "%-5s %9s" $name none]
        continue
      }
      set end [lindex $ends 0]
      set pass [expr { $pass && [$end slack] >= 0 }]
      lappend figures [format "%-5s %9s ps at %s" $name [format_ps [$end slack]] [get_full_name [$end pin]]]
    }
    verdict $pass [format "group %-26s %s" $group [join $figures ", "]]
  }
}

# CROSSINGS
# Paths into each tile are grouped by their start, and paths out of it to the top by their end. With
# four paths kept for each endpoint, a crossing is not hidden behind a worse path of another group that
# ends on the same register. A search frees the path ends of the one before, so only figures are kept.
proc record { group side end } {
  global worst endpoints
  set slack [$end slack]
  set pin [get_full_name [$end pin]]
  dict set endpoints $group $pin 1
  if { ![info exists worst($group,$side)] || $slack < [lindex $worst($group,$side) 0] } {
    set worst($group,$side) [list $slack $pin]
  }
}

# FLAT_SKEW_TILES limits a skew reading to the crossings of the tiles that it names.
set searched $tiles
if { $check eq "skew" && [info exists ::env(FLAT_SKEW_TILES)] && $::env(FLAT_SKEW_TILES) ne "" } {
  set searched $::env(FLAT_SKEW_TILES)
  foreach tile $searched {
    if { $tile ni $tiles } {
      puts "FAIL  input: FLAT_SKEW_TILES names $tile, which is no tile"
      exit 1
    }
  }
}

set endpoints {}
set pairs {}
set sides [expr { $check eq "timing" ? {max min} : {min} }]
foreach tile $searched {
  set inputs [get_pins -filter "direction == input" $tile/*]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $tile/clk]]
  set outputs [get_pins -filter "direction == output" $tile/*]
  foreach side $sides {
    foreach end [find_timing_paths -through $inputs -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set start [[[$end path] start_path] pin]
      set from [side_of $start]
      record "$from -> $tile" $side $end
      if { $side eq "min" && [string match u_edge_* $from] && [get_property [$end pin] lib_pin_name] ne "SI" } {
        lappend pairs [list $from $tile [$start instance] [[$end pin] instance]]
      }
    }
    foreach end [find_timing_paths -through $outputs -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set start [[[$end path] start_path] pin]
      set to [side_of [$end pin]]
      if { $side eq "min" && ![$start is_top_level_port] && [regexp {^u_(tile|edge)_} $to]
           && [get_property [$end pin] lib_pin_name] ne "SI" } {
        lappend pairs [list $tile $to [$start instance] [[$end pin] instance]]
      }
      if { ![string match u_tile_* $to] } {
        record "$tile -> $to" $side $end
      }
    }
  }
}

# REQUIRED GROUPS
set expected {}
foreach tile $tiles {
  regexp {(\d+)$} $tile -> index
  lappend expected "tap ports -> $tile" "gen_north\[$index\] -> $tile"
}
foreach west [linsert $tiles 0 u_edge_west] east [concat $tiles u_edge_east] {
  lappend expected "$west -> $east" "$east -> $west"
}

# SLACK BY CROSSING
if { $check eq "timing" } {
  set groups $expected
  foreach group [lsort [dict keys $endpoints]] {
    if { $group ni $groups } {
      lappend groups $group
    }
  }
  foreach group $groups {
    set figures {}
    set pass 1
    foreach side {max min} name {setup hold} {
      if { ![info exists worst($group,$side)] } {
        set pass 0
        lappend figures [format "%-5s %9s" $name "no path"]
        continue
      }
      lassign $worst($group,$side) slack pin
      set pass [expr { $pass && $slack >= 0 }]
      lappend figures [format "%-5s %9s ps at %s" $name [format_ps $slack] $pin]
    }
    set count [expr { [dict exists $endpoints $group] ? [dict size [dict get $endpoints $group]] : 0 }]
    verdict $pass [format "%-30s %5d endpoints, %s" $group $count [join $figures ", "]]
  }
}

# SKEW ACROSS BOUNDARIES
# Each register's clock arrival is taken midway between its early and late arrival, which leaves out the
# OCV derates. Pairs are the launching and capturing registers of the crossing paths, and the skew is
# the west register's arrival less the east one's. Scan segments join whichever flops end and start
# them, so only the functional crossings are paired.
proc pin_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" } {
      error "no clock reaches [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

proc clock_arrival { instance } {
  set pin [$instance find_pin CLK]
  if { $pin eq "NULL" } {
    error "[get_full_name $instance] has no CLK pin"
  }
  return [pin_arrival $pin]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The pairs of one boundary with their arrivals worked out afresh: the count, the mean arrival on each
# side with its register count, the lowest and highest difference and the widest pair.
proc boundary_pairs { west east } {
  global pairs
  set arrivals {}
  set differences {}
  set widest {}
  foreach pair [lsort -unique $pairs] {
    lassign $pair from to launch capture
    if { $from eq $west && $to eq $east } {
      set west_register $launch
      set east_register $capture
    } elseif { $from eq $east && $to eq $west } {
      set west_register $capture
      set east_register $launch
    } else {
      continue
    }
    foreach side {west east} register [list $west_register $east_register] {
      set name [get_full_name $register]
      if { ![dict exists $arrivals $side $name] } {
        dict set arrivals $side $name [clock_arrival $register]
      }
    }
    set difference [expr { [dict get $arrivals west [get_full_name $west_register]] \
      - [dict get $arrivals east [get_full_name $east_register]] }]
    lappend differences $difference
    if { $widest eq "" || abs($difference) > abs([lindex $widest 0]) } {
      set widest [list $difference [get_full_name $west_register] [get_full_name $east_register]]
    }
  }
  if { [llength $differences] == 0 } {
    return {}
  }
  set west_times [dict values [dict get $arrivals west]]
  set east_times [dict values [dict get $arrivals east]]
  set ranges {}
  foreach times [list $west_times $east_times] {
    lappend ranges [expr { [tcl::mathfunc::min {*}$times] - [mean $times] }] [expr { [tcl::mathfunc::max {*}$times] - [mean $times] }]
  }
  return [list [llength $differences] [mean $west_times] [llength $west_times] [mean $east_times] [llength $east_times] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $widest $ranges]
}

if { $check eq "skew" } {
  puts [format "%-6s%-26s %5s %17s %17s %7s %15s" "" boundary pairs "west mean (regs)" "east mean (regs)" skew "pairs min, max"]
  set read_boundaries {}
  foreach west [linsert $tiles 0 u_edge_west] east [concat $tiles u_edge_east] {
    if { ([string match u_tile_* $west] && $west ni $searched) || ([string match u_tile_* $east] && $east ni $searched) } {
      continue
    }
    lappend read_boundaries [list $west $east]
    set figures [boundary_pairs $west $east]
    if { $figures eq "" } {
      verdict 0 [format "%-26s no crossing path" "$west | $east"]
      continue
    }
    lassign $figures count west_mean west_count east_mean east_count low high widest ranges
    verdict [expr { max(abs($low), abs($high)) <= $skew_limit }] [format "%-26s %5d %8.1f (%5d) %8.1f (%5d) %+7.1f %+7.1f, %+6.1f" \
      "$west | $east" $count $west_mean $west_count $east_mean $east_count [expr { $west_mean - $east_mean }] $low $high]
    puts [format "      widest pair %+.1f ps: %s against %s" {*}$widest]
    puts [format "      registers about their side's mean: west %+.1f to %+.1f ps, east %+.1f to %+.1f ps" {*}$ranges]
  }
  puts "Skew limit between neighbouring registers across a boundary: $skew_limit ps"
}

# TRIM CANDIDATES
# FLAT_TRIM names boundaries with a clock buffer each, and FLAT_TRIM_CELLS the cells to try in its
# place. Each cell is put in, the boundary's pairs are read again, and the buffer's own cell is put back.
if { $check eq "skew" && [info exists ::env(FLAT_TRIM)] && $::env(FLAT_TRIM) ne "" } {
  foreach {west east buffer} $::env(FLAT_TRIM) {
    set instance [get_cells -quiet $buffer]
    if { $instance eq "" || [list $west $east] ni $read_boundaries } {
      puts "FAIL  trim: no buffer $buffer or no reading of $west | $east"
      exit 1
    }
    set own [get_property $instance ref_name]
    foreach cell $::env(FLAT_TRIM_CELLS) {
      set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
      if { $library_cell eq "" } {
        puts "FAIL  trim: no cell $cell"
        exit 1
      }
      replace_cell $instance $library_cell
      sta::find_timing_cmd 0
      set figures [boundary_pairs $west $east]
      if { $figures eq "" } {
        puts "FAIL  trim: no crossing path of $west | $east with $cell"
        exit 1
      }
      puts [format "TRIM  %s | %s %s %s %+.2f %+.2f" $west $east $buffer $cell {*}[lrange $figures 5 6]]
    }
    replace_cell $instance [lindex [get_lib_cells */$own] 0]
  }
}

# LEAF WIRES
# FLAT_LEAVES names clock leaf buffers by pattern, a strip each. Every leaf's output arrival and its
# latest register's are given against the mean arrival of all the strip's registers.
if { $check eq "skew" && [info exists ::env(FLAT_LEAVES)] && $::env(FLAT_LEAVES) ne "" } {
  foreach pattern $::env(FLAT_LEAVES) {
    set leaves {}
    set registers {}
    foreach leaf [get_cells $pattern] {
      set output [get_pins [get_full_name $leaf]/Y]
      set times [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] { pin_arrival $pin }]
      if { [llength $times] == 0 } {
        puts "FAIL  leaves: [get_full_name $leaf] drives no register"
        exit 1
      }
      lappend registers {*}$times
      lappend leaves [list [get_full_name $leaf] [get_property $leaf ref_name] [llength $times] [pin_arrival $output] \
        [tcl::mathfunc::max {*}$times]]
    }
    set centre [mean $registers]
    foreach leaf [lsort -dictionary -index 0 $leaves] {
      lassign $leaf name cell count output latest
      puts [format "LEAF  %s %s %d registers: output %+.1f ps, latest register %+.1f ps against the strip's mean, wire %.1f ps" \
        $name $cell $count [expr { $output - $centre }] [expr { $latest - $centre }] [expr { $latest - $output }]]
    }
  }
}

# PATH REPORT
# FLAT_REPORT names an endpoint whose worst path is printed with both clock paths, for a record.
if { [info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne "" } {
  report_checks -path_delay [expr { $corner eq "fast" ? "min" : "max" }] -to [get_pins $::env(FLAT_REPORT)] \
    -format full_clock_expanded -digits 1
}

# SLACK BY ENDPOINT
# FLAT_SLACKS names a table of the worst path to every endpoint that a path from outside its own tile
# reaches, setup at SS and hold at FF, for comparing two builds.
if { [info exists ::env(FLAT_SLACKS)] && $::env(FLAT_SLACKS) ne "" } {
  set side [expr { $corner eq "fast" ? "min" : "max" }]
  set table [open $::env(FLAT_SLACKS) w]
  puts $table "endpoint\tstartpoint\t[expr { $side eq "min" ? "hold" : "setup" }]_slack_ps"
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set start [get_full_name [[[$end path] start_path] pin]]
    set pin [get_full_name [$end pin]]
    if { [regexp {^(u_tile_\d+)/} $start -> start_tile] && [string match $start_tile/* $pin] } {
      continue
    }
    puts $table [format "%s\t%s\t%.1f" $pin $start [sta::time_sta_ui [$end slack]]]
  }
  close $table
}

# SLACK AT LISTED PINS
# FLAT_PINS names a list of pins, ports and tile pins, one a line, and FLAT_PIN_SLACKS a table of the
# worst slack of the paths through each, setup at SS and hold at FF. A tile pin takes the worst of its
# loads inside the tile. A name that matches no pin stops the run.
if { [info exists ::env(FLAT_PINS)] && $::env(FLAT_PINS) ne "" } {
  set property [expr { $corner eq "fast" ? "slack_min" : "slack_max" }]
  set names [open [require $::env(FLAT_PINS)]]
  set table [open $::env(FLAT_PIN_SLACKS) w]
  puts $table "pin\t[expr { $corner eq "fast" ? "hold" : "setup" }]_slack_ps"
  set listed 0
  while { [gets $names name] >= 0 } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      puts "FAIL  pins: $name is no pin of the flat netlist"
      exit 1
    }
    set loads [list $pin]
    if { ![$pin is_top_level_port] && ![$pin is_leaf] } {
      set loads {}
      set iterator [$pin connected_pin_iterator]
      while { [$iterator has_next] } {
        set other [$iterator next]
        if { [$other is_leaf] && [$other is_load] && [string match [get_full_name [$pin instance]]/* [get_full_name $other]] } {
          lappend loads $other
        }
      }
      $iterator finish
    }
    set lowest ""
    foreach load $loads {
      set slack [get_property $load $property]
      if { $slack ne "" && $slack ne "INF" && ($lowest eq "" || $slack < $lowest) } {
        set lowest $slack
      }
    }
    if { $lowest eq "" } {
      puts "FAIL  pins: no timed path through $name"
      exit 1
    }
    puts $table [format "%s\t%.4f" $name $lowest]
    incr listed
  }
  close $names
  close $table
  puts "Slack at $listed listed pins written"
}

# SUMMARY
set elapsed [expr { [clock seconds] - $started }]
puts "Flat $check, $mode at $corner: [expr { $failures ? "FAIL" : "PASS" }], $failures of $checks checks failed,\
  run time $elapsed s (reading [expr { $loaded - $started }] s)"
exit [expr { $failures ? 1 : 0 }]
