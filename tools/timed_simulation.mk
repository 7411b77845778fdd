# the simulator with an sdf, up to the name of the top module. the arguments are the delay set (min or max),
# the bench's instance that the sdf describes, the sdf, the macros that it times at their pins and the
# file of timing-check violations. a violation also sets the flop's output unknown.
SIMULATE_TIMED = poppy sim --threads $(THREADS) -sdf $(1):$(2)=$(3) -sdf_port_wires -sdf_macro $(4) \
	-tchk_xgen -tchk_report $(5) --top
