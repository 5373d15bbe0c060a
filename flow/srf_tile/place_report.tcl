set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
file delete $report

# FLOW CONSTRAINTS
# The enable is free here, so the scan enable tree is timed against the functional period.
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en_in]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
puts [format "Functional mode after placement: setup %.1f ps, hold %.1f ps (ideal clock)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_case_analysis [get_ports scan_en_in]

# CELLS
# Counted without taps and end caps, which are physical only.
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] } {
    continue
  }
  dict incr counts total
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    dict incr counts $vt
  }
  switch -glob $master {
    SDF* - DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
  }
}
set total [dict get $counts total]
puts "Cells after placement: [dict get $counts total] ([dict get $counts flops] flops,\
  [dict get $counts clock_gates] clock gates, [dict get $counts buffers] buffers,\
  [dict get $counts inverters] inverters), RVT [dict get $counts R], LVT [dict get $counts L],\
  SLVT [dict get $counts SL] ([format %.1f [expr { 100.0 * [dict get $counts SL] / $total }]]%, limit 32%)"
