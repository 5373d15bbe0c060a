source $::env(TILE_REPORT_TCL)
report_tile 5_1_grt
