REGISTERS_DIR := $(BUILD)/registers
REGISTERS_RTL := rtl
REGISTERS_BAD_DIR := $(BUILD)/registers_bad
REGISTERS_CASES := inject_ctrl_reserved mtval_reset mtval_core_reset
REGISTERS_MODELS := model/ICGx1_ASAP7_75t_L.sv model/fakeregfile_32x46.sv
REGISTERS_BENCH := model/exu_reference_model.sv tb/exu_tb_pkg.sv tb/exu_tb_front_end.sv tb/exu_tb_data_cache.sv \
	tb/exu_tb_axi_master.sv tests/exu_top_registers_tb.sv
REGISTERS_RUNS := two_state four_state

# each case: its fault, the runs it must fail, their plusargs and the finding of each run

# a reserved bit of INJECT_CTRL read as 1
registers_patch_inject_ctrl_reserved := inject_ctrl_reserved
registers_runs_inject_ctrl_reserved := two_state four_state
registers_finding_inject_ctrl_reserved_two_state := AXI read of INJECT_CTRL after power-up gave 00000008
registers_finding_inject_ctrl_reserved_four_state := AXI read of INJECT_CTRL after power-up gave 00000008

# mtval left out of the csr reset. from unknown contents the unknown mtval that a thread reads goes into its
# register file, and the store that reads it back stops the bench on an unknown dc_req_valid before its data
# is compared
registers_patch_mtval_reset := mtval_reset
registers_runs_mtval_reset := two_state four_state
registers_finding_mtval_reset_two_state := stored [0-9a-f]{8} for thread [0-3], mtval, first read after power-up,
registers_finding_mtval_reset_four_state := dc_req_valid is unknown

# the core reset alone must show it too
registers_patch_mtval_core_reset := mtval_reset
registers_runs_mtval_core_reset := two_state
registers_plusargs_mtval_core_reset := +power_up_unchecked
registers_finding_mtval_core_reset_two_state := stored [0-9a-f]{8} for thread [0-3], mtval, first read after the core

# the rtl files of the top, taken from a folder
registers_design = $(addprefix $(1)/,$(notdir $(call design_files,exu_top)))

# the bench on the rtl in a folder, two-state with random initial values and four-state from unknown
# contents: rtl folder, work folder, runs, plusargs
define registers_run
	rm -rf $(2)
	mkdir -p $(2)
	$(if $(filter two_state,$(3)),$(VERILATE) --top-module exu_top_registers_tb --Mdir $(2)/obj -o bench \
		$(REGISTERS_MODELS) $(call registers_design,$(1)) $(REGISTERS_BENCH) > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; exit 1; })
	$(if $(filter two_state,$(3)),timeout 120 $(2)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $(4) \
		> $(2)/two_state.log 2>&1; echo "exit status $$?" >> $(2)/two_state.log)
	$(if $(filter four_state,$(3)),timeout 600 $(SIMULATE) exu_top_registers_tb $(REGISTERS_MODELS) \
		$(call registers_design,$(1)) $(REGISTERS_BENCH) $(4) > $(2)/four_state.log 2>&1; \
		echo "exit status $$?" >> $(2)/four_state.log)
endef

.PHONY: registers-bench registers-bad registers-bad-checks registers-bad-finding registers-bench-refuses \
	$(addprefix registers-bad-,$(REGISTERS_CASES))

# the bench passes on the rtl as it stands, in both runs
registers-bench:
	$(call registers_run,$(REGISTERS_RTL),$(REGISTERS_DIR),$(REGISTERS_RUNS))
	@status=0; for run in $(REGISTERS_RUNS); do \
	  grep -h '^BENCH\|^registers:' $(REGISTERS_DIR)/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^BENCH PASS$$' $(REGISTERS_DIR)/$$run.log && ! grep -q '^BENCH FAIL' $(REGISTERS_DIR)/$$run.log \
	    && grep -q '^exit status 0$$' $(REGISTERS_DIR)/$$run.log \
	    || { echo "exu_top_registers_tb: no pass on the rtl in the $$run run"; status=1; }; \
	done; exit $$status

# each fault patched into a copy of the rtl must fail each of its runs with that run's finding
registers-bad: $(addprefix registers-bad-,$(REGISTERS_CASES))

$(addprefix registers-bad-,$(REGISTERS_CASES)): registers-bad-%:
	@test -n '$(registers_runs_$*)' || { echo "$*: no runs given for the case"; exit 1; }
	rm -rf $(REGISTERS_BAD_DIR)/$*
	mkdir -p $(REGISTERS_BAD_DIR)/$*
	cp -r rtl $(REGISTERS_BAD_DIR)/$*/rtl
	patch -s -p1 -d $(REGISTERS_BAD_DIR)/$* < tests/cases/registers_$(registers_patch_$*).patch
	$(call registers_run,$(REGISTERS_BAD_DIR)/$*/rtl,$(REGISTERS_BAD_DIR)/$*/run,$(registers_runs_$*),$(registers_plusargs_$*))
	@status=0; $(foreach run,$(registers_runs_$*),\
	  grep -h '^BENCH' $(REGISTERS_BAD_DIR)/$*/run/$(run).log | sed 's/^/$(run): /'; \
	  test -n '$(registers_finding_$*_$(run))' \
	    && grep -m 1 '^BENCH FAIL' $(REGISTERS_BAD_DIR)/$*/run/$(run).log | grep -qE '$(registers_finding_$*_$(run))' \
	    && ! grep -q '^BENCH PASS\|^exit status 0$$' $(REGISTERS_BAD_DIR)/$*/run/$(run).log \
	    || { echo "$*: the $(run) run did not fail with its own finding"; status=1; };) \
	exit $$status

# the checks of registers-bench and registers-bad, each given an input it must refuse
registers-bad-checks: registers-bad-finding registers-bench-refuses

# a case held to another case's finding must fail
registers-bad-finding:
	@mkdir -p $(REGISTERS_BAD_DIR)
	! $(MAKE) --no-print-directory registers-bad-mtval_core_reset \
		registers_finding_mtval_core_reset_two_state='$(registers_finding_inject_ctrl_reserved_two_state)' \
		> $(REGISTERS_BAD_DIR)/finding.log 2>&1
	@grep 'mtval_core_reset: the two_state run did not fail with its own finding' $(REGISTERS_BAD_DIR)/finding.log

# the bench on a faulty copy of the rtl must not pass
registers-bench-refuses: registers-bad-inject_ctrl_reserved
	! $(MAKE) --no-print-directory registers-bench REGISTERS_RTL=$(REGISTERS_BAD_DIR)/inject_ctrl_reserved/rtl \
		REGISTERS_DIR=$(REGISTERS_BAD_DIR)/refused > $(REGISTERS_BAD_DIR)/refused.log 2>&1
	@grep 'exu_top_registers_tb: no pass on the rtl in the two_state run' $(REGISTERS_BAD_DIR)/refused.log
	@grep 'exu_top_registers_tb: no pass on the rtl in the four_state run' $(REGISTERS_BAD_DIR)/refused.log
