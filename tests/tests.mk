VERIF := $(BUILD)/verif
PLACED_LEVELS := $(foreach level,exu_thread exu_exec exu_top,$(BUILD)/$(level)/place.odb)

.PHONY: reset-check reset-check-bad scan-shift scan-shift-bad

# four-state power-up reset of the rtl, released in either order
reset-check:
	BUILD=$(BUILD) SIMULATE="$(SIMULATE)" scripts/reset_check.sh

# a joint reset as short as rst_n alone never forces the divider, so axi_phase must stay unknown
reset-check-bad:
	@mkdir -p $(VERIF)
	BUILD=$(BUILD) SIMULATE="$(SIMULATE)" scripts/reset_check.sh 4 > $(VERIF)/reset_check_bad.log 2>&1; \
	status=$$?; tail -n 1 $(VERIF)/reset_check_bad.log; \
	test $$status -ne 0 && grep -q 'axi_phase is unknown' $(VERIF)/reset_check/joint4_gap0.log \
	  || { echo "reset check: the short joint reset was not caught"; exit 1; }

# shift through all twelve chains of the placed netlists, then the final-netlist checks, which read
# sign-off's parasitics and so run after it
LAYOUT_CHECKS := scan-final scan-final-strict scan-final-cut-bad scan-final-capture-bad scan-final-timing-bad scan-final-sdf-bad scan-sdf-bad \
	reset-netlist reset-netlist-bad axi-reset-timing axi-reset-timing-bad

scan-shift: $(PLACED_LEVELS)
	@status=0; BUILD=$(BUILD) SIMULATE_CELLS="$(SIMULATE_CELLS)" scripts/scan_shift.sh || status=1; \
	for step in $(LAYOUT_CHECKS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "== $$step failed"; }; \
	done; exit $$status

# one link of an execution-partition chain cut, which only chain 8 or 9 may report
scan-shift-bad: $(PLACED_LEVELS)
	@mkdir -p $(VERIF)
	perl -pe 'if (/\.SI\(/ && ++$$link == 600) { s/\.SI\([^)]*\)/.SI(1\x27b0)/ }' $(BUILD)/exu_exec/place.v \
		> $(VERIF)/exu_exec_cut.v
	BUILD=$(BUILD) SIMULATE_CELLS="$(SIMULATE_CELLS)" scripts/scan_shift.sh $(BUILD)/exu_thread/place.v \
		$(VERIF)/exu_exec_cut.v $(BUILD)/exu_top/place.v cut > $(VERIF)/scan_shift_bad.log 2>&1; \
	status=$$?; grep -h 'findings\|FAIL' $(VERIF)/scan_shift_bad.log; \
	test $$status -ne 0 && grep -qE 'chain [89]: [0-9]+ flops, [a-z]+, [1-9]' $(VERIF)/scan_shift_bad.log \
	  && ! grep -qE 'chain ([0-7]|1[01]): [0-9]+ flops, [a-z]+, [1-9]' $(VERIF)/scan_shift_bad.log \
	  || { echo "scan shift: the cut link was not caught on its own chain"; exit 1; }

# pins off the edge, on a corner, outside the die and with no shape must each fail, and no file is written
.PHONY: check-pin-order-bad
check-pin-order-bad:
	@mkdir -p $(BUILD)/pin_order_check
	rm -f $(BUILD)/pin_order_check/exu_thread_pins.csv
	LEVEL=exu_thread BUILD_DIR=$(BUILD)/pin_order_check PART_DIR=$(BUILD) DEF=tests/cases/pin_order_bad/exu_thread.def \
	  PIN_ORDER=$(BUILD)/pin_order_check/exu_thread_pins.csv $(OPENROAD) -exit -no_init scripts/pin_order.tcl \
	  > $(BUILD)/pin_order_check/bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|pin_order)' $(BUILD)/pin_order_check/bad.log; \
	test $$status -ne 0 && test ! -e $(BUILD)/pin_order_check/exu_thread_pins.csv \
	  && ! grep -qE '^FAIL: (grant|VDD)' $(BUILD)/pin_order_check/bad.log \
	  || { echo "pin order: the bad case passed or failed a good pin"; exit 1; }; \
	for fault in 'cand_valid\[0\] is not on an edge' 'cand_valid\[1\] touches more than one edge' \
	  'cand_mem\[0\] is outside the die' 'halted has no shape'; do \
	  grep -q "^FAIL: $$fault" $(BUILD)/pin_order_check/bad.log || { echo "pin order: bad case passed $$fault"; exit 1; }; \
	done
