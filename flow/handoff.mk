# hand-off views of every level, one folder each
HANDOFF := $(BUILD)/handoff
handoff_views = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef $(1)_pins.csv

# the top's abstract and timing views come from the same script as the partitions'
$(eval $(call partition_views,exu_top))

define handoff_level
$(BUILD)/$(1)/final/$(1)_pins.csv: $(BUILD)/$(1)/final/done scripts/pin_order.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PART_DIR=$(BUILD) DEF=$(BUILD)/$(1)/final/$(1).def PIN_ORDER=$$@ \
	  $(OPENROAD) -exit -no_init scripts/pin_order.tcl > $(BUILD)/$(1)/pin_order.log 2>&1 \
	  || (grep -E '^(FAIL|pin_order)' $(BUILD)/$(1)/pin_order.log; tail -n 5 $(BUILD)/$(1)/pin_order.log; exit 1)

$(HANDOFF)/$(1).done: $(BUILD)/$(1)/final/gds.done $(BUILD)/$(1)/views.sum $(BUILD)/$(1)/final/$(1)_pins.csv \
    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(addprefix $(BUILD)/$(1)/final/,$(call handoff_views,$(1))) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
	  $(HANDOFF)/$(1)/
	$(if $(filter exu_top,$(1)),cp $(BUILD)/exu_top/bumps.csv $(HANDOFF)/$(1)/exu_top_bumps.csv)
	touch $$@
endef

# the bump map goes with the top's views
$(HANDOFF)/exu_top.done: $(BUMP_MAP)
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: gds views $(foreach level,$(LEVELS),$(HANDOFF)/$(level).done)
	@for level in $(LEVELS); do echo "$(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | tr '\n' ' ')"; done
