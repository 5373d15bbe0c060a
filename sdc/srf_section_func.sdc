# MODE
# Scan enable is held low in functional use. The flow reads the other constraints without this line,
# so that the scan paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS, PORTS AND CROSSINGS
source [file join [file dirname [info script]] srf_section_flow.sdc]
