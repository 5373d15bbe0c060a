source [file join $::env(SECTION_SDC_DIR) srf_section_func.sdc]

# SCAN ENABLE
# The flow leaves the enable free, so that the scan paths get hold repair too. Test mode stays low: it
# only forces the sequencer's outputs to constants, so no path of scan shift is left untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tile_*/scan_en_out]

# The enable is static in both sign-off modes, so the flow takes it at the clock edge. Its 350 ps port
# budget would otherwise have repair chase the tile's 405 ps test enable setup at scan_en_in.
set_input_delay {*}$fabric -max 0 [get_ports scan_en]

# The enable is held by case analysis in both sign-off modes and changes only between shift and
# capture in test, so no sign-off run times it. Its daisy chain through the eight tiles takes longer
# than the functional period, and its end feeds only the SE pins of the east strip and the north
# registers, so the flow leaves the chain's outputs untimed rather than repairing them.
set_false_path -through [get_pins u_tile_*/scan_en_out]

# The always-on chain's flops sample the enable on ring_clk, which has no phase relation to clk, the
# clock of the enable's input delay. That branch is static in both sign-off modes as well.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# RESET RELAY
# The relay copies take the fabric reset from the west strip up to half the section away in one cycle.
# The flow repairs those legs against 60 ps more setup uncertainty, so that they keep at least 60 ps
# at SS in sign-off and in flat timing, where run S10 left the east copy at +65.3 ps.
set_clock_uncertainty -setup 90 [get_pins {u_relay_east/data_out*/CLK u_relay_west/data_out*/CLK gen_relay*/CLK}]

# HOLD REPAIR MARGINS
# The flow repairs each class of path against its own hold margin, derived in the plan from run E3:
# the error of the views against flat timing, the loss from the flow's estimates to sign-off's
# extraction, and a 4 ps guard band. A margin is hold uncertainty over the clock's own 10 ps on the
# capture clock pins. Where classes share registers, the pins take the largest margin among the
# classes that the repair reaches there, and an input class takes the rest of its capture's margin back
# as a later minimum input delay. The flow's HOLD_SLACK_MARGIN is 0.
set request_margin 10.8
set stream_margin 6.4
set input_margin 5.7
set strip_margin 8.9
set east_crossing_margin 14.5
set relay_margin 13.8

# Tile pins, where the requests are the only class that the repair reaches.
set_clock_uncertainty -hold [expr { 10 + $request_margin }] [get_pins u_tile_*/clk]

# West strip, north and always-on registers, which the strips' own paths, the eastbound stream inputs
# and the scan and ring inputs reach. The crossings from the tiles keep far more than their margins.
set strip_registers [get_pins {u_edge_west/*/CLK u_fabric_reset/*/CLK u_aon/*/CLK gen_north*/CLK}]
set_clock_uncertainty -hold [expr { 10 + $strip_margin }] $strip_registers
set_input_delay {*}$fabric -min [expr { $strip_margin - $stream_margin }] [get_ports eb_in_*]
set_input_delay {*}$fabric -min [expr { $strip_margin - $input_margin }] [get_ports {scan_in[*]}]
set_input_delay {*}$ring -min [expr { $strip_margin - $input_margin }] [get_ports {ring_in_* scan_in_aon}]

# East strip registers, where scan paths from tile 7 land within 14 ps of failing in flat timing.
set_clock_uncertainty -hold [expr { 10 + $east_crossing_margin }] [get_pins u_edge_east/*/CLK]
set_input_delay {*}$fabric -min [expr { $east_crossing_margin - $stream_margin }] [get_ports wb_in_*]

# Relay copies, whose long wires lose the most between the flow's estimates and extraction.
set_clock_uncertainty -hold [expr { 10 + $relay_margin }] \
  [get_pins {u_relay_east/data_out*/CLK u_relay_west/data_out*/CLK gen_relay*/CLK}]
