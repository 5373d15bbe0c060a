source [file join [file dirname [info script]] aon.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# PORT BUDGETS AFTER THE TREE
# The flow SDC is read again, now against the registers' mean clock arrival. Its input delays then
# carry a reference pin, and sdc.tcl refuses to replace those, so it is read only here.
set ::clock_tree_built 1
source $::env(SECTION_SDC)
estimate_parasitics -placement
section_report 4_cts_tree

# SETUP AND HOLD
# Every input and output register misses hold by up to 60 ps at FF. The port delays count from a
# register's clock arrival, about 500 ps of tree that the timer derates by 5% each way with no common
# path credit, so the capture clock can come 50 ps after the reference. The kit's delay cells, which
# the platform's dont-use list bars with every other xp cell, fix each with one or two cells where
# plain buffers take four.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40

# PD_AON MEMBERS
# Repair buffers on always-on nets join PD_AON before legalization.
puts "PD_AON: [aon_adopt_buffers] buffers and [aon_adopt_named] other cells adopted"
global_connect
aon_check
detailed_placement
check_placement -verbose
aon_check 1
estimate_parasitics -placement

# REPORT
section_report 4_cts
