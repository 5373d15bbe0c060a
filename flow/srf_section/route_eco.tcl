# ROUTE ECO
# Each entry of SECTION_ROUTE_ECO names a signal net, a layer and a window in um. The net is routed
# again with the layer blocked over the window, and the blockage is then taken away again. The
# router keeps the other nets' wires as they are.
set entries $::env(SECTION_ROUTE_ECO)
if { [llength $entries] % 6 != 0 } {
  error "SECTION_ROUTE_ECO needs a net, a layer and four coordinates for each entry"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set blockages {}
set rerouted {}
foreach {name layer_name x1 y1 x2 y2} $entries {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    error "route ECO: no routed net $name"
  }
  set layer [$tech findLayer $layer_name]
  if { $layer eq "NULL" } {
    error "route ECO: no layer $layer_name"
  }
  lappend blockages [odb::dbObstruction_create $block $layer [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  lappend rerouted $net
}

global_route -start_incremental
foreach net $rerouted {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $rerouted {
  if { [$net getWire] eq "NULL" } {
    error "route ECO: [$net getName] left unrouted"
  }
  puts "Route ECO: [$net getName] routed again"
}
