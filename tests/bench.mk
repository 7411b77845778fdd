BENCH_BAD := $(BUILD)/bench_bad
BENCH_BAD_CASES := halt_clears_operands thread_reset_late ready_in_core_reset mask_axi_reset ready_rise_late \
	divider_force_late short_axi_reset short_core_reset

.PHONY: bench-bad $(addprefix bench-bad-,$(BENCH_BAD_CASES))

# every case must make its run of the top's bench fail with its own finding
bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_CASES))

# case, run, finding, plusargs
define bench_bad_case
bench-bad-$(1):
	rm -rf $(BENCH_BAD)/$(1)
	mkdir -p $(BENCH_BAD)/$(1)
	cp -r rtl $(BENCH_BAD)/$(1)/
	$(if $(wildcard tests/cases/bench_$(1).patch),patch -s -p1 -d $(BENCH_BAD)/$(1) < tests/cases/bench_$(1).patch)
	@$(SIMULATE) exu_tb $(SIM_MODELS) $(subst rtl/,$(BENCH_BAD)/$(1)/rtl/,$(call design_files,exu_top)) \
	  $(call bench_files,exu_top) +test=$(2) $(4) > $(BENCH_BAD)/$(1)/run.log 2>&1; \
	status=$$$$?; grep -m 1 'BENCH FAIL' $(BENCH_BAD)/$(1)/run.log; \
	test $$$$status -ne 0 && grep -m 1 'BENCH FAIL' $(BENCH_BAD)/$(1)/run.log | grep -qE '$(3)' \
	  || { echo "bench: the $(1) case was not caught by its own check"; exit 1; }
endef

# the G2 hazard: a halt clears the operand valid bits, so an op picked in the error cycle or the cycle before
# retires with the operands of an older op
$(eval $(call bench_bad_case,halt_clears_operands,load_error,sent store addr .* expected store))

# the threads register rst_n a fourth time, so their credits run on into the reset
$(eval $(call bench_bad_case,thread_reset_late,resets,credits? .*rst_n))

# the AXI ready outputs ignore the core reset
$(eval $(call bench_bad_case,ready_in_core_reset,resets,AXI ready output is high in cycle [0-9]+ of rst_n))

# the control registers, the injection mask among them, are also reset by s_axi_aresetn
$(eval $(call bench_bad_case,mask_axi_reset,resets,reset of kind 1 .* register reads))

# the ready outputs rise one AXI edge late after a reset
$(eval $(call bench_bad_case,ready_rise_late,resets,presented after rst_n was taken in cycle))

# the divider is forced only after six cycles of the AXI logic's reset, which an 8-cycle power-up misses
$(eval $(call bench_bad_case,divider_force_late,resets,cycle 8: a valid output is unknown))

# s_axi_aresetn for one AXI cycle, and rst_n for three core cycles
$(eval $(call bench_bad_case,short_axi_reset,resets,response after s_axi_aresetn,+reset_axi_cycles=1))
$(eval $(call bench_bad_case,short_core_reset,resets,after rst_n rose,+reset_core_cycles=3))
