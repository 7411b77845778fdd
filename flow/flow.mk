# PNR, PNR_FLAGS and LAYOUT_HOOKS come from the tool include
BUILD ?= build
LEVELS := exu_thread exu_exec exu_top
PARTITIONS := exu_thread exu_exec
CORNERS := slow typical fast
PNR_THREADS ?= 4
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl flow/scan.tcl

stage = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PART_DIR=$(BUILD) NETLIST=$(BUILD)/$(1)/synth.v \
  SDC=$(BUILD)/$(1)/flow.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -exit flow/$(2).tcl \
  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1)

# a stage restarts only when the content of its inputs changes, not their dates. each stage has a
# stamp of its scripts that is rewritten only when one of them changes.
content = md5sum $(1) | sed 's| .*||' | cmp -s - $(2) || md5sum $(1) | sed 's| .*||' > $(2)

.PHONY: FORCE
FORCE:

stage_inputs.floorplan = flow/floorplan.tcl $(FLOW_SCRIPTS)
stage_inputs.place = flow/place.tcl $(FLOW_SCRIPTS)
stage_inputs.spares = flow/spares.tcl $(FLOW_SCRIPTS)
stage_inputs.cts = flow/cts.tcl flow/limits.tcl $(LAYOUT_HOOKS)
stage_inputs.route = flow/route.tcl flow/limits.tcl
stage_inputs.eco = flow/eco.tcl flow/limits.tcl $(LAYOUT_HOOKS)
stage_inputs.finish = flow/finish.tcl $(LAYOUT_HOOKS)
stage_inputs.gds = flow/gds.py
stage_inputs.views = flow/views.tcl

$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call content,$(stage_inputs.$(notdir $*)),$@)

$(BUILD)/%/synth.sum: $(BUILD)/%/synth.v
	$(call content,$<,$@)

# the flow builds every level for the 900 MHz grade, whose layouts sign off at 800 MHz as well. it times the
# functional mode with scan_en free, so that shift paths get hold repair at every stage. setup from scan_en
# is left to the shift mode, whose period is nine times longer.
$(BUILD)/%/flow.sdc: constraints/%_900_func.sdc
	@mkdir -p $(@D)
	sed -e '/set_case_analysis .*scan_en/d' $< > $@.new
	echo 'set_false_path -setup -from [get_ports scan_en]' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the eco stage reads the same functional constraints
$(BUILD)/%/eco.sdc: constraints/%_900_func.sdc
	@mkdir -p $(@D)
	sed -e '/set_case_analysis .*scan_en/d' $< > $@.new
	echo 'set_false_path -setup -from [get_ports scan_en]' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# and the shift mode's constraints as sign-off reads them, for the eco stage's scene at the fast corner
$(BUILD)/%/eco_shift.sdc: constraints/%_shift.sdc
	@mkdir -p $(@D)
	cp $< $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the sram's view for sign-off keeps the kit's timing and states no power, since the limits count each
# sram's whole power on their own
SRAM_VIEW := $(BUILD)/sram/fakeregfile_32x46.lib
$(SRAM_VIEW): scripts/sram_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib $@

# the top's bump map and the drop analysis' feed points under the pads
BUMP_MAP := $(BUILD)/exu_top/bumps.toml
$(BUMP_MAP): flow/bumps.tcl flow/settings.tcl
	@mkdir -p $(@D)
	LEVEL=exu_top BUILD_DIR=$(@D) BUMP_MAP=$(basename $@) tclsh flow/bumps.tcl

# partition views leave out the port drivers, which the top models with its own cells
$(BUILD)/%/views.sdc: constraints/%_900_func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.sum $(BUILD)/%/floorplan.inputs
	$(call stage,$*,floorplan,CORNER=slow)

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb $(BUILD)/%/place.inputs $(BUILD)/%/flow.sdc
	$(call stage,$*,place,CORNER=slow)

# spare cells join after the scan chains are stitched, so that place.v stays the netlist without them
$(BUILD)/%/spares.odb: $(BUILD)/%/place.odb $(BUILD)/%/spares.inputs $(BUILD)/%/flow.sdc
	$(call stage,$*,spares,CORNER=slow)

$(BUILD)/%/cts.odb: $(BUILD)/%/spares.odb $(BUILD)/%/cts.inputs $(BUILD)/%/flow.sdc
	$(call stage,$*,cts)

$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb $(BUILD)/%/route.inputs $(BUILD)/%/flow.sdc
	$(call stage,$*,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb $(BUILD)/%/eco.inputs $(BUILD)/%/eco.sdc $(BUILD)/%/eco_shift.sdc
	$(call stage,$*,eco,SDC=$(BUILD)/$*/eco.sdc SHIFT_SDC=$(BUILD)/$*/eco_shift.sdc)

$(BUILD)/%/final/done: $(BUILD)/%/eco.odb $(BUILD)/%/finish.inputs
	@mkdir -p $(@D)
	$(call stage,$*,finish,CORNER=slow)
	touch $@

$(BUILD)/%/final/gds.done: $(BUILD)/%/final/done $(BUILD)/%/gds.inputs
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PART_DIR=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || (tail -n 20 $(BUILD)/$*/gds.log; exit 1)
	touch $@

# partition views, one corner a session
define partition_views
$(BUILD)/$(1)/final/$(1)_%.lib: $(BUILD)/$(1)/final/done $(BUILD)/$(1)/views.sdc $(BUILD)/$(1)/views.inputs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PART_DIR=$(BUILD) SDC=$(BUILD)/$(1)/views.sdc CORNER=$$* \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -exit flow/views.tcl > $(BUILD)/$(1)/views_$$*.log 2>&1 \
	  || (tail -n 30 $(BUILD)/$(1)/views_$$*.log; exit 1)

$(BUILD)/$(1)/views.sum: $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).lib)
	$$(call content,$$^ $(BUILD)/$(1)/final/$(1).lef,$$@)
endef
$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(part))))

# the top is built on the routed partitions' views
$(BUILD)/exu_top/floorplan.odb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.sum)
$(BUILD)/exu_top/place.odb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.sum)
$(BUILD)/exu_top/final/gds.done: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/gds.done)

runs/%_placed.png: $(BUILD)/%/place.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PART_DIR=$(BUILD) DEF=$(BUILD)/$*/place.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# the top's own cells by unit and by the step that made them, over the partitions and their pins
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
runs/exu_top_placement_map.png: $(BUILD)/exu_top/place.odb scripts/placement_map.py
	python3 scripts/placement_map.py $(BUILD)/exu_top/place.def $(BUILD)/exu_top/placement_map.svg $(CELL_LEFS) \
	  $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/$(part).lef)
	convert $(BUILD)/exu_top/placement_map.svg -resize 1200x -colors 64 $@

# the top's partition nets by pin group, with their buffers and reach, and its units by region
.PHONY: partition-nets
partition-nets: $(BUILD)/exu_top/place.odb
	LEVEL=exu_top BUILD_DIR=$(BUILD)/exu_top PART_DIR=$(BUILD) DEF=$(BUILD)/exu_top/place.def \
	  $(OPENROAD) -exit -no_init scripts/partition_nets.tcl > $(BUILD)/exu_top/partition_nets.log 2>&1 \
	  || { tail -n 20 $(BUILD)/exu_top/partition_nets.log; exit 1; }
	@grep -E '^(unit|group|partition) ' $(BUILD)/exu_top/partition_nets.log > $(BUILD)/exu_top/partition_nets.txt
	@grep -E '^(unit|partition) ' $(BUILD)/exu_top/partition_nets.txt

# the nets that leave the channel in front of u_thread1 and u_thread3, after the tree
.PHONY: channel-cut
channel-cut: $(BUILD)/exu_top/cts.odb
	LEVEL=exu_top BUILD_DIR=$(BUILD)/exu_top PART_DIR=$(BUILD) DEF=$(BUILD)/exu_top/cts.def \
	  $(OPENROAD) -exit -no_init scripts/channel_cut.tcl > $(BUILD)/exu_top/channel_cut.log 2>&1 \
	  || { tail -n 20 $(BUILD)/exu_top/channel_cut.log; exit 1; }
	@grep -E '^channel cut' $(BUILD)/exu_top/channel_cut.log

# the readme shows the top in a 64-colour copy about 1000 pixels wide. the partitions' full pictures are
# smaller than that already.
runs/%_routed.png: $(BUILD)/%/final/done flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PART_DIR=$(BUILD) DEF=$(BUILD)/$*/final/$*.def PICTURE=$@ HIDE_POWER=1 \
	  $(if $(filter exu_top,$*),SMALL_PICTURE=$(BUILD)/$*/routed_small.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1
	$(if $(filter exu_top,$*),convert $(BUILD)/$*/routed_small.png -colors 64 runs/$*_routed_small.png)

# standard-cell density after the tree and the gcells that the first global route left over capacity
runs/%_congestion.png: $(BUILD)/%/route.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(BUILD)/$*/cts.def $(BUILD)/$*/route.log $(BUILD)/$*/congestion.rpt \
	  $(BUILD)/$*/congestion.svg $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/$(part).lef)
	convert $(BUILD)/$*/congestion.svg $@

.PHONY: floorplan place spares cts route layout gds views pictures check-floorplan check-floorplan-bad
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
spares: $(foreach level,$(LEVELS),$(BUILD)/$(level)/spares.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route.odb)
layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/done)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/gds.done)
views: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.sum)
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png) runs/exu_top_congestion.png runs/exu_top_placement_map.png

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: $(BUILD)/%/floorplan.odb
$(foreach level,$(LEVELS),place-$(level)): place-%: $(BUILD)/%/place.odb
$(foreach level,$(LEVELS),spares-$(level)): spares-%: $(BUILD)/%/spares.odb
$(foreach level,$(LEVELS),cts-$(level)): cts-%: $(BUILD)/%/cts.odb
$(foreach level,$(LEVELS),route-$(level)): route-%: $(BUILD)/%/route.odb
$(foreach level,$(LEVELS),gds-$(level)): gds-%: $(BUILD)/%/final/gds.done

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

# spare cells of each final layout, listed and counted in the regions of their grid. the level's folder
# and the record of the spares that a change used may be given after the level.
define spare_list
$(BUILD)/$(or $(2),$(1))/final/$(1)_spares.csv: $(BUILD)/$(or $(2),$(1))/final/done scripts/spare_list.tcl flow/settings.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(or $(2),$(1)) PART_DIR=$(BUILD) DEF=$(BUILD)/$(or $(2),$(1))/final/$(1).def SPARE_LIST=$$@ \
	  $(if $(3),USED_SPARES=$(3)) $(OPENROAD) -exit -no_init scripts/spare_list.tcl > $(BUILD)/$(or $(2),$(1))/spare_list.log 2>&1; \
	  status=$$$$?; grep -hE '^(region|cells|resized|FAIL|spare_list)' $(BUILD)/$(or $(2),$(1))/spare_list.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call spare_list,$(level))))

.PHONY: spare-list spares-bad
spare-list: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level)_spares.csv)

# the first group that stands alone in its region is taken out of a copy of the final DEF of exu_exec,
# with its pins on every net, and the list must fail on that region and on no other
SPARES_BAD := $(BUILD)/spares_check
without_group = BEGIN { $$group = shift } $$components = /^COMPONENTS / .. /^END COMPONENTS/; \
  if ($$components && /^\s*- spare_$${group}_\S+ /) { $$removed++; next } \
  s/ \( spare_$${group}_\S+ \S+ \)//g; push @lines, $$_; \
  END { for (@lines) { s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 - $$removed) . " ;"/e; print } }
spares-bad: $(BUILD)/exu_exec/final/exu_exec_spares.csv
	@mkdir -p $(SPARES_BAD)
	@line=$$(grep -m 1 -E '^region \S+: 1 complete group \(g[0-9]+\)' $(BUILD)/exu_exec/spare_list.log); \
	region=$$(echo "$$line" | sed -E 's/^region (\S+):.*/\1/'); group=$$(echo "$$line" | sed -E 's/.*\((g[0-9]+)\)/\1/'); \
	test -n "$$group" || { echo "spares: no region with a single group in $(BUILD)/exu_exec/spare_list.log"; exit 1; }; \
	echo "spares-bad: group $$group taken out of region $$region"; \
	perl -ne '$(without_group)' $$group $(BUILD)/exu_exec/final/exu_exec.def > $(SPARES_BAD)/exu_exec.def; \
	LEVEL=exu_exec BUILD_DIR=$(SPARES_BAD) PART_DIR=$(BUILD) DEF=$(SPARES_BAD)/exu_exec.def \
	  SPARE_LIST=$(SPARES_BAD)/exu_exec_spares.csv $(OPENROAD) -exit -no_init scripts/spare_list.tcl \
	  > $(SPARES_BAD)/bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|spare_list)' $(SPARES_BAD)/bad.log; \
	test $$status -ne 0 && grep -q "^FAIL: region $$region holds no complete group" $(SPARES_BAD)/bad.log \
	  && ! grep -E '^FAIL: region ' $(SPARES_BAD)/bad.log | grep -vq "region $$region " \
	  && test ! -e $(SPARES_BAD)/exu_exec_spares.csv \
	  || { echo "spares: the list passed without group $$group or failed another region"; exit 1; }

# own checks on the final layouts
MODES := func shift
SIGNOFF_THREADS ?= 4

# one set of layouts signs off at two speed grades. the 800 MHz grade keeps the plain names, and the 900 MHz
# grade adds _900 to its sign-off configurations and func constraints. scan shift runs at 100 MHz in both,
# so they share the shift constraints.
GRADES := 800 900
grade_suffix = $(if $(filter-out 800,$(1)),_$(1))
configuration = $(1)$(call grade_suffix,$(2))
CONFIGURATIONS := $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(call configuration,$(level),$(grade))))

# hand-off constraints of a level, grade, mode and corner
handoff_sdc = $(1)$(if $(filter func,$(3)),$(call grade_suffix,$(2)))_$(3)_$(4).sdc

.PHONY: clock-report layout-figures flat-timing ir-sum $(addprefix ir-sum-,$(GRADES)) signoff \
  $(addprefix signoff-,$(CONFIGURATIONS))

# the clock tree and the layout are the same at both grades, and insertion, skew and clock slew don't depend
# on the period, so these run once. the clock report reads the 800 MHz constraints, so a limit on clock slew
# must be set alike in both grades.
clock_report = for mode in $(MODES); do for corner in $(CORNERS); do \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) PART_DIR=$(BUILD) GRADE=800 MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(BUILD)/$(2)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -hE '^(clock|FAIL)' $(BUILD)/$(2)/clock_$${mode}_$$corner.log; \
	done; done
layout_figures = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) PART_DIR=$(BUILD) DEF=$(BUILD)/$(2)/final/$(1).def \
	    $(OPENROAD) -exit -no_init scripts/layout_figures.tcl > $(BUILD)/$(2)/layout_figures.log 2>&1 || status=1; \
	  grep -hE '^(figure|pass|FAIL|layout_figures)' $(BUILD)/$(2)/layout_figures.log

clock-report: layout
	@status=0; for level in $(LEVELS); do $(call clock_report,$$level,$$level); done; exit $$status

layout-figures: layout
	@status=0; for level in $(LEVELS); do $(call layout_figures,$$level,$$level); done; exit $$status

# the top's netlist with each partition's netlist and parasitics under its instances, after each partition alone.
# FLAT_TOP is the top's folder, FLAT_LOGS the folder of the logs. a run is named by grade, mode and corner.
# shift mode is the same at both grades, so it runs with the 900 MHz grade alone.
STA ?= sta
FLAT_TOP ?= $(BUILD)/exu_top
FLAT_LOGS ?= $(BUILD)/exu_top
FLAT_RUNS := 900_func_slow 900_func_typical 900_func_fast 900_shift_slow 900_shift_typical 900_shift_fast \
  800_func_slow 800_func_fast
flat_sdc = $(call handoff_sdc,exu_top,$(word 1,$(subst _, ,$(1))),$(word 2,$(subst _, ,$(1))),$(word 3,$(subst _, ,$(1))))
flat_timing = mkdir -p $(2); status=0; for run in $(FLAT_RUNS); do \
	  grade=$${run%%_*}; mode_corner=$${run\#*_}; \
	  for scope in exu_thread exu_exec exu_top; do \
	  log=$(2)/flat_timing_$${run}_$$scope.log; \
	  PART_DIR=$(BUILD) TOP_DIR=$(1) FLAT_LOGS=$(2) GRADE=$$grade MODE=$${mode_corner%_*} CORNER=$${mode_corner\#*_} \
	    SCOPE=$$scope GATE_LIB_DIR=$(GATE_LIB_DIR) \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 && tail -n 1 $$log | grep -qx 'flat timing: PASS' || \
	    { status=1; grep -h '^FAIL' $$log; echo "flat timing $$run $$scope: FAIL, see $$log"; }; \
	done; sed -n '/^flat timing/,/^u_thread3/p' $(2)/flat_timing_$${run}_exu_top.log; done; exit $$status

flat-timing: layout
	@$(call flat_timing,$(FLAT_TOP),$(FLAT_LOGS))

# the boundary classes of the last flat timing run, as a record under runs/
.PHONY: flat-timing-excerpt
flat-timing-excerpt:
	python3 scripts/flat_timing_excerpt.py $(foreach run,$(FLAT_RUNS),$(FLAT_LOGS)/flat_timing_$(run)_exu_top.log) \
	  > runs/flat_timing_boundaries.rst.new || { rm -f runs/flat_timing_boundaries.rst.new; exit 1; }
	mv runs/flat_timing_boundaries.rst.new runs/flat_timing_boundaries.rst

# the drop follows the activity at the grade's clock, so each grade sums the drops of its own whole runs
ir_reports = $(foreach level,exu_top exu_thread exu_exec,$(BUILD)/signoff/$(call configuration,$(level),$(1)).whole/report.json)

ir-sum:
	status=0; $(foreach grade,$(GRADES),python3 scripts/ir_sum.py $(grade) $(call ir_reports,$(grade)) || status=1;) \
	  exit $$status

$(addprefix ir-sum-,$(GRADES)): ir-sum-%:
	python3 scripts/ir_sum.py $* $(call ir_reports,$*)

# whole sign-off, one run at a time since a run takes most of the machine's memory. each grade signs off
# the partitions before the top.
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final/gds.done $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$*.whole

$(addprefix signoff-,$(addsuffix _900,$(LEVELS))): signoff-%_900: $(BUILD)/%/final/gds.done $(SRAM_VIEW) $(BUMP_MAP)
	signoff run signoff/$*_900.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$*_900.whole

# the top's 900 MHz configuration reads the partitions' runs of that grade
signoff-exu_top_900: $(foreach part,$(PARTITIONS),$(BUILD)/signoff/$(part)_900.whole/report.json)

signoff: gds views
	@status=0; for step in $(addprefix signoff-,$(CONFIGURATIONS)) ir-sum clock-report layout-figures flat-timing \
	    reset-check scan-shift spare-list spares-bad gds-xor-bad route-overflow handoff; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status
