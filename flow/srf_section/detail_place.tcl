source [file join [file dirname [info script]] aon.tcl]

# PD_AON MEMBERS
# Repair buffers on always-on nets join PD_AON before legalization, so they are placed inside the fence
# and run on VDD_AON.
puts "PD_AON: [aon_adopt_buffers] buffers and [aon_adopt_named] other cells adopted"
global_connect
aon_check
