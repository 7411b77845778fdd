# power by level, unit and register bank, with the load share of each bank on the workload run
POWER := $(BUILD)/power
POWER_RUNS ?= $(foreach level,exu_thread exu_exec exu_top,$(BUILD)/signoff/$(level).whole)
POWER_SEED ?= 1
workload_plusargs := $(shell python3 -c 'import json; print(next(run for run in json.load(open("designs/exu_top.json"))["bench"]["plusargs"] if "+test=workload" in run.split()))')

.PHONY: power-table power-activity-bad

power-table: $(POWER)/power.rst $(POWER)/activity.rst
	@cat $^

$(POWER)/power.rst: scripts/power_table.py $(addsuffix /report.json,$(POWER_RUNS)) $(addsuffix /power/instances.tsv,$(POWER_RUNS))
	@mkdir -p $(@D)
	python3 scripts/power_table.py $(POWER_RUNS) --banks $(POWER)/banks.tsv > $@.new
	mv $@.new $@

# arrays are dumped too, because banks such as the request queue's body are unpacked arrays
$(POWER)/workload.vcd: $(SIM_MODELS) $(call design_files,exu_top) $(call bench_files,exu_top)
	$(if $(workload_plusargs),,$(error no workload run among the bench's plusargs in designs/exu_top.json))
	@mkdir -p $(@D)
	$(SIMULATE) exu_tb --seed $(POWER_SEED) -vcd $@.new +vcd_arrays $(SIM_MODELS) $(call design_files,exu_top) \
		$(call bench_files,exu_top) $(workload_plusargs) > $(POWER)/workload.log 2>&1 \
		|| { tail -n 20 $(POWER)/workload.log; exit 1; }
	@grep -q "BENCH PASS" $(POWER)/workload.log || { tail -n 20 $(POWER)/workload.log; exit 1; }
	mv $@.new $@

$(POWER)/activity.rst: scripts/register_activity.py $(POWER)/power.rst $(POWER)/workload.vcd
	python3 scripts/register_activity.py $(POWER)/banks.tsv $(POWER)/workload.vcd \
		--label "RTL bench exu_tb, $(workload_plusargs), seed $(POWER_SEED), dumped with -vcd +vcd_arrays" > $@.new
	mv $@.new $@

# a waveform without the arrays leaves the request queue's body unmatched, which must fail
power-activity-bad: $(POWER)/power.rst
	$(SIMULATE) exu_tb --seed $(POWER_SEED) -vcd $(POWER)/no_arrays.vcd $(SIM_MODELS) $(call design_files,exu_top) \
		$(call bench_files,exu_top) $(workload_plusargs) > $(POWER)/no_arrays.log 2>&1
	python3 scripts/register_activity.py $(POWER)/banks.tsv $(POWER)/no_arrays.vcd > $(POWER)/activity_bad.log 2>&1; \
	status=$$?; cat $(POWER)/activity_bad.log; \
	test $$status -ne 0 && grep -q "no match in the waveform" $(POWER)/activity_bad.log \
	  && grep -q "exu_exec u_request_queue.body " $(POWER)/activity_bad.log \
	  || { echo "register activity: the missing array was not caught"; exit 1; }
	rm -f $(POWER)/no_arrays.vcd
