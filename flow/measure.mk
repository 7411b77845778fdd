# measurements of a level's hold repair, the top's slew round and channel, and the arrivals that the top
# delivers at the partitions' inputs, on a built and signed-off folder. they judge nothing: they write
# tables for the run records. MEASURE_BUILD is the folder measured (a release build), MEASURE_LEVEL the
# level whose hold buffers are measured, MEASURE_OUT the folder of the results. each needs the layouts, the
# hand-off constraints and the 900 MHz sign-off runs of that folder, and fails when one of them is missing.
MEASURE_BUILD ?= $(BUILD)
MEASURE_LEVEL ?= exu_top
MEASURE_OUT ?= $(MEASURE_BUILD)/measure$(if $(filter-out exu_top,$(MEASURE_LEVEL)),_$(MEASURE_LEVEL))
# the first COUNT hold buffers of the tree stage were made on the placement's estimate, the rest on its
# trial global route; 0 where the tree stage pads on the trial global route alone
MEASURE_TREE_SPLIT ?= 0
MEASURE_CORES ?= 4
# the route stage's estimate in the slew measurement: 1 with the extraction rules, 0 without, empty as the
# flow's settings have it
MEASURE_RULES ?=

measure_level = LAYOUT_HOOKS=$(LAYOUT_HOOKS) LEVEL=$(MEASURE_LEVEL) BUILD_DIR=$(MEASURE_BUILD)/$(MEASURE_LEVEL) \
  PART_DIR=$(MEASURE_BUILD) CORNER=fast DB=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/final/$(MEASURE_LEVEL).odb
# the copies of a partition in the flat run
measure_instances.exu_thread = u_thread0 u_thread1 u_thread2 u_thread3
measure_instances.exu_exec = u_exec
measure_signoff = $(MEASURE_BUILD)/signoff/$(1)_900.whole
measure_flat = PART_DIR=$(MEASURE_BUILD) CORNER=fast GATE_LIB_DIR=$(MEASURE_BUILD)/handoff_liberty \
  SPEF_exu_top=$(call measure_signoff,exu_top)/parasitics/FF.spef \
  SPEF_exu_thread=$(call measure_signoff,exu_thread)/parasitics/FF.spef \
  SPEF_exu_exec=$(call measure_signoff,exu_exec)/parasitics/FF.spef

# the views: each stage's own estimate, with and without the extraction rules, and the eco stage's
# extraction in both modes
.PHONY: hold-measure slew-measure channel-measure port-measure
hold-measure:
	@mkdir -p $(MEASURE_OUT)
	@set -e; for view in placement:0 placement:1 global_route:0 global_route:1; do \
	  parasitics=$${view%:*}; rules=$${view#*:}; \
	  $(measure_level) SDC=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/flow.sdc PARASITICS=$$parasitics ESTIMATE_FROM_RULES=$$rules \
	    OUT=$(MEASURE_OUT)/$${parasitics}_$$rules $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/hold_ends.tcl \
	    > $(MEASURE_OUT)/$${parasitics}_$$rules.log 2>&1 || { tail -n 5 $(MEASURE_OUT)/$${parasitics}_$$rules.log; exit 1; }; \
	done
	@set -e; for mode in func shift; do \
	  sdc=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/$$( [ $$mode = func ] && echo eco.sdc || echo eco_shift.sdc ); \
	  $(measure_level) SDC=$$sdc PARASITICS=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/final/$(MEASURE_LEVEL).spef OUT=$(MEASURE_OUT)/extracted_$$mode \
	    $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/hold_ends.tcl \
	    > $(MEASURE_OUT)/extracted_$$mode.log 2>&1 || { tail -n 5 $(MEASURE_OUT)/extracted_$$mode.log; exit 1; }; \
	done
	tail -n +2 $(MEASURE_OUT)/placement_0/ends.tsv | cut -f1 > $(MEASURE_OUT)/ends.txt
	@set -e; for mode in func shift; do \
	  sdc=$(MEASURE_BUILD)/exu_top/final/exu_top_$$( [ $$mode = func ] && echo 900_func || echo shift )_fast.sdc; \
	  $(measure_flat) TOP_SDC=$$sdc ENDS=$(MEASURE_OUT)/ends.txt OUT=$(MEASURE_OUT)/flat_$$mode.tsv \
	    $(if $(measure_instances.$(MEASURE_LEVEL)),INSTANCES="$(measure_instances.$(MEASURE_LEVEL))") \
	    $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/hold_ends_flat.tcl \
	    > $(MEASURE_OUT)/flat_$$mode.log 2>&1 || { tail -n 5 $(MEASURE_OUT)/flat_$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_table.py --buffers $(MEASURE_OUT)/placement_0/buffers.tsv \
	  --view place=$(MEASURE_OUT)/placement_0 --view place_rules=$(MEASURE_OUT)/placement_1 \
	  --view route=$(MEASURE_OUT)/global_route_0 --view route_rules=$(MEASURE_OUT)/global_route_1 \
	  --view eco_func=$(MEASURE_OUT)/extracted_func --view eco_shift=$(MEASURE_OUT)/extracted_shift \
	  --signoff func=$(call measure_signoff,$(MEASURE_LEVEL))/timing/func/FF/sta.tsv \
	  --signoff shift=$(call measure_signoff,$(MEASURE_LEVEL))/timing/shift/FF/sta.tsv \
	  --flat func=$(MEASURE_OUT)/flat_func.tsv --flat shift=$(MEASURE_OUT)/flat_shift.tsv \
	  --stage tree=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/cts.def --stage route=$(MEASURE_BUILD)/$(MEASURE_LEVEL)/route.def \
	  $(if $(filter-out 0,$(MEASURE_TREE_SPLIT)),--split tree=$(MEASURE_TREE_SPLIT)) \
	  --compare "placement estimate=place" --compare "placement estimate with rules=place_rules" \
	  --compare "global route=route" --compare "global route with rules=route_rules" \
	  --compare "extraction (eco)=eco_func,eco_shift" --combine eco=eco_func,eco_shift \
	  --title "Hold buffers of $(MEASURE_LEVEL) in $(MEASURE_BUILD)" > $(MEASURE_OUT)/hold_table.rst
	@echo "hold-measure: $(MEASURE_OUT)/hold_table.rst"

# the nets over the eco stage's slew aim on the extraction before its slew round, with the route stage's
# global-route estimate of the same nets at the slow corner
slew-measure:
	@mkdir -p $(MEASURE_OUT)
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) LEVEL=exu_top BUILD_DIR=$(MEASURE_BUILD)/exu_top PART_DIR=$(MEASURE_BUILD) CORNER=slow \
	  DB=$(MEASURE_BUILD)/exu_top/route.odb SDC=$(MEASURE_BUILD)/exu_top/eco.sdc \
	  PARASITICS=$(MEASURE_BUILD)/exu_top/eco_before.spef SLEW=290 OUT=$(MEASURE_OUT)/slew_extracted.tsv \
	  $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/slew_nets.tcl > $(MEASURE_OUT)/slew_extracted.log 2>&1 \
	  || { tail -n 5 $(MEASURE_OUT)/slew_extracted.log; exit 1; }
	tail -n +2 $(MEASURE_OUT)/slew_extracted.tsv | cut -f1 > $(MEASURE_OUT)/slew_nets.txt
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) LEVEL=exu_top BUILD_DIR=$(MEASURE_BUILD)/exu_top PART_DIR=$(MEASURE_BUILD) CORNER=slow \
	  DB=$(MEASURE_BUILD)/exu_top/global_route.odb SDC=$(MEASURE_BUILD)/exu_top/flow.sdc PARASITICS=global_route \
	  NETS=$(MEASURE_OUT)/slew_nets.txt SLEW=290 OUT=$(MEASURE_OUT)/slew_global_route.tsv \
	  $(if $(MEASURE_RULES),ESTIMATE_FROM_RULES=$(MEASURE_RULES)) \
	  $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/slew_nets.tcl > $(MEASURE_OUT)/slew_global_route.log 2>&1 \
	  || { tail -n 5 $(MEASURE_OUT)/slew_global_route.log; exit 1; }
	python3 scripts/slew_table.py $(MEASURE_OUT)/slew_extracted.tsv $(MEASURE_OUT)/slew_global_route.tsv \
	  $(MEASURE_BUILD)/exu_top/route.def > $(MEASURE_OUT)/slew_table.rst
	@echo "slew-measure: $(MEASURE_OUT)/slew_table.rst"

# track use in the channel in front of u_thread1 and u_thread3 after the final route, by layer
channel-measure:
	@mkdir -p $(MEASURE_OUT)
	LEVEL=exu_top BUILD_DIR=$(MEASURE_BUILD)/exu_top PART_DIR=$(MEASURE_BUILD) DEF=$(MEASURE_BUILD)/exu_top/final/exu_top.def \
	  $(OPENROAD) -exit -no_init scripts/channel_cut.tcl > $(MEASURE_OUT)/channel_cut.log 2>&1 \
	  || { tail -n 5 $(MEASURE_OUT)/channel_cut.log; exit 1; }
	box=$$(sed -n 's/^channel cut: box \([0-9.]*\) \([0-9.]*\) to \([0-9.]*\) \([0-9.]*\) um.*/\1 \2 \3 \4/p' $(MEASURE_OUT)/channel_cut.log); \
	  test -n "$$box" || { echo "channel-measure: no box in $(MEASURE_OUT)/channel_cut.log"; exit 1; }; \
	  python3 scripts/channel_tracks.py $(MEASURE_BUILD)/exu_top/final/exu_top.def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --box $$box > $(MEASURE_OUT)/channel_tracks.txt
	cat $(MEASURE_OUT)/channel_tracks.txt

# the minimum input delay that the top gives each partition input at FF, flat, in both modes
port-measure:
	@mkdir -p $(MEASURE_OUT)
	@set -e; for mode in func shift; do \
	  top=$$( [ $$mode = func ] && echo 900_func || echo shift ); \
	  $(measure_flat) TOP_SDC=$(MEASURE_BUILD)/exu_top/final/exu_top_$${top}_fast.sdc OUT=$(MEASURE_OUT)/ports_$$mode.tsv \
	    $(foreach part,exu_thread exu_exec,PART_SDC_$(part)=$(MEASURE_BUILD)/$(part)/final/$(part)_$${top}_fast.sdc) \
	    $(PNR) $(PNR_FLAGS) -threads $(MEASURE_CORES) -exit scripts/port_arrival_flat.tcl \
	    > $(MEASURE_OUT)/ports_$$mode.log 2>&1 || { tail -n 5 $(MEASURE_OUT)/ports_$$mode.log; exit 1; }; \
	done
	python3 scripts/port_table.py func=$(MEASURE_OUT)/ports_func.tsv shift=$(MEASURE_OUT)/ports_shift.tsv \
	  > $(MEASURE_OUT)/port_table.rst
	@echo "port-measure: $(MEASURE_OUT)/port_table.rst"
