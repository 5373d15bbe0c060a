source [file join [file dirname [info script]] grid.tcl]

# SUPPLY NETS
add_global_connection -net VDD_SW -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# GRID
# The M5 and M6 straps are the tile's supply pins. The top lands its M7 straps on the M6 ones.
define_pdn_grid -name tile -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  dict with ::strap_geometry $layer {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [strap_offset $layer] -starts_with POWER
  }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
