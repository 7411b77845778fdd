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
