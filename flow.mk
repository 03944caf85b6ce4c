include tools/tools.mk

FLOW_BUILD ?= build/flow
# sources may be read from another tree, such as an exported commit (FLOW_RTL_ROOT=DIR/)
FLOW_RTL_ROOT ?=
FLOW_RTL ?= $(addprefix $(FLOW_RTL_ROOT),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC := constraints/hamburg_acq_func.sdc
FLOW_NETLIST := $(FLOW_BUILD)/synth/hamburg_acq.v
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/base
# The stock flow's steps of one call follow each other, so it runs one job at a time under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) $(ROUTER_FLOW_ARGS)
PLACED_DEF := $(FLOW_BUILD)/placed.def

# Stages are redone when the content of a source changes, not its date: each source file has a stamp
# under build/stamps, holding its hash, which is rewritten only when the hash differs. A checkout, a copy
# or an edit that leaves a file as it was redoes nothing. Each writer takes a temporary name of its own, so
# that makes running side by side can stamp the same file.
STAMPS := build/stamps
content = $(patsubst /%,$(STAMPS)/%.sha256,$(abspath $(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@); sha256sum < /$* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place placed-timing cts global-route route routed eco final gds layout equivalence early fpcheck fpcheck-fault \
  spares-picture spares-picture-marked \
  clock-check gray-check clock-groups timing-checks-fault fpcheck-final scan-flush scan-flush-fault handoff equivalence-final final-picture flow-clean

# synthesis
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(call content,$(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl)
	mkdir -p $(FLOW_BUILD)/synth
	$(call SYNTHESIZE,hamburg_acq,$(FLOW_RTL),$(FLOW_SDC),$(FLOW_BUILD)/synth) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(FLOW_BUILD)/synth/synth.log

# floorplan, macros, pins, rows, power grid and scan flops
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
FLOORPLAN_SCRIPTS := $(addprefix flow/,corner_rc.tcl revision_keep.tcl floorplan.tcl keepout.tcl scan_swap.tcl macros.tcl pins.tcl rows.tcl pdn.tcl spares.tcl tracks.tcl)
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(call content,$(FLOW_SDC) flow/config.mk $(FLOORPLAN_SCRIPTS))
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb

# global placement, scan stitching, buffering and legal placement, then the placed design as DEF with its timing
place: $(PLACED_DEF)
$(PLACED_DEF): $(ORFS_RESULTS)/2_floorplan.odb $(call content,flow/scan_stitch.tcl flow/port_buffers.tcl flow/revision_pairs.tcl flow/placed_reports.tcl flow/slack_groups.tcl)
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
$(PLACED_REPAIRED): $(PLACED_DEF) $(call content,flow/placed_timing.tcl flow/slack_groups.tcl)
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
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_GDS := $(FLOW_BUILD)/final.gds
STAGE_REPORTS := $(FLOW_BUILD)/reports
FAST_STDCELL_LIB := $(STDCELL_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM_LIBS := $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

# clock trees, then timing repair against the built trees
cts: $(CTS_DB)
$(CTS_DB): $(PLACED_DEF) $(call content,flow/spares_out.tcl flow/spares_in.tcl flow/clock_tree.tcl flow/cts_repair.tcl flow/stage_report.tcl)
	$(ORFS) do-4_1_cts do-4_cts > $(FLOW_BUILD)/cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/cts.log; exit 1)
	sed -n '3,/^$$/p' $(STAGE_REPORTS)/cts.txt; grep '^report_' $(STAGE_REPORTS)/cts.txt

# global routing with repair and antenna diodes; detailed routing starts only from here
global-route: $(GRT_DB)
# The repair here runs with the slow corner alone. With both corners loaded, this build's estimates from
# the global routes add 1.4 to 1.9 fF to each net that was read (net37594, 4 um long: 2.49 fF against
# 0.60 fF with one corner, and 0.80 fF in sign-off's extraction of the routed net), and r26's worst setup
# path read -0.260 ns, against +0.132 ns with one corner and +0.039 ns on sign-off's extraction once
# routed: the repair chased 0.3 ns that sign-off never sees, for 33,000 um2 of cells. Hold at the fast
# corner was repaired after the tree, and the ECO on the routed design repairs it again on sign-off's
# extraction. The stage's own report then holds the slow corner alone.
GRT_CORNERS := slow
$(GRT_DB): $(CTS_DB) $(call content,flow/routing_layers.tcl flow/global_route_report.tcl)
	$(ORFS) CORNERS="$(GRT_CORNERS)" do-5_1_grt > $(FLOW_BUILD)/global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_route.log; exit 1)
	grep -E 'GRT-0096|Total +[0-9]' $(FLOW_BUILD)/global_route.log | tail -3
	sed -n '3,/^$$/p' $(STAGE_REPORTS)/global_route.txt; grep '^report_' $(STAGE_REPORTS)/global_route.txt

# detailed routing and fill cells
route: $(ROUTE_DB)
$(ROUTE_DB): $(GRT_DB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/route.log; exit 1)
	grep -E 'DRT-0199|Number of violations' $(FLOW_BUILD)/route.log | tail -2

# routed database before the ECO, and its DEF for sign-off's extraction
ROUTED_DB := $(ORFS_RESULTS)/6_final.odb
ROUTED_DIR := $(FLOW_BUILD)/routed
ROUTED_DEF := $(ROUTED_DIR)/final.def
$(ROUTED_DEF): $(ROUTE_DB) $(call content,flow/final_def.tcl)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(FLOW_BUILD)/final.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/final.log; exit 1)
	mkdir -p $(ROUTED_DIR)
	FINAL_DB=$(ROUTED_DB) FINAL_DEF=$(ROUTED_DEF) $(ROUTER_SCRIPT) flow/final_def.tcl > $(FLOW_BUILD)/routed_def.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/routed_def.log; exit 1)

# sign-off's extraction of the routed design at each corner, which the ECO repairs on
ECO_PARASITICS := $(FLOW_BUILD)/eco_parasitics
ECO_SPEF_slow := $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_fast := $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
$(ECO_SPEF_slow): $(ROUTED_DEF)
	signoff run signoff/hamburg_acq.toml --only parasitics -j $(TOOL_THREADS) -D flow=$(ROUTED_DIR) --out $(ECO_PARASITICS) \
	  > $(FLOW_BUILD)/eco_parasitics.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(FLOW_BUILD)/eco_parasitics.log
	test -s $(ECO_SPEF_fast)

# The stage reports time each mode at each corner on sign-off's own extraction of the stage's DEF, one
# session each, in OpenROAD, whose timer sign-off runs (see tools/README.rst on the port delays' reference
# registers). $(1) stage, $(2) DEF, $(3) folder of sign-off's parasitics run, $(4) build folder
REPORT_MODES := func shift
REPORT_CORNERS := slow fast
STAGE_REPORT = mkdir -p $(4)/reports; status=0; \
  for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
    if [ $$corner = slow ]; then libs="$(CORNER_LIBS_slow)"; name=$(SIGNOFF_CORNER_slow); \
    else libs="$(CORNER_LIBS_fast)"; name=$(SIGNOFF_CORNER_fast); fi; \
    STAGE_NAME=$(1) REPORT_MODE=$$mode REPORT_ROLE=$$corner REPORT_CORNER=$$name REPORT_LIBS="$$libs" \
      REPORT_LEFS="$(ALL_LEFS)" REPORT_DEF=$(2) REPORT_SPEF=$(abspath $(3))/parasitics/$$name.spef \
      PROJECT_DIR=$(CURDIR) FLOW_BUILD=$(4) openroad -exit -no_init -no_splash -threads 1 flow/final_views.tcl \
      > $(4)/reports/$(1)_$${mode}_$$corner.log 2>&1 & \
  done; done; \
  for job in $$(jobs -p); do wait $$job || status=1; done; \
  for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
    report=$(4)/reports/$(1)_$${mode}_$$corner; \
    if [ $$status -ne 0 ] || ! grep -q '^worst setup' $$report.txt; then tail -20 $$report.log; exit 1; fi; \
    echo "$$mode $$corner $$(grep -h '^worst setup' $$report.txt)"; \
  done; done | tee $(4)/reports/$(1).txt; exit $${PIPESTATUS[0]}

# the routed design's report
ROUTED_REPORT := $(STAGE_REPORTS)/routed.txt
routed: $(ROUTED_REPORT)
$(ROUTED_REPORT): $(ECO_SPEF_slow) $(call content,flow/final_views.tcl flow/stage_report.tcl flow/slack_groups.tcl)
	@$(call STAGE_REPORT,routed,$(ROUTED_DEF),$(ECO_PARASITICS),$(FLOW_BUILD))

# timing ECO on the routed design (flow/eco.tcl), then the final report of the changed design
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/eco
FINAL_DB := $(ECO_RESULTS)/6_final.odb
eco: $(FINAL_DB)
$(FINAL_DB): $(ECO_SPEF_slow) $(ROUTED_REPORT) $(call content,flow/eco.tcl flow/capture_delay.tcl flow/stage_report.tcl)
	rm -rf $(ECO_RESULTS); mkdir -p $(ECO_RESULTS)
	cp $(ROUTED_DB) $(ECO_RESULTS)/6_0_routed.odb
	for sdc in 6_0_routed 6_1_fill 6_final; do cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$sdc.sdc; done
	ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_slow)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_fast)) FLOW_BUILD=$(FLOW_BUILD) \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > $(FLOW_BUILD)/eco.log 2>&1
	test -s $(ECO_RESULTS)/6_1_fill.odb || (tail -20 $(FLOW_BUILD)/eco.log; exit 1)
	grep -E 'FLW-0405|Number of violations' $(FLOW_BUILD)/eco.log | tail -2
	$(ORFS) FLOW_VARIANT=eco do-6_report >> $(FLOW_BUILD)/eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco.log; exit 1)

# final database, then the DEF that sign-off reads, its extraction and the final report on it
FINAL_PARASITICS := $(FLOW_BUILD)/final_parasitics
FINAL_REPORT := $(STAGE_REPORTS)/final.txt
final: $(FINAL_REPORT)
$(FINAL_DEF): $(FINAL_DB) $(call content,flow/final_def.tcl)
	FINAL_DB=$(FINAL_DB) FINAL_DEF=$(FINAL_DEF) $(ROUTER_SCRIPT) flow/final_def.tcl > $(FLOW_BUILD)/final_def.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/final_def.log; exit 1)

$(FINAL_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(FINAL_DEF)
	signoff run signoff/hamburg_acq.toml --only parasitics -j $(TOOL_THREADS) -D flow=$(FLOW_BUILD) --out $(FINAL_PARASITICS) \
	  > $(FLOW_BUILD)/final_parasitics.log 2>&1 || (tail -20 $(FLOW_BUILD)/final_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(FLOW_BUILD)/final_parasitics.log
	test -s $(FINAL_PARASITICS)/parasitics/fast_1p32V_m40C.spef

$(FINAL_REPORT): $(FINAL_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  $(call content,flow/final_views.tcl flow/stage_report.tcl flow/slack_groups.tcl)
	@$(call STAGE_REPORT,final,$(FINAL_DEF),$(FINAL_PARASITICS),$(FLOW_BUILD))

# layout stream with the macros' layouts merged
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) $(FINAL_REPORT)
	$(ORFS) FLOW_VARIANT=eco do-gds > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_GDS)

layout: $(FINAL_GDS)

# equivalence of the placed netlist with the RTL, by way of the synthesized netlist
equivalence: $(PLACED_DEF)
	$(call EQUIVALENCE,$(FLOW_BUILD)/placed.v,$(FLOW_NETLIST),$(FLOW_BUILD)/equivalence,$(FLOW_RTL))

# constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/hamburg_acq.toml --early $(PLACED_DEF) --out build/signoff_early

# floorplan and scan targets of the placed design, then its spare groups, whose places the final check
# compares against
FPCHECK = FPCHECK_LEFS="$(ALL_LEFS)" FPCHECK_CONFIG=flow/config.mk openroad -exit -no_init
SPARES_CHECK = SPARES_LEFS="$(ALL_LEFS)" SPARES_CONFIG=flow/config.mk SPARES_ROWS=flow/rows.tcl openroad -exit -no_init tests/spares.tcl
SPARE_PLACES := $(FLOW_BUILD)/reports/spare_places.txt
fpcheck: $(PLACED_DEF)
	FPCHECK_DEF=$(PLACED_DEF) $(FPCHECK) tests/fpcheck.tcl
	SPARES_DEF=$(PLACED_DEF) SPARES_PLACES_OUT=$(SPARE_PLACES) $(SPARES_CHECK)

$(SPARE_PLACES): $(PLACED_DEF) $(call content,tests/spares.tcl)
	mkdir -p $(dir $@)
	SPARES_DEF=$(PLACED_DEF) SPARES_PLACES_OUT=$@.new $(SPARES_CHECK) > $(FLOW_BUILD)/reports/spares_placed.log 2>&1 \
	  || (grep -E '^FAIL|^spares:' $(FLOW_BUILD)/reports/spares_placed.log; exit 1)
	mv $@.new $@

# the routed design on the frozen outline, utilization as sign-off counts it, and its spares in their places
fpcheck-final: $(FINAL_DEF) $(SPARE_PLACES)
	FPCHECK_FROZEN=1 FPCHECK_DEF=$(FINAL_DEF) $(FPCHECK) tests/fpcheck.tcl
	SPARES_DEF=$(FINAL_DEF) SPARES_PLACES_IN=$(SPARE_PLACES) $(SPARES_CHECK)

# ports, pin shapes, layers, places and the die of release 1.2, which the chip's floorplan holds
PIN_START := tests/cases/pins_release_1_2.txt
.PHONY: pins pins-final pins-fault
pins: $(PLACED_DEF)
	python3 tests/pins.py compare $(PLACED_DEF) $(PIN_START)

pins-final: $(FINAL_DEF)
	python3 tests/pins.py compare $(FINAL_DEF) $(PIN_START)

# the same check must fail on a copy with one pin moved by a track
pins-fault: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)/faults
	awk '/^    - ahb_hrdata\[0\] / {pin = 1} pin && match($$0, /\( [0-9]+ [0-9]+ \) [NSEW]/) { \
	  split(substr($$0, RSTART + 2, RLENGTH - 6), xy, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] " " xy[2] + 420 " )" substr($$0, RSTART + RLENGTH - 2); pin = 0} {print}' \
	  $(PLACED_DEF) > $(FLOW_BUILD)/faults/pin_moved.def
	! cmp -s $(PLACED_DEF) $(FLOW_BUILD)/faults/pin_moved.def
	! python3 tests/pins.py compare $(FLOW_BUILD)/faults/pin_moved.def $(PIN_START) > $(FLOW_BUILD)/faults/pin_moved.log
	grep -m2 FAIL $(FLOW_BUILD)/faults/pin_moved.log

# the same checks must fail on each planted fault
FAULTS := cell metal lanes revision_pair
SPARE_FAULTS := spare_group spare_moved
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
	for fault in $(SPARE_FAULTS); do \
	  FAULT=$$fault FAULT_IN=$(PLACED_DEF) FAULT_OUT=$(FLOW_BUILD)/faults/$$fault.def $(FPCHECK) tests/cases/plant_fault.tcl \
	    > $(FLOW_BUILD)/faults/$$fault.log 2>&1 || exit 1; \
	  if SPARES_DEF=$(FLOW_BUILD)/faults/$$fault.def $(SPARES_CHECK) > $(FLOW_BUILD)/faults/$$fault.check 2>&1; then \
	    echo "the spares check passed a design with the fault '$$fault'"; exit 1; \
	  fi; \
	  echo "fault $$fault:"; grep FAIL $(FLOW_BUILD)/faults/$$fault.check; \
	done

# clock trees and Gray pointers of the routed design at both corners, on the flow's extraction by default
# (sign-off's own, one for each corner, with CHECK_SPEF_slow and CHECK_SPEF_fast)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_SPEF_slow ?= $(ECO_RESULTS)/6_final.spef
CHECK_SPEF_fast ?= $(ECO_RESULTS)/6_final.spef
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

# core clock arrivals by group of sinks (SRAM clock pins, registers behind each clock gate, ungated
# flip-flops by quarter), a report for the run records
clock-groups: $(CHECK_DEF)
	@$(call TIMING_CHECK,clock_groups,$(CHECK_DEF))

# the core clock tree by level, kind of cell and the branch to its latest sink, a report for the run records
clock-levels: $(CHECK_DEF)
	@$(call TIMING_CHECK,clock_levels,$(CHECK_DEF))
	@cat $(CHECK_DIR)/clock_levels_slow.log | sed -n '/^clock_levels:/,$$p'

# sign-off's power at the typical corner by group (clock network by domain, register data, logic by unit,
# each SRAM, leakage), from the layout, parasitics and activity of a sign-off run, a report for the run records
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
TYPICAL_STDCELL_LIB := $(STDCELL_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: clock-levels power-groups
power-groups:
	POWER_LIBS="$(TYPICAL_STDCELL_LIB) $(sort $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))" \
	  POWER_DB=$(POWER_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_SDC=$(POWER_SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	  POWER_TABLE=$(POWER_SIGNOFF).power_groups.tsv \
	  openroad -exit -no_init -threads $(TOOL_THREADS) tests/power_groups.tcl > $(POWER_SIGNOFF).power_groups.log 2>&1 \
	  || (tail -5 $(POWER_SIGNOFF).power_groups.log; exit 1)
	@cat $(POWER_SIGNOFF).power_groups.tsv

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
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(PLACED_DEF) $(ROUTED_DIR) $(ECO_PARASITICS) $(FINAL_PARASITICS) $(FINAL_DEF) $(FINAL_GDS)

# pictures at 1,600 pixels of the placed design, or of the one named by SPARES_IMAGE_DEF, plain and with
# the spare groups outlined (gate groups white, flip-flop groups yellow)
SPARES_IMAGE_DEF ?= $(PLACED_DEF)
SPARES_IMAGE := $(FLOW_BUILD)/spares_layout.png
spares-picture: $(SPARES_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(SPARES_IMAGE_DEF) IMAGE_FILE=$(SPARES_IMAGE) IMAGE_WIDTH=1600 \
	  IMAGE_MARKS=$(FLOW_BUILD)/spares_marks.txt openroad -exit -no_init flow/spares_image.tcl > $(FLOW_BUILD)/spares_image.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/spares_image.log; exit 1)
	test -s $(FLOW_BUILD)/spares_marks.txt
	identify $(SPARES_IMAGE)

spares-picture-marked: spares-picture
	convert $(SPARES_IMAGE) -fill none -strokewidth 2 \
	  -stroke white -draw "$$(awk '$$1 == "gate" {printf "rectangle %d,%d %d,%d ", $$2 - 3, $$3 - 3, $$4 + 3, $$5 + 3}' $(FLOW_BUILD)/spares_marks.txt)" \
	  -stroke yellow -draw "$$(awk '$$1 == "flop" {printf "rectangle %d,%d %d,%d ", $$2 - 3, $$3 - 3, $$4 + 3, $$5 + 3}' $(FLOW_BUILD)/spares_marks.txt)" \
	  $(FLOW_BUILD)/spares_marked.png
	identify $(FLOW_BUILD)/spares_marked.png

# picture of the routed design, and a copy in 32 colours for doc/images/layout.png
final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(FLOW_BUILD)/final.png IMAGE_WIDTH=480 \
	  openroad -exit -no_init flow/placed_image.tcl > $(FLOW_BUILD)/reports/final_image.log 2>&1
	convert $(FLOW_BUILD)/final.png -colors 32 $(FLOW_BUILD)/layout.png

# hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of both modes at both corners, pin order
# and the Gray report, checked before they are placed in the folder
# The timing views are written one corner a session, from an SDC without the driving cells, because
# with several corners loaded the fast view gets the slow clock-to-output and the driver's delay
# would be counted into every arc.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/checks
HANDOFF_JOBS ?= 3
VIEW_LIBS_slow = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
VIEW_LIBS_fast = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIBS)
TECH_LEF := $(STDCELL_VIEWS)/lef/sg13g2_tech.lef
KEEPOUT := $(shell sed -n 's/^export KEEPOUT_AREA *= *//p' flow/config.mk)

# sign-off's extraction from a whole run, or from the run named by SIGNOFF=DIR, never the flow's own
SIGNOFF ?= build/signoff_full
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_SPEF_slow = $(SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef
HANDOFF_SPEF_fast = $(SIGNOFF)/parasitics/$(SIGNOFF_CORNER_fast).spef
$(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast):
	@echo "handoff: no sign-off extraction $@; run a whole sign-off, or name a run with SIGNOFF=DIR"; exit 1

# The models are compared with flat timing at 20 ps, below half the hold uncertainty. Each port's paths are
# reduced to one arc, read from tables between characterized slews and loads, which left up to 9 ps at r06.
# The constraints must give the project's slack to 1 ps.
LIBERTY_TOLERANCE := 0.020
SDC_TOLERANCE := 0.001
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),hamburg_acq_$(mode)_$(corner).sdc))

# timing models, abstract, netlist and pin order, the abstract's obstructions redrawn
$(HANDOFF_WORK)/hamburg_acq.v: $(FINAL_GDS) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(call content,flow/handoff_views.tcl flow/handoff_lef.py)
	mkdir -p $(HANDOFF_WORK)
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF_WORK)/view.sdc
	for corner in fast slow; do \
	  if [ $$corner = slow ]; then libs="$(VIEW_LIBS_slow)"; spef=$(HANDOFF_SPEF_slow); \
	  else libs="$(VIEW_LIBS_fast)"; spef=$(HANDOFF_SPEF_fast); fi; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_WORK) VIEW_SDC=$(HANDOFF_WORK)/view.sdc \
	    VIEW_SPEF=$$spef VIEW_NETLIST=$@.new FINAL_DB=$(FINAL_DB) \
	    $(ROUTER_SCRIPT) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1) || exit 1; \
	done
	python3 flow/handoff_lef.py $(HANDOFF_WORK)/hamburg_acq_abstract.lef $(TECH_LEF) $(HANDOFF_WORK)/hamburg_acq.lef \
	  --keepout $(KEEPOUT)
	mv $@.new $@

# abstract and pin order read back
HANDOFF_LEF_CHECK = CHECK_TECH_LEF=$(TECH_LEF) CHECK_CONFIG=flow/config.mk CHECK_PIN_ORDER=$(HANDOFF_WORK)/pin_order.txt \
  CHECK_NETLIST=$(HANDOFF_WORK)/hamburg_acq.v openroad -exit -no_init tests/handoff_lef.tcl
$(HANDOFF_WORK)/lef.check: $(HANDOFF_WORK)/hamburg_acq.v $(call content,tests/handoff_lef.tcl)
	CHECK_LEF=$(HANDOFF_WORK)/hamburg_acq.lef $(HANDOFF_LEF_CHECK) > $@.log 2>&1 || (grep handoff_lef: $@.log; exit 1)
	mv $@.log $@

# Gray pointer buses on sign-off's extraction
# The sub-make gets -o for the layout, which the caller has settled, because make passes no -o down.
$(HANDOFF_WORK)/gray_report.txt: $(FINAL_DEF) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(call content,tests/gray_pointers.tcl)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -o $(FINAL_DEF) gray-check CHECK_DIR=$(HANDOFF_WORK) \
	  CHECK_SPEF_slow=$(HANDOFF_SPEF_slow) CHECK_SPEF_fast=$(HANDOFF_SPEF_fast) > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@

# $(1) constraints, $(2) corner, $(3) output without extension
# The file must not source anything or read the environment, and must read without a warning.
HANDOFF_SDC_CHECK = ! grep -n -E '^\s*source|env\(|SIGNOFF' $(1) && \
  CHECK_LEFS="$(ALL_LEFS)" CHECK_LIBS="$(VIEW_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_WORK)/hamburg_acq.v \
  CHECK_SPEF=$(HANDOFF_SPEF_$(2)) CHECK_SDC=$(1) CHECK_GROUPS=$(3).txt \
  openroad -exit -no_init -threads 1 tests/handoff_sdc.tcl > $(3).log 2>&1 && \
  sed -n '/^handoff_sdc: reading/,/^handoff_sdc: read$$/p' $(3).log > $(3).read && grep -q '^handoff_sdc: read$$' $(3).read && \
  ! grep -E 'WARNING|ERROR|Error' $(3).read || (tail -20 $(3).log; exit 1)

# each mode's constraints resolved at each corner, with the project's worst slack by path group beside them,
# then the same groups from the hand-off netlist, parasitics and constraints alone
# The constraints are resolved in OpenROAD, whose timer sign-off runs, because the router's own arrival
# procedures chose other reference registers at r06.
define HANDOFF_SDC_RULES
$(HANDOFF_WORK)/hamburg_acq_$(1)_$(2).sdc: $(FINAL_DEF) $(HANDOFF_SPEF_$(2)) \
  $(call content,constraints/hamburg_acq_$(1).sdc flow/handoff_sdc.tcl flow/slack_groups.tcl)
	mkdir -p $(HANDOFF_WORK)
	VIEW_LEFS="$(ALL_LEFS)" VIEW_LIBS="$(VIEW_LIBS_$(2))" FINAL_DEF=$(FINAL_DEF) VIEW_SPEF=$(HANDOFF_SPEF_$(2)) \
	  VIEW_MODE=$(1) VIEW_MODE_SDC=constraints/hamburg_acq_$(1).sdc VIEW_CORNER=$(SIGNOFF_CORNER_$(2)) VIEW_ROLE=$(2) \
	  PROJECT_DIR=$(CURDIR) VIEW_OUT=$$@.new VIEW_GROUPS=$(HANDOFF_WORK)/groups_$(1)_$(2).txt \
	  openroad -exit -no_init -threads 1 flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1)
	mv $$@.new $$@

$(HANDOFF_WORK)/sdc_$(1)_$(2).check: $(HANDOFF_WORK)/hamburg_acq_$(1)_$(2).sdc $(HANDOFF_WORK)/hamburg_acq.v \
  $(call content,tests/handoff_sdc.tcl tests/compare_slacks.py)
	$$(call HANDOFF_SDC_CHECK,$(HANDOFF_WORK)/hamburg_acq_$(1)_$(2).sdc,$(2),$(HANDOFF_WORK)/check_$(1)_$(2))
	python3 tests/compare_slacks.py $(HANDOFF_WORK)/groups_$(1)_$(2).txt $(HANDOFF_WORK)/check_$(1)_$(2).txt \
	  --tolerance $(SDC_TOLERANCE) --label $(1)_$(2) > $$@.log || (cat $$@.log; exit 1)
	mv $$@.log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_SDC_RULES,$(mode),$(corner)))))

# $(1) model, $(2) output without extension
HANDOFF_ARCS_CHECK = mkdir -p $(2) && ARCS_ROLE=model ARCS_LEFS="$(TECH_LEF) $(HANDOFF_WORK)/hamburg_acq.lef" ARCS_MODEL=$(1) \
  ARCS_NETLIST=$(HANDOFF_WORK)/hamburg_acq.v ARCS_SDC=tests/liberty_arcs.sdc ARCS_DIR=$(2) ARCS_OUT=$(2).txt \
  openroad -exit -no_init -threads 1 tests/liberty_arcs.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# timing models against flat timing at a few ports
define HANDOFF_ARCS_RULES
$(HANDOFF_WORK)/arcs_flat_$(1).txt: $(FINAL_DEF) $(HANDOFF_SPEF_$(1)) $(call content,tests/liberty_arcs.tcl tests/liberty_arcs.sdc)
	mkdir -p $(HANDOFF_WORK)/arcs_flat_$(1)
	ARCS_ROLE=flat ARCS_LEFS="$(ALL_LEFS)" ARCS_LIBS="$(VIEW_LIBS_$(1))" ARCS_DEF=$(FINAL_DEF) \
	  ARCS_SPEF=$(HANDOFF_SPEF_$(1)) ARCS_SDC=tests/liberty_arcs.sdc ARCS_DIR=$(HANDOFF_WORK)/arcs_flat_$(1) \
	  ARCS_OUT=$$@.new openroad -exit -no_init -threads 1 tests/liberty_arcs.tcl > $(HANDOFF_WORK)/arcs_flat_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/arcs_flat_$(1).log; exit 1)
	mv $$@.new $$@

$(HANDOFF_WORK)/arcs_$(1).check: $(HANDOFF_WORK)/arcs_flat_$(1).txt $(HANDOFF_WORK)/hamburg_acq.v $(call content,tests/compare_slacks.py)
	$$(call HANDOFF_ARCS_CHECK,$(HANDOFF_WORK)/hamburg_acq_$(1).lib,$(HANDOFF_WORK)/arcs_model_$(1))
	python3 tests/compare_slacks.py $(HANDOFF_WORK)/arcs_flat_$(1).txt $(HANDOFF_WORK)/arcs_model_$(1).txt \
	  --tolerance $(LIBERTY_TOLERANCE) --label $(1) > $$@.log || (cat $$@.log; exit 1)
	mv $$@.log $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_ARCS_RULES,$(corner))))

HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/,lef.check gray_report.txt arcs_slow.check arcs_fast.check \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner).check)))
.PHONY: handoff-checks handoff-faults
handoff-checks: $(HANDOFF_CHECKS)

# each check must fail on a planted fault: four abstracts, a model with one arc 0.1 ns late and constraints
# with a wider uncertainty and with a lost path group
LEF_FAULTS := keepout_open topmetal2 topmetal1_keepout pin_missing
SDC_FAULTS := uncertainty lost_group
handoff-faults: $(HANDOFF)/hamburg_acq.v $(HANDOFF_WORK)/arcs_flat_slow.txt tests/cases/plant_lef_fault.py \
  tests/cases/plant_liberty_fault.py tests/cases/plant_sdc_fault.py
	mkdir -p $(HANDOFF_WORK)/faults
	for fault in $(LEF_FAULTS); do \
	  python3 tests/cases/plant_lef_fault.py $$fault $(HANDOFF)/hamburg_acq.lef $(HANDOFF_WORK)/faults/$$fault.lef \
	    --keepout $(KEEPOUT) || exit 1; \
	  if CHECK_LEF=$(HANDOFF_WORK)/faults/$$fault.lef $(HANDOFF_LEF_CHECK) > $(HANDOFF_WORK)/faults/$$fault.log 2>&1; then \
	    echo "handoff_lef passed the abstract with the fault '$$fault'"; exit 1; fi; \
	  grep FAIL $(HANDOFF_WORK)/faults/$$fault.log | head -3; \
	done
	python3 tests/cases/plant_liberty_fault.py $(HANDOFF)/hamburg_acq_slow.lib $(HANDOFF_WORK)/faults/hamburg_acq_slow.lib
	$(call HANDOFF_ARCS_CHECK,$(HANDOFF_WORK)/faults/hamburg_acq_slow.lib,$(HANDOFF_WORK)/faults/arcs_model_slow)
	if python3 tests/compare_slacks.py $(HANDOFF_WORK)/arcs_flat_slow.txt $(HANDOFF_WORK)/faults/arcs_model_slow.txt \
	  --tolerance $(LIBERTY_TOLERANCE) --label slow > $(HANDOFF_WORK)/faults/arcs.log; then \
	  echo "the model comparison passed a model with a late arc"; exit 1; fi
	grep -E 'FAIL' $(HANDOFF_WORK)/faults/arcs.log
	for fault in $(SDC_FAULTS); do \
	  python3 tests/cases/plant_sdc_fault.py $$fault $(HANDOFF)/hamburg_acq_func_slow.sdc \
	    $(HANDOFF_WORK)/faults/$$fault.sdc || exit 1; \
	  ($(call HANDOFF_SDC_CHECK,$(HANDOFF_WORK)/faults/$$fault.sdc,slow,$(HANDOFF_WORK)/faults/check_$$fault)) || exit 1; \
	  if python3 tests/compare_slacks.py $(HANDOFF_WORK)/groups_func_slow.txt $(HANDOFF_WORK)/faults/check_$$fault.txt \
	    --tolerance $(SDC_TOLERANCE) --label func_slow > $(HANDOFF_WORK)/faults/$$fault.compare; then \
	    echo "the constraints comparison passed constraints with the fault '$$fault'"; exit 1; fi; \
	  grep FAIL $(HANDOFF_WORK)/faults/$$fault.compare; \
	done

# the checks in parallel, then the checked views in place of any earlier ones
# The sub-make gets -o for the layout, which is settled here, because make passes no -o down.
handoff: $(HANDOFF)/hamburg_acq.v
$(HANDOFF)/hamburg_acq.v: $(FINAL_GDS) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(call content,flow/handoff_views.tcl \
  flow/handoff_lef.py flow/handoff_sdc.tcl flow/handoff_files.txt tests/handoff_lef.tcl tests/handoff_sdc.tcl tests/liberty_arcs.tcl \
  tests/liberty_arcs.sdc tests/compare_slacks.py)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) -o $(FINAL_GDS) -o $(FINAL_DEF) handoff-checks
	find $(HANDOFF) -maxdepth 1 -type f \( -name 'hamburg_acq*' -o -name 'views_*.log' \) -delete
	cp $(FINAL_GDS) $(HANDOFF)/hamburg_acq.gds
	cp $(HANDOFF_SPEF_slow) $(HANDOFF)/hamburg_acq_slow.spef
	cp $(HANDOFF_SPEF_fast) $(HANDOFF)/hamburg_acq_fast.spef
	cp $(addprefix $(HANDOFF_WORK)/,hamburg_acq.lef hamburg_acq_slow.lib hamburg_acq_fast.lib $(HANDOFF_SDCS) pin_order.txt) $(HANDOFF)/
	grep -E '^(corner|slow|fast) |^gray_pointers:' $(HANDOFF_WORK)/gray_report.txt > $(HANDOFF)/gray_report.txt
	(cat flow/handoff_files.txt; echo "Written by make handoff from $(FINAL_DB)"; \
	  echo "and sign-off's extraction in $(SIGNOFF)/parasitics.") > $(HANDOFF)/README.txt
	cat $(HANDOFF_WORK)/lef.check | grep -E 'pins|pass'
	cat $(addprefix $(HANDOFF_WORK)/,arcs_slow.check arcs_fast.check sdc_*.check) | grep compare_slacks
	grep -E '^gray_pointers:' $(HANDOFF)/gray_report.txt
	cp $(HANDOFF_WORK)/hamburg_acq.v $@

# equivalence of the final netlist with the RTL, by way of the synthesized netlist
equivalence-final: $(HANDOFF)/hamburg_acq.v
	$(call EQUIVALENCE,$(HANDOFF)/hamburg_acq.v,$(FLOW_NETLIST),$(FLOW_BUILD)/equivalence_final,$(FLOW_RTL))

# scan shift simulation of the routed netlist, and its planted fault
SCAN_DIR := build/scan

# chain lengths from the stitching's lines in the placement log
SCAN_CHAINS := $(SCAN_DIR)/chains.txt
$(SCAN_CHAINS): $(PLACED_DEF)
	mkdir -p $(SCAN_DIR)
	grep -h 'scan chain [0-9]*:' $(ORFS_WORK)/logs/ihp-sg13g2/hamburg_acq/base/3_3_place_gp.log > $@

scan-flush: $(HANDOFF)/hamburg_acq.v $(SCAN_CHAINS) tests/scan_flush_tb.sv tests/scan_flush.sh
	python3 tests/scan_fault.py $(HANDOFF)/hamburg_acq.v
	tests/scan_flush.sh $(HANDOFF)/hamburg_acq.v $(SCAN_DIR)/flush $(SCAN_CHAINS)

# chain 12 with one scan input tied low must fail
scan-flush-fault: $(HANDOFF)/hamburg_acq.v $(SCAN_CHAINS) tests/scan_flush_tb.sv tests/scan_flush.sh tests/scan_fault.py
	mkdir -p $(SCAN_DIR)
	python3 tests/scan_fault.py $(HANDOFF)/hamburg_acq.v --cut 12 --output $(SCAN_DIR)/hamburg_acq_cut.v
	! tests/scan_flush.sh $(SCAN_DIR)/hamburg_acq_cut.v $(SCAN_DIR)/fault $(SCAN_CHAINS) > $(SCAN_DIR)/fault.log 2>&1 \
	  || (cat $(SCAN_DIR)/fault.log; echo "scan-flush-fault: the cut chain passed"; exit 1)
	grep -E '^chain 12 .*FAIL' $(SCAN_DIR)/fault.log
	grep -E '^scan_flush: 15 of 16 chains pass' $(SCAN_DIR)/fault.log
