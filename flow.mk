include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/hamburg_acq_func.sdc
FLOW_NETLIST := $(FLOW_BUILD)/synth/hamburg_acq.v
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) $(ROUTER_FLOW_ARGS)
PLACED_DEF := $(FLOW_BUILD)/placed.def

.PHONY: synth floorplan place equivalence early fpcheck fpcheck-fault flow-clean

# synthesis
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth
	$(call SYNTHESIZE,hamburg_acq,$(FLOW_RTL),$(FLOW_SDC),$(FLOW_BUILD)/synth) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(FLOW_BUILD)/synth/synth.log

# floorplan, macros, pins, rows, power grid and scan flops
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk $(wildcard flow/*.tcl)
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb

# global placement, scan stitching, buffering and legal placement, then the placed design as DEF with its timing
place: $(PLACED_DEF)
$(PLACED_DEF): $(ORFS_RESULTS)/2_floorplan.odb
	$(ORFS) $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	PLACED_DB=$(ORFS_RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) REPORT_DIR=$(FLOW_BUILD)/reports \
	  SLOW_LIBS="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" PLATFORM_DIR=$(STDCELL_VIEWS) \
	  FLOW_SDC=$(FLOW_SDC) $(ROUTER_SCRIPT) flow/placed_reports.tcl > $(FLOW_BUILD)/reports/placed.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/reports/placed.log; exit 1)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(FLOW_BUILD)/placed.png \
	  openroad -exit -no_init flow/placed_image.tcl > $(FLOW_BUILD)/reports/image.log 2>&1
	cat $(FLOW_BUILD)/reports/clocks.txt

# equivalence of the placed netlist with the RTL
equivalence: $(PLACED_DEF)
	$(call EQUIVALENCE,$(FLOW_BUILD)/placed.v,$(FLOW_RTL),$(FLOW_BUILD)/equivalence)

# constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/hamburg_acq.toml --early $(PLACED_DEF) --out build/signoff_early

# floorplan and scan targets of the placed design
FPCHECK = FPCHECK_LEFS="$(ALL_LEFS)" FPCHECK_CONFIG=flow/config.mk openroad -exit -no_init
fpcheck: $(PLACED_DEF)
	FPCHECK_DEF=$(PLACED_DEF) $(FPCHECK) tests/fpcheck.tcl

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

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(PLACED_DEF)
