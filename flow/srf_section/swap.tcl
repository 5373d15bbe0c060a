# SCAN FLOPS
# The swap comes after the floorplan's timing repair, which would otherwise spend its time on the strips'
# scan enable nets of a thousand loads each before their trees are built.
source [file join [file dirname [info script]] scan.tcl]
scan_swap
