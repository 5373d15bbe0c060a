# SCAN SEGMENTS
# Eight segments run east and eight west, each pair in the strip around its ports' bit band. The
# stitching touches only SI pins and the scan ports and the enable tree only SE pins, so their order
# is free. Hold repair must come later, since it would buffer the SI loops that the scan swap left.
source $::env(SCAN_CHAINS_TCL)
set segments {}
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  lappend segments [list "scan_in_e\[$chain\]" "scan_out_e\[$chain\]" east]
  lappend segments [list "scan_in_w\[$chain\]" "scan_out_w\[$chain\]" west]
}
stitch_scan_segments $segments BUFx2_ASAP7_75t_R 1.0

# SCAN ENABLE TREE
# 8 columns by 12 rows of bins, about 50 SE pins a leaf buffer.
source $::env(ENABLE_TREE_TCL)
build_enable_tree scan_en_in 8 12 BUFx6f_ASAP7_75t_R
