include tools/tools.mk

FLOW_BUILD ?= build/flow
# sources may be read from another tree, such as an exported commit (FLOW_RTL_ROOT=DIR/)
FLOW_RTL_ROOT ?=
FLOW_RTL ?= $(addprefix $(FLOW_RTL_ROOT),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC := constraints/hamburg_acq_func.sdc
FLOW_NETLIST := $(FLOW_BUILD)/synth/hamburg_acq.v
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) $(ROUTER_FLOW_ARGS)
PLACED_DEF := $(FLOW_BUILD)/placed.def

.PHONY: synth floorplan place placed-timing cts global-route route final gds layout equivalence early fpcheck fpcheck-fault \
  clock-check gray-check timing-checks-fault fpcheck-final scan-flush scan-flush-fault handoff equivalence-final final-picture flow-clean

# synthesis
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth
	$(call SYNTHESIZE,hamburg_acq,$(FLOW_RTL),$(FLOW_SDC),$(FLOW_BUILD)/synth) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(FLOW_BUILD)/synth/synth.log

# floorplan, macros, pins, rows, power grid and scan flops
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
FLOORPLAN_SCRIPTS := $(addprefix flow/,floorplan.tcl keepout.tcl scan_swap.tcl macros.tcl pins.tcl rows.tcl pdn.tcl tracks.tcl)
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk $(FLOORPLAN_SCRIPTS)
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb

# global placement, scan stitching, buffering and legal placement, then the placed design as DEF with its timing
place: $(PLACED_DEF)
$(PLACED_DEF): $(ORFS_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/placed_reports.tcl flow/slack_groups.tcl
	$(ORFS) $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc
	mkdir -p $(FLOW_BUILD)/reports
	PLACED_DB=$(ORFS_RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) REPORT_DIR=$(FLOW_BUILD)/reports \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" PLATFORM_DIR=$(STDCELL_VIEWS) \
	  FLOW_SDC=$(FLOW_SDC) $(ROUTER_SCRIPT) flow/placed_reports.tcl > $(FLOW_BUILD)/reports/placed.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/reports/placed.log; exit 1)
	! grep -E 'WARNING STA-[0-9]+.*(not found|no match|does nothing)' $(FLOW_BUILD)/reports/placed.log
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(FLOW_BUILD)/placed.png \
	  openroad -exit -no_init flow/placed_image.tcl > $(FLOW_BUILD)/reports/image.log 2>&1
	cat $(FLOW_BUILD)/reports/clocks.txt

# the placed design after design and timing repair at the slow corner, as the trial netlist is judged
PLACED_REPAIRED := $(FLOW_BUILD)/reports/placed_repaired.txt
placed-timing: $(PLACED_REPAIRED)
$(PLACED_REPAIRED): $(PLACED_DEF) flow/placed_timing.tcl flow/slack_groups.tcl
	PLACED_DB=$(ORFS_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_BUILD)/reports THREADS=$(TOOL_THREADS) \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" PLATFORM_DIR=$(STDCELL_VIEWS) \
	  FLOW_SDC=$(FLOW_SDC) $(ROUTER_SCRIPT) flow/placed_timing.tcl > $(FLOW_BUILD)/reports/placed_timing.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/reports/placed_timing.log; exit 1)
	sed -n '1,/^$$/p;/^group .*unit/,/^$$/p' $(PLACED_REPAIRED)

# stages after placement, each from the database of the one before; the stock flow's own targets
# would start again from synthesis, so each stage is run by name
CTS_DB := $(ORFS_RESULTS)/4_cts.odb
GRT_DB := $(ORFS_RESULTS)/5_1_grt.odb
ROUTE_DB := $(ORFS_RESULTS)/5_route.odb
FINAL_DB := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_GDS := $(FLOW_BUILD)/final.gds
STAGE_REPORTS := $(FLOW_BUILD)/reports
FAST_STDCELL_LIB := $(STDCELL_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM_LIBS := $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

# clock trees, then timing repair against the built trees
cts: $(CTS_DB)
$(CTS_DB): $(PLACED_DEF) flow/clock_tree.tcl flow/cts_repair.tcl flow/stage_report.tcl
	$(ORFS) do-4_1_cts do-4_cts > $(FLOW_BUILD)/cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/cts.log; exit 1)
	sed -n '3,/^$$/p' $(STAGE_REPORTS)/cts.txt; grep '^report_' $(STAGE_REPORTS)/cts.txt

# global routing with repair and antenna diodes; detailed routing starts only from here
global-route: $(GRT_DB)
$(GRT_DB): $(CTS_DB) flow/routing_layers.tcl flow/global_route_report.tcl
	$(ORFS) do-5_1_grt > $(FLOW_BUILD)/global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_route.log; exit 1)
	grep -E 'GRT-0096|Total +[0-9]' $(FLOW_BUILD)/global_route.log | tail -3
	sed -n '3,/^$$/p' $(STAGE_REPORTS)/global_route.txt; grep '^report_' $(STAGE_REPORTS)/global_route.txt

# detailed routing and fill cells
route: $(ROUTE_DB)
$(ROUTE_DB): $(GRT_DB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/route.log; exit 1)
	grep -E 'DRT-0199|Number of violations' $(FLOW_BUILD)/route.log | tail -2

# final database, then the DEF and the netlist that sign-off reads
final: $(FINAL_DEF)
$(FINAL_DEF): $(ROUTE_DB) flow/final_views.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(FLOW_BUILD)/final.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/final.log; exit 1)
	FINAL_DB=$(FINAL_DB) FINAL_DEF=$(FINAL_DEF) FINAL_SDC=$(ORFS_RESULTS)/6_final.sdc FINAL_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" FAST_LIBS="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIBS)" PROJECT_DIR=$(CURDIR) \
	  $(ROUTER_SCRIPT) flow/final_views.tcl > $(FLOW_BUILD)/final_views.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/final_views.log; exit 1)
	sed -n '3,/^$$/p' $(STAGE_REPORTS)/final.txt; grep '^report_' $(STAGE_REPORTS)/final.txt

# layout stream with the macros' layouts merged
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)

layout: $(FINAL_GDS)

# equivalence of the placed netlist with the RTL, by way of the synthesized netlist
equivalence: $(PLACED_DEF)
	$(call EQUIVALENCE,$(FLOW_BUILD)/placed.v,$(FLOW_NETLIST),$(FLOW_BUILD)/equivalence,$(FLOW_RTL))

# constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/hamburg_acq.toml --early $(PLACED_DEF) --out build/signoff_early

# floorplan and scan targets of the placed design
FPCHECK = FPCHECK_LEFS="$(ALL_LEFS)" FPCHECK_CONFIG=flow/config.mk openroad -exit -no_init
fpcheck: $(PLACED_DEF)
	FPCHECK_DEF=$(PLACED_DEF) $(FPCHECK) tests/fpcheck.tcl

# the routed design on the frozen outline, utilization as sign-off counts it
fpcheck-final: $(FINAL_DEF)
	FPCHECK_FROZEN=1 FPCHECK_DEF=$(FINAL_DEF) $(FPCHECK) tests/fpcheck.tcl

# the same check must fail on each planted fault
FAULTS := cell metal lanes
fpcheck-fault: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)/faults
	for fault in $(FAULTS); do \
	  FAULT=$$fault FAULT_IN=$(PLACED_DEF) FAULT_OUT=$(FLOW_BUILD)/faults/$$fault.def $(FPCHECK) tests/cases/plant_fault.tcl \
	    > $(FLOW_BUILD)/faults/$$fault.log 2>&1 || exit 1; \
	  if FPCHECK_DEF=$(FLOW_BUILD)/faults/$$fault.def $(FPCHECK) tests/fpcheck.tcl > $(FLOW_BUILD)/faults/$$fault.check 2>&1; then \
	    echo "fpcheck passed a design with the fault '$$fault'"; exit 1; \
	  fi; \
	  echo "fault $$fault:"; grep FAIL $(FLOW_BUILD)/faults/$$fault.check; \
	done

# clock trees and Gray pointers of the routed design at both corners, on the flow's extraction by default
# (sign-off's own, one for each corner, with CHECK_SPEF_slow and CHECK_SPEF_fast)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_SPEF_slow ?= $(ORFS_RESULTS)/6_final.spef
CHECK_SPEF_fast ?= $(ORFS_RESULTS)/6_final.spef
CHECK_DIR := $(FLOW_BUILD)/checks
CORNER_LIBS_slow = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
CORNER_LIBS_fast = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIBS)
TIMING_CHECK = mkdir -p $(CHECK_DIR); status=0; \
  for corner in slow fast; do \
    if [ $$corner = slow ]; then libs="$(CORNER_LIBS_slow)"; spef=$(CHECK_SPEF_slow); \
    else libs="$(CORNER_LIBS_fast)"; spef=$(CHECK_SPEF_fast); fi; \
    CHECK_LEFS="$(ALL_LEFS)" CHECK_SDC=$(FLOW_SDC) CHECK_RC=$(STDCELL_VIEWS)/setRC.tcl CHECK_CORNER=$$corner \
      CHECK_LIBS="$$libs" CHECK_DEF=$(2) CHECK_SPEF=$$spef openroad -exit -no_init tests/$(1).tcl \
      > $(CHECK_DIR)/$(1)_$$corner.log 2>&1 || status=1; \
    grep -E '^(corner|slow|fast) |^$(1):' $(CHECK_DIR)/$(1)_$$corner.log; \
  done; exit $$status

clock-check: $(CHECK_DEF)
	@$(call TIMING_CHECK,clock_tree,$(CHECK_DEF))

gray-check: $(CHECK_DEF)
	@$(call TIMING_CHECK,gray_pointers,$(CHECK_DEF))

# each check must fail on a copy with a chain of delay cells in front of a clock pin or a first stage,
# and the clock check also on a copy with one clock pin open
timing-checks-fault: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)/faults
	FAULT_LEFS="$(ALL_LEFS)" FAULT_IN=$(FINAL_DEF) FAULT_OUT=$(CHECK_DIR)/faults/clock.def FAULT_CELLS=6 FAULT_PIN=CLK \
	  FAULT_INSTANCE='^u_nsu\.u_boundary\.product_high' openroad -exit -no_init tests/cases/plant_delay.tcl \
	  > $(CHECK_DIR)/faults/clock_plant.log 2>&1
	if $(MAKE) --no-print-directory clock-check CHECK_DEF=$(CHECK_DIR)/faults/clock.def > $(CHECK_DIR)/faults/clock.check 2>&1; then \
	  echo "clock_tree passed a design with a delayed clock pin"; exit 1; fi
	grep FAIL $(CHECK_DIR)/faults/clock.check
	FAULT_LEFS="$(ALL_LEFS)" FAULT_IN=$(FINAL_DEF) FAULT_OUT=$(CHECK_DIR)/faults/open_clock.def FAULT_PIN=CLK \
	  FAULT_INSTANCE='^u_nsu\.u_boundary\.product_high' openroad -exit -no_init tests/cases/plant_open.tcl \
	  > $(CHECK_DIR)/faults/open_clock_plant.log 2>&1
	if $(MAKE) --no-print-directory clock-check CHECK_DEF=$(CHECK_DIR)/faults/open_clock.def > $(CHECK_DIR)/faults/open_clock.check 2>&1; then \
	  echo "clock_tree passed a design with an open clock pin"; exit 1; fi
	grep 'no clock arrival' $(CHECK_DIR)/faults/open_clock.check
	FAULT_LEFS="$(ALL_LEFS)" FAULT_IN=$(FINAL_DEF) FAULT_OUT=$(CHECK_DIR)/faults/gray.def FAULT_CELLS=6 FAULT_PIN=D \
	  FAULT_INSTANCE='^g_lane\[1\]\.u_lane_rx\.g_sync\[2\]\.u_sync\.stage1' openroad -exit -no_init tests/cases/plant_delay.tcl \
	  > $(CHECK_DIR)/faults/gray_plant.log 2>&1
	if $(MAKE) --no-print-directory gray-check CHECK_DEF=$(CHECK_DIR)/faults/gray.def > $(CHECK_DIR)/faults/gray.check 2>&1; then \
	  echo "gray_pointers passed a design with a delayed pointer bit"; exit 1; fi
	grep FAIL $(CHECK_DIR)/faults/gray.check

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(PLACED_DEF) $(FINAL_DEF) $(FINAL_GDS)

# picture of the routed design
final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(FLOW_BUILD)/final.png IMAGE_WIDTH=480 \
	  openroad -exit -no_init flow/placed_image.tcl > $(FLOW_BUILD)/reports/final_image.log 2>&1

# hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of both modes
# The timing views are written one corner a session, from an SDC without the driving cells, because
# with several corners loaded the fast view gets the slow clock-to-output and the driver's delay
# would be counted into every arc.
HANDOFF := build/handoff
VIEW_LIBS_slow = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
VIEW_LIBS_fast = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIBS)
handoff: $(HANDOFF)/hamburg_acq.v
$(HANDOFF)/hamburg_acq.v: $(FINAL_GDS) flow/handoff_views.tcl
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF)/view.sdc
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(VIEW_LIBS_slow)"; else libs="$(VIEW_LIBS_fast)"; fi; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF) VIEW_SDC=$(HANDOFF)/view.sdc \
	    VIEW_SPEF=$(ORFS_RESULTS)/6_final.spef FINAL_DB=$(FINAL_DB) \
	    $(ROUTER_SCRIPT) flow/handoff_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
	    || (tail -20 $(HANDOFF)/views_$$corner.log; exit 1); \
	done
	rm $(HANDOFF)/view.sdc
	cp $(FINAL_GDS) $(HANDOFF)/hamburg_acq.gds
	cp $(ORFS_RESULTS)/6_final.spef $(HANDOFF)/hamburg_acq.spef
	cp constraints/hamburg_acq_func.sdc constraints/hamburg_acq_shift.sdc $(HANDOFF)/
	test -f $(CHECK_DIR)/gray_pointers_fast.log || $(MAKE) --no-print-directory gray-check
	cat $(CHECK_DIR)/gray_pointers_slow.log $(CHECK_DIR)/gray_pointers_fast.log \
	  | grep -E '^(corner|slow|fast) |^gray_pointers:' > $(HANDOFF)/gray_report.txt
	ls $(HANDOFF)

# equivalence of the final netlist with the RTL, by way of the synthesized netlist
equivalence-final: $(HANDOFF)/hamburg_acq.v
	$(call EQUIVALENCE,$(HANDOFF)/hamburg_acq.v,$(FLOW_NETLIST),$(FLOW_BUILD)/equivalence_final,$(FLOW_RTL))

# scan shift simulation of the routed netlist, and its planted fault
SCAN_DIR := build/scan

scan-flush: $(HANDOFF)/hamburg_acq.v tests/scan_flush_tb.sv tests/scan_flush.sh
	python3 tests/scan_fault.py $(HANDOFF)/hamburg_acq.v
	tests/scan_flush.sh $(HANDOFF)/hamburg_acq.v $(SCAN_DIR)/flush

# chain 12 with one scan input tied low must fail
scan-flush-fault: $(HANDOFF)/hamburg_acq.v tests/scan_flush_tb.sv tests/scan_flush.sh tests/scan_fault.py
	mkdir -p $(SCAN_DIR)
	python3 tests/scan_fault.py $(HANDOFF)/hamburg_acq.v --cut 12 --output $(SCAN_DIR)/hamburg_acq_cut.v
	! tests/scan_flush.sh $(SCAN_DIR)/hamburg_acq_cut.v $(SCAN_DIR)/fault > $(SCAN_DIR)/fault.log 2>&1 \
	  || (cat $(SCAN_DIR)/fault.log; echo "scan-flush-fault: the cut chain passed"; exit 1)
	grep -E '^chain 12 .*FAIL' $(SCAN_DIR)/fault.log
	grep -E '^scan_flush: 15 of 16 chains pass' $(SCAN_DIR)/fault.log
