ifndef TOOLS_MK
TOOLS_MK := 1

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
TOOL_THREADS ?= 8

SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_STDCELL_LIB := $(STDCELL_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIBS := $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
ALL_LEFS := $(STDCELL_VIEWS)/lef/sg13g2_tech.lef $(STDCELL_VIEWS)/lef/sg13g2_stdcell.lef \
            $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/lef/$(sram).lef)

# synthesis: gatesyn, one run of tools/synth.tcl; $(1) top, $(2) sources, $(3) SDC, $(4) output folder
SYNTHESIZE = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_STDCELL_LIB=$(SLOW_STDCELL_LIB) SYNTH_MACRO_LIBS="$(SLOW_SRAM_LIBS)" SYNTH_LEFS="$(ALL_LEFS)" \
  SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl

# place and route: laypnr, in the stock flow and in plain scripts
ROUTER_FLOW_ARGS = OPENROAD_EXE=$(shell command -v laypnr)
ROUTER_SCRIPT = laypnr -exit -no_init

# equivalence: eqcheck on two jobs from tools/eqcheck_job.tcl, the RTL against the synthesized netlist
# and that against the placed one; $(1) placed netlist, $(2) synthesized netlist beside its stages,
# $(3) folder, $(4) sources
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 240
EQUIVALENCE = tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) "$(4)" "$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" \
  $(EQUIVALENCE_THREADS) $(EQUIVALENCE_BUDGET_S) && \
  cd "$$(realpath $(3))/synthesis" && eqcheck --config job.yaml && \
  cd ../placement && eqcheck --config job.yaml

# equivalence of two RTL trees: eqcheck on a job from tools/rtl_equivalence.tcl, the RTL of commit
# $(2) with the patch $(5) that the commit holds (or -) against this tree's; $(1) folder, $(3) patches
# for this tree's RTL or -, $(4) sources
RTL_EQUIVALENCE = tclsh tools/rtl_equivalence.tcl $(1) $(2) $(or $(5),-) "$(3)" "$(4)" "$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)" \
  $(EQUIVALENCE_THREADS) $(EQUIVALENCE_BUDGET_S) && cd "$$(realpath $(1))" && eqcheck --config job.yaml

# the same job on a planted fault: it must end in exit 1 (not equivalent) or 2 (a difference found,
# no trace), with the verdict naming the golden's register whose Q is $(5); never 0 or a refused input;
# $(6) the commit's own patch, as $(5) above
RTL_EQUIVALENCE_FAULT = ( $(call RTL_EQUIVALENCE,$(1),$(2),$(3),$(4),$(6)) ) > $(1).log 2>&1; status=$$?; \
  register=$$(awk '/^  \) _[0-9]+_ \($$/ {name=$$2} /\.Q\(\\$(subst .,\.,$(5)) \)/ {print name}' $(1)/in/golden.v); \
  grep 'Verdict:' $(1).log; echo "exit $$status, register $$register"; \
  [ $$status -eq 1 -o $$status -eq 2 ] && [ -n "$$register" ] && \
  grep -q "Verdict: .*$$register\[[0-9]*\]:data differs\|Verdict: NOT EQUIVALENT" $(1).log

# simulation: poppy, four-state; $(1) file list, $(2) bench top, $(3) seed
SIMULATE = poppy sim -f $(1) --top $(2) --seed $(3)

endif
