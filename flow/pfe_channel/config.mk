export DESIGN_NAME = pfe_channel
export DESIGN_NICKNAME = pfe_channel
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/pfe_channel

# CONSTRAINTS
export SDC_FILE = $(LEVEL_DIR)/func.sdc

# FLOORPLAN
# Outline fixed at RTL freeze: 52% of the core holds the first routed pass's cells and
# the two memories; the top's 5:1 strip sets the aspect. The core keeps one row and
# ten tracks from the edge for pin access, and sits on the cells' grid.
export DIE_AREA = 0 0 1483.20 942.68
export CORE_AREA = 4.8 3.78 1478.36 937.44
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export SCAN_CHAIN_PORTS = 0 1 2 3
export PLACE_DENSITY = 0.60
