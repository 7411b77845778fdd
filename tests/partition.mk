PARTITION_DIR := $(BUILD)/partition
PARTITION_BAD_DIR := $(BUILD)/partition_bad
PARTITION_CASES := thread_short_count_x6 thread_short_count_x20_pair exec_kill_pipe0 exec_kill_pipe1

# verilator as the sign-off bench runs it, with random initial values
VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique -j $(THREADS)

partition_bench_exu_thread := exu_thread_tb
partition_bench_exu_exec := exu_exec_pair_tb
partition_models_exu_thread := model/ICGx1_ASAP7_75t_L.sv model/fakeregfile_32x46.sv
partition_models_exu_exec := model/ICGx1_ASAP7_75t_L.sv
partition_plusargs_exu_thread := +test=grants
partition_plusargs_exu_exec := +seed=1

# the finding that each case must stop its bench with
partition_finding_thread_short_count_x6 := first offered .* expected
partition_finding_thread_short_count_x20_pair := first offered .* expected
partition_finding_exec_kill_pipe0 := gave valid, retire, write, event and queue release
partition_finding_exec_kill_pipe1 := gave valid, retire, write, event and queue release

# a case name starts with the level it patches
partition_level = exu_$(word 1,$(subst _, ,$(1)))

# build and run a partition bench: level, rtl folder, work folder
define partition_run
	rm -rf $(3)
	mkdir -p $(3)
	$(VERILATE) --top-module $(partition_bench_$(1)) --Mdir $(3)/obj -o bench $(partition_models_$(1)) \
		$(addprefix $(2)/,$(notdir $(call design_files,$(1)))) model/exu_reference_model.sv tb/exu_tb_pkg.sv \
		tb/$(partition_bench_$(1)).sv > $(3)/build.log 2>&1 || { tail -n 20 $(3)/build.log; exit 1; }
	timeout 60 $(3)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $(partition_plusargs_$(1)) \
		> $(3)/run.log 2>&1; echo "exit status $$?" >> $(3)/run.log
endef

.PHONY: partition-benches partition-bad
.PHONY: $(addprefix partition-bench-,exu_thread exu_exec) $(addprefix partition-bad-,$(PARTITION_CASES))

partition-benches: partition-bench-exu_thread partition-bench-exu_exec

# the bench passes on the rtl as it stands
$(addprefix partition-bench-,exu_thread exu_exec): partition-bench-%:
	$(call partition_run,$*,rtl,$(PARTITION_DIR)/$*)
	@grep -h 'BENCH\|^ran' $(PARTITION_DIR)/$*/run.log
	@test "$$(grep -v '^- \|^exit status' $(PARTITION_DIR)/$*/run.log | tail -n 1)" = "BENCH PASS" \
	  && grep -q '^exit status 0$$' $(PARTITION_DIR)/$*/run.log \
	  || { echo "$(partition_bench_$*): no pass on the rtl"; exit 1; }

# each mutant patched into a copy of the rtl must fail the bench with its own finding
partition-bad: $(addprefix partition-bad-,$(PARTITION_CASES))

$(addprefix partition-bad-,$(PARTITION_CASES)): partition-bad-%: partition-bench-$$(call partition_level,$$*)
	rm -rf $(PARTITION_BAD_DIR)/$*
	mkdir -p $(PARTITION_BAD_DIR)/$*
	cp -r rtl $(PARTITION_BAD_DIR)/$*/rtl
	patch -s -p1 -d $(PARTITION_BAD_DIR)/$* < tests/cases/partition_$*.patch
	$(call partition_run,$(call partition_level,$*),$(PARTITION_BAD_DIR)/$*/rtl,$(PARTITION_BAD_DIR)/$*/run)
	@grep -h 'BENCH' $(PARTITION_BAD_DIR)/$*/run/run.log || true
	@test -n '$(partition_finding_$*)' || { echo "$*: no finding given for the case"; exit 1; }
	@grep -m 1 '^BENCH FAIL' $(PARTITION_BAD_DIR)/$*/run/run.log | grep -qE '$(partition_finding_$*)' \
	  && ! grep -q '^BENCH PASS' $(PARTITION_BAD_DIR)/$*/run/run.log \
	  || { echo "$*: the partition bench did not fail with its own finding"; exit 1; }

.PHONY: partition-bad-checks partition-bad-test-name partition-bad-finding partition-bad-missing

# the checks of partition-bad and of the thread bench, each given an input it must refuse
partition-bad-checks: partition-bad-test-name partition-bad-finding partition-bad-missing

# the thread bench under a test name that it does not run
partition-bad-test-name: partition_plusargs_exu_thread := +test=workload
partition-bad-test-name:
	$(call partition_run,exu_thread,rtl,$(PARTITION_BAD_DIR)/test_name)
	@grep -h 'BENCH' $(PARTITION_BAD_DIR)/test_name/run.log || true
	@grep -q '^BENCH FAIL test=workload is not a test of this bench' $(PARTITION_BAD_DIR)/test_name/run.log \
	  && ! grep -q '^BENCH PASS\|^exit status 0$$' $(PARTITION_BAD_DIR)/test_name/run.log \
	  || { echo "exu_thread_tb: an unknown test name was not refused"; exit 1; }

# an exec case held to a thread finding must fail
partition-bad-finding:
	! $(MAKE) --no-print-directory partition-bad-exec_kill_pipe0 \
		partition_finding_exec_kill_pipe0='first offered .* expected' > $(PARTITION_BAD_DIR)/finding.log 2>&1
	@grep 'did not fail with its own finding' $(PARTITION_BAD_DIR)/finding.log

# a listed case without its patch must fail
partition-bad-missing:
	! $(MAKE) --no-print-directory partition-bad-thread_missing PARTITION_CASES=thread_missing \
		partition_finding_thread_missing='first offered .* expected' > $(PARTITION_BAD_DIR)/missing.log 2>&1
	@grep 'partition_thread_missing.patch: No such file' $(PARTITION_BAD_DIR)/missing.log
