source [file join [file dirname [info script]] aon.tcl]

# PD_AON FILL
# Fill cells in the fence join PD_AON, so that they run on VDD_AON like their neighbours.
puts "PD_AON: [aon_adopt_placed] fill and other cells adopted"
global_connect
aon_check 1
