read_db $::env(TILE_DB)
set block [ord::get_db_block]

# BROKEN CHAIN
# One scan flop takes its scan input from its own output again, as before stitching, which cuts its
# segment in two. The floorplan check must refuse it.
foreach inst [$block getInsts] {
  if { [string match {SDFH*} [[$inst getMaster] getName]] } {
    break
  }
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm QN] getNet]
puts "looped the scan input of [$inst getName]"
write_db $::env(TILE_BROKEN)
