read_db $::env(SECTION_DB)

# VIEW
# The picture is drawn without the GUI, which writes no image on this host. The supply straps above M4
# are hidden, so that the placed cells of the strips show beside the tiles.
set options {}
foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(SECTION_IMAGE_WIDTH) {*}$options $::env(SECTION_IMAGE)
if { ![file exists $::env(SECTION_IMAGE)] } {
  error "no picture written to $::env(SECTION_IMAGE)"
}
