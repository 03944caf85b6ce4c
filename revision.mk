# Metal-only trial of a revision change: a copy of the release's final database with ID set to 4 by
# rewiring its tie cells (flow/revision_metal.tcl), against a copy of the RTL that reads 4, with a
# sign-off configuration of its own (signoff/hamburg_acq_rev4.toml). A trial, not a release.
REV4 := build/rev4
REV4_SRC := $(REV4)/src
REV4_PATCH := tests/cases/revision_4.patch
REV4_DESIGN := $(REV4_SRC)/design.json
REV4_COPIED := $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort)
REV4_SRC_RTL := $(addprefix $(REV4_SRC)/,$(FLOW_RTL))

.PHONY: rev4-sources rev4-synth rev4 rev4-final rev4-gds rev4-layout rev4-signoff

rev4-sources: $(REV4_DESIGN)
$(REV4_DESIGN): $(call content,design.json $(REV4_PATCH) $(REV4_COPIED))
	rm -rf $(REV4_SRC) && mkdir -p $(REV4_SRC)/tests
	cp -r rtl tb model $(REV4_SRC)/
	cp -r tests/cases $(REV4_SRC)/tests/
	patch -s -d $(REV4_SRC) -p1 < $(REV4_PATCH)
	python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1] + "/"; \
	  d["files"] = [src + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [src + f for f in d["bench"]["data"]]; \
	  d["model"] = src + d["model"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(REV4_SRC)

$(REV4_SRC_RTL): $(REV4_DESIGN)
	@test -f $@

# synthesis of the copy, the reference of sign-off's equivalence
REV4_SYNTH := $(REV4)/synth/hamburg_acq.v
rev4-synth: $(REV4_SYNTH)
$(REV4_SYNTH): $(REV4_SRC_RTL) $(call content,$(FLOW_SDC) tools/synth.tcl)
	mkdir -p $(REV4)/synth
	$(call SYNTHESIZE,hamburg_acq,$(REV4_SRC_RTL),$(FLOW_SDC),$(REV4)/synth) > $(REV4)/synth/synth.log 2>&1 \
	  || (tail -20 $(REV4)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(REV4)/synth/synth.log

# the change on a copy of the final database, then the flow's final report
REV4_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/hamburg_acq/rev4
REV4_DB := $(REV4_RESULTS)/6_final.odb
rev4: $(REV4_DB)
$(REV4_DB): $(FINAL_DEF) $(call content,flow/revision_metal.tcl)
	rm -rf $(REV4_RESULTS); mkdir -p $(REV4_RESULTS) $(REV4)
	cp $(FINAL_DB) $(REV4_RESULTS)/6_0_base.odb
	for sdc in 6_0_base 6_1_fill 6_final; do cp $(ECO_RESULTS)/6_final.sdc $(REV4_RESULTS)/$$sdc.sdc; done
	METAL_REVISION=4 $(ORFS) FLOW_VARIANT=rev4 run RUN_SCRIPT=$(abspath flow/revision_metal.tcl) RUN_LOG_NAME_STEM=6_0_rev4 \
	  > $(REV4)/rev4.log 2>&1
	test -s $(REV4_RESULTS)/6_1_fill.odb || (tail -20 $(REV4)/rev4.log; exit 1)
	grep -E 'FLW-061[0-9]|Number of violations' $(REV4)/rev4.log
	$(ORFS) FLOW_VARIANT=rev4 do-6_report >> $(REV4)/rev4.log 2>&1 || (tail -20 $(REV4)/rev4.log; exit 1)

REV4_DEF := $(REV4)/final.def
REV4_GDS := $(REV4)/final.gds
rev4-final: $(REV4_DEF)
$(REV4_DEF): $(REV4_DB) $(call content,flow/final_def.tcl)
	FINAL_DB=$(REV4_DB) FINAL_DEF=$(REV4_DEF) $(ROUTER_SCRIPT) flow/final_def.tcl > $(REV4)/final_def.log 2>&1 \
	  || (tail -20 $(REV4)/final_def.log; exit 1)

rev4-gds: $(REV4_GDS)
$(REV4_GDS): $(REV4_DEF)
	$(ORFS) FLOW_VARIANT=rev4 do-gds > $(REV4)/gds.log 2>&1 || (tail -20 $(REV4)/gds.log; exit 1)
	cp $(REV4_RESULTS)/6_final.gds $(REV4_GDS)

rev4-layout: $(REV4_GDS) $(REV4_SYNTH)

# frozen base layers, routing, DRC, LVS and both equivalence checks of the trial
REV4_CHECKS ?= lock,frozen,routing,drc,lvs,equiv,rtl
rev4-signoff: rev4-layout
	signoff run signoff/hamburg_acq_rev4.toml --only $(REV4_CHECKS) $(SIGNOFF_FLAGS) --out build/signoff_rev4 \
	  > build/signoff_rev4.log 2>&1; status=$$?; tail -12 build/signoff_rev4.log; exit $$status
