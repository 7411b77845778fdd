RESET_SEEDS ?= 1 2 3 4
RESET_WORK := $(BUILD)/verif
FINAL_THREAD := $(BUILD)/exu_thread/final/exu_thread.v
FINAL_EXEC := $(BUILD)/exu_exec/final/exu_exec.v
FINAL_TOP := $(BUILD)/exu_top/final/exu_top.v
reset_netlist = BUILD=$(BUILD) SIMULATE="$(SIMULATE)" SIMULATE_CELLS="$(SIMULATE_CELLS)" scripts/reset_netlist.sh

.PHONY: reset-netlist reset-netlist-bad reset-netlist-bad-thread reset-netlist-bad-exec reset-netlist-bad-exec-held \
	reset-netlist-bad-top reset-netlist-bad-shift reset-netlist-bad-chain reset-netlist-bad-miss

# four-state reset of each level's rtl from all-X and of its routed netlist from all-X and from seeded scan states
reset-netlist: $(FINAL_THREAD) $(FINAL_EXEC) $(FINAL_TOP)
	SEEDS="$(RESET_SEEDS)" $(reset_netlist)

reset-netlist-bad: reset-netlist-bad-thread reset-netlist-bad-exec reset-netlist-bad-exec-held reset-netlist-bad-top \
	reset-netlist-bad-shift reset-netlist-bad-chain reset-netlist-bad-miss

# the thread's reset register takes a constant high instead of rst_n
reset-netlist-bad-thread: $(FINAL_THREAD)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\\u_control\.reset_n\S*\s*\([^;]*?\.D\()[^)]*\)/$${1}1\x27b1)/ or die "no reset register\n"' \
		$< > $(RESET_WORK)/exu_thread_reset_tied.v
	LEVELS=exu_thread STARTS=x TAG=bad_thread THREAD_NETLIST=$(RESET_WORK)/exu_thread_reset_tied.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_thread.log 2>&1; \
	status=$$?; cat $(RESET_WORK)/reset_netlist_bad_thread.log; \
	test $$status -ne 0 && grep -q '^reset check: credit_valid is unknown' $(RESET_WORK)/reset_netlist_bad_thread/exu_thread_x.log \
	  || { echo "reset check: the thread's held reset was not caught"; exit 1; }

# the execution partition's reset register takes a constant high instead of rst_n
reset-netlist-bad-exec: $(FINAL_EXEC)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\\rst_n_q\S*\s*\([^;]*?\.D\()[^)]*\)/$${1}1\x27b1)/ or die "no reset register\n"' \
		$< > $(RESET_WORK)/exu_exec_reset_tied.v
	LEVELS=exu_exec STARTS=x TAG=bad_exec EXEC_NETLIST=$(RESET_WORK)/exu_exec_reset_tied.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_exec.log 2>&1; \
	status=$$?; cat $(RESET_WORK)/reset_netlist_bad_exec.log; \
	test $$status -ne 0 && grep -q '^reset check: dc_req_valid is unknown' $(RESET_WORK)/reset_netlist_bad_exec/exu_exec_x.log \
	  || { echo "reset check: the execution partition's held reset was not caught"; exit 1; }

# the execution partition's reset register takes a constant low, so the partition stays in reset with every
# flag known and low, and only the live op sent after each reset can catch it
reset-netlist-bad-exec-held: $(FINAL_EXEC)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\\rst_n_q\S*\s*\([^;]*?\.D\()[^)]*\)/$${1}1\x27b0)/ or die "no reset register\n"' \
		$< > $(RESET_WORK)/exu_exec_reset_held.v
	LEVELS=exu_exec STARTS=x TAG=bad_exec_held EXEC_NETLIST=$(RESET_WORK)/exu_exec_reset_held.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_exec_held.log 2>&1; \
	status=$$?; cat $(RESET_WORK)/reset_netlist_bad_exec_held.log; \
	log=$(RESET_WORK)/reset_netlist_bad_exec_held/exu_exec_x.log; \
	test $$status -ne 0 && grep -q '^reset check: after the power-up reset pipe 0 gave valid, retire, write, event 0' $$log \
	  && ! grep -q '^reset check: .* is \(unknown\|high\) in cycle' $$log \
	  || { echo "reset check: the execution partition held in reset was not caught by the live op"; exit 1; }

# rst_n held high at u_thread2 alone, from a seeded start, where the top's netlist otherwise passes
reset-netlist-bad-top: $(FINAL_THREAD) $(FINAL_EXEC) $(FINAL_TOP)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\bexu_thread\s+u_thread2\s*\([^;]*?\.rst_n\()[^)]*\)/$${1}1\x27b1)/ or die "no u_thread2\n"' \
		$(FINAL_TOP) > $(RESET_WORK)/exu_top_thread2_reset_tied.v
	LEVELS=exu_top STARTS=1 GAPS=4 TAG=bad_top TOP_NETLIST=$(RESET_WORK)/exu_top_thread2_reset_tied.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_top.log 2>&1; \
	status=$$?; cat $(RESET_WORK)/reset_netlist_bad_top.log; \
	test $$status -ne 0 && grep -q '^reset check: after .* thread 2 returned' $(RESET_WORK)/reset_netlist_bad_top/exu_top_1_gap4.log \
	  && ! grep -q '^reset check: after .* thread [013] returned' $(RESET_WORK)/reset_netlist_bad_top/exu_top_1_gap4.log \
	  || { echo "reset check: the held reset of u_thread2 was not caught on thread 2 alone"; exit 1; }

# an unknown scan enable on the 600th chain flop of the thread, so the shift leaves unknown state behind it
reset-netlist-bad-shift: $(FINAL_THREAD)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\.SE\()(?!spare_)[^)]*(\)\s*,\s*\.SI\()/++$$link == 600 ? "$${1}1\x27bx$$2" : $$&/ge' \
		$< > $(RESET_WORK)/exu_thread_scan_enable_unknown.v
	! cmp -s $< $(RESET_WORK)/exu_thread_scan_enable_unknown.v
	LEVELS=exu_thread STARTS=1 TAG=bad_shift THREAD_NETLIST=$(RESET_WORK)/exu_thread_scan_enable_unknown.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_shift.log 2>&1; \
	status=$$?; cat $(RESET_WORK)/reset_netlist_bad_shift.log; \
	test $$status -ne 0 && grep -q '^reset check: [0-9]* chain flops unknown after' $(RESET_WORK)/reset_netlist_bad_shift/exu_thread_1.log \
	  || { echo "reset check: the unknown scan enable was not caught by the shift"; exit 1; }

# one link of an execution-partition chain cut, which the chain trace must refuse before any simulation. spare
# flops have their SI tied already and are not counted
reset-netlist-bad-chain: $(FINAL_EXEC)
	@mkdir -p $(RESET_WORK)
	perl -pe 'if (/\.SI\((?!spare_)/ && ++$$link == 600) { s/\.SI\([^)]*\)/.SI(1\x27b0)/ }' $< > $(RESET_WORK)/exu_exec_chain_cut.v
	! cmp -s $< $(RESET_WORK)/exu_exec_chain_cut.v
	LEVELS=exu_exec STARTS=x TAG=bad_chain EXEC_NETLIST=$(RESET_WORK)/exu_exec_chain_cut.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_chain.log 2>&1; \
	status=$$?; grep -h '^scan chains' $(RESET_WORK)/reset_netlist_bad_chain.log; \
	test $$status -ne 0 && grep -q '^scan chains: exu_exec: ' $(RESET_WORK)/reset_netlist_bad_chain.log \
	  && ! grep -q 'netlist, all-X' $(RESET_WORK)/reset_netlist_bad_chain.log \
	  || { echo "reset check: the cut chain was not refused"; exit 1; }

# a run listed as a known miss must still fail when it shows more than its listed findings: the top from
# all-X with rst_n held at u_thread2
reset-netlist-bad-miss: $(FINAL_THREAD) $(FINAL_EXEC) $(FINAL_TOP)
	@mkdir -p $(RESET_WORK)
	perl -0pe 's/(\bexu_thread\s+u_thread2\s*\([^;]*?\.rst_n\()[^)]*\)/$${1}1\x27b1)/ or die "no u_thread2\n"' \
		$(FINAL_TOP) > $(RESET_WORK)/exu_top_thread2_reset_tied.v
	LEVELS=exu_top STARTS=x GAPS=0 TAG=bad_miss TOP_NETLIST=$(RESET_WORK)/exu_top_thread2_reset_tied.v $(reset_netlist) \
		> $(RESET_WORK)/reset_netlist_bad_miss.log 2>&1; \
	status=$$?; grep -h 'gap 0: \|known misses' $(RESET_WORK)/reset_netlist_bad_miss.log; \
	test $$status -ne 0 && grep -q '^reset check: exu_top netlist, all-X, gap 0: FAIL' $(RESET_WORK)/reset_netlist_bad_miss.log \
	  && grep -q '^reset check: after .* thread 2 returned' $(RESET_WORK)/reset_netlist_bad_miss/exu_top_x_gap0.log \
	  || { echo "reset check: a known miss with a new finding was not failed"; exit 1; }
