source [file join $::env(TILE_SDC_DIR) srf_tile_func.sdc]

# SCAN ENABLE
# The flow leaves the enable free, so that the scan input paths get hold repair too.
unset_case_analysis [get_ports scan_en_in]

# The enable runs from scan_en_in to scan_en_out through buffers alone, across the full width of the
# tile, and its functional budgets leave no time for that. It never changes in functional use and is
# held by case analysis in both sign-off modes, so the flow lowers the output budget to 300 ps. That
# leaves the feedthrough 270 ps, and eight tiles in series stay well inside the 10 ns shift period.
set_output_delay {*}$outside -max 300 [get_ports scan_en_out]
