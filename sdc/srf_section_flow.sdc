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
