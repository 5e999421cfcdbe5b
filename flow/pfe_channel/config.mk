export DESIGN_NAME = pfe_channel
export DESIGN_NICKNAME = pfe_channel
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/pfe_channel

# CONSTRAINTS
export SDC_FILE = $(LEVEL_DIR)/func.sdc

# FLOORPLAN
# Outline 1,720 x 1,120 um, from the first synthesis of the full RTL: 770,000 um2 of
# cells with scan, 8% more for the tree and repair, and 167,000 um2 of memories give
# 52% of a 1.90 mm2 core. The core keeps one row (3.78 um) and ten tracks (4.8 um)
# from the edge for pin access, and sits on the cells' grid.
export DIE_AREA = 0 0 1720 1120
export CORE_AREA = 4.8 3.78 1714.56 1115.1
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export SCAN_CHAIN_PORTS = 0 1 2 3
export PLACE_DENSITY = 0.60
