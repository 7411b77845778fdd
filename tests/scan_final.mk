SCAN_FINAL := $(BUILD)/verif/scan_final
SCAN_LEVELS := exu_thread exu_exec exu_top
SCAN_CORNERS := SS FF
SCAN_GRADES := 800 900
SCAN_SCOPE := exu_scan_final_tb.dut
STA ?= sta

scan_netlist = $(BUILD)/$(1)/final/$(1).v
scan_spef = $(BUILD)/signoff/$(1).whole/parasitics/$(2).spef
scan_netlists := $(foreach level,$(SCAN_LEVELS),$(call scan_netlist,$(level)))

# the top's sdf holds every partition under its instance, and the runs read it alone. a partition's own sdf
# sees the constraints' driving cell and load at its ports in place of the top, which moves its port
# buffers and edge wires by tens of ps.
scan_sdf_levels = $(if $(filter exu_top,$(1)),$(SCAN_LEVELS),$(1))

define scan_sdf_rule
$(SCAN_FINAL)/sdf/$(1)_$(2).sdf: $(foreach level,$(call scan_sdf_levels,$(1)),$(call scan_netlist,$(level)) \
  $(call scan_spef,$(level),$(2))) scripts/scan_sdf.tcl constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	BUILD=$(BUILD) LEVEL=$(1) CORNER=$(2) SDF=$$@.new GATE_LIB_DIR=$(GATE_LIB_DIR) SRAM_VIEW=$(SRAM_VIEW) \
	  $(STA) -no_init -exit scripts/scan_sdf.tcl > $$(@D)/$(1)_$(2).log 2>&1 && test -s $$@.new \
	  || { grep -h '^FAIL\|^Error' $$(@D)/$(1)_$(2).log; echo "scan sdf $(1) $(2): FAIL"; exit 1; }
	mv $$@.new $$@
	@echo "scan sdf $(1) $(2): $$$$(grep -c '(CELLTYPE' $$@) cells, $$$$(grep -c '(INTERCONNECT' $$@) wires"
endef
$(foreach level,$(SCAN_LEVELS),$(foreach corner,$(SCAN_CORNERS),$(eval $(call scan_sdf_rule,$(level),$(corner)))))

scan_sdf_targets := $(foreach level,$(SCAN_LEVELS),$(foreach corner,$(SCAN_CORNERS),scan-sdf-$(level)-$(corner)))
.PHONY: scan-sdf $(scan_sdf_targets)
scan-sdf: $(scan_sdf_targets)
$(scan_sdf_targets): scan-sdf-%: $(SCAN_FINAL)/sdf/$$(subst -,_,$$*).sdf

# setup is simulated with the slow corner's larger delays and hold with the fast corner's smaller ones
scan_delays.SS := max
scan_delays.FF := min
scan_timed = $(call SIMULATE_TIMED,$(scan_delays.$(1)),$(SCAN_SCOPE),$(SCAN_FINAL)/sdf/exu_top_$(1).sdf,\
  fakeregfile_32x46,$(SCAN_FINAL)/$(2)/timing_checks.tsv)
scan_report_path = $(SCAN_FINAL)/$(1)/timing_checks.tsv
scan_report = TIMING_REPORT=$(call scan_report_path,$(1)) SDF_TAKEN='$(SDF_TAKEN)'
scan_run = BUILD=$(BUILD) SIMULATE="$(2)" $(3) scripts/scan_final.sh $(1)

.PHONY: scan-final scan-final-shift $(addprefix scan-final-shift-,$(SCAN_CORNERS)) $(addprefix scan-final-capture-,$(SCAN_GRADES))

# the twelve chains of the final netlists, without delays and at each corner
scan-final-shift: $(scan_netlists)
	@$(call scan_run,shift_none shift,$(SIMULATE_CELLS))

$(addprefix scan-final-shift-,$(SCAN_CORNERS)): scan-final-shift-%: $(scan_netlists) $(SCAN_FINAL)/sdf/exu_top_%.sdf
	@$(call scan_run,shift_$* shift,$(call scan_timed,$*,shift_$*),$(call scan_report,shift_$*))

# one functional cycle at the grade's period, compared at each corner with the same run without delays
scan_capture = $(call scan_run,capture_$(1)_$(2) capture $(1),$(call scan_timed,$(2),capture_$(1)_$(2)),\
	  $(call scan_report,capture_$(1)_$(2))) || status=1; \
	python3 scripts/scan_compare.py $(SCAN_FINAL)/capture_$(1)_none/captured.txt \
	  $(SCAN_FINAL)/capture_$(1)_$(2)/captured.txt || status=1;

$(addprefix scan-final-capture-,$(SCAN_GRADES)): scan-final-capture-%: $(scan_netlists) \
  $(foreach corner,$(SCAN_CORNERS),$(SCAN_FINAL)/sdf/exu_top_$(corner).sdf)
	@$(call scan_run,capture_$*_none capture $*,$(SIMULATE_CELLS)) || exit 1; \
	status=0; $(foreach corner,$(SCAN_CORNERS),$(call scan_capture,$*,$(corner))) exit $$status

# every timed run, by kind of check, level and corner
scan-final: scan-final-shift $(addprefix scan-final-shift-,$(SCAN_CORNERS)) $(addprefix scan-final-capture-,$(SCAN_GRADES))
	python3 scripts/scan_timing_checks.py $(foreach corner,$(SCAN_CORNERS),shift_$(corner)=$(SCAN_FINAL)/shift_$(corner)/timing_checks.tsv \
	  $(foreach grade,$(SCAN_GRADES),capture_$(grade)_$(corner)=$(SCAN_FINAL)/capture_$(grade)_$(corner)/timing_checks.tsv))

# the simulator loosens some negative setup and hold limits where one net serves several checks, so the
# capture at 900 MHz runs once more with every negative limit raised to 0
$(SCAN_FINAL)/sdf/exu_top_%_strict.sdf: $(SCAN_FINAL)/sdf/exu_top_%.sdf
	perl -pe 's/-\d+(\.\d+)?/0/g if /^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) /' $< > $@.new
	@grep -qE '^\s*\((SETUP|HOLD) ' $@.new || { echo "scan sdf: no setup or hold check in $@.new"; exit 1; }
	@! grep -E '^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) ' $@.new | grep -q -- '-[0-9]' \
	  || { echo "scan sdf: a negative limit is left in $@.new"; exit 1; }
	mv $@.new $@

scan_strict_sdf = $(SCAN_FINAL)/sdf/exu_top_$(1)_strict.sdf
scan_strict_report = $(SCAN_FINAL)/capture_900_$(1)_strict/timing_checks.tsv
scan_strict = $(call scan_run,capture_900_$(1)_strict capture 900,$(call SIMULATE_TIMED,$(scan_delays.$(1)),$(SCAN_SCOPE),$(call \
	  scan_strict_sdf,$(1)),fakeregfile_32x46,$(call scan_strict_report,$(1))),$(call scan_report,capture_900_$(1)_strict)) \
	  || status=1; \
	python3 scripts/scan_compare.py $(SCAN_FINAL)/capture_900_none/captured.txt \
	  $(SCAN_FINAL)/capture_900_$(1)_strict/captured.txt || status=1;

.PHONY: scan-final-strict
scan-final-strict: $(scan_netlists) $(foreach corner,$(SCAN_CORNERS),$(SCAN_FINAL)/sdf/exu_top_$(corner)_strict.sdf)
	@$(call scan_run,capture_900_none capture 900,$(SIMULATE_CELLS)) || exit 1; \
	status=0; $(foreach corner,$(SCAN_CORNERS),$(call scan_strict,$(corner))) exit $$status

.PHONY: scan-final-cut-bad scan-final-capture-bad scan-final-timing-bad scan-final-sdf-bad scan-sdf-bad

# the fast corner's sdf with one cell under an instance that the netlist does not have, which the simulator
# can take only in part
scan-final-sdf-bad: $(scan_netlists) $(SCAN_FINAL)/sdf/exu_top_FF.sdf
	perl -pe 's/^(\s*\(INSTANCE )\S+\)/$${1}missing_instance)/ if /^\s*\(INSTANCE \S+\)/ && !$$done++' \
	  $(SCAN_FINAL)/sdf/exu_top_FF.sdf > $(SCAN_FINAL)/sdf/exu_top_FF_bad.sdf
	grep -q '(INSTANCE missing_instance)' $(SCAN_FINAL)/sdf/exu_top_FF_bad.sdf
	$(call scan_run,sdf_bad shift,$(call SIMULATE_TIMED,min,$(SCAN_SCOPE),$(SCAN_FINAL)/sdf/exu_top_FF_bad.sdf,fakeregfile_32x46,$(call \
	  scan_report_path,sdf_bad)),$(call scan_report,sdf_bad)) > $(SCAN_FINAL)/sdf_bad.log 2>&1; \
	status=$$?; tail -n 1 $(SCAN_FINAL)/sdf_bad.log; head -c 300 $(SCAN_FINAL)/sdf_bad/simulation.log; echo; \
	test $$status -ne 0 && grep -q 'FAIL (the sdf was not taken whole' $(SCAN_FINAL)/sdf_bad.log \
	  && grep -q '^\[sdf\] .* (1 not found' $(SCAN_FINAL)/sdf_bad/simulation.log \
	  || { echo "scan final: an sdf taken in part was not caught"; exit 1; }

# fifty nets of exu_exec's parasitics left out, so their drivers have loads and no wires
scan-sdf-bad: $(call scan_netlist,exu_exec) $(call scan_spef,exu_exec,SS)
	@mkdir -p $(SCAN_FINAL)/sdf_bad
	awk '/^\*D_NET/ { net++ } !(net >= 100 && net < 150)' $(call scan_spef,exu_exec,SS) > $(SCAN_FINAL)/sdf_bad/exu_exec_cut.spef
	BUILD=$(BUILD) LEVEL=exu_exec CORNER=SS SDF=$(SCAN_FINAL)/sdf_bad/exu_exec_SS.sdf GATE_LIB_DIR=$(GATE_LIB_DIR) \
	  SRAM_VIEW=$(SRAM_VIEW) SPEF=$(SCAN_FINAL)/sdf_bad/exu_exec_cut.spef $(STA) -no_init -exit scripts/scan_sdf.tcl \
	  > $(SCAN_FINAL)/sdf_bad/exu_exec_SS.log 2>&1; \
	status=$$?; grep -h '^FAIL: parasitics' $(SCAN_FINAL)/sdf_bad/exu_exec_SS.log; \
	test $$status -ne 0 && grep -q '^FAIL: parasitics: .* [1-9][0-9]* with loads' $(SCAN_FINAL)/sdf_bad/exu_exec_SS.log \
	  && test ! -s $(SCAN_FINAL)/sdf_bad/exu_exec_SS.sdf \
	  || { echo "scan sdf: parasitics with missing nets were not caught"; exit 1; }

# one link of an execution-partition chain cut in the final netlist, which only chain 8 or 9 may report
scan-final-cut-bad: $(scan_netlists)
	@mkdir -p $(SCAN_FINAL)
	perl -pe '$$spare = /^\s*SDFH\S+\s+spare_/ if /^\s*SDFH/; s/\.SI\([^)]*\)/.SI(1\x27b0)/ if /\.SI\(/ && !$$spare && ++$$link == 600' \
	  $(call scan_netlist,exu_exec) > $(SCAN_FINAL)/exu_exec_cut.v
	! cmp -s $(call scan_netlist,exu_exec) $(SCAN_FINAL)/exu_exec_cut.v
	$(call scan_run,cut shift,$(SIMULATE_CELLS),EXEC_NETLIST=$(SCAN_FINAL)/exu_exec_cut.v) > $(SCAN_FINAL)/cut_bad.log 2>&1; \
	status=$$?; grep -h 'findings\|FAIL' $(SCAN_FINAL)/cut_bad.log; \
	test $$status -ne 0 && grep -qE 'chain [89]: [0-9]+ flops, [a-z]+, [1-9]' $(SCAN_FINAL)/cut_bad.log \
	  && ! grep -qE 'chain ([0-7]|1[01]): [0-9]+ flops, [a-z]+, [1-9]' $(SCAN_FINAL)/cut_bad.log \
	  || { echo "scan final: the cut link was not caught on its own chain"; exit 1; }

# one captured bit of chain 5 flipped must fail the comparison on that chain alone
scan-final-capture-bad: $(scan_netlists)
	@mkdir -p $(SCAN_FINAL)
	@$(call scan_run,capture_bad_none capture 800,$(SIMULATE_CELLS)) > $(SCAN_FINAL)/capture_bad_run.log 2>&1 \
	  || { tail -n 3 $(SCAN_FINAL)/capture_bad_run.log; exit 1; }
	perl -pe 's/([01])(?=[01]{99}\n)/$$1 ^ 1/e if /^chain 5 /' $(SCAN_FINAL)/capture_bad_none/captured.txt \
	  > $(SCAN_FINAL)/capture_bad_flipped.txt
	python3 scripts/scan_compare.py $(SCAN_FINAL)/capture_bad_none/captured.txt $(SCAN_FINAL)/capture_bad_flipped.txt \
	  > $(SCAN_FINAL)/capture_bad.log 2>&1; \
	status=$$?; grep -h 'FAIL\|[1-9][0-9]* differ' $(SCAN_FINAL)/capture_bad.log; \
	test $$status -ne 0 && grep -q '^scan compare: chain 5: .* 1 differ$$' $(SCAN_FINAL)/capture_bad.log \
	  && test $$(grep -c ' 0 differ$$' $(SCAN_FINAL)/capture_bad.log) -eq 11 \
	  || { echo "scan final: the flipped capture bit was not caught on its own chain"; exit 1; }

# a capture at 0.4 ns with the slow corner's delays must report setup violations and fail the comparison
scan-final-timing-bad: $(scan_netlists) $(SCAN_FINAL)/sdf/exu_top_SS.sdf
	@mkdir -p $(SCAN_FINAL)
	@$(call scan_run,timing_bad_none capture 800,$(SIMULATE_CELLS),CAPTURE_PERIOD=0.4) \
	  > $(SCAN_FINAL)/timing_bad_run.log 2>&1 || { tail -n 3 $(SCAN_FINAL)/timing_bad_run.log; exit 1; }
	$(call scan_run,timing_bad_SS capture 800,$(call scan_timed,SS,timing_bad_SS),$(call scan_report,timing_bad_SS) \
	  CAPTURE_PERIOD=0.4) > $(SCAN_FINAL)/timing_bad.log 2>&1; \
	status=$$?; grep -h '^timing checks\|FAIL' $(SCAN_FINAL)/timing_bad.log; \
	python3 scripts/scan_compare.py $(SCAN_FINAL)/timing_bad_none/captured.txt \
	  $(SCAN_FINAL)/timing_bad_SS/captured.txt > $(SCAN_FINAL)/timing_bad_compare.log 2>&1; \
	compared=$$?; tail -n 1 $(SCAN_FINAL)/timing_bad_compare.log; \
	test $$status -ne 0 && test $$compared -ne 0 && grep -q '^timing checks timing_bad_SS: setup ' $(SCAN_FINAL)/timing_bad.log \
	  || { echo "scan final: the short capture passed"; exit 1; }
