SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all ci function vectors bench long-sim signoff record clean rtl-equivalence rtl-equivalence-fault monitor-faults \
        rtl-equivalence-2-0 rtl-equivalence-2-0-fault

all: place

include flow.mk
include revision.mk

# sign-off's function checks on the RTL and the bench
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/hamburg_acq.toml --only $(FUNCTION_CHECKS) --out build/signoff_function

# bench vectors from the reference model
vectors:
	$(PYTHON) tests/cases/gen_vectors.py

# every bench run in the open simulator, outside sign-off
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
# the bench's time unit and precision as sign-off builds it, for every file that gives none of its
# own: the RTL, the package, ahb_master, phy_monitor, the monitors and the cell and SRAM models
BENCH_TIMESCALE = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
# the buffer and gate monitors reach into the design, so sign-off's bench builds without them
BENCH_MONITOR = tb/buffer_monitor.sv tb/gate_monitor.sv tests/clock_gate_monitor.sv tests/memory_monitor.sv
# simulation models of the library cells that the RTL instantiates
BENCH_CELLS := $(sort $(wildcard tb/cells/*.v))
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

build/bench/Vhamburg_acq_tb: $(BENCH_SOURCES) $(BENCH_MONITOR) $(BENCH_CELLS)
	mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 --timescale $(BENCH_TIMESCALE) \
	  --top-module hamburg_acq_tb -Mdir build/bench/obj -o ../Vhamburg_acq_tb \
	  $(BENCH_SOURCES) $(BENCH_MONITOR) $(BENCH_CELLS) $(SRAM_MODELS) > build/bench/build.log 2>&1 \
	  || (tail -30 build/bench/build.log; exit 1)

bench: build/bench/Vhamburg_acq_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; \
	  if timeout 120 build/bench/Vhamburg_acq_tb $$args +period_ns=7.142 > build/bench/$$run.log 2>&1 \
	     && [ "$$(grep -v "^- " build/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 build/bench/$$run.log; fi; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# the monitors must fail on planted faults: each patch goes into a copy of the RTL, whose bench
# build with the monitors must fail the workload run with the monitor's message
MONITOR_FAULTS = nsu_gate_never_idle:arithmetic.clock.of.the.null-steering.unit.runs \
                 lane_load_when_empty:aligned.word.of.lane.2.loaded.from.an.empty.lane \
                 memory_write_without_enable:factor.memory.write.requested.with.its.enable.low \
                 stage_gate_misses_rotation:clock.gate.u_nsu.g_stage.*stopped.in.a.cycle.that.loads.its.registers
monitor-faults: $(foreach f,$(MONITOR_FAULTS),build/monitor_fault/$(firstword $(subst :, ,$(f))).checked)
build/monitor_fault/%.checked: tests/cases/%.patch $(BENCH_SOURCES) $(BENCH_MONITOR) $(BENCH_CELLS)
	rm -rf build/monitor_fault/$* && mkdir -p build/monitor_fault/$*
	cp -r rtl build/monitor_fault/$*/
	patch -s -d build/monitor_fault/$* -p1 < tests/cases/$*.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 --timescale $(BENCH_TIMESCALE) \
	  --top-module hamburg_acq_tb -Mdir build/monitor_fault/$*/obj -o ../Vbench \
	  $(patsubst rtl/%,build/monitor_fault/$*/rtl/%,$(BENCH_SOURCES)) $(BENCH_MONITOR) $(BENCH_CELLS) $(SRAM_MODELS) \
	  > build/monitor_fault/$*/build.log 2>&1 || (tail -30 build/monitor_fault/$*/build.log; exit 1)
	! timeout 120 build/monitor_fault/$*/Vbench +test=workload +period_ns=7.142 > build/monitor_fault/$*/workload.log 2>&1 \
	  || ! grep -q '^BENCH PASS' build/monitor_fault/$*/workload.log
	grep -m1 -E '$(lastword $(subst :, ,$(filter $*:%,$(MONITOR_FAULTS))))' build/monitor_fault/$*/workload.log
	touch $@

# the 300-symbol run with random lane phases and skews
LONG_SEED ?= 7
LONG_LOG = build/bench/long_seed$(LONG_SEED).log
long-sim: build/bench/Vhamburg_acq_tb
	timeout 900 build/bench/Vhamburg_acq_tb +test=phases +symbols=300 +seed=$(LONG_SEED) +figures +period_ns=7.142 > $(LONG_LOG) 2>&1
	grep '^FIGURE' $(LONG_LOG)
	tail -3 $(LONG_LOG)
	grep -q '^FIGURE alignments' $(LONG_LOG)
	[ "$$(grep -v "^- " $(LONG_LOG) | tail -1)" = "BENCH PASS" ]

# The RTL of this tree, with its revision bits set to 2, proved equal to revision 2 of release 1.3
# (commit 522ddad, whose ECO patch holds that RTL), register by register.
RELEASE_1_3 ?= 522ddad
RELEASE_1_3_RTL_PATCH := eco/rtl.patch
rtl-equivalence:
	$(call RTL_EQUIVALENCE,build/rtl_equivalence,$(RELEASE_1_3),$(CURDIR)/tests/cases/revision_2.patch,$(FLOW_RTL),$(RELEASE_1_3_RTL_PATCH))

# The RTL of this tree proved equal to release 2.0's RTL (commit 31067ee), register by register.
RELEASE_2_0 ?= 31067ee
rtl-equivalence-2-0:
	$(call RTL_EQUIVALENCE,build/rtl_equivalence_2_0,$(RELEASE_2_0),-,$(FLOW_RTL))

# the same job must find a clock gate that misses a load condition: the gates of the null-steering
# unit's stage elements without the rotation result
rtl-equivalence-2-0-fault:
	$(call RTL_EQUIVALENCE_FAULT,build/rtl_equivalence_2_0_fault,$(RELEASE_2_0),$(CURDIR)/tests/cases/stage_gate_misses_rotation.patch,$(FLOW_RTL),u_nsu.stage\[0\])

# the same job must find a planted fault: output fields written with their halves swapped, so
# that the beamformer's output register differs
rtl-equivalence-fault:
	$(call RTL_EQUIVALENCE_FAULT,build/rtl_equivalence_fault,$(RELEASE_1_3),$(CURDIR)/tests/cases/revision_2.patch \
	  $(CURDIR)/tests/cases/swap_output_halves.patch,$(FLOW_RTL),u_beamformer.out_data,$(RELEASE_1_3_RTL_PATCH))

# The top-level bench cannot reach a saturated LOST count, so the core register block is run alone
# there (tests/saturation_tb.sv), and the same bench must fail on a copy whose lane bits ignore the
# saturation.
SATURATION = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module saturation_tb -Mdir $(2)/obj -o ../Vsaturation tests/saturation_tb.sv $(1) rtl/sync_bit.sv rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.v \
  > $(2)/build.log 2>&1 && timeout 60 $(2)/Vsaturation > $(2)/run.log 2>&1 \
  && [ "$$(grep -v '^- ' $(2)/run.log | tail -1)" = "SATURATION PASS" ]
.PHONY: saturation saturation-fault
saturation:
	@$(call SATURATION,rtl/core_regs.sv,build/saturation/good) \
	  || (tail -5 build/saturation/good/build.log build/saturation/good/run.log; exit 1)
	@cat build/saturation/good/run.log

saturation-fault:
	@mkdir -p build/saturation/fault
	@sed '/lost_lanes <= .0;/,/lost_lanes <= lost_lanes/ s/ && lost != 16.hFFFF//' rtl/core_regs.sv \
	  > build/saturation/fault/core_regs.sv
	@if cmp -s rtl/core_regs.sv build/saturation/fault/core_regs.sv; then \
	  echo "saturation-fault: the planted fault did not apply"; exit 1; fi
	@if $(call SATURATION,build/saturation/fault/core_regs.sv,build/saturation/fault); then \
	  echo "saturation passed a copy whose lane bits ignore the saturated count"; exit 1; fi
	@grep -m1 -i error build/saturation/fault/run.log

# Unit bench of the register blocks, both clock domains and the transfers between them, at each seed
# of REGS_SEEDS, each run's log in build/unit_regs. Its hresetn and core reset sweeps and its test of
# both resets together count the handshake states of the settings transfer in which their resets
# land, and fail when one that the transfers pass through is never reached. unit-regs-fault builds
# the bench with the old time unit of 1 ps forced, with which nearly all of the sweeps' resets land
# outside the transfers, and passes only when the bench fails with that message.
# The status sweep (hclk at 20 and 17.5 MHz) and the settings sweep (core_clk at 10 and 17 MHz) fail
# when the holding registers change between the receiver's sample of the request and its copy, or
# within two periods of its clock before the copy.
# unit-regs-status-fault and unit-regs-settings-fault build the bench on a copy of rtl/ with the
# handshake of release 2.1 planted, and pass only when the bench fails with that sweep's message.
# Every first status load after a core reset must show the core unconfigured; unit-regs-first-status-fault
# plants a settings copy that does not wait for it. In test mode every reset synchronizer passes its
# port, so transfers go on right after a core reset given there; unit-regs-test-mode-fault plants a
# synchronizer that holds its output asserted in test mode.
REGS_UNIT_SOURCES = rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/revision_ties.sv rtl/ahb_regs.sv rtl/core_regs.sv $(BENCH_CELLS)
REGS_SEEDS ?= 1 2 3 4 5 6 7 8
# $(1) time option, $(2) folder, $(3) folder that holds the rtl/ to build, empty for the design's
REGS_UNIT_BUILD = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 $(1) \
  --top-module regs_tb -Mdir $(2)/obj -o ../Vregs_tb $(patsubst rtl/%,$(3)rtl/%,$(REGS_UNIT_SOURCES)) tb/unit/regs_tb.sv \
  > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
.PHONY: unit-regs unit-regs-fault unit-regs-status-fault unit-regs-settings-fault unit-regs-first-status-fault \
        unit-regs-test-mode-fault
unit-regs: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv
	@rm -rf build/unit_regs
	$(call REGS_UNIT_BUILD,--timescale 1ns/1ps,build/unit_regs)
	@pass=0; fail=0; \
	for seed in $(REGS_SEEDS); do \
	  log=build/unit_regs/seed$$seed.log; \
	  if timeout 120 build/unit_regs/Vregs_tb +seed=$$seed > $$log 2>&1 \
	     && grep -q "^PASS regs_tb seed $$seed$$" $$log; then \
	    pass=$$((pass+1)); echo "pass seed $$seed"; \
	  else fail=$$((fail+1)); echo "FAIL seed $$seed"; grep -m10 -E 'ERROR|%Fatal|%Error' $$log || tail -5 $$log; fi; \
	  grep -E 'delivered in|handshake states reached|broke the holding rule' $$log | sed 's/^/  /'; \
	done; \
	echo "unit-regs: $$pass passed, $$fail failed"; [ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# $(1) patch, $(2) folder, $(3) the sweep's message
define REGS_UNIT_FAULT
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/
	patch -s --forward -d $(2) -p1 < $(1)
	$(call REGS_UNIT_BUILD,--timescale 1ns/1ps,$(2),$(2)/)
	! timeout 120 $(2)/Vregs_tb +seed=1 > $(2)/seed1.log 2>&1 || ! grep -q '^PASS regs_tb' $(2)/seed1.log
	grep -q 'FAIL regs_tb seed 1: [0-9]* errors' $(2)/seed1.log
	grep -m4 -E '^ERROR .*$(3)' $(2)/seed1.log
endef

unit-regs-status-fault: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv tests/cases/status_load_ignores_ready.patch
	$(call REGS_UNIT_FAULT,tests/cases/status_load_ignores_ready.patch,build/unit_regs_status_fault,status sweep at hclk [0-9.]+ MHz: [0-9]+ copies of holding registers changed since the request was sampled)

unit-regs-settings-fault: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv tests/cases/settings_request_on_hresetn.patch
	$(call REGS_UNIT_FAULT,tests/cases/settings_request_on_hresetn.patch,build/unit_regs_settings_fault,settings sweep at core_clk [0-9.]+ MHz after a [a-z ]+: [0-9]+ copies of holding registers changed since the request was sampled)

unit-regs-first-status-fault: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv tests/cases/settings_copy_before_status.patch
	$(call REGS_UNIT_FAULT,tests/cases/settings_copy_before_status.patch,build/unit_regs_first_status_fault,first status load after a core reset shows the core configured)

unit-regs-test-mode-fault: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv tests/cases/reset_held_in_test_mode.patch
	$(call REGS_UNIT_FAULT,tests/cases/reset_held_in_test_mode.patch,build/unit_regs_test_mode_fault,settings did not settle)

unit-regs-fault: $(REGS_UNIT_SOURCES) tb/unit/regs_tb.sv
	rm -rf build/unit_regs_fault
	$(call REGS_UNIT_BUILD,--timescale-override 1ps/1ps,build/unit_regs_fault)
	! timeout 120 build/unit_regs_fault/Vregs_tb +seed=1 > build/unit_regs_fault/seed1.log 2>&1 \
	  || ! grep -q '^PASS regs_tb' build/unit_regs_fault/seed1.log
	grep -q '^Time scale of regs_tb is 1ps / 1ps' build/unit_regs_fault/seed1.log
	grep -q 'FAIL regs_tb seed 1: [0-9]* errors' build/unit_regs_fault/seed1.log
	grep -m4 'no reset landed in handshake state' build/unit_regs_fault/seed1.log

# Unit bench of the beamformer at each seed of BEAMFORMER_SEEDS and each port A grant mode of
# BEAMFORMER_GRANTS, each run's log in build/unit_beamformer. Its windows bring window_done and the
# weights in either order and with abandons around the last snapshot and the last word.
# unit-beamformer-fault builds it on a copy of the RTL in which weights that come before
# window_done are dropped, and passes only when the bench fails on a window that never reads.
BEAMFORMER_SEEDS ?= 1 2 3
BEAMFORMER_GRANTS ?= spare all random
BEAMFORMER_CASES = tests/cases/beamformer
BEAMFORMER_VECTORS = $(addprefix $(BEAMFORMER_CASES)/,count.hex acc.hex y.hex weights.hex shift.hex)
# $(1) RTL folder, $(2) build folder
BEAMFORMER_UNIT_BUILD = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module beamformer_tb -Mdir $(2)/obj -o ../Vbeamformer_tb \
  $(1)/clock_gate.sv $(1)/beamformer.sv $(BENCH_CELLS) tb/unit/beamformer_tb.sv > $(2)/build.log 2>&1 \
  || (tail -20 $(2)/build.log; exit 1)
.PHONY: unit-beamformer unit-beamformer-fault
unit-beamformer: rtl/clock_gate.sv rtl/beamformer.sv $(BENCH_CELLS) tb/unit/beamformer_tb.sv $(BEAMFORMER_VECTORS)
	@rm -rf build/unit_beamformer
	$(call BEAMFORMER_UNIT_BUILD,rtl,build/unit_beamformer)
	@pass=0; fail=0; \
	for seed in $(BEAMFORMER_SEEDS); do for grant in $(BEAMFORMER_GRANTS); do \
	  log=build/unit_beamformer/seed$${seed}_$$grant.log; \
	  if timeout 60 build/unit_beamformer/Vbeamformer_tb +cases=$(BEAMFORMER_CASES) +seed=$$seed +grant=$$grant \
	       > $$log 2>&1 && grep -q "^PASS beamformer_tb seed $$seed grant $$grant: " $$log; then \
	    pass=$$((pass+1)); echo "pass seed $$seed grant $$grant"; \
	  else fail=$$((fail+1)); echo "FAIL seed $$seed grant $$grant"; grep -m10 -E 'ERROR|%Fatal|%Error' $$log || tail -5 $$log; fi; \
	  grep '^windows:' $$log | sed 's/^/  /'; \
	done; done; \
	echo "unit-beamformer: $$pass passed, $$fail failed"; [ $$fail -eq 0 ] && [ $$pass -gt 0 ]

unit-beamformer-fault: rtl/clock_gate.sv rtl/beamformer.sv $(BENCH_CELLS) tb/unit/beamformer_tb.sv $(BEAMFORMER_VECTORS) \
                       tests/cases/beamformer_early_weights_dropped.patch
	rm -rf build/unit_beamformer_fault && mkdir -p build/unit_beamformer_fault
	cp -r rtl build/unit_beamformer_fault/
	patch -s -d build/unit_beamformer_fault -p1 < tests/cases/beamformer_early_weights_dropped.patch
	! cmp -s rtl/beamformer.sv build/unit_beamformer_fault/rtl/beamformer.sv
	$(call BEAMFORMER_UNIT_BUILD,build/unit_beamformer_fault/rtl,build/unit_beamformer_fault)
	! timeout 60 build/unit_beamformer_fault/Vbeamformer_tb +cases=$(BEAMFORMER_CASES) +seed=1 +grant=spare \
	  > build/unit_beamformer_fault/seed1_spare.log 2>&1 \
	  || ! grep -q '^PASS beamformer_tb' build/unit_beamformer_fault/seed1_spare.log
	grep -q 'FAIL beamformer_tb seed 1 grant spare: [0-9]* errors' build/unit_beamformer_fault/seed1_spare.log
	grep -m4 'no read for [0-9]* cycles' build/unit_beamformer_fault/seed1_spare.log

# Whole-block bench of a lane pause after a window's last snapshot (tb/unit/pause_tb.sv). Two blocks
# take the same words side by side, one of them with every lane paused after its word 112 of symbol
# 15 of window 0, and their reports must agree window by window. Each seed of PAUSE_SEEDS runs a
# pause of 400 lane cycles, which ends after the window's weights, and one of 50, which ends before
# them. unit-pause-fault builds the bench on a copy of the RTL with the beamformer's old start rule
# (tests/cases/beamformer_early_weights_dropped.patch), which loses window 0 after the long pause,
# and passes only when the bench fails with window 0's late report.
PAUSE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PAUSE_SEEDS ?= 1 2 3 4
PAUSE_LENGTHS ?= 400 50
# $(1) RTL files, $(2) folder
PAUSE_UNIT_BUILD = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL -O2 \
  --timescale $(BENCH_TIMESCALE) --top-module pause_tb -Mdir $(2)/obj -o ../Vpause_tb \
  $(1) $(BENCH_CELLS) $(SRAM_MODELS) tb/unit/pause_tb.sv > $(2)/build.log 2>&1 \
  || (tail -20 $(2)/build.log; exit 1)
.PHONY: unit-pause unit-pause-fault
unit-pause: $(PAUSE_RTL) $(BENCH_CELLS) tb/unit/pause_tb.sv
	@rm -rf build/unit_pause
	$(call PAUSE_UNIT_BUILD,$(PAUSE_RTL),build/unit_pause)
	@pass=0; fail=0; \
	for seed in $(PAUSE_SEEDS); do \
	  for pause in $(PAUSE_LENGTHS); do \
	    log=build/unit_pause/seed$${seed}_pause$$pause.log; \
	    if timeout 120 build/unit_pause/Vpause_tb +seed=$$seed +pause=$$pause > $$log 2>&1 \
	       && [ "$$(grep -v '^- ' $$log | tail -1)" = "PASS pause_tb seed $$seed pause $$pause" ]; then \
	      pass=$$((pass+1)); echo "pass seed $$seed pause $$pause"; \
	    else fail=$$((fail+1)); echo "FAIL seed $$seed pause $$pause"; grep -m10 -E 'ERROR|%Fatal|%Error' $$log || tail -5 $$log; fi; \
	    grep -E 'first weights_valid|window 0: report' $$log | sed 's/^/  /'; \
	  done; \
	done; \
	echo "unit-pause: $$pass passed, $$fail failed"; [ $$fail -eq 0 ] && [ $$pass -gt 0 ]

unit-pause-fault: $(PAUSE_RTL) $(BENCH_CELLS) tb/unit/pause_tb.sv tests/cases/beamformer_early_weights_dropped.patch
	rm -rf build/unit_pause_fault
	mkdir -p build/unit_pause_fault
	cp -r rtl build/unit_pause_fault/
	patch -s -d build/unit_pause_fault -p1 < tests/cases/beamformer_early_weights_dropped.patch
	! cmp -s rtl/beamformer.sv build/unit_pause_fault/rtl/beamformer.sv
	$(call PAUSE_UNIT_BUILD,$(patsubst rtl/%,build/unit_pause_fault/rtl/%,$(PAUSE_RTL)),build/unit_pause_fault)
	! timeout 120 build/unit_pause_fault/Vpause_tb +seed=1 +pause=400 > build/unit_pause_fault/seed1_pause400.log 2>&1 \
	  || ! grep -q '^PASS pause_tb' build/unit_pause_fault/seed1_pause400.log
	grep -q '^FAIL pause_tb seed 1 pause 400: [0-9]* errors' build/unit_pause_fault/seed1_pause400.log
	grep -m1 'ERROR paused lanes, window 0: reported [0-9]* core cycles after its last word, limit 2100' \
	  build/unit_pause_fault/seed1_pause400.log
	grep -m4 'ERROR' build/unit_pause_fault/seed1_pause400.log

# continuous integration: each step counts, a step that can't run fails
CI_STEPS ?= function saturation saturation-fault unit-regs unit-regs-fault unit-regs-status-fault unit-regs-settings-fault unit-regs-first-status-fault unit-regs-test-mode-fault \
  unit-beamformer unit-beamformer-fault unit-pause unit-pause-fault place equivalence early fpcheck fpcheck-fault pins pins-fault
ci:
	@mkdir -p build/ci; pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    pass=$$((pass+1)); echo "pass $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    fail=$$((fail+1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -25 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

clean:
	rm -rf build/*

# four-state runs of the bench: the SRAM models start unknown, and no control
# output may be unknown once the resets have acted
XSIM_DIR = build/four_state
$(XSIM_DIR)/files.f: design.json Makefile
	mkdir -p $(XSIM_DIR)
	$(PYTHON) -c 'import json; d=json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	printf '%s\n' $(BENCH_MONITOR) -DFUNCTIONAL $(SRAM_MODELS) $(BENCH_CELLS) '--timescale $(BENCH_TIMESCALE)' >> $@

four-state: $(XSIM_DIR)/files.f
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; \
	  if timeout 300 $(call SIMULATE,$(XSIM_DIR)/files.f,hamburg_acq_tb,1) $$args +period_ns=7.142 > $(XSIM_DIR)/$$run.log 2>&1 \
	     && [ "$$(grep -E '^BENCH' $(XSIM_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $(XSIM_DIR)/$$run.log; fi; \
	done; \
	echo "four-state: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# the same workload must fail when the factor is left at the SRAM's start contents
four-state-fault: $(XSIM_DIR)/files.f
	rm -rf $(XSIM_DIR)/fault
	mkdir -p $(XSIM_DIR)/fault
	cp -r rtl $(XSIM_DIR)/fault/
	patch -s -d $(XSIM_DIR)/fault -p1 < tests/cases/skip_factor_start.patch
	sed 's|^rtl/|$(XSIM_DIR)/fault/rtl/|' $(XSIM_DIR)/files.f > $(XSIM_DIR)/fault/files.f
	! $(call SIMULATE,$(XSIM_DIR)/fault/files.f,hamburg_acq_tb,1) +test=workload +period_ns=7.142 > $(XSIM_DIR)/fault/workload.log 2>&1 \
	  || ! grep -q '^BENCH PASS' $(XSIM_DIR)/fault/workload.log
	grep -m3 ERROR $(XSIM_DIR)/fault/workload.log

# everything from a clean checkout to GDS, the whole sign-off and the project's own checks
SIGNOFF_OUT = build/signoff_full
OWN_CHECKS = monitor-faults saturation saturation-fault unit-regs unit-regs-fault unit-regs-status-fault unit-regs-settings-fault unit-regs-first-status-fault unit-regs-test-mode-fault \
  unit-beamformer unit-beamformer-fault unit-pause unit-pause-fault handoff handoff-faults equivalence-final scan-flush scan-flush-fault fpcheck-final pins-final timing-checks-fault four-state four-state-fault long-sim
# SIGNOFF_FLAGS=--record keeps the figures for the record check
SIGNOFF_FLAGS ?=
signoff: layout
	signoff run signoff/hamburg_acq.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_OUT).log; \
	  $(MAKE) --no-print-directory clock-check gray-check clock-groups \
	    CHECK_SPEF_slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

# the sign-off figures that the record check compares against
record: layout
	signoff run signoff/hamburg_acq.toml --record --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; tail -3 $(SIGNOFF_OUT).log
