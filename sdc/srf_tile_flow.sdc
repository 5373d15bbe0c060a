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
# The section times the requests against a register whose clock reaches it through about 250 ps of the
# section's tree, with no common path credit against the capture, so hold at the request registers
# behind the clock gates reads 25 ps worse in the section than in the tile alone. In run S8, flat
# timing at FF gave -10.7 ps from tap_wr_data[86] into tile 0's gen_hop[2] wr_data_q[22], where the
# tile alone gave +14.3 ps; the section's hold repair cannot add delay at a tile pin in its place. The
# tile keeps that margin for all eight copies: its flow repairs these inputs against an input 20 ps
# earlier than the functional budget. Sign-off and the views keep the budget itself.
if { ![info exists ::tile_views] } {
  set_input_delay {*}$outside -min -20 [get_ports {tap_wr_data* tap_rd*_stream* tap_wr_stream*}]
}
