export DESIGN_NAME = srf_tile
export DESIGN_NICKNAME = srf_tile
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_HOOKS := $(PROJECT_ROOT)/flow/srf_tile
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

# SOURCES
# Only the tile's own RTL, so that a change to a file of the top alone reruns nothing in the tile.
TILE_RTL = srf_pkg srf_clock_gate srf_read_tap srf_hop srf_tile
export VERILOG_FILES = $(foreach name,$(TILE_RTL),$(PROJECT_ROOT)/rtl/$(name).sv)
export TILE_SDC_DIR = $(PROJECT_ROOT)/sdc
export SDC_FILE = $(TILE_SDC_DIR)/srf_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# CORNERS
# Synthesis maps at SS. The later stages load SS and FF together, so repair sees both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = RVT

# SYNTHESIS
# ORFS looks for the period in SDC_FILE, which takes its clock from the functional file.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# DFFHQx4 has Q and no scan twin, so flops must map to DFFHQN, which swaps one for one with SDFH.
# The platform assigns this list with '=', which only an override survives.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
export TILE_UTILIZATION = 50
export TILE_ASPECT_RATIO = 1.2
export TILE_BIT_BANDS = 33
export TILE_HOPS = 4
export TILE_CORE_MARGIN = 1.08
export SCAN_SWAP_TCL = $(COMMON_HOOKS)/scan_swap.tcl
export PRE_FLOORPLAN_TCL = $(TILE_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_HOOKS)/pins.tcl
export PDN_TCL = $(TILE_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(TILE_HOOKS)/strap_share.tcl

# ROUTING LAYERS
# The tile owns M1 to M6. The top adds M7 over it.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TILE_HOOKS)/place_report.tcl

# SCAN
# Segments are stitched after global placement, 8 east and 8 west, each pair beside its ports' bit band.
export TILE_SCAN_CHAINS = 8
export SCAN_CHAINS_TCL = $(COMMON_HOOKS)/scan_chains.tcl
export ENABLE_TREE_TCL = $(COMMON_HOOKS)/enable_tree.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_HOOKS)/global_place.tcl

# CLOCK TREE
# One buffer type through the tree, so that every branch tracks the others from SS to FF. BUFx12f
# gave less insertion delay than BUFx8, BUFx16f and BUFx24 here, and clusters of 30 sinks keep the
# clock pin slew at SS under 40 ps with a third fewer buffers than the default clusters.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_R \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_size 30 -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(TILE_HOOKS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_HOOKS)/cts_repair.tcl
export TILE_GATE_TCL = $(TILE_HOOKS)/gate_level.tcl
export TILE_REPORT_TCL = $(TILE_HOOKS)/report.tcl

# TIMING REPAIR
# Hold on the scan paths lost 6 ps from global route to extraction, and at 12 ps of margin run T3
# kept only 4 ps at FF on its input pins; flat timing reads hold inside a block a few ps worse than
# the block alone. Hold is therefore closed with 20 ps to spare at FF.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(TILE_HOOKS)/global_route.tcl

# FINISH
# The final report reads the extracted parasitics into each corner on its own. Its drop analysis
# runs on the tile's own supply nets, at the nominal 0.7 V.
export PWR_NETS_VOLTAGES = VDD_SW 0.7
export GND_NETS_VOLTAGES = VSS 0.0
export POST_FINAL_REPORT_TCL = $(TILE_HOOKS)/final_report.tcl
