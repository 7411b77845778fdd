.PHONY: handoff
# hand-off views: gds, lef, liberty per corner, netlist, spef and sdc of every level
handoff: gds views
	@for level in $(LEVELS); do \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(BUILD)/$$level/final/ && \
	  ls $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.def $(BUILD)/$$level/final/$$level.v \
	    $(BUILD)/$$level/final/$$level.spef $(BUILD)/$$level/final/$${level}_*.sdc || exit 1; \
	done
	@for part in $(PARTITIONS); do ls $(BUILD)/$$part/final/$$part.lef $(BUILD)/$$part/final/$${part}_*.lib || exit 1; done

