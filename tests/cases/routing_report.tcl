source flow/srf_section/routing_report.tcl

set root $::env(ROUTING_REPORT_TEST)
# A failing report as sign-off writes it: an item for each rule and layer with its count.
proc report { name counts lines } {
  global root
  file mkdir $root/$name/routing
  set items [lmap {rule count} $counts { string cat "{\"name\": \"rules/$rule\",\n \"status\": \"fail\",\n \"text\": \"$count in violations.txt\"}" }]
  set file [open $root/$name/report.json w]
  puts $file "{\"checks\": {\"routing\": {\"status\": \"fail\", \"items\": \[[join $items ", "]\]}}}"
  close $file
  set file [open $root/$name/routing/violations.txt w]
  puts -nonewline $file [join $lines \n]
  close $file
  return $root/$name
}

set eol {Lef58EolKeepOut/M4: clk_west_quarter_2_net and u_edge_west/_0586_ at 15.415 51.744 um}
set failures 0
proc expect { name folder pattern } {
  global failures
  set failed [catch { routing_markers $folder } result]
  if { $pattern eq "" ? $failed : !$failed || ![string match $pattern $result] } {
    puts "FAIL  $name: $result"
    incr failures
  } else {
    puts "PASS  $name: [expr { $failed ? $result : "[llength $result] markers, first [lindex $result 0]" }]"
  }
}

expect "good report" [report good {Lef58EolKeepOut/M4 1 Lef58Spacing/M2 1} [list $eol {Lef58Spacing/M2: net_a at 1.0 2.5 um}]] ""
expect "no report" $root/missing "no routing report in *"
expect "unreadable line" [report garbled {Lef58EolKeepOut/M4 1} [list {Lef58EolKeepOut M4 somewhere}]] "cannot read *"
expect "count mismatch" [report short {Lef58EolKeepOut/M4 2} [list $eol]] "*lists 1 markers against its count of 2"
file mkdir $root/nocount/routing
close [open $root/nocount/report.json w]
close [open $root/nocount/routing/violations.txt w]
expect "no count" $root/nocount "*gives no count*"
exit [expr { $failures > 0 }]
