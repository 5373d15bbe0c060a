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
# With the tile's early view beside the late one, the min paths and so the hold checks read the early
# view. That model serves only the section's early library.
if { [info exists ::env(HANDOFF_TILE_EARLY_LIB)] } {
  read_liberty -max $::env(HANDOFF_TILE_LIB)
  read_liberty -min $::env(HANDOFF_TILE_EARLY_LIB)
} else {
  read_liberty $::env(HANDOFF_TILE_LIB)
}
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

# TRANSITION AXIS
# An input transition set after the parasitics is timed wrongly until they are read again: at SS on
# run E3's top, 300 ps and then 0 ps left the checks up to 16.4 ps below those of a fresh session.
# So the parasitics are read again after every change, and the ideal edge is restored the same way
# before the measurement below and its check against the model.
set transitions $::env(HANDOFF_MODEL_TRANSITIONS)
set tables {}
if { [llength $transitions] > 0 } {
  set data_inputs [all_inputs -no_clocks]
  foreach transition $transitions {
    set started_pass [clock seconds]
    set_input_transition $transition $data_inputs
    read_spef $::env(HANDOFF_SECTION_SPEF)
    set checks [derate_model::input_checks [get_ports -filter "direction == input" *]]
    if { [dict size $tables] > 0 && [lsort [dict keys $checks]] ne [lsort [dict keys $tables]] } {
      puts "FAIL  $corner: the checks measured at $transition ps are not those of the first transition"
      exit 1
    }
    dict for {key value} $checks {
      dict lappend tables $key $value
    }
    puts [format "%s: %d checks measured at %s ps input transition in %d s" $corner [dict size $checks] \
      $transition [expr { [clock seconds] - $started_pass }]]
  }
  set_input_transition 0 $data_inputs
  read_spef $::env(HANDOFF_SECTION_SPEF)
}

set figures [derate_model::measure $corner {clk ring_clk} $raw scaled]
if { [llength $transitions] > 0 } {
  dict set figures checks $tables
  dict set figures transitions $transitions
}
derate_model::write $corner $raw $model $figures \
  "setup, hold and clocked output arcs carry the OCV derates of the functional constraints"
puts "Model $corner written in [expr { [clock seconds] - $started }] s"
