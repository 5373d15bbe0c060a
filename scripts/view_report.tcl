# LIBRARIES AND NETLIST
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_TOP_NETLIST)
link_design srf_section
read_spef $::env(VIEW_TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_TOP_SPEF)

# PATHS
foreach pin $::env(VIEW_REPORT) {
  report_checks -path_delay $::env(VIEW_PATH_DELAY) -to [get_pins $pin] -format full_clock_expanded -digits 1
}
