export DESIGN_NAME = hamburg_acq
export DESIGN_NICKNAME = hamburg_acq
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/hamburg_acq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/hamburg_acq_func.sdc

# macros and corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export NUM_CORES = 8

# floorplan: 1,992.96 x 1,663.20 um core, 440 rows on the site grid
export DIE_AREA = 0 0 2013.12 1685.88
export CORE_AREA = 10.08 11.34 2003.04 1674.54
export KEEPOUT_AREA = 1833.12 0 2013.12 180
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# scan
export SCAN_CHAINS_CORE = 11

# placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.92
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
