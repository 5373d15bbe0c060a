export DESIGN_NAME = srf_section
export DESIGN_NICKNAME = srf_section
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SECTION_HOOKS := $(PROJECT_ROOT)/flow/srf_section
SECTION_BUILD ?= $(PROJECT_ROOT)/build/srf_section

# SOURCES
# The tile is a black box here, and the front end elaborates every module body that it reads, so
# synthesis reads the top's own RTL and only the tile's port list, which the stage cuts from its RTL.
SECTION_RTL = srf_pkg srf_sync srf_clock_gate srf_clamp_cell srf_relay srf_north_regs srf_edge_west srf_edge_east \
	srf_fabric_reset srf_ring_stage srf_power_seq srf_clamp srf_aon srf_section
export SECTION_TILE_PORTS ?= $(SECTION_BUILD)/tile/srf_tile_ports.sv
export VERILOG_FILES = $(foreach name,$(SECTION_RTL),$(PROJECT_ROOT)/rtl/$(name).sv) $(SECTION_TILE_PORTS)
export SECTION_SDC_DIR = $(PROJECT_ROOT)/sdc
export SDC_FILE = $(SECTION_SDC_DIR)/srf_section_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# TILE MACRO
# The tile is a black box here. Its LEF is the released view or an abstract from the tile's own
# build, and the GDS takes the tile's layout once it is released.
export TILE_LEF ?= $(SECTION_BUILD)/tile/srf_tile.lef
export TILE_GDS ?=
export ADDITIONAL_LEFS = $(TILE_LEF)
ifneq ($(TILE_GDS),)
export ADDITIONAL_GDS = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY = srf_tile
endif
export SYNTH_BLACKBOXES = srf_tile
export SYNTH_CANONICALIZE_TCL = $(SECTION_HOOKS)/synth_blackbox.tcl

# CORNERS
# The tile's Liberty views join each corner once the tile is released. With its abstract alone the
# tile has no timing.
export CORNER = WC
export CORNERS = slow fast
export TILE_SLOW_LIB ?=
export TILE_FAST_LIB ?=
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export ASAP7_USE_VT = RVT

# SYNTHESIS
# Every module keeps its own hierarchy, so the eight north strip copies and the
# two strip reset registers are not merged into one flop.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SCAN
# The flops are swapped for scan flops at the end of the floorplan and stitched after global placement.
export SECTION_SCAN_CHAINS = 8

# FLOORPLAN
# The strips are sized in the floorplan hook from the tile's outline and the cells and ports of each
# strip. The channel is a target that the hook raises to the next tile pitch on the pin grid.
export SECTION_MARGIN = 1.08
export SECTION_CHANNEL = 4.0
export SECTION_CHANNEL_MAX = 10.0
export SECTION_NORTH_ROWS = 15
# Rows of the west strip below the north strip that hold the fabric reset with the rows above it.
export SECTION_CONTROL_ROWS = 20
export SECTION_STRIP_UTILIZATION = 50
# PD_AON is 7.776 um wide in the frozen outline, which its cells filled to 24.9% at the freeze.
export SECTION_AON_WIDTH = 7.776
export SECTION_AON_UTILIZATION = 30
export SECTION_WELL_GAP = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.27
# The macro placer only checks the fixed tiles, with the row halos as its own.
export MACRO_PLACE_HALO = 1.08 0.27
export PRE_FLOORPLAN_TCL = $(SECTION_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(SECTION_HOOKS)/footprint.tcl
export POST_FLOORPLAN_TCL = $(SECTION_HOOKS)/swap.tcl

# POWER GRID
# Bump sites are on a 50 um grid with 16 um pads, which the grid's M8 and M9 straps land under.
export PDN_TCL = $(SECTION_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(SECTION_HOOKS)/pdn_join.tcl
export SECTION_BUMP_PITCH = 50
export SECTION_BUMP_PAD = 20

# ROUTING LAYERS
# The tiles own M1 to M6 under their outline and the top routes up to M7. M8 and M9 carry supplies only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Port buffers are inserted by the hook, so that the ports that drive only tile pins get one too and
# the always-on ones join their fence before global placement.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(SECTION_HOOKS)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(SECTION_HOOKS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SECTION_HOOKS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(SECTION_HOOKS)/place_report.tcl

# CLOCK TREE
# The clk trunk, its balanced tree and the end strips' trees are placed by the hook, and the tree
# builder builds only the mask shadow's gated clock. Every clock buffer is the tile tree's own type,
# so that all branches track the tiles' trees from SS to FF. The delay chains copy the tile's
# insertion delay for the end strips and for the north registers, in buffers of that type.
# An end strip's chain is held on its route from the leaf to the root of the strip's tree, with its
# last buffer at the given share of the route. A shorter share leaves the last buffer more wire to
# drive, and a larger last buffer less delay, both more at SS than at FF. The shares and last cells
# below are where the trim on the routed layout starts, which then sizes each chain's last buffer.
# A strip leaf whose registers spread much wider than the others is driven as two halves, each by the
# half leaf cell.
export SECTION_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SECTION_CLOCK_TRUNK_BUFFERS = 4
export SECTION_CLOCK_WEST_DELAY = 1
export SECTION_CLOCK_EAST_DELAY = 2
export SECTION_CLOCK_WEST_LAST = BUFx5_ASAP7_75t_R
export SECTION_CLOCK_EAST_LAST = BUFx3_ASAP7_75t_R
export SECTION_CLOCK_WEST_SHARE = 0.40
export SECTION_CLOCK_EAST_SHARE = 0.92
export SECTION_CLOCK_NORTH_DELAY = 9
export SECTION_CLOCK_HALF_LEAF = BUFx6f_ASAP7_75t_R
export SECTION_RING_CLOCK_LEAVES = 3
export SECTION_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_R \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_size 30 -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(SECTION_HOOKS)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SECTION_HOOKS)/cts_repair.tcl
export SECTION_SDC = $(SDC_FILE)
export SECTION_TILE_INSERTION ?= $(SECTION_BUILD)/tile/insertion.tsv

# TIMING REPAIR
# Run S2 lost 60 ps of setup on its longest wires and 20 ps of hold at the tile inputs between global
# route and sign-off's extraction. The relays halve those wires and the tree no longer runs beside
# the trunk, and the setup margin covers the rest. Hold margins are set by class of path in the flow
# SDC.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 0

# GLOBAL ROUTE
# The step's repair runs in the hook, which adopts new always-on buffers before each legalization.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SECTION_HOOKS)/global_route.tcl

# STRIP CLOCK TRIM
# The end strips' clock is trimmed on the routed layout by a stage of its own between detailed routing
# and fill. It reads each end strip's boundary skew in flat timing with the flow's extraction, sizes the
# strip chain's last buffer to the cell that centres the strip's pairs best at SS and FF, repairs the
# hold that the change calls for at the strips, routes the touched nets again and reads the skew again.
export SECTION_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# The widest pair that the trim aims at, 2 ps inside the 10 ps limit for the 1.9 ps that the skew moved
# between extraction and sign-off in earlier builds.
export SECTION_TRIM_AIM = 8
export SECTION_TRIM_HOLD_CELL = HB1xp67_ASAP7_75t_R

# FINISH
# The flow's IR analysis knows only one supply and feeds it from every top strap. Sign-off measures
# the drop on each rail from the bumps' feed points instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(SECTION_HOOKS)/fill.tcl
export POST_FINAL_REPORT_TCL = $(SECTION_HOOKS)/final_report.tcl
