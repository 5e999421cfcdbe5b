export DESIGN_NAME = achernar_pfe
export DESIGN_NICKNAME = achernar_pfe
SRAM_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/achernar_pfe

# PARTITION
# pfe_channel is synthesized as a black box and placed, clocked and routed against the
# views of its routed database, so that the tree allows for its real insertion. A
# synthesis alone may name the placed views instead (TOP_PARTITION_VIEWS).
TOP_PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/pfe_channel/views_final
export SYNTH_BLACKBOXES = pfe_channel
export SYNTH_BLACKBOX_PARAMETERS = TEMPLATE_TAPS
export ADDITIONAL_LEFS += $(TOP_PARTITION_VIEWS)/pfe_channel.lef
BLOCK_SLOW_VIEWS = $(TOP_PARTITION_VIEWS)/pfe_channel_slow.lib
BLOCK_FAST_VIEWS = $(TOP_PARTITION_VIEWS)/pfe_channel_fast.lib

# CONSTRAINTS
export SDC_FILE = $(LEVEL_DIR)/func.sdc

# FLOORPLAN
# Outline fixed at RTL freeze, a 5:1 strip: the partitions in a row over a 18.9 um
# strip of rows along the south edge, and a band of rows and delay lines above them.
# Four 1,483.20 um partitions at a 1,503.36 um pitch: 6,008.92 x 1,201.68 um.
export DIE_AREA = 0 0 6008.92 1201.68
export CORE_AREA = 4.8 3.78 6004.28 1198.26
export MACRO_HALO_UM = 0
# The channels between partitions carry no rows, only wires.
export ROW_MIN_WIDTH_UM = 40
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# The top's own chains use scan ports 3:0; ports 4N+7:4N+4 belong to partition N.
export SCAN_CHAIN_PORTS = 0 1 2 3
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_wires.tcl
