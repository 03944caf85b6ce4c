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

# floorplan, frozen with the RTL: 2,410.08 x 2,007.18 um core, 5,021 sites by 531 rows, for 53% of cells
# and macros over the core at 1.2:1 (derivation in the specification, section Floorplan)
export DIE_AREA = 0 0 2430.24 2029.86
export CORE_AREA = 10.08 11.34 2420.16 2018.52
export KEEPOUT_AREA = 2250.24 0 2430.24 180
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/revision_keep.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/spares.tcl

# wire and via estimates of each corner, as sign-off extracts them
# The stock flow reads them from LAYER_PARASITICS_FILE. Its SET_RC_TCL is documented, but no step sources it.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/corner_rc.tcl

# scan
export SCAN_CHAINS_CORE = 11

# placement
export REMOVE_ABC_BUFFERS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/revision_pairs.tcl

# clock trees, one for each clock port
# The library's fanout limit of 8 binds clock nets too, so clusters hold 8 sinks at most. The tree builder
# spends skew on timing unless it is bounded, and 0.4 ns keeps every clock inside its skew target once the
# SRAMs' clock pins are brought up to the flip-flops after the tree (flow/clock_tree.tcl). A bound of 0.2 ns
# cost 0.2 ns of setup on the alignment's port paths and the null-steering unit after the tree.
# No buffer distance is given: at 160 um the core tree grew to 41 levels and 3.1 ns of insertion delay,
# against 11 levels and 2.0 ns without. CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.4 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares_out.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
# Repairs keep 0.05 ns of setup in hand. The 0.2 ns kept while the estimates read the typical corner
# (r08, r09) only chased paths that were met once the estimates followed sign-off's slow corner: in r24
# it sized up 5,086 cells at global route, for 935 endpoints. The ECO on the routed design
# (flow/eco.tcl) repairs what is left on sign-off's extraction. Global route repairs with the slow
# corner alone (GRT_CORNERS in flow.mk, which gives the reason).
# Hold keeps 0.15 ns for the SRAMs' inputs: with the SRAM clocks brought up to the flip-flops, sign-off
# read the worst of them at 0.005 ns in r07 with a margin of 0.1.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15
export SKIP_REPORT_METRICS = 1
# After the repair at global route, cells on paths with slack to spare are sized down (the stock
# flow's power recovery, all such paths). Run r28 took 15,400 um2 (0.32 points of utilization) so,
# and brought the worst setup estimate from +0.242 to +0.103 ns; sign-off's extraction of the routed
# design then read -0.111 ns, which the ECO mended with 84 resizes (+0.049 ns). Without it (r27) the
# utilization was 53.8%. It needs the single corner of that stage: with two corners loaded the stock
# step stops on report_power, which must name a corner.
export RECOVER_POWER = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_report.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill: plain fill cells only, because the decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
