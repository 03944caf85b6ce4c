# Release 1.3 is ECO 1 on the routed database of release 1.2. The RTL, bench, model and test data of
# revision 2 are the patches in eco/, applied to a copy under build/eco1/src; the files of 1.2 stay as
# they are, so that the rest of this Makefile still builds 1.2.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_COPIED := $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort)

.PHONY: eco1-sources eco1-bench

# The copy is made aside and only files whose content changed are replaced, so that a change of the
# bench leaves the RTL's dates, and with them synthesis and the layout, as they were.
ECO1_SRC_RTL := $(addprefix $(ECO1_SRC)/,$(FLOW_RTL))
eco1-sources: $(ECO1_DESIGN)
$(ECO1_DESIGN): $(call content,design.json $(ECO1_PATCHES) $(ECO1_COPIED))
	rm -rf $(ECO1)/src.new
	mkdir -p $(ECO1)/src.new/tests $(ECO1_SRC)
	cp -r rtl tb model $(ECO1)/src.new/
	cp -r tests/cases $(ECO1)/src.new/tests/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1)/src.new -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1] + "/"; \
	  d["files"] = [src + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [src + f for f in d["bench"]["data"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $(ECO1)/src.new/design.json
	cd $(ECO1)/src.new && find . -type f | while read file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "$$(dirname "../src/$$file")"; cp "$$file" "../src/$$file"; fi; \
	done
	cd $(ECO1)/src && find . -type f | while read file; do [ -e "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(ECO1)/src.new
	touch $@

$(ECO1_SRC_RTL): $(ECO1_DESIGN)
	@test -f $@

# every bench run of revision 2 in the open simulator, outside sign-off
ECO1_BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(ECO1_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
$(ECO1)/bench/Vhamburg_acq_tb: $(ECO1_DESIGN)
	mkdir -p $(ECO1)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 \
	  --top-module hamburg_acq_tb -Mdir $(ECO1)/bench/obj -o ../Vhamburg_acq_tb \
	  $(ECO1_BENCH_SOURCES) $(addprefix $(ECO1_SRC)/,$(BENCH_MONITOR)) $(ECO1_SRC)/tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  > $(ECO1)/bench/build.log 2>&1 || (tail -30 $(ECO1)/bench/build.log; exit 1)

eco1-bench: $(ECO1)/bench/Vhamburg_acq_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; \
	  if timeout 120 $(ECO1)/bench/Vhamburg_acq_tb $$args +period_ns=7.142 > $(ECO1)/bench/$$run.log 2>&1 \
	     && [ "$$(grep -v "^- " $(ECO1)/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $(ECO1)/bench/$$run.log; fi; \
	done; \
	echo "eco1-bench: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# synthesis of the revision 2 RTL, the reference for the patch and for sign-off's equivalence
ECO1_SYNTH := $(ECO1)/synth/hamburg_acq.v
eco1-synth: $(ECO1_SYNTH)
$(ECO1_SYNTH): $(ECO1_SRC_RTL) $(call content,$(FLOW_SDC) tools/synth.tcl)
	mkdir -p $(ECO1)/synth
	$(call SYNTHESIZE,hamburg_acq,$(ECO1_SRC_RTL),$(FLOW_SDC),$(ECO1)/synth) > $(ECO1)/synth/synth.log 2>&1 \
	  || (tail -20 $(ECO1)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO1)/synth/synth.log

# the functional patch of release 1.2's final netlist
ECO1_PATCH := $(ECO1)/patch.txt
ECO1_LIBS := $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
eco1-patch: $(ECO1_PATCH)
$(ECO1_PATCH): $(ECO1_SYNTH) $(FINAL_DB) $(call content,flow/eco_netlist.py eco/eco1_outputs.txt)
	$(PYTHON) flow/eco_netlist.py --liberty $(ECO1_LIBS) --base $(ECO_RESULTS)/6_final.v --target $(ECO1_SYNTH) \
	  --outputs eco/eco1_outputs.txt --out $@.new > $(ECO1)/patch.log 2>&1 || (tail -20 $(ECO1)/patch.log; exit 1)
	cat $(ECO1)/patch.log
	mv $@.new $@

# the ECO stage on release 1.2's final database, then the flow's final report of the changed design
ECO1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/eco1
ECO1_DB := $(ECO1_RESULTS)/6_final.odb
ECO1_REPORT := $(ECO1)/eco1_report.txt
ECO1_CHAINS := $(ECO1)/chains.txt
eco1: $(ECO1_DB)
$(ECO1_DB): $(ECO1_PATCH) $(SCAN_CHAINS) $(call content,flow/eco1.tcl)
	rm -rf $(ECO1_RESULTS); mkdir -p $(ECO1_RESULTS)
	cp $(FINAL_DB) $(ECO1_RESULTS)/6_0_base.odb
	for sdc in 6_0_base 6_1_fill 6_final; do cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/$$sdc.sdc; done
	ECO_PATCH=$(abspath $(ECO1_PATCH)) ECO_REPORT=$(abspath $(ECO1_REPORT)) BASE_CHAINS=$(abspath $(SCAN_CHAINS)) \
	  $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 > $(ECO1)/eco1.log 2>&1
	test -s $(ECO1_RESULTS)/6_1_fill.odb || (tail -20 $(ECO1)/eco1.log; exit 1)
	grep -E 'FLW-050[0-9]|Number of violations' $(ECO1)/eco1.log
	grep -h 'scan chain [0-9]*:' $(ECO1)/eco1.log > $(ECO1_CHAINS)
	$(ORFS) FLOW_VARIANT=eco1 do-6_report >> $(ECO1)/eco1.log 2>&1 || (tail -20 $(ECO1)/eco1.log; exit 1)

# chain lengths of the changed layout, from the ECO stage's lines
$(ECO1_CHAINS): $(ECO1_DB)
	@test -s $@

# the changed design as DEF, and its timing on sign-off's extraction of it
ECO1_DEF := $(ECO1)/final.def
ECO1_GDS := $(ECO1)/final.gds
ECO1_PARASITICS := $(ECO1)/final_parasitics
eco1-final: $(ECO1)/reports/eco1.txt
$(ECO1_DEF): $(ECO1_DB) $(call content,flow/final_def.tcl)
	FINAL_DB=$(ECO1_DB) FINAL_DEF=$(ECO1_DEF) $(ROUTER_SCRIPT) flow/final_def.tcl > $(ECO1)/final_def.log 2>&1 \
	  || (tail -20 $(ECO1)/final_def.log; exit 1)

$(ECO1_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(ECO1_DEF)
	signoff run signoff/hamburg_acq_eco1.toml --only parasitics -j $(TOOL_THREADS) --out $(ECO1_PARASITICS) \
	  > $(ECO1)/final_parasitics.log 2>&1 || (tail -20 $(ECO1)/final_parasitics.log; exit 1)
	grep -q '^PASS  parasitics' $(ECO1)/final_parasitics.log

$(ECO1)/reports/eco1.txt: $(ECO1_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  $(call content,flow/final_views.tcl flow/stage_report.tcl flow/slack_groups.tcl)
	@$(call STAGE_REPORT,eco1,$(ECO1_DEF),$(ECO1_PARASITICS),$(ECO1))

# layout stream with the macros' layouts merged
eco1-gds: $(ECO1_GDS)
$(ECO1_GDS): $(ECO1_DEF) $(ECO1)/reports/eco1.txt
	$(ORFS) FLOW_VARIANT=eco1 do-gds > $(ECO1)/gds.log 2>&1 || (tail -20 $(ECO1)/gds.log; exit 1)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_GDS)

# the checks of release 1.2's Makefile on the changed layout, its views in a folder of their own
# The sub-makes get -o for the layout, which is settled here, because its names stand in for release 1.2's.
ECO1_SIGNOFF_OUT = build/signoff_eco1
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_DB) -o $(ECO1_DEF) -o $(ECO1_GDS) -o $(ECO1_CHAINS) \
  FINAL_DB=$(ECO1_DB) FINAL_DEF=$(ECO1_DEF) FINAL_GDS=$(ECO1_GDS) HANDOFF=$(ECO1_HANDOFF) SIGNOFF=$(ECO1_SIGNOFF_OUT) \
  SCAN_CHAINS=$(ECO1_CHAINS) SCAN_DIR=$(ECO1)/scan CHECK_DIR=$(ECO1)/checks CHECK_DEF=$(ECO1_DEF)
.PHONY: eco1-synth eco1-patch eco1 eco1-final eco1-gds eco1-layout eco1-handoff eco1-equivalence-final eco1-scan-flush \
  eco1-fpcheck-final eco1-timing-checks eco1-four-state eco1-signoff eco1-function eco1-picture

eco1-layout: $(ECO1_GDS) $(ECO1_CHAINS)

eco1-handoff: eco1-layout
	$(ECO1_MAKE) handoff

eco1-scan-flush: eco1-handoff
	$(ECO1_MAKE) -o $(ECO1_HANDOFF)/hamburg_acq.v scan-flush

eco1-fpcheck-final: eco1-layout
	$(ECO1_MAKE) fpcheck-final

# clock trees, their skew and insertion, and the Gray pointers on sign-off's extraction of the changed layout
eco1-timing-checks: eco1-layout
	$(ECO1_MAKE) clock-check gray-check clock-groups CHECK_SPEF_slow=$(ECO1_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CHECK_SPEF_fast=$(ECO1_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# the hand-off netlist against the patched RTL, by way of its synthesized netlist
eco1-equivalence-final: eco1-handoff
	$(call EQUIVALENCE,$(ECO1_HANDOFF)/hamburg_acq.v,$(ECO1_SYNTH),$(ECO1)/equivalence_final,$(ECO1_SRC_RTL))

# four-state runs of revision 2's bench
eco1-four-state: $(ECO1_DESIGN)
	mkdir -p $(ECO1)/four_state
	$(PYTHON) -c 'import json; d=json.load(open("$(ECO1_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(ECO1)/four_state/files.f
	printf '%s\n' $(addprefix $(ECO1_SRC)/,$(BENCH_MONITOR)) -DFUNCTIONAL $(SRAM_MODELS) $(ECO1_SRC)/tb/cells/sg13g2_slgcp_1.v \
	  >> $(ECO1)/four_state/files.f
	$(MAKE) --no-print-directory four-state XSIM_DIR=$(ECO1)/four_state -o $(ECO1)/four_state/files.f

# sign-off's function checks on revision 2's RTL and bench
eco1-function: $(ECO1_DESIGN)
	signoff run signoff/hamburg_acq_eco1.toml --only $(FUNCTION_CHECKS) --out build/signoff_eco1_function

# picture of the changed layout with the cells of ECO 1 marked in white, and a copy in 32 colours
eco1-picture: $(ECO1_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ALL_LEFS)" IMAGE_DEF=$(ECO1_DEF) IMAGE_FILE=$(ECO1)/eco1_layout.png IMAGE_WIDTH=480 \
	  IMAGE_MARKS=$(ECO1)/eco1_marks.txt IMAGE_CELLS="$$(sed -n 's/^place \([^ ]*\) .*/\1/p' $(ECO1_REPORT) | tr -d '\\')" \
	  openroad -exit -no_init flow/eco1_image.tcl > $(ECO1)/picture.log 2>&1
	test -s $(ECO1)/eco1_marks.txt
	convert $(ECO1)/eco1_layout.png -fill none -stroke white -strokewidth 2 \
	  -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 4, $$2}' $(ECO1)/eco1_marks.txt)" -colors 32 $(ECO1)/eco1.png

# the 300-symbol run of release 1.2's make file (random lane phases and skews up to 3 words) on revision 2
ECO1_LONG_LOG = $(ECO1)/bench/long_seed$(LONG_SEED).log
.PHONY: eco1-long-sim
eco1-long-sim: $(ECO1)/bench/Vhamburg_acq_tb
	timeout 900 $(ECO1)/bench/Vhamburg_acq_tb +test=phases +symbols=300 +seed=$(LONG_SEED) +figures +period_ns=7.142 \
	  > $(ECO1_LONG_LOG) 2>&1
	grep '^FIGURE' $(ECO1_LONG_LOG)
	tail -3 $(ECO1_LONG_LOG)
	grep -q '^FIGURE alignments' $(ECO1_LONG_LOG)
	[ "$$(grep -v "^- " $(ECO1_LONG_LOG) | tail -1)" = "BENCH PASS" ]

# revision 2's core register block alone at a saturated LOST count (tests/eco1_saturation_tb.sv), which
# the top-level bench cannot reach, and the same bench failing on a copy whose lane bits ignore the
# saturation
ECO1_SATURATION = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module eco1_saturation_tb -Mdir $(2)/obj -o ../Vsaturation tests/eco1_saturation_tb.sv $(1) \
  $(ECO1_SRC)/rtl/sync_bit.sv > $(2)/build.log 2>&1 && timeout 60 $(2)/Vsaturation > $(2)/run.log 2>&1 \
  && [ "$$(grep -v '^- ' $(2)/run.log | tail -1)" = "SATURATION PASS" ]
.PHONY: eco1-saturation eco1-saturation-fault
eco1-saturation: $(ECO1_DESIGN)
	@$(call ECO1_SATURATION,$(ECO1_SRC)/rtl/core_regs.sv,$(ECO1)/saturation/good) \
	  || (tail -5 $(ECO1)/saturation/good/build.log $(ECO1)/saturation/good/run.log; exit 1)
	@cat $(ECO1)/saturation/good/run.log

eco1-saturation-fault: $(ECO1_DESIGN)
	@mkdir -p $(ECO1)/saturation/fault
	@sed '/lost_lanes <= .0;/,/lost_lanes <= lost_lanes/ s/ && lost != 16.hFFFF//' $(ECO1_SRC)/rtl/core_regs.sv \
	  > $(ECO1)/saturation/fault/core_regs.sv
	@if cmp -s $(ECO1_SRC)/rtl/core_regs.sv $(ECO1)/saturation/fault/core_regs.sv; then \
	  echo "eco1-saturation-fault: the planted fault did not apply"; exit 1; fi
	@if $(call ECO1_SATURATION,$(ECO1)/saturation/fault/core_regs.sv,$(ECO1)/saturation/fault); then \
	  echo "eco1-saturation passed a copy whose lane bits ignore the saturated count"; exit 1; fi
	@grep -m1 -i error $(ECO1)/saturation/fault/run.log

# the whole sign-off of ECO 1 and the project's own checks on it
ECO1_OWN_CHECKS = eco1-handoff eco1-equivalence-final eco1-scan-flush eco1-fpcheck-final eco1-four-state \
  eco1-saturation eco1-saturation-fault eco1-long-sim
eco1-signoff: eco1-layout
	signoff run signoff/hamburg_acq_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; tail -3 $(ECO1_SIGNOFF_OUT).log; \
	  $(MAKE) --no-print-directory eco1-timing-checks || status=1; \
	  for check in $(ECO1_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

# continuous integration: sign-off's function checks on revision 2's sources
eco1-ci: $(ECO1_DESIGN)
	signoff run signoff/hamburg_acq_eco1.toml --only lock,design,bench --out build/signoff_eco1_ci
