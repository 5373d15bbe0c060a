source [file join [file dirname [info script]] aon.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# EXTRACTED PARASITICS
# The flow reads the extracted parasitics once, into the first corner alone, so each corner reads them
# again here.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

# REPORT
aon_check 1
# The tile's released views carry a table of its segments, which gives each chain's parity.
scan_report $::env(SECTION_SCAN_CHAINS) [file join $::env(REPORTS_DIR) scan_chains.tsv] \
  [file join [file dirname $::env(TILE_LEF)] srf_tile_chains.tsv]
section_report 6_final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > [file join $::env(REPORTS_DIR) 6_final_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > [file join $::env(REPORTS_DIR) 6_final_hold.rpt]
