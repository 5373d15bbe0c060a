# The markers of sign-off's routing report in folder, as {rule layer nets x y} in um. A missing or
# unreadable report stops the caller.
proc routing_markers { folder } {
  if { ![file exists $folder/report.json] || ![file exists $folder/routing/violations.txt] } {
    error "no routing report in $folder"
  }
  set file [open $folder/report.json]
  set report [read $file]
  close $file
  # A clean check has one item "rules" with the count, a failing one an item "rules/RULE/LAYER" a rule.
  set counts [regexp -all -inline {"name":\s*"rules/[^"]+",\s*"status":\s*"\w+",\s*"text":\s*"(\d+) in } $report]
  if { [regexp {"name":\s*"rules",\s*"status":\s*"\w+",\s*"text":\s*"(\d+) violations"} $report -> count] } {
  } elseif { [llength $counts] } {
    set count [tcl::mathop::+ {*}[lmap {match number} $counts { set number }]]
  } else {
    error "the routing report in $folder gives no count of rule violations"
  }
  set markers {}
  set file [open $folder/routing/violations.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if { $line eq "" } {
      continue
    }
    if { ![regexp {^([^/: ]+)/(\w+): (.+) at (\S+) (\S+) um$} $line -> rule layer names x y]
         || ![string is double $x] || ![string is double $y] } {
      error "cannot read the routing report's line '$line'"
    }
    lappend markers [list $rule $layer [split [string map {" and " "\n"} $names] \n] $x $y]
  }
  if { [llength $markers] != $count } {
    error "the routing report lists [llength $markers] markers against its count of $count"
  }
  return $markers
}
