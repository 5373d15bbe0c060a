# SCAN ENABLE TREE
# 8 columns by 12 rows of bins, about 50 SE pins a leaf buffer.
source $::env(ENABLE_TREE_TCL)
build_enable_tree scan_en_in 8 12 BUFx6f_ASAP7_75t_R
