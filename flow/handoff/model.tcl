set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set started [clock seconds]

# ONE CORNER
# Only this corner's libraries are loaded. With several, every view gets the slow clock-to-output.
if { [llength $::env(HANDOFF_LIBS)] == 0 } {
  puts "FAIL  no standard cell libraries for $corner"
  exit 1
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_TILE_LIB)
read_db $::env(HANDOFF_SECTION_DB)
read_spef $::env(HANDOFF_SECTION_SPEF)

# CONSTRAINTS
# Port loads set after the parasitics are timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SECTION_SPEF)

# MODEL WITHOUT DERATES
# write_timing_model sets every timing derate aside while it works, so its arcs have none.
set raw $model.raw
write_timing_model -library_name srf_section_$corner -cell_name srf_section $raw

# DERATED MODEL
# The section's reader may derate the clocked outputs once more, which counts the OCV twice on them
# and is pessimistic. The model keeps them scaled, because it cannot know how it will be read.
# The chip drives every input from its own buffer, at whatever slew its wiring gives, so every check is
# a table on the input transition when an axis is given.
source [file join [file dirname [info script]] .. common derate_model.tcl]
set figures [derate_model::measure $corner {clk ring_clk} $raw scaled $::env(HANDOFF_MODEL_TRANSITIONS)]
derate_model::write $corner $raw $model $figures \
  "setup, hold and clocked output arcs carry the OCV derates of the functional constraints"
puts "Model $corner written in [expr { [clock seconds] - $started }] s"
