PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR := laypnr
PNR_FLAGS := -no_init -no_splash
NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach family,INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(wildcard $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib) $(NLDM)/fakeregfile_32x46.lib
SEQ_SLVT_LIB := $(wildcard $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_2*.lib)

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["bench"]["files"]))')

.SECONDEXPANSION:

# synthesis
$(BUILD)/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@$(call content,tools/synthesis.tcl constraints/$*_900_func.sdc designs/$*.json $(call design_files,$*),$@)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(BUILD)/$*/synth
	gatesyn tools/synthesis.tcl $* $@ $(BUILD)/$*/synth $(THREADS) $(call design_files,$*) \
		> $(BUILD)/$*/synth/log.txt 2>&1 || { tail -n 30 $(BUILD)/$*/synth/log.txt; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/$*/synth/log.txt

# equivalence of a netlist with the rtl, run in the real build folder with its inputs one folder below
equivalence_dir = $(realpath $(BUILD))/$(1)/equivalence/$(2)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_libs := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(SEQ_SLVT_LIB),'$(lib)')))

equiv-synth-%: $(BUILD)/%/synth.v
	rm -rf $(call equivalence_dir,$*,synth)
	mkdir -p $(call equivalence_dir,$*,synth)/in
	cp -r $(BUILD)/$*/synth/reference.v $(BUILD)/$*/synth/reference.v.boxes $(BUILD)/$*/synth/stages $(call equivalence_dir,$*,synth)/in/
	cp $< $(call equivalence_dir,$*,synth)/in/netlist.v
	sed -e 's|@TOP@|$*|' -e "s|@LIBS@|$(quoted_libs)|" -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml \
		> $(call equivalence_dir,$*,synth)/job.yaml
	cd $(call equivalence_dir,$*,synth) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.log; exit $$status

# the placed netlist holds scan, so its scan outputs leave both sides, the enable is held low and taps are dropped
partition_boxes = $(if $(filter exu_top,$(1)),--blackbox exu_thread --blackbox exu_exec)
without_scan_out = s{^(module\s+\w+\s*\()([^)]*)\)\s*;}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}me; \
	s{^(\s*)output\s+(\[\d+:0\]\s+)?scan_out\s*;}{$$1wire $$2scan_out;}m

equiv-placed-%: $(BUILD)/%/place.odb $(BUILD)/%/synth.v
	rm -rf $(call equivalence_dir,$*,placed)
	mkdir -p $(call equivalence_dir,$*,placed)/in
	gatesyn ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) $(call partition_boxes,$*) --remove-port scan_out \
		--findings $(call equivalence_dir,$*,placed)/reference.found \
		-o $(call equivalence_dir,$*,placed)/in/reference.v $(call design_files,$*) \
		> $(call equivalence_dir,$*,placed)/reference.log 2>&1 || { tail -n 20 $(call equivalence_dir,$*,placed)/reference.log; exit 1; }
	cp -r $(BUILD)/$*/synth/stages $(call equivalence_dir,$*,placed)/in/
	perl -0pe '$(without_scan_out)' $(BUILD)/$*/place.v > $(call equivalence_dir,$*,placed)/in/netlist.v
	sed -e 's|@TOP@|$*|' -e "s|@LIBS@|$(quoted_libs)|" -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml \
		> $(call equivalence_dir,$*,placed)/job.yaml
	echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']" >> $(call equivalence_dir,$*,placed)/job.yaml
	cd $(call equivalence_dir,$*,placed) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.log; exit $$status

# four-state simulation of the top's bench on the rtl
SIM_SEED ?= 1
SIM_PLUSARGS ?=
SIM_MODELS := model/fakeregfile_32x46.sv model/ICGx1_ASAP7_75t_L.sv

.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	poppy sim --top exu_tb --seed $(SIM_SEED) --threads $(THREADS) $(SIM_MODELS) \
		$(call design_files,exu_top) $(call bench_files,exu_top) $(SIM_PLUSARGS) > $(BUILD)/sim/seed$(SIM_SEED).log 2>&1; \
		status=$$?; tail -n 5 $(BUILD)/sim/seed$(SIM_SEED).log; exit $$status

# simulator command lines for the project's own checks, up to the name of the top module
SIMULATE = poppy sim --threads $(THREADS) --top
SIMULATE_CELLS = poppy sim --threads $(THREADS) -nospecify --top
LAYOUT_HOOKS := tools/layout_hooks.tcl

include tools/overflow.mk
include tools/activity.mk
