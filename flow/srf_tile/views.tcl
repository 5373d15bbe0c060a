# ONE CORNER
# Each view comes from a session with only its own corner loaded. With several, every view gets the
# slow clock-to-output, which hides hold at the top.
set corner $::env(TILE_VIEW_CORNER)
set started [clock seconds]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [file join $::env(TILE_SDC_DIR) srf_tile_views.sdc]
set_propagated_clock [all_clocks]

# The section's clock leaves reach the tile's clk pin at 18 to 22 ps of slew at SS, 13 to 16 at TT and
# 11 to 12 at FF (run E3). Each view takes its own corner's, because the checks carry the tile's clock
# latency. With 20 ps at every corner, the setup checks at TT and FF read about 3 ps below flat timing.
set_input_transition [dict get {slow 20 typical 14 fast 11.5} $corner] [get_ports clk]
# Port loads set after the parasitics are timed wrongly until they are read again.
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# WORST PATHS
report_checks -path_delay min_max -digits 1

# VIEWS
# write_timing_model sets every timing derate aside while it works, so each setup and hold check is
# measured again with the derates in force. Clocked output and feedthrough arcs stay as written,
# because the top derates them itself when it reads the view.
set views $::env(TILE_VIEWS)
set raw [file join $views srf_tile_$corner.raw]
write_timing_model -library_name srf_tile_$corner -cell_name srf_tile $raw
source [file join [file dirname [info script]] .. common derate_model.tcl]

# In the section the port buffers and the neighbours' outputs drive the inputs with 5 to 273 ps of
# slew (E3 at SS to FF, the scan inputs the slowest), and the request pins pass hold buffers first, so
# every check is a table on the input transition. The axis covers that range at every corner.
set transitions {4 12 30 70 150 300}
set figures [derate_model::measure $corner clk $raw plain $transitions]
derate_model::write $corner $raw [file join $views srf_tile_$corner.lib] $figures \
  "setup and hold arcs carry the OCV derates of the functional constraints"
file delete $raw

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $views srf_tile.lef]
}
puts "Views $corner written in [expr { [clock seconds] - $started }] s"
