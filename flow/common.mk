PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PLATFORM AND SOURCES
export PLATFORM = ihp-sg13g2
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(PROJECT_ROOT)/flow/rtl_files.mk
export VERILOG_FILES = $(call rtl_files,$(DESIGN_NAME))
export NUM_CORES ?= 4

# MEMORIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# Synthesis knows every memory of the design at both levels, since the top reads the
# partition's wrappers too.
ALL_SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LIBS += $(foreach m,$(ALL_SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# CORNERS
# Synthesis maps against the slow corner. Repair sees slow and fast at once.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export TEAM_ABC_SCRIPT = $(PROJECT_ROOT)/flow/scripts/abc_delay.script
export TEAM_ABC_PERIOD_PS = 7143
export ABC_CLOCK_PERIOD_IN_PS = 7143

# FLOORPLAN
# Tracks on the cells' own grid: 0.48 um across, 0.42 um up, on Metal1 to Metal5.
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/cut_rows.tcl
export MACRO_HALO_UM ?= 10
export ROW_MIN_WIDTH_UM ?= 10
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/post_floorplan.tcl
export FLOW_SCAN_EN_FREE = 1

# PLACEMENT
# Timing-driven global placement. Chains are stitched only after it, so the scan
# wiring never meets its buffer removal. It took the channel from -2.12 to -0.07 ns
# at placement, because the resolver's wide fan-outs no longer stretch single wires.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cells follow the chains, in the same hook (flow/scripts/post_global_place.tcl);
# each level lists its groups in place_spares.tcl.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SPARE_SPEC = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/place_spares.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
