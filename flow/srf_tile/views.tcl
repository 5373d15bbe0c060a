# ONE CORNER
# Each view comes from a session with only its own corner loaded. With several, every view gets the
# slow clock-to-output, which hides hold at the top.
set corner $::env(TILE_VIEW_CORNER)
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

# VIEWS
set views $::env(TILE_VIEWS)
write_timing_model -library_name srf_tile_$corner -cell_name srf_tile [file join $views srf_tile_$corner.lib]
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $views srf_tile.lef]
}
report_checks -path_delay min_max -digits 1
