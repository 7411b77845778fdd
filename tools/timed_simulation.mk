# simulator with an sdf. arguments are the delay set, the bench's instance, the sdf, the macros timed at
# their pins and the report of timing-check violations, each of which also makes its flop's output unknown
SIMULATE_TIMED = poppy sim --threads $(THREADS) -sdf $(1):$(2)=$(3) -sdf_port_wires -sdf_macro $(4) \
	-tchk_xgen -tchk_report $(5) --top

# the simulator's summary of an sdf that it took whole
SDF_TAKEN := ^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* skipped constructs 0; parse errors 0;
