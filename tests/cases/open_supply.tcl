read_db $::env(TILE_DB)
set block [ord::get_db_block]

# OPEN SUPPLY
# One placed register loses its power pin, which the floorplan check must refuse.
foreach inst [$block getInsts] {
  if { [string match {SDFH*} [[$inst getMaster] getName]] } {
    break
  }
}
foreach iterm [$inst getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
  }
}
puts "disconnected the power pin of [$inst getName]"
write_db $::env(TILE_OPEN)
