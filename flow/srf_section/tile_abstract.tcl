read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]

# ROUTING LAYERS OF THE TILE
# The tile routes M1 to M6 over its whole outline, including the margin that a
# placed database leaves empty, so every such layer is blocked up to the edge.
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)

puts [format "Tile abstract from %s: %.3f x %.3f um, %d pins" [file tail $::env(TILE_DB)] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]
