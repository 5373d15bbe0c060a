export DESIGN_NAME = srf_tile
export DESIGN_NICKNAME = srf_tile
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_HOOKS := $(PROJECT_ROOT)/flow/srf_tile
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's@//.*@@' $(PROJECT_ROOT)/rtl/files.f))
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
export ENABLE_TREE_TCL = $(COMMON_HOOKS)/enable_tree.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_HOOKS)/place_tree.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_HOOKS)/place_report.tcl
