# PNR and PNR_FLAGS come from the tool include
BUILD ?= build
LEVELS := exu_thread exu_exec exu_top
PARTITIONS := exu_thread exu_exec
PNR_THREADS ?= 4
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

stage = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PART_DIR=$(BUILD) NETLIST=$(BUILD)/$(1)/synth.v \
  SDC=constraints/$(1)_func.sdc $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -exit flow/$(2).tcl \
  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl $(FLOW_SCRIPTS)
	$(call stage,$*,floorplan)

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb flow/place.tcl constraints/%_func.sdc $(FLOW_SCRIPTS)
	$(call stage,$*,place)

# the top takes the partitions' abstracts from their floorplans and their timing from placement
$(BUILD)/exu_top/floorplan.odb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/floorplan.odb)
$(BUILD)/exu_top/place.odb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/place.odb)

runs/%_placed.png: $(BUILD)/%/place.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PART_DIR=$(BUILD) DEF=$(BUILD)/$*/place.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

.PHONY: floorplan place pictures check-floorplan check-floorplan-bad
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png)

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: $(BUILD)/%/floorplan.odb
$(foreach level,$(LEVELS),place-$(level)): place-%: $(BUILD)/%/place.odb

check-floorplan: place
	for level in $(LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level PART_DIR=$(BUILD) DEF=$(BUILD)/$$level/place.def \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl || exit 1; \
	done

# the bad case must fail, and on the rules that it breaks
check-floorplan-bad:
	LEVEL=exu_thread BUILD_DIR=$(BUILD)/pnr_check PART_DIR=$(BUILD) DEF=tests/cases/floorplan_bad/exu_thread.def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.log | grep -E '^(pass|FAIL)'; \
	test $$status -ne 0 && for rule in 'sram column' 'pin sides' 'keep-outs' 'scan chain 1'; do \
	  grep -q "^FAIL: $$rule" $(BUILD)/check_floorplan_bad.log || { echo "bad case passed $$rule"; exit 1; }; \
	done
