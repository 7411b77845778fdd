# the metal-only change of release 1.2, made on the released top. rtl/, model/ and tb/ stay those of the
# base, and a copy of them with the change's patches applied is built under the build folder.
ECO := counter_clear
ECO_LEVEL := exu_top_eco
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
stage_inputs.patch = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) $(ECO_PATCHES)

# patches must apply exactly, with no fuzz and no offset
$(ECO_SRC)/applied: $(BUILD)/eco/patch.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -F 0 -p1 -d $(ECO_SRC) < $$patch > $(BUILD)/eco/patch.log 2>&1 \
	    && ! grep -q 'offset\|fuzz' $(BUILD)/eco/patch.log \
	    || { cat $(BUILD)/eco/patch.log; echo "FAIL: $$patch does not apply exactly"; exit 1; }; \
	done
	touch $@

.PHONY: eco-source function-$(ECO_LEVEL)
eco-source: $(ECO_SRC)/applied

function-$(ECO_LEVEL): $(ECO_SRC)/applied $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$(ECO_LEVEL).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO_LEVEL).function

# the change on the released top's final database, with no cell added, removed or moved
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
stage_inputs.metal_eco = flow/metal_eco.tcl $(FLOW_SCRIPTS) $(LAYOUT_HOOKS)

$(ECO_BUILD)/base.sum: $(BUILD)/exu_top/final/done
	@mkdir -p $(@D)
	$(call content,$(BUILD)/exu_top/final/exu_top.def $(BUILD)/exu_top/final/exu_top.spef,$@)

$(ECO_BUILD)/final/done: $(ECO_BUILD)/base.sum $(ECO_BUILD)/metal_eco.inputs $(BUILD)/exu_top/flow.sdc
	@mkdir -p $(@D)
	LEVEL=exu_top BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(BUILD)/exu_top PART_DIR=$(BUILD) SDC=$(BUILD)/exu_top/flow.sdc \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -exit flow/metal_eco.tcl \
	  > $(ECO_BUILD)/metal_eco.log 2>&1 || (tail -n 30 $(ECO_BUILD)/metal_eco.log; exit 1)
	grep '^eco:' $(ECO_BUILD)/metal_eco.log
	touch $@

$(ECO_BUILD)/final/gds.done: $(ECO_BUILD)/final/done $(ECO_BUILD)/gds.inputs $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/gds.done)
	LEVEL=exu_top BUILD_DIR=$(ECO_BUILD) PART_DIR=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/gds.log 2>&1 || (tail -n 20 $(ECO_BUILD)/gds.log; exit 1)
	touch $@

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_BUILD)/final/done
eco-gds: $(ECO_BUILD)/final/gds.done

# own checks and hand-off of the changed top

# the spares that the change used are those that its record names
$(eval $(call spare_list,exu_top,$(ECO_LEVEL),$(ECO_BUILD)/eco_cells.txt))
spare-list: $(ECO_BUILD)/final/exu_top_spares.csv

.PHONY: signoff-$(ECO_LEVEL) ir-sum-eco clock-report-eco layout-figures-eco flat-timing-eco
signoff-$(ECO_LEVEL): $(ECO_BUILD)/final/gds.done $(ECO_BUILD)/synth.v $(ECO_SRC)/applied $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(ECO_LEVEL).whole

ir-sum-eco: $(foreach run,$(ECO_LEVEL) $(PARTITIONS),$(call signoff_run,$(run))/report.json)
	python3 scripts/ir_sum.py $^

clock-report-eco: $(ECO_BUILD)/final/done
	@status=0; $(call clock_report,exu_top,$(ECO_LEVEL)); exit $$status

layout-figures-eco: $(ECO_BUILD)/final/done
	@status=0; $(call layout_figures,exu_top,$(ECO_LEVEL)); exit $$status

# the changed top with the partitions of its base
flat-timing-eco: $(ECO_BUILD)/final/done $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/done)
	@$(call flat_timing,$(ECO_BUILD),$(ECO_BUILD))
