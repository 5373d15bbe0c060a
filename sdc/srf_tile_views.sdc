# The timing views keep the scan enable free, as the flow does, so that the top sees the scan arcs
# of every pin as well as the functional ones.
set ::tile_ideal_clock_port 1
source [file join $::env(TILE_SDC_DIR) srf_tile_flow.sdc]

# The top applies its own derates and uncertainty to the model's arcs, so the model has none.
unset_timing_derate
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
