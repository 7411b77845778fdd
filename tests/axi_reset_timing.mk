AXI_RESET_LOGS := $(BUILD)/axi_reset_timing
AXI_RESET_FORCED := tests/cases/axi_reset_forced.sdc

.PHONY: axi-reset-timing axi-reset-timing-bad

# the release of s_axi_aresetn into axi_rst_q1 at one grade, flat at the slow corner on sign-off's parasitics,
# with its axi cycle and inside a forced divider
axi_reset_timing = PART_DIR=$(BUILD) SIGNOFF_RUNS=$(SIGNOFF_RUNS) GATE_LIB_DIR=$(GATE_LIB_DIR) GRADE=$(1) \
	  FORCED_SDC=$(AXI_RESET_FORCED) $(3) $(STA) -no_init -exit scripts/axi_reset_timing.tcl > $(2) 2>&1 \
	  && tail -n 1 $(2) | grep -qx 'axi reset timing: PASS'

axi-reset-timing:
	@test -n "$(GRADES)" || { echo "axi reset timing: FAIL, no grade"; exit 1; }
	@mkdir -p $(AXI_RESET_LOGS); status=0; for grade in $(GRADES); do \
	  log=$(AXI_RESET_LOGS)/axi_reset_$$grade.log; \
	  $(call axi_reset_timing,$$grade,$$log) || { status=1; echo "axi reset timing $$grade MHz: FAIL, see $$log"; }; \
	  grep -hE '^(release|forced divider|FAIL)' $$log; \
	done; exit $$status

# a budget of the whole axi cycle must fail the release that has its axi cycle, and for no other reason
axi-reset-timing-bad:
	@mkdir -p $(AXI_RESET_LOGS); log=$(AXI_RESET_LOGS)/axi_reset_bad.log; \
	if $(call axi_reset_timing,800,$$log,BUDGET_SDC=tests/cases/axi_reset_budget_bad.sdc); then \
	  echo "axi reset timing: the raised budget passed"; exit 1; fi; \
	grep -hE '^(release|FAIL)' $$log; \
	test `grep -c '^FAIL' $$log` -eq 1 && grep -q '^FAIL: a release of s_axi_aresetn with its axi cycle misses setup' $$log \
	  || { echo "axi reset timing: the raised budget was not the only failure"; exit 1; }
