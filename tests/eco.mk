ECO_BENCH_BAD := $(BUILD)/eco_bench_bad

.PHONY: eco-bench-bad

# the bench of release 1.2 on the rtl of release 1.1, which loses the count of a clear's own cycle.
# the run must fail on a counter read back after a clear
eco-bench-bad: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_BAD)
	$(SIMULATE) exu_tb $(SIM_MODELS) $(call design_files,exu_top) $(call bench_files,exu_top_eco) +test=axi \
		> $(ECO_BENCH_BAD)/axi.log 2>&1; \
	status=$$?; grep -h 'BENCH' $(ECO_BENCH_BAD)/axi.log; \
	test $$status -ne 0 && grep -qE 'BENCH FAIL .*RETIRED[0-3] reads [0-9]+ after a clear in cycle' $(ECO_BENCH_BAD)/axi.log \
	  || { echo "eco bench: the release 1.1 counters passed the clear checks"; exit 1; }
