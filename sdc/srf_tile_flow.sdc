source [file join $::env(TILE_SDC_DIR) srf_tile_func.sdc]

# SCAN ENABLE
# The flow leaves the enable free, so that the scan input paths get hold repair too.
unset_case_analysis [get_ports scan_en_in]

# The enable never changes in functional use and is held by case analysis in both sign-off modes, so
# no sign-off run times it. The flow takes it at the clock edge, because its 400 ps budget would
# otherwise have repair build up the enable tree for the clock gates' 96 ps test enable setup.
set_input_delay {*}$outside -max 0 [get_ports scan_en_in]

# It runs from scan_en_in to scan_en_out through buffers alone, across the full width of the tile,
# and its functional budgets leave no time for that. The flow lowers the output budget to 300 ps, so
# the feedthrough keeps 670 ps and eight tiles in series stay well inside the 10 ns shift period.
set_output_delay {*}$outside -max 300 [get_ports scan_en_out]

# TAP REQUESTS
# The section takes the request budgets from a register whose clock path shares 230 to 264 ps of the
# section's tree with the capture's, with no common path credit, so hold at the request registers
# behind the clock gates reads up to 26.4 ps worse there than in the tile alone. The flow repairs the
# data and stream selects against an input 16 ps early for all eight copies. The enables stay out,
# because their hold buffers would sit ahead of the request gate's enable. Sign-off and the views keep
# the budget itself.
if { ![info exists ::tile_views] } {
  set_input_delay {*}$outside -min -16 [get_ports {tap_wr_data* tap_rd*_stream* tap_wr_stream*}]
}
