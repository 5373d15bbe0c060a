# TILE INSTANCES
# The front end gives the black-box tile its generate loop variable as a
# parameter, and the netlist readers reject a parameter on a cell instance.
# Drop every parameter from the tile instances.
set tile_cells [tee -q -s result.string dump t:srf_tile]
set names {}
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $tile_cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:srf_tile
}
