# hand-off views of every level, one folder each
HANDOFF := $(BUILD)/handoff
handoff_source = $(1)
handoff_views = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).v $(1)_pins.csv $(1)_spares.csv
handoff_sdcs = $(foreach corner,$(CORNERS),$(call handoff_sdc,$(1),800,func,$(corner)) \
  $(call handoff_sdc,$(1),800,shift,$(corner)) $(call handoff_sdc,$(1),900,func,$(corner)))

# the top's abstract and timing views come from the same script as the partitions'
$(eval $(call partition_views,exu_top))

# the hand-off carries the parasitics that sign-off extracted and timed, which differ from the router's own
# extraction by several ps of slack. asap7 has one set of rc rules, so one file serves every corner. both
# grades extract the same layout, so the 800 MHz run's file serves both grades.
SIGNOFF_RUNS ?= $(BUILD)/signoff
signoff_run = $(SIGNOFF_RUNS)/$(1).whole
signoff_spef = $(call signoff_run,$(1))/parasitics/SS.spef

$(SIGNOFF_RUNS)/%.whole/report.json:
	@echo "FAIL: $@ is missing, run make signoff-$* first"; exit 1

# opensta passes no rising edge through an icg whose SE is held at 1, as every clock gate is in shift mode,
# because of the condition on its CLK to GCLK fall arc. the hand-off constraints are written and timed with
# the sequential libraries without that condition, as sign-off times them.
NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LIB_DIR := $(BUILD)/handoff_liberty
GATE_LIBS := $(addprefix $(GATE_LIB_DIR)/,$(notdir $(foreach vt,LVT SLVT,$(foreach code,SS TT FF,\
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(code)_nldm_2*.lib)))))
$(GATE_LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.new
	! cmp -s $< $@.new || { echo "FAIL: no clock gate condition found in $<"; exit 1; }
	mv $@.new $@

# flat timing reads the same copies, and the top's constraints as the hand-off resolves them
flat-timing: $(GATE_LIBS) $(foreach run,$(FLAT_RUNS),$(FLAT_TOP)/final/$(call flat_sdc,$(run)))

stage_inputs.handoff_sdc = scripts/handoff_sdc.tcl
stage_inputs.handoff_check = scripts/handoff_sdc_check.tcl

# a level and the name of its layout folder, which is also the name of its sign-off configuration
define handoff_level
$(BUILD)/$(2)/final/$(1)_pins.csv: $(BUILD)/$(2)/final/done scripts/pin_order.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) PART_DIR=$(BUILD) DEF=$(BUILD)/$(2)/final/$(1).def PIN_ORDER=$$@ \
	  $(OPENROAD) -exit -no_init scripts/pin_order.tcl > $(BUILD)/$(2)/pin_order.log 2>&1 \
	  || (grep -E '^(FAIL|pin_order)' $(BUILD)/$(2)/pin_order.log; tail -n 5 $(BUILD)/$(2)/pin_order.log; exit 1)

$(HANDOFF)/$(1).done: $(BUILD)/$(2)/final/gds.done $(BUILD)/$(2)/views.sum $(BUILD)/$(2)/final/$(1)_pins.csv \
    $(BUILD)/$(2)/final/$(1)_spares.csv $(foreach grade,$(GRADES),$(BUILD)/$(2)/signoff_spef$(call grade_suffix,$(grade)).sum) \
    $(addprefix $(BUILD)/$(2)/final/,$(call handoff_sdcs,$(1)))
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(addprefix $(BUILD)/$(2)/final/,$(call handoff_views,$(1)) $(call handoff_sdcs,$(1))) $(HANDOFF)/$(1)/
	cp $(call signoff_spef,$(2)) $(HANDOFF)/$(1)/$(1).spef
	$(if $(filter exu_top,$(1)),cp $(BUILD)/exu_top/bumps.csv $(HANDOFF)/$(1)/exu_top_bumps.csv)
	touch $$@
endef

# a level's hand-off constraints at one grade, from that grade's sign-off run. a run made on another layout
# is refused, and so are parasitics of the 900 MHz run that differ from the 800 MHz run's in more than
# their date, since the hand-off carries one file.
define handoff_grade
$(BUILD)/$(2)/signoff_spef$(call grade_suffix,$(3)).sum: $(call signoff_run,$(call configuration,$(2),$(3)))/report.json \
    $(BUILD)/$(2)/final/$(1).def $(if $(call grade_suffix,$(3)),$(BUILD)/$(2)/signoff_spef.sum)
	grep -q "\"build/$(2)/final/$(1).def\": \"$$$$(sha256sum < $(BUILD)/$(2)/final/$(1).def | cut -c1-64)\"" $$< \
	  || { echo "FAIL: $$< was made on another layout than $(BUILD)/$(2)/final/$(1).def"; exit 1; }
	$(if $(call grade_suffix,$(3)),test "$$$$(grep -v '^\*DATE' $(call signoff_spef,$(call configuration,$(2),$(3))) | md5sum)" \
	  = "$$$$(grep -v '^\*DATE' $(call signoff_spef,$(2)) | md5sum)" \
	  || { echo "FAIL: $(call signoff_spef,$(call configuration,$(2),$(3))) differs from $(call signoff_spef,$(2))"; exit 1; })
	$$(call content,$(call signoff_spef,$(call configuration,$(2),$(3))),$$@)

$(BUILD)/$(2)/handoff_sdc$(call grade_suffix,$(3)).sum: $(BUILD)/$(2)/final/done \
    $(BUILD)/$(2)/signoff_spef$(call grade_suffix,$(3)).sum constraints/$(1)$(call grade_suffix,$(3))_func.sdc \
    $(if $(call grade_suffix,$(3)),,constraints/$(1)_shift.sdc) $(SRAM_VIEW) $(GATE_LIBS) \
    $(if $(filter exu_top,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.sum))
	$$(call content,$(BUILD)/$(2)/final/$(1).v $$(filter-out %/done,$$^),$$@)

# the reference pins are chosen at each corner alone, so each mode has one file per corner. openroad runs
# the script because the router's version of the procedure ranks the registers otherwise and picks other pins
# than sign-off.
$(BUILD)/$(2)/final/$(1)$(call grade_suffix,$(3))_%.sdc: $(BUILD)/$(2)/handoff_sdc$(call grade_suffix,$(3)).sum \
    $(BUILD)/$(2)/handoff_sdc.inputs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) PART_DIR=$(BUILD) GRADE=$(3) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CORNER=$$(word 2,$$(subst _, ,$$*)) SPEF=$(call signoff_spef,$(call configuration,$(2),$(3))) SRAM_VIEW=$(SRAM_VIEW) \
	  GATE_LIB_DIR=$(GATE_LIB_DIR) OUT=$$@ $(OPENROAD) -exit -no_init scripts/handoff_sdc.tcl \
	  > $(BUILD)/$(2)/handoff_sdc$(call grade_suffix,$(3))_$$*.log 2>&1 \
	  || (grep -E '^FAIL' $(BUILD)/$(2)/handoff_sdc$(call grade_suffix,$(3))_$$*.log; \
	      tail -n 5 $(BUILD)/$(2)/handoff_sdc$(call grade_suffix,$(3))_$$*.log; exit 1)
endef

# the top also carries the bump map
$(HANDOFF)/exu_top.done: $(BUMP_MAP)
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_source,$(level)))))
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),\
  $(eval $(call handoff_grade,$(level),$(call handoff_source,$(level)),$(grade)))))

# the hand-off constraints in plain sta against the level's sign-off run and its own constraints
CHECK_DIR := $(BUILD)/handoff_check
check_inputs = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(level).v $(level).spef $(call handoff_sdcs,$(level))) \
  constraints/$(level)_shift.sdc $(foreach grade,$(GRADES),constraints/$(level)$(call grade_suffix,$(grade))_func.sdc \
  $(call signoff_run,$(call configuration,$(call handoff_source,$(level)),$(grade)))/report.json)) \
  $(foreach part,$(PARTITIONS),$(addprefix $(HANDOFF)/$(part)/,$(part).lef $(foreach corner,$(CORNERS),$(part)_$(corner).lib))) \
  $(GATE_LIBS)
handoff_check = HANDOFF=$(HANDOFF) SIGNOFF_DIR=$(SIGNOFF_RUNS) GATE_LIB_DIR=$(GATE_LIB_DIR) STA=$(STA) OPENROAD=$(OPENROAD) \
  JOBS=$(PNR_THREADS) $(1) tclsh scripts/handoff_sdc_check.tcl

$(CHECK_DIR)/inputs.sum: $(foreach level,$(LEVELS),$(HANDOFF)/$(level).done) $(GATE_LIBS)
	@mkdir -p $(@D)
	$(call content,$(check_inputs),$@)

# the check finds each level's run of a grade under the name of its configuration, so the runs are linked under
# those names
CHECK_RUNS := $(CHECK_DIR)/signoff
$(CHECK_DIR)/pass: $(CHECK_DIR)/inputs.sum $(CHECK_DIR)/handoff_check.inputs
	rm -f $@
	rm -rf $(CHECK_RUNS)
	mkdir -p $(CHECK_RUNS)
	$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),ln -s \
	  $(abspath $(call signoff_run,$(call configuration,$(call handoff_source,$(level)),$(grade)))) \
	  $(CHECK_RUNS)/$(call configuration,$(level),$(grade)).whole;))
	$(call handoff_check,SIGNOFF_DIR=$(CHECK_RUNS) LOG_DIR=$(CHECK_DIR)/sessions) > $(CHECK_DIR)/check.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/check.log; exit $$status
	touch $@

# the grant paths of exu_thread at 800 MHz end about 23 ps above its worst setup path, so 50 ps more on their
# input delay must make them the worst and fail
BAD_DIR := $(BUILD)/handoff_sdc_bad
$(BAD_DIR)/pass: $(CHECK_DIR)/inputs.sum $(CHECK_DIR)/handoff_check.inputs
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	sed -e '/-max 900 \[get_ports {grant\[\*\]}\]/s/-max 900/-max 950/' \
	  $(HANDOFF)/exu_thread/exu_thread_func_slow.sdc > $(BAD_DIR)/exu_thread_func_slow.sdc
	! cmp -s $(HANDOFF)/exu_thread/exu_thread_func_slow.sdc $(BAD_DIR)/exu_thread_func_slow.sdc
	$(call handoff_check,LEVELS=exu_thread GRADES=800 MODES=func CORNERS=slow SDC_DIR=$(BAD_DIR) LOG_DIR=$(BAD_DIR)/sessions) \
	  > $(BAD_DIR)/check.log 2>&1; status=$$?; grep -E '^(FAIL|handoff sdc check)' $(BAD_DIR)/check.log; \
	  test $$status -ne 0 && grep -q '^FAIL: exu_thread 800 func slow setup: hand-off .* own sdc' $(BAD_DIR)/check.log \
	  || { echo "bad case passed the comparison"; exit 1; }
	touch $@

.PHONY: handoff handoff-sdc-check handoff-sdc-bad
handoff-sdc-check: $(CHECK_DIR)/pass
handoff-sdc-bad: $(BAD_DIR)/pass

handoff: gds views $(foreach level,$(LEVELS),$(HANDOFF)/$(level).done) handoff-sdc-check handoff-sdc-bad
	@for level in $(LEVELS); do echo "$(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | tr '\n' ' ')"; done
