LEVELS := exu_thread exu_exec exu_top
BUILD := build
THREADS := 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_JOBS := 8

.PHONY: all synth counts ci
.SECONDARY:
all: synth

include tools/tools.mk
include tools/timed_simulation.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/gds_xor.mk
-include tests/tests.mk
-include tests/bench.mk
-include tests/partition.mk
-include tests/registers.mk
-include tests/reset_netlist.mk
-include tests/axi_reset_timing.mk
-include tests/scan_final.mk
-include flow/measure.mk

# synthesis
synth: $(addprefix synth-,$(LEVELS))

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
	python3 scripts/cell_counts.py $* synthesis $<

# cells after placement and repair
.PHONY: $(addprefix counts-placed-,$(LEVELS))
$(addprefix counts-placed-,$(LEVELS)): counts-placed-%: $(BUILD)/%/place.odb
	python3 scripts/cell_counts.py $* placement $(BUILD)/$*/place.v

counts: synth
	cat runs/cell_counts.csv

# sign-off on the sources
.PHONY: $(addprefix function-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%: $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# constraints on the placed design, or on the netlist of a level that is not placed here
early_input = $(if $(filter exu_thread,$(1)),$(BUILD)/$(1)/place.def,$(BUILD)/$(1)/synth.v)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(call early_input,$$*) $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$*.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

# the floorplan and scan targets on one placed level
.PHONY: $(addprefix check-floorplan-,$(LEVELS))
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/place.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PART_DIR=$(BUILD) DEF=$(BUILD)/$*/place.def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# continuous integration
ci:
	@passed=0; failed=0; \
	for step in $(addprefix function-,$(LEVELS)) synth place-exu_thread counts-placed-exu_thread equiv-placed-exu_thread \
			$(addprefix early-,$(LEVELS)) check-floorplan-exu_thread check-floorplan-bad check-pin-order-bad reset-check reset-check-bad \
			bench-bad partition-bad partition-bad-checks registers-bench registers-bad registers-bad-checks; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
