# The timing views keep the scan enable free, as the flow does, so that the top sees the scan arcs
# of every pin as well as the functional ones.
set ::tile_views 1
source [file join $::env(TILE_SDC_DIR) srf_tile_flow.sdc]

# The OCV derates of the functional constraints stay for the view script, which writes them into the
# setup and hold checks. The top adds its own uncertainty, so the model has none.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]

# The clock reaches the tile from a section leaf buffer, at about the slew that the top's insertion
# figure assumes. With an ideal edge the model's clock paths run a few ps early. The view script sets
# each corner's own slew.
set_input_transition 20 [get_ports clk]

# No load on any port. write_timing_model sets the port loads aside, but not from parasitics reduced
# before it runs, so every clocked output arc kept the 10 fF load and every input pin capacitance
# gained it.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
