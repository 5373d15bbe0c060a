# PARASITICS BY CORNER
# The stock report reads the SPEF once for all corners, which leaves fast-corner hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

source $::env(TILE_REPORT_TCL)
report_tile 6_final
