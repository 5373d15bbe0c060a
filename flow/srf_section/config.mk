export DESIGN_NAME = srf_section
export DESIGN_NICKNAME = srf_section
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SECTION_HOOKS := $(PROJECT_ROOT)/flow/srf_section
SECTION_BUILD ?= $(PROJECT_ROOT)/build/srf_section

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's@//.*@@' $(PROJECT_ROOT)/rtl/files.f))
export SDC_FILE = $(PROJECT_ROOT)/sdc/srf_section_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# TILE MACRO
# The tile is a black box here. Its abstract comes from the tile's own build.
export TILE_LEF ?= $(SECTION_BUILD)/tile/srf_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)
export SYNTH_BLACKBOXES = srf_tile
export SYNTH_CANONICALIZE_TCL = $(SECTION_HOOKS)/synth_blackbox.tcl

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = RVT

# SYNTHESIS
# Every module keeps its own hierarchy, so the eight north strip copies and the
# two strip reset registers are not merged into one flop.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# The strips are sized in the floorplan hook from the tile's outline and the cells and ports of each
# strip. The channel is a target that the hook raises to the next tile pitch on the pin grid.
export SECTION_MARGIN = 1.08
export SECTION_CHANNEL = 4.0
export SECTION_CHANNEL_MAX = 10.0
export SECTION_NORTH_ROWS = 15
export SECTION_STRIP_UTILIZATION = 50
export SECTION_AON_UTILIZATION = 25
export SECTION_WELL_GAP = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.27
# The macro placer only checks the fixed tiles, with the row halos as its own.
export MACRO_PLACE_HALO = 1.08 0.27
export PRE_FLOORPLAN_TCL = $(SECTION_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(SECTION_HOOKS)/footprint.tcl

# POWER GRID
# Bump sites are on a 50 um grid with 16 um pads, which the grid's M8 and M9 straps land under.
export PDN_TCL = $(SECTION_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(SECTION_HOOKS)/pdn_join.tcl
export SECTION_BUMP_PITCH = 50
export SECTION_BUMP_PAD = 16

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
export POST_GLOBAL_PLACE_TCL = $(SECTION_HOOKS)/release_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(SECTION_HOOKS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(SECTION_HOOKS)/place_report.tcl
