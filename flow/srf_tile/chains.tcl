# Each segment's ports, length and inversion parity, for the scan shift simulation.
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
source [file join [file dirname [info script]] .. common scan_chains.tcl]

set file [open $::env(TILE_CHAIN_TABLE).part w]
puts $file [join {segment scan_in scan_out flops inversions parity first_flop last_flop} \t]
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  foreach direction {e w} {
    set in_port "scan_in_${direction}\[$chain\]"
    lassign [trace_scan_segment $in_port scan_out*] end flops inversions problem
    if { $end != "scan_out_${direction}\[$chain\]" } {
      error "segment $direction$chain does not reach its scan output: $problem"
    }
    puts $file [join [list $direction$chain $in_port $end [llength $flops] $inversions \
      [expr { $inversions % 2 ? "odd" : "even" }] [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
  }
}
close $file
file rename -force $::env(TILE_CHAIN_TABLE).part $::env(TILE_CHAIN_TABLE)
